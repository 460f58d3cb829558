module bdf_descrambler (
  input  logic        clk_dem,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [14:0] seed,
  input  logic        body_valid,
  input  logic        body_pilot,
  input  logic        body_last,
  input  logic [7:0]  body_i,
  input  logic [7:0]  body_q,
  input  logic        body_restart,
  input  logic        body_first,
  input  logic        body_final,
  input  logic [7:0]  body_terminal,
  input  logic [10:0] body_length,
  output logic        soft_valid,
  output logic        soft_pilot,
  output logic        soft_last,
  output logic [8:0]  soft_i,
  output logic [8:0]  soft_q,
  output logic        soft_restart,
  output logic        soft_first,
  output logic        soft_final,
  output logic [7:0]  soft_terminal,
  output logic [10:0] soft_length
);

  logic [14:0] state;
  logic        state_clk;
  logic        flip_i;
  logic        flip_q;
  logic [8:0]  plain_i;
  logic [8:0]  plain_q;

  // two steps of 1 + x^14 + x^15 per symbol, the first for I
  assign flip_i = state[14] ^ state[13];
  assign flip_q = state[13] ^ state[12];

  bdf_clock_gate u_state_gate (
    .clk       (clk_dem),
    .enable    (body_restart | body_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '1;
    end else if (body_restart) begin
      state <= seed;
    end else begin
      state <= {state[12:0], flip_i, flip_q};
    end
  end

  assign plain_i = flip_i ? 9'd0 - 9'(signed'(body_i)) : 9'(signed'(body_i));
  assign plain_q = flip_q ? 9'd0 - 9'(signed'(body_q)) : 9'(signed'(body_q));

  // data leaves as an LLR limited to -127..127; pilots keep the full value
  function automatic logic [8:0] limit(input logic [8:0] value);
    if (value == 9'h080) begin
      return 9'h07F;
    end else if (value == 9'h180) begin
      return 9'h181;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid    <= 1'b0;
      soft_pilot    <= 1'b0;
      soft_last     <= 1'b0;
      soft_i        <= '0;
      soft_q        <= '0;
      soft_restart  <= 1'b0;
      soft_first    <= 1'b0;
      soft_final    <= 1'b0;
      soft_terminal <= '0;
      soft_length   <= '0;
    end else begin
      soft_valid    <= body_valid & !clear;
      soft_pilot    <= body_pilot;
      soft_last     <= body_last & !clear;
      soft_i        <= body_pilot ? plain_i : limit(plain_i);
      soft_q        <= body_pilot ? plain_q : limit(plain_q);
      soft_restart  <= body_restart & !clear;
      soft_first    <= body_first;
      soft_final    <= body_final & !clear;
      soft_terminal <= body_terminal;
      soft_length   <= body_length;
    end
  end

endmodule
