..
   ============================================================================
   r30_r33_closure.rst
   Global route overflow, mutants and the R33 sign-off
   ============================================================================

=================================================================
R30 to R33: global route overflow, mutants and the R33 sign-off
=================================================================

.. sectnum::

Starting point
==============

R27 went into detailed routing with 11 tracks over the adjusted capacity on
9 gcell edges. Every one of those edges had free tracks, and detailed
routing ended with no violation, but the specification's flow starts
detailed routing with no overflow. R20 and R26 had ended with none, so the
remainder moved from layout to layout. The nine edges lay at the east edge
of the sample buffer column (x from 1,108 to 1,209 um) and at the west edge
of the context memory (x 1,641 um).

Cause
=====

The congestion report gives a capacity of 8 for most of the edges, against
18 to 21 for their neighbours. Those gcells lie under TopMetal1 straps: the
straps stand 30.24 um apart (VDD and VSS, each at a 60.48 um pitch), and at
x = 1,133.88 and 1,164.12 um they cross the mouths of the sample channels.
Each Metal1 rail joined a strap through a via stack as wide as the strap,
ten cuts in one row. Its Metal2 to Metal5 pads, 4 um wide, recur at every
rail (3.78 um), so a strap column closes eight Metal2 and eight Metal4
tracks along its whole length. Where the buses out of the sample channels
turn north or south along the column, they meet these closed columns, and
the router left them over the adjusted capacity when it had no short edge
left.

Trials at global route
======================

R30 routed the R27 database again, with the stage's final global route and
nothing else changed but the setting named. R31 ran the flow from the
floorplan to global route with a soft blockage 40 um deep in front of each
gap between two macros of a column (the mouths). R32 ran the whole flow with
the Metal4 cut at 0.05, and R33 added two-column rail via stacks.

.. table:: Edges over the adjusted capacity at the end of global routing

   =====  ==================================================  =======  ======
   Run    Change                                              Edges    Tracks
   =====  ==================================================  =======  ======
   R27    none (groute stage)                                 9        11
   R30    none, final route again                             6        6
   R30    50 rounds of congestion removal asked for           6        6
   R30    Metal2 cut 0.35                                     7        7
   R30    Metal4 and Metal5 cuts 0.10                         2        2
   R30    Metal4 cut 0.05                                     0        0
   R30    region cuts lowered over the halos                  153      368
   R31    soft blockages at the column mouths                 7        8
   R32    Metal4 cut 0.05, whole flow                         1        1
   R33    Metal4 cut 0.05, rail via stacks of two columns     0        0
   =====  ==================================================  =======  ======

The router's region cut adds to the layer cut rather than replacing it, so a
lower cut over the halos could not be set that way; a region cut of zero
over every row already moved the routes. The mouth blockages of R31 left
the column corners over capacity and took 21% more hold cells, and were not
kept. In R32 the one edge left was at (1,159.2, 1,180.8) um, capacity 8,
under the strap at x = 1,164.12 um.

Fix
===

R33 keeps both changes that rest on the cause. Each rail joins its
TopMetal1 strap through two columns of cuts (``rail_vias``), which take
about 0.7 um of Metal2 and Metal4 at each rail instead of 4 um, and the
Metal4 cut is 0.05, since Metal4 holds no cell pin and no strap in the core.
Metal2, whose cut keeps detailed routing short, and Metal5, which carries
the SRAM straps, are unchanged.

.. table:: Before and after, flow figures at global route and after the ECO

   ==========================================  ==================  ==================
   Figure                                      R27                 R33
   ==========================================  ==================  ==================
   Edges over adjusted capacity, first route   30                  0
   Edges over adjusted capacity, final route   9 (11 tracks)       0
   Global route wirelength                     4,983,825 um        5,032,216 um
   Detailed route violations                   0                   0
   Cells after the ECO                         56,639              57,054
   Hold cells after the ECO                    4,707 (3.70%)       5,264 (4.27%)
   Setup slack at the ECO, func, slow          +0.774 ns           +0.949 ns
   Hold slack at the ECO, func, fast           +0.093 ns           +0.055 ns
   ==========================================  ==================  ==================

R33 is the flow of commit 7b32278 from synthesis in the main build, with six
threads, and its final netlist has the same checksum as the trial run of
the same settings. The layout took 16 minutes, beside other runs.

Sign-off of R33
===============

