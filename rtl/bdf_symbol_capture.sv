module bdf_symbol_capture (
  input  logic       clk_dem,
  input  logic       rst_n,
  input  logic       sym_valid,
  input  logic [7:0] sym_i,
  input  logic [7:0] sym_q,
  input  logic       sym_slot,
  input  logic [9:0] sym_tag,
  output logic       symbol_valid,
  output logic [7:0] symbol_i,
  output logic [7:0] symbol_q,
  output logic       symbol_slot,
  output logic [9:0] symbol_tag
);

  logic       fall_valid;
  logic [7:0] fall_i;
  logic [7:0] fall_q;
  logic       fall_slot;
  logic [9:0] fall_tag;

  // falling-edge port flops, half a cycle after the port data settles
  always_ff @(negedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      fall_valid <= 1'b0;
      fall_i     <= '0;
      fall_q     <= '0;
      fall_slot  <= 1'b0;
      fall_tag   <= '0;
    end else begin
      fall_valid <= sym_valid;
      fall_i     <= sym_i;
      fall_q     <= sym_q;
      fall_slot  <= sym_slot;
      fall_tag   <= sym_tag;
    end
  end

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_i     <= '0;
      symbol_q     <= '0;
      symbol_slot  <= 1'b0;
      symbol_tag   <= '0;
    end else begin
      symbol_valid <= fall_valid;
      symbol_i     <= fall_i;
      symbol_q     <= fall_q;
      symbol_slot  <= fall_valid & fall_slot;
      symbol_tag   <= fall_tag;
    end
  end

endmodule
