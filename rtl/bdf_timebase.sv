module bdf_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] load_value,
  output logic [23:0] time_now
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else if (load) begin
      time_now <= load_value;
    end else begin
      time_now <= time_now + 24'd1;
    end
  end

endmodule
