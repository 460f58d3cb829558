module bdf_segment_allocator (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     alloc_request,
  output logic [3:0]     alloc_grant,
  output logic [5:0]     alloc_segment,

  input  logic [7:0]     free_valid,
  input  logic [7:0][5:0] free_segment,

  output logic [6:0]     free_count
);

  logic [63:0] free_map;
  logic [63:0] release_map;
  logic [63:0] take_map;
  logic        segment_free;
  logic [1:0]  alloc_last;
  logic [3:0]  alloc_pick;
  logic [3:0]  release_count;

  // lowest free segment
  always_comb begin
    alloc_segment = '0;
    segment_free  = 1'b0;
    for (int s = 63; s >= 0; s--) begin
      if (free_map[s]) begin
        alloc_segment = 6'(s);
        segment_free  = 1'b1;
      end
    end
  end

  // receivers in round robin
  always_comb begin
    alloc_pick = '0;
    for (int step = 4; step >= 1; step--) begin
      if (alloc_request[2'(alloc_last + 2'(step))]) begin
        alloc_pick = 4'b0001 << 2'(alloc_last + 2'(step));
      end
    end
  end

  assign alloc_grant = segment_free ? alloc_pick : 4'b0000;

  always_comb begin
    release_map   = '0;
    release_count = '0;
    for (int f = 0; f < 8; f++) begin
      if (free_valid[f]) begin
        release_map[free_segment[f]] = 1'b1;
        release_count = release_count + 4'd1;
      end
    end
    take_map = '0;
    if (|alloc_grant) begin
      take_map[alloc_segment] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map   <= '1;
      free_count <= 7'd64;
      alloc_last <= 2'd3;
    end else begin
      free_map   <= (free_map & ~take_map) | release_map;
      free_count <= free_count - 7'(|alloc_grant) + 7'(release_count);
      for (int r = 0; r < 4; r++) begin
        if (alloc_grant[r]) begin
          alloc_last <= 2'(r);
        end
      end
    end
  end

  // a segment is released only while it is held
  released_once : assert property (@(posedge clk) disable iff (!rst_n) (release_map & free_map) == 64'd0);

endmodule
