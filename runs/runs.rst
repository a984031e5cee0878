..
   ============================================================================
   runs.rst
   Table of the layout runs
   ============================================================================

====
Runs
====

.. sectnum::

Runs of the full design
=======================

Each run takes the full RTL of the day through synthesis and the layout
stages that exist at the time. Up to R07 these end at placement repair, and
timing is at the slow corner (1.08 V, 125 C) with 5% derates on cells and
nets and 0.3 ns of setup uncertainty, on estimated placement wires and ideal
clocks, in all four modes at once. WNS and TNS are the worst over the modes,
and hold is the worst hold slack before the clock tree is built. Overflow is
that of global placement, and DRC is not counted. Area is the standard-cell
area after repair, without macros, pads and filler cells.

From R08 on the clocks are propagated through the built tree and every mode
is also timed at the fast corner (1.32 V, -40 C), so hold is the worst over
both corners. For R09 to R11, which reach the final views, the figures are
those of the ECO stage on extracted wires, overflow is that of global routing
(in tracks over the reduced layer capacity) and DRC is the router's own
count.

The runs so far are listed in the next table. R07 is the RTL of 07:03 on
2026-12-20 (47,326 cells after synthesis) with the flow of R06. R08 and R09
take the six-channel RTL of 07:43 (44,338 cells after synthesis), R10 the
RTL of 08:08 (44,498 cells), built by ``make final`` from synthesis on.
R11 takes the work tree's RTL of 09:19 (44,806 cells), which holds an
uncommitted change to ``smp_rx_event.sv``, with the pad ring moved 55 um in
from the die edge. R12 takes the RTL of commit bc7e7ab through the flow of
that commit. R13 to R17 are ``make final`` runs of this session's flow
changes: R13 and R14 on the RTL of R12, R15 to R17 on the RTL with the
eight-place readback queue (commit 1dc83e8), which was the RTL at the first
freeze. R15 stopped at post-tree repair. R18 lays out that RTL at eight
channels (47,678 cells after synthesis), and R19 to R22 the eight-channel
RTL with clock gates of commit c1fc8c1 (41,815 cells), each to the final
views. R23 is a clean checkout of commit fba7400 through the sign-off
command, R24 and R26 the flow changes after it, from saved databases. R25, a
clean build of commit 85962ca, was stopped at global route when R24 showed
its skew miss. R27 is the RTL with packed register arrays (commit 0187cba).
R28 is ``make signoff`` from a clean checkout of release 1.0 (commit 216bb12),
and R29 the sign-off command's release bars on that build. R30 routed R27's
database again with other routing settings and is not a row. R31 to R33
change the flow on the RTL of R27: R31 to global route, R32 and R33 to the
final views, R33 in the main build with a full sign-off run. R34 is ``make
signoff`` from a clean checkout of commit 738d45f, which rebuilt R33, and R35
the same from commit 1da3fd6. R36 adds the spare cells to the layout of the
frozen RTL, in the main build, with the sign-off checks that record figures.
R37 is ``make signoff`` and the hand-off from a clean checkout of release 1.1
(commit c915950), which rebuilt R36, and R38 the release bars on that build.
R39 is the metal-only ECO of release 1.2 on R36's database, in the main
build, with a partial sign-off run (design, structure, equivalence, bench
and the frozen check) and the own checks; its timing row is release 1.1's,
since the ECO changed only the TAP's register dr_shift[28] (setup 45.908
ns). R40 is ``make signoff`` and the hand-off from a clean checkout of
release 1.2 (commit 38c6cc7), which rebuilt R36 and applied the ECO, R41
the release bars on that build with the ECO's configuration, and R42 those
with release 1.1's configuration on its rebuilt base. R43 to R49 are
release 2.0, the boundary-scan register, from R43, the first layout of the
new RTL, to R46, ``make signoff`` from a clean checkout, and R49, its
release bars; R48 is the trial of the ECO stage on R46's base. The partial
sign-off runs (R43, R44) ran the slack and electrical checks alone, and R45
was stopped after 31 minutes.
R50 and R51 are trial layouts of the repaired RTL of release 2.1, kept in
their record only: their build folders were not kept, and their overflow,
router count and area were not written down. R52 to R56 are release 2.1:
R52 and R53, trial layouts of two flow changes in the main build, with the
slack, clocks, crossings and electrical checks of the sign-off command; R54,
``make signoff`` from a clean checkout; R55, its hand-off; and R56, the
release bars on R54's layout rebuilt at the release commit. R52's overflow
and router count were not kept, since R53 ran in the same build folder.

