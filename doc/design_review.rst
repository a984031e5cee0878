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

Review of the boundary scan
===========================

The change that adds the boundary-scan register for release 2.0 was reviewed
in the same way before its design work. The five cases below were raised and
are entered with their fixes and the runs that cover them.

.. table:: Findings on the boundary scan

   =====  ========  ===========================================================  ===========================================================  ==========================================================
   ID     Severity  Failing case                                                 Fix                                                          Covered by
   =====  ========  ===========================================================  ===========================================================  ==========================================================
   DR-24  high      Pins would take the clock-level bounds into the new capture  Each path into a capture stage is a crossing into tck,       Sign-off timing in every mode, extest included (release
                    stages. In shift mode smp_data, smp_frame and host_ready     bounded at half a tck period (25 ns) without clock latency   2.0 run record).
                    arrive about 12.6 ns after clk against the 8.695 ns          and with no hold check, found by query and set ahead of the
                    clk-to-tck bound of the BIST handshake, and in func and      clock-level bounds. SAMPLE of a moving pin has no defined
                    bist hclk and host_clk against tck would be timed as         value, as the interface specification states.
                    related clocks with edges within 20 ps, so host_ready
                    misses by about 16 ns.
   DR-25  high      With EXTEST loaded, five tck cycles with tms high from       The instruction register's output stage changes on the       make boundary-extest on the final netlist and the bench
                    Pause-DR reach Test-Logic-Reset, but the TAP loaded IDCODE   falling edge of tck in Update-IR, and is set to IDCODE on    run boundary_reset: EXTEST, five tms-high cycles from
                    only on a rising edge taken in that state. If tck then       the falling edge in Test-Logic-Reset and by trst_n, as IEEE  Pause-DR, tck stopped, every output back to the core.
                    stops, the outputs stay on the update stages and rst_n       1149.1 gives.
                    cannot free them.
   DR-26  high      A board that does not use the TAP leaves trst_n high and     trst_n must be low from power-up until rst_n is released,    make reset-known-tap-unused (four-state reset check with
                    tck low. The instruction and the select power up at random,  and tied low where the TAP is unused. The board carries      trst_n high and tck low), its outcome stated, beside the
                    and a value that decodes to EXTEST hands host_* and irq to   pull-ups on tms, tdi and trst_n. The reset table, the        check as before.
                    update stages with no reset. The kit has no input pad with   integration notes and the BSDL description state both as a
                    a pull-up, so tms, tdi and trst_n do not read 1 when         departure from IEEE 1149.1.
                    undriven.
   DR-27  medium    The next device in a board chain captures tdo on the rising  tdo keeps its 22 ns against the falling strobe in every      Sign-off timing on tdo, and the rising-edge figure of make
                    edge, 25 ns after the falling-edge launch. About 6.3 ns of   mode. The specification and the BSDL description give the    tdo-rising in the run record.
                    that are inside this part and 0.3 ns go to clock             board budget left at 20 MHz and the highest tck at which 22
                    uncertainty, which leaves about 18.4 ns for the board at 20  ns hold, 16.8 MHz in R54.
                    MHz, while sign-off times the 22 ns against the falling
                    strobe.
   DR-28  medium    A TAP reset while clk runs switches host_clk at a tck edge   The exit order is rst_n low, TAP reset, rst_n high. With     Top-level bench run boundary_exit: host_ready held low
                    unrelated to hclk, which can give a runt pulse, and hands    rst_n low host_clk is held low and host_valid is 0. The      during EXTEST, the exit in that order, then every record
                    the host a record from its middle.                           outcome of the other order is stated.                        of the following traffic checked.
   =====  ========  ===========================================================  ===========================================================  ==========================================================
