..
   ============================================================================
   r52_r56_release_2_1.rst
   Release 2.1, the four functional repairs
   ============================================================================

====================================================
R52 to R56: release 2.1, the four functional repairs
====================================================

.. sectnum::

The change
==========

Release 2.1 lays out the RTL of commit c3f197a, which repairs four faults of
release 2.0 (record ``r50_r51_repairs_2_1.rst``): a BIST run stopped by
rst_n started again at the release, a window 65,536 or more samples behind
was taken as a few samples behind, a stale skip added at most 4,095 to
LOST_SAMPLES, and frames dropped while clk was stopped were counted modulo
256. The repairs add 124 registers, more than the 40 spare flops of release
2.0, so release 2.1 is an all-layer revision, and IDCODE version 0x3
(0x3A1D0001) marks it. The outline of the RTL freeze is kept: the die area
is a locked goal.

The trial layout R51 of that RTL at the frozen outline missed the 52% +/- 1
utilization band (53.18%) and the capture-mode clk skew limit (0.761 ns).
Two flow changes, each tried in a trial layout of its own, brought both in.

.. table:: Runs of release 2.1

   =====  =====================================  ==============================================================
   Run    Flow                                   What it decided
   =====  =====================================  ==============================================================
   R52    commit aedfada, main build, from the   a test multiplexer's spur only where it lands nearer the core
          clock tree stage                       mean: clk skew 0.572 ns in every mode
   R53    commit 5ab63b1, main build, from the   delay cells in hold repair: hold cells 5.88% to 2.64%,
          power grid stage                       utilization 53.16% to 52.50%
   R54    clean clone of 5ab63b1, make signoff   release 2.1's layout and sign-off; the same final database
                                                 as R53
   R55    R54's build, make handoff              hand-off views and their checks
          handoff-check
   R56    R54's clone at 780c6d9, make final;    the release bars on the layout rebuilt at
          at 951c85e, signoff run --release      the release commit's flow
   =====  =====================================  ==============================================================

R52: the sample-clock spur
==========================

The clock tree stage lays a spur of trunk buffers to the clk input of each
test multiplexer, chosen so that the branch below it arrives nearest the
mean of the core leaves in capture mode. In R51 the branch report read:

.. code-block:: text

   multiplexer                                core_ns before_ns    aim_ns  after_ns   spur from
   u_core.u_smp_clk_mux.u_cell                  3.176     3.177     3.542     3.508      6 clk_trunk_net_714270

The tree builder had already balanced the multiplexer's input with the
sample-clock branch below it (3.177 ns against a core mean of 3.176 ns),
since the trees behind the multiplexers are built first. The multiplexer
stands by the sample-link pins, far from the trunk, so the best spur
predicted 3.542 ns and gave 3.508 ns: the sample domain then ran 0.33 ns
behind the core in capture and shift, which set the skew there (the
latest sink in ``u_smp_rx``). R46's capture-mode skew (0.665 ns) had its
latest sink in the same branch; its branch report was not kept, so the cause
there is not shown. From commit aedfada a spur is laid only where
its predicted arrival is nearer the mean than the tree's own; the hclk
multiplexer and the divider keep theirs.

R52 ran from the clock tree stage on, on the placement of commit ba9c44e,
whose flow inputs are R51's. clk skew fell to 0.572 ns in every mode
(insertion 3.154 ns). A partial run of the sign-off
command (slack, clocks, crossings, electrical) passed all four: setup
+0.835 ns, hold +0.031 ns, clocks 43 of 43, crossings 22 of 22. Utilization
stayed at 53.16%, with 7,422 hold cells of 62,408 um² (5.88% of the cell
area).

R53: delay cells in hold repair
===============================

The hold cells of R52 were chains of the smallest buffers: 4,035
sg13g2_buf_1, 2,950 sg13g2_buf_2 and 435 sg13g2_buf_4. Post-tree repair
found 838 endpoints under the 0.10 ns hold margin and inserted 5,190
buffers; global route inserted about 2,150 more. Counted by the endpoint
that each chain ends at, most of them stand in front of SRAM inputs
(address and write data) and of registers of the sample-link receiver. The
timing setup bars the pattern ``sg13g2_dl*``, which holds the latches and
with them the kit's delay cells (sg13g2_dlygate4sd1_1 to 4sd3_1). At the
fast corner and a light load sg13g2_dlygate4sd3_1 gives 0.240 ns in
16.33 um², sg13g2_buf_1 0.036 ns in 7.26 um²: about three times the delay
for the area. From commit 5ab63b1 hold repair lifts that bar for its own
call; setup and design repair still leave the delay cells alone. A comment
in the settings was corrected at commit 780c6d9; no flow step changed
after 5ab63b1.

