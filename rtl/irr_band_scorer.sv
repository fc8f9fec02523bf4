// Band term of the three candidates of the scored column.
// Columns are scored in order, so we hold the lower and upper band edges of the column being scored and step
// B1*(c+1), B2*(c+1)^2 and its difference B2*(2c+3) forward by one add each, which is exact without any
// multiplier. Between profiles the registers are reloaded every cycle for column 0 from the configuration.
module irr_band_scorer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        score_valid,
  input  logic        score_last,
  input  logic [47:0] score_center_rows,
  input  logic [15:0] cfg_b0,
  input  logic [15:0] cfg_b1,
  input  logic [15:0] cfg_b2,
  input  logic [15:0] cfg_h,
  output logic [23:0] band_term
);

  logic               idle;
  logic               restart;
  logic               band_clk;

  logic signed [19:0] lower;
  logic signed [19:0] upper;
  logic signed [25:0] linear;
  logic signed [35:0] quadratic;
  logic signed [26:0] step;

  logic signed [25:0] linear_base;
  logic signed [35:0] quadratic_base;
  logic signed [26:0] step_base;
  logic signed [19:0] offset;
  logic signed [19:0] origin;
  logic signed [19:0] half_width;

  logic signed [20:0] above [3];
  logic signed [20:0] below [3];
  logic [20:0]        excess [3];

  // next column's edges and accumulators
  assign restart = idle & !score_valid;
  assign linear_base = restart ? 26'sd0 : linear;
  assign quadratic_base = restart ? 36'sd0 : quadratic;
  assign step_base = restart ? 27'(signed'(cfg_b2)) : step;
  assign offset = 20'(linear_base >>> 8) + 20'(quadratic_base >>> 18);
  assign origin = $signed({4'b0000, cfg_b0});
  assign half_width = $signed({4'b0000, cfg_h});

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else if (score_valid) begin
      idle <= score_last;
    end
  end

  irr_clock_gate u_band_gate (
    .clk        (clk),
    .enable     (score_valid | idle),
    .test_enable(scan_enable),
    .gated_clk  (band_clk)
  );

  always_ff @(posedge band_clk) begin
    lower <= origin - half_width + offset;
    upper <= origin + half_width + offset;
    linear <= linear_base + 26'(signed'(cfg_b1));
    quadratic <= quadratic_base + 36'(step_base);
    step <= step_base + 27'(signed'({cfg_b2, 1'b0}));
  end

  // distance beyond the band
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      above[k] = $signed({5'b00000, score_center_rows[16*k +: 16]}) - 21'(upper);
      below[k] = 21'(lower) - $signed({5'b00000, score_center_rows[16*k +: 16]});
      excess[k] = '0;
      if (above[k] > 0) begin
        excess[k] = above[k];
      end else if (below[k] > 0) begin
        excess[k] = below[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      band_term[8*k +: 8] <= (excess[k][20:12] != 9'd0) ? 8'hFF : excess[k][11:4];
    end
  end

endmodule
