// Output FIFO of 16 points

module irr_egress (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    // from the traceback
    input  logic        push,
    input  logic [31:0] push_point,
    output logic [4:0]  count,

    // point stream
    output logic        point_valid,
    input  logic        point_ready,
    output logic [31:0] point_data,

    // events for the counters, per ctrl_clk period
    output logic [1:0]  profile_count,
    output logic [1:0]  noreturn_count
);

    localparam int DEPTH = 16;

    logic [31:0] entries [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic        pop;
    logic [4:0]  count_next;

    assign pop = point_valid & point_ready;
    assign count_next = count + {4'd0, push} - {4'd0, pop};

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count_next;
        end
    end

    // The port flop takes the core reset on the same edge as the logic that reads it.
    always_ff @(posedge clk) begin
        point_valid <= !reset & (count_next != 5'd0);
    end

    // storage, one clock gate per entry
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        irr_clock_gate u_gate (
            .clk(clk),
            .enable(push & (write_pointer == 4'(i))),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        logic [31:0] value;

        always_ff @(posedge entry_clk) begin
            value <= push_point;
        end

        assign entries[i] = value;
    end

    assign point_data = entries[read_pointer];

    // events
    logic profile_event;
    logic profile_event_delayed;
    logic noreturn_event;
    logic noreturn_event_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            profile_event <= 1'b0;
            profile_event_delayed <= 1'b0;
            noreturn_event <= 1'b0;
            noreturn_event_delayed <= 1'b0;
        end else begin
            profile_event <= pop & point_data[29];
            profile_event_delayed <= profile_event;
            noreturn_event <= pop & (point_data[27:26] == 2'd3);
            noreturn_event_delayed <= noreturn_event;
        end
    end

    assign profile_count = {profile_event & profile_event_delayed, profile_event ^ profile_event_delayed};
    assign noreturn_count = {noreturn_event & noreturn_event_delayed, noreturn_event ^ noreturn_event_delayed};

endmodule
