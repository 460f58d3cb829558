`timescale 1ns/1ps

module bdf_tb;

  localparam int SYM_DEPTH   = 32768;
  localparam int EXP_DEPTH   = 32768;
  localparam int SCR_DEPTH   = 4096;
  localparam int MAX_BURSTS  = 1024;
  localparam int MAX_ERRORS  = 12;

  localparam logic [7:0] F_MAYLOSE = 8'h01;
  localparam logic [7:0] F_REJECT  = 8'h02;
  localparam logic [7:0] F_CUT     = 8'h04;
  localparam logic [7:0] F_ORDERED = 8'h08;
  localparam logic [7:0] F_LOOSE   = 8'h10;
  localparam logic [7:0] F_HELD    = 8'h20;
  localparam logic [7:0] F_LEAD    = 8'h40;

  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_READ          = 8'h02;
  localparam logic [7:0] OP_POLL          = 8'h03;
  localparam logic [7:0] OP_WAIT_CORE     = 8'h04;
  localparam logic [7:0] OP_PLAY          = 8'h05;
  localparam logic [7:0] OP_WAIT_SYM      = 8'h06;
  localparam logic [7:0] OP_READY         = 8'h07;
  localparam logic [7:0] OP_READY_SEQ     = 8'h08;
  localparam logic [7:0] OP_DRAIN         = 8'h09;
  localparam logic [7:0] OP_ACCOUNT       = 8'h0A;
  localparam logic [7:0] OP_TOP_ACCOUNT   = 8'h0B;
  localparam logic [7:0] OP_DEM_ASSERT    = 8'h0C;
  localparam logic [7:0] OP_DEM_RELEASE   = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET    = 8'h0E;
  localparam logic [7:0] OP_AHB_RESET     = 8'h0F;
  localparam logic [7:0] OP_ORDER_ARM     = 8'h10;
  localparam logic [7:0] OP_ORDER_END     = 8'h11;
  localparam logic [7:0] OP_LOOSE_END     = 8'h12;
  localparam logic [7:0] OP_AHB_ERROR     = 8'h13;
  localparam logic [7:0] OP_FIGURES       = 8'h14;
  localparam logic [7:0] OP_AHB_PIPE      = 8'h15;
  localparam logic [7:0] OP_AHB_OTHER     = 8'h16;
  localparam logic [7:0] OP_WATCHDOG      = 8'h17;
  localparam logic [7:0] OP_IDLE_CHECK    = 8'h18;
  localparam logic [7:0] OP_ORDER_RELEASE = 8'h19;
  localparam logic [7:0] OP_CORE_HOLD     = 8'h1A;
  localparam logic [7:0] OP_DEM_PERIOD    = 8'h1B;
  localparam logic [7:0] OP_DEM_PULSE     = 8'h1C;
  localparam logic [7:0] OP_CORE_PULSE    = 8'h1D;
  localparam logic [7:0] OP_END           = 8'h1F;

  localparam logic [15:0] A_CTRL       = 16'h0004;
  localparam logic [15:0] A_STATUS     = 16'h000C;
  localparam logic [15:0] A_RECEIVED   = 16'h0010;
  localparam logic [15:0] A_DISPATCHED = 16'h0014;
  localparam logic [15:0] A_ABORTED    = 16'h0018;
  localparam logic [15:0] A_REJECTED   = 16'h001C;

  // clocks and resets

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic clk_dem    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dem_n  = 1'b1;
  logic hresetn    = 1'b1;
  logic core_held  = 1'b0;

  real    core_period = 8.474;
  real    dem_period = 10.0;
  real    dem_phase;
  logic   dem_start = 1'b0;
  logic   dem_stop = 1'b0;
  logic   dem_stopped = 1'b0;
  string  test_name;
  string  case_names [$];
  real    case_origin = 0.0;
  longint core_cycle;

  // design ports

  logic [3:0]   sym_valid = '0;
  logic [31:0]  sym_i     = '0;
  logic [31:0]  sym_q     = '0;
  logic [3:0]   sym_slot  = '0;
  logic [39:0]  sym_tag   = '0;
  logic [3:0]   dec_valid;
  logic [3:0]   dec_ready = '0;
  logic [255:0] dec_data;
  logic [3:0]   dec_first;
  logic [3:0]   dec_last;
  logic [31:0]  dec_term;
  logic [43:0]  dec_len;
  logic [31:0]  dec_snr;
  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  logic         other_ready = 1'b1;

  assign ahb_hready = ahb_hreadyout & other_ready;

  bdf_top dut (
    .clk_dem       (clk_dem),
    .rst_dem_n     (rst_dem_n),
    .sym_valid     (sym_valid),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_slot      (sym_slot),
    .sym_tag       (sym_tag),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_term      (dec_term),
    .dec_len       (dec_len),
    .dec_snr       (dec_snr),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // case files

  logic [111:0] sym_mem [0:SYM_DEPTH-1];
  logic [63:0]  exp_mem [0:EXP_DEPTH-1];
  logic [95:0]  scr_mem [0:SCR_DEPTH-1];

  int          e_count = 0;
  logic [7:0]  e_flags  [MAX_BURSTS];
  int          e_phase  [MAX_BURSTS];
  int          e_group  [MAX_BURSTS];
  int          e_epoch  [MAX_BURSTS];
  logic [7:0]  e_term   [MAX_BURSTS];
  logic [7:0]  e_snr    [MAX_BURSTS];
  logic [10:0] e_len    [MAX_BURSTS];
  int          e_seq    [MAX_BURSTS];
  int          e_end    [MAX_BURSTS];
  int          e_base   [MAX_BURSTS];
  int          e_state  [MAX_BURSTS];
  longint      e_shown  [MAX_BURSTS];

  // bench state

  int     errors = 0;
  int     epoch = 0;
  longint watchdog_ns = 2000000;
  int     play_pos = 0;
  int     play_end = 0;
  logic   dispatch_on = 1'b0;
  int     dispatch_off_cycles = 0;
  int     btp_limit [256];
  logic   ready_const [4];
  logic   ready_use_seq [4];
  int     ready_stop [4][16];
  int     ready_run  [4][16];
  int     ready_pairs [4];
  int     ready_step [4];
  int     ready_count [4];
  logic   ready_phase_stop [4];

  int     port_burst [4];
  int     port_word [4];
  int     port_ready_cycles [4];
  logic   port_stall [4];
  logic [63:0]  stall_data [4];
  logic [3:0]   stall_flags [4];
  logic [26:0]  stall_header [4];
  logic [26:0]  shown_header [4];
  int     term_busy [256];

  int     order_phase = -1;
  int     order_state = 0;
  int     order_seen = 0;
  int     order_next = 0;
  int     order_lead_port = -1;

  longint kept_symbols = 0;
  longint offered_symbols = 0;
  int     stream_min_pct = 100;
  int     account_aborted [4];
  int     account_dropped [4];

  logic   ahb_addr_taken = 1'b0;
  logic   bench_live = 1'b0;

  // error reporting

  logic stopping = 1'b0;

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
      wait (!core_held);
      clk_core = 1'b1;
      hclk     = ~hclk;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  function automatic real name_phase(input string name);
    int sum;
    sum = 17;
    for (int k = 0; k < name.len(); k++)
      sum = (sum * 31 + int'(name[k])) % 9973;
    return real'(sum % 1000) / 100.0;
  endfunction

  // clk_dem stops low between the cases of a run and starts again at each
  // case's own phase, so that a case sees the same clocks alone or in a list
  initial begin
    forever begin
      wait (dem_start);
      dem_start = 1'b0;
      dem_stopped = 1'b0;
      #(dem_phase);
      while (!dem_stop) begin
        clk_dem = 1'b1;
        #(dem_period / 2.0);
        clk_dem = 1'b0;
        #(dem_period / 2.0);
      end
      dem_stopped = 1'b1;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // symbol player

  initial begin
    logic [111:0] word;
    forever begin
      @(posedge clk_dem);
      if (play_pos < play_end) begin
        word = sym_mem[play_pos];
        play_pos++;
        #1.5;
        for (int g = 0; g < 4; g++) begin
          sym_valid[g]        = word[28*g+27];
          sym_slot[g]         = word[28*g+26];
          sym_tag[10*g+:10]   = word[28*g+16+:10];
          sym_i[8*g+:8]       = word[28*g+8+:8];
          sym_q[8*g+:8]       = word[28*g+:8];
        end
      end else begin
        #1.5;
        sym_valid = '0;
        sym_slot  = '0;
        sym_i     = $urandom();
        sym_q     = $urandom();
      end
    end
  end

  // decoder ready

  initial begin
    for (int p = 0; p < 4; p++) begin
      ready_const[p] = 1'b1;
      ready_use_seq[p] = 1'b0;
      ready_pairs[p] = 0;
    end
    forever begin
      @(posedge clk_core);
      #1.0;
      for (int p = 0; p < 4; p++) begin
        if (ready_use_seq[p]) begin
          if (ready_count[p] == 0) begin
            if (ready_phase_stop[p]) begin
              ready_phase_stop[p] = 1'b0;
              ready_count[p] = ready_run[p][ready_step[p]];
            end else begin
              ready_step[p] = (ready_step[p] + 1) % ready_pairs[p];
              ready_phase_stop[p] = 1'b1;
              ready_count[p] = ready_stop[p][ready_step[p]];
            end
          end
          dec_ready[p] = !ready_phase_stop[p];
          if (ready_count[p] > 0) ready_count[p]--;
        end else begin
          dec_ready[p] = ready_const[p];
        end
      end
    end
  end

  // expected bursts

  function automatic int word_count(input logic [10:0] length);
    return (int'(length) + 3) / 4;
  endfunction

  task automatic load_expected();
    int index;
    index = 0;
    while (exp_mem[index][63:56] != 8'hFF) begin
      if (e_count >= MAX_BURSTS) begin
        fail("too many expected bursts");
        return;
      end
      e_flags[e_count] = exp_mem[index][63:56];
      e_phase[e_count] = int'(exp_mem[index][55:48]);
      e_group[e_count] = int'(exp_mem[index][47:40]);
      e_epoch[e_count] = int'(exp_mem[index][39:32]);
      e_term[e_count]  = exp_mem[index][31:24];
      e_snr[e_count]   = exp_mem[index][23:16];
      e_len[e_count]   = exp_mem[index][10:0];
      e_seq[e_count]   = int'(exp_mem[index+1][63:48]);
      e_end[e_count]   = int'(exp_mem[index+1][47:24]);
      e_base[e_count]  = index + 2;
      e_state[e_count] = 0;
      e_shown[e_count] = 0;
      if ((e_flags[e_count] & (F_REJECT | F_CUT)) == 0)
        offered_symbols += longint'(e_len[e_count]);
      index = index + 2 + word_count(e_len[e_count]);
      e_count++;
    end
  endtask

  function automatic int find_burst(input logic [7:0] term, input logic [10:0] length,
                                    input logic [63:0] first_word, input int state);
    for (int k = 0; k < e_count; k++) begin
      if (e_state[k] == state && e_term[k] == term && e_len[k] == length
          && exp_mem[e_base[k]] == first_word)
        return k;
    end
    return -1;
  endfunction

  function automatic logic must_deliver(input int k);
    return (e_flags[k] & (F_MAYLOSE | F_REJECT | F_CUT)) == 0;
  endfunction

  // decoder port monitor, sampled in the middle of each clk_core cycle

  task automatic present_burst(input int p, input logic [63:0] data, input logic [7:0] term,
                               input logic [10:0] length, input logic [7:0] snr);
    int k;
    k = find_burst(term, length, data, 0);
    if (k < 0) begin
      if (find_burst(term, length, data, 2) >= 0 || find_burst(term, length, data, 1) >= 0)
        fail($sformatf("port %0d: burst of terminal %0d length %0d delivered twice", p, term, length));
      else
        fail($sformatf("port %0d: unexpected burst, terminal %0d length %0d first word %h",
                       p, term, length, data));
      port_burst[p] = -2;
    end else begin
      port_burst[p] = k;
      e_state[k] = 1;
      e_shown[k] = core_cycle;
      if ((e_flags[k] & (F_REJECT | F_CUT)) != 0)
        fail($sformatf("port %0d: burst of terminal %0d must not be delivered (flags %h)",
                       p, term, e_flags[k]));
      if (snr != e_snr[k])
        fail($sformatf("port %0d: terminal %0d SNR code %0d, expected %0d", p, term, snr, e_snr[k]));
      if (dispatch_off_cycles > 16)
        fail($sformatf("port %0d: burst of terminal %0d granted with dispatch disabled", p, term));
      check_order(k, p);
    end
    port_word[p] = 0;
    port_ready_cycles[p] = 0;
    shown_header[p] = {term, length, snr};
    term_busy[term]++;
    if (term_busy[term] > btp_limit[term])
      fail($sformatf("terminal %0d has %0d bursts in the decoders, limit %0d",
                     term, term_busy[term], btp_limit[term]));
  endtask

  task automatic check_order(input int k, input int p);
    if (order_state == 0 || e_phase[k] != order_phase)
      return;
    if (order_state == 1) begin
      if ((e_flags[k] & (F_HELD | F_LEAD)) == 0)
        fail($sformatf("terminal %0d granted before an earlier deadline", e_term[k]));
      if ((e_flags[k] & F_LEAD) != 0)
        order_lead_port = p;
      order_seen++;
    end else begin
      if ((e_flags[k] & F_ORDERED) == 0 || e_seq[k] != order_next)
        fail($sformatf("terminal %0d dispatched out of deadline order (position %0d, expected %0d)",
                       e_term[k], e_seq[k], order_next));
      order_next++;
    end
  endtask

  task automatic finish_burst(input int p);
    int k;
    int percent;
    k = port_burst[p];
    term_busy[shown_header[p][26:19]]--;
    if (k >= 0) begin
      e_state[k] = 2;
      kept_symbols += longint'(e_len[k]);
      percent = (100 * word_count(e_len[k])) / (port_ready_cycles[p] > 0 ? port_ready_cycles[p] : 1);
      if (percent < stream_min_pct) stream_min_pct = percent;
    end
    port_burst[p] = -1;
  endtask

  task automatic abandon_ports();
    for (int p = 0; p < 4; p++) begin
      if (port_burst[p] != -1) begin
        if (port_burst[p] >= 0) begin
          if (must_deliver(port_burst[p]))
            fail($sformatf("port %0d: burst of terminal %0d cut by reset", p, e_term[port_burst[p]]));
          e_state[port_burst[p]] = 3;
        end
        term_busy[shown_header[p][26:19]]--;
      end
      port_burst[p] = -1;
      port_stall[p] = 1'b0;
    end
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      port_burst[p] = -1;
      port_stall[p] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      term_busy[t] = 0;
      btp_limit[t] = 4;
    end
    forever begin
      @(negedge clk_core);
      if (!bench_live) continue;
      if (dispatch_on) dispatch_off_cycles = 0;
      else dispatch_off_cycles++;
      if (!rst_core_n) begin
        if (dec_valid != 4'b0)
          fail($sformatf("dec_valid %b while clk_core is in reset", dec_valid));
        abandon_ports();
        continue;
      end
      for (int p = 0; p < 4; p++) begin
        logic        v;
        logic        r;
        logic [63:0] data;
        logic [26:0] header;
        logic [3:0]  marks;
        v = dec_valid[p];
        r = dec_ready[p];
        data = dec_data[64*p+:64];
        header = {dec_term[8*p+:8], dec_len[11*p+:11], dec_snr[8*p+:8]};
        marks = {2'b0, dec_first[p], dec_last[p]};
        if (port_stall[p]) begin
          if (!v)
            fail($sformatf("port %0d: dec_valid dropped before the word was accepted", p));
          else if (data != stall_data[p] || marks != stall_flags[p] || header != stall_header[p])
            fail($sformatf("port %0d: word changed while dec_valid and not dec_ready", p));
        end
        port_stall[p] = v && !r;
        stall_data[p] = data;
        stall_flags[p] = marks;
        stall_header[p] = header;
        if (port_burst[p] == -1 && v) begin
          if (!dec_first[p])
            fail($sformatf("port %0d: word without dec_first outside a burst", p));
          present_burst(p, data, header[26:19], header[18:8], header[7:0]);
        end
        if (port_burst[p] != -1) begin
          if (r && !v)
            fail($sformatf("port %0d: no word in a cycle with dec_ready high inside a burst", p));
          if (r) port_ready_cycles[p]++;
          if (v && header != shown_header[p])
            fail($sformatf("port %0d: dec_term, dec_len or dec_snr changed inside a burst", p));
          if (v && r) begin
            int  k;
            int  count;
            k = port_burst[p];
            count = word_count(shown_header[p][18:8]);
            if (dec_first[p] != (port_word[p] == 0))
              fail($sformatf("port %0d: dec_first wrong on word %0d", p, port_word[p]));
            if (dec_last[p] != (port_word[p] == count - 1))
              fail($sformatf("port %0d: dec_last wrong on word %0d of %0d", p, port_word[p], count));
            if (k >= 0 && data != exp_mem[e_base[k] + port_word[p]])
              fail($sformatf("port %0d: terminal %0d word %0d is %h, expected %h", p, e_term[k],
                             port_word[p], data, exp_mem[e_base[k] + port_word[p]]));
            port_word[p]++;
            if (dec_last[p] || port_word[p] >= count)
              finish_burst(p);
          end
        end
      end
    end
  end

  // AHB-Lite protocol monitor, sampled half a clk_core cycle before each hclk edge

  task automatic hclk_sample();
    do @(negedge clk_core); while (hclk != 1'b0);
  endtask

  initial begin
    logic active;
    logic error_first;
    active = 1'b0;
    error_first = 1'b0;
    forever begin
      hclk_sample();
      if (!hresetn || !bench_live) begin
        active = 1'b0;
        error_first = 1'b0;
        continue;
      end
      if (active) begin
        if (ahb_hresp && !ahb_hreadyout) begin
          if (error_first) fail("ERROR response longer than two cycles");
          error_first = 1'b1;
        end else if (ahb_hresp && ahb_hreadyout) begin
          if (!error_first) fail("ERROR response without its first cycle");
          error_first = 1'b0;
          active = 1'b0;
        end else if (ahb_hreadyout) begin
          if (error_first) fail("ERROR response without its second cycle");
          active = 1'b0;
        end else if (error_first) begin
          fail("ERROR response without its second cycle");
          error_first = 1'b0;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("AHB response without a transfer (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hready && !active)
        active = ahb_hsel && ahb_htrans[1];
    end
  end

  // AHB-Lite master

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic immediate,
                            output logic [31:0] rdata, output logic error, output logic aborted);
    int waits;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    ahb_addr_taken = 1'b0;
    if (!immediate) begin
      @(posedge hclk);
      #1.0;
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    do begin
      hclk_sample();
      if (!hresetn) begin
        aborted = 1'b1;
        ahb_idle();
        return;
      end
    end while (!ahb_hready);
    @(posedge hclk);
    ahb_addr_taken = 1'b1;
    #1.0;
    ahb_idle();
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      hclk_sample();
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB access to %h never completes", addr));
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic mirror_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == A_CTRL) dispatch_on = data[0];
    if (addr >= 16'h2000 && addr < 16'h2400) btp_limit[addr[9:2]] = int'(data[2:1]) + 1;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_access(1'b1, addr, data, 3'd2, 1'b0, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB write %h to %h: %s", data, addr, aborted ? "aborted" : "ERROR response"));
    else
      mirror_write(addr, data);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    logic aborted;
    ahb_access(1'b0, addr, '0, 3'd2, 1'b0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB read of %h: %s", addr, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size,
                              input logic immediate, input string context_text);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_access(write, addr, 32'h5A5A_0F0F, size, immediate, rdata, error, aborted);
    if (!error)
      fail($sformatf("%s: access to %h size %0d gets OKAY, expected ERROR", context_text, addr, size));
  endtask

  function automatic logic [15:0] group_reg(input int group, input int register);
    return 16'h1000 + 16'(group * 256) + 16'(register * 4);
  endfunction

  // scoreboard checks

  task automatic drain(input int timeout, input int upto);
    int waited;
    logic done;
    waited = 0;
    forever begin
      done = 1'b1;
      for (int k = 0; k < e_count; k++)
        if (must_deliver(k) && e_epoch[k] == epoch && e_end[k] < upto && e_state[k] != 2)
          done = 1'b0;
      for (int p = 0; p < 4; p++)
        if (port_burst[p] != -1) done = 1'b0;
      if (done) return;
      if (waited >= timeout) begin
        for (int k = 0; k < e_count; k++)
          if (must_deliver(k) && e_epoch[k] == epoch && e_end[k] < upto && e_state[k] != 2)
            fail($sformatf("burst of group %0d terminal %0d length %0d never delivered (state %0d)",
                           e_group[k], e_term[k], e_len[k], e_state[k]));
        abandon_ports();
        return;
      end
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic account(input int group, input int account_epoch, input int dmin, input int dmax,
                         input logic [31:0] checks);
    logic [31:0] detected;
    logic [31:0] sent;
    logic [31:0] aborted;
    logic [31:0] dropped;
    logic [31:0] missed;
    logic [31:0] snr;
    int delivered;
    int rejected;
    int cut;
    ahb_read(group_reg(group, 16), detected);
    ahb_read(group_reg(group, 17), sent);
    ahb_read(group_reg(group, 18), aborted);
    ahb_read(group_reg(group, 19), dropped);
    ahb_read(group_reg(group, 20), missed);
    ahb_read(group_reg(group, 21), snr);
    delivered = 0;
    rejected = 0;
    cut = 0;
    for (int k = 0; k < e_count; k++) begin
      if (e_group[k] == group && e_epoch[k] == account_epoch) begin
        if (e_state[k] == 2) delivered++;
        if ((e_flags[k] & F_REJECT) != 0) rejected++;
        if ((e_flags[k] & F_CUT) != 0) cut++;
      end
    end
    account_aborted[group] = int'(aborted[15:0]);
    account_dropped[group] = int'(dropped[15:0]);
    $display("group %0d: DETECTED %0d SENT %0d ABORTED %0d DROPPED %0d SLOT_MISSED %0d delivered %0d",
             group, detected[15:0], sent[15:0], aborted[15:0], dropped[15:0], missed[15:0], delivered);
    if (int'(detected[15:0]) < dmin || int'(detected[15:0]) > dmax)
      fail($sformatf("group %0d: DETECTED %0d outside %0d to %0d", group, detected[15:0], dmin, dmax));
    if (detected[15:0] != sent[15:0] + aborted[15:0] + dropped[15:0])
      fail($sformatf("group %0d: DETECTED %0d is not SENT + ABORTED + DROPPED", group, detected[15:0]));
    if (int'(sent[15:0]) != delivered + rejected)
      fail($sformatf("group %0d: SENT %0d, but %0d delivered and %0d rejected",
                     group, sent[15:0], delivered, rejected));
    if (checks[28] && missed[15:0] != checks[15:0])
      fail($sformatf("group %0d: SLOT_MISSED %0d, expected %0d", group, missed[15:0], checks[15:0]));
    if (checks[29] && snr[7:0] != checks[23:16])
      fail($sformatf("group %0d: LAST_SNR %0d, expected %0d", group, snr[7:0], checks[23:16]));
    if (checks[30] && dropped[15:0] == 0)
      fail($sformatf("group %0d: no burst dropped", group));
    if (checks[31] && aborted[15:0] + dropped[15:0] == 0)
      fail($sformatf("group %0d: no burst aborted or dropped", group));
    if (checks[27] && int'(aborted[15:0]) != cut)
      fail($sformatf("group %0d: ABORTED %0d, but %0d bursts were cut on the link", group, aborted[15:0], cut));
    if ((detected | sent | aborted | dropped | missed) >> 16 != 0 || snr >> 8 != 0)
      fail($sformatf("group %0d: counter bits above their field are set", group));
  endtask

  task automatic top_account(input int account_epoch, input logic [31:0] checks);
    logic [31:0] received;
    logic [31:0] dispatched;
    logic [31:0] aborted;
    logic [31:0] rejected;
    int delivered;
    int discarded;
    int abort_sum;
    int drop_sum;
    ahb_read(A_RECEIVED, received);
    ahb_read(A_DISPATCHED, dispatched);
    ahb_read(A_ABORTED, aborted);
    ahb_read(A_REJECTED, rejected);
    delivered = 0;
    discarded = 0;
    for (int k = 0; k < e_count; k++) begin
      if (e_epoch[k] == account_epoch && e_state[k] == 2) delivered++;
      if (e_epoch[k] == account_epoch && (e_flags[k] & F_REJECT) != 0) discarded++;
    end
    abort_sum = 0;
    drop_sum = 0;
    for (int g = 0; g < 4; g++) begin
      abort_sum += account_aborted[g];
      drop_sum += account_dropped[g];
    end
    if (checks[0] && drop_sum == 0)
      fail("no burst dropped in any group");
    $display("top: RECEIVED %0d DISPATCHED %0d ABORTED %0d REJECTED %0d delivered %0d",
             received[15:0], dispatched[15:0], aborted[15:0], rejected[15:0], delivered);
    if (int'(received) != delivered)
      fail($sformatf("RECEIVED %0d, but %0d bursts delivered", received, delivered));
    if (int'(dispatched) != delivered)
      fail($sformatf("DISPATCHED %0d, but %0d bursts delivered", dispatched, delivered));
    if (int'(rejected) != discarded)
      fail($sformatf("REJECTED %0d, expected %0d", rejected, discarded));
    if (int'(aborted) != abort_sum)
      fail($sformatf("top ABORTED %0d, the groups closed %0d with bst_abort", aborted, abort_sum));
  endtask

  task automatic loose_order(input int phase);
    for (int i = 0; i < e_count; i++)
      for (int j = 0; j < e_count; j++)
        if (e_phase[i] == phase && e_phase[j] == phase && (e_flags[i] & e_flags[j] & F_LOOSE) != 0
            && e_seq[i] < e_seq[j] && e_state[i] == 2 && e_state[j] == 2
            && e_shown[j] + 5 < e_shown[i])
          fail($sformatf("terminal %0d (later deadline) reached a port %0d cycles before terminal %0d",
                         e_term[j], e_shown[i] - e_shown[j], e_term[i]));
  endtask

  // resets

  task automatic core_reset(input int assert_ps, input int hold, input logic [31:0] options);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic        inflight_done;
    logic        inflight_error;
    inflight_done = 1'b0;
    inflight_error = 1'b0;
    if (options[0]) begin
      ahb_addr_taken = 1'b0;
      fork
        begin
          logic [31:0] value;
          logic        err;
          logic        abt;
          ahb_access(1'b0, A_RECEIVED, '0, 3'd2, 1'b0, value, err, abt);
          inflight_error = err;
          inflight_done = 1'b1;
        end
      join_none
      wait (ahb_addr_taken);
      repeat (options[7:4]) @(posedge hclk);
    end else begin
      @(posedge clk_core);
    end
    #(real'(assert_ps) / 1000.0);
    rst_core_n = 1'b0;
    epoch++;
    dispatch_on = 1'b0;
    if (options[0]) begin
      wait (inflight_done);
      if (!inflight_error)
        fail("AHB access in progress when rst_core_n was asserted gets OKAY");
    end
    if (options[1]) begin
      expect_error(1'b0, group_reg(0, 0), 3'd2, 1'b0, "read while clk_core is in reset");
      expect_error(1'b1, group_reg(1, 5), 3'd2, 1'b0, "write while clk_core is in reset");
      expect_error(1'b0, A_STATUS, 3'd2, 1'b0, "read while clk_core is in reset");
    end
    repeat (hold) @(posedge clk_core);
    #(real'(options[15:8]) * 0.05);
    rst_core_n = 1'b1;
    if (options[2]) begin
      expect_error(1'b0, A_CTRL, 3'd2, 1'b1, "access in the cycle after rst_core_n is released");
    end
    if (options[3]) begin
      repeat (2) @(posedge clk_core);
      #1.0;
      ahb_access(1'b1, group_reg(0, 2), options[31:16] | 32'h1230_0000, 3'd2, 1'b1, rdata, error, aborted);
      if (error || aborted)
        fail("write in the first cycle after the clk_core reset ends is refused");
      ahb_read(group_reg(0, 2), rdata);
      if (rdata != (options[31:16] | 32'h1230_0000))
        fail($sformatf("write in the first cycle after the clk_core reset ends reads back %h", rdata));
    end
  endtask

  // clk_core and hclk stay low across the whole rst_core_n pulse and after
  // it, so only an asynchronous assertion resets the clk_core logic
  task automatic core_hold(input int low_ns, input int resume_symbol);
    @(negedge clk_core);
    core_held = 1'b1;
    #(core_period);
    rst_core_n = 1'b0;
    epoch++;
    dispatch_on = 1'b0;
    #1.0;
    if (dec_valid != 4'b0)
      fail($sformatf("dec_valid %b after rst_core_n was asserted with clk_core stopped", dec_valid));
    abandon_ports();
    #(real'(low_ns));
    rst_core_n = 1'b1;
    if (resume_symbol >= play_end)
      fail("clk_core is held for a symbol that is never played");
    else
      wait (play_pos > resume_symbol);
    core_held = 1'b0;
  endtask

  // a pulse of either reset placed in picoseconds after a rising edge of
  // clk_core or clk_dem; it may be too short to hold any clock edge
  task automatic reset_pulse(input logic core, input int delay_ps, input int width_ps,
                             input logic dem_edge);
    if (dem_edge) @(posedge clk_dem);
    else @(posedge clk_core);
    #(real'(delay_ps) / 1000.0);
    if (core) begin
      rst_core_n = 1'b0;
      epoch++;
      dispatch_on = 1'b0;
      abandon_ports();
    end else begin
      rst_dem_n = 1'b0;
    end
    #(real'(width_ps) / 1000.0);
    if (core && dec_valid != 4'b0)
      fail($sformatf("dec_valid %b at the end of a %0d ps rst_core_n pulse", dec_valid, width_ps));
    if (core) rst_core_n = 1'b1;
    else rst_dem_n = 1'b1;
  endtask

  task automatic ahb_reset(input int waits, input int hold, input logic [15:0] inflight_addr,
                           input logic [15:0] next_addr, input logic [31:0] next_data,
                           input logic next_write);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    ahb_addr_taken = 1'b0;
    fork
      begin
        logic [31:0] value;
        logic        err;
        logic        abt;
        ahb_access(1'b0, inflight_addr, '0, 3'd2, 1'b0, value, err, abt);
      end
    join_none
    wait (ahb_addr_taken);
    repeat (waits) @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    #1.0;
    ahb_idle();
    repeat (hold) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    ahb_access(next_write, next_addr, next_data, 3'd2, 1'b1, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("access in the first cycle after hresetn to %h: %s", next_addr,
                     aborted ? "aborted" : "ERROR"));
    if (next_write) begin
      mirror_write(next_addr, next_data);
      ahb_read(next_addr, rdata);
    end
    if (rdata != next_data)
      fail($sformatf("access after hresetn to %h returns %h, expected %h", next_addr, rdata, next_data));
  endtask

  // pipelined and foreign transfers

  task automatic ahb_pipelined(input logic [15:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #1.0;
    ahb_hwdata = data;
    ahb_hwrite = 1'b0;
    do hclk_sample(); while (!ahb_hready);
    if (ahb_hresp) fail("pipelined write gets ERROR");
    @(posedge hclk);
    #1.0;
    ahb_idle();
    do hclk_sample(); while (!ahb_hready);
    if (ahb_hresp) fail("pipelined read gets ERROR");
    if (ahb_hrdata != data)
      fail($sformatf("read right behind a write to %h returns %h, expected %h", addr, ahb_hrdata, data));
    mirror_write(addr, data);
  endtask

  task automatic ahb_foreign(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int waits;
    @(posedge hclk);
    #1.0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'hFFF0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1.0;
    other_ready = 1'b0;
    ahb_hwdata = ~data;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    repeat (3) @(posedge hclk);
    #1.0;
    other_ready = 1'b1;
    @(posedge hclk);
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b01;
    ahb_hwdata = data;
    waits = 0;
    do begin
      hclk_sample();
      waits++;
    end while (!ahb_hreadyout && waits < 2000);
    if (ahb_hresp || !ahb_hreadyout)
      fail("write held through another slave's wait states is refused");
    @(posedge hclk);
    #1.0;
    ahb_idle();
    mirror_write(addr, data);
    ahb_read(addr, rdata);
    if (rdata != data)
      fail($sformatf("write held through another slave's wait states reads back %h, expected %h",
                     rdata, data));
  endtask

  // script

  task automatic run_script();
    int pc;
    logic [31:0] rdata;
    pc = 0;
    forever begin
      logic [7:0]  code;
      logic [23:0] a;
      logic [31:0] b;
      logic [31:0] c;
      {code, a, b, c} = scr_mem[pc];
      pc++;
      case (code)
        OP_WRITE: ahb_write(a[15:0], b);
        OP_READ: begin
          ahb_read(a[15:0], rdata);
          if ((rdata & c) != b)
            fail($sformatf("read of %h returns %h, expected %h under mask %h", a[15:0], rdata, b, c));
        end
        OP_POLL: begin
          int tries;
          tries = 0;
          do begin
            ahb_read(a[15:0], rdata);
            tries++;
          end while ((rdata & c) != b && tries < 4000);
          if ((rdata & c) != b)
            fail($sformatf("%h never reads %h under mask %h (last %h)", a[15:0], b, c, rdata));
        end
        OP_WAIT_CORE: repeat (int'(b)) @(posedge clk_core);
        OP_PLAY: play_end = int'(b);
        OP_WAIT_SYM: begin
          if (int'(b) >= play_end)
            fail("script waits for a symbol that is never played");
          else
            wait (play_pos > int'(b));
        end
        OP_READY: for (int p = 0; p < 4; p++) begin
          ready_use_seq[p] = 1'b0;
          ready_const[p] = c[p];
        end
        OP_READY_SEQ: begin
          int p;
          p = int'(a);
          ready_pairs[p] = int'(b);
          for (int k = 0; k < int'(b); k++) begin
            ready_stop[p][k] = int'(scr_mem[pc][63:32]);
            ready_run[p][k] = int'(scr_mem[pc][31:0]);
            pc++;
          end
          ready_step[p] = 0;
          ready_count[p] = ready_stop[p][0];
          ready_phase_stop[p] = 1'b1;
          ready_use_seq[p] = 1'b1;
        end
        OP_DRAIN: drain(int'(b), int'(c));
        OP_ACCOUNT: account(int'(a[7:0]), int'(a[15:8]), int'(b[15:0]), int'(b[31:16]), c);
        OP_TOP_ACCOUNT: top_account(int'(b), c);
        OP_DEM_ASSERT: begin
          #(real'(a) / 1000.0);
          rst_dem_n = 1'b0;
        end
        OP_DEM_RELEASE: begin
          #(real'(a) / 1000.0);
          rst_dem_n = 1'b1;
        end
        OP_CORE_RESET: core_reset(int'(a), int'(b), c);
        OP_CORE_HOLD: core_hold(int'(a), int'(b));
        OP_DEM_PERIOD: dem_period = real'(b) / 1000.0;
        OP_DEM_PULSE: reset_pulse(1'b0, int'(a), int'(b), c[0]);
        OP_CORE_PULSE: reset_pulse(1'b1, int'(a), int'(b), c[0]);
        OP_AHB_RESET: begin
          logic [95:0] next;
          next = scr_mem[pc];
          pc++;
          ahb_reset(int'(a[7:0]), int'(a[15:8]), c[15:0], next[79:64], next[63:32], next[0]);
        end
        OP_ORDER_ARM: begin
          order_phase = int'(a);
          order_state = 1;
          order_seen = 0;
          order_lead_port = -1;
        end
        OP_ORDER_RELEASE: begin
          int waited;
          waited = 0;
          while (order_seen < int'(b) && waited < 20000) begin
            @(posedge clk_core);
            waited++;
          end
          repeat (20) @(posedge clk_core);
          if (order_seen != int'(b) || order_lead_port < 0) begin
            fail($sformatf("%0d bursts reached the held ports, expected %0d", order_seen, b));
            order_state = 0;
          end else begin
            order_state = 2;
            order_next = 1;
            ready_const[order_lead_port] = 1'b1;
          end
        end
        OP_ORDER_END: begin
          int waited;
          waited = 0;
          while (order_next < int'(b) && waited < 100000) begin
            @(posedge clk_core);
            waited++;
          end
          if (order_next != int'(b))
            fail($sformatf("only %0d of %0d ordered bursts dispatched", order_next, b));
          order_state = 0;
        end
        OP_LOOSE_END: loose_order(int'(a));
        OP_AHB_ERROR: expect_error(c[0], a[15:0], b[2:0], 1'b0, "access outside the register map");
        OP_FIGURES: begin
          $display("FIGURE sym_kept_pct %0d", offered_symbols > 0 ? (100 * kept_symbols) / offered_symbols : 0);
          $display("FIGURE dec_stream_pct %0d", stream_min_pct);
        end
        OP_AHB_PIPE: ahb_pipelined(a[15:0], b);
        OP_AHB_OTHER: ahb_foreign(a[15:0], b);
        OP_WATCHDOG: watchdog_ns = longint'(b);
        OP_IDLE_CHECK: begin
          if (dec_valid != 4'b0)
            fail($sformatf("dec_valid %b with nothing to dispatch", dec_valid));
        end
        OP_END: return;
        default: begin
          fail($sformatf("unknown script operation %h at line %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // $realtime is in ns under this timescale, as watchdog_ns is
  initial begin
    fork
      begin
        while ($realtime - case_origin < real'(watchdog_ns)) #1000.0;
        if (!stopping) begin
          stopping = 1'b1;
          $display("BENCH FAIL: watchdog after %0d ns of test %s", watchdog_ns, test_name);
        end
        $finish;
      end
    join_none
  end

  // bench state back to its start for the next case of a list
  task automatic clear_bench();
    e_count = 0;
    epoch = 0;
    watchdog_ns = 2000000;
    play_pos = 0;
    play_end = 0;
    dispatch_on = 1'b0;
    dispatch_off_cycles = 0;
    order_phase = -1;
    order_state = 0;
    order_seen = 0;
    order_next = 0;
    order_lead_port = -1;
    kept_symbols = 0;
    offered_symbols = 0;
    stream_min_pct = 100;
    other_ready = 1'b1;
    dem_period = 10.0;
    for (int p = 0; p < 4; p++) begin
      ready_const[p] = 1'b1;
      ready_use_seq[p] = 1'b0;
      ready_pairs[p] = 0;
      port_burst[p] = -1;
      port_stall[p] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      term_busy[t] = 0;
      btp_limit[t] = 4;
    end
  endtask

  task automatic run_case(input string name, input logic first);
    test_name = name;
    if (!first) begin
      bench_live = 1'b0;
      dem_stop = 1'b1;
      wait (dem_stopped);
      dem_stop = 1'b0;
      do @(negedge clk_core); while (hclk != 1'b0);
      clear_bench();
    end
    case_origin = $realtime;
    if (!$value$plusargs("dem_phase=%f", dem_phase)) dem_phase = name_phase(test_name);
    dem_start = 1'b1;

    for (int k = 0; k < SCR_DEPTH; k++) scr_mem[k] = '0;
    for (int k = 0; k < EXP_DEPTH; k++) exp_mem[k] = {8'hFF, 56'h0};
    $readmemh($sformatf("tests/cases/%s.sym", test_name), sym_mem);
    $readmemh($sformatf("tests/cases/%s.exp", test_name), exp_mem);
    $readmemh($sformatf("tests/cases/%s.scr", test_name), scr_mem);
    if (scr_mem[0] == '0) begin
      $display("BENCH FAIL: no script for test %s", test_name);
      $finish;
    end
    load_expected();
    $display("test %s: %0d expected bursts, clk_core %0.3f ns, clk_dem phase %0.2f ns",
             test_name, e_count, core_period, dem_phase);

    // a first reset before the first clock edge keeps assertions away from the
    // random start; the second one falls from a released synchronizer, so that
    // every asynchronous reset acts, as it does from power-up in silicon
    #0.5;
    rst_core_n = 1'b0;
    rst_dem_n  = 1'b0;
    hresetn    = 1'b0;
    repeat (4) @(posedge clk_core);
    #1.3;
    rst_core_n = 1'b1;
    rst_dem_n  = 1'b1;
    hresetn    = 1'b1;
    repeat (4) @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b0;
    rst_dem_n  = 1'b0;
    hresetn    = 1'b0;
    #1.0;
    bench_live = 1'b1;
    repeat (6) @(posedge clk_core);
    #3.1;
    rst_dem_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1.7;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    repeat (8) @(posedge clk_core);

    run_script();

    for (int k = 0; k < e_count; k++)
      if (must_deliver(k) && e_state[k] != 2)
        fail($sformatf("burst of group %0d terminal %0d length %0d never delivered",
                       e_group[k], e_term[k], e_len[k]));
  endtask

  // +test takes one case or a list separated by commas, run one after another
  initial begin
    string list;
    int    from;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    from = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        case_names.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
    end
    foreach (case_names[n]) run_case(case_names[n], n == 0);
    if (!stopping) begin
      if (errors != 0)
        $display("BENCH FAIL: %0d errors", errors);
      else
        $display("BENCH PASS");
    end
    $finish;
  end

endmodule
