// Node costs, transition costs and transition-cost differences for the trellis.
// Four stages follow the window: the intensity and width terms are weighted as the column leaves the window,
// the temporal term and the jump distances come next, then the weighted sum of the band, neighbor and temporal
// terms and the weighted jumps, and last the mirror term, the invalid-candidate cost and the differences
// trans[q][s] - trans[p][s] that the trellis compares with. On the first column every transition cost is 0.
module irr_branch_metric (
  input  logic         clk,
  input  logic         reset,
  input  logic         score_valid,
  input  logic         score_first,
  input  logic         score_last,
  input  logic [47:0]  score_center_rows,
  input  logic [2:0]   score_center_mask,
  input  logic [47:0]  score_previous_rows,
  input  logic [29:0]  score_intensity,
  input  logic [17:0]  score_width,
  input  logic [23:0]  band_term,
  input  logic [15:0]  history_row,
  input  logic         history_row_valid,
  input  logic [23:0]  neighbor_term,
  input  logic [2:0]   mirror_hit,
  input  logic [27:0]  cfg_weights,
  input  logic [7:0]   cfg_gap_cost,
  output logic         branch_valid,
  output logic         branch_first,
  output logic         branch_last,
  output logic [47:0]  node_cost,
  output logic [107:0] jump_cost,
  output logic [233:0] jump_delta
);

  // pairs (low, high): 0 (0,1), 1 (0,2), 2 (0,3), 3 (1,2), 4 (1,3), 5 (2,3)
  localparam logic [11:0] PAIR_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  function automatic logic [7:0] row_distance(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] forward;
    logic [15:0] backward;
    logic [15:0] magnitude;
    logic [11:0] coarse;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    magnitude = forward[16] ? backward : forward[15:0];
    coarse = 12'(magnitude >> 4);
    row_distance = (coarse[11:8] != 4'd0) ? 8'hFF : coarse[7:0];
  endfunction

  logic [3:0]  weight_band;
  logic [3:0]  weight_neighbor;
  logic [3:0]  weight_temporal;
  logic [3:0]  weight_mirror;
  logic [3:0]  weight_intensity;
  logic [3:0]  weight_width;
  logic [3:0]  weight_jump;
  logic [11:0] mirror_cost;

  logic [7:0]  intensity_term [3];
  logic [7:0]  width_term [3];

  logic [3:0]  valid;
  logic [2:0]  first;
  logic [2:0]  last;

  logic [15:0] row_q1 [3];
  logic [15:0] previous_q1 [3];
  logic [2:0]  mask_q1;
  logic [12:0] shape_q1 [3];

  logic [7:0]  temporal_q2 [3];
  logic [7:0]  jump_q2 [3][3];
  logic [13:0] partial_q2 [3];
  logic [2:0]  mask_q2;

  logic [11:0] weighted_jump_q3 [3][3];
  logic [14:0] partial_q3 [3];
  logic [2:0]  mask_q3;

  logic [12:0] transition [3][4];

  assign weight_band = cfg_weights[3:0];
  assign weight_neighbor = cfg_weights[7:4];
  assign weight_temporal = cfg_weights[11:8];
  assign weight_mirror = cfg_weights[15:12];
  assign weight_intensity = cfg_weights[19:16];
  assign weight_width = cfg_weights[23:20];
  assign weight_jump = cfg_weights[27:24];
  assign mirror_cost = {weight_mirror, 8'h00} - {8'h00, weight_mirror};

  // stage valid
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 4'b0000;
    end else begin
      valid <= {valid[2:0], score_valid};
    end
  end

  assign branch_valid = valid[3];

  // intensity and width terms
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      intensity_term[k] = ~score_intensity[10*k+2 +: 8];
      width_term[k] = {score_width[6*k +: 6], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      row_q1[k] <= score_center_rows[16*k +: 16];
      previous_q1[k] <= score_previous_rows[16*k +: 16];
      shape_q1[k] <= weight_intensity * intensity_term[k] + weight_width * width_term[k];
    end
    mask_q1 <= score_center_mask;
    first[0] <= score_first;
    last[0] <= score_last;
  end

  // temporal term, jump distances, band term weighted
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      temporal_q2[k] <= history_row_valid ? row_distance(row_q1[k], history_row) : 8'h00;
      partial_q2[k] <= 14'(shape_q1[k]) + weight_band * band_term[8*k +: 8];
      for (int s = 0; s < 3; s++) begin
        jump_q2[k][s] <= row_distance(row_q1[s], previous_q1[k]);
      end
    end
    mask_q2 <= mask_q1;
    first[1] <= first[0];
    last[1] <= last[0];
  end

  // neighbor and temporal terms weighted, jumps weighted
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      partial_q3[k] <= 15'(partial_q2[k]) + weight_neighbor * neighbor_term[8*k +: 8] + weight_temporal * temporal_q2[k];
      for (int s = 0; s < 3; s++) begin
        weighted_jump_q3[k][s] <= weight_jump * jump_q2[k][s];
      end
    end
    mask_q3 <= mask_q2;
    first[2] <= first[1];
    last[2] <= last[1];
  end

  // node costs, transition costs and their differences
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 3; p++) begin
        transition[s][p] = {1'b0, weighted_jump_q3[p][s]};
      end
      transition[s][3] = {5'b00000, cfg_gap_cost};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      node_cost[16*k +: 16] <= mask_q3[k] ? 16'(partial_q3[k]) + (mirror_hit[k] ? {4'h0, mirror_cost} : 16'h0000) : 16'hFFFF;
    end
    for (int p = 0; p < 3; p++) begin
      for (int s = 0; s < 3; s++) begin
        jump_cost[12*(3*p+s) +: 12] <= first[2] ? 12'h000 : weighted_jump_q3[p][s];
      end
    end
    for (int s = 0; s < 3; s++) begin
      for (int pair = 0; pair < 6; pair++) begin
        jump_delta[13*(6*s+pair) +: 13] <= transition[s][PAIR_HIGH[2*pair +: 2]] - transition[s][PAIR_LOW[2*pair +: 2]];
      end
    end
    branch_first <= first[2];
    branch_last <= last[2];
  end

endmodule