====== ================== ========= ========= ========= ========= ===== ============
Run    Stage reached      WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area (um²)
====== ================== ========= ========= ========= ========= ===== ============
R01    placement repair   -0.050    -0.050    -0.588    0.099     n/a   886,211
R02    placement repair   +0.009    0.000     -0.588    0.099     n/a   885,681
R03    placement repair   +0.371    0.000     -0.605    0.100     n/a   897,061
R04    placement repair   -0.753    -1.608    -0.618    0.099     n/a   899,238
R05    placement repair   +0.667    0.000     -0.625    0.099     n/a   897,883
R06    placement repair   +1.023    0.000     -0.625    0.099     n/a   896,725
R07    placement repair   +1.181    0.000     -0.618    0.099     n/a   902,290
R08    post-tree repair   -0.574    -3.012    +0.024    0.100     n/a   915,408
R09    final views        +0.003    0.000     +0.053    1,348     0     925,919
R10    sign-off           +0.023    0.000     +0.028    52        0     921,686
R11    final views        +0.007    0.000     +0.035    441       0     927,734
R12    final views        +0.007    0.000     +0.035    441       0     927,734
R13    final views        0.000     0.000     -0.265    148       0     921,637
R14    sign-off           +0.066    0.000     +0.041    134       0     916,368
R15    post-tree repair   -0.301    n/a       -0.348    n/a       n/a   n/a
R16    final views        +0.529    0.000     +0.059    197       0     949,748
R17    sign-off           +0.529    0.000     +0.059    197       0     949,748
R18    final views        +1.040    0.000     +0.045    54        0     994,986
R19    final views        +0.952    0.000     +0.033    2         0     1,025,011
R20    final views        +0.891    0.000     +0.028    0         0     1,012,615
R21    final views        +0.658    0.000     +0.122    5         0     1,029,200
R22    final views        +1.012    0.000     0.000     1         0     1,019,642
R23    sign-off           +0.865    0.000     +0.052    0         0     1,016,334
R24    final views        +0.977    0.000     +0.031    1         0     1,019,800
R26    final views        +0.814    0.000     +0.088    0         0     1,031,274
R27    sign-off           +0.508    0.000     +0.063    11        0     1,012,967
R28    sign-off           +0.508    0.000     +0.063    11        0     1,012,967
R29    release bars       +0.508    0.000     +0.063    11        0     1,012,967
R31    global route       +0.980    0.000     +0.002    8         n/a   1,025,230
R32    final views        +0.721    0.000     +0.071    1         0     1,011,871
R33    sign-off           +0.770    0.000     +0.039    0         0     1,021,358
R34    sign-off           +0.770    0.000     +0.039    0         0     1,021,358
R35    sign-off           +0.770    0.000     +0.039    0         0     1,021,358
R36    sign-off, partial  +0.770    0.000     +0.069    1         0     1,026,205
R37    sign-off           +0.770    0.000     +0.069    1         0     1,026,205
R38    release bars       +0.770    0.000     +0.069    1         0     1,026,205
R39    metal-only ECO     +0.770    0.000     +0.069    1         0     1,026,205
R40    sign-off           +0.770    0.000     +0.069    1         0     1,026,205
R41    release bars       +0.770    0.000     +0.069    1         0     1,026,205
R42    release bars       +0.770    0.000     +0.069    1         0     1,026,205
R43    sign-off, partial  -0.504    -0.504    +0.077    1         0     1,044,200
R44    sign-off, partial  +0.961    0.000     +0.039    1         0     1,052,247
R45    sign-off, stopped  -0.257    -0.257    n/a       n/a       n/a   n/a
R46    sign-off           +0.961    0.000     +0.039    1         0     1,052,247
R47    hand-off           +0.961    0.000     +0.039    1         0     1,052,247
R48    metal-only ECO     +0.961    0.000     +0.039    1         0     1,052,247
R49    release bars       +0.961    0.000     +0.039    1         0     1,052,247
R52    sign-off, partial  +0.835    0.000     +0.031    n/a       n/a   1,060,883
R53    sign-off, partial  +0.872    0.000     +0.075    1         0     1,027,787
R54    sign-off           +0.872    0.000     +0.075    1         0     1,027,787
R55    hand-off           +0.872    0.000     +0.075    1         0     1,027,787
R56    release bars       +0.872    0.000     +0.075    1         0     1,027,787
====== ================== ========= ========= ========= ========= ===== ============

