// Bad input for scripts/scan_shift.sh: eight two-flop chains with three faults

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
  wire chain0_first;
  wire chain0_last;
  wire chain1_first;
  wire chain1_last;
  wire chain2_first;
  wire chain2_last;
  wire chain3_first;
  wire chain3_last;
  wire chain4_first;
  wire chain4_last;
  wire chain5_first;
  wire chain5_last;
  wire chain6_first;
  wire chain6_last;
  wire chain7_first;
  wire chain7_last;
  wire spare;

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
  assign irq = low;

  // the faults: scan_out[2] comes from chain 5, scan_out[6] is tied low, and a flop is left out
  sky130_fd_sc_hd__sdfxtp_1 chain0_0 (.CLK(clk), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_first));
  sky130_fd_sc_hd__sdfxtp_1 chain0_1 (.CLK(clk), .D(low), .SCD(chain0_first), .SCE(scan_en), .Q(chain0_last));
  sky130_fd_sc_hd__sdfxtp_1 chain1_0 (.CLK(clk), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_first));
  sky130_fd_sc_hd__sdfxtp_1 chain1_1 (.CLK(clk), .D(low), .SCD(chain1_first), .SCE(scan_en), .Q(chain1_last));
  sky130_fd_sc_hd__sdfxtp_1 chain2_0 (.CLK(clk), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_first));
  sky130_fd_sc_hd__sdfxtp_1 chain2_1 (.CLK(clk), .D(low), .SCD(chain2_first), .SCE(scan_en), .Q(chain2_last));
  sky130_fd_sc_hd__sdfxtp_1 chain3_0 (.CLK(clk), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_first));
  sky130_fd_sc_hd__sdfxtp_1 chain3_1 (.CLK(clk), .D(low), .SCD(chain3_first), .SCE(scan_en), .Q(chain3_last));
  sky130_fd_sc_hd__sdfxtp_1 chain4_0 (.CLK(clk), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_first));
  sky130_fd_sc_hd__sdfxtp_1 chain4_1 (.CLK(clk), .D(low), .SCD(chain4_first), .SCE(scan_en), .Q(chain4_last));
  sky130_fd_sc_hd__sdfxtp_1 chain5_0 (.CLK(clk), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_first));
  sky130_fd_sc_hd__sdfxtp_1 chain5_1 (.CLK(clk), .D(low), .SCD(chain5_first), .SCE(scan_en), .Q(chain5_last));
  sky130_fd_sc_hd__sdfxtp_1 chain6_0 (.CLK(clk), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_first));
  sky130_fd_sc_hd__sdfxtp_1 chain6_1 (.CLK(clk), .D(low), .SCD(chain6_first), .SCE(scan_en), .Q(chain6_last));
  sky130_fd_sc_hd__sdfxtp_1 chain7_0 (.CLK(ctrl_clk), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_first));
  sky130_fd_sc_hd__sdfxtp_1 chain7_1 (.CLK(ctrl_clk), .D(low), .SCD(chain7_first), .SCE(scan_en), .Q(chain7_last));
  sky130_fd_sc_hd__sdfxtp_1 spare_flop (.CLK(clk), .D(low), .SCD(low), .SCE(scan_en), .Q(spare));

  assign scan_out[0] = chain0_last;
  assign scan_out[1] = chain1_last;
  assign scan_out[2] = chain5_last;
  assign scan_out[3] = chain3_last;
  assign scan_out[4] = chain4_last;
  assign scan_out[5] = chain5_last;
  assign scan_out[6] = low;
  assign scan_out[7] = chain7_last;
endmodule