R53 ran the flow from the power grid stage on, since the settings changed.

.. table:: R51 to R53 at the frozen outline

   ===========================  ==============  ==============  ==============
   Figure                       R51             R52             R53
   ===========================  ==============  ==============  ==============
   utilization                  53.18%          53.16%          52.50%
   hold cells                   5.75%           5.88%           2.64%
   hold cells after post-tree   n/a             5,265           1,375
   repair, count
   clk skew, func               0.565 ns        0.572 ns        0.559 ns
   clk skew, capture and shift  0.761 ns        0.572 ns        0.559 ns
   clk insertion, func          3.172 ns        3.154 ns        3.157 ns
   scan wirelength              6.79%           6.82%           6.81%
   sign-off setup / hold        not run         +0.835 /        +0.872 /
                                                +0.031 ns       +0.075 ns
   ===========================  ==============  ==============  ==============

R53's global route ended one track over on one edge, and the router's
count was 0 after detailed routing. Its partial sign-off run (slack, clocks,
crossings, electrical) passed all four. Setup at post-tree repair fell from
+1.061 ns to +0.621 ns with the delay cells, and came back to +0.872 ns at
sign-off. A trial of ``repair_timing -recover_power`` after setup repair,
on R52's placement at the post-tree stage, saved 3,099 um² (0.3% of the
cell area) for 0.87 ns of setup slack and was not taken.

R54: release 2.1
================

