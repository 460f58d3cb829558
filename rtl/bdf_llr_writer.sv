module bdf_llr_writer (
  input  logic        clk_dem,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        data_valid,
  input  logic        data_last,
  input  logic [7:0]  data_i,
  input  logic [7:0]  data_q,
  input  logic        burst_restart,
  input  logic        burst_first,
  input  logic        burst_final,
  input  logic [1:0]  buffer_free,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,
  output logic        write_last,
  output logic [1:0]  claim,
  output logic [1:0]  set_info,
  output logic [1:0]  raise_ready,
  output logic        burst_stored,
  output logic        burst_buffer,
  output logic        stored_toggle,
  output logic        dropped_toggle
);

  localparam int READY_DELAY = 3;

  logic        turn;
  logic        stored_next;
  logic        buffer_next;
  logic        half;
  logic [8:0]  word_index;
  logic [15:0] held_symbol;
  logic        hold;
  logic        store;
  logic        held_clk;
  logic        word_clk;
  logic        index_clk;
  logic        ready_pending [READY_DELAY];
  logic        ready_buffer  [READY_DELAY];

  // the first candidate of a window takes the buffer in turn, if it is free
  assign stored_next = (burst_restart && burst_first) ? buffer_free[turn] : burst_stored;
  assign buffer_next = (burst_restart && burst_first) ? turn : burst_buffer;
  assign set_info    = (burst_final & stored_next & !clear) ? {buffer_next, !buffer_next} : 2'b00;

  assign hold  = data_valid & burst_stored & !half & !burst_restart & !clear;
  assign store = data_valid & burst_stored & half & !burst_restart & !clear;

  // burst ownership and write strobes
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      turn           <= 1'b0;
      burst_stored   <= 1'b0;
      burst_buffer   <= 1'b0;
      half           <= 1'b0;
      write_enable   <= '0;
      claim          <= '0;
      stored_toggle  <= 1'b0;
      dropped_toggle <= 1'b0;
    end else if (clear) begin
      turn           <= 1'b0;
      burst_stored   <= 1'b0;
      burst_buffer   <= 1'b0;
      half           <= 1'b0;
      write_enable   <= '0;
      claim          <= '0;
      stored_toggle  <= 1'b0;
      dropped_toggle <= 1'b0;
    end else begin
      if (burst_restart) begin
        burst_stored <= stored_next;
        burst_buffer <= buffer_next;
        half         <= 1'b0;
        write_enable <= '0;
        claim        <= stored_next ? {buffer_next, !buffer_next} : 2'b00;
      end else begin
        half         <= half ^ (data_valid & burst_stored);
        write_enable <= store ? {burst_buffer, !burst_buffer} : 2'b00;
        claim        <= '0;
      end
      if (burst_final && stored_next) begin
        turn          <= !turn;
        stored_toggle <= !stored_toggle;
      end
      if (burst_final && !stored_next) begin
        dropped_toggle <= !dropped_toggle;
      end
    end
  end

  // word address in the buffer
  bdf_clock_gate u_index_gate (
    .clk       (clk_dem),
    .enable    (clear | burst_restart | store),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (clear || burst_restart) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 9'd1;
    end
  end

  // first symbol of a pair
  bdf_clock_gate u_held_gate (
    .clk       (clk_dem),
    .enable    (hold),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_symbol <= '0;
    end else begin
      held_symbol <= {data_q, data_i};
    end
  end

  // port A address and data, registered at the macro
  bdf_clock_gate u_word_gate (
    .clk       (clk_dem),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
      write_last <= 1'b0;
    end else begin
      write_addr <= word_index;
      write_data <= {data_q, data_i, held_symbol};
      write_last <= data_last;
    end
  end

  // ready is raised four cycles after the final peak, so at least two cycles
  // after a restart in that slot has cleared the Gray count. The count jumps
  // back in several bits at a restart, and the link side reads it only once
  // it sees ready.
  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < READY_DELAY; d++) begin
        ready_pending[d] <= 1'b0;
        ready_buffer[d]  <= 1'b0;
      end
      raise_ready <= '0;
    end else if (clear) begin
      for (int d = 0; d < READY_DELAY; d++) begin
        ready_pending[d] <= 1'b0;
        ready_buffer[d]  <= 1'b0;
      end
      raise_ready <= '0;
    end else begin
      ready_pending[0] <= burst_final & stored_next;
      ready_buffer[0]  <= buffer_next;
      for (int d = 1; d < READY_DELAY; d++) begin
        ready_pending[d] <= ready_pending[d-1];
        ready_buffer[d]  <= ready_buffer[d-1];
      end
      raise_ready <= ready_pending[READY_DELAY-1] ? {ready_buffer[READY_DELAY-1], !ready_buffer[READY_DELAY-1]} : 2'b00;
    end
  end

endmodule
