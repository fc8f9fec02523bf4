// Bad input for scripts/fourstate_reset.sh: a netlist whose irq flop has no reset, so irq stays unknown

module camaqua_irr(clk, ctrl_clk, rst_n, ctrl_rst_n, cand_valid, cand_ready, cand_data, point_valid, point_ready,
  point_data, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb,
  s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready,
  s_axi_rdata, s_axi_rresp, irq, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input ctrl_clk;
  input rst_n;
  input ctrl_rst_n;
  input cand_valid;
  output cand_ready;
  input [111:0] cand_data;
  output point_valid;
  input point_ready;
  output [31:0] point_data;
  input s_axi_awvalid;
  output s_axi_awready;
  input [11:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [11:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output irq;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire irq_next;

  sky130_fd_sc_hd__conb_1 tie (.LO(low));

  assign cand_ready = low;
  assign point_valid = low;
  assign point_data = {32{low}};
  assign s_axi_awready = low;
  assign s_axi_wready = low;
  assign s_axi_bvalid = low;
  assign s_axi_bresp = {2{low}};
  assign s_axi_arready = low;
  assign s_axi_rvalid = low;
  assign s_axi_rdata = {32{low}};
  assign s_axi_rresp = {2{low}};
  assign scan_out = {8{low}};

  // the fault: a plain flop that only ever loads its own inverse
  sky130_fd_sc_hd__inv_1 irq_invert (.A(irq), .Y(irq_next));
  sky130_fd_sc_hd__dfxtp_1 irq_flop (.CLK(ctrl_clk), .D(irq_next), .Q(irq));
endmodule
