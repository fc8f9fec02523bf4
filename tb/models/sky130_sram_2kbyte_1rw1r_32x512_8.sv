// Behavioural model of the 512x32 dual-port SRAM macro for simulation
`ifndef IRR_SRAM_TRACE
`define IRR_SRAM_TRACE
// Accesses of every SRAM model, for the testbench's schedule checks. Both model files carry this
// package, so that either can be compiled first.
package irr_sram_trace;
  localparam int SLOTS = 16;
  int macros = 0;
  string names [SLOTS];
  int words [SLOTS];
  longint unsigned reads [SLOTS];
  longint unsigned writes [SLOTS];
  int read_address [SLOTS];
  int write_address [SLOTS];
  logic [3:0] write_mask [SLOTS];

  function automatic int join_trace(input string name, input int size);
    int slot = macros;
    if (slot < SLOTS) begin
      names[slot] = name;
      words[slot] = size;
      macros++;
    end
    return slot;
  endfunction

  function automatic void note_read(input int slot, input int address);
    if (slot < SLOTS) begin
      reads[slot] = reads[slot] + 1;
      read_address[slot] = address;
    end
  endfunction

  function automatic void note_write(input int slot, input int address, input logic [3:0] mask);
    if (slot < SLOTS) begin
      writes[slot] = writes[slot] + 1;
      write_address[slot] = address;
      write_mask[slot] = mask;
    end
  endfunction
endpackage
`endif

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [3:0] wmask0,
  input  logic [8:0] addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [8:0] addr1,
  output logic [31:0] dout1
);

  import irr_sram_trace::*;

  logic [31:0] memory [0:511];

  // The read ports hold no value between the edges. We drive changing garbage there
  // instead of X, so that a two-state simulator also shows a read captured at the wrong time.
  logic [31:0] noise = 32'h2545f491;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    if (noise == 32'h0)
      noise = 32'h2545f491;
    return noise;
  endfunction

  // input registers
  logic       select0;
  logic       write0;
  logic [3:0] mask0;
  logic [8:0] address0;
  logic [31:0] data0;
  time        sampled0 = 0;
  logic       select1;
  logic [8:0] address1;
  time        sampled1 = 1;
  int         edges = 0;
  int         trace_slot;

  initial
    trace_slot = join_trace($sformatf("%m"), 512);

  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    sampled0 = $time;
    if (select0 && write0)
      note_write(trace_slot, int'(address0), wmask0);
    if (select0 && !write0)
      note_read(trace_slot, int'(address0));
    if (edges < 64)
      edges = edges + 1;
    dout0 <= #1 next_noise();
  end

  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    sampled1 = $time;
    if (select1)
      note_read(trace_slot, int'(address1));
    dout1 <= #1 next_noise();
  end

  // write and read on port 0
  always @(negedge clk0) begin
    if (select0 && write0)
      for (int lane = 0; lane < 4; lane++)
        if (mask0[lane])
          memory[address0][8*lane +: 8] = data0[8*lane +: 8];
    if (select0 && !write0)
      dout0 <= #3 memory[address0];
  end

  // read on port 1
  // A write and a read of one address in one cycle are undefined in the macro. We flag it
  // once the design has had 64 edges to leave its random start, and return garbage.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && sampled0 == sampled1 && address0 == address1) begin
        if (edges >= 64)
          $error("%m: address %0d read and written in one cycle", address1);
        dout1 <= #3 next_noise();
      end
      else begin
        dout1 <= #3 memory[address1];
      end
    end
  end

endmodule
