`timescale 1ns/1ps

module bdf_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;

  logic          clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [3:0]    dec_valid;
  wire  [255:0]  dec_data;
  wire  [3:0]    dec_first;
  wire  [3:0]    dec_last;
  wire  [31:0]   dec_term;
  wire  [43:0]   dec_len;
  wire  [31:0]   dec_snr;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;

  // one tester clock on every clock port, resets held inactive, functional inputs at rest
  bdf_top dut (
    .clk_dem       (clk),
    .rst_dem_n     (1'b1),
    .sym_valid     (4'b0),
    .sym_i         (32'b0),
    .sym_q         (32'b0),
    .sym_slot      (4'b0),
    .sym_tag       (40'b0),
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .dec_valid     (dec_valid),
    .dec_ready     (4'b0),
    .dec_data      (dec_data),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_term      (dec_term),
    .dec_len       (dec_len),
    .dec_snr       (dec_snr),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];
  int cycles;

  // alternating bits over the first half, then a single one whose place differs by chain
  function automatic logic pattern(int chain, int index);
    int size;
    size = length[chain] + MARGIN;
    if (index < 0 || index >= size) begin
      return 1'b0;
    end
    if (index < size / 2) begin
      return (index % 2 == 0);
    end
    return (index == size / 2 + 1 + chain);
  endfunction

  initial begin
    forever begin
      #20 clk = 1'b1;
      #20 clk = 1'b0;
    end
  end

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      misses[chain] = 0;
      first_miss[chain] = -1;
      if (2 * length[chain] + MARGIN > cycles) begin
        cycles = 2 * length[chain] + MARGIN;
      end
    end

    // inputs change and outputs are strobed 10 ns before each rising edge, so that a falling-edge
    // flop at the head of a chain takes the bit on the same pulse as a rising-edge one would
    for (int shift = 0; shift < cycles; shift++) begin
      @(negedge clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] && shift < 2 * length[chain] + MARGIN) begin
          if (scan_out[chain] !== pattern(chain, shift - length[chain])) begin
            if (misses[chain] == 0) begin
              first_miss[chain] = shift - length[chain];
            end
            misses[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, shift);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d bits %0d misses %0d first %0d", chain, length[chain],
               length[chain] + MARGIN, misses[chain], first_miss[chain]);
    end
    $display("SCAN done after %0d shifts", cycles);
    $finish;
  end

endmodule
