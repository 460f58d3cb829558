module bdf_group (
  input  logic        clk_dem,
  input  logic        rst_dem_n,
  input  logic        sym_valid,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic        sym_slot,
  input  logic [9:0]  sym_tag,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        bst_valid,
  input  logic        bst_ready,
  output logic [31:0] bst_data,
  output logic        bst_first,
  output logic        bst_last,
  output logic        bst_abort,
  output logic [7:0]  bst_term,
  output logic [10:0] bst_len,
  output logic [7:0]  bst_snr,

  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        dem_rst_n;
  logic        core_rst_n;
  logic        core_alive;
  logic        dem_alive;
  logic        dem_clear;
  logic        core_clear;
  logic        dem_settled;
  logic        dem_answer;
  logic        dem_answer_seen;
  logic        core_settled;
  logic        core_answer;
  logic        core_answer_seen;

  logic        detect_enable;
  logic [63:0] unique_word;
  logic [30:0] threshold;
  logic [14:0] seed;
  logic [43:0] data_lengths;
  logic [43:0] window_lengths;
  logic [31:0] pilot_periods;
  logic [31:0] pilot_lengths;
  logic        copy_allowed;

  logic        symbol_valid;
  logic [7:0]  symbol_i;
  logic [7:0]  symbol_q;
  logic        symbol_slot;
  logic [9:0]  symbol_tag;

  logic        metric_valid;
  logic [30:0] metric;
  logic [7:0]  metric_i;
  logic [7:0]  metric_q;
  logic        metric_slot;
  logic [9:0]  metric_tag;
  logic        slot_pending;

  logic        candidate;
  logic        first_candidate;
  logic        peak_final;
  logic        window_open;
  logic [1:0]  burst_format;
  logic [7:0]  burst_terminal;
  logic        slot_missed_toggle;
  logic        body_active;

  logic        body_valid;
  logic        body_pilot;
  logic        body_last;
  logic [7:0]  body_i;
  logic [7:0]  body_q;
  logic        body_restart;
  logic        body_first;
  logic        body_final;
  logic [7:0]  body_terminal;
  logic [10:0] body_length;

  logic        soft_valid;
  logic        soft_pilot;
  logic        soft_last;
  logic [8:0]  soft_i;
  logic [8:0]  soft_q;
  logic        soft_restart;
  logic        soft_first;
  logic        soft_final;
  logic [7:0]  soft_terminal;
  logic [10:0] soft_length;

  logic        data_valid;
  logic        data_last;
  logic [7:0]  data_i;
  logic [7:0]  data_q;
  logic        pilot_valid;
  logic [8:0]  pilot_i;
  logic [8:0]  pilot_q;
  logic        stream_restart;
  logic        stream_first;
  logic        stream_final;
  logic [7:0]  stream_terminal;
  logic [10:0] stream_length;

  logic [1:0]  write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_last;
  logic [1:0]  claim;
  logic [1:0]  set_info;
  logic [1:0]  raise_ready;
  logic        burst_stored;
  logic        burst_buffer;
  logic        stored_toggle;
  logic        dropped_toggle;

  logic        result_valid;
  logic        result_buffer;
  logic [7:0]  result_code;

  logic [1:0]       buffer_free;
  logic [1:0]       link_start;
  logic [1:0]       link_sent;
  logic [1:0]       burst_waiting;
  logic [1:0]       burst_done;
  logic [1:0]       buffer_held;
  logic [1:0][9:0]  words_written;
  logic [1:0][7:0]  held_terminal;
  logic [1:0][10:0] held_length;
  logic [1:0][7:0]  held_snr;
  logic [1:0]       read_enable;
  logic [8:0]       read_addr;
  logic [1:0][31:0] read_data;

  logic        sent;
  logic        aborted;
  logic [7:0]  sent_snr;
  logic [2:0]  closing_words;

  // resets: each domain's own, and the other domain's as a synchronous clear
  bdf_reset_sync u_dem_reset (
    .clk       (clk_dem),
    .rst_in_n  (rst_dem_n),
    .test_mode (test_mode),
    .rst_out_n (dem_rst_n)
  );

  bdf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // a reset of either domain holds both sides in their clear until the
  // other side has seen it and answered, so a pulse of any width clears both
  always_ff @(posedge clk_dem or negedge dem_rst_n) begin
    if (!dem_rst_n) begin
      dem_settled <= 1'b0;
      dem_answer  <= 1'b0;
    end else begin
      dem_settled <= dem_settled | core_answer_seen;
      dem_answer  <= !core_alive;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settled <= 1'b0;
      core_answer  <= 1'b0;
    end else begin
      core_settled <= core_settled | dem_answer_seen;
      core_answer  <= !dem_alive;
    end
  end

  bdf_sync #(.WIDTH(2)) u_core_alive_sync (
    .clk      (clk_dem),
    .rst_n    (dem_rst_n),
    .async_in ({core_answer, core_settled}),
    .sync_out ({core_answer_seen, core_alive})
  );

  bdf_sync #(.WIDTH(2)) u_dem_alive_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in ({dem_answer, dem_settled}),
    .sync_out ({dem_answer_seen, dem_alive})
  );

  assign dem_clear  = !dem_settled | !core_alive;
  assign core_clear = !core_settled | !dem_alive;

  // symbol path
  bdf_symbol_capture u_capture (
    .clk_dem      (clk_dem),
    .rst_n        (dem_rst_n),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_slot     (sym_slot),
    .sym_tag      (sym_tag),
    .symbol_valid (symbol_valid),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .symbol_slot  (symbol_slot),
    .symbol_tag   (symbol_tag)
  );

  bdf_uw_correlator u_correlator (
    .clk_dem      (clk_dem),
    .rst_n        (dem_rst_n),
    .scan_en      (scan_en),
    .symbol_valid (symbol_valid),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .symbol_slot  (symbol_slot),
    .symbol_tag   (symbol_tag),
    .unique_word  (unique_word),
    .metric_valid (metric_valid),
    .metric       (metric),
    .metric_i     (metric_i),
    .metric_q     (metric_q),
    .metric_slot  (metric_slot),
    .metric_tag   (metric_tag),
    .slot_pending (slot_pending)
  );

  bdf_peak_search u_peak_search (
    .clk_dem            (clk_dem),
    .rst_n              (dem_rst_n),
    .clear              (dem_clear),
    .scan_en            (scan_en),
    .enable             (detect_enable),
    .threshold          (threshold),
    .window_lengths     (window_lengths),
    .metric_valid       (metric_valid),
    .metric             (metric),
    .metric_slot        (metric_slot),
    .metric_tag         (metric_tag),
    .body_active        (body_active),
    .candidate          (candidate),
    .first_candidate    (first_candidate),
    .peak_final         (peak_final),
    .window_open        (window_open),
    .burst_format       (burst_format),
    .burst_terminal     (burst_terminal),
    .slot_missed_toggle (slot_missed_toggle)
  );

  bdf_burst_framer u_framer (
    .clk_dem         (clk_dem),
    .rst_n           (dem_rst_n),
    .clear           (dem_clear),
    .scan_en         (scan_en),
    .symbol_valid    (metric_valid),
    .symbol_i        (metric_i),
    .symbol_q        (metric_q),
    .candidate       (candidate),
    .first_candidate (first_candidate),
    .peak_final      (peak_final),
    .burst_format    (burst_format),
    .burst_terminal  (burst_terminal),
    .data_lengths    (data_lengths),
    .pilot_periods   (pilot_periods),
    .pilot_lengths   (pilot_lengths),
    .body_active     (body_active),
    .body_valid      (body_valid),
    .body_pilot      (body_pilot),
    .body_last       (body_last),
    .body_i          (body_i),
    .body_q          (body_q),
    .body_restart    (body_restart),
    .body_first      (body_first),
    .body_final      (body_final),
    .body_terminal   (body_terminal),
    .body_length     (body_length)
  );

  bdf_descrambler u_descrambler (
    .clk_dem       (clk_dem),
    .rst_n         (dem_rst_n),
    .clear         (dem_clear),
    .scan_en       (scan_en),
    .seed          (seed),
    .body_valid    (body_valid),
    .body_pilot    (body_pilot),
    .body_last     (body_last),
    .body_i        (body_i),
    .body_q        (body_q),
    .body_restart  (body_restart),
    .body_first    (body_first),
    .body_final    (body_final),
    .body_terminal (body_terminal),
    .body_length   (body_length),
    .soft_valid    (soft_valid),
    .soft_pilot    (soft_pilot),
    .soft_last     (soft_last),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .soft_restart  (soft_restart),
    .soft_first    (soft_first),
    .soft_final    (soft_final),
    .soft_terminal (soft_terminal),
    .soft_length   (soft_length)
  );

  bdf_pilot_strip u_pilot_strip (
    .clk_dem        (clk_dem),
    .rst_n          (dem_rst_n),
    .clear          (dem_clear),
    .soft_valid     (soft_valid),
    .soft_pilot     (soft_pilot),
    .soft_last      (soft_last),
    .soft_i         (soft_i),
    .soft_q         (soft_q),
    .soft_restart   (soft_restart),
    .soft_first     (soft_first),
    .soft_final     (soft_final),
    .soft_terminal  (soft_terminal),
    .soft_length    (soft_length),
    .data_valid     (data_valid),
    .data_last      (data_last),
    .data_i         (data_i),
    .data_q         (data_q),
    .pilot_valid    (pilot_valid),
    .pilot_i        (pilot_i),
    .pilot_q        (pilot_q),
    .burst_restart  (stream_restart),
    .burst_first    (stream_first),
    .burst_final    (stream_final),
    .burst_terminal (stream_terminal),
    .burst_length   (stream_length)
  );

  // configuration changes only between bursts
  assign copy_allowed = !window_open & !body_active & !slot_pending;

  bdf_llr_writer u_writer (
    .clk_dem        (clk_dem),
    .rst_n          (dem_rst_n),
    .clear          (dem_clear),
    .scan_en        (scan_en),
    .data_valid     (data_valid),
    .data_last      (data_last),
    .data_i         (data_i),
    .data_q         (data_q),
    .burst_restart  (stream_restart),
    .burst_first    (stream_first),
    .burst_final    (stream_final),
    .buffer_free    (buffer_free),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_last     (write_last),
    .claim          (claim),
    .set_info       (set_info),
    .raise_ready    (raise_ready),
    .burst_stored   (burst_stored),
    .burst_buffer   (burst_buffer),
    .stored_toggle  (stored_toggle),
    .dropped_toggle (dropped_toggle)
  );

  bdf_snr_estimator u_snr (
    .clk_dem       (clk_dem),
    .rst_n         (dem_rst_n),
    .clear         (dem_clear),
    .scan_en       (scan_en),
    .pilot_valid   (pilot_valid),
    .pilot_i       (pilot_i),
    .pilot_q       (pilot_q),
    .data_last     (data_last),
    .burst_restart (stream_restart),
    .burst_first   (stream_first),
    .burst_stored  (burst_stored),
    .burst_buffer  (burst_buffer),
    .result_valid  (result_valid),
    .result_buffer (result_buffer),
    .result_code   (result_code)
  );

  // ping-pong buffers
  bdf_pingpong_control u_pingpong0 (
    .clk_dem        (clk_dem),
    .dem_rst_n      (dem_rst_n),
    .dem_clear      (dem_clear),
    .scan_en        (scan_en),
    .claim          (claim[0]),
    .write_strobe   (write_enable[0]),
    .write_last     (write_last),
    .set_info       (set_info[0]),
    .info_terminal  (stream_terminal),
    .info_length    (stream_length),
    .raise_ready    (raise_ready[0]),
    .snr_strobe     (result_valid & !result_buffer),
    .snr_code       (result_code),
    .buffer_free    (buffer_free[0]),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_clear     (core_clear),
    .link_start     (link_start[0]),
    .link_sent      (link_sent[0]),
    .burst_waiting  (burst_waiting[0]),
    .burst_done     (burst_done[0]),
    .buffer_held    (buffer_held[0]),
    .words_written  (words_written[0]),
    .burst_terminal (held_terminal[0]),
    .burst_length   (held_length[0]),
    .burst_snr      (held_snr[0])
  );

  bdf_pingpong_control u_pingpong1 (
    .clk_dem        (clk_dem),
    .dem_rst_n      (dem_rst_n),
    .dem_clear      (dem_clear),
    .scan_en        (scan_en),
    .claim          (claim[1]),
    .write_strobe   (write_enable[1]),
    .write_last     (write_last),
    .set_info       (set_info[1]),
    .info_terminal  (stream_terminal),
    .info_length    (stream_length),
    .raise_ready    (raise_ready[1]),
    .snr_strobe     (result_valid & result_buffer),
    .snr_code       (result_code),
    .buffer_free    (buffer_free[1]),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_clear     (core_clear),
    .link_start     (link_start[1]),
    .link_sent      (link_sent[1]),
    .burst_waiting  (burst_waiting[1]),
    .burst_done     (burst_done[1]),
    .buffer_held    (buffer_held[1]),
    .words_written  (words_written[1]),
    .burst_terminal (held_terminal[1]),
    .burst_length   (held_length[1]),
    .burst_snr      (held_snr[1])
  );

  bdf_ram_2p_512x32 u_buffer0 (
    .write_clk    (clk_dem),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (clk_core),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr),
    .read_data    (read_data[0])
  );

  bdf_ram_2p_512x32 u_buffer1 (
    .write_clk    (clk_dem),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (clk_core),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr),
    .read_data    (read_data[1])
  );

  // link
  bdf_link_transmit u_transmit (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .clear          (core_clear),
    .scan_en        (scan_en),
    .burst_waiting  (burst_waiting),
    .burst_done     (burst_done),
    .words_written  (words_written),
    .burst_terminal (held_terminal),
    .burst_length   (held_length),
    .burst_snr      (held_snr),
    .link_start     (link_start),
    .link_sent      (link_sent),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .bst_valid      (bst_valid),
    .bst_ready      (bst_ready),
    .bst_data       (bst_data),
    .bst_first      (bst_first),
    .bst_last       (bst_last),
    .bst_abort      (bst_abort),
    .bst_term       (bst_term),
    .bst_len        (bst_len),
    .bst_snr        (bst_snr),
    .sent           (sent),
    .aborted        (aborted),
    .sent_snr       (sent_snr),
    .closing_words  (closing_words)
  );

  // registers and configuration copy
  bdf_group_registers u_registers (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .core_clear         (core_clear),
    .scan_en            (scan_en),
    .cfg_sel            (cfg_sel),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .sent               (sent),
    .aborted            (aborted),
    .sent_snr           (sent_snr),
    .closing_words      (closing_words),
    .buffer_held        (buffer_held),
    .stored_toggle      (stored_toggle),
    .dropped_toggle     (dropped_toggle),
    .slot_missed_toggle (slot_missed_toggle),
    .clk_dem            (clk_dem),
    .dem_rst_n          (dem_rst_n),
    .dem_clear          (dem_clear),
    .copy_allowed       (copy_allowed),
    .detect_enable      (detect_enable),
    .unique_word        (unique_word),
    .threshold          (threshold),
    .seed               (seed),
    .data_lengths       (data_lengths),
    .window_lengths     (window_lengths),
    .pilot_periods      (pilot_periods),
    .pilot_lengths      (pilot_lengths)
  );

  // the scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
