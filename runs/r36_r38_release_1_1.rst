..
   ============================================================================
   r36_r38_release_1_1.rst
   Eight-channel workload, spare cells and release 1.1
   ============================================================================

=======================================================
R36 to R38: eight-channel workload, spares, release 1.1
=======================================================

.. sectnum::

Eight channels in every case
============================

Up to commit 434fb5d the committed cases had last been written by the case
generator at six channels, so channels 6 and 7 received no sample in any
run, contexts 24 to 31 never decoded, and the workload ran 3,000 ksps in all.
Its figures (45% engine occupancy, 29.9 mW) were six-channel figures. Every
case is now generated again from the RTL's eight channels, and
``make check-cases`` (in CI) regenerates them and compares them with the
committed files. On a workload written at six channels the comparison
fails, as it must:

.. code-block:: text

   Only in build/cases/generated/workload: stream_6.hex
   Only in build/cases/generated/workload: stream_7.hex
   workload: differs from the generator's output
   the case comparison failed the workload generated at six channels, as it must

The workload, in_flight and backpressure cases now drive all eight
channels, and decode_sf9_sf10 carries an SF10 and an SF9 packet on every
channel at 1,000 ns a sample, so that every one of the 32 contexts decodes a
packet in some run (design specification, Testbench runs).

The full bench passed on the RTL at eight channels with no change to the
RTL, so the freeze at commit 0187cba stands. The workload gave:

.. table:: Workload at eight channels by 500 ksps, RTL

   =============================  ============  ============  ==========
   Figure                         Limit         Six channels  Eight
   =============================  ============  ============  ==========
   longest SF10 window            5,800 cycles  5,711         5,711
   samples lost                   0             0             0
   sample rate taken in           4,000 ksps    not measured  4,003 ksps
   transform engine occupancy     63% at most   45%           57%
   =============================  ============  ============  ==========

The occupancy is explained in the design specification (Workload) from the
windows that the model counts per spreading factor: the 3,328 samples hold
only whole windows of 3.25 SF10 symbol times, 60.3% at the budget's cycles a
window, and the windows take 95% of their budget.

