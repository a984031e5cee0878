================================
Alnwick-DEMOD design review
================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below showed a failing case. The table gives the case,
its severity, the fix taken into the plan, and the test or run that covers it.
Runs R14, R17, R23, R27 and R33 are full sign-off runs of the routed chip. The
testbench runs named below (workload, back_to_back, in_flight, backpressure,
resets, bist) all pass on the RTL. The eight unit testbenches under
tests/unit pass on the RTL and run in CI (``make unit-tests-all``).

.. table:: Findings on the architecture plan

   =====  ========  ===========================================================  ===========================================================  ==========================================================
   ID     Severity  Failing case                                                 Fix                                                          Covered by
   =====  ========  ===========================================================  ===========================================================  ==========================================================
   DR-1   high      Three columns with a 520 um centre did not fit a 2,090 um     Column widths derived from the macro width, halos and        Floorplan check in CI (macro positions, halos, centre
                    core (2,209 um before the east strip).                        strips; the centre column takes the rest, about 360 um.      width); placed density per column.
   DR-2   high      A 200 um transform band held 136% of the engine's area,       Transform band sized from the engine's measured area at      Placed density in the band; placed timing of the read to
                    pushing the butterfly away from the read registers.           about 65% density (510 um, DR-22).                           write-back loop; window cycles in the workload run.
   DR-3   high      Hold into the macros (1.05 ns on A_DIN at the slow corner)    Macros clocked ahead of their registers within the skew      Hold at slow and fast in every mode (sign-off, R27);
                    would need delay cells on 1,680 pins, the whole 8% hold       limit (0.25 to 0.35 ns, DR-23), delay cells for the rest;    hold-cell share and clk skew in every mode (layout
                    buffer budget.                                                A_BM and A_BIST_BM tied high; BIST backgrounds from two      figures, R27).
                                                                                  shared bits a group.
   DR-4   high      The context memory is random after power-up and BIST, so      The 64 words are cleared after every core reset release      Gate-level bench runs from random and all-ones starts;
                    the first window read a live packet from garbage.             and every BIST run; valid, active and slot bits in flops;    the bist run with traffic before and after.
                                                                                  functional units held in reset during BIST.
   DR-5   high      Only the decoder read the header, so det_track could not      Header feedback (coding rate, symbols, CRC present) into     back_to_back run: SF7 packets back to back on one channel.
                    end a packet or free its slot.                                the context before its next window.
   DR-6   medium    Whole-packet records needed 16 x 2,040 bits of storage.       One record a decoded block, tagged with context and          in_flight run: 16 packets in flight, reassembled by the
                                                                                  sequence number, and a status record per packet.             bench.
   DR-7   medium    A full record FIFO stalled the decoder and the shared link    The record FIFO is the only drop point; the decoder and      backpressure run: host_ready low for 1 ms at full load.
                    FIFO, losing samples on every channel.                        the register block never wait; drops are counted.
   DR-8   medium    With clk stopped, smp_rx left reset and accepted frames       The core clock domain's reset holds the sample-link          resets run: each reset alone in mid-traffic, with an
                    while the logic behind it was in reset.                       domain; the parser resumes at the next frame start.          access in the first cycle after release.
   DR-9   medium    A_BIST_EN switches the macro clock select with no timing      A_BIST_CLK on the A_CLK net; A_BIST_EN changes only with     bist run between traffic on RTL and the final netlist;
                    arc, and a gated branch could glitch.                         both MEN pins low a cycle before and after.                  make macro-clocks on the final netlist (both clock pins
                                                                                                                                               on one net), with a failing altered netlist.
   DR-10  medium    In capture mode the sample-link FIFO paths missed hold,       Timing repair in every mode; smp_rx and host_tx              Sign-off timing in capture at the fast corner (R27).
                    and smp_rx and host_tx were built for slower clocks.          synthesized at 8.695 ns.
   DR-11  medium    TDO launched on the falling edge and strobed on the next      Falling-edge launch kept; the 22 ns are taken against the    Sign-off timing on tdo in every mode (R27); the rising-edge figure
                    rising edge left 3 ns against about 3.7 ns of pad and flop.   next falling edge, where the tester strobes.                 from scripts/tdo_rising.tcl in make checks.
   DR-12  low       The plan's overheads gave 20.6 engine cycles a sample.        The next window loads during the last pass.                  workload run, eight channels at 500 ksps: 5,711 window
                                                                                                                                               cycles, 57% occupancy, 4,003 ksps, no sample lost.
   DR-13  low       The 64x64 and 256x32 had no orientation that kept their pin   The 64x64 (R0) and 256x32 (MX) face one shared channel       Floorplan check in CI (orientation and pin-edge facing).
                    edge off a core edge or a macro's back.                       above the upper transform buffer.
   =====  ========  ===========================================================  ===========================================================  ==========================================================

