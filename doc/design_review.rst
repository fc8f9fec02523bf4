=============
Design review
=============

The plan was read against the requirements by readers who had no part in writing it. Each row gives a case that
broke the plan as first written, its severity, the fix that the specification now carries, and the test or run that
covers it. Rows DR-1 to DR-10 come from the first review of the plan. Rows SR-1 to SR-6 come from a second reading of
the plan, made after the specification was started. Rows LR-1 to LR-3 come from a report on the RTL after its first
layouts, and were repaired at 4f4978b.

Bench runs are named by their plusargs (``resets`` is ``+test=resets``, ``vectors/framing`` is ``+test=vectors
+case=framing``). Run records are in ``runs/``.

================ ======== =================================================== =============================================== ===========================================
Case             Severity Failing case                                        Fix                                             Covered by
================ ======== =================================================== =============================================== ===========================================
DR-1             high     A core reset while the peak detector is at column   After a core reset, and after a framing error    bench ``vectors/core_reset`` (reset in
                          400 makes the block count column 400 as its         has been filled, the input searches for a beat   mid-profile, next profile checked
                          column 0, so every later profile is misaligned      with the start marker and column 0               with its column tags), ``vectors/framing``
DR-2             high     An AXI write to core state during a core reset      Counters live in the control domain. AWREADY,    bench ``resets`` (accesses during a core
                          completes with OKAY and is lost                     WREADY and ARREADY are low during a core reset   reset and in the first cycle after it)
DR-3             high     The stock clock tree takes 3.69 ns at the slow      Clock ports driven by clkbuf_8, a tree planned   runs c3 to c5 build the planned tree;
                          corner with derate, over the 3.5 ns cap             by stage (0.15 + 1.7 + 0.5 + 0.6 ns)             r2 met 3.41 ns extracted (c4), c5 3.30 ns
                                                                                                                               at the estimate; r6 3.69 ns and skew 1.23
                                                                                                                               ns extracted, both open (run c6); roots at
                                                                                                                               the band edge 3.30 ns and 0.74 ns, routed
                                                                                                                               before repair (run c7); r7a 3.267 ns and
                                                                                                                               0.559 ns at ss after the routed clock
                                                                                                                               balance, own clock report passes; trial q1
                                                                                                                               3.047 ns and 0.527 ns with the new trunk
                                                                                                                               (run c9); run r12 in one piece 3.067 ns,
                                                                                                                               skew 0.651 ns at ss; with leaf steps in
                                                                                                                               the balance, run r14 (f0e6a3b, r12's
                                                                                                                               stages to the routed repair) 3.067 ns and
                                                                                                                               0.553 ns at ss, own clock report passes;
                                                                                                                               run r15 in one piece from an empty folder
                                                                                                                               (c9ee2f8) 3.573 ns and 0.898 ns at ss,
                                                                                                                               open: a clkbuf_4 branch at 0.48 ns edge on
                                                                                                                               the late end (record r15); with late steps
                                                                                                                               in the balance, run r16 (cb0a703, r15's
                                                                                                                               stages to the routed repair) 3.254 ns and
                                                                                                                               0.578 ns at ss, own clock report passes;
                                                                                                                               run r17 in one piece from an empty folder
                                                                                                                               (cba2b4e) 3.325 ns and 0.644 ns at ss,
                                                                                                                               open: walls of leaves at both ends (record
                                                                                                                               r17); with the leaves in the balance, run
                                                                                                                               r18 (df9cab7, r17's stages to the routed
                                                                                                                               repair) 3.326 ns and 0.566 ns at ss, own
                                                                                                                               clock report passes; run r21 from an empty
                                                                                                                               folder on the RTL of 4f4978b 3.281 ns and
                                                                                                                               0.567 ns at ss, own clock report passes
DR-4             medium   A raw reset of one domain clears flops that the     Raw resets reach only synchronizers. Every       bench ``resets`` (each reset in each cycle
                          other domain is sampling, so a copy mixes old,      other register resets synchronously              of an AXI transfer and each clock phase),
                          default and metastable bits                                                                          sign-off crossings on the final netlist
DR-5             medium   An output stall drops an SRAM read in flight, and   Reads are issued only with room for the data,    bench ``stalls`` (point_ready bursts on each
                          profile n+1 then overwrites the address             and the interlock count advances on capture      phase of a short-gap traceback), SRAM
                                                                                                                               model assertion on read-before-write order
