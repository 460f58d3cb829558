module bdf_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       read_valid,
  input  logic [3:0]       read_running,
  input  logic [3:0][1:0]  read_age,
  input  logic [3:0][11:0] read_addr,
  output logic [3:0]       read_grant,
  output logic [3:0]       read_data_valid,
  output logic [3:0]       read_data_valid_early,
  output logic [3:0][63:0] read_data,

  input  logic [3:0]       write_valid,
  input  logic [3:0][11:0] write_addr,
  input  logic [3:0][63:0] write_data,
  output logic [3:0]       write_grant,

  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_addr,
  output logic [7:0][63:0] bank_write_data,
  input  logic [7:0][63:0] bank_read_data
);

  logic [7:0][3:0]  bank_read_grant;
  logic [7:0][3:0]  bank_write_grant;
  logic [7:0][3:0]  read_owner;
  logic [7:0][3:0]  dout_owner;
  logic [7:0][63:0] dout;
  logic [3:0][8:0]  read_row;
  logic [3:0][8:0]  write_row;
  logic [3:0][7:0]  port_owner;

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign read_row[r]  = read_addr[r][11:3];
    assign write_row[r] = write_addr[r][11:3];
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0]  read_request;
    logic [3:0]  write_request;
    logic        dout_clk;
    logic [63:0] dout_register;

    // requests for this bank
    for (genvar r = 0; r < 4; r++) begin : g_request
      assign read_request[r]  = read_valid[r] && read_addr[r][2:0] == 3'(b);
      assign write_request[r] = write_valid[r] && write_addr[r][2:0] == 3'(b);
    end

    bdf_bank_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_request  (read_request),
      .read_running  (read_running),
      .read_age      (read_age),
      .write_request (write_request),
      .read_grant    (bank_read_grant[b]),
      .write_grant   (bank_write_grant[b])
    );

    // address and write data into the bank
    logic [3:0] read_select;
    logic [3:0] write_select;

    assign read_select  = bank_read_grant[b];
    assign write_select = bank_write_grant[b];

    assign bank_addr[b] = ({9{read_select[0]}} & read_row[0]) |
                          ({9{read_select[1]}} & read_row[1]) |
                          ({9{read_select[2]}} & read_row[2]) |
                          ({9{read_select[3]}} & read_row[3]) |
                          ({9{write_select[0]}} & write_row[0]) |
                          ({9{write_select[1]}} & write_row[1]) |
                          ({9{write_select[2]}} & write_row[2]) |
                          ({9{write_select[3]}} & write_row[3]);

    assign bank_write_data[b] = ({64{write_select[0]}} & write_data[0]) |
                                ({64{write_select[1]}} & write_data[1]) |
                                ({64{write_select[2]}} & write_data[2]) |
                                ({64{write_select[3]}} & write_data[3]);

    assign bank_enable[b] = |{bank_read_grant[b], bank_write_grant[b]};
    assign bank_write[b]  = |bank_write_grant[b];

    // reader tags follow the data to the DOUT register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_owner[b] <= '0;
        dout_owner[b] <= '0;
      end else begin
        read_owner[b] <= bank_read_grant[b];
        dout_owner[b] <= read_owner[b];
      end
    end

    bdf_clock_gate u_dout_gate (
      .clk       (clk),
      .enable    (|read_owner[b]),
      .scan_en   (scan_en),
      .gated_clk (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_register <= bank_read_data[b];
    end

    assign dout[b] = dout_register;
  end

  // grants and read data back to each port
  for (genvar r = 0; r < 4; r++) begin : g_port
    for (genvar b = 0; b < 8; b++) begin : g_owner
      assign port_owner[r][b] = dout_owner[b][r];
    end

    assign read_grant[r]      = bank_read_grant[0][r] | bank_read_grant[1][r] |
                                bank_read_grant[2][r] | bank_read_grant[3][r] |
                                bank_read_grant[4][r] | bank_read_grant[5][r] |
                                bank_read_grant[6][r] | bank_read_grant[7][r];
    assign write_grant[r]     = bank_write_grant[0][r] | bank_write_grant[1][r] |
                                bank_write_grant[2][r] | bank_write_grant[3][r] |
                                bank_write_grant[4][r] | bank_write_grant[5][r] |
                                bank_write_grant[6][r] | bank_write_grant[7][r];
    assign read_data_valid[r] = |port_owner[r];
    // read_data_valid one cycle early, registered in each port
    assign read_data_valid_early[r] = read_owner[0][r] | read_owner[1][r] | read_owner[2][r] | read_owner[3][r] |
                                      read_owner[4][r] | read_owner[5][r] | read_owner[6][r] | read_owner[7][r];
    assign read_data[r]       = ({64{port_owner[r][0]}} & dout[0]) |
                                ({64{port_owner[r][1]}} & dout[1]) |
                                ({64{port_owner[r][2]}} & dout[2]) |
                                ({64{port_owner[r][3]}} & dout[3]) |
                                ({64{port_owner[r][4]}} & dout[4]) |
                                ({64{port_owner[r][5]}} & dout[5]) |
                                ({64{port_owner[r][6]}} & dout[6]) |
                                ({64{port_owner[r][7]}} & dout[7]);
  end

endmodule
