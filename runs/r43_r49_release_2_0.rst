..
   ============================================================================
   r43_r49_release_2_0.rst
   Release 2.0, the boundary-scan register
   ============================================================================

===================================================
R43 to R49: release 2.0, the boundary-scan register
===================================================

.. sectnum::

The change
==========

Release 2.0 is an all-layer revision. Its reason is that the TAP was not an
IEEE 1149.1 TAP: it had no boundary-scan register and no SAMPLE, PRELOAD or
EXTEST, so no BSDL description could be written and a board test could not
check the part's joints. The RTL gains 26 boundary-scan cells at the chip
top (15 BC_4 input cells, two of them observing clk and smp_clk, and 11
BC_1 output cells, host_clk's behind a clock multiplexer), built in pad
order from tdi to tdo after the pin list ``doc/boundary_scan.csv``, and the
instructions EXTEST (0000), SAMPLE/PRELOAD (0010) and CLAMP (0011). The
instruction register's output stage and the output select change on the
falling edge of tck, so five tms-high cycles give the pins back even if tck
then stops. IDCODE becomes 0x2A1D0001, which folds in release 1.2's
metal-only change. The BSDL description is generated from the pin list and
read back through a parser from the package registry by a gate-level EXTEST
run, and the extest mode times the boundary-scan pins as a board test drives
them. The interface specification (Test access port) and the design review
(DR-24 to DR-28) give the rest.

Synthesis of the frozen RTL counts 42,031 cells, 8,283 of them
registers, against 41,783 and 8,245 for release 1.1's RTL.

Runs
====

.. table:: Runs of release 2.0

   =====  ====================================  =============================================================
   Run    Build                                 What it decided
   =====  ====================================  =============================================================
   R43    commit 0f36d53, own build folder      boundary-scan cells at their pads; clk skew figures on
                                                extracted wires; sign-off slack fails on host_ready's
                                                capture stage; hclk insertion over its limit
   R44    commit 6f61a81, own build folder      hclk divider on a trunk spur of its own: slack passes, hclk
                                                insertion met, capture-mode clk skew over its limit
   R45    clean clone of 66f9a6c, make signoff  first full sign-off of the new RTL: two faults of the
                                                configuration found, stopped after 31 minutes
   R46    clean clone of 60dfb39, make signoff  release 2.0 (commit 96584da, same flow inputs)
   R47    R46's build, make handoff             hand-off views with the BSDL description and the extest SDC
   R48    copy of R46's base, make eco-trial    the ECO stage and the frozen check on release 2.0's base
   R49    R46's build, signoff run --release    the release bars
   =====  ====================================  =============================================================

Clock skew, R33 to R36
======================

clk skew read 0.530 ns in R33 and 0.596 ns in R36 against 0.6 ns, with the
spare groups added in between. Both runs were rebuilt from their commits.
The layout figures script ran the extractor but never read its result back,
so every clock figure up to R42 was taken without wires: on the unrouted and
the routed database they agreed to the picosecond. With the extracted wires
read back, the figures were these.

.. table:: clk skew with wires, R33 and R36

   ===================  ==========  ==========  ======================================
   Mode                 R33         R36         R40, the sign-off command's slow SPEF
   ===================  ==========  ==========  ======================================
   func                 0.480 ns    0.599 ns    0.630 ns
   capture, shift       0.537 ns    0.621 ns    0.670 ns
   ===================  ==========  ==========  ======================================

Release 1.1 and 1.2 therefore missed the 0.6 ns limit in every mode, and
hclk insertion was 4.13 ns (R33) and 4.06 ns (R36) against 3.5 ns, where the
README gave 3.159 ns. The worst pair moved from the pong buffer's A_CLK
against a sample-buffer register (R33) to the same A_CLK against a
det_track register (R36). Three causes sit at the tree:

- The spare cells' sites flip the clustering of the root tree. Its
  ``-max_skew`` of 0.12 ns is taken up by the builder's own reserve
  (CTS-0911), so the clustering has no stable answer: 561 buffers and 160 ps
  in R33, 900 buffers and 193 ps in R36, 644 buffers and 163 ps on R36 with
  the spares removed before the tree. Spare flops are not on the tree (their
  clock pins are tied), and no tree buffer was pushed off a spare's site.
- A macro clock lift gains 0.11 to 0.25 ns, more than the 0.10 ns window it
  aims at, so a second lift overshoots: pong went from 0.018 to 0.247 ns of
  lead and became the earliest sink.
- The sample-clock spur lands early (R33 aim 2.796, got 2.624 ns; R36 aim
  2.805, got 2.587 ns), which sets the capture and shift skew.

The fix (commit 0f36d53) takes a lift only when it brings the lead nearer
the window's minimum, reading its gain from the leaf buffer's input, and
extends a spur until its branch is within half a trunk stage of the core
mean. On R36's base it gave 0.458 ns in every mode (0.475 ns on the sign-off
SPEF), with sign-off slack +0.839 and +0.079 ns. The figures script now
fails when more than a twentieth of the drivers carry no parasitics, and
the tdo and BIST IR checks read their extraction back too (commit d5af124).