Records
=======

The runs that decided something have a record of their own.

====== =================================== =======================================
Run    Record                              Decision
====== =================================== =======================================
R01    ``r01_first_full_design.rst``       outline from the first full netlist,
                                           cell counts by unit, worst paths
R02    ``r02_scan_out_tail.rst``           each chain ends next to its
                                           scan-out pad
R03    ``r03_worst_paths.rst``             worst paths by unit for the RTL
R04    ``r04_read_registers.rst``          read registers at the macro pins,
                                           read nets left unbuffered
R05    ``r05_tester_strobe.rst``           tester strobes test-mode outputs
                                           at 90% of the period
R06    ``r06_read_registers_held.rst``     repair leaves the read registers
                                           at their pins
R08    ``r08_clock_tree.rst``              trunk and tree from the tap, spurs
                                           for the test multiplexers, macro
                                           lead by lifting, BIST clock joined
R09    ``r09_first_route.rst``             layer cuts eased, repair on global
                                           routes, fill in the database
R10    ``r10_signoff.rst``                 full sign-off run of the routed
                                           chip, pad ring clear of the seal
                                           ring corners (R11)
R17    ``r17_freeze_signoff.rst``          outline for 52%, fill for the
                                           density rules, macro lead, scan
                                           order, chain ends on the host
                                           tree, readback queue, RTL freeze
R18    ``r18_r22_eight_channels.rst``      eight channels and clock gates:
                                           wider pin channels, gated trees
                                           built first, outputs masked in
                                           capture, outline grown 22%, skew
                                           per pair, macro lead without
                                           margin
R23    ``r23_r27_closure.rst``             read registers held at their pins,
                                           packed arrays for the RTL check,
                                           ECO antenna repair, a full route
                                           after repair, macro lead of 0.15
                                           to 0.25 ns
R28    ``r28_release.rst``                 release 1.0 from a clean checkout,
                                           its release bars (R29)
R30    ``r30_r33_closure.rst``             rail via stacks of two cut columns
                                           and a lighter Metal4 cut clear the
                                           global route overflow, mutant
                                           proofs, unit testbenches
R36    ``r36_r38_release_1_1.rst``         cases at eight channels, spare
                                           cells, release 1.1 from a clean
                                           checkout
R39    ``r39_r42_release_1_2.rst``         IDCODE version 0x1 as a metal-only
                                           ECO on two spares, hand-off views
                                           from the ECO's database, release
                                           1.2 from a clean checkout, its
                                           release bars (R41, R42)
R43    ``r43_r49_release_2_0.rst``         boundary-scan register, clk skew
                                           cause and fix, hclk divider spur,
                                           release 2.0 from a clean checkout,
                                           the ECO stage on its base
R50    ``r50_r51_repairs_2_1.rst``         four functional repairs of release
                                           2.0, trial layouts at the sized and
                                           the frozen outline
R52    ``r52_r56_release_2_1.rst``         the sample-clock spur left to the
                                           tree, delay cells in hold repair,
                                           release 2.1 from a clean checkout,
                                           its hand-off and release bars
====== =================================== =======================================
