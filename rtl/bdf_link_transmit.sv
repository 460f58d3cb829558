module bdf_link_transmit (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,
  input  logic [1:0]       burst_waiting,
  input  logic [1:0]       burst_done,
  input  logic [1:0][9:0]  words_written,
  input  logic [1:0][7:0]  burst_terminal,
  input  logic [1:0][10:0] burst_length,
  input  logic [1:0][7:0]  burst_snr,
  output logic [1:0]       link_start,
  output logic [1:0]       link_sent,
  output logic [1:0]       read_enable,
  output logic [8:0]       read_addr,
  input  logic [1:0][31:0] read_data,
  output logic             bst_valid,
  input  logic             bst_ready,
  output logic [31:0]      bst_data,
  output logic             bst_first,
  output logic             bst_last,
  output logic             bst_abort,
  output logic [7:0]       bst_term,
  output logic [10:0]      bst_len,
  output logic [7:0]       bst_snr,
  output logic             sent,
  output logic             aborted,
  output logic [7:0]       sent_snr,
  output logic [2:0]       closing_words
);

  localparam int DEPTH = 4;

  // queue entry fields
  localparam int VALID  = 36;
  localparam int FIRST  = 35;
  localparam int LAST   = 34;
  localparam int CANCEL = 33;
  localparam int BUFFER = 32;

  logic        turn;
  logic        active;
  logic        buffer;
  logic [9:0]  read_index;
  logic [9:0]  last_index;
  logic        start;
  logic        issue;
  logic        final_word;
  logic [10:0] turn_length;
  logic [2:0]  occupancy;
  logic        read_clk;

  logic        fetch_valid;
  logic        fetch_buffer;
  logic        fetch_first;
  logic        fetch_last;
  logic        arrive_valid;
  logic        arrive_buffer;
  logic        arrive_first;
  logic        arrive_last;
  logic [1:0]  dout_clk;
  logic [31:0] dout [2];

  logic [1:0]  header_clk;
  logic [1:0]  snr_clk;
  logic [7:0]  header_terminal [2];
  logic [10:0] header_length   [2];
  logic [7:0]  header_snr      [2];

  logic        clear_seen;
  logic        flush;
  logic        pop;
  logic        link_open;
  logic [36:0] entry      [DEPTH];
  logic [36:0] entry_next [DEPTH];
  logic [36:0] incoming;
  logic        placed;
  logic [3:0]  entry_load;
  logic [3:0]  entry_clk;
  logic [2:0]  fill;
  logic        output_clk;
  logic [7:0]  out_terminal;
  logic [10:0] out_length;
  logic [7:0]  out_snr;

  // reads behind the write count; the last word waits for done
  assign start       = !active & !clear & burst_waiting[turn];
  assign turn_length = burst_length[turn];
  assign final_word  = read_index == last_index;
  assign occupancy   = fill + 3'(fetch_valid) + 3'(arrive_valid);
  assign issue       = active & !clear & (read_index < words_written[buffer]) & (occupancy < 3'(DEPTH)) & (!final_word | burst_done[buffer]);

  assign link_start  = start ? {turn, !turn} : 2'b00;
  assign read_enable = issue ? {buffer, !buffer} : 2'b00;
  assign read_addr   = read_index[8:0];

  bdf_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (clear | start | issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= 1'b0;
      active     <= 1'b0;
      buffer     <= 1'b0;
      read_index <= '0;
      last_index <= '0;
    end else if (clear) begin
      turn       <= 1'b0;
      active     <= 1'b0;
      buffer     <= 1'b0;
      read_index <= '0;
      last_index <= '0;
    end else if (start) begin
      active     <= 1'b1;
      buffer     <= turn;
      read_index <= '0;
      last_index <= 10'(turn_length >> 1) - 10'd1;
    end else begin
      read_index <= read_index + 10'd1;
      if (final_word) begin
        active <= 1'b0;
        turn   <= !turn;
      end
    end
  end

  // burst header, taken once ready is seen; SNR code once done is seen
  for (genvar b = 0; b < 2; b++) begin : g_header
    bdf_clock_gate u_header_gate (
      .clk       (clk_core),
      .enable    (link_start[b]),
      .scan_en   (scan_en),
      .gated_clk (header_clk[b])
    );

    logic [7:0]  terminal_value;
    logic [10:0] length_value;
    logic [7:0]  snr_value;

    always_ff @(posedge header_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        terminal_value <= '0;
        length_value   <= '0;
      end else begin
        terminal_value <= burst_terminal[b];
        length_value   <= burst_length[b];
      end
    end

    bdf_clock_gate u_snr_gate (
      .clk       (clk_core),
      .enable    (burst_done[b]),
      .scan_en   (scan_en),
      .gated_clk (snr_clk[b])
    );

    always_ff @(posedge snr_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        snr_value <= '0;
      end else begin
        snr_value <= burst_snr[b];
      end
    end

    assign header_terminal[b] = terminal_value;
    assign header_length[b]   = length_value;
    assign header_snr[b]      = snr_value;
  end

  // read pipeline: macro read, then DOUT register at the macro
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_buffer  <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_last    <= 1'b0;
      arrive_valid  <= 1'b0;
      arrive_buffer <= 1'b0;
      arrive_first  <= 1'b0;
      arrive_last   <= 1'b0;
    end else begin
      fetch_valid   <= issue;
      fetch_buffer  <= buffer;
      fetch_first   <= read_index == '0;
      fetch_last    <= final_word;
      arrive_valid  <= fetch_valid & !clear;
      arrive_buffer <= fetch_buffer;
      arrive_first  <= fetch_first;
      arrive_last   <= fetch_last;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_dout
    bdf_clock_gate u_dout_gate (
      .clk       (clk_core),
      .enable    (fetch_valid && fetch_buffer == 1'(b)),
      .scan_en   (scan_en),
      .gated_clk (dout_clk[b])
    );

    logic [31:0] dout_value;

    always_ff @(posedge dout_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        dout_value <= '0;
      end else begin
        dout_value <= read_data[b];
      end
    end

    assign dout[b] = dout_value;
  end

  // output queue, head first. On a clk_dem reset the word on the link stays
  // until taken, the rest is dropped, and an open burst gets an abort word.
  assign flush = clear & !clear_seen;
  assign pop   = entry[0][VALID] & bst_ready;

  always_comb begin
    fill = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fill = fill + 3'(entry[i][VALID]);
    end
  end

  always_comb begin
    if (flush) begin
      incoming = {link_open, 1'b0, 1'b1, 1'b1, 1'b0, 32'd0};
    end else begin
      incoming = {arrive_valid & !clear, arrive_first, arrive_last, 1'b0, arrive_buffer, dout[arrive_buffer]};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (flush && i != 0) begin
        entry_next[i] = '0;
      end else if (pop) begin
        entry_next[i] = (i + 1 < DEPTH) ? entry[(i + 1) % DEPTH] : '0;
      end else begin
        entry_next[i] = entry[i];
      end
    end
    if (flush && pop) begin
      entry_next[0] = '0;
    end
    entry_load = {DEPTH{pop | flush}};
    placed     = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (incoming[VALID] && !placed && !entry_next[i][VALID]) begin
        entry_next[i] = incoming;
        entry_load[i] = 1'b1;
        placed        = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bdf_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [36:0] entry_value;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= entry_next[i];
      end
    end

    assign entry[i] = entry_value;
  end

  // header fields follow the word that reaches the head
  bdf_clock_gate u_output_gate (
    .clk       (clk_core),
    .enable    (entry_load[0]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_terminal <= '0;
      out_length   <= '0;
      out_snr      <= '0;
    end else begin
      out_terminal <= header_terminal[entry_next[0][BUFFER]];
      out_length   <= header_length[entry_next[0][BUFFER]];
      out_snr      <= header_snr[entry_next[0][BUFFER]];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      link_open  <= 1'b0;
    end else begin
      clear_seen <= clear;
      if (entry_load[0] && entry_next[0][VALID]) begin
        link_open <= !entry_next[0][LAST] & (entry_next[0][FIRST] | link_open);
      end
    end
  end

  always_comb begin
    closing_words = '0;
    for (int i = 0; i < DEPTH; i++) begin
      closing_words = closing_words + 3'(entry[i][VALID] & entry[i][LAST]);
    end
  end

  assign bst_valid = entry[0][VALID];
  assign bst_data  = entry[0][31:0];
  assign bst_first = entry[0][FIRST];
  assign bst_last  = entry[0][LAST];
  assign bst_abort = entry[0][CANCEL];
  assign bst_term  = out_terminal;
  assign bst_len   = out_length;
  assign bst_snr   = out_snr;

  assign sent      = pop & entry[0][LAST] & !entry[0][CANCEL];
  assign aborted   = pop & entry[0][CANCEL];
  assign link_sent = sent ? {entry[0][BUFFER], !entry[0][BUFFER]} : 2'b00;
  assign sent_snr  = out_snr;

  // a word on the link stays unchanged until it is taken
  a_link_hold : assert property (@(posedge clk_core) disable iff (!rst_n)
    !$past(bst_valid && !bst_ready) || (bst_valid && entry[0] == $past(entry[0])));

endmodule