R43: the cells at their pads
============================

Each boundary-scan cell is held on row sites just inside the core edge in
front of its pad's pin before global placement, 45 to 68 um from it, and
stays out of the scan chains. The west strip had room in front of every
pad, so no cell went to a channel mouth. All 25 links of the register hold
at the fast corner with at least +0.158 ns, the links across the corners
+0.28 to +0.40 ns.

The sign-off command's slack check failed in func and bist:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.49332 ns (at least 0), host_ready to u_bsc_host_ready.capture_stage$_DFFE_PP_/D
     16.0000   23.7449 v input external delay
      1.2927   25.0376 v u_pad_host_ready/p2c (sg13g2_IOPadIn)
                       25.0000 max_delay

The 25 ns crossing bound counts from clk's edge, and host_ready's input
delay is taken against the forwarded host_clk, which reached its pin 7.74 ns
after clk: ``-ignore_clock_latency`` does not take out a generated clock's
propagated source latency at an input port. The divider of hclk hung on a
clk leaf at 2.86 ns and stood 1,200 um from the hclk multiplexer, so hclk
insertion was 4.47 ns (4.60 ns on the sign-off SPEF). Both misses have that
one cause.

R44: the hclk divider
=====================

The divider, its feeding gates and the hclk buffer now stand beside the
multiplexer, and the divider takes its clock from a trunk spur of its own,
sized so that hclk's predicted arrival meets the core mean (commit
6f61a81). Its scan loads sit behind a buffer that hold repair may pad,
since its outputs carry hclk. The divider registers arrive at about 1.45 ns,
early on purpose, so the layout figures leave them out of clk's skew and
list them (commit 60dfb39).

.. table:: R43 against R44

   ====================================  ===============  ===============
   Figure                                R43              R44
   ====================================  ===============  ===============
   hclk insertion, sign-off SPEF         4.603 ns         3.014 ns
   host_ready capture stage, func        −0.504 ns        +1.034 ns
   sign-off slack, setup / hold          fail             +0.961 / +0.039 ns
   clk skew func / capture               0.428 / 0.436    0.460 / 0.665 ns
   hold cells                            5.13%            5.23%
   utilization                           52.82%           52.98%
   scan wirelength share                 6.82%            6.48%
   router DRC                            0                0
   ====================================  ===============  ===============

Capture-mode clk skew rose to 0.665 ns: the test branch of the sample-clock
multiplexer now lands late (latest sink 3.134 ns, at ``u_smp_rx``), and the
spur rule only lengthens an early branch. It stands in the pending list.

R45: the first full sign-off
============================

A clean clone of commit 66f9a6c ran ``make signoff``. Its first attempt, on
commit 0f36d53, had stopped at the scan chain listing: synthesis had built
the core's scan-out select with a consensus term, through which host_tx's
data flop still reached host_data[1] in shift mode. The select became a kit
multiplexer behind ``scan_out_mux`` (commit 66f9a6c). R45's sign-off then
found two more faults before it was stopped, 31 minutes in, to free the
machine for R46: the crossings check met an unlisted crossing in capture
mode, where a host_data cell captures the scan-out, the last element of a
chain that the stitch picks by place (here the hclk reset synchronizer);
and the host_ready slack of R43, since its layout was built before R44's
fix. The entry for the capture-mode crossing came in with commit ec4b0d7
and passed the crossings check alone on R45's layout (21 of 21).

