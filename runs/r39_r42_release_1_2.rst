..
   ============================================================================
   r39_r42_release_1_2.rst
   Release 1.2, the metal-only IDCODE change
   ============================================================================

===============================================
R39 to R42: release 1.2, a metal-only ECO
===============================================

.. sectnum::

The change
==========

Release 1.2 changes the IDCODE version field, bits [31:28], from 0x0 to 0x1
(IDCODE 0x1A1D0001) and nothing else in the function. The RTL and the flow
stay as release 1.1 froze them; the change is ``eco/idcode_version_rtl.patch``
to ``tap.sv`` and ``eco/idcode_version_tests.patch`` to the three benches
that read the IDCODE, applied to a copy of the sources. R39 ran ``make eco``
and the ECO's checks in the main build, whose release 1.1 layout is R36.
R40 is a clean clone of the release 1.2 commit, whose hand-off views are
written from the ECO's database, through ``make signoff``, ``make handoff
handoff-check`` and the release bars. A first clean clone of commit e2f6e3d
was cut off by a machine restart while its sign-off ran, and its hand-off
would have been written from release 1.1's database; it is not counted.

Patch
=====

The patched copy was synthesized, and ``scripts/eco_diff.py`` compared it
with release 1.1's synthesized netlist and with its final netlist, by 4,096
random vectors with scan_en and test_mode held low:

.. code-block:: text

   eco_diff: 20040 compared points, 1 differ; 0 only in the base, 0 only in the revised netlist
   differs: u_core.u_tap.dr_shift[28]$_DFFE_PP_ (next), 16 of 4096 vectors
     u_core.u_tap.dr_shift[28]$_DFFE_PP_/D = _32099_ OR _32051_

Only the capture of bit 28 changes, since bits 31 to 29 stay 0. ``_32099_``
is the register's present next state and ``_32051_`` the existing term of
Capture-DR with IDCODE selected. The ECO stage took the nearest free spare
NOR2 and inverter for the OR. The nearest NOR2 of the group,
``spare_05_nor2_1``, left a Metal1 spacing marker between the two input nets
in the scratch route in the first two tries, so the third try took the
other one.

.. table:: Spare cells used by release 1.2 (group 5, next to the TAP)

   ==================  ===============  ==============  ======================
   Spare               Cell             Place (um)      Function
   ==================  ===============  ==============  ======================
   spare_05_nor2_0     sg13g2_nor2_2    1197.60 790.02  NOR of the two terms
   spare_05_inv_0      sg13g2_inv_2     1193.28 786.24  to dr_shift[28]/D
   ==================  ===============  ==============  ======================

The register stands at 1173.12, 778.68 um. The nets routed again are
``_32099_`` and ``_32051_`` (new pins), ``eco_dr_shift_28_n`` and
``eco_dr_shift_28`` (new), and the group's tie net ``spare_05_low_0``, which
lost two pins. The new wires lie on Metal1 to Metal3, and 11 metal fill
shapes on Metal2 and 11 on Metal3 were removed where they touched them.

Mask layers
===========

``make eco-layers`` compared every layer of release 1.1's GDS with the
ECO's (KLayout, exclusive or):

.. code-block:: text

   changed: Metal1, Metal2, Metal2.22, Via1, Via2, Metal3, Metal3.22

Activ, GatPoly, Cont, NWell, pSD and their fill, Metal1's fill, Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with their
fill, the passivation and the seal ring are unchanged, so a metal-only
revision needs new masks for Metal1, Via1, Metal2, Via2 and Metal3 only.

Timing of the changed paths
===========================

The ECO stage reports setup and hold at the registers that the changed nets
reach, on the flow's extraction, before and after. The four modes gave the
same figures, since the TAP's paths see no case analysis of scan.

.. table:: dr_shift[28], every mode (ns)

   ======  ================  ================  ==========================
   Corner  Setup, 1.1 → 1.2  Hold, 1.1 → 1.2   Worst hold, seven endpoints
   ======  ================  ================  ==========================
   slow    46.139 → 45.908   0.400 → 0.645     0.392, unchanged
   typ     47.448 → 47.300   0.232 → 0.385     0.228, unchanged
   fast    48.197 → 48.099   0.139 → 0.237     0.136, unchanged
   ======  ================  ================  ==========================

The other six endpoints that the changed nets reach (dr_shift 16, 18, 19,
20, 25 and 27) moved by 0.004 ns at most.

R39: checks in the main build
=============================

The ECO stage took 3.5 minutes on R36. The sign-off command with the ECO's
configuration, on design, bench, structure, equivalence and the frozen
check, passed them:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  bench        17 of 17 items passed, 87 s
   PASS  frozen       13 of 13 items passed, 153 s

