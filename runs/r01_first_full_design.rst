..
   ============================================================================
   r01_first_full_design.rst
   First run of the full design through placement
   ============================================================================

==========================================
R01: first full design through placement
==========================================

.. sectnum::

What was run
============

The RTL as it stood at 06:17 on 2026-12-20 (all twelve macros present, no
undriven net left) went through ``make synth``, ``make place``,
``make cell-counts``, ``make ci-flow``, ``make check-floorplan`` and
``make equivalence``. The early sign-off ran on the stitched DEF in all four
modes, with a temporary design description listing the same RTL, since the
project's own was not yet in place.

Cell counts
===========

Synthesis gave 45,181 cells with 7,716 registers (45,484 cells in the run
that groups them by module for counting), against 33,000 in the plan. The
counts by unit, from that grouped run, are given in the next table.

================ ======== ======== ========== =============
Unit             Cells    Flops    Area (um²) Plan (cells)
================ ======== ======== ========== =============
fft_engine       13,563   1,956    202,269    10,500
dechirp          9,868    1,098    140,605    7,000
det_track        5,998    1,053    95,378     3,000
smp_buffer (x8)  3,599    1,192    79,981     3,200
decoder          2,537    414      40,107     2,500
host_tx          2,487    543      43,388     800
smp_rx           2,444    679      47,592     1,500
ctrl             2,358    433      38,702     1,500
demapper         1,130    183      17,629     1,000
tap and mbist    643      157      11,779     2,500
core glue        857      8        8,069
total            45,484   7,716    725,500    33,000
================ ======== ======== ========== =============

Outline
=======

The core is set from the cell area after the scan swap (835,137 um²) and the
macros (1,601,002 um²) at 52% utilization, rounded to the 30.24 um grid that
holds both the site width and the row height. With 37% more cells than
planned, the core came out at 2,177.28 um and the die at 2,721.60 um, against
about 2,090 um and 2,600 um in the plan. The centre column is 448 um wide.
Utilization was 52.2% at the stitch and 52.8% after repair.

Scan
====

The swap replaced 7,663 flops and left the 53 flops of the TAP plain. The
stitch made eight chains of 957 and 958 flops, with six lockup latches.

Timing
======

The placed timing by mode is given in the next table (slow corner, ideal
clocks, estimated wires).

======== ========= ========= ========= ==============
Mode     WNS (ns)  TNS (ns)  Hold (ns) Failing ends
======== ========= ========= ========= ==============
func     +0.214    0.000     -0.588    0
capture  -0.050    -0.050    -0.588    1
shift    +2.766    0.000     +0.244    0
bist     +0.214    0.000     -0.588    0
======== ========= ========= ========= ==============

The one failing end in capture mode is the scan-out path of chain 7, from
``u_decoder.llr[29]`` through the tail buffer and the host_data[7] pad, whose
16 mA driver takes 3.8 ns into the 5 pF board load. That flop was the
east-most one of its band, but still in the centre column (see R02).

The worst path of each unit, over all modes, is given in the next table,
with the ends that fail and those within 0.87 ns (a tenth of the period).

============== ========= ======= ======== ====================================================
Unit           Slack     Failing < 0.87   Worst path
============== ========= ======= ======== ====================================================
ports          -0.050    1       11       ``u_decoder.llr[29]`` to host_data[7]
fft_engine     +0.214    0       51       ``u_twiddle.twiddle_im[1]`` to
                                          ``u_butterfly.low_re[25]``
smp_buffer     +0.261    0       513      SRAM A_DOUT[36] to ``u_ram.dout[36]``
det_track      +0.390    0       102      ``state[0]`` to ``stale_pending[27]``
decoder        +0.567    0       6        ``job_header`` to ``u_hamming.score_value[9]``
dechirp        +0.595    0       69       CORDIC stage 4 ``z_q[5]`` to stage 5 ``y_q[12]``
============== ========= ======= ======== ====================================================

The 513 sample-buffer ends near failing are the SRAM read registers, which
take the 6.42 ns access of the macro. The twiddle-to-butterfly path in the
transform engine is the deepest logic of the design.

TDO leaves 23.314 ns of slack against the next falling edge of TCK. Against
the rising edge in between it would miss by 1.686 ns, with ideal clocks: the
flop's clock-to-output and the three-state pad take 4.3 ns.

All 516 hold misses end on SRAM data and address pins (A_DIN hold of about
0.9 ns). They are left to the clock tree, which clocks the macros early, and
to hold repair, neither of which exists yet.

Checks
======

The results of the checks are given in the next table.

============================ ================================================
Check                        Result
============================ ================================================
flow checks, four modes      pass: no unconstrained end, no constraint that
                             matches nothing, macros legal, grids whole
floorplan and scan check     pass, 0 of 123 items failed
early sign-off               SIGNOFF PARTIAL: constrained 33/33, exceptions
                             3/3, sdc 40/40
equivalence, stitched        EQUIVALENT in 15 s, with scan_en and test_mode
netlist against RTL          held at 0
============================ ================================================

The reference of the equivalence check lists an x constant in the RTL, so an
x of the RTL may stand for either value in that proof.

A trial of the full run's crossings check on the stitched DEF passed 15 of 16
items. It fails reset/rst_n: in functional mode the pad reset reaches 2,212
flops combinationally, the sample buffers' ``running`` and ``held`` among
them, and the static timing shows the same recovery paths from rst_n. The
test-mode bypass of the reset synchronizers is built from gates in which case
analysis on test_mode does not cut the pad's path.

Not run
=======

Clock tree, routing, extraction, the fast and typical corners, and the full
sign-off run were not run; their stages do not exist yet.
