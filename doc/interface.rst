======================
camaqua-irr interface
======================

The block has a candidate stream in, a point stream out, an AXI4-Lite register file and an interrupt. Everything on
the streams is on ``clk``. The register file and ``irq`` are on ``ctrl_clk``. The behaviour of each register and every
race between requests is given here in enough detail to verify from. The algorithm and the resets are in the
Specification.

Ports
=====

=================== ===== ====== ========== ==================================================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== ==================================================================
``clk``             in    1                 core clock, 12.0 ns
``ctrl_clk``        in    1                 control clock, 24.0 ns, ``clk`` divided by 2
``rst_n``           in    1      async      core reset, active low
``ctrl_rst_n``      in    1      async      control reset, active low
``cand_valid``      in    1      clk        a candidate beat is offered
``cand_ready``      out   1      clk        the beat is taken on this edge
``cand_data``       in    112    clk        candidate beat (see Specification, Input stream)
``point_valid``     out   1      clk        a point is offered
``point_ready``     in    1      clk        the point is taken on this edge
``point_data``      out   32     clk        point (see Specification, Traceback and output)
``s_axi_aw*``       in    1+12   ctrl_clk   write address channel (``awvalid``, ``awaddr``), ``awready`` out
``s_axi_w*``        in    1+32+4 ctrl_clk   write data channel (``wvalid``, ``wdata``, ``wstrb``), ``wready`` out
``s_axi_b*``        out   1+2    ctrl_clk   write response (``bvalid``, ``bresp``), ``bready`` in
``s_axi_ar*``       in    1+12   ctrl_clk   read address channel (``arvalid``, ``araddr``), ``arready`` out
``s_axi_r*``        out   1+32+2 ctrl_clk   read data (``rvalid``, ``rdata``, ``rresp``), ``rready`` in
``irq``             out   1      ctrl_clk   interrupt, level, registered
``test_mode``       in    1      static     1 bypasses the reset synchronizers (test only)
``scan_en``         in    1      static     scan shift enable
``scan_in``         in    8      clk        scan chain inputs
``scan_out``        out   8      clk        scan chain outputs (0 in the RTL, driven once scan is inserted)
=================== ===== ====== ========== ==================================================================

Both streams follow the usual valid/ready rules: a transfer happens on a rising edge where valid and ready are both
high, and a source that raised valid keeps it and its data until the transfer. ``cand_ready`` may depend on
``cand_valid`` only through registers. Neither stream has a transfer after the edge on which the core takes its reset
until the core runs again (see Specification, Clocks, resets and modes).

``cand_ready`` is low while the core is in reset, while the block is disabled at a profile boundary, while a framing
error is being filled, and while the interlock waits for traceback (see Specification, Memories and interlocks), in
the searching state as well as within a profile. With 24 or more idle cycles between profiles and at most one burst
of 20 cycles of ``point_ready`` low per profile, ``cand_ready`` is never low while a beat of a profile is offered.

``cand_ready`` rises only when a beat taken on the next edge can be used on that edge, so a start beat starts its
profile on its handshake. The one exception is a start beat that arrives where another column is due. It raises a
framing error, is held through the fill and starts its profile after it (see Specification, Input stream and
framing).

AXI4-Lite
=========

Addresses are 12 bits and byte addressed. Only aligned 32-bit words are decoded (``awaddr[1:0]`` and
``araddr[1:0]`` are ignored). ``wstrb`` selects the bytes written. Every response is OKAY. A read of an unmapped
address returns 0, and a write to one is ignored.

The slave holds one write and one read at a time. AW and W are accepted independently, in either order or together.
A write is performed on the ``ctrl_clk`` edge that completes the second of its two handshakes (or both together), and
BVALID rises on that edge. AWREADY and WREADY are low while BVALID is high. ARREADY is high while no read is held.
The read data is the register value just before the edge that completes the AR handshake, and RVALID rises on that
edge.

While the control domain is in reset every AXI output is low. A core reset alone holds AWREADY, WREADY and ARREADY
low, and a response already owed still completes. The Specification (Clocks, resets and modes) gives the edges on
which each reset takes effect at these ports.

Register map
============