R33's database went through ``signoff run signoff/alnwick_demod.toml
--record`` (command version 1.6d, 74 minutes, beside the own checks and the
hand-off build), which wrote ``runs/signoff.csv`` anew, since the layout's
figures moved by more than the record check's 2%. The run started at commit
7b32278; the later commits of the same session change no design,
constraint or flow file.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 470 s
   OPEN  routing      5 of 6 items passed, 1812 s
           fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
           2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...
   PASS  ir           2 of 2 items passed, 2000 s
   PASS  lvs          26 of 26 items passed, 3558 s
   PASS  drc          3 of 3 items passed, 4454 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN alnwick_demod (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

The open item is the 'tool:' row; ``make check-route-layers`` found no
routed segment above Metal5. ``make checks`` on the same layout passed every
own check but the layout figures, which miss on the scan wirelength share
(6.45%). ``make handoff handoff-check`` built every view and passed every
check of them.

.. table:: Sign-off and own figures, R27 against R33

   ==========================================  ==================  ==================
   Figure                                      R27                 R33
   ==========================================  ==================  ==================
   Setup slack, worst mode, slow corner        +0.508 ns           +0.770 ns
   Hold slack, worst mode, fast corner         +0.063 ns           +0.039 ns
   Power at the functional workload            28.9 mW             29.9 mW
   Static IR drop at that power                0.136%              0.242%
   BIST IR drop at 1.25 times (VDD, VSS)       0.280%, 0.299%      0.315%, 0.358%
   Routed signal wirelength (sign-off)         3,830,080 um        3,877,015 um
   Cell area                                   1,012,967 um2       1,021,358 um2
   Hold cells                                  3.70%               4.27%
   clk insertion delay, skew                   2.056 ns, 0.478 ns  2.215 ns, 0.530 ns
   hclk insertion delay                        2.956 ns            3.127 ns
   Scan wirelength share                       6.50%               6.45%
   ==========================================  ==================  ==================

The rail via stacks of two columns raise the static drop from 0.136% to
0.242% at the functional power and the BIST drop to 0.358%, against limits
of 1.6% and 2%. The clock trees came out 0.16 ns longer and 0.05 ns wider
in skew, still inside 3.5 ns and 0.6 ns; hclk's insertion delay of 3.127 ns
is the closest to its limit.

The worst paths of each mode in R33's sign-off reports (setup at the slow
corner, hold at the fast corner) are in the next table, read from the
command's timing reports of that run.

.. table:: Worst paths of R33 by mode

   ========  =====  ==========  ===============================================================
   Mode      Check  Slack (ns)  Path
   ========  =====  ==========  ===============================================================
   func      setup  +0.891      mbist expected bit of group 0 to the fail flag of sample
                                buffer 3's collar
   func      hold   +0.039      sample buffer 4's write register (held_word[22]) to its
                                macro's A_DIN[22]
   capture   setup  +0.770      smp_data[7] at its pad to the sample link parser's data_q[7],
                                on clk
   capture   hold   +0.039      as in func
   shift     setup  +2.114      rst_n to sample buffer 5's running flag (recovery)
   shift     hold   +0.085      the decoder's return_field[0][1] to det_track's track[28]
                                scan input
   bist      setup  +0.891      as in func
   bist      hold   +0.039      as in func
   ========  =====  ==========  ===============================================================

Clean checkout (R34)
====================

R34 is ``make signoff`` from a clean clone of commit 738d45f with an empty
build folder, followed by ``make handoff handoff-check``. The flow took 13
minutes from synthesis (beside CI), and its final netlist has the same
checksum as R33's. The sign-off command took 64 minutes and ended as
follows, the record check now comparing with R33's figures.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 3802 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN alnwick_demod (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults

The own checks gave R33's figures (scan shift through eight chains of 1,024
flops, reset 0 unknowns, BIST 12 of 12 in 30,865 cycles, memory ports 12 of
12, BIST drop 0.315% and 0.358%, clk 2.215 ns and 0.530 ns, tdo +21.463 ns,
macro clocks) and missed only the scan wirelength (6.45%), so ``make
signoff`` exited with status 2 after 84 minutes. Every hand-off check
passed.

Clean checkout of the last commit (R35)
=======================================

R35 is ``make signoff`` from a clean clone of commit 1da3fd6, which adds the
proof of the bin maxima mutant and changes no design, constraint or flow
file, with an empty build folder, followed by ``make handoff
handoff-check``. Its final netlist has R33's checksum. The sign-off command
ended as R34 did, and ``make signoff`` exited with status 2 on the scan
wirelength after 69 minutes in all, with CI running beside it.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 3121 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN alnwick_demod (not signed off): 29 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults

The own checks gave R33's figures again: eight chains of 1,024 flops shift,
reset 0 unknowns, BIST 12 of 12 in 30,865 cycles at 46.9 mW with 0.315%
and 0.358% of drop, memory ports 12 of 12 in 40 patterns, clk 0.530 ns of
skew, hclk 3.127 ns of insertion, tdo +21.463 ns, macro clocks, utilization
52.37% and scan wirelength 6.45%, the one miss. ``make handoff
handoff-check`` passed all 282 of its checks.

