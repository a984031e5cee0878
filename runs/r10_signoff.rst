..
   ============================================================================
   r10_signoff.rst
   Six-channel chip from synthesis to a full sign-off run
   ============================================================================

==========================================
R10: full sign-off run of the routed chip
==========================================

.. sectnum::

What was run
============

The RTL of 08:08 on 2026-12-20 went through ``make final scan-chains`` from
synthesis on, with the flow of R09. Synthesis gave 44,498 cells with 7,535
registers. The first make call was stopped at the kit's metal fill script,
which R09 had shown to take ten minutes, and the final stage was given the
database fill instead. A second make call then rebuilt only the GDS. The
full sign-off ran once on the result:

.. code-block:: text

   signoff run signoff/alnwick_demod.toml -D flow=FOLDER -j 8 --record

It took 51 minutes, with the kit's extra DRC rules left out
(``[decks] extra_rules = false``).

Stages
======

The figures of each stage are given in the next table. WNS and TNS are the
worst over the four modes at the slow corner, hold the worst over the modes
at both corners from the tree on. Up to the global route the wires are
estimates, and the ECO stage reads extracted wires.

================== ========= ========= ========= ========= ===== ========== ==========
Stage              WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area (um²) Hold cells
================== ========= ========= ========= ========= ===== ========== ==========
placement repair   +1.104    0.000     -0.629    0.100     n/a   862,885    n/a
clock tree         -1.465    -8.209    -1.777    n/a       n/a   889,943    n/a
post-tree repair   -0.823    -4.242    +0.010    n/a       n/a   909,575    2.38%
global route       +0.088    0.000     +0.101    52        n/a   921,686    2.96%
detailed route     n/a       n/a       n/a       n/a       0     921,686    2.96%
ECO, extracted     +0.023    0.000     +0.028    n/a       0     921,686    2.96%
================== ========= ========= ========= ========= ===== ========== ==========

Hold cells are counted by the name that hold repair gives them, as a share
of the cell area. Overflow is the global placement's at placement repair and
the global route's in tracks over the reduced layer capacity. The router
needed two passes (20,385 violations, then none) in 32 s. On extracted wires
the ECO stage found nothing to repair.

The tree is given in the next table, from the ECO stage for the core clock
and from the tree stage for the branches and macros.

==================================== ======================================
Figure                               Value
==================================== ======================================
trunk                                8 x sg13g2_buf_16 over 1,938 um
core tree behind the tap             1,107 to 1,219 ps, skew 112 ps
insertion delay at the scan flops    2.15 to 2.41 ns (slow, extracted)
skew at the scan flops               0.26 ns
sample branch in capture mode        2.819 ns against 2.453 ns of the core
host branch in capture mode          2.058 ns against 2.453 ns of the core
macro lead                           0.35 to 0.48 ns at five macros,
                                     0.19 to 0.21 ns at the other five
hold cell share                      2.96%
==================================== ======================================

Sign-off
========

The verdict was a fail:

.. code-block:: text

   SIGNOFF FAIL alnwick_demod (not signed off): 11 passed; failed: equiv, rtl,
   structure, crossings, placement, macros, grid, antenna, power, ir, corners,
   parasitics, slack, clocks, electrical, record; open: routing, drc, lvs

Sixteen of the failed checks failed only on rows of the pending list under
which nothing failed any more, such as

.. code-block:: text

   FAIL  slack        78 of 79 items passed, 421 s
           fail pending/*: nothing fails under the pending row alnwick_demod:slack: remove the row

Those rows stood for stages that did not exist before and are removed. The
items that failed on the layout are the following.

.. code-block:: text

   fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2300.000 2528.500 um, ...
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
        ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ...' at (1600.00, 800.00)
   fail devices: 4 devices or device layers are drawn outside the netlist's cells:
        diffusion or poly over a cell at (46.60, 46.60), ...

The 32 nets above Metal5 are the chip's ports, which sit on the pads'
TopMetal2 bond pins. No routed wire lies above Metal5, which
``make check-route-layers`` reads from the final DEF, and which it was seen
to fail on a copy of the DEF with the Metal5 wires renamed to TopMetal1. The
row is kept open as a fault of the check.

The density markers come from the fill. The platform's fill rules leave
Metal2 under 35% over the whole die and under 25% in 27 windows, and Metal3
in one. The other density rules, Activ and GatPoly among them, passed.

The LVS markers are the seal ring's corners. Their Activ and pSD reach
53.2 um in from the die edge, over the corner pad cells placed 40 um in.
The pad ring now starts 55 um in, which keeps the die at 2,570.40 um.

The figures of the run are given in the next table.

============================ =====================================
Figure                       Sign-off R10
============================ =====================================
setup slack, worst           +0.003 ns (capture, slow)
setup slack, func slow       +0.024 ns
hold slack, worst            +0.038 ns (fast corner)
power                        48.1 mW (func workload, slow)
static IR drop               0.23% (VDD), limit 1.6%
die, core                    2,570.40 um, 2,026.08 um square
utilization                  54.1%
signal wire                  3,968,747 um, none above Metal5
router violations            0
DRC markers                  29 (density rules only)
window cycles, BIST cycles   5,711, 30,846
============================ =====================================

The run also wrote its figures to ``runs/signoff.csv`` (``--record``).

What failed or was not checked
==============================

The run's own ``clock_latency_ns`` of 3.80 ns is the hclk arrival, which
counts the core tree up to the divider and the host tree behind it. The
core clock's insertion delay stays at 2.41 ns.

The Metal2 and Metal3 density is not mended yet. The kit's metal fill script
on top of the database fill is the next step, and its DRC run is still to
be made.

After this run the scripts lost three settings that no stage read and a
second count of the hold cells in the post-tree repair stage, and the tool's
own options moved into the tools folder's hook file. Neither changes the
layout: the clock tree and ECO stages, run again with the hook on the
databases of this run, gave the same macro leads, clock figures and timing.

Pad ring clear of the seal ring (R11)
=====================================

With the pad ring 55 um in, ``make final`` was started again on the work
tree's RTL of 09:19 (44,806 cells after synthesis). The stages ran up to the
ECO stage under make, which then stopped because the hook had been added
while the run was going and was not yet in its environment. The ECO stage,
the final stage and the GDS merge were run by hand from the same scripts,
with the hook. Only ``lvs`` and ``routing`` of the sign-off were run on the
result, with the figures in the next table.

============================ ======================= =======================
Figure                       R10                     R11
============================ ======================= =======================
WNS, worst mode (ns)         +0.023                  +0.007
hold, worst (ns)             +0.028                  +0.035
global route overflow        52                      441
router violations            0                       0
area (um²)                   921,686                 927,734
hold cell share              2.96%                   2.92%
insertion delay (ns)         2.15 to 2.41            2.16 to 2.34
skew (ns)                    0.26                    0.18
macros with 0.3 ns lead      5 of 10                 7 of 10
chains (flops)               935 and 936             944 and 945
lockup latches               6                       8
sign-off routing             top_layer open          top_layer open
sign-off lvs                 devices failed          all 26 items passed
============================ ======================= =======================

In the R11 run the lvs check failed only on its pending row, under which
nothing failed any more, and that row is removed. DRC, timing and the other
checks of the sign-off were not run on R11.
