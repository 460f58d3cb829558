module bdf_pending_table #(
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             alloc_request,
  output logic [3:0]             alloc_grant,
  output logic [5:0]             alloc_entry,

  input  logic [3:0]             complete_request,
  input  logic [3:0][5:0]        complete_entry,
  input  logic [3:0][7:0]        complete_term,
  input  logic [3:0][10:0]       complete_length,
  input  logic [3:0][7:0]        complete_snr,
  input  logic [3:0][23:0]       complete_deadline,
  input  logic [3:0][1:0]        complete_limit,
  input  logic [3:0][23:0]       complete_segments,
  output logic [3:0]             complete_grant,

  input  logic [3:0]             abort_valid,
  input  logic [3:0][5:0]        abort_entry,

  input  logic                   grant_valid,
  input  logic [5:0]             grant_entry,

  input  logic [3:0]             free_valid,
  input  logic [3:0][5:0]        free_entry,

  output logic [DEPTH-1:0]       entry_valid,
  output logic [DEPTH-1:0]       entry_complete,
  output logic [DEPTH-1:0]       entry_granted,
  output logic [DEPTH-1:0][23:0] entry_deadline,
  output logic [DEPTH-1:0][7:0]  entry_term,
  output logic [DEPTH-1:0][1:0]  entry_limit,
  output logic [DEPTH-1:0][10:0] entry_length,
  output logic [DEPTH-1:0][7:0]  entry_snr,
  output logic [DEPTH-1:0][23:0] entry_segments,
  output logic [5:0]             entries_in_use,
  output logic                   received
);

  logic [1:0]       alloc_last;
  logic [1:0]       complete_last;
  logic [3:0]       alloc_pick;
  logic             entry_free;
  logic [DEPTH-1:0] alloc_onehot;
  logic [DEPTH-1:0] complete_onehot;
  logic [DEPTH-1:0] grant_onehot;
  logic [DEPTH-1:0] release_onehot;
  logic [3:0]       release_count;

  // lowest free entry
  always_comb begin
    alloc_entry = '0;
    entry_free  = 1'b0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        alloc_entry = 6'(e);
        entry_free  = 1'b1;
      end
    end
  end

  // one allocation and one completion per cycle, receivers in round robin
  always_comb begin
    alloc_pick     = '0;
    complete_grant = '0;
    for (int step = 4; step >= 1; step--) begin
      if (alloc_request[2'(alloc_last + 2'(step))]) begin
        alloc_pick = 4'b0001 << 2'(alloc_last + 2'(step));
      end
      if (complete_request[2'(complete_last + 2'(step))]) begin
        complete_grant = 4'b0001 << 2'(complete_last + 2'(step));
      end
    end
  end

  assign alloc_grant = entry_free ? alloc_pick : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_last    <= 2'd3;
      complete_last <= 2'd3;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (alloc_grant[r]) begin
          alloc_last <= 2'(r);
        end
        if (complete_grant[r]) begin
          complete_last <= 2'(r);
        end
      end
    end
  end

  // completion bus
  logic [5:0]  bus_entry;
  logic [7:0]  bus_term;
  logic [10:0] bus_length;
  logic [7:0]  bus_snr;
  logic [23:0] bus_deadline;
  logic [1:0]  bus_limit;
  logic [23:0] bus_segments;

  always_comb begin
    bus_entry    = '0;
    bus_term     = '0;
    bus_length   = '0;
    bus_snr      = '0;
    bus_deadline = '0;
    bus_limit    = '0;
    bus_segments = '0;
    for (int r = 0; r < 4; r++) begin
      bus_entry    = bus_entry    | ({6{complete_grant[r]}}  & complete_entry[r]);
      bus_term     = bus_term     | ({8{complete_grant[r]}}  & complete_term[r]);
      bus_length   = bus_length   | ({11{complete_grant[r]}} & complete_length[r]);
      bus_snr      = bus_snr      | ({8{complete_grant[r]}}  & complete_snr[r]);
      bus_deadline = bus_deadline | ({24{complete_grant[r]}} & complete_deadline[r]);
      bus_limit    = bus_limit    | ({2{complete_grant[r]}}  & complete_limit[r]);
      bus_segments = bus_segments | ({24{complete_grant[r]}} & complete_segments[r]);
    end
  end

  // per-entry events
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      alloc_onehot[e]    = |alloc_grant && alloc_entry == 6'(e);
      complete_onehot[e] = |complete_grant && bus_entry == 6'(e);
      grant_onehot[e]    = grant_valid && grant_entry == 6'(e);
      release_onehot[e]  = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (free_valid[r] && free_entry[r] == 6'(e)) begin
          release_onehot[e] = 1'b1;
        end
        if (abort_valid[r] && abort_entry[r] == 6'(e)) begin
          release_onehot[e] = 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        payload_clk;
    logic [7:0]  term;
    logic [10:0] length;
    logic [7:0]  snr;
    logic [23:0] deadline;
    logic [1:0]  limit;
    logic [23:0] segments;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e]    <= 1'b0;
        entry_complete[e] <= 1'b0;
        entry_granted[e]  <= 1'b0;
      end else if (release_onehot[e]) begin
        entry_valid[e]    <= 1'b0;
        entry_complete[e] <= 1'b0;
        entry_granted[e]  <= 1'b0;
      end else begin
        if (alloc_onehot[e]) begin
          entry_valid[e]    <= 1'b1;
          entry_complete[e] <= 1'b0;
          entry_granted[e]  <= 1'b0;
        end
        if (complete_onehot[e]) begin
          entry_complete[e] <= 1'b1;
        end
        if (grant_onehot[e]) begin
          entry_granted[e] <= 1'b1;
        end
      end
    end

    bdf_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (complete_onehot[e]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      term     <= bus_term;
      length   <= bus_length;
      snr      <= bus_snr;
      deadline <= bus_deadline;
      limit    <= bus_limit;
      segments <= bus_segments;
    end

    assign entry_term[e]     = term;
    assign entry_length[e]   = length;
    assign entry_snr[e]      = snr;
    assign entry_deadline[e] = deadline;
    assign entry_limit[e]    = limit;
    assign entry_segments[e] = segments;
  end

  // entries in use, counted by source because a port and a receiver never
  // release the same entry
  assign release_count = 4'(free_valid[0]) + 4'(free_valid[1]) + 4'(free_valid[2]) + 4'(free_valid[3]) +
                         4'(abort_valid[0]) + 4'(abort_valid[1]) + 4'(abort_valid[2]) + 4'(abort_valid[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_in_use <= '0;
      received       <= 1'b0;
    end else begin
      entries_in_use <= entries_in_use + 6'(|alloc_grant) - 6'(release_count);
      received       <= |complete_grant;
    end
  end

  // events only ever reach an entry in the state they expect
  logic alloc_collides;
  logic complete_misses;
  logic grant_misses;

  always_comb begin
    alloc_collides  = 1'b0;
    complete_misses = 1'b0;
    grant_misses    = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc_onehot[e] && (entry_valid[e] || release_onehot[e])) begin
        alloc_collides = 1'b1;
      end
      if (complete_onehot[e] && (!entry_valid[e] || entry_complete[e])) begin
        complete_misses = 1'b1;
      end
      if (grant_onehot[e] && (!entry_complete[e] || entry_granted[e])) begin
        grant_misses = 1'b1;
      end
    end
  end

  alloc_free_only : assert property (@(posedge clk) disable iff (!rst_n) !alloc_collides);

  complete_once : assert property (@(posedge clk) disable iff (!rst_n) !complete_misses);

  granted_once : assert property (@(posedge clk) disable iff (!rst_n) !grant_misses);

endmodule
