// Neighbor term of the three candidates of the scored column.
// The first stage compares each candidate with the three candidates of every other column in the window and
// keeps, per column, the smallest saturated distance, with 255 for a column that has no valid candidate. The
// second stage sums the 2R column distances and scales the sum to the 8-bit term.
module irr_neighbor_scorer #(
  parameter int NEIGHBOR_RADIUS = 1
) (
  input  logic                                clk,
  input  logic [48*(2*NEIGHBOR_RADIUS+1)-1:0] score_rows,
  input  logic [3*(2*NEIGHBOR_RADIUS+1)-1:0]  score_mask,
  output logic [23:0]                         neighbor_term
);

  localparam int SIDES = 2 * NEIGHBOR_RADIUS;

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

  function automatic logic [7:0] least_of_three(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic a_not_above_b;
    logic a_not_above_c;
    logic b_not_above_c;
    a_not_above_b = a <= b;
    a_not_above_c = a <= c;
    b_not_above_c = b <= c;
    if (a_not_above_b & a_not_above_c) begin
      least_of_three = a;
    end else if (b_not_above_c) begin
      least_of_three = b;
    end else begin
      least_of_three = c;
    end
  endfunction

  logic [15:0] center [3];
  logic [7:0]  distance [3][SIDES][3];
  logic [7:0]  column_distance [3][SIDES];
  logic [7:0]  column_distance_q [3][SIDES];
  logic [10:0] total [3];

  // per-column distances
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      center[k] = score_rows[48*NEIGHBOR_RADIUS+16*k +: 16];
    end
    for (int k = 0; k < 3; k++) begin
      for (int side = 0; side < SIDES; side++) begin
        for (int m = 0; m < 3; m++) begin
          distance[k][side][m] = 8'hFF;
          if (score_mask[3*(side<NEIGHBOR_RADIUS ? side : side+1)+m]) begin
            distance[k][side][m] = row_distance(center[k], score_rows[48*(side<NEIGHBOR_RADIUS ? side : side+1)+16*m +: 16]);
          end
        end
        column_distance[k][side] = least_of_three(distance[k][side][0], distance[k][side][1], distance[k][side][2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      for (int side = 0; side < SIDES; side++) begin
        column_distance_q[k][side] <= column_distance[k][side];
      end
    end
  end

  // sum and scale
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      total[k] = '0;
      for (int side = 0; side < SIDES; side++) begin
        total[k] = total[k] + {3'b000, column_distance_q[k][side]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      neighbor_term[8*k +: 8] <= (total[k][10] == 1'b1) ? 8'hFF : total[k][9:2];
    end
  end

endmodule
