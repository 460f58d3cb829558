module bdf_decoder_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        grant,
  input  logic [5:0]  grant_entry,
  input  logic [7:0]  grant_term,
  input  logic        load,
  input  logic [10:0] load_length,
  input  logic [7:0]  load_snr,
  input  logic [23:0] load_segments,
  output logic        busy,

  output logic        read_valid,
  output logic        read_running,
  output logic [1:0]  read_age,
  output logic [11:0] read_addr,
  input  logic        read_grant,
  input  logic        read_data_valid_early,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,

  output logic        free_entry_valid,
  output logic [5:0]  free_entry,
  output logic        free_segment_valid,
  output logic [5:0]  free_segment,
  output logic        dispatched,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic [7:0]  dec_term,
  output logic [10:0] dec_len,
  output logic [7:0]  dec_snr
);

  // the FIFO holds 16 words: 15 rows and the output register
  localparam int ROWS = 15;

  logic              grant_clk;
  logic              load_clk;
  logic [5:0]        entry;
  logic [3:0][5:0]   segments;
  logic [3:0][5:0]   segments_now;
  logic [7:0]        last_word;
  logic [7:0]        load_last_word;

  logic [7:0]        read_word;
  logic              reads_done;
  logic              read_advance;
  logic              read_final;
  logic [7:0]        next_word;
  logic [4:0]        committed;
  logic              issue;
  logic              request_held;
  logic              request_clk;
  logic              word_clk;
  logic              flight1;
  logic              flight2;

  logic [ROWS-1:0][63:0] rows;
  logic [3:0]        write_row;
  logic [3:0]        read_row;
  logic [3:0]        row_count;
  logic [7:0]        out_word;
  logic              out_take;
  logic              from_rows;
  logic              bypass;
  logic              push;
  logic              out_load;
  logic              out_clk;
  logic [63:0]       out_next;
  logic              last_accepted;
  logic              data_valid;

  // terminal and entry come with the grant and the rest of the burst one cycle
  // later, and all are held until the port is free again

  // gates in front of reset flops stay open during reset, so that a reset held
  // from time zero also clears them in simulation
  bdf_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_term <= '0;
      entry    <= '0;
    end else begin
      dec_term <= grant_term;
      entry    <= grant_entry;
    end
  end

  bdf_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // last word index, ceil(length / 4) - 1
  assign load_last_word = 8'((load_length - 11'd1) >> 2);

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_len <= '0;
      dec_snr <= '0;
    end else begin
      dec_len <= load_length;
      dec_snr <= load_snr;
    end
  end

  always_ff @(posedge load_clk) begin
    segments  <= load_segments;
    last_word <= load_last_word;
  end

  // the first request is formed while the segments load
  assign segments_now = load ? load_segments : segments;

  // read stream
  assign read_advance = read_valid && read_grant;
  assign read_final   = read_advance && read_word == last_word;
  assign next_word    = read_advance ? read_word + 8'd1 : read_word;

  // words held or on their way if no word leaves meanwhile
  assign committed = 5'(row_count) + 5'(dec_valid) + 5'(flight1) + 5'(flight2) + 5'(read_advance);
  assign issue     = busy && !reads_done && !read_final && committed < 5'd16;

  assign request_held = read_valid && !read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_running <= 1'b0;
      read_age     <= '0;
      reads_done   <= 1'b0;
    end else if (grant) begin
      read_valid   <= 1'b0;
      read_running <= 1'b0;
      read_age     <= '0;
      reads_done   <= 1'b0;
    end else if (request_held) begin
      read_running <= 1'b0;
      read_age     <= read_age + 2'(read_age != 2'd3);
    end else begin
      read_valid   <= issue;
      read_running <= issue && read_advance;
      read_age     <= '0;
      if (read_final) begin
        reads_done <= 1'b1;
      end
    end
  end

  bdf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (grant || !request_held || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_word <= '0;
    end else if (grant) begin
      read_word <= '0;
    end else begin
      read_addr <= {segments_now[next_word[7:6]], next_word[5:0]};
      read_word <= next_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight1 <= 1'b0;
      flight2 <= 1'b0;
    end else begin
      flight1 <= read_advance;
      flight2 <= flight1;
    end
  end

  // a segment and the entry are released once their last word has been read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entry_valid   <= 1'b0;
      free_entry         <= '0;
      free_segment_valid <= 1'b0;
      free_segment       <= '0;
    end else begin
      free_entry_valid   <= read_final;
      free_entry         <= entry;
      free_segment_valid <= read_advance && (read_word[5:0] == 6'd63 || read_word == last_word);
      free_segment       <= segments[read_word[7:6]];
    end
  end

  // read tags registered beside the rows, so that the long crossbar wire
  // ends here and not on the row gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_data_valid_early;
    end
  end

  // FIFO rows
  assign out_take  = !dec_valid || dec_ready;
  assign from_rows = out_take && row_count != 4'd0;
  assign bypass    = out_take && row_count == 4'd0 && data_valid;
  assign push      = data_valid && !bypass;
  assign out_load  = from_rows || bypass;

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic        row_clk;
    logic [63:0] row;

    bdf_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (push && write_row == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= read_data;
    end

    assign rows[i] = row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row  <= '0;
      row_count <= '0;
    end else begin
      if (push) begin
        write_row <= (write_row == 4'(ROWS - 1)) ? 4'd0 : write_row + 4'd1;
      end
      if (from_rows) begin
        read_row <= (read_row == 4'(ROWS - 1)) ? 4'd0 : read_row + 4'd1;
      end
      row_count <= row_count + 4'(push) - 4'(from_rows);
    end
  end

  // output register
  assign out_next = from_rows ? rows[read_row] : read_data;

  bdf_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dec_data <= out_next;
  end

  assign last_accepted = dec_valid && dec_ready && dec_last;

  bdf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (grant || out_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
    end else if (grant) begin
      out_word <= '0;
    end else begin
      out_word <= out_word + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_first  <= 1'b0;
      dec_last   <= 1'b0;
      busy       <= 1'b0;
      dispatched <= 1'b0;
    end else begin
      if (out_load) begin
        dec_valid <= 1'b1;
        dec_first <= out_word == 8'd0;
        dec_last  <= out_word == last_word;
      end else if (out_take) begin
        dec_valid <= 1'b0;
        dec_first <= 1'b0;
        dec_last  <= 1'b0;
      end
      if (grant) begin
        busy <= 1'b1;
      end else if (last_accepted) begin
        busy <= 1'b0;
      end
      dispatched <= last_accepted;
    end
  end

  // grant to first word
  logic       first_pending;
  logic [3:0] dispatch_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      dispatch_age  <= '0;
    end else if (grant) begin
      first_pending <= 1'b1;
      dispatch_age  <= 4'd1;
    end else if (first_pending) begin
      if (out_load) begin
        first_pending <= 1'b0;
      end
      dispatch_age <= dispatch_age + 4'd1;
    end
  end

  dispatch_within_7 : assert property (@(posedge clk) disable iff (!rst_n) !first_pending || dispatch_age <= 4'd7);

  data_in_step : assert property (@(posedge clk) disable iff (!rst_n) data_valid == flight2);

  data_valid_local : assert property (@(posedge clk) disable iff (!rst_n) data_valid == read_data_valid);

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && row_count == 4'(ROWS)));

  grant_when_free : assert property (@(posedge clk) disable iff (!rst_n) !(grant && busy));

endmodule
