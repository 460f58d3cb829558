`timescale 1ns/1ps

module bdf_fourstate_tb;

  localparam int SYM_DEPTH   = 32768;
  localparam int SCR_DEPTH   = 4096;
  localparam int MAX_REPORTS = 20;

  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_POLL      = 8'h03;
  localparam logic [7:0] OP_WAIT_CORE = 8'h04;
  localparam logic [7:0] OP_PLAY      = 8'h05;
  localparam logic [7:0] OP_WAIT_SYM  = 8'h06;
  localparam logic [7:0] OP_READY     = 8'h07;
  localparam logic [7:0] OP_WATCHDOG  = 8'h17;

  // bench side of every input

  logic         clk_core   = 1'b0;
  logic         hclk       = 1'b0;
  logic         clk_dem    = 1'b0;
  logic         rst_core_n;
  logic         rst_dem_n;
  logic         hresetn;
  logic [3:0]   sym_valid  = '0;
  logic [31:0]  sym_i      = '0;
  logic [31:0]  sym_q      = '0;
  logic [3:0]   sym_slot   = '0;
  logic [39:0]  sym_tag    = '0;
  logic [3:0]   dec_ready  = '1;
  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;

  wire  [3:0]   dec_valid;
  wire  [255:0] dec_data;
  wire  [3:0]   dec_first;
  wire  [3:0]   dec_last;
  wire  [31:0]  dec_term;
  wire  [43:0]  dec_len;
  wire  [31:0]  dec_snr;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [15:0]  scan_out;

  // +open=PORT leaves that input undriven, to see the check fail
  logic [8*16-1:0] open_port = '0;

  wire          clk_core_pin   = open_port == "clk_core"   ? 1'bz  : clk_core;
  wire          hclk_pin       = open_port == "hclk"       ? 1'bz  : hclk;
  wire          clk_dem_pin    = open_port == "clk_dem"    ? 1'bz  : clk_dem;
  wire          rst_core_n_pin = open_port == "rst_core_n" ? 1'bz  : rst_core_n;
  wire          rst_dem_n_pin  = open_port == "rst_dem_n"  ? 1'bz  : rst_dem_n;
  wire          hresetn_pin    = open_port == "hresetn"    ? 1'bz  : hresetn;
  wire  [3:0]   sym_valid_pin  = open_port == "sym_valid"  ? 'z    : sym_valid;
  wire  [31:0]  sym_i_pin      = open_port == "sym_i"      ? 'z    : sym_i;
  wire  [31:0]  sym_q_pin      = open_port == "sym_q"      ? 'z    : sym_q;
  wire  [3:0]   sym_slot_pin   = open_port == "sym_slot"   ? 'z    : sym_slot;
  wire  [39:0]  sym_tag_pin    = open_port == "sym_tag"    ? 'z    : sym_tag;
  wire  [3:0]   dec_ready_pin  = open_port == "dec_ready"  ? 'z    : dec_ready;
  wire          ahb_hsel_pin   = open_port == "ahb_hsel"   ? 1'bz  : ahb_hsel;
  wire  [15:0]  ahb_haddr_pin  = open_port == "ahb_haddr"  ? 'z    : ahb_haddr;
  wire  [1:0]   ahb_htrans_pin = open_port == "ahb_htrans" ? 'z    : ahb_htrans;
  wire          ahb_hwrite_pin = open_port == "ahb_hwrite" ? 1'bz  : ahb_hwrite;
  wire  [2:0]   ahb_hsize_pin  = open_port == "ahb_hsize"  ? 'z    : ahb_hsize;
  wire  [31:0]  ahb_hwdata_pin = open_port == "ahb_hwdata" ? 'z    : ahb_hwdata;
  wire          ahb_hready_pin = open_port == "ahb_hready" ? 1'bz  : ahb_hreadyout;
  wire          scan_en_pin    = open_port == "scan_en"    ? 1'bz  : scan_en;
  wire          test_mode_pin  = open_port == "test_mode"  ? 1'bz  : test_mode;
  wire  [15:0]  scan_in_pin    = open_port == "scan_in"    ? 'z    : scan_in;

  bdf_top dut (
    .clk_dem       (clk_dem_pin),
    .rst_dem_n     (rst_dem_n_pin),
    .sym_valid     (sym_valid_pin),
    .sym_i         (sym_i_pin),
    .sym_q         (sym_q_pin),
    .sym_slot      (sym_slot_pin),
    .sym_tag       (sym_tag_pin),
    .clk_core      (clk_core_pin),
    .rst_core_n    (rst_core_n_pin),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready_pin),
    .dec_data      (dec_data),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_term      (dec_term),
    .dec_len       (dec_len),
    .dec_snr       (dec_snr),
    .hclk          (hclk_pin),
    .hresetn       (hresetn_pin),
    .ahb_hsel      (ahb_hsel_pin),
    .ahb_haddr     (ahb_haddr_pin),
    .ahb_htrans    (ahb_htrans_pin),
    .ahb_hwrite    (ahb_hwrite_pin),
    .ahb_hsize     (ahb_hsize_pin),
    .ahb_hwdata    (ahb_hwdata_pin),
    .ahb_hready    (ahb_hready_pin),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en_pin),
    .test_mode     (test_mode_pin),
    .scan_in       (scan_in_pin),
    .scan_out      (scan_out)
  );

  // clocks: hclk at half of clk_core with aligned edges, clk_dem unrelated

  initial begin
    forever begin
      #4.237;
      clk_core = 1'b1;
      hclk = ~hclk;
      #4.237;
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_dem = 1'b1;
      #5.0;
      clk_dem = 1'b0;
      #5.0;
    end
  end

  // unknown outputs

  logic    watching = 1'b0;
  int      unknowns = 0;
  longint  dec_cycles = 0;
  longint  link_cycles = 0;
  longint  read_count = 0;

  task automatic unknown(input string name, input logic [255:0] value, input int width);
    string bits;
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      bits = "";
      for (int k = width - 1; k >= 0; k--) begin
        bits = {bits, value[k] === 1'bx ? "x" : value[k] === 1'bz ? "z" : value[k] ? "1" : "0"};
      end
      $display("UNKNOWN %s = %s at %0t ps", name, bits, $time);
    end
  endtask

  function automatic logic known(input logic [255:0] value);
    return !$isunknown(value);
  endfunction

  task automatic check_group(input string name, input logic valid, input logic first, input logic last,
                             input logic abort, input logic [31:0] data, input logic [7:0] term,
                             input logic [10:0] length, input logic [7:0] snr);
    if (!known(valid)) unknown({name, ".bst_valid"}, valid, 1);
    if (!known(first)) unknown({name, ".bst_first"}, first, 1);
    if (!known(last)) unknown({name, ".bst_last"}, last, 1);
    if (!known(abort)) unknown({name, ".bst_abort"}, abort, 1);
    if (valid === 1'b1) begin
      link_cycles++;
      if (!known(data)) unknown({name, ".bst_data"}, data, 32);
      if (first === 1'b1 && !known(term)) unknown({name, ".bst_term"}, term, 8);
      if (first === 1'b1 && !known(length)) unknown({name, ".bst_len"}, length, 11);
      if (last === 1'b1 && !known(snr)) unknown({name, ".bst_snr"}, snr, 8);
    end
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      if (!known(ahb_hreadyout)) unknown("ahb_hreadyout", ahb_hreadyout, 1);
      if (!known(ahb_hresp)) unknown("ahb_hresp", ahb_hresp, 1);
      for (int p = 0; p < 4; p++) begin
        if (!known(dec_valid[p])) unknown($sformatf("dec_valid[%0d]", p), dec_valid[p], 1);
        if (!known(dec_first[p])) unknown($sformatf("dec_first[%0d]", p), dec_first[p], 1);
        if (!known(dec_last[p])) unknown($sformatf("dec_last[%0d]", p), dec_last[p], 1);
        if (dec_valid[p] === 1'b1) begin
          dec_cycles++;
          if (!known(dec_data[64*p+:64])) unknown($sformatf("dec_data[%0d]", p), dec_data[64*p+:64], 64);
          if (dec_first[p] === 1'b1) begin
            if (!known(dec_term[8*p+:8])) unknown($sformatf("dec_term[%0d]", p), dec_term[8*p+:8], 8);
            if (!known(dec_len[11*p+:11])) unknown($sformatf("dec_len[%0d]", p), dec_len[11*p+:11], 11);
            if (!known(dec_snr[8*p+:8])) unknown($sformatf("dec_snr[%0d]", p), dec_snr[8*p+:8], 8);
          end
        end
      end
      check_group("u_group0", dut.u_group0.bst_valid, dut.u_group0.bst_first, dut.u_group0.bst_last,
                  dut.u_group0.bst_abort, dut.u_group0.bst_data, dut.u_group0.bst_term,
                  dut.u_group0.bst_len, dut.u_group0.bst_snr);
      check_group("u_group1", dut.u_group1.bst_valid, dut.u_group1.bst_first, dut.u_group1.bst_last,
                  dut.u_group1.bst_abort, dut.u_group1.bst_data, dut.u_group1.bst_term,
                  dut.u_group1.bst_len, dut.u_group1.bst_snr);
      check_group("u_group2", dut.u_group2.bst_valid, dut.u_group2.bst_first, dut.u_group2.bst_last,
                  dut.u_group2.bst_abort, dut.u_group2.bst_data, dut.u_group2.bst_term,
                  dut.u_group2.bst_len, dut.u_group2.bst_snr);
      check_group("u_group3", dut.u_group3.bst_valid, dut.u_group3.bst_first, dut.u_group3.bst_last,
                  dut.u_group3.bst_abort, dut.u_group3.bst_data, dut.u_group3.bst_term,
                  dut.u_group3.bst_len, dut.u_group3.bst_snr);
    end
  end

  // AHB-Lite master, read data checked when the data phase completes

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge hclk);
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #1.0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    for (int waits = 0; waits < 2000; waits++) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b0) break;
    end
    rdata = ahb_hrdata;
    if (!write) begin
      read_count++;
      if (!known(rdata)) unknown($sformatf("ahb_hrdata (read of %h)", addr), rdata, 32);
    end
  endtask

  // symbols from a generated case, one per clk_dem cycle

  logic [111:0] sym_mem [0:SYM_DEPTH-1];
  logic [95:0]  scr_mem [0:SCR_DEPTH-1];
  int           play_pos = 0;
  int           play_end = 0;

  initial begin
    logic [111:0] word;
    forever begin
      @(posedge clk_dem);
      #1.5;
      if (play_pos < play_end) begin
        word = sym_mem[play_pos];
        play_pos++;
        for (int g = 0; g < 4; g++) begin
          sym_valid[g]      = word[28*g+27];
          sym_slot[g]       = word[28*g+26];
          sym_tag[10*g+:10] = word[28*g+16+:10];
          sym_i[8*g+:8]     = word[28*g+8+:8];
          sym_q[8*g+:8]     = word[28*g+:8];
        end
      end else begin
        sym_valid = '0;
        sym_slot  = '0;
      end
    end
  end

  // the case's configuration and playback, up to its first step that checks results
  task automatic run_script();
    logic [31:0] rdata;
    for (int pc = 0; pc < SCR_DEPTH; pc++) begin
      logic [7:0]  code;
      logic [23:0] a;
      logic [31:0] b;
      logic [31:0] c;
      {code, a, b, c} = scr_mem[pc];
      case (code)
        OP_WRITE: ahb_access(1'b1, a[15:0], b, rdata);
        OP_READ: ahb_access(1'b0, a[15:0], '0, rdata);
        OP_POLL: begin
          int tries;
          tries = 0;
          do begin
            ahb_access(1'b0, a[15:0], '0, rdata);
            tries++;
          end while ((rdata & c) != b && tries < 400);
        end
        OP_WAIT_CORE: repeat (int'(b)) @(posedge clk_core);
        OP_PLAY: play_end = int'(b);
        OP_WAIT_SYM: wait (play_pos > int'(b) || play_pos >= play_end);
        OP_READY: dec_ready = c[3:0];
        OP_WATCHDOG: ;
        default: return;
      endcase
    end
  endtask

  string  case_name;
  int     settle_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "detect";
    if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 400;
    void'($value$plusargs("open=%s", open_port));
    for (int k = 0; k < SCR_DEPTH; k++) scr_mem[k] = '0;
    $readmemh($sformatf("tests/cases/%s.sym", case_name), sym_mem);
    $readmemh($sformatf("tests/cases/%s.scr", case_name), scr_mem);
    if (scr_mem[0] == '0) begin
      $display("FOURSTATE ERROR no script in tests/cases/%s.scr", case_name);
      $finish;
    end

    // every reset asserted from the start, each released on its own
    rst_core_n = 1'b0;
    rst_dem_n  = 1'b0;
    hresetn    = 1'b0;
    repeat (4) @(posedge clk_core);
    watching = 1'b1;
    repeat (16) @(posedge clk_core);
    #1.3 rst_core_n = 1'b1;
    repeat (3) @(posedge clk_dem);
    #2.2 rst_dem_n = 1'b1;
    @(posedge hclk);
    #1.0 hresetn = 1'b1;
    repeat (8) @(posedge clk_core);

    run_script();
    wait (play_pos >= play_end);
    repeat (settle_cycles) @(posedge clk_core);

    $display("FOURSTATE %0d cycles with dec_valid, %0d with bst_valid, %0d AHB reads", dec_cycles, link_cycles,
             read_count);
    if (dec_cycles == 0 || link_cycles == 0) begin
      $display("FOURSTATE ERROR no burst reached the ports, so data was not checked");
    end else if (unknowns > 0) begin
      $display("FOURSTATE FAIL %0d unknown samples", unknowns);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
