module bdf_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      read_request,
  input  logic [3:0]      read_running,
  input  logic [3:0][1:0] read_age,
  input  logic [3:0]      write_request,
  output logic [3:0]      read_grant,
  output logic [3:0]      write_grant
);

  logic [3:0] running_request;
  logic [3:0] running_grant;
  logic [3:0] starting_grant;
  logic [3:0] write_pick;
  logic [1:0] write_last;
  logic       any_read;

  // running stream
  assign running_request = read_request & read_running;

  always_comb begin
    running_grant = '0;
    for (int r = 3; r >= 0; r--) begin
      if (running_request[r]) begin
        running_grant = 4'b0001 << r;
      end
    end
  end

  // oldest starting read, lower reader on equal age
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      starting_grant[r] = read_request[r];
      for (int other = 0; other < 4; other++) begin
        if (other != r && read_request[other]) begin
          if (read_age[other] > read_age[r]) begin
            starting_grant[r] = 1'b0;
          end
          if (read_age[other] == read_age[r] && other < r) begin
            starting_grant[r] = 1'b0;
          end
        end
      end
    end
  end

  // writers in round robin after the last one served
  always_comb begin
    write_pick = '0;
    for (int step = 4; step >= 1; step--) begin
      if (write_request[2'(write_last + 2'(step))]) begin
        write_pick = 4'b0001 << 2'(write_last + 2'(step));
      end
    end
  end

  assign any_read = |read_request;

  always_comb begin
    if (|running_request) begin
      read_grant = running_grant;
    end else begin
      read_grant = starting_grant;
    end
  end

  assign write_grant = any_read ? 4'b0000 : write_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 2'd3;
    end else if (|write_grant) begin
      for (int w = 0; w < 4; w++) begin
        if (write_grant[w]) begin
          write_last <= 2'(w);
        end
      end
    end
  end

  // exactly one grant whenever anyone asks, and only to a requester
  one_grant : assert property (@(posedge clk) disable iff (!rst_n)
    ({read_request, write_request} == 8'd0) ?
      ({read_grant, write_grant} == 8'd0) :
      (({read_grant, write_grant} & ({read_grant, write_grant} - 8'd1)) == 8'd0 &&
       ({read_grant, write_grant} & ~{read_request, write_request}) == 8'd0 &&
       {read_grant, write_grant} != 8'd0));

  // streams keep distinct phases
  one_running : assert property (@(posedge clk) disable iff (!rst_n)
    (running_request & (running_request - 4'd1)) == 4'd0);

endmodule