DR-6             medium   A band written over several registers tears at the  Apply bit and an applied bank copied on one      bench ``vectors/config``, ``axi`` (writes across
                          profile-start copy                                  edge                                             a profile start, with and without apply)
DR-7             medium   The survivor word of column 1023 is read in the     Traceback takes it from the trellis registers    SRAM model assertion (no read and write of
                          cycle it is written                                                                                  one address in one cycle), model compare
DR-8             medium   A 20-cycle output stall stalls the input            16-point output FIFO                             bench ``stalls``, ``vectors/gaps`` (one
                                                                                                                               20-cycle burst per profile, no stall)
DR-9             medium   Two history SRAMs at the west end push the pin gap  South row history, survivor, gap, row SRAM,      floorplan script and the CI floorplan check
                          and the clock root 200 um east of center            history, 1,218 um each side of the gap
DR-10            medium   No orientation puts both clock pins and port 0      Macros are oriented by port 0, the far pins are  run p2 (macro orientation), c5 (far
                          toward the band                                     reached through channels and a 40 um strip       clock pins on the tree's own stages), r3
                                                                                                                               (buffer chains to the far pins, no SRAM
                                                                                                                               pin over the slew limit); r7a (every SRAM
                                                                                                                               clock pin within the 3.5 ns and 0.6 ns);
                                                                                                                               trial q1 likewise (3.047 ns, 0.527 ns)
SR-1             high     A core reset alone resets the shadow registers and  The applied bank lives in the control domain,    bench ``resets``, ``vectors/core_reset``
                          no new apply reloads them, so later profiles run    survives a core reset, and the core reloads      (configuration in force after the reset)
                          on defaults                                         from it at every profile start
SR-2             high     A core reset alone withdraws a pending BVALID, and  A core reset holds only AWREADY, WREADY and      bench ``resets`` (BVALID held across a core
                          the master waits forever                            ARREADY low. Held responses still complete       reset)
SR-3             medium   Registers reset synchronously by an asynchronously  The synchronizer output is resampled by two      RTL structure (reset tree), bench
                          asserted signal leave a domain half reset for one   flops, which drive every synchronous reset       ``reset_sweep`` from random start states
                          cycle
SR-4             medium   Per-cycle events counted through a held flag lose   The core reports the number of events in each    bench ``stalls`` (``CNT_STALL`` equals the
                          about half of them at the clock crossing            control period (0 to 2)                          port's stall count), vector counter checks
SR-5             medium   Staging writes made after apply leak into the set   Apply copies every configuration register into   bench ``vectors/config``, ``axi`` (staging
                          being applied                                       the bank on one edge                             writes after apply have no effect)
SR-6             medium   The start beat that causes a framing error could    The start beat with column 0 is held and         bench ``vectors/framing`` (start marker in
                          be discarded, losing a whole good profile           becomes column 0 after the fill                  mid-profile)
LR-1             high     A start beat taken while searching waits for the    While searching, cand_ready rises only when a   bench ``vectors/held_start`` (apply and
                          interlock in the hold register, so its profile      start beat taken on the next edge can become    clear after the handshake, after a fill),
                          starts later with a bank and a history clear        column 0 on that edge                           ``boundary`` (start beat while traceback
                          written after the handshake                                                                         waits on the output)
LR-2             high     A start beat taken on the clk edge after the enable A beat that the port takes at a profile         bench ``boundary`` (disable and control
                          is cleared is held until the block is enabled again boundary is handled with the enable that raised reset, while searching and at column 0)
                                                                              cand_ready, so its profile starts and runs to
                                                                              its end
LR-3             high     The port handshake flops clear asynchronously, at   No flop but the synchronizer stages has an      edge assertion in every bench run,
                          any moment of the cycle, while the logic that reads asynchronous clear. Each port flop takes the    ``reset_sweep`` (resets at every half
                          them is not reset, so master and block can disagree resampled reset on the same edge as the logic   period), four-state simulation
                          on a handshake                                      that reads it
================ ======== =================================================== =============================================== ===========================================

Smaller corrections taken from the first review: the SRAM Liberty puts read data 0.36 to 0.53 ns after the falling
edge (the 3 ns is the Verilog model's), the SRAMs' own Liberty power is about 3 to 4.6 mW each and sign-off adds the
specification's 4 mW on top, the trellis loop has about 2.5 ns of margin, and input bit [111] is unread and is listed
as an allowed unread input with that reason.
