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

  // body to be written
  assign bst_valid = 1'b0;
  assign bst_data  = '0;
  assign bst_first = 1'b0;
  assign bst_last  = 1'b0;
  assign bst_abort = 1'b0;
  assign bst_term  = '0;
  assign bst_len   = '0;
  assign bst_snr   = '0;
  assign cfg_rdata = '0;
  assign scan_out  = '0;

endmodule