========== ================ ====== ========== ===============================================================
Offset     Name             Access Reset      Contents
========== ================ ====== ========== ===============================================================
0x000      ``ID``           RO     0x49525231 identification
0x004      ``CTRL``         RW     0x0        control
0x008      ``STATUS``       RO     --         status
0x00C      ``INT_STATUS``   W1C    0x0        interrupt status
0x010      ``BAND_B0``      RW     0x8000     [15:0] B0, unsigned 10.6 row
0x014      ``BAND_B1``      RW     0x0        [15:0] B1, signed
0x018      ``BAND_B2``      RW     0x0        [15:0] B2, signed
0x01C      ``BAND_H``       RW     0xFFFF     [15:0] H, band half-width, unsigned 10.6
0x020      ``WEIGHTS``      RW     0x1111111  term weights, 4 bits each
0x024      ``MIRROR``       RW     0x00800040 [7:0] gain G (signed, 1/64), [31:16] tolerance TOL (unsigned 10.6)
0x028      ``NORETURN``     RW     0x00400400 [14:0] no-return cost, [23:16] gap cost
0x040      ``CNT_PROFILES`` RW     0x0        profiles completed
0x044      ``CNT_FRAMING``  RW     0x0        framing errors
0x048      ``CNT_NORETURN`` RW     0x0        no-return points sent
0x04C      ``CNT_STALL``    RW     0x0        core cycles with ``cand_valid`` high and ``cand_ready`` low
========== ================ ====== ========== ===============================================================

Bits not listed read as 0 and ignore writes.

``CTRL``
  [0] enable. [1] apply: writing 1 copies ``BAND_B0`` to ``NORETURN`` into the applied bank on the edge that performs
  the write; reads 0. [2] history clear: writing 1 requests a clear that the core takes at its next profile start;
  reads 0. [8] profile interrupt enable. [9] framing interrupt enable.

``STATUS``
  [0] reads 0. [1] history clear pending (requested and not yet taken by the core). A control reset clears the
  request. A core reset leaves it pending, and the core takes it at its first profile start after the reset. A
  profile start between the fall of ``rst_n`` and the edge on which the core takes the reset may take it first.

``INT_STATUS``
  [0] profile done, set when the last point (column 0) of a profile is sent. [1] framing error. Writing 1 clears a
  bit. An event on the same edge as the clear leaves the bit set.

``WEIGHTS``
  [3:0] W_band, [7:4] W_nbr, [11:8] W_temp, [15:12] W_mirror, [19:16] W_int, [23:20] W_width, [27:24] W_jump.

``irq`` is the registered OR of ``INT_STATUS`` bits whose enables are set. It rises one ``ctrl_clk`` cycle after the
bit is set and is low while the control domain is in reset.

Applied bank and shadow copy
============================

The configuration registers (``BAND_B0`` to ``NORETURN``) are only a staging area. Writing apply copies all of them
into the applied bank on one ``ctrl_clk`` edge, so a later write to a staging register has no effect until the next
apply. The core loads its shadow copy from the applied bank at every profile start. The applied bank survives a core
reset, so the configuration last applied is in force again from the first profile after it. A control reset returns
the staging registers and the applied bank to their defaults.

A profile uses the applied bank as it was just before the ``clk`` edge that takes its column 0. An apply performed on
that same edge takes effect at the next profile.

Counters
========

Each counter is 32 bits and wraps. The core reports its events to the control domain as a number per ``ctrl_clk``
period (0, 1 or 2 for the per-cycle events), so away from a reset every event is counted once. ``CNT_PROFILES`` and
``INT_STATUS[0]`` count a profile when its last point is sent. ``CNT_NORETURN`` counts sent points whose state is 3.
``CNT_STALL`` counts core cycles, outside core reset, in which ``cand_valid`` is high and ``cand_ready`` low. An event
on one of the first four ``clk`` edges after ``rst_n`` falls, and a stall cycle that ends on the fifth ``clk`` edge
after ``rst_n`` rises, may or may not be counted. An event is counted, and ``INT_STATUS`` and ``STATUS`` reflect it,
within 8 ``ctrl_clk`` cycles of the edge at which it happens at the port (the last point's handshake, the framing
beat, or the profile start that takes a history clear). Events while ``ctrl_rst_n`` is low are lost, and those within
8 ``ctrl_clk`` cycles before it falls or after it rises may be.

A write to a counter stores the written bytes over the value from before the edge, and the events counted on that
edge are added to the 32-bit result.
A read returns the value just before the edge that completes the AR handshake, so a read of a changing counter gives
one consistent value.

Races and their outcomes
========================

====================================================== ================================================================
Case                                                   Outcome
====================================================== ================================================================
AW before W, W before AW, AW and W together            the write is performed when both are held, with one response
Read and write of one register performed on one edge   the read returns the old value
Counter write and counter event on one edge            the written value plus the events of that edge
W1C clear and interrupt event on one edge              the bit stays set
Apply and a profile start on one ``clk`` edge          the profile uses the previous bank, and the new one applies next
Staging write after apply, before the profile start    no effect on that profile
History clear and a profile start on one ``clk`` edge  taken by that start if one was already pending, else by the next
History clear and enable cleared in mid-profile        both take effect at the next profile start
Enable cleared, start beat on the next ``clk`` edge    the profile starts on that edge and runs to its end
Framing error, then a start beat at column 0           the start beat is held and becomes column 0 after the fill
Core reset alone with a write response pending         BVALID stays high until taken
Control reset with a write or read response pending    the response is dropped without a handshake
====================================================== ================================================================
