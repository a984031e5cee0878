..
   ============================================================================
   r39_r40_release_1_2.rst
   Release 1.2, the metal-only IDCODE change
   ============================================================================

===============================================
R39 and R40: release 1.2, a metal-only ECO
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
nets rerouted, one more than the five that the ECO stage lists; the sixth
was not identified. Its goals item
failed only because that partial run measured no die area. The own checks
on the ECO's netlist gave release 1.1's figures: eight chains of 1,024
flops shift, 12 of 12 macros pass the memory-port patterns, no control
output is unknown after reset, the BIST passes all twelve macros in 30,865
cycles after reading IDCODE 1a1d0001, BIST power 46.6 mW with a drop of
0.321% and 0.354%, clk skew 0.596 ns, and the scan wirelength share 6.46%
(the listed miss). The spare report found no fault, with two spares in use.
