// Write side of the row and survivor SRAMs; odd profiles use descending addresses

module irr_survivor_store (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    // profile parity, stable from column 0 until the last decision
    input  logic        profile_odd,

    // column stream
    input  logic        col_valid,
    input  logic [9:0]  col_index,
    input  logic [47:0] col_rows,

    // trellis decisions
    input  logic        decision_valid,
    input  logic [9:0]  decision_index,
    input  logic [7:0]  decision_survivor,

    // SRAM write ports
    output logic        row_write_enable,
    output logic [9:0]  row_write_address,
    output logic [47:0] row_write_data,
    output logic        survivor_write_enable,
    output logic [9:0]  survivor_write_address,
    output logic [7:0]  survivor_write_data
);

    logic row_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            row_write_enable <= 1'b0;
            survivor_write_enable <= 1'b0;
        end else begin
            row_write_enable <= col_valid;
            survivor_write_enable <= decision_valid;
        end
    end

    // row write
    irr_clock_gate u_row_gate (
        .clk(clk),
        .enable(col_valid),
        .test_enable(test_enable),
        .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_write_address <= col_index ^ {10{profile_odd}};
        row_write_data <= col_rows;
    end

    // survivor write
    always_ff @(posedge clk) begin
        survivor_write_address <= decision_index ^ {10{profile_odd}};
        survivor_write_data <= decision_survivor;
    end

endmodule
