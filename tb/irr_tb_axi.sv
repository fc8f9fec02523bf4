// AXI4-Lite master and protocol monitor (included in camaqua_irr_tb)

  // Each channel task drives on ctrl_clk cycles and gives done = 0 when a control reset cut
  // it short, since a master drops its requests while the slave is in reset.
  int axi_limit = 4000;

  task automatic aw_send(input logic [11:0] address, input int delay, output bit done);
    int cycles = 0;
    done = 1'b0;
    repeat (delay)
      next_ctrl_cycle();
    forever begin
      next_ctrl_cycle();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      settle();
      if (!ctrl_rst_n) begin
        s_axi_awvalid = 1'b0;
        return;
      end
      if (s_axi_awready)
        break;
      cycles++;
      if (cycles > axi_limit)
        fail($sformatf("AW to %03h not taken", address));
    end
    after_ctrl_edge();
    s_axi_awvalid = 1'b0;
    done = 1'b1;
  endtask

  task automatic w_send(input logic [31:0] data, input logic [3:0] strobes, input int delay, output bit done);
    int cycles = 0;
    done = 1'b0;
    repeat (delay)
      next_ctrl_cycle();
    forever begin
      next_ctrl_cycle();
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
      settle();
      if (!ctrl_rst_n) begin
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_wready)
        break;
      cycles++;
      if (cycles > axi_limit)
        fail($sformatf("W of %08h not taken", data));
    end
    after_ctrl_edge();
    s_axi_wvalid = 1'b0;
    done = 1'b1;
  endtask

  // BREADY rises once BVALID has been seen on delay cycles.
  task automatic b_take(input int delay, output bit done);
    int cycles = 0;
    int seen = 0;
    done = 1'b0;
    forever begin
      next_ctrl_cycle();
      s_axi_bready = (seen >= delay);
      settle();
      if (!ctrl_rst_n) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready)
        break;
      if (s_axi_bvalid)
        seen++;
      cycles++;
      if (cycles > axi_limit)
        fail("write response not given");
    end
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("BRESP %b", s_axi_bresp));
    after_ctrl_edge();
    s_axi_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic ar_send(input logic [11:0] address, input int delay, output bit done);
    int cycles = 0;
    done = 1'b0;
    repeat (delay)
      next_ctrl_cycle();
    forever begin
      next_ctrl_cycle();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      settle();
      if (!ctrl_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready)
        break;
      cycles++;
      if (cycles > axi_limit)
        fail($sformatf("AR to %03h not taken", address));
    end
    after_ctrl_edge();
    s_axi_arvalid = 1'b0;
    done = 1'b1;
  endtask

  task automatic r_take(input int delay, output logic [31:0] data, output bit done);
    int cycles = 0;
    int seen = 0;
    done = 1'b0;
    data = '0;
    forever begin
      next_ctrl_cycle();
      s_axi_rready = (seen >= delay);
      settle();
      if (!ctrl_rst_n) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid && s_axi_rready)
        break;
      if (s_axi_rvalid)
        seen++;
      cycles++;
      if (cycles > axi_limit)
        fail("read data not given");
    end
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("RRESP %b", s_axi_rresp));
    data = s_axi_rdata;
    after_ctrl_edge();
    s_axi_rready = 1'b0;
    done = 1'b1;
  endtask

  // whole transfers
  task automatic axi_write_try(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int aw_delay, input int w_delay, input int b_delay, output bit done);
    bit aw_done;
    bit w_done;
    bit b_done;
    fork
      aw_send(address, aw_delay, aw_done);
      w_send(data, strobes, w_delay, w_done);
      b_take(b_delay, b_done);
    join
    done = aw_done && w_done && b_done;
  endtask

  task automatic axi_read_try(input logic [11:0] address, input int ar_delay, input int r_delay,
                              output logic [31:0] data, output bit done);
    bit ar_done;
    bit r_done;
    fork
      ar_send(address, ar_delay, ar_done);
      r_take(r_delay, data, r_done);
    join
    done = ar_done && r_done;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    bit done;
    axi_write_try(address, data, strobes, 0, 0, 0, done);
    if (!done)
      fail($sformatf("write of %08h to %03h cut short", data, address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axi_read_try(address, 0, 0, data, done);
    if (!done)
      fail($sformatf("read of %03h cut short", address));
  endtask

  // Writes CTRL with AW and W together, and switches the bank that the bench expects right after
  // the edge that performs the write, before the sample of the next edge.
  longint unsigned control_edge = 0;

  task automatic write_control(input logic [31:0] value, input bit no_return);
    bit aw_done;
    bit w_done;
    bit b_done;
    fork
      aw_send(REG_CTRL, 0, aw_done);
      begin
        w_send(value, 4'hF, 0, w_done);
        if (w_done && value[1])
          applied_no_return = no_return;
        control_edge = w_handshake_clk_edge;
      end
    join
    if (!(aw_done && w_done) || aw_handshake_clk_edge != w_handshake_clk_edge)
      fail($sformatf("the write of %08h to CTRL was not taken on one edge", value));
    b_take(0, b_done);
    if (!b_done)
      fail($sformatf("the write of %08h to CTRL was cut short", value));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("register %03h%s reads %08h, expected %08h", address, what, value, expected));
  endtask

  // protocol monitor
  // Counts the handshakes of each channel. The slave holds one write and one read, so a
  // ready may only be high with nothing held on its channel, and a response only while
  // its request is held. A response stays offered and unchanged until it is taken.
  longint unsigned irq_rise_edge = 0;
  longint unsigned irq_fall_edge = 0;
  longint unsigned w_handshake_edge = 0;
  longint unsigned ar_handshake_edge = 0;
  longint unsigned aw_handshake_clk_edge = 0;
  longint unsigned w_handshake_clk_edge = 0;

  initial begin : axi_monitor
    int aw_count;
    int w_count;
    int b_count;
    int ar_count;
    int r_count;
    bit b_waiting;
    bit r_waiting;
    logic [33:0] r_held;
    bit irq_previous;
    int resets_seen;
    resets_seen = -1;
    forever begin
      next_ctrl_cycle();
      settle();
      if (!ctrl_rst_n || resets_seen != ctrl_reset_count) begin
        resets_seen = ctrl_reset_count;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        irq_previous = 1'b0;
        continue;
      end
      if (b_waiting && s_axi_bvalid !== 1'b1)
        fail("BVALID fell before the response was taken");
      if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("RVALID or read data changed before the read data was taken");
      if (s_axi_awready && aw_count != b_count)
        fail("AWREADY is high while a write is held");
      if (s_axi_wready && w_count != b_count)
        fail("WREADY is high while a write is held");
      if (s_axi_arready && ar_count != r_count)
        fail("ARREADY is high while a read is held");
      if (s_axi_bvalid && (aw_count == b_count || w_count == b_count))
        fail("BVALID without a complete write");
      if (s_axi_rvalid && ar_count == r_count)
        fail("RVALID without a read");
      if (s_axi_bvalid && s_axi_bresp !== 2'b00)
        fail("BRESP is not OKAY");
      if (s_axi_rvalid && s_axi_rresp !== 2'b00)
        fail("RRESP is not OKAY");
      if (s_axi_awvalid && s_axi_awready) begin
        aw_count++;
        aw_handshake_clk_edge = edge_count + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count++;
        w_handshake_edge = ctrl_edge_count + 1;
        w_handshake_clk_edge = edge_count + 1;
        stall_at_write = stall_cycles;
      end
      if (s_axi_bvalid && s_axi_bready)
        b_count++;
      if (s_axi_arvalid && s_axi_arready) begin
        ar_count++;
        ar_handshake_edge = ctrl_edge_count + 1;
      end
      if (s_axi_rvalid && s_axi_rready)
        r_count++;
      b_waiting = s_axi_bvalid && !s_axi_bready;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
      if (irq && !irq_previous)
        irq_rise_edge = ctrl_edge_count;
      if (!irq && irq_previous)
        irq_fall_edge = ctrl_edge_count;
      irq_previous = irq;
    end
  end
