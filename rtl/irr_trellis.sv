// Four-state add-compare-select with 19-bit modulo path metrics.
// For each state the four candidate costs are compared pairwise by the sign of their difference. We form
// that difference as one three-input sum of the two metrics and the precomputed transition-cost difference
// (the node cost cancels), so the six compares run beside the cost adders instead of after them. The
// one-hot winner selects its cost and predecessor, and a cycle later the outputs carry the decision together
// with the least-metric state, which is the final state after column 1023.
module irr_trellis (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         branch_valid,
  input  logic         branch_first,
  input  logic         branch_last,
  input  logic [47:0]  node_cost,
  input  logic [107:0] jump_cost,
  input  logic [233:0] jump_delta,
  input  logic [7:0]   cfg_gap_cost,
  input  logic [14:0]  cfg_nr_cost,
  output logic         decision_valid,
  output logic [9:0]   decision_index,
  output logic [7:0]   decision_survivor,
  output logic         decision_last,
  output logic [1:0]   final_state
);

  // pairs (low, high): 0 (0,1), 1 (0,2), 2 (0,3), 3 (1,2), 4 (1,3), 5 (2,3)
  localparam int PAIRS = 6;
  localparam logic [11:0] PAIR_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic        metric_clk;
  logic [18:0] metric [4];
  logic [9:0]  column_index;

  logic [18:0] base [4];
  logic [18:0] transition [4][4];
  logic [18:0] node [4];
  logic [18:0] cost [4][4];
  logic [18:0] delta [4][PAIRS];
  logic [18:0] difference [4][PAIRS];
  logic        beaten [4][PAIRS];
  logic [3:0]  winner [4];
  logic [18:0] next_metric [4];
  logic [1:0]  survivor [4];

  logic [18:0] final_difference [3];
  logic        final_beaten [PAIRS];
  logic [1:0]  least_state;

  logic        decided;
  logic        decided_last;
  logic [7:0]  survivor_word;

  // operands
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      base[p] = metric[p];
    end
    if (branch_first) begin
      base[0] = '0;
    end

    for (int s = 0; s < 3; s++) begin
      node[s] = {3'b000, node_cost[16*s +: 16]};
      for (int p = 0; p < 3; p++) begin
        transition[s][p] = {7'b0000000, jump_cost[12*(3*p+s) +: 12]};
      end
      transition[s][3] = {11'b00000000000, cfg_gap_cost};
      for (int pair = 0; pair < PAIRS; pair++) begin
        delta[s][pair] = {{6{jump_delta[13*(6*s+pair)+12]}}, jump_delta[13*(6*s+pair) +: 13]};
      end
    end

    node[3] = {4'b0000, cfg_nr_cost};
    for (int p = 0; p < 3; p++) begin
      transition[3][p] = {11'b00000000000, cfg_gap_cost};
    end
    if (branch_first) begin
      transition[3][0] = '0;
    end
    transition[3][3] = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      delta[3][pair] = '0;
      if (PAIR_HIGH[2*pair +: 2] == 3) begin
        delta[3][pair] = 19'd0 - {11'b00000000000, cfg_gap_cost};
      end
    end
  end

  // costs
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        cost[s][p] = base[p] + transition[s][p] + node[s];
      end
    end
  end

  // pairwise compares: the high state of a pair beats the low one only on a strictly smaller cost
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        difference[s][pair] = metric[PAIR_HIGH[2*pair +: 2]] - metric[PAIR_LOW[2*pair +: 2]] + delta[s][pair];
        beaten[s][pair] = difference[s][pair][18];
      end
    end
  end

  // select
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      winner[s][0] = branch_first | (!beaten[s][0] & !beaten[s][1] & !beaten[s][2]);
      winner[s][1] = !branch_first & beaten[s][0] & !beaten[s][3] & !beaten[s][4];
      winner[s][2] = !branch_first & beaten[s][1] & beaten[s][3] & !beaten[s][5];
      winner[s][3] = !branch_first & beaten[s][2] & beaten[s][4] & beaten[s][5];
      next_metric[s] = '0;
      for (int p = 0; p < 4; p++) begin
        next_metric[s] = next_metric[s] | ({19{winner[s][p]}} & cost[s][p]);
      end
      survivor[s] = {winner[s][2] | winner[s][3], winner[s][1] | winner[s][3]};
    end
  end

  // least metric; the compares among states 0 to 2 are those of state 3
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      final_difference[p] = metric[3] - metric[p];
    end
    final_beaten[0] = beaten[3][0];
    final_beaten[1] = beaten[3][1];
    final_beaten[2] = final_difference[0][18];
    final_beaten[3] = beaten[3][3];
    final_beaten[4] = final_difference[1][18];
    final_beaten[5] = final_difference[2][18];
    least_state = 2'd0;
    if (final_beaten[0] & !final_beaten[3] & !final_beaten[4]) begin
      least_state = 2'd1;
    end
    if (final_beaten[1] & final_beaten[3] & !final_beaten[5]) begin
      least_state = 2'd2;
    end
    if (final_beaten[2] & final_beaten[4] & final_beaten[5]) begin
      least_state = 2'd3;
    end
  end

  // path metrics
  irr_clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (branch_valid),
    .test_enable(scan_enable),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int s = 0; s < 4; s++) begin
      metric[s] <= next_metric[s];
    end
    column_index <= branch_first ? 10'd0 : column_index + 10'd1;
  end

  // decision outputs
  always_ff @(posedge clk) begin
    survivor_word <= {survivor[3], survivor[2], survivor[1], survivor[0]};
    decided_last <= branch_last;
    decision_survivor <= survivor_word;
    decision_index <= column_index;
    final_state <= least_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= 1'b0;
      decision_valid <= 1'b0;
      decision_last <= 1'b0;
    end else begin
      decided <= branch_valid;
      decision_valid <= decided;
      decision_last <= decided & decided_last;
    end
  end

endmodule
