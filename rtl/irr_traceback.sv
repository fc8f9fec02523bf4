// Traceback of a finished profile. It starts on the trellis's last decision, or as soon as the previous traceback
// ends, and reads the row and survivor SRAMs from column 1023 down to 0 while following the survivor pointers from the
// final state, sending one point per column to the output FIFO and to the history SRAM of the profile's parity. A read
// is issued only when the FIFO has room for its point, so read data is never dropped, and the count of captured reads
// tells the ingress how far the next profile may overwrite.

module irr_traceback (
    input  logic        clk,
    input  logic        reset,

    // trellis
    input  logic        decision_last,
    input  logic [7:0]  decision_survivor,
    input  logic [1:0]  final_state,

    // history clear taken at a profile start
    input  logic        history_clear,

    // interlock
    output logic        trace_start,
    output logic [10:0] trace_captured,
    output logic        trace_capturing,

    // row and survivor SRAM reads
    output logic        read_enable,
    output logic        survivor_read_enable,
    output logic [9:0]  read_address,
    input  logic [47:0] row_read_data,
    input  logic [7:0]  survivor_read_data,

    // output FIFO
    output logic        point_push,
    output logic [31:0] point,
    input  logic [4:0]  fifo_count,

    // history SRAM writes
    output logic        history_write_enable,
    output logic        history_write_buffer,
    output logic [8:0]  history_write_address,
    output logic [3:0]  history_write_mask,
    output logic [31:0] history_write_data,
    output logic [1:0]  history_written
);

    logic       busy;
    logic       pending;
    logic       issuing;
    logic [9:0] issue_column;
    logic       capture_valid;
    logic       data_valid;
    logic [9:0] point_column;
    logic [1:0] point_state;
    logic [1:0] sequence_number;
    logic       since_clear;
    logic [1:0] final_state_held;
    logic [7:0] last_survivor;
    logic       done;

    // trellis results of column 1023
    always_ff @(posedge clk) begin
        if (decision_last) begin
            final_state_held <= final_state;
            last_survivor <= decision_survivor;
        end
    end

    // start
    assign trace_start = !busy & (pending | decision_last);
    assign done = data_valid & (point_column == 10'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            pending <= 1'b0;
        end else begin
            busy <= trace_start | (busy & !done);
            pending <= (pending | decision_last) & !trace_start;
        end
    end

    // SRAM reads
    logic [5:0] fifo_claim;
    logic       room;

    assign fifo_claim = {1'b0, fifo_count} + {5'd0, capture_valid} + {5'd0, data_valid};
    assign room = fifo_claim < 6'd16;
    assign read_enable = (trace_start | issuing) & room;
    assign read_address = issue_column ^ {10{sequence_number[0]}};

    // The survivor word of column 1023 comes from the trellis, and its SRAM address may be written in this cycle.
    assign survivor_read_enable = read_enable & (issue_column != 10'd1023);

    always_ff @(posedge clk) begin
        if (reset) begin
            issuing <= 1'b0;
            issue_column <= 10'd1023;
            capture_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            issuing <= (trace_start | issuing) & !(read_enable & (issue_column == 10'd0));
            if (read_enable) begin
                issue_column <= issue_column - 10'd1;
            end
            capture_valid <= read_enable;
            data_valid <= capture_valid;
        end
    end

    // captured reads, 1024 when no traceback holds back the input
    assign trace_capturing = capture_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            trace_captured <= 11'd1024;
        end else if (trace_start) begin
            trace_captured <= 11'd0;
        end else if (capture_valid) begin
            trace_captured <= trace_captured + 11'd1;
        end
    end

    // point of the column whose data is captured
    logic [7:0]  survivor_word;
    logic [15:0] point_row;

    assign survivor_word = (point_column == 10'd1023) ? last_survivor : survivor_read_data;
    assign point_row = (point_state == 2'd3) ? 16'hFFFF : row_read_data[16 * point_state +: 16];
    assign point_push = data_valid;
    assign point = {sequence_number, point_column == 10'd0, point_column == 10'd1023, point_state, point_column,
                    point_row};

    always_ff @(posedge clk) begin
        if (reset) begin
            point_column <= 10'd1023;
            point_state <= 2'd0;
            sequence_number <= 2'd0;
        end else if (trace_start) begin
            point_state <= decision_last ? final_state : final_state_held;
        end else if (data_valid) begin
            point_column <= point_column - 10'd1;
            point_state <= survivor_word[2 * point_state +: 2];
            if (done) begin
                sequence_number <= sequence_number + 2'd1;
            end
        end
    end

    // history write, one column per cycle through the byte mask
    logic [15:0] history_row;

    always_ff @(posedge clk) begin
        if (reset) begin
            history_write_enable <= 1'b0;
        end else begin
            history_write_enable <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        history_write_buffer <= sequence_number[0];
        history_write_address <= point_column[9:1];
        history_write_mask <= point_column[0] ? 4'b1100 : 4'b0011;
        history_row <= point_row;
    end

    assign history_write_data = {history_row, history_row};

    // A buffer counts as written only after a traceback that started since the last history clear.
    always_ff @(posedge clk) begin
        if (reset | history_clear) begin
            since_clear <= 1'b0;
            history_written <= 2'b00;
        end else begin
            if (trace_start) begin
                since_clear <= 1'b1;
            end
            if (done & since_clear) begin
                history_written[sequence_number[0]] <= 1'b1;
            end
        end
    end

endmodule