Bench, coverage and mutants (sign-off command, ``--only
lock,design,bench,coverage,mutants``, on commit 493300a's tree) passed:
12 runs, 144 s of simulation in all, coverage above its bars, and the
mutant bars met. The gate-level runs (``--only gatesim``) passed 24 of 24
items on the synthesized netlist and on R33's final netlist, which has the
same logic as R36's apart from the spares. The survivor
``smp_buffer.sv:60`` (the held flag left out of reset in
``g_channel[6]``) still survives the top-level bench although channel 6 now
carries traffic: it shows only when a reset falls in the one cycle in which
a channel's buffer holds a word, which no run times, and the sample
buffer's unit bench kills it (``make unit-tests-case``).

R36: spare cells
================

R36 is ``make final scan-chains`` in the main build at commit 6a5bc45, the
frozen RTL with the spares stage (synthesis taken from R33, every layout
stage run again, 10 minutes at six threads). 40 spare groups of 14 cells
(560 cells, 7,112 um²) were placed after the scan stitch and locked; the
spare report found every spare in its place on the final database, its
inputs tied and outputs open.

.. code-block:: text

   spare_report: 0 faults, 560 spare cells in 40 groups beside 57236 other cells
   FIGURE cells          57236   placed cells without filler, spares apart: 560 spare cells of 7112 um2
   FIGURE utilization_pct 52.46

.. table:: R33 and R36

   ===================================  ============  ============
   Figure                               R33           R36
   ===================================  ============  ============
   placed cells, spares apart           57,054        57,236 + 560
   utilization                          52.37%        52.46%
   setup slack, sign-off                +0.770 ns     +0.770 ns
   hold slack, sign-off                 +0.039 ns     +0.069 ns
   clk insertion, skew                  2.215, 0.530  2.169, 0.596
   hold cells                           4.27%         3.85%
   scan wirelength share                6.45%         6.46%
   routed signal wire                   3.877 m       3.866 m
   power at the workload                29.9 mW (6)   32.5 mW (8)
   BIST power, its drop at 1.25 times   46.9 mW,      46.6 mW,
                                        0.358%        0.354%
   ===================================  ============  ============

Global routing ended one track over the adjusted capacity on one Metal1
edge, where the router still had free tracks (GRT-9010), in the channel
mouth in front of sample buffer 3; R33 had none. Detailed routing finished
with no violation. The sign-off command's checks of bench, size,
placement, routing, power, slack, constraints, exceptions and goals ran on
R36 with ``--record`` and wrote ``runs/signoff.csv``; all passed but the
routing check's 'tool:' item. The project's own checks all passed but the
scan wirelength share, 6.46% against 5%, which stays in
``signoff/pending``.

R37: release 1.1 from a clean checkout
======================================

Release 1.1 is commit c915950, which records R36. R37 is a clean clone of
it with an empty build folder and an empty HOME, through:

.. code-block:: text

   make signoff
   make handoff handoff-check

The final netlist of R37 has the same checksum as R36's, so the layout is
the same. The stages took the times of the next table, from the end times
of their logs; the flow ran at six threads, and CI of the same commit ran
beside it for its first 17 minutes.

.. table:: Stages of R37

   ==========================================  ==========  =========
   Stage                                       Ended       Minutes
   ==========================================  ==========  =========
   synthesis to power grid                     07:59:11    0.3
   global placement                            08:00:13    1.0
   scan stitch and spares                      08:02:03    1.8
   placement repair                            08:02:49    0.8
   clock tree                                  08:05:53    3.1
   scan enable tree and scan order             08:08:24    2.5
   post-tree repair                            08:09:58    1.6
   global route                                08:11:28    1.5
   detailed route                              08:12:07    0.7
   ECO                                         08:12:40    0.6
   fill, final views and GDS merge             08:13:23    0.7
   sign-off command and own checks             09:15:32    62
   hand-off views and their checks             09:16:45    1.2
   ==========================================  ==========  =========

The sign-off command ended as follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 836 s
   OPEN  routing      5 of 6 items passed, 1322 s
   PASS  power        5 of 5 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1639 s
   PASS  rtl          7 of 7 items passed, 2022 s
   PASS  lvs          26 of 26 items passed, 2718 s
   PASS  drc          3 of 3 items passed, 3354 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN alnwick_demod (not signed off): 28 passed; open: routing;
   not applicable: lock, frozen, rebuilt, levels, faults

The open item is the routing check's top layer, the 'tool:' row of
``signoff/pending``. The lock check has nothing to compare in a clone that
stands outside the project's workspace. The record check found every
recorded figure of R36 again. The own checks passed but for the layout
figures, which miss on the scan wirelength share (6.46%), so ``make
signoff`` exits with status 2. The hand-off checks passed, 282 of 282.

.. table:: Figures of release 1.1 (R37)

   ==========================================  ==============================
   Figure                                      R37
   ==========================================  ==============================
   setup slack, worst over modes and corners   +0.770 ns
   hold slack, worst over modes and corners    +0.069 ns
   power at the eight-channel workload         32.5 mW (clock 9.2 mW,
                                               macros 7.9 mW)
   static IR drop at that power                0.225% (2.43 mV)
   BIST power, its drop at 1.25 times          46.6 mW, 0.321% VDD,
                                               0.354% VSS
   coverage, lines and branches                99.2%, 97.7%
   mutants, all and control                    28 of 30, 20 of 20
   DRC, LVS                                    0 markers, 26 of 26
   spare report                                0 faults, 560 spares
   ==========================================  ==============================

The BIST power is the heavier of the two loads, so the specification's drop
at 1.25 times the heavier power is the BIST figure, 0.354% against 2%. The
workload's gate-level runs on the final netlist, from three random starts
and from all ones, printed the RTL's figures: 5,711 window cycles, no
sample lost, 4,003 ksps and 57% engine occupancy.

R38: release bars
=================

R38 ran ``signoff run signoff/alnwick_demod.toml --release`` in the clean
checkout of R37, on its build, with sign-off command version 1.6d. It took
53 minutes. The verdict was SIGNOFF FAIL: at a release an item on the
pending list counts as failed, and the one that failed is the routing
check's top layer, the 'tool:' row.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1142 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
           2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...
   PASS  drc          3 of 3 items passed, 3193 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL alnwick_demod (not signed off): 28 passed; failed: routing;
   not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed under the release bars. The 32 items are the chip's
ports on the pads' TopMetal2 bond pins, and ``make check-route-layers``
finds no routed segment above Metal5. Release 1.1 is therefore not signed
off; its open items are the 'tool:' routing row and the scan wirelength
share, both in ``signoff/pending``.