The frozen check counted 0 cells added, removed, resized or moved and 6
nets rerouted: the five that the ECO stage lists and the metal fill, which
the count takes as one net (section Rerouted nets). Its goals item failed
only because that partial run measured no die area. The own checks
on the ECO's netlist gave release 1.1's figures: eight chains of 1,024
flops shift, 12 of 12 macros pass the memory-port patterns, no control
output is unknown after reset, the BIST passes all twelve macros in 30,865
cycles after reading IDCODE 1a1d0001, BIST power 46.6 mW with a drop of
0.321% and 0.354%, clk skew 0.596 ns, and the scan wirelength share 6.46%
(the listed miss). The spare report found no fault, with two spares in use.

R40: release 1.2 from a clean checkout
======================================

Release 1.2 is commit 38c6cc7. R40 is a clean clone of it with an empty
build folder, through:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make handoff handoff-check

``make signoff`` rebuilt release 1.1's layout with release 1.1's RTL and
flow: its final netlist has the checksum of R36's and R37's (d5490d1c...),
so the base is release 1.1's layout. The ECO stage then gave the netlist of
R39 (4fe202a2...), with the same two spares and the same five nets. The
stages took the times of the next table, from the end times of their logs;
the flow ran at six threads, CI of the same commit ran beside it for its
first 35 minutes, the hand-off beside the sign-off command, and the release
bars (R41) beside the own checks.

.. table:: Stages of R40

   ==========================================  ==========  =========
   Stage                                       Ended       Minutes
   ==========================================  ==========  =========
   synthesis to power grid                     11:33:44    0.5
   global placement                            11:34:33    0.8
   scan stitch and spares                      11:36:28    1.9
   placement repair                            11:37:14    0.8
   clock tree                                  11:39:05    1.9
   scan enable tree and scan order             11:41:39    2.6
   post-tree repair                            11:43:38    2.0
   global route                                11:45:24    1.8
   detailed route                              11:46:04    0.7
   ECO (timing) and final views                11:46:45    0.7
   metal-only ECO: patch                       11:47:06    0.4
   metal-only ECO: routes, three tries         11:50:31    3.4
   metal-only ECO: apply, GDS, timing          11:51:56    1.4
   sign-off command                            13:00:47    69
   own checks on the ECO's layout              13:10:42    10
   release 1.1's GDS and the mask layers       13:29:07    18
   hand-off views and their checks             12:11:11    2.0
   ==========================================  ==========  =========

The sign-off command, with the ECO's configuration and command version
1.6d, ended as follows.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 795 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  power        5 of 5 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1158 s
   OPEN  routing      5 of 6 items passed, 1297 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
           2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...
   PASS  rtl          7 of 7 items passed, 2246 s
   PASS  lvs          26 of 26 items passed, 3118 s
   PASS  drc          3 of 3 items passed, 4124 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN alnwick_demod_eco (not signed off): 28 passed; open: routing;
   not applicable: lock, rebuilt, levels, faults

The 28 checks that passed are those that release 1.1 passed in R37, with
the frozen check in place of the record check, which had no figure of the
ECO's configuration to compare until this run wrote them; R41 compared
them. The equivalence check proved the final netlist against the synthesis
of the patched RTL. The routing check's top-layer item, tried again, failed
as in every run since R14 on the pads' bond pins, and stays the 'tool:'
row of ``signoff/pending``. The frozen check counted 0 cells added,
removed, resized or moved and 6 nets rerouted, against release 1.1's
layout as rebuilt: the five nets whose wiring the ECO stage changed
(``_32051_``, ``_32099_``, ``eco_dr_shift_28``, ``eco_dr_shift_28_n``,
``spare_05_low_0``) and the metal fill, counted as one net (section
Rerouted nets).

.. table:: Figures of release 1.2 (R40) against release 1.1 (R37)

   ==========================================  ==============================  ==============
   Figure                                      R40                             R37
   ==========================================  ==============================  ==============
   setup slack, worst over modes and corners   +0.770 ns                       +0.770 ns
   hold slack, worst over modes and corners    +0.069 ns                       +0.069 ns
   power at the eight-channel workload         32.5 mW (clock 9.2 mW,          32.5 mW
                                               macros 7.9 mW)
   static IR drop at that power                0.225% (2.43 mV)                0.225%
   BIST power, its drop at 1.25 times          46.6 mW, 0.321% VDD,            the same
                                               0.354% VSS
   coverage, lines and branches                99.2%, 97.7%                    the same
   mutants, all and control                    28 of 30, 20 of 20              the same
   DRC, LVS                                    0 markers, 26 of 26             the same
   synthesized cells (equivalence reference)   42,011 (patched RTL)            41,783
   wirelength                                  3,866,246 um                    3.86617e6 um
   spare report                                0 faults, 560 spares, 2 in use  0 faults
   ==========================================  ==============================  ==============

