module bdf_burst_framer (
  input  logic        clk_dem,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_i,
  input  logic [7:0]  symbol_q,
  input  logic        candidate,
  input  logic        first_candidate,
  input  logic        peak_final,
  input  logic [1:0]  burst_format,
  input  logic [7:0]  burst_terminal,
  input  logic [43:0] data_lengths,
  input  logic [31:0] pilot_periods,
  input  logic [31:0] pilot_lengths,
  output logic        body_active,
  output logic        body_valid,
  output logic        body_pilot,
  output logic        body_last,
  output logic [7:0]  body_i,
  output logic [7:0]  body_q,
  output logic        body_restart,
  output logic        body_first,
  output logic        body_final,
  output logic [7:0]  body_terminal,
  output logic [10:0] body_length
);

  logic [10:0] data_length;
  logic [7:0]  pilot_period;
  logic [7:0]  pilot_length;
  logic [10:0] data_count;
  logic [7:0]  phase;
  logic        body_symbol;
  logic        is_pilot;
  logic        is_data;
  logic        is_last;
  logic        count_clk;

  assign data_length  = data_lengths[11*burst_format +: 11];
  assign pilot_period = pilot_periods[8*burst_format +: 8];
  assign pilot_length = pilot_lengths[8*burst_format +: 8];

  // body symbol n is a pilot when n mod P >= P - L
  assign body_symbol = symbol_valid & body_active;
  assign is_pilot    = (pilot_period != 8'd0) && (phase >= pilot_period - pilot_length);
  assign is_data     = body_symbol & !is_pilot;
  assign is_last     = is_data & (data_count == data_length - 11'd1);

  // body counters; a candidate restarts the body after its own symbol
  bdf_clock_gate u_count_gate (
    .clk       (clk_dem),
    .enable    (clear | candidate | body_symbol),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_active <= 1'b0;
      data_count  <= '0;
      phase       <= '0;
    end else if (clear) begin
      body_active <= 1'b0;
      data_count  <= '0;
      phase       <= '0;
    end else if (candidate) begin
      body_active <= 1'b1;
      data_count  <= '0;
      phase       <= '0;
    end else begin
      body_active <= !is_last;
      data_count  <= is_data ? data_count + 11'd1 : data_count;
      phase       <= (phase == pilot_period - 8'd1) ? 8'd0 : phase + 8'd1;
    end
  end

  // classified symbol stream
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      body_valid    <= 1'b0;
      body_pilot    <= 1'b0;
      body_last     <= 1'b0;
      body_i        <= '0;
      body_q        <= '0;
      body_restart  <= 1'b0;
      body_first    <= 1'b0;
      body_final    <= 1'b0;
      body_terminal <= '0;
      body_length   <= '0;
    end else begin
      body_valid    <= body_symbol & !clear;
      body_pilot    <= is_pilot;
      body_last     <= is_last & !clear;
      body_i        <= symbol_i;
      body_q        <= symbol_q;
      body_restart  <= candidate & !clear;
      body_first    <= first_candidate;
      body_final    <= peak_final & !clear;
      body_terminal <= burst_terminal;
      body_length   <= data_length;
    end
  end

endmodule
