// Input stage of the core. Each beat is checked on the edge that transfers it against the column count and is taken
// as a column, dropped while searching for a start beat, or answered with a framing error and a fill of empty columns.
// A beat that cannot be handled on that edge waits in the hold register with cand_ready low. Column j of a profile is
// taken only when the previous profile's traceback has captured the data at the address that column overwrites, and
// cand_ready rises only when a beat taken on the next edge can be handled on that edge. A beat that the port takes at
// a profile boundary was accepted with the block enabled, so it is handled as such even if the enable has been
// cleared on the same edge.

module irr_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // candidate stream
    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic [110:0] cand_data,

    // block enable from the control domain
    input  logic         enable,

    // traceback of the previous profile
    input  logic         trace_start,
    input  logic [10:0]  trace_captured,
    input  logic         trace_capturing,

    // column stream
    output logic         col_valid,
    output logic [9:0]   col_index,
    output logic [47:0]  col_rows,
    output logic [29:0]  col_intensity,
    output logic [17:0]  col_width,
    output logic [2:0]   col_mask,
    output logic         col_first,
    output logic         col_last,
    output logic         profile_start,

    // events for the counters, per ctrl_clk period
    output logic [1:0]   framing_count,
    output logic [1:0]   stall_count
);

    typedef enum logic [1:0] {
        SEARCHING = 2'd0,
        RUNNING = 2'd1,
        FILLING = 2'd2
    } framing_state_t;

    framing_state_t state;
    framing_state_t state_next;
    logic [9:0]     column;
    logic           column_is_first;
    logic           column_is_last;
    logic           previous_pending;
    logic           hold_valid;
    logic [110:0]   hold_beat;
    logic [47:0]    hold_low;
    logic [110:48]  hold_high;

    assign column_is_first = column == 10'd0;
    assign column_is_last = column == 10'd1023;

    // beat under inspection
    logic         port_transfer;
    logic         beat_present;
    logic [110:0] beat;
    logic [9:0]   beat_index;
    logic         beat_start;
    logic         beat_end;
    logic         beat_is_start;
    logic         beat_matches;

    assign port_transfer = cand_valid & cand_ready;
    assign beat_present = hold_valid | port_transfer;
    assign beat = hold_valid ? hold_beat : cand_data;
    assign beat_index = beat[105:96];
    assign beat_start = beat[106];
    assign beat_end = beat[107];
    assign beat_is_start = beat_start & (beat_index == 10'd0) & !beat_end;
    assign beat_matches = (beat_index == column) & (beat_start == column_is_first) & (beat_end == column_is_last);

    // interlock with the previous profile's traceback
    logic        interlock_open;
    logic [10:0] captured_next;
    logic        open_after_take;
    logic        open_without_take;

    assign interlock_open = (trace_captured > {1'b0, column}) & (!column_is_first | !previous_pending);

    // the same check for the next cycle, with the read that is captured on this edge
    assign captured_next = trace_captured + {10'd0, trace_capturing};
    assign open_after_take = !column_is_last & (captured_next > ({1'b0, column} + 11'd1));
    assign open_without_take = (captured_next > {1'b0, column}) & (!column_is_first | !previous_pending);

    // framing decisions
    logic at_boundary;
    logic halted;
    logic running_beat;
    logic searching_beat;
    logic framing_error;
    logic take_beat;
    logic take_fill;
    logic take;
    logic wait_interlock;
    logic hold_start_beat;
    logic keep_beat;

    assign at_boundary = (state == SEARCHING) | ((state == RUNNING) & column_is_first);
    assign halted = at_boundary & !enable & !port_transfer;
    assign running_beat = (state == RUNNING) & !halted & beat_present;
    assign searching_beat = (state == SEARCHING) & !halted & beat_present;
    assign framing_error = running_beat & !beat_matches;
    assign take_beat = interlock_open & ((running_beat & beat_matches) | (searching_beat & beat_is_start));
    assign take_fill = (state == FILLING) & interlock_open;
    assign take = take_beat | take_fill;
    assign wait_interlock = !interlock_open & ((running_beat & beat_matches) | (searching_beat & beat_is_start));
    assign hold_start_beat = framing_error & !column_is_first & beat_is_start;
    assign keep_beat = (beat_present & (halted | (state == FILLING))) | wait_interlock | hold_start_beat;
    assign profile_start = take_beat & column_is_first;

    always_comb begin
        state_next = state;
        if (halted) begin
            state_next = SEARCHING;
        end else if (framing_error & column_is_first) begin
            state_next = SEARCHING;
        end else if (framing_error) begin
            state_next = FILLING;
        end else if (take_beat) begin
            state_next = RUNNING;
        end else if (take_fill & column_is_last) begin
            state_next = SEARCHING;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= SEARCHING;
            column <= 10'd0;
            previous_pending <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            state <= state_next;
            if (take) begin
                column <= column + 10'd1;
            end
            previous_pending <= (take & column_is_last) | (previous_pending & !trace_start);
            hold_valid <= keep_beat;
        end
    end

    // hold register
    logic hold_load;
    logic hold_low_clk;
    logic hold_high_clk;

    assign hold_load = port_transfer & keep_beat;

    irr_clock_gate u_hold_low_gate (
        .clk(clk),
        .enable(hold_load),
        .test_enable(test_enable),
        .gated_clk(hold_low_clk)
    );

    irr_clock_gate u_hold_high_gate (
        .clk(clk),
        .enable(hold_load),
        .test_enable(test_enable),
        .gated_clk(hold_high_clk)
    );

    always_ff @(posedge hold_low_clk) begin
        hold_low <= cand_data[47:0];
    end

    always_ff @(posedge hold_high_clk) begin
        hold_high <= cand_data[110:48];
    end

    assign hold_beat = {hold_high, hold_low};

    // cand_ready for the next cycle
    logic column_next_first;
    logic open_next;
    logic accepting_next;
    logic ready_next;

    assign column_next_first = take ? column_is_last : column_is_first;
    assign open_next = take ? open_after_take : open_without_take;

    always_comb begin
        case (state_next)
            SEARCHING: accepting_next = enable & open_next;
            RUNNING: accepting_next = (!column_next_first | enable) & open_next;
            default: accepting_next = 1'b0;
        endcase
    end

    assign ready_next = !reset & !keep_beat & accepting_next;

    // The port flop takes the core reset on the same edge as the logic that reads it.
    always_ff @(posedge clk) begin
        cand_ready <= ready_next;
    end

    // column register
    logic rows_clk;
    logic fields_clk;

    always_ff @(posedge clk) begin
        col_valid <= take & !reset;
    end

    irr_clock_gate u_rows_gate (
        .clk(clk),
        .enable(take),
        .test_enable(test_enable),
        .gated_clk(rows_clk)
    );

    irr_clock_gate u_fields_gate (
        .clk(clk),
        .enable(take),
        .test_enable(test_enable),
        .gated_clk(fields_clk)
    );

    always_ff @(posedge rows_clk) begin
        for (int k = 0; k < 3; k++) begin
            col_rows[16 * k +: 16] <= take_fill ? 16'hFFFF : beat[32 * k +: 16];
        end
    end

    always_ff @(posedge fields_clk) begin
        col_index <= column;
        col_first <= column_is_first;
        col_last <= column_is_last;
        for (int k = 0; k < 3; k++) begin
            col_intensity[10 * k +: 10] <= take_fill ? 10'd0 : beat[32 * k + 16 +: 10];
            col_width[6 * k +: 6] <= take_fill ? 6'd0 : beat[32 * k + 26 +: 6];
            col_mask[k] <= !take_fill & beat[108 + k] & (beat[32 * k +: 16] != 16'hFFFF);
        end
    end

    // events
    logic framing_event;
    logic framing_event_delayed;
    logic stall_event;
    logic stall_event_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            framing_event <= 1'b0;
            framing_event_delayed <= 1'b0;
            stall_event <= 1'b0;
            stall_event_delayed <= 1'b0;
        end else begin
            framing_event <= framing_error;
            framing_event_delayed <= framing_event;
            stall_event <= cand_valid & !cand_ready;
            stall_event_delayed <= stall_event;
        end
    end

    assign framing_count = {framing_event & framing_event_delayed, framing_event ^ framing_event_delayed};
    assign stall_count = {stall_event & stall_event_delayed, stall_event ^ stall_event_delayed};

endmodule
