module bdf_pingpong_control (
  input  logic        clk_dem,
  input  logic        dem_rst_n,
  input  logic        dem_clear,
  input  logic        scan_en,
  input  logic        claim,
  input  logic        write_strobe,
  input  logic        write_last,
  input  logic        set_info,
  input  logic [7:0]  info_terminal,
  input  logic [10:0] info_length,
  input  logic        raise_ready,
  input  logic        snr_strobe,
  input  logic [7:0]  snr_code,
  output logic        buffer_free,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        link_start,
  input  logic        link_sent,
  output logic        burst_waiting,
  output logic        burst_done,
  output logic        buffer_held,
  output logic [9:0]  words_written,
  output logic [7:0]  burst_terminal,
  output logic [10:0] burst_length,
  output logic [7:0]  burst_snr
);

  logic       ready;
  logic       done;
  logic       words_done;
  logic       snr_valid;
  logic [9:0] count;
  logic [9:0] count_gray;
  logic       release_seen;
  logic       info_clk;
  logic       snr_clk;
  logic       count_clk;

  logic       ready_seen;
  logic [9:0] gray_seen;
  logic [9:0] gray_binary;
  logic       owned;
  logic       release_request;

  // clk_dem side: ready at the final peak, done once the last word and the
  // SNR code are in
  always_ff @(posedge clk_dem or negedge dem_rst_n) begin
    if (!dem_rst_n) begin
      ready      <= 1'b0;
      done       <= 1'b0;
      words_done <= 1'b0;
      snr_valid  <= 1'b0;
      count_gray <= '0;
    end else if (dem_clear) begin
      ready      <= 1'b0;
      done       <= 1'b0;
      words_done <= 1'b0;
      snr_valid  <= 1'b0;
      count_gray <= '0;
    end else begin
      if (claim) begin
        words_done <= 1'b0;
        snr_valid  <= 1'b0;
      end else if (release_seen && ready) begin
        words_done <= 1'b0;
        snr_valid  <= 1'b0;
      end else begin
        words_done <= words_done | (write_strobe & write_last);
        snr_valid  <= snr_valid | snr_strobe;
      end
      count_gray <= count ^ (count >> 1);
      if (release_seen && ready) begin
        ready <= 1'b0;
        done  <= 1'b0;
      end else begin
        ready <= ready | raise_ready;
        done  <= done | (ready & words_done & snr_valid);
      end
    end
  end

  assign buffer_free = !ready & !release_seen;

  // words written in this buffer since the claim
  bdf_clock_gate u_count_gate (
    .clk       (clk_dem),
    .enable    (dem_clear | claim | write_strobe),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge dem_rst_n) begin
    if (!dem_rst_n) begin
      count <= '0;
    end else if (dem_clear || claim) begin
      count <= '0;
    end else begin
      count <= count + 10'd1;
    end
  end

  // terminal and length, held while ready is high
  bdf_clock_gate u_info_gate (
    .clk       (clk_dem),
    .enable    (set_info),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  // no reset on the held fields, because clk_core may still take them for
  // two edges after a clk_dem reset
  always_ff @(posedge info_clk) begin
    burst_terminal <= info_terminal;
    burst_length   <= info_length;
  end

  // SNR code, held while done is high
  bdf_clock_gate u_snr_gate (
    .clk       (clk_dem),
    .enable    (snr_strobe),
    .scan_en   (scan_en),
    .gated_clk (snr_clk)
  );

  always_ff @(posedge snr_clk) begin
    burst_snr <= snr_code;
  end

  bdf_sync u_release_sync (
    .clk      (clk_dem),
    .rst_n    (dem_rst_n),
    .async_in (release_request),
    .sync_out (release_seen)
  );

  // clk_core side
  bdf_sync u_ready_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (ready),
    .sync_out (ready_seen)
  );

  bdf_sync u_done_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (done),
    .sync_out (burst_done)
  );

  bdf_sync #(.WIDTH(10)) u_count_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (count_gray),
    .sync_out (gray_seen)
  );

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      gray_binary[b] = ^(gray_seen >> b);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_written <= '0;
    end else begin
      words_written <= gray_binary;
    end
  end

  // release once the last word has left, dropped when ready falls
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owned           <= 1'b0;
      release_request <= 1'b0;
    end else if (core_clear) begin
      owned           <= 1'b0;
      release_request <= 1'b0;
    end else if (link_start) begin
      owned <= 1'b1;
    end else if (link_sent && owned) begin
      owned           <= 1'b0;
      release_request <= 1'b1;
    end else if (!ready_seen) begin
      release_request <= 1'b0;
    end
  end

  assign burst_waiting = ready_seen & !owned & !release_request;
  assign buffer_held   = ready_seen | release_request;

  // the count moves one bit at a time, except when a claim or a clear sets it back
  a_gray_step : assert property (@(posedge clk_dem) disable iff (!dem_rst_n || dem_clear)
    ((count_gray ^ $past(count_gray)) & ((count_gray ^ $past(count_gray)) - 10'd1)) == '0 || $past(claim, 2) || $past(dem_clear));

endmodule
