..
   ============================================================================
   r28_release.rst
   Release 1.0 from a clean checkout
   ============================================================================

=======================================
R28: release 1.0 from a clean checkout
=======================================

.. sectnum::

What was run
============

Release 1.0 is commit 216bb12. R28 is a clean
checkout of it, with an empty build folder, through:

.. code-block:: text

   make signoff
   make handoff handoff-check

The sign-off command's release bars (``signoff run
signoff/alnwick_demod.toml --release``) ran afterwards, as R29, on a clean
checkout of the same commit with the build of R28 (section Release bars).

The layout of R28 is the same as that of R27: the final netlists of both
runs have the same checksum, and the ECO stage's timing summaries are the
same.

Stages
======

The stages ran as the next table gives, from the times of their logs. The
flow stages ran with six threads, and CI ran beside the sign-off run for its
first ten minutes.

.. table:: Stages of R28

   ==========================================  ==========  =========
   Stage                                       Ended       Minutes
   ==========================================  ==========  =========
   synthesis to power grid                     19:33:54    0.2
   global placement                            19:34:25    0.5
   scan stitch                                 19:36:13    1.8
   placement repair                            19:37:22    1.2
   clock tree                                  19:38:25    1.1
   scan enable tree and scan order             19:40:04    1.7
   post-tree repair                            19:41:34    1.5
   global route                                19:43:12    1.6
   detailed route                              19:43:55    0.7
   ECO                                         19:44:38    0.7
   fill and final views, GDS merge             19:45:16    0.6
   sign-off command                            20:49       63
   own checks (``make checks``)                20:58       9
   hand-off views and their checks             20:40       1.8
   ==========================================  ==========  =========

The hand-off views were built beside the sign-off run, from the same final
database, and ``make handoff handoff-check`` after ``make signoff`` found
them up to date.

Verdicts
========

The sign-off command ended as follows.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  routing      5 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN alnwick_demod (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults

The open item is the routing check's top layer, the 'tool:' row of
``signoff/pending``. The own checks passed but for the layout figures, which
fail on the scan wirelength share (6.50% against 5%, listed in
``signoff/pending``), so ``make signoff`` exits with status 2. The hand-off
checks passed: the LEF's outline and 32 pins, each corner's Liberty arcs
against timing on the database, and each mode's SDC read back with no
unmatched object.

Figures
=======

The figures of R28 are those of R27 in the README's table, since the layout
is the same; the sign-off figures of R28 are within the record check of
``runs/signoff.csv``. Setup slack +0.508 ns and hold slack +0.063 ns over every mode and corner,
28.9 mW at the functional workload and 0.136% of static drop.

Release bars (R29)
==================

R29 ran ``signoff run signoff/alnwick_demod.toml --release`` in the clean
checkout of commit 216bb12 that holds the build of R28, with sign-off command
version 1.6d. It took 71 minutes. The verdict was SIGNOFF FAIL: at a release
an item on the pending list counts as failed, and the one that failed is
the routing check's top layer, the 'tool:' row.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1253 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
           2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...
   PASS  drc          3 of 3 items passed, 4274 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL alnwick_demod (not signed off): 29 passed; failed: routing;
   not applicable: frozen, rebuilt, levels, faults

Every other check passed under the release bars. The 32 items are the chip's
ports on the pads' TopMetal2 bond pins; the router drew no wire above
Metal5. A run of the routing check alone on the same build, beside R29 and
with the same command version, failed in the same way. Release 1.0 is
therefore not signed off.

