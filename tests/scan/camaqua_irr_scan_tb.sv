// Scan shift flush of camaqua_irr: finds each chain's length with a marker, then checks a pattern through it
`timescale 1ns / 1ps

module camaqua_irr_scan_tb;

  localparam int CHAINS = 8;

  // shift mode: one 40 ns tester clock on both clock ports, resets inactive
  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         cand_valid = 1'b0;
  logic [111:0] cand_data = '0;
  logic         point_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b1;
  wire          cand_ready;
  wire          point_valid;
  wire  [31:0]  point_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;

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

  initial begin
    forever begin
      #20;
      clk = ~clk;
      ctrl_clk = clk;
    end
  end

  // One shift: scan_in changes between the edges, and scan_out is read at the edge before the flops move.
  task automatic shift(input logic [7:0] value, output logic [7:0] sampled);
    @(negedge clk);
    scan_in = value;
    @(posedge clk);
    sampled = scan_out;
  endtask

  int          limit;
  int          lengths [CHAINS];
  logic [7:0]  polarity;
  logic [7:0]  sampled;
  logic [7:0]  pattern [];
  logic [7:0]  word;
  int          longest;
  int          found;
  int          mismatches [CHAINS];
  int          total_mismatches;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      $display("SCAN ERROR no +limit");
      $finish;
    end

    // flush with zeros, longer than any chain can be
    repeat (limit) shift(8'h00, sampled);
    polarity = scan_out;
    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = -1;
      if (polarity[i] !== 1'b0 && polarity[i] !== 1'b1)
        $display("NOTE scan_out[%0d] is %b after %0d zero shifts", i, polarity[i], limit);
    end

    // A one-cycle marker on every chain gives each length. A chain that inverts shows 1 after the zeros.
    shift(8'hFF, sampled);
    found = 0;
    for (int step = 0; step <= limit && found < CHAINS; step++) begin
      if (step > 0)
        shift(8'h00, sampled);
      for (int i = 0; i < CHAINS; i++)
        if (lengths[i] < 0 && (polarity[i] === 1'b0 || polarity[i] === 1'b1) && sampled[i] === !polarity[i]) begin
          lengths[i] = step;
          found++;
        end
    end

    // random pattern, each chain checked against its own input after its own length
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (lengths[i] > longest)
        longest = lengths[i];
    pattern = new[2 * longest + 64];
    foreach (pattern[t])
      pattern[t] = 8'($urandom);
    for (int step = 0; step < pattern.size() + longest; step++) begin
      shift(step < pattern.size() ? pattern[step] : 8'h00, sampled);
      for (int i = 0; i < CHAINS; i++)
        if (lengths[i] > 0 && step >= lengths[i] && step - lengths[i] < pattern.size()) begin
          word = pattern[step - lengths[i]];
          if (sampled[i] !== (word[i] ^ polarity[i])) begin
            if (mismatches[i] < 5)
              $display("MISMATCH scan_out[%0d] bit %0d: %b, expected %b", i, step - lengths[i], sampled[i],
                       word[i] ^ polarity[i]);
            mismatches[i]++;
          end
        end
    end

    total_mismatches = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("FIGURE scan_chain_%0d_length %0d", i, lengths[i]);
      $display("FIGURE scan_chain_%0d_inverting %0d", i, polarity[i] === 1'b1);
      total_mismatches += mismatches[i];
    end
    $display("FIGURE scan_pattern_bits %0d", pattern.size());
    $display("FIGURE scan_mismatches %0d", total_mismatches);
    $display("SCAN DONE");
    $finish;
  end

endmodule
