module bdf_edf_scheduler #(
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dispatch_enable,

  input  logic [DEPTH-1:0]       entry_valid,
  input  logic [DEPTH-1:0]       entry_complete,
  input  logic [DEPTH-1:0]       entry_granted,
  input  logic [DEPTH-1:0][23:0] entry_deadline,
  input  logic [DEPTH-1:0][7:0]  entry_term,
  input  logic [DEPTH-1:0][1:0]  entry_limit,
  input  logic [DEPTH-1:0][10:0] entry_length,
  input  logic [DEPTH-1:0][7:0]  entry_snr,
  input  logic [DEPTH-1:0][23:0] entry_segments,

  input  logic [3:0]             port_busy,
  input  logic [3:0][7:0]        port_term,

  output logic                   grant_valid,
  output logic [3:0]             grant_port,
  output logic [5:0]             grant_entry,
  output logic [7:0]             grant_term,

  output logic [3:0]             load_port,
  output logic [10:0]            load_length,
  output logic [7:0]             load_snr,
  output logic [23:0]            load_segments
);

  // four inputs per node in every stage, so up to 64 entries
  localparam int NODES1 = (DEPTH + 3) / 4;
  localparam int NODES2 = (NODES1 + 3) / 4;
  localparam int CANDIDATE_BITS = 39;

  typedef struct packed {
    logic        valid;
    logic [7:0]  term;
    logic [5:0]  entry;
    logic [23:0] deadline;
  } candidate_t;

  // the higher position wins only when strictly earlier, so ties keep the lower entry
  function automatic logic beats(candidate_t low, candidate_t high);
    logic earlier;
    earlier = 1'((high.deadline - low.deadline) >> 23);
    return high.valid && (!low.valid || earlier);
  endfunction

  // a four-way tournament with all six comparisons side by side, so one
  // comparator lies between the registers instead of two in a row
  function automatic logic [3:0] select_four(candidate_t first, candidate_t second,
                                             candidate_t third, candidate_t fourth);
    logic first_pair;
    logic second_pair;
    logic second_half;
    first_pair  = beats(first, second);
    second_pair = beats(third, fourth);
    case ({first_pair, second_pair})
      2'b00:   second_half = beats(first, third);
      2'b01:   second_half = beats(first, fourth);
      2'b10:   second_half = beats(second, third);
      default: second_half = beats(second, fourth);
    endcase
    return {second_half && second_pair, second_half && !second_pair,
            !second_half && first_pair, !second_half && !first_pair};
  endfunction

  function automatic candidate_t pick_four(candidate_t first, candidate_t second,
                                           candidate_t third, candidate_t fourth);
    logic [3:0] pick;
    pick = select_four(first, second, third, fourth);
    return ({CANDIDATE_BITS{pick[0]}} & first) | ({CANDIDATE_BITS{pick[1]}} & second) |
           ({CANDIDATE_BITS{pick[2]}} & third) | ({CANDIDATE_BITS{pick[3]}} & fourth);
  endfunction

  logic [DEPTH-1:0]          eligible;
  candidate_t [NODES1*4-1:0] leaf;
  candidate_t [NODES1-1:0]   stage1;
  candidate_t [NODES2*4-1:0] stage1_padded;
  candidate_t [NODES2-1:0]   stage2;
  candidate_t [3:0]          final_four;
  logic [3:0]                final_eligible;
  logic [3:0]                winner_select;
  candidate_t                winner;
  logic [3:0]                free_port;
  logic [5:0]                load_entry;

  // bursts in the decoders per entry's terminal
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [2:0] in_decoders;
      in_decoders = '0;
      for (int p = 0; p < 4; p++) begin
        in_decoders = in_decoders + 3'(port_busy[p] && port_term[p] == entry_term[e]);
      end
      eligible[e] = entry_valid[e] && entry_complete[e] && !entry_granted[e] &&
                    in_decoders <= {1'b0, entry_limit[e]};
    end
  end

  for (genvar e = 0; e < NODES1 * 4; e++) begin : g_leaf
    if (e < DEPTH) begin : g_entry
      assign leaf[e] = {eligible[e], entry_term[e], 6'(e), entry_deadline[e]};
    end else begin : g_empty
      assign leaf[e] = '0;
    end
  end

  // stage 1
  for (genvar n = 0; n < NODES1; n++) begin : g_stage1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1[n] <= '0;
      end else begin
        stage1[n] <= pick_four(leaf[n*4], leaf[n*4+1], leaf[n*4+2], leaf[n*4+3]);
      end
    end
  end

  // stage 2
  for (genvar n = 0; n < NODES2 * 4; n++) begin : g_padded
    if (n < NODES1) begin : g_node
      assign stage1_padded[n] = stage1[n];
    end else begin : g_empty
      assign stage1_padded[n] = '0;
    end
  end

  for (genvar n = 0; n < NODES2; n++) begin : g_stage2
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2[n] <= '0;
      end else begin
        stage2[n] <= pick_four(stage1_padded[n*4], stage1_padded[n*4+1],
                               stage1_padded[n*4+2], stage1_padded[n*4+3]);
      end
    end
  end

  // stage 3
  for (genvar n = 0; n < 4; n++) begin : g_final
    if (n < NODES2) begin : g_node
      assign final_four[n] = stage2[n];
    end else begin : g_empty
      assign final_four[n] = '0;
    end
  end

  assign winner_select = select_four(final_four[0], final_four[1], final_four[2], final_four[3]);
  assign winner        = pick_four(final_four[0], final_four[1], final_four[2], final_four[3]);

  // each finalist is checked again against the current flags and decoder
  // counts, because grants made while it was in the tree are not in its
  // sample, and a stale winner is dropped for the cycle
  for (genvar c = 0; c < 4; c++) begin : g_recheck
    candidate_t finalist;

    assign finalist = final_four[c];

    always_comb begin
      final_eligible[c] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (finalist.entry == 6'(e)) begin
          final_eligible[c] = eligible[e];
        end
      end
    end
  end

  always_comb begin
    free_port = '0;
    for (int p = 3; p >= 0; p--) begin
      if (!port_busy[p]) begin
        free_port = 4'b0001 << p;
      end
    end
  end

  assign grant_valid = winner.valid && |(winner_select & final_eligible) &&
                       dispatch_enable && |free_port;
  assign grant_port  = grant_valid ? free_port : 4'b0000;
  assign grant_entry = winner.entry;
  assign grant_term  = winner.term;

  // the rest of the burst reaches the port one cycle after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_port  <= '0;
      load_entry <= '0;
    end else begin
      load_port  <= grant_port;
      load_entry <= grant_entry;
    end
  end

  always_comb begin
    load_length   = '0;
    load_snr      = '0;
    load_segments = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (load_entry == 6'(e)) begin
        load_length   = entry_length[e];
        load_snr      = entry_snr[e];
        load_segments = entry_segments[e];
      end
    end
  end

  // a grant never goes to a granted entry or past the terminal's limit
  logic [2:0] winner_in_decoders;
  logic [1:0] winner_limit;
  logic       winner_ready;

  always_comb begin
    winner_in_decoders = '0;
    winner_limit       = '0;
    winner_ready       = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (port_busy[p] && port_term[p] == grant_term) begin
        winner_in_decoders = winner_in_decoders + 3'd1;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (winner.entry == 6'(e)) begin
        winner_limit = entry_limit[e];
        winner_ready = entry_valid[e] && entry_complete[e] && !entry_granted[e];
      end
    end
  end

  not_granted_twice : assert property (@(posedge clk) disable iff (!rst_n) !grant_valid || winner_ready);

  within_limit : assert property (@(posedge clk) disable iff (!rst_n)
    !grant_valid || winner_in_decoders <= {1'b0, winner_limit});

endmodule
