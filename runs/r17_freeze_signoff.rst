..
   ============================================================================
   r17_freeze_signoff.rst
   Outline, fill, clock lead and scan order up to RTL freeze
   ============================================================================

=================================================
R17: outline, fill and clock lead at RTL freeze
=================================================

.. sectnum::

What was run
============

R12 laid out the RTL of commit bc7e7ab with the flow of the same commit, so
that the Gray-coded link drop counts of commit 02a7fd1 were routed. R13 to
R17 are ``make final`` runs of the flow changes below, each from synthesis
on, with six threads. R13 and R14 take the RTL of R12. R15 to R17 take the
RTL with the eight-place readback queue (commit 1dc83e8). R17 is R16 with
denser Metal1 fill, and the same in every stage before the fill. A full
sign-off ran on R14 and on R17:

.. code-block:: text

   signoff run signoff/alnwick_demod.toml -D flow=FOLDER -j 10 --record

Each stage of a run took about nine minutes in all. The sign-off of R14 took
56 minutes, most of it in DRC.

Causes and fixes
================

Outline. The core was set from the stitched cell area, and the clock tree,
the repairs and the hold cells then added 12% (824,786 to 921,686 um² in
R10), so utilization came out at 54.14%. The floorplan now grows the
stitched area by that share before it sizes the core. R14 came out at
52.43% on a 2,056.32 um core, and R17, with the larger queue, at 51.69% on
2,086.56 um.

Density. The platform's fill rules left Metal2 at 28.26% over the die
against 35% (R12 with the old fill). Metal2 fill now takes 5 um squares
down to 1 um shapes at the rules' 0.42 um spacing, the GDS merge adds metal
squares between the seal ring and the pad ring and Activ and GatPoly squares
between the pad ring and the core. The kit's density deck then read the R12
layout as follows.

.. code-block:: text

   Activ      Density % = 37.81%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.37%  [Min = 15.00%]
   Metal1     Density % = 37.16%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 35.67%  [Min = 35.00%,  Max = 60.00%]

The sign-off of R14 then failed only Metal1's window rule in the east:

.. code-block:: text

   fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
        coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        at (2000.00, 800.00), (2000.00, 2000.00)

Metal1 fill now takes smaller shapes as well (847,122 um² of fill on the
R16 database against 137,050 um²).

Macro lead. Three macros stayed at 0.18 to 0.22 ns, because their parent
clock nets were full. The pins now go up one more level where the parent is
full, and a small buffer takes back a lead that overshoots. The tree stage
aims 0.12 ns above the window, which extraction took back in R13. Measured
on the final database, R14 had all ten macros at 0.342 to 0.452 ns. With
the larger core of R16, extraction took back up to 0.2 ns, and five macros
ended at 0.27 to 0.29 ns.

Divided clock. The layout figures read hclk's insertion delay from the
latency line of the clock latency report, which counts the source latency
twice for a generated clock. In R13 the report gave 1.927 ns of source and
2.478 ns of network latency, and the traced clock path to the latest host
register was 2.478 ns long. The script now takes the largest network
latency of a generated clock. With that, R17 reads 2.980 ns. A trial that
clocked the divider from its own spur off the trunk (R13) gave 2.478 ns but
put the divider flops 0.65 ns ahead of the core registers, which broke the
clk skew figure and a scan hold path that hold repair cannot reach, and was
taken out again.

Scan order. Each band was ordered by x only. The chains are now built from
a greedy tour and improved by moving flops and reversing stretches, priced
as the scan wirelength figure counts a link. Routed chain links went from
549,308 um (R10) to 155,853 um (R14) and 131,353 um (R17).

Readback queue. A new testbench run, read_burst, queues eight register reads
while clk is stopped. Four of the eight readbacks were dropped with 46 bytes
of the record FIFO free, because the writer held two. The queue now has
eight places, as many as the sample FIFO holds frames. This added 288 flops
and moved the core one step of 30.24 um.

Chain ends. With the larger core, R15 stopped at post-tree repair:

.. code-block:: text

   Endpoint: host_data[1] (output port clocked by clk), capture_slow
   u_fft_engine.u_twiddle.twiddle_re[7]/Q    0.899  cap 0.133 slew 0.846
   u_pad_host_data_1/pad                     3.913  cap 5.000 (board)
   required 7.526, arrival 8.873, slack -1.347
   [ERROR RSZ-0060] Max buffer count reached.

