`timescale 1ns/1ps

module bdf_group_tb;

  localparam int SYM_DEPTH  = 256;
  localparam int EXP_DEPTH  = 64;
  localparam int MAX_ERRORS = 12;

  localparam logic [5:0] R_CTRL          = 6'h00;
  localparam logic [5:0] R_STATUS        = 6'h01;
  localparam logic [5:0] R_UW_LOW        = 6'h02;
  localparam logic [5:0] R_UW_HIGH       = 6'h03;
  localparam logic [5:0] R_THRESHOLD     = 6'h04;
  localparam logic [5:0] R_SEED          = 6'h05;
  localparam logic [5:0] R_FORMAT_LENGTH = 6'h08;
  localparam logic [5:0] R_FORMAT_PILOT  = 6'h09;
  localparam logic [5:0] R_DETECTED      = 6'h10;
  localparam logic [5:0] R_SENT          = 6'h11;
  localparam logic [5:0] R_ABORTED       = 6'h12;
  localparam logic [5:0] R_LAST_SNR      = 6'h15;

  // expected file layout
  localparam int X_UW_LOW      = 0;
  localparam int X_UW_HIGH     = 1;
  localparam int X_THRESHOLD   = 2;
  localparam int X_SEED        = 3;
  localparam int X_FORMAT      = 4;
  localparam int X_LENGTH_WORD = 5;
  localparam int X_PILOT_WORD  = 6;
  localparam int X_TERM        = 7;
  localparam int X_LEN         = 8;
  localparam int X_SNR         = 9;
  localparam int X_SYMBOLS     = 10;
  localparam int X_WORDS       = 11;
  localparam int X_DATA        = 12;

  // clocks and resets

  logic clk_core   = 1'b0;
  logic clk_dem    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dem_n  = 1'b1;

  real   core_period;
  real   dem_phase;
  string case_dir;

  // design ports

  logic        sym_valid = 1'b0;
  logic [7:0]  sym_i     = '0;
  logic [7:0]  sym_q     = '0;
  logic        sym_slot  = 1'b0;
  logic [9:0]  sym_tag   = '0;
  logic        bst_valid;
  logic        bst_ready = 1'b0;
  logic [31:0] bst_data;
  logic        bst_first;
  logic        bst_last;
  logic        bst_abort;
  logic [7:0]  bst_term;
  logic [10:0] bst_len;
  logic [7:0]  bst_snr;
  logic        cfg_sel   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  bdf_group dut (
    .clk_dem    (clk_dem),
    .rst_dem_n  (rst_dem_n),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_slot   (sym_slot),
    .sym_tag    (sym_tag),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bst_valid  (bst_valid),
    .bst_ready  (bst_ready),
    .bst_data   (bst_data),
    .bst_first  (bst_first),
    .bst_last   (bst_last),
    .bst_abort  (bst_abort),
    .bst_term   (bst_term),
    .bst_len    (bst_len),
    .bst_snr    (bst_snr),
    .cfg_sel    (cfg_sel),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // case files

  logic [27:0] sym_mem [0:SYM_DEPTH-1];
  logic [31:0] exp_mem [0:EXP_DEPTH-1];

  // bench state

  int     errors = 0;
  logic   stopping = 1'b0;
  logic   bench_live = 1'b0;
  int     play_pos = 0;
  int     play_end = 0;
  int     ready_mode = 0;
  int     ready_count = 0;
  int     word_index = 0;
  int     bursts_done = 0;
  logic   word_held = 1'b0;
  logic [31:0] held_data;
  logic [2:0]  held_marks;
  logic [26:0] held_header;

  task automatic fail(input string message);
    if (stopping) return;
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      stopping = 1'b1;
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.474;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("dem_phase=%f", dem_phase)) dem_phase = 3.3;
    #(dem_phase);
    forever begin
      clk_dem = 1'b1;
      #5.0;
      clk_dem = 1'b0;
      #5.0;
    end
  end

  // symbol player, the partition samples on the falling edge

  initial begin
    logic [27:0] word;
    forever begin
      @(posedge clk_dem);
      #1.5;
      if (play_pos < play_end) begin
        word = sym_mem[play_pos];
        play_pos++;
        sym_valid = word[27];
        sym_slot  = word[26];
        sym_tag   = word[25:16];
        sym_i     = word[15:8];
        sym_q     = word[7:0];
      end else begin
        sym_valid = 1'b0;
        sym_slot  = 1'b0;
        sym_i     = 8'h5A;
        sym_q     = 8'hA5;
      end
    end
  end

  task automatic play_burst();
    wait (play_pos >= play_end);
    play_pos = 0;
    play_end = int'(exp_mem[X_SYMBOLS]);
  endtask

  // link ready: 0 low, 1 stalls on every third cycle, 2 high

  initial begin
    forever begin
      @(posedge clk_core);
      #1.0;
      ready_count++;
      case (ready_mode)
        0: bst_ready = 1'b0;
        1: bst_ready = (ready_count % 3) != 0;
        default: bst_ready = 1'b1;
      endcase
    end
  end

  // link monitor, sampled in the middle of each clk_core cycle

  initial begin
    forever begin
      @(negedge clk_core);
      if (!bench_live) continue;
      if (!rst_core_n) begin
        if (bst_valid)
          fail("bst_valid high while clk_core is in reset");
        word_index = 0;
        word_held = 1'b0;
        continue;
      end
      if (word_held) begin
        if (!bst_valid)
          fail("bst_valid dropped before the word was accepted");
        else if (bst_data != held_data || {bst_first, bst_last, bst_abort} != held_marks
                 || (bst_first && {bst_term, bst_len} != held_header[26:8])
                 || (bst_last && bst_snr != held_header[7:0]))
          fail("link word changed while bst_valid and not bst_ready");
      end
      word_held = 1'b0;
      if (bst_valid) begin
        check_word();
        if (bst_ready) begin
          if (bst_last) begin
            bursts_done++;
            word_index = 0;
          end else begin
            word_index++;
          end
        end else begin
          word_held   = 1'b1;
          held_data   = bst_data;
          held_marks  = {bst_first, bst_last, bst_abort};
          held_header = {bst_term, bst_len, bst_snr};
        end
      end
    end
  end

  task automatic check_word();
    int words;
    words = int'(exp_mem[X_WORDS]);
    if (word_index >= words) begin
      fail($sformatf("link word %0d beyond the burst of %0d words", word_index, words));
      return;
    end
    if (bst_abort)
      fail($sformatf("link word %0d has bst_abort", word_index));
    if (bst_first != (word_index == 0))
      fail($sformatf("link word %0d: bst_first %b", word_index, bst_first));
    if (bst_last != (word_index == words - 1))
      fail($sformatf("link word %0d: bst_last %b", word_index, bst_last));
    if (bst_data != exp_mem[X_DATA + word_index])
      fail($sformatf("link word %0d: data %h, expected %h", word_index, bst_data,
                     exp_mem[X_DATA + word_index]));
    if (bst_first && bst_term != exp_mem[X_TERM][7:0])
      fail($sformatf("bst_term %h, expected %h", bst_term, exp_mem[X_TERM][7:0]));
    if (bst_first && bst_len != exp_mem[X_LEN][10:0])
      fail($sformatf("bst_len %0d, expected %0d", bst_len, exp_mem[X_LEN][10:0]));
    if (bst_last && !bst_abort && bst_snr != exp_mem[X_SNR][7:0])
      fail($sformatf("bst_snr %0d, expected %0d", bst_snr, exp_mem[X_SNR][7:0]));
  endtask

  // register access

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    @(posedge clk_core);
    #1.0;
    cfg_sel   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    @(posedge clk_core);
    #1.0;
    cfg_sel   = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    @(posedge clk_core);
    #1.0;
    cfg_sel   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = addr;
    @(posedge clk_core);
    #1.0;
    cfg_sel = 1'b0;
    data    = cfg_rdata;
    @(posedge clk_core);
    #1.0;
    if (cfg_rdata != '0)
      fail($sformatf("cfg_rdata %h in the cycle after a read's data", cfg_rdata));
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic configure();
    int format;
    logic [31:0] status;
    format = int'(exp_mem[X_FORMAT]);
    reg_write(R_UW_LOW, exp_mem[X_UW_LOW]);
    reg_write(R_UW_HIGH, exp_mem[X_UW_HIGH]);
    reg_write(R_THRESHOLD, exp_mem[X_THRESHOLD]);
    reg_write(R_SEED, exp_mem[X_SEED]);
    reg_write(R_FORMAT_LENGTH + 6'(2 * format), exp_mem[X_LENGTH_WORD]);
    reg_write(R_FORMAT_PILOT + 6'(2 * format), exp_mem[X_PILOT_WORD]);
    reg_write(R_CTRL, 32'h1);
    expect_reg(R_THRESHOLD, exp_mem[X_THRESHOLD], "THRESHOLD");
    expect_reg(R_FORMAT_LENGTH + 6'(2 * format), exp_mem[X_LENGTH_WORD], "FORMAT_LENGTH");
    expect_reg(R_CTRL, 32'h1, "CTRL");
    status = '0;
    while (status[0] == 1'b0)
      reg_read(R_STATUS, status);
  endtask

  task automatic send_burst(input int done, input int count);
    ready_mode = 1;
    play_burst();
    wait (bursts_done == done);
    ready_mode = 0;
    expect_reg(R_DETECTED, 32'(count), "DETECTED");
    expect_reg(R_SENT, 32'(count), "SENT");
    expect_reg(R_ABORTED, 32'h0, "ABORTED");
    expect_reg(R_LAST_SNR, exp_mem[X_SNR], "LAST_SNR");
  endtask

  // clk_core reset with the first link word waiting

  task automatic reset_waiting_word();
    logic [31:0] data;
    ready_mode = 0;
    play_burst();
    wait (bst_valid);
    repeat (4) @(posedge clk_core);
    if (!bst_valid || !bst_first)
      fail("first link word is not waiting with bst_ready low");

    // assert between edges, then look before and after the next edge
    #(0.45 * core_period);
    rst_core_n = 1'b0;
    #0.2;
    if (bst_valid)
      fail("bst_valid high 0.2 ns after rst_core_n was asserted");
    #(0.55 * core_period - 0.3);
    if (bst_valid)
      fail("bst_valid high just before the first clk_core edge in reset");
    @(posedge clk_core);
    #0.1;
    if (bst_valid)
      fail("bst_valid high just after the first clk_core edge in reset");

    // accesses in reset are ignored
    @(posedge clk_core);
    #1.0;
    cfg_sel   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = R_THRESHOLD;
    cfg_wdata = 32'h0000_1234;
    @(posedge clk_core);
    #1.0;
    cfg_write = 1'b0;
    @(posedge clk_core);
    #1.0;
    cfg_sel = 1'b0;
    if (cfg_rdata != '0)
      fail($sformatf("cfg_rdata %h while clk_core is in reset", cfg_rdata));
    repeat (2) @(posedge clk_core);
    #1.7;
    rst_core_n = 1'b1;

    // registers and counters start again from reset
    repeat (3) @(posedge clk_core);
    expect_reg(R_CTRL, 32'h0, "CTRL after reset");
    expect_reg(R_THRESHOLD, 32'h7FFF_FFFF, "THRESHOLD after reset");
    expect_reg(R_SEED, 32'h0000_7FFF, "SEED after reset");
    expect_reg(R_DETECTED, 32'h0, "DETECTED after reset");
    expect_reg(R_SENT, 32'h0, "SENT after reset");
    ready_mode = 2;
    repeat (40) @(posedge clk_core);
    if (bursts_done != 1)
      fail("burst cut by the clk_core reset reached the link");
    ready_mode = 0;
    reg_read(R_DETECTED, data);
    if (data != 32'h0)
      fail($sformatf("DETECTED reads %h after the burst was cut", data));
  endtask

  // watchdog

  initial begin
    #200000.0;
    if (!stopping) begin
      stopping = 1'b1;
      $display("BENCH FAIL: watchdog after 200 us");
    end
    $finish;
  end

  initial begin
    for (int k = 0; k < EXP_DEPTH; k++) exp_mem[k] = '0;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/group";
    $readmemh({case_dir, "/burst.sym"}, sym_mem);
    $readmemh({case_dir, "/burst.exp"}, exp_mem);
    if (exp_mem[X_WORDS] == '0) begin
      $display("BENCH FAIL: no case in %s", case_dir);
      $finish;
    end
    $display("group bench: clk_core %0.3f ns, clk_dem phase %0.2f ns, %0d link words",
             core_period, dem_phase, exp_mem[X_WORDS]);

    // a first reset before the first clock edge keeps assertions away from the
    // random start; the second one falls from a released synchronizer, so that
    // every asynchronous reset acts, as it does from power-up in silicon
    #0.5;
    rst_core_n = 1'b0;
    rst_dem_n  = 1'b0;
    repeat (4) @(posedge clk_core);
    #1.3;
    rst_core_n = 1'b1;
    rst_dem_n  = 1'b1;
    repeat (4) @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b0;
    rst_dem_n  = 1'b0;
    #1.0;
    bench_live = 1'b1;
    repeat (6) @(posedge clk_core);
    #3.1;
    rst_dem_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1.7;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);

    configure();
    send_burst(1, 1);
    reset_waiting_word();
    configure();
    send_burst(2, 1);

    if (!stopping) begin
      if (errors != 0)
        $display("BENCH FAIL: %0d errors", errors);
      else
        $display("BENCH PASS");
    end
    $finish;
  end

endmodule