The synthesis of the patched RTL has 228 cells more than release 1.1's,
from one changed constant; it serves only as the equivalence check's
reference, and the layout's cells are release 1.1's. The wirelength grew
by the ECO's new wires.

The project's own checks ran on the ECO's netlist and database (``make
eco-checks``). Each gave release 1.1's figure: all eight chains of 1,024
flops shift, 12 of 12 macros pass the memory-port patterns, no control
output is unknown after reset on the netlist, the BIST through the TAP
read IDCODE 1a1d0001 and passed all twelve macros in 30,865 cycles, the
clock skew of clk is 0.596 ns at 2.169 ns insertion, hold cells are 3.85%
of the cell area, tdo has 21.444 ns of slack against the tester's falling
strobe, the BIST power and drop are as in the table, and the spare report
found no fault with two spares in use. The layout figures miss only on the
scan wirelength share, 6.46% against 5% (R37: 6.46%), the listed miss, so
``make signoff`` exits with status 2. The hand-off views, written from the
ECO's database, passed their checks, 282 of 282, and the manifest names
release 1.2 and commit 38c6cc7.

``make eco-layers`` found again the layers of R39: Metal1, Via1, Metal2,
Via2 and Metal3 changed, with the fill of Metal2 and Metal3 (20 and 36 um²
less), and every other layer of the GDS is the same, Via3 and above, the
base layers and Metal1's fill among them.

Rerouted nets
=============

After R42 the final DEFs of R40's build, release 1.1's
(``build/flow/final``) and the ECO's (``build/flow/eco_metal``), were
compared section by section with a one-off script that the project does
not keep: nets by name and wiring, and fill shapes by layer and rectangle.
The header, with the die area, rows and tracks, is equal line for line.

.. table:: Release 1.1's final DEF against the ECO's (R40)

   ===============  ===========  ===========  ============================================
   Section          Release 1.1  ECO          Difference
   ===============  ===========  ===========  ============================================
   COMPONENTS       228,691      228,691      none
   PINS             32           32           none
   VIAS             25           25           none
   SPECIALNETS      36           36           none
   BLOCKAGES        48           48           none
   NONDEFAULTRULES  2            2            none
   NETS             58,107       58,109       ``_32051_``, ``_32099_`` and
                                              ``spare_05_low_0`` rewired,
                                              ``eco_dr_shift_28`` and
                                              ``eco_dr_shift_28_n`` added
   FILLS            1,132,203    1,132,181    22 shapes removed, 11 on Metal2 and 11 on
                                              Metal3, none added
   ===============  ===========  ===========  ============================================

The two DEFs that the frozen check wrote into its own folder in R40 gave
the same differences. Only the five nets and the fill differ, so the sixth
net of the count is the metal fill, taken as one net: the 22 shapes that
the ECO stage's apply phase reports as removed.

R41: release bars
=================

R41 ran ``signoff run signoff/alnwick_demod_eco.toml --release`` in the
clean checkout of R40, on its build, with sign-off command version 1.6d,
since release 1.2's layout is judged with the ECO's configuration. It took
69 minutes, beside R40's own checks for its first ten. The verdict was
SIGNOFF FAIL: at a release an item on the pending list counts as failed,
and the one that failed is the routing check's top-layer item, the 'tool:'
row.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1390 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
           2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...
   PASS  lvs          26 of 26 items passed, 3229 s
   PASS  drc          3 of 3 items passed, 4101 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL alnwick_demod_eco (not signed off): 29 passed; failed: routing;
   not applicable: lock, rebuilt, levels, faults

Every other check passed under the release bars, the frozen check and the
record check against R40's figures among them. The mutant draw left the
two survivors that release 1.1's draws left, ``decoder.sv:416`` (proved
equal by ``make mutant-proofs``) and ``smp_buffer.sv:60`` in
``g_channel[6]`` (killed by the sample buffer's unit bench), both in the
patched copy of the sources. Release 1.2 is therefore not signed off; its
open items are the 'tool:' routing row and the scan wirelength share, both
in ``signoff/pending``, as for release 1.1.

R42: release bars on release 1.1's configuration
=================================================

R42 ran ``signoff run signoff/alnwick_demod.toml --release`` in the same
clean checkout, on release 1.1's layout as R40 rebuilt it, with command
version 1.6d, after R41 had ended. It took 64 minutes, beside CI of commit
cb3dde8 for its first 23. The verdict was SIGNOFF FAIL on the routing
check's top-layer item alone, as in R38:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1528 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
           2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...
   PASS  lvs          26 of 26 items passed, 2971 s
   PASS  drc          3 of 3 items passed, 3812 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL alnwick_demod (not signed off): 28 passed; failed: routing;
   not applicable: lock, frozen, rebuilt, levels, faults

The record check found R36's figures again on the rebuilt base, so release
1.2's base layers are release 1.1's as recorded.
