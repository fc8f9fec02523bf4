// Mirror flags of the three candidates of the scored column.
// For each pair of candidates we take the row of the brighter one minus the row of the dimmer one while the
// slope from the history reader is registered, scale the slope by the mirror gain in the next stage, and then
// flag the dimmer candidate when its row lies within the tolerance of the predicted reflection.
module irr_mirror_predictor (
  input  logic        clk,
  input  logic [47:0] score_center_rows,
  input  logic [2:0]  score_center_mask,
  input  logic [29:0] score_intensity,
  input  logic [16:0] history_slope,
  input  logic        history_slope_valid,
  input  logic [7:0]  cfg_mirror_gain,
  input  logic [15:0] cfg_mirror_tol,
  output logic [2:0]  mirror_hit
);

  // pairs (low, high): 0 (0,1), 1 (0,2), 2 (1,2)
  localparam logic [5:0] PAIR_LOW = {2'd1, 2'd0, 2'd0};
  localparam logic [5:0] PAIR_HIGH = {2'd2, 2'd2, 2'd1};

  logic [15:0]        row [3];
  logic [9:0]         intensity [3];
  logic               low_brighter [3];
  logic signed [16:0] rise [3];

  logic signed [16:0] rise_q1 [3];
  logic               low_brighter_q1 [3];
  logic [2:0]         mask_q1;

  logic signed [24:0] product;
  logic signed [16:0] rise_q2 [3];
  logic               low_brighter_q2 [3];
  logic [2:0]         mask_q2;
  logic signed [18:0] shift_q2;
  logic               slope_valid_q2;

  logic signed [20:0] offset [3];
  logic signed [20:0] tolerance;
  logic               near [3];
  logic [2:0]         hit;

  // brightness order and row rise from the dimmer to the brighter candidate
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row[k] = score_center_rows[16*k +: 16];
      intensity[k] = score_intensity[10*k +: 10];
    end
    for (int pair = 0; pair < 3; pair++) begin
      low_brighter[pair] = intensity[PAIR_LOW[2*pair +: 2]] >= intensity[PAIR_HIGH[2*pair +: 2]];
      if (low_brighter[pair]) begin
        rise[pair] = $signed({1'b0, row[PAIR_LOW[2*pair +: 2]]}) - $signed({1'b0, row[PAIR_HIGH[2*pair +: 2]]});
      end else begin
        rise[pair] = $signed({1'b0, row[PAIR_HIGH[2*pair +: 2]]}) - $signed({1'b0, row[PAIR_LOW[2*pair +: 2]]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      rise_q1[pair] <= rise[pair];
      low_brighter_q1[pair] <= low_brighter[pair];
    end
    mask_q1 <= score_center_mask;
  end

  // reflection shift
  assign product = $signed(cfg_mirror_gain) * $signed(history_slope);

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      rise_q2[pair] <= rise_q1[pair];
      low_brighter_q2[pair] <= low_brighter_q1[pair];
    end
    mask_q2 <= mask_q1;
    shift_q2 <= 19'(product >>> 6);
    slope_valid_q2 <= history_slope_valid;
  end

  // tolerance window around the predicted row
  assign tolerance = $signed({5'b00000, cfg_mirror_tol});

  always_comb begin
    hit = 3'b000;
    for (int pair = 0; pair < 3; pair++) begin
      offset[pair] = 21'(rise_q2[pair]) + 21'(shift_q2);
      near[pair] = (offset[pair] + tolerance >= 0) & (tolerance - offset[pair] >= 0);
      if (low_brighter_q2[pair]) begin
        hit[PAIR_HIGH[2*pair +: 2]] = hit[PAIR_HIGH[2*pair +: 2]] | (mask_q2[PAIR_LOW[2*pair +: 2]] & near[pair]);
      end else begin
        hit[PAIR_LOW[2*pair +: 2]] = hit[PAIR_LOW[2*pair +: 2]] | (mask_q2[PAIR_HIGH[2*pair +: 2]] & near[pair]);
      end
    end
  end

  always_ff @(posedge clk) begin
    mirror_hit <= hit & {3{slope_valid_q2}};
  end

endmodule