R46: release 2.0
================

A clean clone of commit 60dfb39, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` from 21:13 to 22:55 (101 minutes: 24 for
the flow, 70 for the sign-off command, 8 for the own checks). During its
clock tree stage the clone was brought forward to ec4b0d7, and before its
own checks to 96584da; the commits between change only the sign-off
configuration, the layout figures script and the Liberty view check, which
no flow stage reads, so the layout is that of 60dfb39 (``git diff --stat
60dfb39 96584da`` names no file under ``rtl/``, ``flow/``,
``constraints/`` or ``tools/``). The sign-off command read the
configuration of ec4b0d7 and ended as follows.

.. code-block:: text

   PASS  slack        99 of 99 items passed, 587 s
   FAIL  clocks       42 of 43 items passed, 848 s
           fail port_skew/shift/slow_1p08V_125C/clk: 1.2548 ns (at most 1.2), u_core.hclk_count[1]$_DFF_PN0_/CLK at 1.544, mean 2.798; 1 of 31 port registers over
   OPEN  routing      5 of 6 items passed, 2504 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000 2725.500 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4101 s
   figures: ... power_mw=33.111 period_ns=8.695 setup_slack_ns=0.96054 hold_slack_ns=0.039016 ...
   SIGNOFF FAIL alnwick_demod (not signed off): 26 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

In shift and capture the hclk divider drives host_clk as a port register,
and the clocks check holds such registers to the mean arrival; the
divider is clocked 1.3 ns early on purpose (R44). The configuration lists
it under ``[[timing.offset]]`` from commit 96584da, and the clocks check
alone on R46's layout with that configuration passed 43 of 43 ("2 listed
registers are not held to the mean arrival"). The routing item is the
'tool:' row of every release (the router's wire length on TopMetal1 and
TopMetal2 is 0). Every other check passed: DRC 0 (the kit's extra rules not
run), LVS 26 of 26, antennas, IR drop 0.218% at 33.1 mW, the bench of twelve
runs on the RTL and 24 of 24 gate-level items, coverage 99.23% of lines and
97.99% of branches, mutants 28 of 30 with control 20 of 20, crossings 21 of
21, equivalence, and the extest mode timed at every corner. The run wrote
``runs/signoff.csv``.

The own checks passed but for the layout figures' three misses: the scan
wirelength share (6.48%), and clk skew 0.665 ns in capture and shift.

.. table:: Own checks of R46

   ===================================  ================================================================
   Check                                Result
   ===================================  ================================================================
   scan shift on the final netlist      8 chains of 1,024 flops pass
   four-state reset                     0 unknown samples, netlist and RTL
   reset with the TAP unused            496 unknown samples (reported: trst_n must be held low)
   BIST on the final netlist            12 of 12 macros in 30,865 cycles, IDCODE read 0x2A1D0001
   memory ports in scan                 12 of 12 macros in 40 patterns, 42,064 cycles
   boundary-scan EXTEST from the BSDL   26 of 26 cells over 10 patterns, TAP reset from Pause-DR with
                                        tck stopped: 11 outputs back on the core
   layout figures                       utilization 52.98%, hold cells 5.23%, chains within one flop;
                                        clk 2.959/0.460 ns (func, bist, extest), 3.134/0.665 ns (capture,
                                        shift); hclk 2.968/0.036, smp_clk 1.605/0.263, tck 3.030/0.226 ns;
                                        scan wirelength 6.48%
   tdo                                  +20.174 ns at the falling strobe, −4.826 ns at the rising edge
   BIST IR drop at 1.25 x BIST power    0.343% VDD, 0.370% VSS
   macro clocks, spare cells            12 macros pass; 560 spares in 40 groups, 0 faults
   ===================================  ================================================================

The tdo figure gives the board budget of DR-27: 7.5 ns inside the part and
0.3 ns of uncertainty leave 17.2 ns of the 25 ns for the board at 20 MHz,
and 22 ns against the rising edge hold up to 16.7 MHz.

R47: hand-off
=============

``make handoff handoff-check`` on R46's build wrote the views at commit
ec4b0d7 (the manifest's commit), the SDC of all five modes and the BSDL
description among them. Its first check failed 21 arcs of each Liberty
view: an input with a boundary-scan cell has hold arcs against tck as well
as against its own clock, and the check compared both with the pin's worst
path. From commit bed2459 each arc is set against paths to its own clock,
and the tck arcs, which the constraints bound as crossings with no hold
check, are listed as skipped. The checks then passed 274 of 274, the BSDL
read back and its EXTEST run on the hand-off netlist among them. The BSDL's
comment on the tdo budget gives R36's figures in these views; the generator
carries R46's from a later commit.

R48: the ECO stage on release 2.0's base
========================================

The trial patch (``tests/cases/eco_trial_idcode_v3_*.patch``, IDCODE version
0x3, kept outside ``eco/`` and not part of the release) went through the ECO
stage and the sign-off command's frozen check on a copy of R46's synthesized
netlist and final database, by ``make eco-trial`` at commit 88ed7c6, in 5
minutes 28 seconds. A first try at commit ec4b0d7 stopped at the patch: the
difference search took its candidates only from nets of the revised cone,
and synthesis of the new TAP built the needed term from nets that the base
holds elsewhere. The search now takes every base net, lists up to 16
corrections of one size, and the stage takes the first whose term nets stay
on Metal1 to Metal3 and maps it with the fewest cells of one spare group.
A complemented match had also been labelled inverted where the correction
used the net as it is; that label is fixed.

.. code-block:: text

   eco_diff: 20116 compared points, 1 differ; 106 only in the base, 0 only in the revised netlist
   differs: u_core.u_tap.dr_shift[28]$_DFFE_PP_ (next), 11 of 4096 vectors
     u_core.u_tap.dr_shift[28]$_DFFE_PP_/D = _32216_ OR !_32184_
   PASS  frozen       13 of 13 items passed, 190 s
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

``_32184_`` is the OR of "not Capture-DR" and "IDCODE not selected", so its
complement is Capture-DR with IDCODE selected. The stage used
``spare_05_inv_1`` and ``spare_05_nand2_0`` of the TAP's group and rewired
``_32216_``, ``_32184_``, ``eco_dr_shift_28_w1``, ``eco_dr_shift_28`` and the
group's tie net; the sixth rerouted net is the metal fill (1 shape fewer on
Metal1, 10 on Metal2, 49 on Metal3). The ECO's timing at dr_shift[28] held
in all five modes (setup +19.810 ns and hold +0.702 ns slow, hold +0.257 ns
fast). Not run on the trial: an equivalence proof (random vectors only),
DRC, LVS and the layer comparison. Release 2.0 leaves all 40 spare groups
(560 cells) free.

R49: release bars
=================

``signoff run signoff/alnwick_demod.toml --release`` ran on R46's build at
commit 96584da from 22:52 to 23:57 (65 minutes).

.. code-block:: text

   PASS  clocks       43 of 43 items passed, 887 s
           note: 2 listed registers are not held to the mean arrival
   FAIL  routing      5 of 6 items passed, 2998 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000 2725.500 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3883 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL alnwick_demod (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

With the divider listed as clocked apart the clocks check passes, and the
record check finds R46's figures. The release bars fail on the 'tool:'
routing item alone, as for every earlier release, so release 2.0 is not
signed off.

Not run or not covered
======================

- No bench run starts a BIST run and EXTEST together, and none leaves EXTEST
  in the wrong order; the interface specification gives both outcomes from
  the design.
- The four-state reset check with trst_n high and tck low reports unknowns
  on host_valid, host_clk, irq, tdo_en and host_data (496 samples), as
  expected: this is why trst_n must be held low from power-up.
- The clocks check's fix (the divider listed as clocked apart) passed in
  R49 and alone on R46's layout, on a build that the clone began at
  60dfb39; no run from a clean checkout of 96584da itself has been made.
- The ECO trial ran the frozen check alone, without DRC, LVS or an
  equivalence proof.
