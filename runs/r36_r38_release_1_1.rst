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
