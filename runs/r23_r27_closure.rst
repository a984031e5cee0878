..
   ============================================================================
   r23_r27_closure.rst
   Closure of the gated eight-channel layout
   ============================================================================

=====================================================
R23 to R27: closure of the gated eight-channel layout
=====================================================

.. sectnum::

What was run
============

R23 is ``make final`` from a clean checkout of commit fba7400, followed by a
full sign-off run (``signoff run signoff/alnwick_demod.toml -D flow=FOLDER
-j 8 --record``, 58 minutes). CI ran on the same commit. R24 and R26 are
stage-by-stage runs of the later flow changes from saved databases, each
followed by the layout figures; R26 also ran ``make handoff`` and
``make checks``. R27 is ``make final`` of commit 0187cba from synthesis, the
layout of the RTL with packed register arrays, with a full sign-off run.

Causes and fixes
================

Read registers. CI's floorplan check failed R23: the sample buffers' read
registers ended up to 263 um from their pins against 150 um. The placement
set them down beside their pins, but off the site grid and on top of the
write registers that global placement had put in the same rows, and the
stitch's legalization pushed them away. They are now set on legal sites of
the three rows in front of the pins, with their rows' orientation, and held
there while the stitch legalizes the rest. The longest read wire fell to
21 um (R24).

RTL check. The sign-off command's RTL check could not read R23's RTL: its
reader kept seven register arrays as memories, because each entry is written
on a clock gate of its own::

   Not mapping memory \u_core.u_host_tx.u_fifo.bytes in module \alnwick_demod
   (write clock 1 is incompatible with other clocks).

The arrays (the host FIFO bytes, the readback queue, the transform engine's
macro input registers, the maxima's bin and Gray stages) are now declared
packed, which is the same logic as plain registers. All 12 bench runs pass on
the changed RTL.

Antenna. R23 failed the antenna check on one net, the input of a hold buffer
that the ECO stage had added and routed over Metal5 (ratio 329.06 against
200). The ECO stage now checks the antennas after its reroute, and adds
diodes and routes again where a net breaks a rule.

Overflow. R24 entered detailed routing with one track of overflow at a
channel mouth, left by the incremental route after repair. The global route
stage now routes the repaired netlist anew, which takes seven seconds and
ends with no overflow (R26).

Skew. R24 read 0.681 ns of clk skew, from the led transform ping buffer
(earliest at 1.499 ns) to the record writer's gated output shifter (latest at
2.272 ns). The registers alone spread over about 0.5 ns with the derates,
more than the 0.2 ns that the lead window had been chosen for, so the lead is
aimed at 0.15 to 0.25 ns on the tree stage's estimate. R26 read 0.578 ns in
every mode, with the macros led by 0.06 to 0.19 ns and hold cells at 4.99% of
the area. A lift for a gated bank that ends more than 0.1 ns after the
core's mean was added as well, but the tree stage's estimate saw no such
bank, so it changed nothing in R26.

Results
=======

The next table gives the runs' figures. Timing of R23 is sign-off's; that of
R24 and R26 is the ECO stage's on extracted wires. Power of R23 is that of
the functional workload at the slow corner.

.. table:: Closure runs

   ==============================  =========  =========  =========  =========
   Figure                          R23        R24        R26        limit
   ==============================  =========  =========  =========  =========
   setup WNS (ns)                  +0.865     +0.977     +0.814     ≥ 0
   hold (ns)                       +0.052     +0.031     +0.088     ≥ 0
   global route overflow (tracks)  0          1          0          0
   router violations               0          0          0          0
   utilization (%)                 52.27      52.34      52.57      52 ± 1
   hold cells (% of area)          n/a        4.08       4.99       < 8
   clk skew, every mode (ns)       n/a        0.681      0.578      < 0.6
   scan wire (%)                   n/a        6.76       6.76       < 5
   longest read wire (um)          263        21         21         150
   power (mW)                      29.6       n/a        n/a
   static IR drop (%)              0.157      n/a        n/a        1.6
   ==============================  =========  =========  =========  =========

R23's sign-off ended SIGNOFF FAIL: 26 checks passed, DRC and LVS among them,
the RTL check could not run and the antenna check failed on the net above;
the routing check's top-layer item stayed open as before. R26's own checks
passed except the scan wire share: 8 chains of 1,024 flops shift, the reset
check found no unknown output, BIST passed 12 of 12 macros in 30,865 cycles
(BIST power 46.1 mW, drop 0.269% and 0.293% at 1.25 times), the memory-port
patterns passed 12 of 12 macros in 42,064 cycles and both clock pins of
every macro share a net.

Scan wire. The chain links took 128,150 um and the scan enable tree
109,489 um of 3,517,013 um in R26: 3.64% and 3.11%, 6.76% together. Three
attempts have been made (the link-cost order, the placement-driven enable
tree, the order taken again after the tree), and the share stays listed.

R27
===

R27 lays out the frozen RTL (commit 0187cba) by ``make final`` from
synthesis in 12.5 minutes, and was signed off in 55.5 minutes with
``--record``, which wrote ``runs/signoff.csv``. The same database went
through ``make handoff``, ``make handoff-check``, ``make checks`` and
``make checks-cases``. The sign-off ended:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  rtl          7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  routing      5 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN alnwick_demod (not signed off): 28 passed; open: routing

The open item is the routing check's top layer, the 'tool:' row of
``signoff/pending``; ``make check-route-layers`` found 0 routed segments
above Metal5 on the same database. The worst paths of each mode are given in
the next table (sign-off's reports, slow corner for setup and fast for
hold).

.. table:: Worst paths of R27 by mode

   ========  =====  ==========  ===============================================================
   Mode      Check  Slack (ns)  Path
   ========  =====  ==========  ===============================================================
   func      setup  +0.508      mbist expected bit of group 0 to the fail flag of sample
                                buffer 3's collar
   func      hold   +0.069      sample buffer 7's write register to its macro's A_DIN
   capture   setup  +0.508      as in func
   capture   hold   +0.069      as in func
   shift     setup  +1.427      rst_n to a dechirp phase register (recovery)
   shift     hold   +0.063      hclk_count[1] to a butterfly register's scan input
   bist      setup  +0.508      as in func
   bist      hold   +0.069      as in func
   ========  =====  ==========  ===============================================================

The own checks gave: 8 chains of 1,024 flops shift, 0 unknown control
outputs after reset, BIST 12 of 12 macros in 30,865 cycles at 46.0 mW with
0.280% and 0.299% of drop at 1.25 times, memory ports 12 of 12 macros in
40 patterns and 42,064 cycles, both clock pins of all 12 macros on one net,
tdo +21.453 ns against the falling edge (−3.547 ns against the rising), clk
insertion 2.056 ns and skew 0.478 ns in every mode, hold cells 3.70%,
utilization 52.20%, and scan wire 6.50%, the one miss. Every check failed
its bad input in ``make checks-cases``.

Global routing of R27 ended 11 tracks over the adjusted capacity on 9 gcell
edges, all at the sample channels' mouths and all with free tracks, after
the full route of the repaired netlist; detailed routing ended with no
violation. A trial with Metal2 cut by 0.35 and Metal4 by 0.10 still left
8 tracks, because the router stops once every overfull edge has free tracks.

Not run
=======

R24 and R26 had no sign-off run of their own. The gated-bank lift is not
shown to work, since no bank qualified.
