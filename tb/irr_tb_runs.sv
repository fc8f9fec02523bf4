// Directed runs: resets, reset sweep and register file (included in camaqua_irr_tb)

  task automatic check_defaults(input string when);
    check_register(REG_ID, ID_VALUE, when);
    check_register(REG_CTRL, 32'h0, when);
    check_register(REG_STATUS, 32'h0, when);
    check_register(REG_INT_STATUS, 32'h0, when);
    check_register(REG_BAND_B0, 32'h8000, when);
    check_register(REG_BAND_B1, 32'h0, when);
    check_register(REG_BAND_B2, 32'h0, when);
    check_register(REG_BAND_H, 32'hFFFF, when);
    check_register(REG_WEIGHTS, 32'h1111111, when);
    check_register(REG_MIRROR, 32'h00800040, when);
    check_register(REG_NORETURN, NORETURN_DEFAULT, when);
  endtask

  task automatic check_counters(input logic [31:0] profiles, input logic [31:0] framing,
                                input logic [31:0] no_return, input string when);
    check_register(REG_CNT_PROFILES, profiles, when);
    check_register(REG_CNT_FRAMING, framing, when);
    check_register(REG_CNT_NORETURN, no_return, when);
  endtask

  // resets in mid-traffic
  // Ten directed profiles run while each reset hits one of them. The comments give the
  // configuration each profile must show in its points.
  bit resume_stream = 1'b0;

  task automatic resets_control();
    logic [31:0] value;
    bit done;
    bit aw_done;
    bit w_done;
    bit ar_done;

    // first cycle after the reset from a random start
    fork
      axi_write(REG_CTRL, CTRL_ENABLE);
      check_register(REG_ID, ID_VALUE, " in the first cycle after reset");
    join
    axi_write(REG_NORETURN, 32'h0);

    // apply in mid-profile 1, so profile 2 has no return in every column
    wait (stream_id == 1 && stream_column >= 200);
    axi_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    applied_no_return = 1'b1;

    // core reset in profile 2 with a write response and read data held
    wait (stream_id == 2 && stream_column >= 400);
    fork
      aw_send(REG_BAND_B1, 0, aw_done);
      w_send(32'h1234, 4'hF, 0, w_done);
    join
    ar_send(REG_BAND_B1, 0, ar_done);
    next_ctrl_cycle();
    settle();
    if (!(s_axi_bvalid && s_axi_rvalid))
      fail("write response or read data not offered before the core reset");
    fork
      pulse_reset(1'b1, 1'b0, 8, 1);
      begin
        wait (!rst_n);
        repeat (2)
          next_ctrl_cycle();
        fork
          b_take(0, done);
          r_take(0, value, done);
        join
        if (rst_n)
          fail("the held responses were not taken during the core reset");
        if (value !== 32'h1234)
          fail($sformatf("read data held across a core reset is %08h", value));
      end
    join

    // first cycle after the core reset
    fork
      axi_write(REG_BAND_B2, 32'h5678);
      check_register(REG_BAND_B1, 32'h1234, " in the first cycle after a core reset");
    join
    check_register(REG_BAND_B2, 32'h5678, " after a core reset");

    // profiles 3 and 4 still use the applied bank: no return
    wait (stream_id == 3 && stream_column >= 300);
    axi_write(REG_CTRL, CTRL_ENABLE | CTRL_PROFILE_IRQ | CTRL_FRAMING_IRQ);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq is low with a profile done and its interrupt enabled");

    // control reset in profile 4, which finishes with its own copy
    wait (stream_id == 4 && stream_column >= 500);
    pulse_reset(1'b0, 1'b1, 8, 2);
    fork
      axi_write(REG_BAND_B1, 32'hBEEF);
      check_register(REG_ID, ID_VALUE, " in the first cycle after a control reset");
    join
    check_register(REG_BAND_B1, 32'hBEEF, " after a control reset");
    axi_write(REG_BAND_B1, 32'h0);
    check_defaults(" after a control reset");
    if (irq !== 1'b0)
      fail("irq is high after a control reset");

    // disabled by the control reset: profile 5 waits at the boundary until enabled
    wait (stream_id == 4 && stream_column == 1023 && stream_waiting);
    wait_cycles(100);
    if (stream_id != 4 || !stream_waiting)
      fail("a profile started while the block was disabled");
    axi_write(REG_CTRL, CTRL_ENABLE);

    // both resets in profile 5; profile 6 starts again from sequence 0 with the default bank
    wait (stream_id == 5 && stream_column >= 600);
    pulse_reset(1'b1, 1'b1, 8, 3);
    fork
      axi_write(REG_CTRL, CTRL_ENABLE);
      check_register(REG_ID, ID_VALUE, " in the first cycle after both resets");
    join

    // core reset in the traceback of profile 7; profile 8 is offered in the first cycle after it
    wait (stream_id == 7 && stream_column == 1023);
    wait (expect_queue.size() <= 1000);
    pulse_reset(1'b1, 1'b0, 8, 0);
    resume_stream = 1'b1;
    fork
      check_register(REG_CTRL, CTRL_ENABLE, " in the first cycle after a core reset");
      axi_write(REG_BAND_B2, 32'h9ABC);
    join
  endtask

  task automatic run_resets();
    pulse_reset(1'b1, 1'b1, 8, 0);
    fork
      begin : stream
        bit intact;
        for (int id = 0; id < 10; id++) begin
          if (id == 8)
            wait (resume_stream);
          stream_profile(id, (id == 0 || id == 8) ? 0 : 24, intact);
          if (intact != !(id == 2 || id == 5))
            fail($sformatf("profile %0d was %s a reset", id, intact ? "not cut by" : "cut by"));
        end
      end
      resets_control();
    join
    wait_drained(4000);
    wait_cycles(40);

    // profiles 6, 8 and 9 were sent whole since both resets; profile 7 was cut
    check_counters(32'd3, 32'd0, 32'd0, " after the resets");
    check_register(REG_INT_STATUS, 32'h1, " after the resets");
    if (irq !== 1'b0)
      fail("irq is high with its enables cleared");
  endtask

  // reset sweep
  // A reset of each kind at every half clk period of a register write and read, so in both
  // phases of ctrl_clk and on every cycle of the transfer, with profiles streaming.
  bit sweep_done = 1'b0;

  task automatic sweep_step(input int kind, input int offset);
    bit core = (kind != 1);
    bit control = (kind != 0);
    logic [31:0] value = 32'h1000 + 32'(kind * 256 + offset);
    logic [31:0] read_value = '0;
    bit write_done = 1'b0;
    bit read_done = 1'b0;
    after_ctrl_edge();
    fork
      begin
        axi_write_try(REG_BAND_B1, value, 4'hF, 0, offset % 2, 1, write_done);
        if (write_done)
          axi_read_try(REG_BAND_B1, 0, 0, read_value, read_done);
      end
      begin
        #(offset * period_ns / 2.0);
        reset_now(core, control, 8);
      end
    join
    if (control) begin
      fork
        axi_write(REG_CTRL, CTRL_ENABLE);
        check_register(REG_ID, ID_VALUE, " in the first cycle after a control reset");
      join
      check_register(REG_BAND_B1, 32'h0, $sformatf(" after a control reset at offset %0d", offset));
    end
    else begin
      fork
        axi_write(REG_BAND_B2, value);
        check_register(REG_BAND_B1, value, $sformatf(" after a core reset at offset %0d", offset));
      join
      if (!(write_done && read_done))
        fail($sformatf("a transfer was cut by a core reset at offset %0d", offset));
      if (read_value !== value)
        fail($sformatf("read across a core reset at offset %0d gives %08h", offset, read_value));
      check_register(REG_BAND_B2, value);
    end
    wait_cycles(4);
  endtask

  // A control reset from 12 cycles before to 2 cycles after the edge that copies the applied
  // bank into a profile's shadow copy. The profile shows either bank in every column, never a mix, and the applied one
  // when the reset comes after that edge.
  task automatic bank_step(input int id, input int offset);
    bit intact;
    longint unsigned planned;
    bit strict = (offset >= 0);
    axi_write(REG_NORETURN, 32'h0);
    axi_write(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    applied_no_return = 1'b1;
    do begin
      next_cycle();
      settle();
    end while (!cand_ready);
    after_ctrl_edge();
    planned = edge_count + 16;
    fork
      begin
        idle_stream(15);
        stream_profile(id, 0, intact, !strict);
        if (!intact)
          fail("a profile of the bank sweep was cut");
        if (strict && start_edge != planned)
          fail($sformatf("profile start at cycle %0d, planned %0d", start_edge, planned));
      end
      begin
        #(16.0 * period_ns + offset * period_ns / 2.0);
        reset_now(1'b0, 1'b1, 8);
        axi_write(REG_CTRL, CTRL_ENABLE);
      end
    join
  endtask

  task automatic run_reset_sweep();
    pulse_reset(1'b1, 1'b1, 8, 1);
    axi_write(REG_CTRL, CTRL_ENABLE);
    fork
      begin : stream
        bit intact;
        int id = 100;
        while (!sweep_done) begin
          stream_profile(id, 24, intact);
          id++;
        end
        repeat (2) begin
          stream_profile(id, 24, intact);
          if (!intact)
            fail("a profile after the sweep was cut");
          id++;
        end
      end
      begin : sweep
        for (int kind = 0; kind < 3; kind++)
          for (int offset = 0; offset < 24; offset++)
            sweep_step(kind, offset);
        sweep_done = 1'b1;
      end
    join
    wait_drained(4000);
    for (int offset = -24; offset <= 4; offset++)
      bank_step(240 + offset, offset);
    wait_drained(4000);
    $display("bank sweep: %0d profiles on the applied bank, %0d on the default one", either_old, either_new);
  endtask

  // register file
  task automatic check_writable(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset);
    axi_write(address, 32'hFFFFFFFF);
    check_register(address, mask, " after writing ones");
    axi_write(address, 32'h0);
    check_register(address, 32'h0, " after writing zeros");
    axi_write(address, reset);
  endtask

  // Clears the profile bit with a write whose data lands on a chosen ctrl_clk edge near the
  // event that sets it. irq shows the edge that set the bit, one cycle later.
  int race_hits = 0;

  task automatic w1c_trial(input int id, input int lag);
    bit intact;
    bit done;
    int cycles = 0;
    logic [31:0] status;
    longint unsigned target;
    longint unsigned event_edge;
    stream_profile(id, 24, intact);
    do begin
      next_cycle();
      settle();
      cycles++;
      if (cycles > 4000)
        fail("the last point of a profile never came");
    end while (!(point_valid && point_data[29] && !point_ready));
    axi_write(REG_INT_STATUS, 32'h1);
    check_register(REG_INT_STATUS, 32'h0, " after clearing it");
    repeat (2)
      next_ctrl_cycle();
    if (irq !== 1'b0)
      fail("irq stays high after the interrupt was cleared");
    aw_send(REG_INT_STATUS, 0, done);
    after_ctrl_edge();
    release_last_point = 1'b1;
    irq_rise_edge = 0;
    irq_fall_edge = 0;
    target = ctrl_edge_count + 1 + longint'(lag);
    forever begin
      next_ctrl_cycle();
      if (ctrl_edge_count + 1 >= target)
        break;
    end
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    settle();
    if (!s_axi_wready || ctrl_edge_count + 1 != target)
      fail("the interrupt clear was not placed");
    after_ctrl_edge();
    s_axi_wvalid = 1'b0;
    b_take(0, done);
    repeat (12)
      next_ctrl_cycle();
    axi_read(REG_INT_STATUS, status);
    if (irq_rise_edge == 0)
      fail("a sent last point never set INT_STATUS[0], irq did not rise");
    event_edge = irq_rise_edge - 1;
    if (target <= event_edge) begin
      if (status[0] !== 1'b1 || irq !== 1'b1 || irq_fall_edge != 0)
        fail($sformatf("clear on edge %0d, bit set on edge %0d: the bit must stay set (INT_STATUS %08h)",
                       target, event_edge, status));
      if (target == event_edge)
        race_hits++;
    end
    else if (status[0] !== 1'b0 || irq_fall_edge != target + 1)
      fail($sformatf("clear on edge %0d, bit set on edge %0d: INT_STATUS %08h, irq fell on edge %0d",
                     target, event_edge, status, irq_fall_edge));
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] count;
    longint unsigned base;
    bit intact;
    bit done;
    logic [11:0] unmapped [12] = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h054, 12'h080,
                                   12'h100, 12'h400, 12'h800, 12'hFFC};
    pulse_reset(1'b1, 1'b1, 8, 2);
    wait_cycles(8);

    // identification and reset values
    check_defaults(" after reset");
    check_counters(32'd0, 32'd0, 32'd0, " after reset");
    check_register(REG_CNT_STALL, 32'h0, " after reset");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      check_register(unmapped[i], 32'h0, " (unmapped)");
      axi_write(unmapped[i], 32'hFFFFFFFF);
      check_register(unmapped[i], 32'h0, " (unmapped) after a write");
    end
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFFFFFF);
    check_defaults(" after writes to unmapped and read-only addresses");
    for (int low = 1; low < 4; low++)
      check_register(REG_ID | 12'(low), ID_VALUE, " with low address bits set");
    axi_write(REG_BAND_B0 | 12'h3, 32'h1234);
    check_register(REG_BAND_B0, 32'h1234, " written with low address bits set");
    axi_write(REG_BAND_B0, 32'h8000);

    // writable bits
    check_writable(REG_BAND_B0, 32'h0000FFFF, 32'h8000);
    check_writable(REG_BAND_B1, 32'h0000FFFF, 32'h0);
    check_writable(REG_BAND_B2, 32'h0000FFFF, 32'h0);
    check_writable(REG_BAND_H, 32'h0000FFFF, 32'hFFFF);
    check_writable(REG_WEIGHTS, 32'h0FFFFFFF, 32'h1111111);
    check_writable(REG_MIRROR, 32'hFFFF00FF, 32'h00800040);
    check_writable(REG_NORETURN, 32'h00FF7FFF, NORETURN_DEFAULT);
    check_writable(REG_CNT_PROFILES, 32'hFFFFFFFF, 32'h0);
    check_writable(REG_CNT_FRAMING, 32'hFFFFFFFF, 32'h0);
    check_writable(REG_CNT_NORETURN, 32'hFFFFFFFF, 32'h0);
    check_writable(REG_CNT_STALL, 32'hFFFFFFFF, 32'h0);
    axi_write(REG_INT_STATUS, 32'hFFFFFFFF);
    check_register(REG_INT_STATUS, 32'h0, " after a clear with nothing set");

    // CTRL: apply and history clear read 0; the clear stays pending until a profile start
    axi_write(REG_CTRL, 32'hFFFFFFFF);
    check_register(REG_CTRL, 32'h301, " after writing ones");
    check_register(REG_STATUS, 32'h2, " with a history clear requested");
    axi_write(REG_CTRL, 32'h0);
    check_register(REG_STATUS, 32'h2, " with a history clear still pending");

    // byte strobes
    axi_write(REG_BAND_B1, 32'h0000ABCD);
    axi_write(REG_BAND_B1, 32'h12345678, 4'b0010);
    check_register(REG_BAND_B1, 32'h000056CD, " after a one-byte write");
    axi_write(REG_WEIGHTS, 32'hFFFFFFFF, 4'b1000);
    check_register(REG_WEIGHTS, 32'h0F111111, " after a one-byte write");
    axi_write(REG_MIRROR, 32'hA5A5A5A5, 4'b0101);
    check_register(REG_MIRROR, 32'h00A500A5, " after a two-byte write");
    axi_write(REG_CNT_STALL, 32'hA5A5A5A5, 4'b1001);
    check_register(REG_CNT_STALL, 32'hA50000A5, " after a two-byte write");
    axi_write(REG_BAND_B0, 32'hFFFFFFFF, 4'b0000);
    check_register(REG_BAND_B0, 32'h8000, " after a write without strobes");
    axi_write(REG_CNT_STALL, 32'h0);
    axi_write(REG_BAND_B1, 32'h0);
    axi_write(REG_WEIGHTS, 32'h1111111);
    axi_write(REG_MIRROR, 32'h00800040);

    // address and data in either order, apart or together, with the response held
    for (int order = 0; order < 7; order++) begin
      int aw_delay = (order >= 4) ? order - 3 : 0;
      int w_delay = (order >= 1 && order <= 3) ? order : 0;
      value = 32'h00002000 + 32'(order);
      axi_write_try(REG_BAND_B2, value, 4'hF, aw_delay, w_delay, order % 4, done);
      if (!done)
        fail("write not completed");
      check_register(REG_BAND_B2, value, $sformatf(" after write order %0d", order));
    end

    // no second write while a response is held, and a read in the meantime
    fork
      aw_send(REG_BAND_H, 0, done);
      w_send(32'h1111, 4'hF, 0, done);
    join
    fork
      b_take(6, done);
      aw_send(REG_BAND_H, 1, done);
      w_send(32'h2222, 4'hF, 2, done);
      check_register(REG_BAND_H, 32'h1111, " while its write response is held");
    join
    b_take(0, done);
    check_register(REG_BAND_H, 32'h2222, " after the second write");
    axi_read_try(REG_BAND_H, 0, 5, value, done);
    if (value !== 32'h2222)
      fail("read data changed while RREADY was low");

    // a read and a write of one register on one edge: the read gives the old value
    axi_write(REG_BAND_H, 32'hAAAA);
    aw_send(REG_BAND_H, 0, done);
    fork
      w_send(32'hBBBB, 4'hF, 0, done);
      ar_send(REG_BAND_H, 0, done);
      r_take(0, value, done);
      b_take(0, done);
    join
    if (w_handshake_edge != ar_handshake_edge)
      fail("the read and the write were not taken on one edge");
    if (value !== 32'hAAAA)
      fail($sformatf("a read on the edge of a write gives %08h, not the old value", value));
    fork
      axi_write(REG_BAND_H, 32'hCCCC);
      axi_read_try(REG_BAND_H, 0, 0, value, done);
    join
    if (w_handshake_edge != ar_handshake_edge)
      fail("the read and the write were not taken on one edge");
    if (value !== 32'hBBBB)
      fail($sformatf("a read on the edge of a write gives %08h, not the old value", value));
    check_register(REG_BAND_H, 32'hCCCC);
    axi_write(REG_BAND_H, 32'hFFFF);

    // profile 0 takes the pending history clear
    axi_write(REG_CTRL, CTRL_ENABLE | CTRL_PROFILE_IRQ);
    axi_write(REG_NORETURN, 32'h0);
    stream_profile(300, 0, intact);
    check_register(REG_STATUS, 32'h0, " after a profile start took the history clear");

    // profile 1 starts on the edge that applies no return: it keeps the old bank
    aw_send(REG_CTRL, 0, done);
    fork
      stream_profile(301, 30, intact, 1'b0, 1'b1, CTRL_ENABLE | CTRL_PROFILE_IRQ | CTRL_APPLY);
      begin
        wait (stream_id == 301 && stream_column >= 100);
        applied_no_return = 1'b1;
        axi_write(REG_NORETURN, NORETURN_DEFAULT);
        axi_write(REG_CTRL, CTRL_ENABLE | CTRL_PROFILE_IRQ | CTRL_CLEAR);
        check_register(REG_STATUS, 32'h2, " with a history clear requested in mid-profile");
      end
    join

    // profile 2 has no return despite the later staging write; apply in its middle
    fork
      stream_profile(302, 24, intact);
      begin
        wait (stream_id == 302 && stream_column >= 100);
        check_register(REG_STATUS, 32'h0, " after a profile start took the history clear");
        axi_write(REG_CTRL, CTRL_ENABLE | CTRL_PROFILE_IRQ | CTRL_APPLY);
        applied_no_return = 1'b0;
      end
    join

    // interrupt clear against the profile event, over a range of edges
    ready_mode = READY_HOLD_LAST;
    for (int lag = 0; lag < 8; lag++)
      w1c_trial(303 + lag, lag);
    ready_mode = READY_ALWAYS;
    if (race_hits == 0)
      fail("no interrupt clear fell on the edge of its event");
    $display("interrupt clear on the edge of its event in %0d of 8 trials", race_hits);
    wait_drained(4000);
    wait_cycles(40);
    check_counters(32'd11, 32'd0, 32'd1024, " after eleven profiles");

    // framing error at a profile boundary, then no error while searching
    axi_write(REG_CTRL, CTRL_ENABLE | CTRL_FRAMING_IRQ);
    axi_write(REG_INT_STATUS, 32'h3);
    offer_beat(directed_beat(400, 7));
    wait_cycles(40);
    check_register(REG_CNT_FRAMING, 32'd1, " after a framing error");
    check_register(REG_INT_STATUS, 32'h2, " after a framing error");
    if (irq !== 1'b1)
      fail("irq is low after a framing error with its interrupt enabled");
    offer_beat(directed_beat(400, 8));
    wait_cycles(40);
    check_register(REG_CNT_FRAMING, 32'd1, " after a beat dropped while searching");
    axi_write(REG_INT_STATUS, 32'h2);
    repeat (2)
      next_ctrl_cycle();
    if (irq !== 1'b0)
      fail("irq stays high after the framing interrupt was cleared");

    // stall count with writes of no bytes and of an unchanged byte while it counts
    axi_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    axi_write(REG_CNT_STALL, 32'h0);
    base = stall_cycles;
    fork
      offer_beat(directed_beat(400, 9));
      begin
        wait_cycles(30);
        axi_write(REG_CNT_STALL, 32'hFFFFFFFF, 4'b0000);
        wait_cycles(10);
        axi_write(REG_CNT_STALL, 32'h0, 4'b1000);
        axi_read(REG_CNT_STALL, value);
        if (value == 0 || 64'(value) > stall_cycles - base)
          fail($sformatf("CNT_STALL reads %0d while %0d cycles have stalled", value, stall_cycles - base));
        axi_write(REG_CTRL, CTRL_ENABLE);
      end
    join
    wait_cycles(40);
    check_register(REG_CNT_STALL, 32'(stall_cycles - base), " after writes racing its events");

    // a full write on the counter while it counts keeps the events from its edge on
    axi_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    fork
      offer_beat(directed_beat(400, 10));
      begin
        wait_cycles(30);
        axi_write(REG_CNT_STALL, 32'h10000000);
        base = stall_at_write;
        wait_cycles(20);
        axi_write(REG_CTRL, CTRL_ENABLE);
      end
    join
    wait_cycles(40);
    axi_read(REG_CNT_STALL, value);
    count = 32'(stall_cycles - base);
    if (64'(value) + 1 < 64'h10000000 + 64'(count) || 64'(value) > 64'h10000000 + 64'(count) + 16)
      fail($sformatf("CNT_STALL reads %08h after a write of 10000000 with %0d stalls after it", value, count));
    wait_drained(4000);
  endtask

  // output stalls
  // One 20-cycle burst of point_ready low in the traceback of each profile, at phases spread
  // over it, with 24 to 32 idle cycles: the input must never stall. Then short gaps with
  // longer bursts starting on each of the first 32 cycles of a traceback, where traceback
  // leads the input by least, and eight later ones, most near its end.
  task automatic arm_burst(input int length, input int delay);
    burst_length = length;
    burst_delay = delay;
    burst_phase = 1;
    ready_mode = READY_BURST;
  endtask

  task automatic run_stalls();
    bit intact;
    logic [31:0] random = 32'h5EED1234;
    longint unsigned stalls;
    pulse_reset(1'b1, 1'b1, 8, 3);
    axi_write(REG_CTRL, CTRL_ENABLE);
    for (int k = 0; k < 8; k++) begin
      random = xorshift(random);
      stream_profile(500 + k, 24 + int'(random % 9), intact);
      arm_burst(20, (k * 131) % 1004);
    end
    wait_drained(4000);
    if (stall_cycles != 0)
      fail($sformatf("the input stalled on %0d cycles with one 20-cycle output burst per profile, first at cycle %0d",
                     stall_cycles, first_stall_edge));
    for (int k = 0; k < 40; k++) begin
      int late [8] = '{250, 500, 750, 990, 1000, 1005, 1010, 1015};
      stream_profile(600 + k, (k * 7) % 24, intact);
      arm_burst(20 + 8 * (k % 4), (k < 32) ? k : late[k - 32]);
    end
    wait_drained(4000);
    stalls = stall_cycles;
    wait_cycles(40);
    check_register(REG_CNT_STALL, 32'(stalls), " after the output stalls");
  endtask

  // core resets in each phase of a profile
  // Profile A is cut in its input, in the trellis after its last column, at its first point, in
  // mid-traceback, at its last point, in the idle gap after it, while the next profile B enters
  // during its traceback, or in traceback with point_ready held low from its first point until
  // after the release, so that the output FIFO is full when the reset asserts. Profile C follows
  // in the first cycle after the reset and must come out whole, numbered 0. The schedule monitor
  // checks every SRAM access on the way.
  task automatic phase_reset(input int phase);
    int first_points;
    case (phase)
      0: wait (stream_id == 800 + 4 * phase && stream_column >= 2);
      1: wait (stream_id == 800 + 4 * phase && stream_column >= 600);
      2: begin
        wait (stream_id == 800 + 4 * phase && stream_column == 1023);
        wait_cycles(3);
      end
      3: begin
        wait (stream_id == 800 + 4 * phase && stream_column == 1023);
        first_points = first_point_edges.size();
        wait (first_point_edges.size() > first_points);
      end
      4: begin
        wait (stream_id == 800 + 4 * phase && stream_column == 1023);
        wait (expect_queue.size() <= 512);
      end
      5: begin
        wait (stream_id == 800 + 4 * phase && stream_column == 1023);
        wait (expect_queue.size() <= 1);
      end
      6: begin
        wait (stream_id == 800 + 4 * phase && stream_column == 1023);
        wait_drained(4000);
        wait_cycles(6);
      end
      7: wait (stream_id == 801 + 4 * phase && stream_column >= 6);
      default: begin
        wait (stream_id == 800 + 4 * phase && stream_column == 1023);
        arm_burst(64, 0);
        first_points = first_point_edges.size();
        wait (first_point_edges.size() > first_points);
        wait_cycles(32);
      end
    endcase
    $display("reset phase %0d: cycle %0d, profile %0d column %0d taken, %0d points expected", phase, edge_count,
             stream_id, stream_column, expect_queue.size());
    pulse_reset(1'b1, 1'b0, 8, phase);
  endtask

  task automatic run_reset_phases();
    bit intact;
    pulse_reset(1'b1, 1'b1, 8, 0);
    axi_write(REG_CTRL, CTRL_ENABLE);
    for (int phase = 0; phase < 9; phase++) begin
      int id = 800 + 4 * phase;

      // odd phases cut a profile of odd parity
      if (phase % 2 == 1)
        stream_profile(id + 3, 24, intact);
      fork
        begin
          stream_profile(id, 24, intact, 1'b0, 1'b0, '0, 1'b1);
          if (phase == 7)
            stream_profile(id + 1, 0, intact, 1'b0, 1'b0, '0, 1'b1);
        end
        phase_reset(phase);
      join
      stream_profile(id + 2, 0, intact);
      if (!intact)
        fail($sformatf("the profile after the core reset in phase %0d was cut", phase));
      wait_drained(4000);
    end
  endtask

  // profile starts at a boundary
  // A profile uses the bank and takes the history clear in force just before the edge that takes
  // its column 0, and a start beat taken at a boundary always starts its profile on that edge.
  // The bank that the bench expects is switched right after the edge that performs an apply.
  task automatic boundary_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status !== expected)
      fail($sformatf("STATUS reads %08h %s, expected %08h", status, when, expected));
  endtask

  // STATUS as it stands after the eighth ctrl_clk edge from the start beat's edge
  task automatic status_after_start(input logic [31:0] expected, input string when);
    longint unsigned start_ctrl_edge;
    wait (start_edge != 0 && edge_count >= start_edge);
    start_ctrl_edge = ctrl_edge_count;
    wait (ctrl_edge_count >= start_ctrl_edge + 8);
    boundary_status(expected, when);
  endtask

  // Offers the next start beat with the block disabled at a boundary: it must not be taken.
  task automatic boundary_refused(input int id, input int cycles);
    logic [111:0] beat = directed_beat(id, 0);
    repeat (cycles) begin
      next_cycle();
      cand_valid = 1'b1;
      cand_data = beat;
      settle();
      if (cand_ready)
        fail($sformatf("cand_ready is high at a boundary with the block disabled (profile %0d)", id));
    end
  endtask

  // Case A: the start beat of profile C is offered with the enable while the traceback of B cannot
  // read, since point_ready went low with A's last 16 points unsent and they fill the output FIFO.
  // The apply and the clear written a few edges later belong to C only when C's start beat is
  // taken after them.
  task automatic boundary_interlock();
    bit intact;
    bit clear_first;
    longint unsigned clear_edge;
    axi_write(REG_NORETURN, 32'h0);
    write_control(CTRL_ENABLE | CTRL_APPLY, 1'b1);
    axi_write(REG_NORETURN, 32'h00007FFF);
    stream_profile(700, 24, intact);
    fork
      stream_profile(701, 0, intact);
      begin
        wait (stream_id == 701 && expect_queue.size() <= 16);
        burst_length = 500;
        burst_count = 0;
        ready_mode = READY_PAUSE;
      end
    join
    repeat (2)
      next_ctrl_cycle();
    axi_write(REG_CTRL, 32'h0);
    wait_cycles(150);
    start_edge = 0;
    fork
      stream_profile(702, 0, intact);
      begin
        axi_write(REG_CTRL, CTRL_ENABLE);
        write_control(CTRL_ENABLE | CTRL_APPLY | CTRL_CLEAR, 1'b0);
        clear_edge = control_edge;
      end
    join
    wait_drained(4000);
    clear_first = clear_edge < start_edge;
    $display("boundary: start beat taken on edge %0d, apply and clear on edge %0d, point_ready high from edge %0d",
             start_edge, clear_edge, pause_end_edge);
    if (start_edge <= pause_end_edge)
      fail($sformatf("%s on edge %0d, before the previous traceback could start (point_ready low until edge %0d)",
                     "a start beat was taken", start_edge, pause_end_edge));
    boundary_status(clear_first ? 32'h0 : 32'h2, "after the profile whose start beat met the clear");
    stream_profile(703, 24, intact);
    wait_drained(4000);
  endtask

  // Case B: CTRL = 0 is performed on one ctrl_clk edge and the start beat is taken on the next
  // clk edge, with cand_ready still high from before. A first write finds that edge. The start
  // beat meets the disable once while searching and once at column 0 after a whole profile.
  task automatic boundary_disable_trial(input int id, input bit running, input longint unsigned latency);
    bit intact;
    axi_write(REG_NORETURN, 32'h0);
    write_control(CTRL_ENABLE | CTRL_APPLY, 1'b1);
    axi_write(REG_NORETURN, 32'h00007FFF);
    if (running) begin
      stream_profile(id, 24, intact);
      wait_drained(4000);
    end
    write_control(CTRL_ENABLE | CTRL_CLEAR, 1'b1);
    boundary_status(32'h2, "with a history clear requested");
    wait_cycles(8);
    if (!cand_ready)
      fail("cand_ready is low at a boundary with the block enabled");
    start_edge = 0;
    fork
      stream_profile(id + 1, 0, intact, 1'b0, 1'b0, '0, 1'b0, 1'b1);
      begin
        control_edge = 0;
        fork
          write_control(32'h0, 1'b1);
          begin
            wait (control_edge != 0);
            start_target = control_edge + latency;
          end
        join
      end
      status_after_start(32'h0, "8 ctrl_clk cycles after a start beat taken on the edge after the disable");
    join
    if (!intact)
      fail("the profile started on the edge after the disable was cut");
    wait_drained(4000);
    fork
      stream_profile(id + 2, 0, intact);
      begin
        boundary_refused(id + 2, 200);
        write_control(CTRL_ENABLE | CTRL_APPLY, 1'b0);
      end
    join
    wait_drained(4000);
  endtask

  task automatic boundary_disable();
    bit intact;
    longint unsigned latency;
    axi_write(REG_CTRL, CTRL_ENABLE);
    stream_profile(710, 24, intact);
    wait_drained(4000);
    wait_cycles(8);
    if (!cand_ready)
      fail("cand_ready is low at a boundary with the block enabled");
    write_control(32'h0, 1'b1);
    wait_cycles(4);
    if (ready_fall_edge <= control_edge)
      fail("cand_ready did not fall after the enable was cleared");
    latency = ready_fall_edge - control_edge;
    $display("boundary: cand_ready falls %0d clk edges after the write that clears the enable", latency);
    boundary_disable_trial(711, 1'b0, latency);
    boundary_disable_trial(714, 1'b1, latency);
  endtask

  // Case C: a control reset clears the enable and the applied bank on one ctrl_clk edge, and the
  // start beat is taken on the next clk edge. The profile runs on the default bank to its end.
  task automatic boundary_control_reset_trial(input int id, input bit running, input longint unsigned latency);
    bit intact;
    axi_write(REG_NORETURN, 32'h0);
    write_control(CTRL_ENABLE | CTRL_APPLY, 1'b1);
    if (running) begin
      stream_profile(id, 24, intact);
      wait_drained(4000);
    end
    wait_cycles(8);
    if (!cand_ready)
      fail("cand_ready is low at a boundary with the block enabled");
    start_edge = 0;
    fork
      stream_profile(id + 1, 0, intact, 1'b0, 1'b0, '0, 1'b0, 1'b1);
      begin
        reset_phase(0);
        start_target = edge_count + latency;
        reset_now(1'b0, 1'b1, 8);
      end
    join
    if (!intact)
      fail("the profile started on the edge after a control reset was cut");
    boundary_status(32'h0, "after a control reset");
    wait_drained(4000);
    fork
      stream_profile(id + 2, 0, intact);
      begin
        boundary_refused(id + 2, 200);
        axi_write(REG_CTRL, CTRL_ENABLE);
      end
    join
    wait_drained(4000);
  endtask

  task automatic boundary_control_reset();
    bit intact;
    longint unsigned latency;
    axi_write(REG_CTRL, CTRL_ENABLE);
    stream_profile(720, 24, intact);
    wait_drained(4000);
    wait_cycles(8);
    pulse_reset(1'b0, 1'b1, 8, 0);
    if (ready_fall_edge <= ctrl_assert_clk_edge)
      fail("cand_ready did not fall after a control reset");
    latency = ready_fall_edge - ctrl_assert_clk_edge;
    $display("boundary: cand_ready falls %0d clk edges after ctrl_rst_n", latency);
    boundary_control_reset_trial(721, 1'b0, latency);
    boundary_control_reset_trial(724, 1'b1, latency);
  endtask

  task automatic run_boundary();
    string part = "all";
    void'($value$plusargs("part=%s", part));
    pulse_reset(1'b1, 1'b1, 8, 1);
    if (part == "all" || part == "interlock")
      boundary_interlock();
    if (part == "all" || part == "disable")
      boundary_disable();
    if (part == "all" || part == "control_reset")
      boundary_control_reset();
  endtask
