module bdf_peak_search (
  input  logic        clk_dem,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [30:0] threshold,
  input  logic [43:0] window_lengths,
  input  logic        metric_valid,
  input  logic [30:0] metric,
  input  logic        metric_slot,
  input  logic [9:0]  metric_tag,
  input  logic        body_active,
  output logic        candidate,
  output logic        first_candidate,
  output logic        peak_final,
  output logic        window_open,
  output logic [1:0]  burst_format,
  output logic [7:0]  burst_terminal,
  output logic        slot_missed_toggle
);

  logic        slot_seen;
  logic        open_now;
  logic        in_window;
  logic        last_index;
  logic [10:0] window_length;
  logic [10:0] window_left;
  logic        found;
  logic [30:0] best;
  logic [30:0] reference;
  logic [1:0]  window_format;
  logic [7:0]  window_terminal;
  logic        best_clk;
  logic        window_clk;
  logic        identity_clk;

  assign slot_seen     = metric_valid & metric_slot;
  assign open_now      = slot_seen & !window_open & !body_active & enable & !clear;
  assign in_window     = window_open | open_now;
  assign window_length = window_lengths[11*metric_tag[9:8] +: 11];
  assign last_index    = open_now ? (window_length <= 11'd1) : (window_left == 11'd1);

  // best holds the threshold until the first candidate, so that one compare
  // serves both rules and an equal later metric never replaces the peak
  assign reference       = window_open ? best : threshold;
  assign candidate       = metric_valid & in_window & (metric > reference);
  assign first_candidate = candidate & !(window_open & found);
  assign peak_final      = metric_valid & in_window & last_index & (candidate | (window_open & found));

  assign burst_format   = open_now ? metric_tag[9:8] : window_format;
  assign burst_terminal = open_now ? metric_tag[7:0] : window_terminal;

  // window state
  bdf_clock_gate u_window_gate (
    .clk       (clk_dem),
    .enable    (clear | (metric_valid & in_window)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_left <= '0;
      found       <= 1'b0;
    end else if (clear) begin
      window_open <= 1'b0;
      window_left <= '0;
      found       <= 1'b0;
    end else begin
      window_open <= !last_index;
      window_left <= open_now ? window_length - 11'd1 : window_left - 11'd1;
      found       <= !last_index & (candidate | (window_open & found));
    end
  end

  // best metric so far
  bdf_clock_gate u_best_gate (
    .clk       (clk_dem),
    .enable    (candidate | open_now),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else begin
      best <= candidate ? metric : threshold;
    end
  end

  // format and terminal of the open window
  bdf_clock_gate u_identity_gate (
    .clk       (clk_dem),
    .enable    (open_now),
    .scan_en   (scan_en),
    .gated_clk (identity_clk)
  );

  always_ff @(posedge identity_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_format   <= '0;
      window_terminal <= '0;
    end else begin
      window_format   <= metric_tag[9:8];
      window_terminal <= metric_tag[7:0];
    end
  end

  // missed slots
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      slot_missed_toggle <= 1'b0;
    end else if (clear) begin
      slot_missed_toggle <= 1'b0;
    end else if (slot_seen && (window_open || body_active)) begin
      slot_missed_toggle <= !slot_missed_toggle;
    end
  end

endmodule
