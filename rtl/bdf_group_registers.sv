module bdf_group_registers (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        scan_en,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        sent,
  input  logic        aborted,
  input  logic [7:0]  sent_snr,
  input  logic [2:0]  closing_words,
  input  logic [1:0]  buffer_held,
  input  logic        stored_toggle,
  input  logic        dropped_toggle,
  input  logic        slot_missed_toggle,

  input  logic        clk_dem,
  input  logic        dem_rst_n,
  input  logic        dem_clear,
  input  logic        copy_allowed,
  output logic        detect_enable,
  output logic [63:0] unique_word,
  output logic [30:0] threshold,
  output logic [14:0] seed,
  output logic [43:0] data_lengths,
  output logic [43:0] window_lengths,
  output logic [31:0] pilot_periods,
  output logic [31:0] pilot_lengths
);

  typedef struct packed {
    logic        enable;
    logic [63:0] unique_word;
    logic [30:0] threshold;
    logic [14:0] seed;
    logic [43:0] data_lengths;
    logic [43:0] window_lengths;
    logic [31:0] pilot_periods;
    logic [31:0] pilot_lengths;
  } config_t;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_REQUEST,
    COPY_RETURN
  } copy_t;

  localparam logic [5:0] ADDR_CTRL        = 6'h00;
  localparam logic [5:0] ADDR_STATUS      = 6'h01;
  localparam logic [5:0] ADDR_UW_LOW      = 6'h02;
  localparam logic [5:0] ADDR_UW_HIGH     = 6'h03;
  localparam logic [5:0] ADDR_THRESHOLD   = 6'h04;
  localparam logic [5:0] ADDR_SEED        = 6'h05;
  localparam logic [5:0] ADDR_DETECTED    = 6'h10;
  localparam logic [5:0] ADDR_SENT        = 6'h11;
  localparam logic [5:0] ADDR_ABORTED     = 6'h12;
  localparam logic [5:0] ADDR_DROPPED     = 6'h13;
  localparam logic [5:0] ADDR_SLOT_MISSED = 6'h14;
  localparam logic [5:0] ADDR_LAST_SNR    = 6'h15;

  logic        write;
  logic        config_write;
  logic        ctrl_enable;
  logic [31:0] uw_low;
  logic [31:0] uw_high;
  logic [30:0] threshold_value;
  logic [14:0] seed_value;
  logic [10:0] format_length [4];
  logic [10:0] format_window [4];
  logic [7:0]  format_period [4];
  logic [7:0]  format_pilots [4];
  logic [3:0]  field_clk;
  logic [3:0]  length_clk;
  logic [3:0]  pilot_clk;
  logic [3:0]  field_write;
  logic [3:0]  length_write;
  logic [3:0]  pilot_write;

  logic [43:0] all_lengths;
  logic [43:0] all_windows;
  logic [31:0] all_periods;
  logic [31:0] all_pilots;
  config_t     current;
  config_t     transfer;
  config_t     copy;
  logic        transfer_clk;
  logic        copy_clk;
  copy_t       copy_state;
  logic        request;
  logic        write_pending;
  logic        freeze;
  logic        ack_seen;
  logic        valid_seen;
  logic        copy_current;
  logic        request_seen;
  logic        ack;
  logic        copy_valid;
  logic        take;

  logic [2:0]  toggle_seen;
  logic [2:0]  toggle_late;
  logic [2:0]  toggle_last;
  logic [2:0]  events;
  logic        clear_d1;
  logic        clear_d2;
  logic        drop_time;
  logic [2:0]  pending;
  logic [2:0]  reset_drops;
  logic [15:0] detected_count;
  logic [15:0] sent_count;
  logic [15:0] aborted_count;
  logic [15:0] dropped_count;
  logic [15:0] missed_count;
  logic [7:0]  last_snr;
  logic [5:0]  counter_clk;
  logic [5:0]  counter_step;
  logic [31:0] read_value;

  // configuration registers, reset by rst_core_n only
  assign write        = cfg_sel & cfg_write;
  assign field_write  = {4{write}} & {cfg_addr == ADDR_SEED, cfg_addr == ADDR_THRESHOLD, cfg_addr == ADDR_UW_HIGH, cfg_addr == ADDR_UW_LOW};
  assign config_write = write & ((cfg_addr <= ADDR_SEED && cfg_addr != ADDR_STATUS) || cfg_addr[5:3] == 3'b001);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write && cfg_addr == ADDR_CTRL) begin
      ctrl_enable <= cfg_wdata[0];
    end
  end

  // the field gates stay open during reset, so that a reset held from time
  // zero also loads the non-zero reset values in simulation
  for (genvar f = 0; f < 4; f++) begin : g_field
    bdf_clock_gate u_field_gate (
      .clk       (clk_core),
      .enable    (field_write[f] | ~core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (field_clk[f])
    );
  end

  always_ff @(posedge field_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      uw_low <= '0;
    end else begin
      uw_low <= cfg_wdata;
    end
  end

  always_ff @(posedge field_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      uw_high <= '0;
    end else begin
      uw_high <= cfg_wdata;
    end
  end

  always_ff @(posedge field_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold_value <= '1;
    end else begin
      threshold_value <= cfg_wdata[30:0];
    end
  end

  always_ff @(posedge field_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_value <= '1;
    end else begin
      seed_value <= cfg_wdata[14:0];
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_format
    assign length_write[f] = write & (cfg_addr == 6'(8 + 2 * f));
    assign pilot_write[f]  = write & (cfg_addr == 6'(9 + 2 * f));

    bdf_clock_gate u_length_gate (
      .clk       (clk_core),
      .enable    (length_write[f]),
      .scan_en   (scan_en),
      .gated_clk (length_clk[f])
    );

    logic [10:0] length_value;
    logic [10:0] window_value;
    logic [7:0]  period_value;
    logic [7:0]  pilots_value;

    always_ff @(posedge length_clk[f] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        length_value <= '0;
        window_value <= '0;
      end else begin
        length_value <= cfg_wdata[10:0];
        window_value <= cfg_wdata[26:16];
      end
    end

    bdf_clock_gate u_pilot_gate (
      .clk       (clk_core),
      .enable    (pilot_write[f]),
      .scan_en   (scan_en),
      .gated_clk (pilot_clk[f])
    );

    always_ff @(posedge pilot_clk[f] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        period_value <= '0;
        pilots_value <= '0;
      end else begin
        period_value <= cfg_wdata[7:0];
        pilots_value <= cfg_wdata[15:8];
      end
    end

    assign format_length[f] = length_value;
    assign format_window[f] = window_value;
    assign format_period[f] = period_value;
    assign format_pilots[f] = pilots_value;

    assign all_lengths[11*f +: 11] = length_value;
    assign all_windows[11*f +: 11] = window_value;
    assign all_periods[8*f +: 8]   = period_value;
    assign all_pilots[8*f +: 8]    = pilots_value;
  end

  assign current = {ctrl_enable, uw_high, uw_low, threshold_value, seed_value, all_lengths, all_windows, all_periods, all_pilots};

  // copy to clk_dem: frozen in the transfer register, handed over with a
  // four-phase request and acknowledge. It runs after every write and
  // whenever the clk_dem side reports that it holds no valid copy.
  assign freeze = (copy_state == COPY_IDLE) & !core_clear & (write_pending | !valid_seen);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_state    <= COPY_IDLE;
      request       <= 1'b0;
      write_pending <= 1'b0;
    end else if (core_clear) begin
      copy_state    <= COPY_IDLE;
      request       <= 1'b0;
      write_pending <= write_pending | config_write;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (freeze) begin
            copy_state <= COPY_REQUEST;
            request    <= 1'b1;
          end
        end
        COPY_REQUEST: begin
          if (ack_seen) begin
            copy_state <= COPY_RETURN;
            request    <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase
      write_pending <= config_write | (write_pending & !freeze);
    end
  end

  bdf_clock_gate u_transfer_gate (
    .clk       (clk_core),
    .enable    (freeze),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  // no reset, because clk_dem may still copy it for two edges after a
  // clk_core reset
  always_ff @(posedge transfer_clk) begin
    transfer <= current;
  end

  bdf_sync u_ack_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  bdf_sync u_valid_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (copy_valid),
    .sync_out (valid_seen)
  );

  assign copy_current = valid_seen & !write_pending & (copy_state == COPY_IDLE) & !core_clear;

  // clk_dem copy, taken only between bursts
  bdf_sync u_request_sync (
    .clk      (clk_dem),
    .rst_n    (dem_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign take = request_seen & !ack & copy_allowed & !dem_clear;

  always_ff @(posedge clk_dem or negedge dem_rst_n) begin
    if (!dem_rst_n) begin
      ack        <= 1'b0;
      copy_valid <= 1'b0;
    end else if (dem_clear) begin
      ack        <= 1'b0;
      copy_valid <= 1'b0;
    end else if (take) begin
      ack        <= 1'b1;
      copy_valid <= 1'b1;
    end else if (!request_seen) begin
      ack        <= 1'b0;
    end
  end

  bdf_clock_gate u_copy_gate (
    .clk       (clk_dem),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge dem_rst_n) begin
    if (!dem_rst_n) begin
      copy <= '0;
    end else begin
      copy <= transfer;
    end
  end

  assign detect_enable  = copy_valid & copy.enable;
  assign unique_word    = copy.unique_word;
  assign threshold      = copy.threshold;
  assign seed           = copy.seed;
  assign data_lengths   = copy.data_lengths;
  assign window_lengths = copy.window_lengths;
  assign pilot_periods  = copy.pilot_periods;
  assign pilot_lengths  = copy.pilot_lengths;

  // clk_dem events arrive as toggles. The extra stage after the synchronizer
  // makes the clk_dem reset indicator arrive no later than a toggle that the
  // reset clears, and toggles are ignored for two cycles after it as well.
  bdf_sync #(.WIDTH(3)) u_event_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in ({slot_missed_toggle, dropped_toggle, stored_toggle}),
    .sync_out (toggle_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_late <= '0;
      toggle_last <= '0;
      clear_d1    <= 1'b0;
      clear_d2    <= 1'b0;
    end else begin
      toggle_late <= toggle_seen;
      toggle_last <= toggle_late;
      clear_d1    <= core_clear;
      clear_d2    <= clear_d1;
    end
  end

  assign events = (toggle_late ^ toggle_last) & {3{!(core_clear | clear_d1 | clear_d2)}};

  // stored bursts not yet ended; on a clk_dem reset all but those whose
  // closing word is already queued for the link are dropped
  assign drop_time   = clear_d1 & !clear_d2;
  assign reset_drops = (pending > closing_words) ? pending - closing_words : 3'd0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 3'(events[0]) - 3'(sent) - 3'(aborted) - (drop_time ? reset_drops : 3'd0);
    end
  end

  // counters
  assign counter_step = {sent, aborted, events[2], events[0] | events[1], events[1] | (drop_time && reset_drops != '0), sent};

  for (genvar c = 0; c < 6; c++) begin : g_counter
    bdf_clock_gate u_counter_gate (
      .clk       (clk_core),
      .enable    (counter_step[c]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[c])
    );
  end

  always_ff @(posedge counter_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_snr <= '0;
    end else begin
      last_snr <= sent_snr;
    end
  end

  always_ff @(posedge counter_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'(events[1]) + 16'(drop_time ? reset_drops : 3'd0);
    end
  end

  always_ff @(posedge counter_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      detected_count <= '0;
    end else begin
      detected_count <= detected_count + 16'(events[0]) + 16'(events[1]);
    end
  end

  always_ff @(posedge counter_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      missed_count <= '0;
    end else begin
      missed_count <= missed_count + 16'd1;
    end
  end

  always_ff @(posedge counter_clk[4] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aborted_count <= '0;
    end else begin
      aborted_count <= aborted_count + 16'd1;
    end
  end

  always_ff @(posedge counter_clk[5] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_count + 16'd1;
    end
  end

  // read port
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:      read_value = {28'd0, buffer_held, core_clear, copy_current};
      ADDR_UW_LOW:      read_value = uw_low;
      ADDR_UW_HIGH:     read_value = uw_high;
      ADDR_THRESHOLD:   read_value = {1'b0, threshold_value};
      ADDR_SEED:        read_value = {17'd0, seed_value};
      ADDR_DETECTED:    read_value = {16'd0, detected_count};
      ADDR_SENT:        read_value = {16'd0, sent_count};
      ADDR_ABORTED:     read_value = {16'd0, aborted_count};
      ADDR_DROPPED:     read_value = {16'd0, dropped_count};
      ADDR_SLOT_MISSED: read_value = {16'd0, missed_count};
      ADDR_LAST_SNR:    read_value = {24'd0, last_snr};
      default: begin
        if (cfg_addr[5:3] == 3'b001) begin
          read_value = cfg_addr[0] ? {16'd0, format_pilots[cfg_addr[2:1]], format_period[cfg_addr[2:1]]}
                                   : {5'd0, format_window[cfg_addr[2:1]], 5'd0, format_length[cfg_addr[2:1]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= (cfg_sel && !cfg_write) ? read_value : '0;
    end
  end

endmodule