Second review
=============

A second reading of the plan raised five more cases. Each is entered below
with its status in this design.

.. table:: Findings of the second review

   =====  ========  ===========================================================  ===========================================================  ==========================================================
   ID     Severity  Failing case                                                 Fix                                                          Covered by
   =====  ========  ===========================================================  ===========================================================  ==========================================================
   DR-14  high      An SF7 context can queue two windows while eight SF10         A context holds at most one window: its next window is       Assertion in det_track that no busy context is granted;
                    windows run, and the overlapped load of window n+1 read its   granted only after the previous window's results, block      back_to_back and workload runs.
                    context before window n had written it back.                  decode and header feedback are written back.
   DR-15  high      Scan could not observe the nets into the macros' functional   A_MEN held low while scan_en is high and A_BIST_EN held      make memory-ports on the final netlist: every macro
                    ports, because shift wrote random words between a capture     low in test mode, so a macro keeps its word across shift;    written and read back in capture mode; memory-ports-case
                    write and its read-back.                                      scan patterns write and read back every macro through its    fails on tied data, address and control pins.
                                                                                  functional port.
   DR-16  medium    A seventeenth packet found while all 16 soft-value slots      The slot is allocated at the second sync symbol; with none   in_flight run: 16 packets in flight and a seventeenth
                    were busy had no defined outcome.                             free the packet is refused, counted in PACKETS_REFUSED and   refused.
                                                                                  the context returns to search.
   DR-17  medium    BIST during traffic cleared the contexts but left active      Every functional unit is held in reset for the whole run,    bist run: BIST started in mid-traffic, registers at reset
                    and slot bits set, and the link overflowed.                   the configuration must be written again afterwards.          values after it, traffic decoded after reconfiguration.
   DR-18  medium    After dropped records the host could join blocks of two       An 8-bit running record number a context, advanced for       backpressure run: sequence gaps match RECORDS_DROPPED.
                    packets and accept them with a good CRC.                      every record including dropped ones, never restarted.
   =====  ========  ===========================================================  ===========================================================  ==========================================================

Third review
============

The changes after the first full pass (eight channels, clock gates, the
memory-port test, the macro lead and the scan wire count) were reviewed in
the same way. The five cases below were raised and are entered with their
status.

.. table:: Findings of the third review

   =====  ========  ===========================================================  ===========================================================  ==========================================================
   ID     Severity  Failing case                                                 Fix                                                          Covered by
   =====  ========  ===========================================================  ===========================================================  ==========================================================
   DR-19  high      Counting only the chain nets against the 5% scan limit        The scan enable stays counted. It is built after the clock   Layout figures: chain and enable shares each (R27);
                    dropped the scan enable, 3.87% of the routed wire in R17      tree as an unbalanced spanning tree from its pad, and the    the miss stands in signoff/pending with its figure.
                    against 3.80% for the chains, although the limit names        chains are ordered again on the legalized placement.
                    scan nets.
   DR-20  high      Memory-port patterns that write D at 0x000 and its            D at address 0 and its complement at each address 2^k,       make memory-ports on the final netlist; memory-ports-case
                    complement at 0x1FF cannot see a stuck address bit: with      then every address read back.                                fails with an address pin tied to 0 and to 1, a data pin
                    A_ADDR[4] at 0 the write and the read of 0x1FF both go to                                                                  and control pins.
                    0x1EF.
   DR-21  medium    A gated read register keeps stale data in BIST, when the      Every macro's read register, the BIST registers and the      BIST on RTL and on the final netlist; make memory-ports
                    functional units are idle, and misses the second capture      synchronizers stay ungated.                                  on the final netlist.
                    cycle of a scan read unless its enable happens to be true.
   DR-22  medium    A 420 um transform band at 65% holds about 214,000 um²,       The bands and channels are sized from each unit's measured   Placed density in the band and the read to write-back
                    some 10,000 cells, against the engine's measured 13,563       cells; the band is 510 um.                                   loop's timing (R27).
                    cells.
   DR-23  low       A lead of 0.5 ns with the measured register spread of         The lead is chosen so that lead and register spread stay     Layout figures: clk skew in every mode over every sink
                    0.21 ns gives 0.71 ns of skew against the 0.6 ns limit.       under 0.6 ns; with the gated design's spread of 0.4 to       and the macro lead (R27); hold in every mode (sign-off).
                                                                                  0.5 ns it is aimed at 0.15 to 0.25 ns; delay cells mend
                                                                                  the remaining hold.
   =====  ========  ===========================================================  ===========================================================  ==========================================================