A clean clone of commit 5ab63b1, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` from 15:28 to 16:41. Its final database and
netlist have the same checksums as R53's. The sign-off command ended as
follows.

.. code-block:: text

   PASS  crossings    22 of 22 items passed, 292 s
   PASS  bench        17 of 17 items passed, 309 s
   PASS  slack        99 of 99 items passed, 352 s
   PASS  clocks       43 of 43 items passed, 705 s
   PASS  lvs          26 of 26 items passed, 2076 s
   OPEN  routing      5 of 6 items passed, 2208 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000 2725.500 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  gatesim      24 of 24 items passed, 2720 s
   PASS  mutants      2 of 2 items passed, 2754 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=32.911 period_ns=8.695 setup_slack_ns=0.87213 hold_slack_ns=0.0746 ...
   SIGNOFF OPEN alnwick_demod (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as well: design, size, structure, antennas,
placement, equivalence, grid, parasitics, electrical, corners, coverage
(99.25% of lines, 98.04% of branches), exceptions, constrained, sdc, power
(32.9 mW), macros, IR drop (0.222% VDD, 0.219% VSS) and rtl. DRC ran 591
rules with density and found 0 (the kit's extra rules not run). The worst
setup path is the sample-link input smp_data[5] in capture mode; the worst
hold is an SRAM write-data input of channel 5's sample buffer at the fast
corner. The routing item is the 'tool:' row of every release. The run
wrote ``runs/signoff.csv``.

The mutant draw left three survivors: ``decoder.sv:416`` and
``smp_buffer.sv:60``, as in earlier releases, and ``det_track.sv:376``, the
guard ``!busy[c]`` taken off for context 13 in the ``behind_full`` update,
which came with the repairs. behind_full is set only while behind_half is,
a grant clears behind_half as it sets busy, and behind_half is never set
while busy, so the change cannot be seen at any output. The equivalence
check proves the module equal from reset in 33 s (``make mutant-proofs``,
``tests/cases/mutant_det_track_376.sed``, commit 278fca5); a variant that
also drops the behind_half term, run by hand, is found not equal.

The own checks passed but for the scan wirelength share, so ``make
signoff`` ended with exit 2.

.. table:: Own checks of R54

   ===================================  ================================================================
   Check                                Result
   ===================================  ================================================================
   scan shift on the final netlist      8 chains of 1,039 to 1,040 flops pass
   four-state reset                     0 unknown samples, netlist and RTL
   reset with the TAP unused            496 unknown samples (reported: trst_n must be held low)
   BIST on the final netlist            12 of 12 macros in 30,865 cycles, IDCODE read 0x3A1D0001
   memory ports in scan                 12 of 12 macros in 40 patterns, 42,720 cycles
   boundary-scan EXTEST from the BSDL   26 of 26 cells over 10 patterns, TAP reset from Pause-DR with
                                        tck stopped: 11 outputs back on the core
   layout figures                       utilization 52.50%, hold cells 2.64%, chains within one flop;
                                        clk 3.157/0.559 ns in every mode; hclk 2.996/0.039, smp_clk
                                        1.751/0.169, tck 2.950/0.216 ns; macro lead 0.063 to 0.208 ns;
                                        scan wirelength 6.81% (missed)
   tdo                                  +20.325 ns at the falling strobe, −4.675 ns at the rising edge
   BIST IR drop at 1.25 x BIST power    0.354% VDD, 0.368% VSS at 49.0 mW
   macro clocks, spare cells            12 macros pass; 560 spares in 40 groups, 0 faults
   ===================================  ================================================================

The tdo figure gives the board budget of DR-27: about 7.4 ns inside the part
and 0.3 ns of uncertainty leave 17.3 ns of the 25 ns for the board at 20 MHz,
and 22 ns against the rising edge hold up to about 16.8 MHz.

R55: hand-off
=============

``make handoff handoff-check`` on R54's build wrote the views of release
2.1 and checked them: 274 of 274 passed, the Liberty views against timing
within 0.020 ns at each corner, the SDC of all five modes against the
constraints, and the BSDL description read back with its EXTEST run on the
hand-off netlist. The first run, at commit a67ae04, wrote a manifest that
named its commit as modified, since the sign-off's record had rewritten
``runs/signoff.csv`` in the clone. The views were written again at commit
55a4dbd, which carries that record, at 780c6d9 on the layout rebuilt there
(R56), and last at the release commit 951c85e; each time 274 of 274 passed.

R56: release bars
=================

The release commit is 951c85e. Its flow differs from that of 5ab63b1 by a
comment in the settings (commit 780c6d9), which changes the settings'
content, so ``make final`` in R54's clone at 780c6d9 ran every stage from
the floorplan on again (16:46 to 16:53). The final DEF has the same
checksum as R54's, so the layout is R54's. Commit 951c85e then moved the
bench's stale_far_behind test to a case of its own with the reported
packet (coding rate 2, aborted record 02 04 00 29 14), which fails on
release 2.0's RTL and passes on c3f197a; R54's bench had run it on the
coding-rate-1 packet of decode_sf7_sf8. A first start of the release bars
at 780c6d9 was stopped after two minutes for that change.
``signoff run signoff/alnwick_demod.toml --release`` ran on that build at
commit 951c85e from 16:57 to 17:50 (53 minutes).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 370 s
   PASS  slack        99 of 99 items passed, 443 s
   PASS  clocks       43 of 43 items passed, 684 s
   PASS  drc          3 of 3 items passed, 2104 s
   FAIL  routing      5 of 6 items passed, 2126 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000 2725.500 um, ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2842 s
   PASS  gatesim      24 of 24 items passed, 2888 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL alnwick_demod (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

Every check but the routing item passed, the bench with the new
stale_far_behind test on the RTL and on both netlists among them, and the
record check found R54's figures (setup +0.872 ns, hold +0.075 ns,
32.9 mW). The mutant draw and its survivors were those of R54. The release
bars fail on the 'tool:' routing item alone, as for every earlier release,
so release 2.1 is not signed off.

CI
==

``.ci/run`` with an empty home folder passed on clean clones of commit
5ab63b1 (ended 15:46) and of commit 9456dd6 (ended 17:23), the latter
with the new case and the det_track:376 proof.

Not run or not covered
======================

- No bench run starts a BIST run and EXTEST together, and none leaves EXTEST
  in the wrong order; the interface specification gives both outcomes from
  the design.
- The ECO trial patches of release 2.0 (``tests/cases/eco_trial_idcode_v3_*``)
  do not apply to release 2.1, whose RTL already carries IDCODE version 0x3;
  they run at commit 96584da.
- The scan wirelength share stays over its limit (6.81%); it stands in the
  pending list.
