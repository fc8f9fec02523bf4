// Reader of the latest completed profile, aligned with the scored column.
// Word 0 is read in the cycle the column stream carries column 0 and word 1 in the next, and then word w+2 is
// read while column 2w+1 is scored, so each word arrives at least when the first column that needs it is
// scored. Arriving words enter a three-word shift register, and a count of the words at or beyond the newer of
// the two words that the column needs tells where that word is, or that it is on the read data this cycle.
module irr_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        col_valid,
  input  logic        col_first,
  input  logic        hist_on,
  input  logic        hist_buffer,
  input  logic        score_valid,
  input  logic        score_first,
  input  logic        score_last,
  input  logic [31:0] hist_read_data_0,
  input  logic [31:0] hist_read_data_1,
  output logic        hist_read_enable,
  output logic [8:0]  hist_read_address,
  output logic        hist_read_buffer,
  output logic [15:0] history_row,
  output logic        history_row_valid,
  output logic [16:0] history_slope,
  output logic        history_slope_valid
);

  logic        start;
  logic        second_read;
  logic [8:0]  next_word;
  logic        odd_next;
  logic        odd_column;
  logic [1:0]  read_pending;
  logic        capture;
  logic        advance;
  logic [1:0]  newer_count;

  logic        slot_clk;
  logic [31:0] read_data;
  logic [31:0] slot [3];
  logic [31:0] newer_word;
  logic [31:0] older_word;
  logic [15:0] previous_row;
  logic [15:0] current_row;
  logic [15:0] next_row;

  // read requests
  assign start = col_valid & col_first & hist_on;
  assign odd_column = !score_first & odd_next;
  assign hist_read_enable = start | second_read | (score_valid & odd_column & hist_on & (next_word != 9'd0));
  assign hist_read_address = next_word;
  assign hist_read_buffer = hist_buffer;

  // Word 511 is the last read of a profile, so the address wraps to 0 ready for the next start.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_read <= 1'b0;
      next_word <= 9'd0;
      odd_next <= 1'b0;
      read_pending <= 2'b00;
      newer_count <= 2'd0;
    end else begin
      second_read <= start;
      if (hist_read_enable) begin
        next_word <= next_word + 9'd1;
      end
      if (score_valid) begin
        odd_next <= !odd_column;
      end
      read_pending <= {read_pending[0], hist_read_enable};
      if (col_valid && col_first) begin
        newer_count <= 2'd0;
      end else begin
        newer_count <= newer_count + {1'b0, capture} - {1'b0, advance};
      end
    end
  end

  assign capture = read_pending[1];
  assign advance = score_valid & !odd_column;

  // arriving words
  assign read_data = hist_buffer ? hist_read_data_1 : hist_read_data_0;

  irr_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_enable),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot[0] <= read_data;
    slot[1] <= slot[0];
    slot[2] <= slot[1];
  end

  // rows c-1, c and c+1
  always_comb begin
    case (newer_count)
      2'd0: begin
        newer_word = read_data;
        older_word = slot[0];
      end
      2'd1: begin
        newer_word = slot[0];
        older_word = slot[1];
      end
      default: begin
        newer_word = slot[1];
        older_word = slot[2];
      end
    endcase
    if (odd_column) begin
      previous_row = older_word[15:0];
      current_row = older_word[31:16];
      next_row = newer_word[15:0];
    end else begin
      previous_row = older_word[31:16];
      current_row = newer_word[15:0];
      next_row = newer_word[31:16];
    end
  end

  always_ff @(posedge clk) begin
    history_row <= current_row;
    history_row_valid <= hist_on & (current_row != 16'hFFFF);
    history_slope <= {1'b0, next_row} - {1'b0, previous_row};
    history_slope_valid <= hist_on & !score_first & !score_last & (previous_row != 16'hFFFF) & (next_row != 16'hFFFF);
  end

endmodule
