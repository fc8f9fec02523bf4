// 512x32 SRAM on port 0 with byte mask and a capture register; port 1 is held idle

module irr_sram_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [3:0]  write_mask,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;
    logic [31:0] unused_port1_data;
    logic        read_pending;

    // port 1 is unused: deselected, with its clock pin tied low
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(clk),
        .csb0(!enable),
        .web0(!write_enable),
        .wmask0(write_mask),
        .addr0(address),
        .din0(write_data),
        .dout0(macro_read_data),
        .clk1(1'b0),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(unused_port1_data)
    );

    // The macro's read data is gone soon after the next rising edge, so we capture it on that edge and hold it
    // until the next read.
    always_ff @(posedge clk) begin
        read_pending <= enable & !write_enable;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

endmodule
