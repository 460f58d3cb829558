module bdf_btp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      lookup_request,
  input  logic [3:0][7:0] lookup_term,
  output logic [3:0]      lookup_grant,
  output logic [3:0]      lookup_valid,
  output logic [31:0]     read_data,

  input  logic            access_request,
  input  logic            access_write,
  input  logic [7:0]      access_index,
  input  logic [31:0]     access_wdata,
  output logic            access_done
);

  logic        access_pending;
  logic        access_grant;
  logic        ram_enable;
  logic [7:0]  ram_addr;
  logic [31:0] ram_read_data;
  logic [4:0]  issued;
  logic [4:0]  returned;
  logic        data_clk;

  // look-ups first, lowest group first, then the register access
  always_comb begin
    lookup_grant = '0;
    for (int g = 3; g >= 0; g--) begin
      if (lookup_request[g]) begin
        lookup_grant = 4'b0001 << g;
      end
    end
  end

  assign access_pending = access_request && !access_done && issued[4] == 1'b0 && returned[4] == 1'b0;
  assign access_grant   = access_pending && lookup_request == 4'd0;
  assign ram_enable     = |lookup_grant || access_grant;

  always_comb begin
    ram_addr = access_index;
    for (int g = 0; g < 4; g++) begin
      if (lookup_grant[g]) begin
        ram_addr = lookup_term[g];
      end
    end
  end

  bdf_ram_1p_256x32 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (access_grant && access_write),
    .addr       (ram_addr),
    .write_data (access_wdata),
    .read_data  (ram_read_data)
  );

  // DOUT is registered beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued   <= '0;
      returned <= '0;
    end else begin
      issued   <= {access_grant, lookup_grant};
      returned <= issued;
    end
  end

  bdf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (|issued),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= ram_read_data;
  end

  assign lookup_valid = returned[3:0];
  assign access_done  = returned[4];

endmodule
