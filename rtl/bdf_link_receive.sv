module bdf_link_receive (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            bst_valid,
  output logic            bst_ready,
  input  logic [31:0]     bst_data,
  input  logic            bst_first,
  input  logic            bst_last,
  input  logic            bst_abort,
  input  logic [7:0]      bst_term,
  input  logic [10:0]     bst_len,
  input  logic [7:0]      bst_snr,

  input  logic [23:0]     time_now,

  output logic            lookup_request,
  output logic [7:0]      lookup_term,
  input  logic            lookup_grant,
  input  logic            lookup_valid,
  input  logic [31:0]     lookup_data,

  output logic            entry_request,
  input  logic            entry_grant,
  input  logic [5:0]      entry_granted,

  output logic            segment_request,
  input  logic            segment_grant,
  input  logic [5:0]      segment_granted,

  output logic            write_valid,
  output logic [11:0]     write_addr,
  output logic [63:0]     write_data,
  input  logic            write_grant,

  output logic            complete_request,
  output logic [5:0]      entry,
  output logic [7:0]      term,
  output logic [10:0]     length,
  output logic [7:0]      snr,
  output logic [23:0]     deadline,
  output logic [1:0]      limit,
  output logic [3:0][5:0] segments,
  input  logic            complete_grant,

  output logic            abort_valid,
  output logic            free_valid,
  output logic [5:0]      free_segment,

  output logic            aborted,
  output logic            rejected
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    ALLOCATE,
    STREAM,
    DRAIN,
    RELEASE,
    DISCARD
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         accept;
  logic [23:0]  offset;
  logic [2:0]   segments_needed;
  logic [2:0]   segments_held;
  logic [1:0]   release_index;
  logic         entry_held;
  logic         half;
  logic [31:0]  low_word;
  logic [7:0]   write_word;
  logic         push;
  logic [63:0]  push_data;
  logic         flush;
  logic         pop;

  logic [1:0][75:0] slots;
  logic [75:0]  queue_head;
  logic         slot_write;
  logic         slot_read;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;

  logic         header_clk;
  logic         lookup_clk;
  logic         deadline_clk;
  logic         snr_clk;
  logic         low_clk;
  logic         word_clk;

  assign accept = bst_valid && bst_ready;
  assign lookup_term = term;

  // burst header, taken while the first word waits
  bdf_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (state == IDLE && bst_valid && bst_first),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    term            <= bst_term;
    length          <= bst_len;
    segments_needed <= 3'((12'(bst_len) + 12'd255) >> 8);
  end

  // BTP entry of the terminal
  bdf_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    limit  <= lookup_data[2:1];
    offset <= lookup_data[31:8];
  end

  bdf_clock_gate u_deadline_gate (
    .clk       (clk),
    .enable    (state == STREAM && accept && bst_first),
    .scan_en   (scan_en),
    .gated_clk (deadline_clk)
  );

  always_ff @(posedge deadline_clk) begin
    deadline <= time_now + offset;
  end

  bdf_clock_gate u_snr_gate (
    .clk       (clk),
    .enable    (state == STREAM && accept && bst_last),
    .scan_en   (scan_en),
    .gated_clk (snr_clk)
  );

  always_ff @(posedge snr_clk) begin
    snr <= bst_snr;
  end

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (bst_valid && bst_first) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        if (lookup_valid) begin
          if (lookup_data[0]) begin
            state_next = ALLOCATE;
          end else begin
            state_next = DISCARD;
          end
        end
      end
      ALLOCATE: begin
        if ((entry_held || entry_grant) &&
            segments_held + 3'(segment_grant) == segments_needed) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (accept && bst_last) begin
          if (bst_abort) begin
            state_next = RELEASE;
          end else begin
            state_next = DRAIN;
          end
        end
      end
      DRAIN: begin
        if (complete_grant) begin
          state_next = IDLE;
        end
      end
      RELEASE: begin
        if (3'(release_index) + 3'd1 == segments_held) begin
          state_next = IDLE;
        end
      end
      DISCARD: begin
        if (accept && bst_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign flush = state == STREAM && accept && bst_last && bst_abort;
  assign pop   = write_valid && write_grant;

  always_comb begin
    queue_count_next = queue_count;
    if (flush) begin
      queue_count_next = '0;
    end else begin
      queue_count_next = queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bst_ready <= 1'b0;
    end else begin
      state     <= state_next;
      bst_ready <= (state_next == STREAM && queue_count_next != 2'd2) || state_next == DISCARD;
    end
  end

  // BTP, pending entry and segments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_request  <= 1'b0;
      entry_request   <= 1'b0;
      entry_held      <= 1'b0;
      entry           <= '0;
      segment_request <= 1'b0;
      segments_held   <= '0;
      segments        <= '0;
      rejected        <= 1'b0;
    end else begin
      rejected <= 1'b0;

      if (state == IDLE && state_next == LOOKUP) begin
        lookup_request <= 1'b1;
      end else if (lookup_grant) begin
        lookup_request <= 1'b0;
      end

      if (state == LOOKUP && lookup_valid) begin
        entry_request   <= lookup_data[0];
        segment_request <= lookup_data[0];
        rejected        <= !lookup_data[0];
        entry_held      <= 1'b0;
        segments_held   <= '0;
      end

      if (entry_grant) begin
        entry_request <= 1'b0;
        entry_held    <= 1'b1;
        entry         <= entry_granted;
      end

      if (segment_grant) begin
        segments[segments_held[1:0]] <= segment_granted;
        segments_held                <= segments_held + 3'd1;
        if (segments_held + 3'd1 == segments_needed) begin
          segment_request <= 1'b0;
        end
      end
    end
  end

  // pack two link words, the first in the low half
  bdf_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (state == STREAM && accept && !half),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= bst_data;
  end

  assign push      = state == STREAM && accept && !bst_abort && (half || bst_last);
  assign push_data = half ? {bst_data, low_word} : {32'd0, bst_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (state == IDLE) begin
      half <= 1'b0;
    end else if (state == STREAM && accept) begin
      half <= !half && !bst_last;
    end
  end

  bdf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (push || lookup_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (push) begin
      write_word <= write_word + 8'd1;
    end else begin
      write_word <= '0;
    end
  end

  // write queue
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic        slot_clk;
    logic [75:0] slot;

    bdf_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (push && slot_write == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= {segments[write_word[7:6]], write_word[5:0], push_data};
    end

    assign slots[i] = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write  <= 1'b0;
      slot_read   <= 1'b0;
      queue_count <= '0;
    end else begin
      if (flush) begin
        slot_write <= 1'b0;
        slot_read  <= 1'b0;
      end else begin
        if (push) begin
          slot_write <= !slot_write;
        end
        if (pop) begin
          slot_read <= !slot_read;
        end
      end
      queue_count <= queue_count_next;
    end
  end

  assign queue_head  = slots[slot_read];
  assign write_valid = queue_count != 2'd0;
  assign write_addr  = queue_head[75:64];
  assign write_data  = queue_head[63:0];

  // completion once every word is in the buffer
  assign complete_request = state == DRAIN && queue_count == 2'd0;

  // on abort the entry is released at once and the segments one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_valid   <= 1'b0;
      aborted       <= 1'b0;
      free_valid    <= 1'b0;
      free_segment  <= '0;
      release_index <= '0;
    end else begin
      abort_valid  <= flush;
      aborted      <= flush;
      free_valid   <= state == RELEASE;
      free_segment <= segments[release_index];
      if (state == RELEASE) begin
        release_index <= release_index + 2'd1;
      end else begin
        release_index <= '0;
      end
    end
  end

  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && queue_count == 2'd2));

endmodule