Top-layer routing item, tried again
===================================

The routing check alone (``signoff run --only routing``, command 1.6d) was
run once more on R33's database after the mutant proof below landed. It took
12 minutes and failed the top-layer item as before:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 691 s
         fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2497.000
         2725.500 um, host_clk on TopMetal2 at 2725.500 1237.000 um, ...

The 32 are the chip's ports on the pads' bond pins, and ``make
check-route-layers`` still finds no routed segment above Metal5, so the
item stays open with its 'tool:' reason.

Mutants
=======

The sign-off draw of R27 and of R33 leaves two survivors, and earlier
draws left three more, which ``make mutant-proofs`` had proved or left open.
Each is now killed by a test, proved equal, or open, as the next table
gives. The proofs ran on the frozen RTL (commit 0187cba) with ``make
mutant-proofs`` and ``make mutant-proofs-case`` at commit 1ca10d1.

.. table:: Surviving mutants

   ==================  ============================================  ==========================================
   Mutant              Change                                        Outcome
   ==================  ============================================  ==========================================
   decoder:416         nibble 8 of a block record passed whatever    proved equal by the sequential miter in
                       the nibble count                              two steps (about 40 s)
   smp_buffer:60       held flag of the write register not reset     killed by the sample buffer's unit bench
   dec_hamming:58      used[1] stuck at 1                            proved equal by the equivalence check
   det_track:773       decide_step match stuck at 1                  proved equal by the equivalence check
   fft_maxima:134      peak magnitude written in every cycle         open at R33 and R34: no answer in 1,200 s;
                                                                     later proved equal in three steps (next
                                                                     section)
   ==================  ============================================  ==========================================

decoder:416 changes only the low nibble of a block record's eleventh byte,
which the record writer sends only in an eleven-byte record, where the
mutant and the original agree. The writer holds the record in registers, so
the equivalence check found no pairing of the two designs' registers and
gave no answer in 2,400 s. ``scripts/sequential_proof.sh`` builds a
sequential miter of two RTL copies with Yosys, from a start of zeros, with
the SRAMs cut out (their outputs shared, their inputs compared) and scan_en
and test_mode low, and proves it with ABC's induction and
property-directed reachability. The proof has two steps: the writer is
equal to a wrapper that clears nibble 8 below eleven bytes
(``tests/cases/proof_writer_masked.sv``), and the two decoders, each with
that wrapper in place of its writer, are equal. Since the writer and the
wrapper are equal from a start of zeros under any inputs, either can stand
for the other inside a decoder, so the two steps together prove the mutant
decoder equal to the original. The bad inputs, a wrapper
that also clears the nibble of an eleven-byte record and a decoder whose
context byte gains a bit, are both found not equal. A first form of the
miter, which ignored the golden design's unknown bits, proved a bad decoder
equal; that option was taken out before any proof was kept.

smp_buffer:60 writes the held word to address 0 in the first clock of a
reset taken with a word held. No chip port shows it, since address 0 is
written again before any window reads it, and a module proof sees it at the
macro pins. The sample buffer's unit bench now takes such a reset and reads
every address back; on the mutant it reports "address 0 reads
8f6a44149ad878f0 after a reset with a word held, 0452b23f30a83a46 before"
(``make unit-tests-case``).

fft_maxima:134 writes the peak magnitude in every cycle in which its compare
holds. The transform engine samples the peak only as a window ends, and the
first pair of each window's last pass overwrites it, so the engine's ports
should not show the change; neither the equivalence check (2,400 s) nor the
sequential miter at the transform engine (1,200 s, and 3,600 s by hand, and
once more after a gate-level abstraction of the miter, 2,400 s in all)
reached an answer, and no test has killed it. It stayed open at R33 and R34
and was proved later, as the next section gives.

The bin maxima mutant, proved
=============================

The proof below ran on the frozen RTL (commit 0187cba's RTL, unchanged
since) with ``make mutant-proofs`` and ``make mutant-proofs-case`` after the
commit that added it; no layout file changed, so R33 and R34 stand.

The mutant was drawn on the RTL before the clock gates, where line 134 of
the bin maxima read ``if (stage_valid[2]) begin`` and the draw held that
flag at 1 for peak_mag alone. In the frozen RTL the flag is the peak stage's
clock enable, so ``tests/cases/mutant_fft_maxima_134.sed`` carries the same
change over by moving peak_mag to the ungated clock.

