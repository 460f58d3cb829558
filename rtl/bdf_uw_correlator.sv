module bdf_uw_correlator (
  input  logic        clk_dem,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_i,
  input  logic [7:0]  symbol_q,
  input  logic        symbol_slot,
  input  logic [9:0]  symbol_tag,
  input  logic [63:0] unique_word,
  output logic        metric_valid,
  output logic [30:0] metric,
  output logic [7:0]  metric_i,
  output logic [7:0]  metric_q,
  output logic        metric_slot,
  output logic [9:0]  metric_tag,
  output logic        slot_pending
);

  localparam int TAPS = 32;
  localparam int GROUPS = 8;
  localparam int STAGES = 6;
  localparam int ROWS = 30;
  localparam int LEVELS = 8;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic              line_clk;
  logic signed [8:0] line_sum  [TAPS];
  logic signed [8:0] line_diff [TAPS];

  logic signed [8:0] real_term [TAPS];
  logic signed [8:0] imag_term [TAPS];
  logic [5:0]        real_ones;
  logic [5:0]        imag_ones;
  logic [5:0]        correction_real;
  logic [5:0]        correction_imag;

  logic signed [10:0] real_group [GROUPS];
  logic signed [10:0] imag_group [GROUPS];
  logic signed [12:0] real_half  [2];
  logic signed [12:0] imag_half  [2];
  logic signed [14:0] real_total;
  logic signed [14:0] imag_total;

  logic        real_negative;
  logic        imag_negative;
  logic [13:0] real_magnitude;
  logic [13:0] imag_magnitude;
  logic [27:0] rows [ROWS];
  logic [27:0] square_sum;
  logic [27:0] square_carry;

  logic       side_valid [STAGES];
  logic [7:0] side_i     [STAGES];
  logic [7:0] side_q     [STAGES];
  logic       side_slot  [STAGES];
  logic [9:0] side_tag   [STAGES];

  // delay line of I+Q and I-Q, advanced by valid symbols only
  bdf_clock_gate u_line_gate (
    .clk       (clk_dem),
    .enable    (symbol_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line_sum[k]  <= '0;
        line_diff[k] <= '0;
      end
    end else begin
      line_sum[0]  <= 9'(signed'(symbol_i)) + 9'(signed'(symbol_q));
      line_diff[0] <= 9'(signed'(symbol_i)) - 9'(signed'(symbol_q));
      for (int k = 1; k < TAPS; k++) begin
        line_sum[k]  <= line_sum[k-1];
        line_diff[k] <= line_diff[k-1];
      end
    end
  end

  // tap products
  // x * conj(u) is +-(I+Q) or +-(I-Q) in each part. A negated term is only
  // inverted here, and the +1 that each inversion leaves out is added back
  // after the tree from the count of inverted taps.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (unique_word[2*k] == unique_word[2*k+1]) begin
        real_term[k] = line_sum[TAPS-1-k] ^ {9{unique_word[2*k]}};
        imag_term[k] = line_diff[TAPS-1-k] ^ {9{!unique_word[2*k+1]}};
      end else begin
        real_term[k] = line_diff[TAPS-1-k] ^ {9{unique_word[2*k]}};
        imag_term[k] = line_sum[TAPS-1-k] ^ {9{!unique_word[2*k+1]}};
      end
    end
  end

  always_comb begin
    real_ones = '0;
    imag_ones = '0;
    for (int k = 0; k < TAPS; k++) begin
      real_ones = real_ones + 6'(unique_word[2*k]);
      imag_ones = imag_ones + 6'(!unique_word[2*k+1]);
    end
  end

  // adder tree, stage 1: four taps per group
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        real_group[g] <= '0;
        imag_group[g] <= '0;
      end
      correction_real <= '0;
      correction_imag <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        real_group[g] <= 11'(real_term[4*g]) + 11'(real_term[4*g+1]) + 11'(real_term[4*g+2]) + 11'(real_term[4*g+3]);
        imag_group[g] <= 11'(imag_term[4*g]) + 11'(imag_term[4*g+1]) + 11'(imag_term[4*g+2]) + 11'(imag_term[4*g+3]);
      end
      correction_real <= real_ones;
      correction_imag <= imag_ones;
    end
  end

  // adder tree, stage 2: four groups per half
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        real_half[h] <= '0;
        imag_half[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        real_half[h] <= 13'(real_group[4*h]) + 13'(real_group[4*h+1]) + 13'(real_group[4*h+2]) + 13'(real_group[4*h+3]);
        imag_half[h] <= 13'(imag_group[4*h]) + 13'(imag_group[4*h+1]) + 13'(imag_group[4*h+2]) + 13'(imag_group[4*h+3]);
      end
    end
  end

  // adder tree, stage 3: both halves and the inversion count
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      real_total <= '0;
      imag_total <= '0;
    end else begin
      real_total <= 15'(real_half[0]) + 15'(real_half[1]) + 15'(correction_real);
      imag_total <= 15'(imag_half[0]) + 15'(imag_half[1]) + 15'(correction_imag);
    end
  end

  // squared magnitude, stage 1: partial products reduced to two rows
  // |x| is taken as m + s with m = x xor s, so |x|^2 = m^2 + s * (2m + 1).
  assign real_negative  = real_total[14];
  assign imag_negative  = imag_total[14];
  assign real_magnitude = real_total[13:0] ^ {14{real_negative}};
  assign imag_magnitude = imag_total[13:0] ^ {14{imag_negative}};

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      rows[i]      = real_magnitude[i] ? (28'(1) << (2*i)) | (28'(real_magnitude >> (i+1)) << (2*i+2)) : '0;
      rows[14 + i] = imag_magnitude[i] ? (28'(1) << (2*i)) | (28'(imag_magnitude >> (i+1)) << (2*i+2)) : '0;
    end
    rows[28] = real_negative ? 28'({real_magnitude, 1'b1}) : '0;
    rows[29] = imag_negative ? 28'({imag_magnitude, 1'b1}) : '0;
  end

  // carry-save tree, one array per level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [27:0] row [rows_after(level)];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_rows
    assign g_level[0].row[r] = rows[r];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_reduce
    localparam int COUNT = rows_after(level);
    localparam int ADDERS = COUNT / 3;

    for (genvar a = 0; a < ADDERS; a++) begin : g_adder
      assign g_level[level+1].row[2*a]   = g_level[level].row[3*a] ^ g_level[level].row[3*a+1] ^ g_level[level].row[3*a+2];
      assign g_level[level+1].row[2*a+1] = ((g_level[level].row[3*a] & g_level[level].row[3*a+1]) | (g_level[level].row[3*a] & g_level[level].row[3*a+2]) | (g_level[level].row[3*a+1] & g_level[level].row[3*a+2])) << 1;
    end

    for (genvar r = 3 * ADDERS; r < COUNT; r++) begin : g_pass
      assign g_level[level+1].row[r - ADDERS] = g_level[level].row[r];
    end
  end

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      square_sum   <= '0;
      square_carry <= '0;
    end else begin
      square_sum   <= g_level[LEVELS].row[0];
      square_carry <= g_level[LEVELS].row[1];
    end
  end

  // squared magnitude, stage 2: carry-propagate add
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= 31'(square_sum) + 31'(square_carry);
    end
  end

  // symbol fields delayed to meet their own metric
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        side_valid[s] <= 1'b0;
        side_i[s]     <= '0;
        side_q[s]     <= '0;
        side_slot[s]  <= 1'b0;
        side_tag[s]   <= '0;
      end
    end else begin
      side_valid[0] <= symbol_valid;
      side_i[0]     <= symbol_i;
      side_q[0]     <= symbol_q;
      side_slot[0]  <= symbol_slot;
      side_tag[0]   <= symbol_tag;
      for (int s = 1; s < STAGES; s++) begin
        side_valid[s] <= side_valid[s-1];
        side_i[s]     <= side_i[s-1];
        side_q[s]     <= side_q[s-1];
        side_slot[s]  <= side_slot[s-1];
        side_tag[s]   <= side_tag[s-1];
      end
    end
  end

  assign metric_valid = side_valid[STAGES-1];
  assign metric_i     = side_i[STAGES-1];
  assign metric_q     = side_q[STAGES-1];
  assign metric_slot  = side_slot[STAGES-1];
  assign metric_tag   = side_tag[STAGES-1];

  always_comb begin
    slot_pending = symbol_slot;
    for (int s = 0; s < STAGES; s++) begin
      slot_pending = slot_pending | side_slot[s];
    end
  end

endmodule
