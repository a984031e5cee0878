..
   ============================================================================
   r08_clock_tree.rst
   Clock trunk, tree and macro lead of the six-channel design
   ============================================================================

================================================
R08: clock trunk, tree and macro lead
================================================

.. sectnum::

What was run
============

The six-channel RTL of 07:43 on 2026-12-20 (``CHANNELS = 6``, ten macros)
went through synthesis and ``make place``. Synthesis gave 44,338 cells with
7,487 registers. The core came out at 2,026.08 um and the die at
2,570.40 um. The stitch made eight chains of 929 and 930 flops with eight
lockup latches. Placement repair left +1.247 ns of setup, -0.650 ns of hold
and 857,373 um² of cells.

The clock tree stage (``flow/cts.tcl``) was then run several times on that
placement, each time followed by a look at the tree and at the placed
timing. The post-tree repair (``flow/cts_repair.tcl``) ran on the last tree.

Tree trials
===========

Each trial is given in the next table, with the latency and skew of the core
tree behind the tap as the tree builder reported them (estimated wires, slow
corner).

======================================= ============== ========= ===============================
Trial                                   Latency (ps)   Skew (ps) Outcome
======================================= ============== ========= ===============================
built from the clock sources, trunk     2,013 - 3,762  1,749     rejected: the divider and
kept                                                             multiplexer branches spread
                                                                 by 2.6 ns
built from the tap net, inverters,      850 - 1,179    328       capture -1.979 ns, test
skew bound 0.35 ns                                               multiplexer branches late
skew bound 0.12 ns                      822 - 994      173       a pin lifted through an
                                                                 inverter came out inverted
buffers only                            1,124 - 1,258  134       macros could not be lifted,
                                                                 every parent net was full
leaf clusters of 6, kept                1,209 - 1,326  117       five of ten macros lifted
======================================= ============== ========= ===============================

The kept tree starts at the clk pad by the north-east corner. Eight
sg13g2_buf_16 run 1,938 um along the top of the core and down the centre
column to the tap point at the core centre (1,285, 1,285). The tree is built
from the tap net and from the nets behind the two test multiplexers and the
tck pad, so the trunk stays as placed.

Test multiplexer branches
=========================

In test mode the sample and host domains hang on the core tree behind their
multiplexers, which the tree builder does not balance against the rest. Their
clk inputs first sat on leaves of the core tree, so that each branch started
where the core registers end. Pulling an input up to the tap net gained
nothing, since it left a 1 mm wire from the centre to the west strip. Each
input now gets a spur of four trunk buffers from the tap. The mean arrivals
in capture mode are given in the next table.

================== =========== =========== ===========
Branch             Core (ns)   Before (ns) After (ns)
================== =========== =========== ===========
sample domain      2.570       3.668       2.912
host domain        2.570       3.559       2.781
================== =========== =========== ===========

The 0.34 ns that the sample branch still arrives late is left to the repair
in capture mode, where it passes (R09).

Macro lead
==========

Each macro's clock pins are lifted up the tree until they run at least 0.3 ns
ahead of the registers that write and read the macro. A leaf buffer left
without loads is removed, and where the parent net would pass the fanout
limit of 8 the leaf buffer is made stronger instead. The leads, as means over
each macro's registers, are given in the next table.

==================================== =========== =========== =======
Macro                                Before (ns) After (ns)  Lifts
==================================== =========== =========== =======
``g_channel[0]`` sample buffer       0.047       0.353       2
``g_channel[1]`` sample buffer       0.038       0.085       2
``g_channel[2]`` sample buffer       0.027       0.135       1
``g_channel[3]`` sample buffer       0.053       0.332       2
``g_channel[4]`` sample buffer       0.085       0.373       2
``g_channel[5]`` sample buffer       0.137       0.383       2
``u_demapper`` soft values           0.074       0.234       2
``u_det_track`` context state        0.038       0.220       2
``u_fft_engine`` ping                0.011       0.011       2
``u_fft_engine`` pong                0.113       0.375       2
==================================== =========== =========== =======

Five macros reach the planned 0.3 to 0.5 ns and five do not, because their
parent nets were full. Their remaining hold is mended by delay cells.

BIST clock pins
===============

The first post-tree repair showed the ping macro's A_BIST_CLK on another net
than its A_CLK. The tree builder takes each macro clock pin as a sink of its
own and had put the two on different leaves in six of the ten macros. The
stage now joins A_BIST_CLK back to the A_CLK net right after the tree, as
the plan requires.

Post-tree repair
================

The repair times all four modes at the slow and the fast corner with
propagated clocks. The figures of the first tree and of the kept one are
given in the next table.

====================== =============== ===============
Figure                 First tree      Kept tree
====================== =============== ===============
WNS func (ns)          +0.081          +0.081
WNS capture (ns)       -0.574          -0.570
WNS shift (ns)         +1.153          +1.153
hold, worst (ns)       +0.024          +0.010
hold cells             3,689           3,998
hold cell share (%)    3.42            3.68
cells                  56,553          56,868
area (um²)             915,408         917,569
====================== =============== ===============

The ends that miss in capture mode are the scan-out ports host_data[0:7].
With the clock propagated, the launching flops see 2.5 to 2.9 ns of
insertion delay ahead of the 16 mA pad and its 5 pF board load, against an
output delay of 10% of the period. Setup repair shortened these paths to
-0.57 ns and stopped there. R09 continues from this database.
