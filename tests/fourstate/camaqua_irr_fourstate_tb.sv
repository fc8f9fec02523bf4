// Four-state reset check of camaqua_irr: no control output unknown after reset, all low in reset once taken
`timescale 1ns / 1ps

module camaqua_irr_fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 4;
  localparam int RESET_TAKEN_EDGE = 4;
  localparam int RELEASE_RISE_EDGE = 5;
  localparam int HANDSHAKE_CYCLES = 64;
  localparam int TRACEBACK_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_INT_STATUS = 12'h00C;

  // every input has a known value from time 0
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
  logic         s_axi_bready = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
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

  // clocks
  // Both toggle from one process, so ctrl_clk rises on every other clk rising edge in the same time step.
  initial begin
    #6;
    forever begin
      clk = ~clk;
      if (clk)
        ctrl_clk = ~ctrl_clk;
      #6;
    end
  end

  // control outputs
  wire [7:0] control = {cand_ready, point_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                        s_axi_rvalid, irq};
  string control_names [8] = '{"cand_ready", "point_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                               "s_axi_arready", "s_axi_rvalid", "irq"};
  bit on_core_clock [8] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  logic in_reset = 1'b0;
  int   edges_since_release = -1;
  int   edges_known = 0;
  int   edges_in_reset = 0;
  int   unknown = 0;
  int   reset_nonzero = 0;
  int   timeouts = 0;
  int   points = 0;
  int   reports = 0;
  int   resets = 0;

  // Values are read at the edge, before any flop updates, as the design's own flops see them.
  always @(posedge clk) begin
    if (in_reset)
      edges_in_reset++;
    else if (edges_since_release >= 0) begin
      edges_since_release++;
      if (edges_since_release >= SETTLE_EDGES) begin
        edges_known++;
        for (int i = 0; i < 8; i++)
          if (control[7 - i] !== 1'b0 && control[7 - i] !== 1'b1) begin
            unknown++;
            if (reports++ < REPORT_LIMIT)
              $display("UNKNOWN %0t %s = %b, %0d edges after release", $time, control_names[i],
                       control[7 - i], edges_since_release);
          end
      end
    end
    if (point_valid === 1'b1 && point_ready === 1'b1)
      points++;
  end

  // The resets fall between edges. An output takes its reset on the third edge of its own clock
  // after the fall, or the fourth when the fall meets the first edge's setup window, and can rise
  // again on the fifth edge after the release. Each output must be 0 in the cycles between, read
  // in mid-cycle after its last edge.
  int clk_edges = 0;
  int ctrl_edges = 0;
  int clk_fall = 0;
  int ctrl_fall = 0;
  int clk_release = 0;
  int ctrl_release = 0;
  bit quiet_seen [2][8];

  always @(posedge clk)
    clk_edges++;

  always @(posedge ctrl_clk)
    ctrl_edges++;

  function automatic bit quiet_window(input int i);
    int edges;
    int fall;
    int rise;
    edges = on_core_clock[i] ? clk_edges : ctrl_edges;
    fall = on_core_clock[i] ? clk_fall : ctrl_fall;
    rise = on_core_clock[i] ? clk_release : ctrl_release;
    return resets > 0 && edges >= fall + RESET_TAKEN_EDGE && (in_reset || edges < rise + RELEASE_RISE_EDGE);
  endfunction

  always @(negedge clk)
    for (int i = 0; i < 8; i++)
      if (quiet_window(i)) begin
        quiet_seen[resets - 1][i] = 1'b1;
        if (control[7 - i] !== 1'b0) begin
          reset_nonzero++;
          if (reports++ < REPORT_LIMIT)
            $display("RESET %0t %s = %b, %0d edges of its clock after the reset fell", $time, control_names[i],
                     control[7 - i], on_core_clock[i] ? clk_edges - clk_fall : ctrl_edges - ctrl_fall);
        end
      end

  function automatic int quiet_outputs();
    int count;
    count = 0;
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 8; i++)
        count += quiet_seen[r][i];
    return count;
  endfunction

  // Both resets are asserted and released between clk edges, for exactly the minimum length.
  task automatic pulse_resets();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    in_reset = 1'b1;
    resets++;
    clk_fall = clk_edges;
    ctrl_fall = ctrl_edges;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    in_reset = 1'b0;
    clk_release = clk_edges;
    ctrl_release = ctrl_edges;
    edges_since_release = 0;
  endtask

  function automatic logic axi_output(input string name);
    case (name)
      "AWREADY": return s_axi_awready;
      "WREADY": return s_axi_wready;
      "BVALID": return s_axi_bvalid;
      "ARREADY": return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  // A handshake counts on a ctrl_clk edge where the output is exactly 1.
  task automatic wait_for(input string name);
    int cycles;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (axi_output(name) !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    if (axi_output(name) !== 1'b1) begin
      timeouts++;
      $display("TIMEOUT %0t waiting for %s", $time, name);
    end
  endtask

  // AXI4-Lite master, driven between the edges
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    fork
      begin
        wait_for("AWREADY");
        @(negedge clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        wait_for("WREADY");
        @(negedge clk);
        s_axi_wvalid = 1'b0;
      end
    join
    wait_for("BVALID");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_for("ARREADY");
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    wait_for("RVALID");
    data = s_axi_rdata;
  endtask

  // candidate stream
  function automatic logic [111:0] beat(input int column, input logic start, input logic last);
    logic [111:0] word;
    word = '0;
    for (int k = 0; k < 3; k++) begin
      word[32 * k +: 16] = 16'(16'h2000 + 64 * k + 3 * column);
      word[32 * k + 16 +: 10] = 10'(200 + 100 * k);
      word[32 * k + 26 +: 6] = 6'(4 + k);
    end
    word[105:96] = 10'(column);
    word[106] = start;
    word[107] = last;
    word[110:108] = 3'b111;
    return word;
  endfunction

  task automatic send_beat(input int column, input logic start);
    int cycles;
    @(negedge clk);
    cand_data = beat(column, start, 1'b0);
    cand_valid = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (cand_ready !== 1'b1 && cycles < HANDSHAKE_CYCLES);
    if (cand_ready !== 1'b1) begin
      timeouts++;
      $display("TIMEOUT %0t waiting for cand_ready at column %0d", $time, column);
    end
    @(negedge clk);
    cand_valid = 1'b0;
  endtask

  logic [31:0] read_data;
  int cycles;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    pulse_resets();
    repeat (16) @(posedge clk);

    axi_read(REG_ID, read_data);
    $display("ID 0x%08h", read_data);
    axi_write(REG_CTRL, 32'h301);

    // A profile cut short by a framing error is filled to column 1023, then traced back.
    send_beat(0, 1'b1);
    for (int column = 1; column < 4; column++)
      send_beat(column, 1'b0);
    send_beat(7, 1'b0);
    cycles = 0;
    while (points < 1024 && cycles < TRACEBACK_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (points < 1024) begin
      timeouts++;
      $display("TIMEOUT %0t with %0d of 1024 points", $time, points);
    end
    repeat (32) @(posedge clk);
    axi_read(REG_INT_STATUS, read_data);
    $display("INT_STATUS 0x%08h irq %b", read_data, irq);
    axi_write(REG_INT_STATUS, 32'h3);

    // both resets again, in mid-profile
    fork
      begin : streaming
        send_beat(0, 1'b1);
        for (int column = 1; column < 64; column++)
          send_beat(column, 1'b0);
      end
      begin
        repeat (24) @(posedge clk);
        pulse_resets();
        disable streaming;
      end
    join
    @(negedge clk);
    cand_valid = 1'b0;
    repeat (32) @(posedge clk);
    axi_read(REG_CTRL, read_data);
    $display("CTRL 0x%08h after reset", read_data);
    repeat (16) @(posedge clk);

    $display("FIGURE fourstate_edges_checked %0d", edges_known);
    $display("FIGURE fourstate_reset_edges %0d", edges_in_reset);
    $display("FIGURE fourstate_unknown %0d", unknown);
    $display("FIGURE fourstate_quiet_outputs %0d", quiet_outputs());
    $display("FIGURE fourstate_reset_nonzero %0d", reset_nonzero);
    $display("FIGURE fourstate_timeouts %0d", timeouts);
    $display("FIGURE fourstate_points %0d", points);
    $display("FOURSTATE DONE");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("FOURSTATE WATCHDOG at %0t", $time);
    $finish;
  end

endmodule
