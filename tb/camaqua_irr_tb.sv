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
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      edge_count = edge_count + 1;
      if (ctrl_clk)
        ctrl_edge_count = ctrl_edge_count + 1;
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
      core_reset_count++;
      profiles_started = 0;
      if (vector_mode)
        drop_to_boundary();
      else
        expect_queue.delete();
    end
    if (control) begin
      ctrl_rst_n = 1'b0;
      ctrl_reset_count++;
      applied_no_return = 1'b0;
    end
    #(period_ns * cycles);
    if (core) begin
      rst_n = 1'b1;
      core_release_edge = edge_count;
    end
    if (control)
      ctrl_rst_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit control, input int cycles, input int phase);
    reset_phase(phase);
    reset_now(core, control, cycles);
  endtask

  // cand_ready and point_valid stay low up to the second clk edge after the release
  function automatic bit core_quiet();
    return !rst_n || (edge_count + 1 <= core_release_edge + 2);
  endfunction

  `include "irr_tb_memories.sv"
  `include "irr_tb_axi.sv"
  `include "irr_tb_stream.sv"
  `include "irr_tb_runs.sv"

  // port monitor
  // Checks on every core cycle that a port in reset is quiet, that the registered control
  // outputs change only on ctrl_clk edges, and counts stalled beats.
  initial begin : port_monitor
    logic [38:0] control_outputs;
    logic [38:0] previous_outputs;
    longint unsigned previous_ctrl_edge;
    int previous_ctrl_resets;
    bit previous_ctrl_in_reset;
    previous_outputs = '0;
    previous_ctrl_edge = 0;
    previous_ctrl_resets = 0;
    previous_ctrl_in_reset = 1'b1;
    forever begin
      next_cycle();
      settle();
      // Before the first core reset the outputs hold whatever state the flops powered up in, which no
      // requirement sets: the gate simulation of the B netlist from random flop values failed here at
      // cycle 1 with rst_n not yet asserted. The check starts with the first reset.
      if (core_quiet() && core_reset_count > 0) begin
        if (cand_ready !== 1'b0)
          fail("cand_ready is high while the core is in reset");
        if (point_valid !== 1'b0)
          fail("point_valid is high while the core is in reset");
      end
      else if (cand_valid && !cand_ready) begin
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
      if (!rst_n && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("AWREADY %b WREADY %b ARREADY %b while the core is in reset",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      control_outputs = {irq, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
      if (!ctrl_rst_n) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, control_outputs} !== '0)
          fail("an AXI output or irq is high during a control reset");
      end
      else if (!previous_ctrl_in_reset && previous_ctrl_resets == ctrl_reset_count &&
               previous_ctrl_edge == ctrl_edge_count && control_outputs !== previous_outputs)
        fail("irq, B or R outputs changed between ctrl_clk edges");
      previous_outputs = control_outputs;
      previous_ctrl_edge = ctrl_edge_count;
      previous_ctrl_resets = ctrl_reset_count;
      previous_ctrl_in_reset = !ctrl_rst_n;
    end
  end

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
      default:
        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