Chain 1 ended on a heavily loaded core register. Every chain now ends on a
host-tree flop, and each tail buffer stands by its scan-out pad. The spurs
of the test clock multiplexers start at the trunk buffer with the shortest
path from the clk pad, which brings the host branch 0.19 ns earlier. R16
closed capture mode at +0.529 ns.

Figures
=======

The figures of the runs are given in the next table. Cell counts are those of
the synthesis log, with pads and macros. Timing and hold are those of the
ECO stage on extracted wires, the others come from
``scripts/layout_figures.tcl`` on the final database.

============================ ========= ========= ========= =========
Figure                       R12       R14       R16       R17
============================ ========= ========= ========= =========
cells after synthesis        44,806    44,806    46,230    46,230
core (um)                    2,026.08  2,056.32  2,086.56  2,086.56
utilization                  54.29%    52.43%    51.69%    51.69%
WNS, worst mode (ns)         +0.007    +0.066    +0.529    +0.529
hold, worst (ns)             +0.035    +0.041    +0.059    +0.059
hold cell share              2.92%     2.22%     2.40%     2.40%
global route overflow        441       134       197       197
scan wirelength share        16.49%    8.36%     7.67%     7.67%
clk skew (ns)                0.574     0.740     0.602     0.602
hclk insertion (ns)          n/a       2.947     2.980     2.980
macros with 0.3 to 0.5 ns    1 of 10   10 of 10  5 of 10   5 of 10
============================ ========= ========= ========= =========

R12's hclk figure was read the old way (5.015 ns) and is left out.

Sign-off of R17
===============

The full sign-off of R17 took 53 minutes on ten cores, with the kit's extra
DRC rules left out. Its verdict and the lines of its open item were:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1438 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at
           2346.000 2573.500 um, host_clk on TopMetal2 at 2573.500 1171.000 um, ...
   PASS  lvs          26 of 26 items passed, 2878 s
   PASS  drc          3 of 3 items passed, 3164 s
   SIGNOFF OPEN alnwick_demod (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

The top-layer item is the open item whose reason starts with 'tool:': the
32 nets are the chip's ports on the pads' TopMetal2 bond pins, and
``make check-route-layers`` finds no routed wire above Metal5. The figures
of the run are given in the next table, and the run wrote them to
``runs/signoff.csv`` as well.

============================ =====================================
Figure                       Sign-off R17
============================ =====================================
setup slack, worst           +0.375 ns
hold slack, worst            +0.037 ns
power                        49.8 mW (func workload, slow)
static IR drop               0.22% (VDD and VSS), limit 1.6%
die, core                    2,630.88 um, 2,086.56 um square
cell area                    949,748 um²
signal wire                  3,632,130 um
cells after synthesis        46,200
window cycles, BIST cycles   5,711, 30,846
============================ =====================================

The project's own checks ran by ``make checks`` on the same layout. All
eight chains shifted on the final netlist (980 and 981 flops), every control
output was known within 16 core clock cycles of reset release, the ten
macros passed BIST in 30,871 cycles on the final netlist, BIST drew 69.2 mW
with 0.378% drop on VDD and 0.357% on VSS at 1.25 times, and tdo leaves
21.532 ns against the falling edge of tck (-3.468 ns against the rising
edge). The first BIST IR run failed because the feed points still stood for
the R14 die, and passed once they were moved (commit a1a8d22).

What failed or was not checked
==============================

The clk skew of 0.602 ns, the macro lead at five of ten macros and the scan
wirelength share of 7.67% miss their targets and stand in the open items.
The scan enable alone takes 3.9% of the signal wire, so the 5% share would
leave about 40,000 um for 7,900 chain links. The skew figure takes the
earliest arrival with the early derate against the latest with the late
derate, and its earliest sink is a led macro clock pin.

The density deck's figures above are those of the R12 layout with the new
fill, run by hand. On R17 the density rules were judged only by the
sign-off run. Skew in capture mode, where the sample and host branches hang
behind their spurs, is not measured by the layout figures. The sample branch
reaches its flops about 0.46 ns after the core leaves at the tree stage of
R16.
