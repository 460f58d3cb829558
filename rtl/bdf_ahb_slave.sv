module bdf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  output logic        bus_request,
  output logic        bus_write,
  output logic [13:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  // the steps that follow the toggles change one state bit, because a clk_core
  // reset changes the toggles at any time
  typedef enum logic [2:0] {
    IDLE  = 3'b000,
    DATA  = 3'b001,
    WAIT  = 3'b011,
    SEEN  = 3'b010,
    ERROR = 3'b100
  } state_t;

  state_t      state;
  logic        transfer;
  logic        mapped;
  logic        supported;
  logic        core_ready;
  logic        request_toggle;
  logic        answer_toggle;
  logic        outstanding;
  logic        forward;
  logic [13:0] phase_addr;
  logic        phase_write;
  logic        phase_clk;
  logic        request_clk;
  logic        hrdata_clk;
  logic        answer_clk;
  logic        core_busy;
  logic [31:0] answer_data;
  logic        complete;
  logic        reset_seen;

  // address phase
  assign transfer  = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign supported = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign mapped    = ahb_haddr[15:5] == 11'd0 ||
                     (ahb_haddr[15:12] == 4'd1 && ahb_haddr[11:10] == 2'd0) ||
                     (ahb_haddr[15:12] == 4'd2 && ahb_haddr[11:10] == 2'd0);

  bdf_clock_gate u_phase_gate (
    .clk       (hclk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_addr  <= ahb_haddr[15:2];
    phase_write <= ahb_hwrite;
  end

  // clk_core reset as seen on hclk
  bdf_sync u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (core_rst_n),
    .async_in (1'b1),
    .sync_out (core_ready)
  );

  assign outstanding = request_toggle != answer_toggle;
  assign forward     = state == DATA && core_ready && !outstanding;

  // a clk_core reset clears both toggles at once, so their agreement is
  // registered one cycle before the answer is used, and core_ready, cleared by
  // the same reset, has by then turned the access into an ERROR
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      reset_seen    <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= state == ERROR;
          state         <= IDLE;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
            state         <= DATA;
            reset_seen    <= 1'b0;
            if (!supported || !mapped) begin
              ahb_hresp <= 1'b1;
              state     <= ERROR;
            end
          end
        end
        // after hresetn alone an access may still run in clk_core, so a new one
        // waits in DATA, and the old answer is dropped, until the toggles agree
        DATA: begin
          if (forward) begin
            state <= WAIT;
          end else if (!core_ready && reset_seen) begin
            // core_ready trails the end of a clk_core reset by one hclk cycle
            // more than the address phase, so the ERROR waits one cycle and
            // exactly the accesses whose address phase follows that end are taken
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else begin
            reset_seen <= !core_ready;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (!outstanding) begin
            state <= SEEN;
          end
        end
        SEEN: begin
          ahb_hresp <= !core_ready;
          if (!core_ready) begin
            state <= ERROR;
          end else begin
            ahb_hreadyout <= 1'b1;
            state         <= IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= IDLE;
        end
      endcase
    end
  end

  assign complete = state == SEEN && core_ready;

  // gates in front of reset flops stay open during reset, so that a reset
  // held from time zero also clears them in simulation
  bdf_clock_gate u_hrdata_gate (
    .clk       (hclk),
    .enable    (complete || !hresetn),
    .scan_en   (scan_en),
    .gated_clk (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= answer_data;
    end
  end

  // the toggles take only the clk_core reset and the held request and answer
  // take none, loading on the same gated edge as their toggle, so an
  // asynchronous hresetn or rst_core_n never shows either side a half-cleared
  // request or answer
  bdf_clock_gate u_request_gate (
    .clk       (hclk),
    .enable    (forward || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge request_clk) begin
    bus_addr  <= phase_addr;
    bus_write <= phase_write;
    bus_wdata <= ahb_hwdata;
  end

  // clk_core side
  assign bus_request = outstanding && !core_busy;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
    end else if (bus_done) begin
      core_busy <= 1'b0;
    end else if (bus_request) begin
      core_busy <= 1'b1;
    end
  end

  bdf_clock_gate u_answer_gate (
    .clk       (clk_core),
    .enable    (bus_done || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_toggle <= 1'b0;
    end else begin
      answer_toggle <= !answer_toggle;
    end
  end

  always_ff @(posedge answer_clk) begin
    answer_data <= bus_rdata;
  end

endmodule
