// Self-checking top-level testbench of camaqua_irr
module camaqua_irr_tb;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_INT_STATUS = 12'h00C;
  localparam logic [11:0] REG_BAND_B0 = 12'h010;
  localparam logic [11:0] REG_BAND_B1 = 12'h014;
  localparam logic [11:0] REG_BAND_B2 = 12'h018;
  localparam logic [11:0] REG_BAND_H = 12'h01C;
  localparam logic [11:0] REG_WEIGHTS = 12'h020;
  localparam logic [11:0] REG_MIRROR = 12'h024;
  localparam logic [11:0] REG_NORETURN = 12'h028;
  localparam logic [11:0] REG_CNT_PROFILES = 12'h040;
  localparam logic [11:0] REG_CNT_FRAMING = 12'h044;
  localparam logic [11:0] REG_CNT_NORETURN = 12'h048;
  localparam logic [11:0] REG_CNT_STALL = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h49525231;
  localparam logic [31:0] NORETURN_DEFAULT = 32'h00400400;
  localparam logic [31:0] CTRL_ENABLE = 32'h001;
  localparam logic [31:0] CTRL_APPLY = 32'h002;
  localparam logic [31:0] CTRL_CLEAR = 32'h004;
  localparam logic [31:0] CTRL_PROFILE_IRQ = 32'h100;
  localparam logic [31:0] CTRL_FRAMING_IRQ = 32'h200;

  // vector ops and expectation kinds
  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_DRAIN = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;
  localparam logic [7:0] OP_CTRL_RESET = 8'h04;
  localparam logic [7:0] OP_CHECK = 8'h05;
  localparam logic [7:0] OP_POINT_READY = 8'h06;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [7:0] KIND_POINT = 8'h00;
  localparam logic [7:0] KIND_RESET = 8'h01;
  localparam logic [7:0] KIND_END = 8'hFF;

  // The bench also queues points that may come from either of two configurations, the
  // candidate row or no return. The first point of such a profile decides for all of it.
  localparam logic [7:0] KIND_EITHER = 8'h80;

  // Words of an unread memory slot, so that a file without its END is seen.
  localparam logic [7:0] KIND_MISSING = 8'hEE;

  // ports
  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         cand_valid = 1'b0;
  wire          cand_ready;
  logic [111:0] cand_data = '0;
  wire          point_valid;
  logic         point_ready = 1'b1;
  wire  [31:0]  point_data;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  camaqua_irr dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_data(point_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  real period_ns = 12.0;
  longint unsigned edge_count = 0;
  longint unsigned ctrl_edge_count = 0;
  string test_name = "";
  bit failed = 1'b0;
  longint unsigned watchdog_cycles = 150000;

  int core_reset_count = 0;
  int ctrl_reset_count = 0;
  longint unsigned core_assert_edge = 0;
  longint unsigned core_release_edge = 0;
  longint unsigned core_assert_ctrl_edge = 0;
  longint unsigned core_release_ctrl_edge = 0;
  longint unsigned ctrl_assert_edge = 0;
  longint unsigned ctrl_release_edge = 0;
  longint unsigned ctrl_assert_clk_edge = 0;
  longint unsigned ready_fall_edge = 0;
  bit vector_mode = 1'b0;
  int profiles_started = 0;
  bit applied_no_return = 1'b0;
  int item_index = 0;

  // stream statistics
  longint unsigned stall_cycles = 0;
  longint unsigned first_stall_edge = 0;
  longint unsigned stall_at_write = 0;
  longint unsigned profile_start_edges[$];
  longint unsigned last_column_edges[$];

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, edge_count, $time);
    end
    $finish;
    // $finish lets the time step run on, so the caller must not go further.
    wait (1'b0);
  endtask

  // clocks
  // ctrl_clk toggles on every clk rising edge, so its rising edges fall on every other one.
  realtime clk_rise_time = -1.0;
  realtime ctrl_rise_time = -1.0;

  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      edge_count = edge_count + 1;
      if (ctrl_clk) begin
        ctrl_rise_time = $realtime;
        ctrl_edge_count = ctrl_edge_count + 1;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : watchdog
    longint unsigned limit;
    if ($value$plusargs("watchdog=%d", limit))
      watchdog_cycles = limit;
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_cycles)
        fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    end
  end

  `include "irr_tb_points.sv"

  // Every input is driven just after a falling clk edge and every output is sampled a quarter
  // period later, so a handshake seen at the sample happens on the coming rising edge.
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic next_ctrl_cycle();
    @(negedge clk);
    while (ctrl_clk)
      @(negedge clk);
  endtask

  task automatic after_edge();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic after_ctrl_edge();
    @(posedge ctrl_clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // resets
  // Resets are asserted and released an eighth of a period after a clock edge, never
  // between a sample and the edge it judges. Phase 0 follows a rising edge of ctrl_clk,
  // 1 a falling clk edge with ctrl_clk high, 2 a falling edge of ctrl_clk, 3 a falling
  // clk edge with ctrl_clk low.
  task automatic reset_phase(input int phase);
    case (phase % 4)
      0: begin
        @(posedge clk);
        while (!ctrl_clk)
          @(posedge clk);
      end
      1: begin
        @(negedge clk);
        while (!ctrl_clk)
          @(negedge clk);
      end
      2: begin
        @(posedge clk);
        while (ctrl_clk)
          @(posedge clk);
      end
      default: begin
        @(negedge clk);
        while (ctrl_clk)
          @(negedge clk);
      end
    endcase
    #(period_ns / 8.0);
  endtask

  task automatic reset_now(input bit core, input bit control, input int cycles);
    if (core) begin
      rst_n = 1'b0;
      core_assert_edge = edge_count;
      core_assert_ctrl_edge = ctrl_edge_count;
      core_reset_count++;
      profiles_started = 0;
      if (vector_mode)
        drop_to_boundary();
      else
        expect_queue.delete();
    end
    if (control) begin
      ctrl_rst_n = 1'b0;
      ctrl_assert_edge = ctrl_edge_count;
      ctrl_assert_clk_edge = edge_count;
      ctrl_reset_count++;
      applied_no_return = 1'b0;
    end
    #(period_ns * cycles);
    if (core) begin
      rst_n = 1'b1;
      core_release_edge = edge_count;
      core_release_ctrl_edge = ctrl_edge_count;
    end
    if (control) begin
      ctrl_rst_n = 1'b1;
      ctrl_release_edge = ctrl_edge_count;
    end
  endtask

  task automatic pulse_reset(input bit core, input bit control, input int cycles, input int phase);
    reset_phase(phase);
    reset_now(core, control, cycles);
  endtask

  // Port timing around a reset
  // A reset falls between two edges of a port's clock. Its port flops take it on the third edge
  // after the fall, or on the fourth when the fall meets the first edge's setup window, and can rise
  // again on the fifth edge after the release. The functions take the edge counts after the last
  // rising edge.
  localparam int RESET_TAKEN_EDGE = 4;
  localparam int RELEASE_RISE_EDGE = 5;

  // core traffic is ignored from the fall until the earliest rise
  function automatic bit core_quiet();
    return !rst_n || (edge_count < core_release_edge + RELEASE_RISE_EDGE);
  endfunction

  function automatic bit held_low(input bit in_reset, input int resets, input longint unsigned edges,
                                  input longint unsigned asserted, input longint unsigned released);
    if (resets == 0)
      return 1'b0;
    if (in_reset)
      return edges >= asserted + RESET_TAKEN_EDGE;
    return edges < released + RELEASE_RISE_EDGE;
  endfunction

  function automatic string reset_age(input bit in_reset, input longint unsigned edges,
                                     input longint unsigned asserted, input longint unsigned released,
                                     input string port);
    if (in_reset)
      return $sformatf("after edge %0d of its clock since %s fell", edges - asserted, port);
    return $sformatf("after edge %0d of its clock since %s rose", edges - released, port);
  endfunction

  // cand_ready and point_valid
  function automatic bit core_held();
    return held_low(!rst_n, core_reset_count, edge_count, core_assert_edge, core_release_edge);
  endfunction

  // AWREADY, WREADY and ARREADY in a core reset
  function automatic bit core_held_ctrl();
    return held_low(!rst_n, core_reset_count, ctrl_edge_count, core_assert_ctrl_edge, core_release_ctrl_edge);
  endfunction

  // every AXI output and irq in a control reset
  function automatic bit ctrl_held();
    return held_low(!ctrl_rst_n, ctrl_reset_count, ctrl_edge_count, ctrl_assert_edge, ctrl_release_edge);
  endfunction

  `include "irr_tb_memories.sv"
  `include "irr_tb_axi.sv"
  `include "irr_tb_stream.sv"
  `include "irr_tb_runs.sv"

  // port monitor
  // Checks on every core cycle that a port in reset is quiet, and counts stalled beats.
  initial begin : port_monitor
    bit ready_before;
    ready_before = 1'b0;
    forever begin
      next_cycle();
      settle();
      if (ready_before && !cand_ready)
        ready_fall_edge = edge_count;
      ready_before = cand_ready;

      // Before the first core reset the outputs hold whatever state the flops powered up in, which no
      // requirement sets: the gate simulation of the B netlist from random flop values failed here at
      // cycle 1 with rst_n not yet asserted. The check starts with the first reset.
      if (core_held()) begin
        if (cand_ready !== 1'b0)
          fail({"cand_ready is high ", reset_age(!rst_n, edge_count, core_assert_edge, core_release_edge, "rst_n")});
        if (point_valid !== 1'b0)
          fail({"point_valid is high ", reset_age(!rst_n, edge_count, core_assert_edge, core_release_edge, "rst_n")});
      end
      if (!core_quiet() && cand_valid && !cand_ready) begin
        if (stall_cycles == 0)
          first_stall_edge = edge_count + 1;
        stall_cycles++;
      end
      if (cand_valid && cand_ready) begin
        if (cand_data[106] && cand_data[105:96] == 10'd0)
          profile_start_edges.push_back(edge_count + 1);
        if (cand_data[107] && cand_data[105:96] == 10'd1023)
          last_column_edges.push_back(edge_count + 1);
      end
      if (core_held_ctrl() && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("AWREADY %b WREADY %b ARREADY %b %s", s_axi_awready, s_axi_wready, s_axi_arready,
                       reset_age(!rst_n, ctrl_edge_count, core_assert_ctrl_edge, core_release_ctrl_edge, "rst_n")));
      if (ctrl_held() && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                          s_axi_rresp, s_axi_rdata, irq} !== '0)
        fail({"an AXI output or irq is high ",
              reset_age(!ctrl_rst_n, ctrl_edge_count, ctrl_assert_edge, ctrl_release_edge, "ctrl_rst_n")});
    end
  end

  // Handshake outputs change only on a rising edge of their own clock, in reset too, because the
  // logic that reads them is not reset between edges. Power-up values are set at time 0.
  task automatic check_edge(input string name, input realtime rise_time);
    if ($realtime > 0.0 && $realtime != rise_time)
      fail($sformatf("%s changed at %0.3f ns, between rising edges of its clock", name, $realtime));
  endtask

  always @(cand_ready)
    check_edge("cand_ready", clk_rise_time);
  always @(point_valid)
    check_edge("point_valid", clk_rise_time);
  always @(s_axi_awready)
    check_edge("AWREADY", ctrl_rise_time);
  always @(s_axi_wready)
    check_edge("WREADY", ctrl_rise_time);
  always @(s_axi_arready)
    check_edge("ARREADY", ctrl_rise_time);
  always @(s_axi_bvalid or s_axi_bresp)
    check_edge("BVALID or BRESP", ctrl_rise_time);
  always @(s_axi_rvalid or s_axi_rresp or s_axi_rdata)
    check_edge("RVALID, RRESP or RDATA", ctrl_rise_time);
  always @(irq)
    check_edge("irq", ctrl_rise_time);

  // run selection
  initial begin : run
    string name;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    case (test_name)
      "workload":
        run_vectors("workload", 1'b1);
      "vectors": begin
        if (!$value$plusargs("case=%s", name))
          fail("+test=vectors needs +case=NAME");
        test_name = {"vectors ", name};
        run_vectors(name, 1'b0);
      end
      "resets":
        run_resets();
      "reset_sweep":
        run_reset_sweep();
      "reset_phases":
        run_reset_phases();
      "axi":
        run_axi();
      "stalls":
        run_stalls();
      "boundary":
        run_boundary();
      default:
        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
