// Window of 2R+1 columns around the scored column, position 0 holding the newest column.
// The shift register advances when a column arrives and, after the last column of a profile, once per cycle
// for R empty columns, so column c is presented in the cycle after column c+R or the flush reached position 0.
// Older positions are emptied when column 0 enters, which pads the window at both profile edges.
module irr_window #(
  parameter int NEIGHBOR_RADIUS = 1
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_enable,
  input  logic                                col_valid,
  input  logic [47:0]                         col_rows,
  input  logic [29:0]                         col_intensity,
  input  logic [17:0]                         col_width,
  input  logic [2:0]                          col_mask,
  input  logic                                col_first,
  input  logic                                col_last,
  output logic                                score_valid,
  output logic                                score_first,
  output logic                                score_last,
  output logic [48*(2*NEIGHBOR_RADIUS+1)-1:0] score_rows,
  output logic [3*(2*NEIGHBOR_RADIUS+1)-1:0]  score_mask,
  output logic [47:0]                         score_center_rows,
  output logic [2:0]                          score_center_mask,
  output logic [47:0]                         score_previous_rows,
  output logic [29:0]                         score_intensity,
  output logic [17:0]                         score_width
);

  localparam int SPAN = 2 * NEIGHBOR_RADIUS + 1;

  logic                       shift;
  logic [1:0]                 flush_count;
  logic [NEIGHBOR_RADIUS-1:0] present;
  logic                       window_clk;

  logic [47:0] rows [SPAN];
  logic [2:0]  mask [SPAN];
  logic [29:0] intensity [NEIGHBOR_RADIUS+1];
  logic [17:0] width [NEIGHBOR_RADIUS+1];
  logic        first [NEIGHBOR_RADIUS+1];
  logic        last [NEIGHBOR_RADIUS+1];

  assign shift = col_valid | (flush_count != 2'd0);

  // flush and presence of real columns
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_count <= 2'd0;
      present <= '0;
      score_valid <= 1'b0;
    end else begin
      if (col_valid && col_last) begin
        flush_count <= 2'(NEIGHBOR_RADIUS);
      end else if (flush_count != 2'd0) begin
        flush_count <= flush_count - 2'd1;
      end
      if (shift) begin
        present[0] <= col_valid;
        for (int p = 1; p < NEIGHBOR_RADIUS; p++) begin
          present[p] <= present[p-1];
        end
      end
      score_valid <= shift & present[NEIGHBOR_RADIUS-1];
    end
  end

  // shift register
  irr_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(scan_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    rows[0] <= col_rows;
    mask[0] <= col_valid ? col_mask : 3'b000;
    intensity[0] <= col_intensity;
    width[0] <= col_width;
    first[0] <= col_valid & col_first;
    last[0] <= col_valid & col_last;
    for (int p = 1; p < SPAN; p++) begin
      rows[p] <= rows[p-1];
      mask[p] <= (col_valid && col_first) ? 3'b000 : mask[p-1];
    end
    for (int p = 1; p <= NEIGHBOR_RADIUS; p++) begin
      intensity[p] <= intensity[p-1];
      width[p] <= width[p-1];
      first[p] <= first[p-1];
      last[p] <= last[p-1];
    end
  end

  // outputs
  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      score_rows[48*p +: 48] = rows[p];
      score_mask[3*p +: 3] = mask[p];
    end
  end

  assign score_center_rows = rows[NEIGHBOR_RADIUS];
  assign score_center_mask = mask[NEIGHBOR_RADIUS];
  assign score_previous_rows = rows[NEIGHBOR_RADIUS+1];
  assign score_intensity = intensity[NEIGHBOR_RADIUS];
  assign score_width = width[NEIGHBOR_RADIUS];
  assign score_first = first[NEIGHBOR_RADIUS];
  assign score_last = last[NEIGHBOR_RADIUS];

endmodule
