..
   ============================================================================
   r18_r22_eight_channels.rst
   Eight channels, clock gates and clock closure
   ============================================================================

===========================================================
R18 to R22: eight channels, clock gates and clock closure
===========================================================

.. sectnum::

What was run
============

The RTL went back to eight channels and gained 144 clock gates (commit
c1fc8c1). R18 laid out the eight-channel RTL without gates: two runs to
global route (60 um and 72 um pin channels), and one run to the final views
(the RTL of commit ad8d24e with ``CHANNELS = 8``, flow of commit 74e479e with
hold repair capped at 15% of the instances), whose power the sign-off
command measured alone (``--only power``). R19 to R22 laid out the gated RTL
of commit c1fc8c1. R19 and R22 ran stage by stage from saved databases, R20
and R21 by ``make final`` from synthesis, all with six threads. Each took
about 13 minutes. The layout figures (``scripts/layout_figures.tcl``) were
read on each final database. No full sign-off ran on R18 to R22.

Causes and fixes
================

Channel mouths. At eight channels global routing overflowed by 51 tracks on
47 edges, all at the east ends of the four sample pin channels, where both
macros' buses of a pair turn into the centre column. Widening the channels
from 60 to 72 um took it to 41 in the trial to global route, and R18's full
run, with Metal2 cut by 0.50, ended at 54. The gated design left two
tracks with the same cut (R19), and none, five and one with Metal2 cut by
0.45 (R20 to R22), so the cut went on to 0.40.

Gated trees. Built in one call, the trees behind the 144 gates were not
balanced against the trees in front of them, so a gated bank ran a whole
tree depth late: 0.73 ns of hold at the slow corner on the transform
engine's result registers, 1,406 hold endpoints, and hold repair stopped at
its buffer cap (RSZ-0060). The trees behind gates and test multiplexers are
now built first and the root trees afterwards, which the tree builder
balances with the latency below each pin (CTS-0927: the tap net reaches a
clock gate 1,198 ps ahead of its last register). Hold endpoints fell to 944,
and with the cap raised from 8% to 15% of the instances hold repair ended
at +0.100 ns with 4,447 buffers, 3.62% of the cell area.

Capture-mode outputs. Balancing the host branch with the core tree failed
the capture-mode scan-out paths by up to 0.85 ns: a chain's last flop, the
16 mA pad and the 5 pF load take about 5.3 ns, and the tester strobe at 90%
of 8.695 ns left too little. The tester strobes scan-out in shift cycles
only and masks the outputs in the capture cycles, so capture mode now times
no output for setup (its hold stays timed), and the memory-port testbench
asserts the strobe rule.

Outline. R19 grew from 839,256 um² stitched to 1,025,011 um² routed, 22%
against the 12% of R10, with the gated design's hold cells, and came out at
53.89% utilization. The floorplan takes the 22% from R20 on: a 2,237.76 um
core and a 2,782.08 um die, at 52.19% to 52.52% in R20 to R22.

Skew. The figure took the latest late arrival less the earliest early one,
which counts the derates of the shared clock path twice; it now takes them
back for each pair of the 40 latest and 40 earliest sinks. On R19 that
reads 0.679 ns against 0.781 ns. The worst pairs ran from a led sample
buffer to a read register or a host FIFO entry: the register spread with
derates was about 0.45 ns, against the 0.2 ns that the lead of 0.25 to
0.35 ns was chosen for. The lead had been aimed 0.12 ns above the window to
allow for what extraction takes back. With no margin (R21) the extracted
lead came to 0.13 to 0.25 ns and the skew to 0.552 ns in every mode; a
lower window of 0.15 to 0.25 ns (R22) gave 0.553 ns for fewer hold cells in
that run, and was not kept, since the skew did not improve.

Results
=======

The next table gives the runs' figures. Timing is that of the ECO stage on
extracted wires, worst over the modes; hold is the worst at the fast
corner. Skew is clk's, the same in all four modes from R19 on.

.. table:: Eight-channel runs

   ==============================  =========  =========  =========  =========  =========  =========
   Figure                          R18 final  R19        R20        R21        R22        limit
   ==============================  =========  =========  =========  =========  =========  =========
   clock gates                     0          144        144        144        144
   global route overflow (tracks)  54         2          0          5          1          0
   router violations               0          0          0          0          0          0
   setup WNS (ns)                  +1.040     +0.952     +0.891     +0.658     +1.012     ≥ 0
   hold (ns, fast)                 +0.045     +0.033     +0.028     +0.122     0.000      ≥ 0
   utilization (%)                 n/a        53.89      52.19      52.52      52.33      52 ± 1
   hold cells (% of area)          2.23       4.19       3.51       5.37       4.34       < 8
   clk skew (ns)                   n/a        0.679      0.697      0.552      0.553      < 0.6
   macro lead (ns)                 n/a        0.18-0.39  0.22-0.42  0.13-0.25  0.08-0.16
   scan wire (%)                   n/a        7.05       7.03       7.31       6.97       < 5
   power at the workload (mW)      51.7       n/a        n/a        n/a        n/a
   ==============================  =========  =========  =========  =========  =========  =========

Scan wire stays near 7%: on R20 the chain links took 132,375 um and the
scan enable tree 111,678 um of 3,471,755 um. The enable tree, a spanning
tree from its pad with a buffer at every eighth pin or 400 um, took 111,000
to 112,000 um against 120,968 um for the balanced tree that repair built at
eight channels, and the chain order taken again after the tree gained 1 to
4% at its own stage and little after repair.

Not run or not met
==================

R18's own figures other than power were not read, and no full sign-off ran
on R18 to R22. R22 left hold at 0.000 ns on extracted wires, which led to
the ECO stage's hold margin of 0.03 ns. R21 entered detailed routing with
five tracks of overflow. Scan wire misses
the 5% limit in every run.