Why the direct proofs found nothing. The mutant and the original differ in
a register, peak_mag, whenever a first flag comes without a valid pair. The
engine's first flag is the read counter at zero, whatever the pass, so it
comes at the start of every pass but the last, in the turnarounds, and in
every idle cycle after a window. They agree again only
when the first pair of the last pass overwrites the peak. A miter of the
two engines must therefore learn the engine's protocol and, at the same
time, that the mutant's compare stays false between pairs, a relation
between 17-bit registers that neither induction nor property-directed
reachability found in the time given.

The proof splits the two. ``tests/cases/proof_maxima_window.sv`` wraps the
bin maxima: it follows the flags as the peak stage sees them, three cycles
late, raises a flag when a cycle breaks the engine's protocol (a valid pair
that is neither a first pair nor inside a window, or a cycle with no pair
inside a window; a window runs from a valid first pair to its final pair,
in consecutive cycles), and shows the peak magnitude and bin only while
done is high. W is the wrapper that also hides the peak once its flag has
risen, D the same wrapper with that hiding turned off (a parameter). With M
the bin maxima and M' the mutant:

.. table:: Steps of the fft_maxima:134 proof

   ==============================  ==========================================  ========  =========
   Step                            Shows                                       Proof     Time
   ==============================  ==========================================  ========  =========
   1. engine(M) = engine(D(M)),    the engine samples peak magnitude and bin   miter     about
      engine(M') = engine(D(M'))   only with done                                        20 s each
   2. flag low in engine(D(M))     the engine keeps the protocol, so that D    property  about 4 s
      and in engine(D(M'))         acts as W there in every cycle                        each
   3. W(M) = W(M')                 under the protocol the mutant's peak is     miter     about 5 s
                                   the original's at every done
   ==============================  ==========================================  ========  =========

Hence engine(M) = engine(D(M)) = engine(W(M)) = engine(W(M')) =
engine(D(M')) = engine(M'): the second and fourth equalities because W and D
differ only once the flag has risen, which step 2 rules out in both engines,
and the third because W(M) and W(M') give the same outputs for every input
sequence from the same start, so either can stand in the engine. All proofs
start from every register at zero, with scan_en and test_mode low, and the
SRAMs cut out as in the other sequential proofs. Step 2 is a property proof:
``scripts/property_proof.sh`` builds the engine flat with the flag as its
only output and proves with ABC's property-directed reachability that it
never rises. The protocol rests on the engine reading its last pass without
a gap (its wait counter runs only between passes), which step 2 proves
rather than assumes.

Two bad inputs fail as they must: an engine whose first flag runs one stage
ahead of its pair (``tests/cases/proof_maxima_protocol_bad.sed``) raises the
flag in frame 43 of the property proof, and a wrapper that never hides the
peak (``tests/cases/proof_maxima_window_bad.sed``) is found not equal in
step 3. Two drafts were found not equal on the way and changed before any
proof was kept: a wrapper that hid only the peak magnitude, not the bin,
which the mutant's peak can also move, and an intermediate design whose
compare loaded the peak only with a valid pair, which a reset between the
pair and the peak stage tells apart.

The equivalence check was run on the first miter of step 1 and on step 3,
by ``tools/equiv_module.sh`` with the wrapper among the sources and 1,200 s
each, step 3 also with its two other settings for registers that no reset
sets: all four runs ended without an answer ("no relation between the
registers was found"), which is why the miters and the property proof stand
in (``tools/README.rst``, Notes on the tools). The whole of ``make
mutant-proofs`` and ``make mutant-proofs-case`` took 65 s at four jobs, and
now runs in CI.

Limits of the proof. Like the decoder proof, it starts both designs with
every register at zero, not from any power-up state followed by a reset, so
for the engine's registers that no reset sets (the tags, the pairs and the
peak) it covers the start at zero only. It holds scan_en and test_mode low,
so it covers functional mode, where the mutant bars count; with scan_en high
the results register loads in every cycle, so the mutant's peak can reach
the engine's ports. The step from the five proofs to the engines' equality
is the substitution argued above, not a machine proof of its own. The
clock gates enter every proof through their functional model
(``scripts/proof_cells.v``) as Yosys turns it into logic, not through the
kit's cell model. Both proof scripts now take ABC's verdict only with its
exit status 0 as well as its verdict line.

Unit testbenches
================

Of the eight unit benches under ``tests/unit``, three had fallen behind the
RTL. The dechirp and host transmitter benches left scan_en unconnected, so
the test enable of every clock gate floated and the gated registers
reloaded on every edge; they now tie it low. The back-end bench still
expected a readback queue of two; it now sends eight readbacks on
consecutive cycles and checks that all nine records arrive with none
dropped, and fails with a queue of two (``make
unit-tests-back_end-case``). All eight pass and run in CI (``make
unit-tests-all``, about 32 s).

