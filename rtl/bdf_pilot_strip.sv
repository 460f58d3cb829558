module bdf_pilot_strip (
  input  logic        clk_dem,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        soft_valid,
  input  logic        soft_pilot,
  input  logic        soft_last,
  input  logic [8:0]  soft_i,
  input  logic [8:0]  soft_q,
  input  logic        soft_restart,
  input  logic        soft_first,
  input  logic        soft_final,
  input  logic [7:0]  soft_terminal,
  input  logic [10:0] soft_length,
  output logic        data_valid,
  output logic        data_last,
  output logic [7:0]  data_i,
  output logic [7:0]  data_q,
  output logic        pilot_valid,
  output logic [8:0]  pilot_i,
  output logic [8:0]  pilot_q,
  output logic        burst_restart,
  output logic        burst_first,
  output logic        burst_final,
  output logic [7:0]  burst_terminal,
  output logic [10:0] burst_length
);

  logic [8:0] value_i;
  logic [8:0] value_q;

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      data_valid     <= 1'b0;
      data_last      <= 1'b0;
      pilot_valid    <= 1'b0;
      value_i        <= '0;
      value_q        <= '0;
      burst_restart  <= 1'b0;
      burst_first    <= 1'b0;
      burst_final    <= 1'b0;
      burst_terminal <= '0;
      burst_length   <= '0;
    end else begin
      data_valid     <= soft_valid & !soft_pilot & !clear;
      data_last      <= soft_last & !clear;
      pilot_valid    <= soft_valid & soft_pilot & !clear;
      value_i        <= soft_i;
      value_q        <= soft_q;
      burst_restart  <= soft_restart & !clear;
      burst_first    <= soft_first;
      burst_final    <= soft_final & !clear;
      burst_terminal <= soft_terminal;
      burst_length   <= soft_length;
    end
  end

  // one register pair serves both paths, as a symbol is either kind
  assign data_i  = value_i[7:0];
  assign data_q  = value_q[7:0];
  assign pilot_i = value_i;
  assign pilot_q = value_q;

endmodule
