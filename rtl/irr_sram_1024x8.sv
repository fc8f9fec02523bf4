// 1024x8 SRAM: port 0 writes, port 1 reads into a capture register

module irr_sram_1024x8 (
    input  logic       clk,
    input  logic       write_enable,
    input  logic [9:0] write_address,
    input  logic [7:0] write_data,
    input  logic       read_enable,
    input  logic [9:0] read_address,
    output logic [7:0] read_data
);

    logic [7:0] macro_read_data;
    logic [7:0] unused_port0_data;
    logic       read_pending;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0(clk),
        .csb0(!write_enable),
        .web0(1'b0),
        .wmask0(1'b1),
        .addr0(write_address),
        .din0(write_data),
        .dout0(unused_port0_data),
        .clk1(clk),
        .csb1(!read_enable),
        .addr1(read_address),
        .dout1(macro_read_data)
    );

    // The macro's read data is gone soon after the next rising edge, so we capture it on that edge and hold it
    // until the next read.
    always_ff @(posedge clk) begin
        read_pending <= read_enable;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

endmodule
