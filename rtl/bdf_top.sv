module bdf_top #(
  parameter int PENDING_DEPTH = 16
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

  logic core_rst_n;

  bdf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // partitions
  logic [3:0]        bst_valid;
  logic [3:0]        bst_ready;
  logic [3:0][31:0]  bst_data;
  logic [3:0]        bst_first;
  logic [3:0]        bst_last;
  logic [3:0]        bst_abort;
  logic [3:0][7:0]   bst_term;
  logic [3:0][10:0]  bst_len;
  logic [3:0][7:0]   bst_snr;
  logic [3:0]        cfg_sel;
  logic              cfg_write;
  logic [5:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0][31:0]  cfg_rdata;

  bdf_group u_group0 (
    .clk_dem    (clk_dem),
    .rst_dem_n  (rst_dem_n),
    .sym_valid  (sym_valid[0]),
    .sym_i      (sym_i[7:0]),
    .sym_q      (sym_q[7:0]),
    .sym_slot   (sym_slot[0]),
    .sym_tag    (sym_tag[9:0]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bst_valid  (bst_valid[0]),
    .bst_ready  (bst_ready[0]),
    .bst_data   (bst_data[0]),
    .bst_first  (bst_first[0]),
    .bst_last   (bst_last[0]),
    .bst_abort  (bst_abort[0]),
    .bst_term   (bst_term[0]),
    .bst_len    (bst_len[0]),
    .bst_snr    (bst_snr[0]),
    .cfg_sel    (cfg_sel[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   ()
  );

  bdf_group u_group1 (
    .clk_dem    (clk_dem),
    .rst_dem_n  (rst_dem_n),
    .sym_valid  (sym_valid[1]),
    .sym_i      (sym_i[15:8]),
    .sym_q      (sym_q[15:8]),
    .sym_slot   (sym_slot[1]),
    .sym_tag    (sym_tag[19:10]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bst_valid  (bst_valid[1]),
    .bst_ready  (bst_ready[1]),
    .bst_data   (bst_data[1]),
    .bst_first  (bst_first[1]),
    .bst_last   (bst_last[1]),
    .bst_abort  (bst_abort[1]),
    .bst_term   (bst_term[1]),
    .bst_len    (bst_len[1]),
    .bst_snr    (bst_snr[1]),
    .cfg_sel    (cfg_sel[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   ()
  );

  bdf_group u_group2 (
    .clk_dem    (clk_dem),
    .rst_dem_n  (rst_dem_n),
    .sym_valid  (sym_valid[2]),
    .sym_i      (sym_i[23:16]),
    .sym_q      (sym_q[23:16]),
    .sym_slot   (sym_slot[2]),
    .sym_tag    (sym_tag[29:20]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bst_valid  (bst_valid[2]),
    .bst_ready  (bst_ready[2]),
    .bst_data   (bst_data[2]),
    .bst_first  (bst_first[2]),
    .bst_last   (bst_last[2]),
    .bst_abort  (bst_abort[2]),
    .bst_term   (bst_term[2]),
    .bst_len    (bst_len[2]),
    .bst_snr    (bst_snr[2]),
    .cfg_sel    (cfg_sel[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   ()
  );

  bdf_group u_group3 (
    .clk_dem    (clk_dem),
    .rst_dem_n  (rst_dem_n),
    .sym_valid  (sym_valid[3]),
    .sym_i      (sym_i[31:24]),
    .sym_q      (sym_q[31:24]),
    .sym_slot   (sym_slot[3]),
    .sym_tag    (sym_tag[39:30]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .bst_valid  (bst_valid[3]),
    .bst_ready  (bst_ready[3]),
    .bst_data   (bst_data[3]),
    .bst_first  (bst_first[3]),
    .bst_last   (bst_last[3]),
    .bst_abort  (bst_abort[3]),
    .bst_term   (bst_term[3]),
    .bst_len    (bst_len[3]),
    .bst_snr    (bst_snr[3]),
    .cfg_sel    (cfg_sel[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   ()
  );

  // time base
  logic        time_load;
  logic [23:0] time_value;
  logic [23:0] time_now;

  bdf_timebase u_timebase (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .load       (time_load),
    .load_value (time_value),
    .time_now   (time_now)
  );

  // link receivers
  logic [3:0]            lookup_request;
  logic [3:0][7:0]       lookup_term;
  logic [3:0]            lookup_grant;
  logic [3:0]            lookup_valid;
  logic [31:0]           btp_read_data;
  logic [3:0]            entry_request;
  logic [3:0]            entry_grant;
  logic [5:0]            entry_granted;
  logic [3:0]            segment_request;
  logic [3:0]            segment_grant;
  logic [5:0]            segment_granted;
  logic [3:0]            write_valid;
  logic [3:0][11:0]      write_addr;
  logic [3:0][63:0]      write_data;
  logic [3:0]            write_grant;
  logic [3:0]            complete_request;
  logic [3:0][5:0]       complete_entry;
  logic [3:0][7:0]       complete_term;
  logic [3:0][10:0]      complete_length;
  logic [3:0][7:0]       complete_snr;
  logic [3:0][23:0]      complete_deadline;
  logic [3:0][1:0]       complete_limit;
  logic [3:0][23:0]      complete_segments;
  logic [3:0]            complete_grant;
  logic [3:0]            abort_valid;
  logic [7:0]            segment_free_valid;
  logic [7:0][5:0]       segment_free;
  logic [3:0]            aborted;
  logic [3:0]            rejected;

  for (genvar g = 0; g < 4; g++) begin : g_link
    bdf_link_receive u_receive (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .bst_valid        (bst_valid[g]),
      .bst_ready        (bst_ready[g]),
      .bst_data         (bst_data[g]),
      .bst_first        (bst_first[g]),
      .bst_last         (bst_last[g]),
      .bst_abort        (bst_abort[g]),
      .bst_term         (bst_term[g]),
      .bst_len          (bst_len[g]),
      .bst_snr          (bst_snr[g]),
      .time_now         (time_now),
      .lookup_request   (lookup_request[g]),
      .lookup_term      (lookup_term[g]),
      .lookup_grant     (lookup_grant[g]),
      .lookup_valid     (lookup_valid[g]),
      .lookup_data      (btp_read_data),
      .entry_request    (entry_request[g]),
      .entry_grant      (entry_grant[g]),
      .entry_granted    (entry_granted),
      .segment_request  (segment_request[g]),
      .segment_grant    (segment_grant[g]),
      .segment_granted  (segment_granted),
      .write_valid      (write_valid[g]),
      .write_addr       (write_addr[g]),
      .write_data       (write_data[g]),
      .write_grant      (write_grant[g]),
      .complete_request (complete_request[g]),
      .entry            (complete_entry[g]),
      .term             (complete_term[g]),
      .length           (complete_length[g]),
      .snr              (complete_snr[g]),
      .deadline         (complete_deadline[g]),
      .limit            (complete_limit[g]),
      .segments         (complete_segments[g]),
      .complete_grant   (complete_grant[g]),
      .abort_valid      (abort_valid[g]),
      .free_valid       (segment_free_valid[g]),
      .free_segment     (segment_free[g]),
      .aborted          (aborted[g]),
      .rejected         (rejected[g])
    );
  end

  // burst time plan
  logic        btp_request;
  logic        btp_write;
  logic [7:0]  btp_index;
  logic [31:0] btp_wdata;
  logic        btp_done;

  bdf_btp u_btp (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lookup_request (lookup_request),
    .lookup_term    (lookup_term),
    .lookup_grant   (lookup_grant),
    .lookup_valid   (lookup_valid),
    .read_data      (btp_read_data),
    .access_request (btp_request),
    .access_write   (btp_write),
    .access_index   (btp_index),
    .access_wdata   (btp_wdata),
    .access_done    (btp_done)
  );

  // pending table and scheduler
  logic [PENDING_DEPTH-1:0]       entry_valid;
  logic [PENDING_DEPTH-1:0]       entry_complete;
  logic [PENDING_DEPTH-1:0]       entry_granted_flag;
  logic [PENDING_DEPTH-1:0][23:0] entry_deadline;
  logic [PENDING_DEPTH-1:0][7:0]  entry_term;
  logic [PENDING_DEPTH-1:0][1:0]  entry_limit;
  logic [PENDING_DEPTH-1:0][10:0] entry_length;
  logic [PENDING_DEPTH-1:0][7:0]  entry_snr;
  logic [PENDING_DEPTH-1:0][23:0] entry_segments;
  logic [5:0]                     entries_in_use;
  logic                           received;
  logic                           grant_valid;
  logic [3:0]                     grant_port;
  logic [5:0]                     grant_entry;
  logic [7:0]                     grant_term;
  logic [3:0]                     load_port;
  logic [10:0]                    load_length;
  logic [7:0]                     load_snr;
  logic [23:0]                    load_segments;
  logic [3:0]                     port_busy;
  logic [3:0][7:0]                port_term;
  logic [3:0]                     free_entry_valid;
  logic [3:0][5:0]                free_entry;
  logic                           dispatch_enable;

  bdf_pending_table #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .alloc_request     (entry_request),
    .alloc_grant       (entry_grant),
    .alloc_entry       (entry_granted),
    .complete_request  (complete_request),
    .complete_entry    (complete_entry),
    .complete_term     (complete_term),
    .complete_length   (complete_length),
    .complete_snr      (complete_snr),
    .complete_deadline (complete_deadline),
    .complete_limit    (complete_limit),
    .complete_segments (complete_segments),
    .complete_grant    (complete_grant),
    .abort_valid       (abort_valid),
    .abort_entry       (complete_entry),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .free_valid        (free_entry_valid),
    .free_entry        (free_entry),
    .entry_valid       (entry_valid),
    .entry_complete    (entry_complete),
    .entry_granted     (entry_granted_flag),
    .entry_deadline    (entry_deadline),
    .entry_term        (entry_term),
    .entry_limit       (entry_limit),
    .entry_length      (entry_length),
    .entry_snr         (entry_snr),
    .entry_segments    (entry_segments),
    .entries_in_use    (entries_in_use),
    .received          (received)
  );

  bdf_edf_scheduler #(
    .DEPTH (PENDING_DEPTH)
  ) u_scheduler (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .dispatch_enable (dispatch_enable),
    .entry_valid     (entry_valid),
    .entry_complete  (entry_complete),
    .entry_granted   (entry_granted_flag),
    .entry_deadline  (entry_deadline),
    .entry_term      (entry_term),
    .entry_limit     (entry_limit),
    .entry_length    (entry_length),
    .entry_snr       (entry_snr),
    .entry_segments  (entry_segments),
    .port_busy       (port_busy),
    .port_term       (port_term),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_entry     (grant_entry),
    .grant_term      (grant_term),
    .load_port       (load_port),
    .load_length     (load_length),
    .load_snr        (load_snr),
    .load_segments   (load_segments)
  );

  // soft buffer segments
  logic [6:0] free_segments;

  bdf_segment_allocator u_segments (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .alloc_request (segment_request),
    .alloc_grant   (segment_grant),
    .alloc_segment (segment_granted),
    .free_valid    (segment_free_valid),
    .free_segment  (segment_free),
    .free_count    (free_segments)
  );

  // decoder ports
  logic [3:0]       read_valid;
  logic [3:0]       read_running;
  logic [3:0][1:0]  read_age;
  logic [3:0][11:0] read_addr;
  logic [3:0]       read_grant;
  logic [3:0]       read_data_valid;
  logic [3:0]       read_data_valid_early;
  logic [3:0][63:0] read_data;
  logic [3:0]       dispatched;

  for (genvar p = 0; p < 4; p++) begin : g_port
    bdf_decoder_port u_port (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .grant              (grant_port[p]),
      .grant_entry        (grant_entry),
      .grant_term         (grant_term),
      .load               (load_port[p]),
      .load_length        (load_length),
      .load_snr           (load_snr),
      .load_segments      (load_segments),
      .busy               (port_busy[p]),
      .read_valid         (read_valid[p]),
      .read_running       (read_running[p]),
      .read_age           (read_age[p]),
      .read_addr          (read_addr[p]),
      .read_grant         (read_grant[p]),
      .read_data_valid_early (read_data_valid_early[p]),
      .read_data_valid    (read_data_valid[p]),
      .read_data          (read_data[p]),
      .free_entry_valid   (free_entry_valid[p]),
      .free_entry         (free_entry[p]),
      .free_segment_valid (segment_free_valid[p+4]),
      .free_segment       (segment_free[p+4]),
      .dispatched         (dispatched[p]),
      .dec_valid          (dec_valid[p]),
      .dec_ready          (dec_ready[p]),
      .dec_data           (dec_data[64*p +: 64]),
      .dec_first          (dec_first[p]),
      .dec_last           (dec_last[p]),
      .dec_term           (port_term[p]),
      .dec_len            (dec_len[11*p +: 11]),
      .dec_snr            (dec_snr[8*p +: 8])
    );

    assign dec_term[8*p +: 8] = port_term[p];
  end

  // soft buffer
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;

  bdf_crossbar u_crossbar (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_running    (read_running),
    .read_age        (read_age),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data_valid_early (read_data_valid_early),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  bdf_ram_1p_512x64 u_bank0 (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  bdf_ram_1p_512x64 u_bank1 (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  bdf_ram_1p_512x64 u_bank2 (
    .clk        (clk_core),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  bdf_ram_1p_512x64 u_bank3 (
    .clk        (clk_core),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .addr       (bank_addr[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  bdf_ram_1p_512x64 u_bank4 (
    .clk        (clk_core),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .addr       (bank_addr[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  bdf_ram_1p_512x64 u_bank5 (
    .clk        (clk_core),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .addr       (bank_addr[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  bdf_ram_1p_512x64 u_bank6 (
    .clk        (clk_core),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .addr       (bank_addr[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  bdf_ram_1p_512x64 u_bank7 (
    .clk        (clk_core),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .addr       (bank_addr[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // configuration
  logic        bus_request;
  logic        bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;

  bdf_ahb_slave u_ahb (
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
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .bus_request   (bus_request),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata)
  );

  bdf_registers u_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_done        (bus_done),
    .bus_rdata       (bus_rdata),
    .dispatch_enable (dispatch_enable),
    .time_load       (time_load),
    .time_value      (time_value),
    .time_now        (time_now),
    .entries_in_use  (entries_in_use),
    .free_segments   (free_segments),
    .received        (received),
    .dispatched      (dispatched),
    .aborted         (aborted),
    .rejected        (rejected),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .btp_request     (btp_request),
    .btp_write       (btp_write),
    .btp_index       (btp_index),
    .btp_wdata       (btp_wdata),
    .btp_done        (btp_done),
    .btp_rdata       (btp_read_data)
  );

  // chains are stitched after layout
  assign scan_out = '0;

endmodule
