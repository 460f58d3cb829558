module bdf_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bus_request,
  input  logic             bus_write,
  input  logic [13:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic [31:0]      bus_rdata,

  output logic             dispatch_enable,
  output logic             time_load,
  output logic [23:0]      time_value,
  input  logic [23:0]      time_now,
  input  logic [5:0]       entries_in_use,
  input  logic [6:0]       free_segments,
  input  logic             received,
  input  logic [3:0]       dispatched,
  input  logic [3:0]       aborted,
  input  logic [3:0]       rejected,

  output logic [3:0]       cfg_sel,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,

  output logic             btp_request,
  output logic             btp_write,
  output logic [7:0]       btp_index,
  output logic [31:0]      btp_wdata,
  input  logic             btp_done,
  input  logic [31:0]      btp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h42444601;

  logic        top_access;
  logic        group_access;
  logic        btp_access;
  logic [2:0]  top_register;
  logic [1:0]  group;
  logic [1:0]  group_phase;
  logic [31:0] top_read;
  logic [15:0] received_count;
  logic [15:0] dispatched_count;
  logic [15:0] aborted_count;
  logic [15:0] rejected_count;
  logic        config_clk;

  // regions: top registers, group windows, BTP
  assign top_access   = bus_addr[13:10] == 4'd0;
  assign group_access = bus_addr[13:10] == 4'd1;
  assign btp_access   = bus_addr[13:10] == 4'd2;
  assign top_register = bus_addr[2:0];
  assign group        = bus_addr[7:6];

  // top registers answer in the cycle of the request
  always_comb begin
    case (top_register)
      3'd0:    top_read = ID_VALUE;
      3'd1:    top_read = {31'd0, dispatch_enable};
      3'd2:    top_read = {8'd0, time_now};
      3'd3:    top_read = {17'd0, free_segments, 2'd0, entries_in_use};
      3'd4:    top_read = {16'd0, received_count};
      3'd5:    top_read = {16'd0, dispatched_count};
      3'd6:    top_read = {16'd0, aborted_count};
      default: top_read = {16'd0, rejected_count};
    endcase
  end

  assign time_load  = bus_request && top_access && bus_write && top_register == 3'd2;
  assign time_value = bus_wdata[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_enable <= 1'b0;
    end else if (bus_request && top_access && bus_write && top_register == 3'd1) begin
      dispatch_enable <= bus_wdata[0];
    end
  end

  // group select in the next cycle, read data one cycle later
  bdf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (bus_request && group_access),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_addr  <= bus_addr[5:0];
    cfg_wdata <= bus_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel     <= '0;
      cfg_write   <= 1'b0;
      group_phase <= '0;
    end else begin
      cfg_sel     <= '0;
      group_phase <= {group_phase[0], 1'b0};
      if (bus_request && group_access) begin
        cfg_sel[group] <= 1'b1;
        cfg_write      <= bus_write;
        group_phase    <= 2'b01;
      end
    end
  end

  // BTP window waits for the look-ups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      btp_request <= 1'b0;
    end else if (bus_request && btp_access) begin
      btp_request <= 1'b1;
    end else if (btp_done) begin
      btp_request <= 1'b0;
    end
  end

  assign btp_write = bus_write;
  assign btp_index = bus_addr[7:0];
  assign btp_wdata = bus_wdata;

  // answer
  always_comb begin
    bus_done  = 1'b0;
    bus_rdata = '0;
    if (bus_request && top_access) begin
      bus_done  = 1'b1;
      bus_rdata = top_read;
    end
    if (group_phase[1]) begin
      bus_done  = 1'b1;
      bus_rdata = cfg_rdata[group];
    end
    if (btp_request && btp_done) begin
      bus_done  = 1'b1;
      bus_rdata = btp_rdata;
    end
  end

  // counters
  logic [3:0][3:0]  counter_events;
  logic [3:0][15:0] counters;

  assign counter_events = {rejected, aborted, dispatched, {3'd0, received}};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    bdf_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (|counter_events[c] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'(counter_events[c][0]) + 16'(counter_events[c][1]) +
                 16'(counter_events[c][2]) + 16'(counter_events[c][3]);
      end
    end

    assign counters[c] = count;
  end

  assign received_count   = counters[0];
  assign dispatched_count = counters[1];
  assign aborted_count    = counters[2];
  assign rejected_count   = counters[3];

endmodule
