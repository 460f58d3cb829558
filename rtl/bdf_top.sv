module bdf_top #(
  parameter int PENDING_DEPTH = 32
) (
  input  logic         clk_dem,
  input  logic         rst_dem_n,
  input  logic [3:0]   sym_valid,
  input  logic [31:0]  sym_i,
  input  logic [31:0]  sym_q,
  input  logic [3:0]   sym_slot,
  input  logic [39:0]  sym_tag,

  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [3:0]   dec_valid,
  input  logic [3:0]   dec_ready,
  output logic [255:0] dec_data,
  output logic [3:0]   dec_first,
  output logic [3:0]   dec_last,
  output logic [31:0]  dec_term,
  output logic [43:0]  dec_len,
  output logic [31:0]  dec_snr,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // body to be written
  assign dec_valid     = '0;
  assign dec_data      = '0;
  assign dec_first     = '0;
  assign dec_last      = '0;
  assign dec_term      = '0;
  assign dec_len       = '0;
  assign dec_snr       = '0;
  assign ahb_hrdata    = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign scan_out      = '0;

endmodule
