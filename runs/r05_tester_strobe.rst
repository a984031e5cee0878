..
   ============================================================================
   r05_tester_strobe.rst
   Test-mode outputs strobed at 90% of the period
   ============================================================================

=============================================
R05: tester strobe at 90% of the period
=============================================

.. sectnum::

Cause
=====

The budgets of the link pins in shift and capture modes are the flow's own;
the specification gives none. Up to R04 the tester was taken to strobe the
outputs at 70% of the period (output delay 30%). In R04 the scan-out path of
chain 7 missed that in capture mode:

.. code-block:: text

   u_fft_engine.res_max0[42]/Q        1.046   cap 0.175  slew 1.100
   g_scan_tail[7].u_scan_tail.u_cell  1.706
   host_data mux                      2.351
   u_pad_host_data_7/pad              6.539   cap 5.000 (board)
   required 5.786, slack -0.753

The 16 mA pad alone takes 4.2 ns into the 5 pF board load, which leaves
1.6 ns for the flop, the tail buffer and the multiplexer at a 70% strobe.

Fix
===

The tester is now taken to strobe test-mode outputs at 90% of the period
(output delay 0 to 10%), as testers usually strobe late in the cycle. Its
inputs keep their window of 10% to 30% after the edge. The sign-off
configuration gives the same window for these ports in shift and capture
mode. The test program must strobe no earlier than this.

Result
======

The figures before and after are given in the next table.

================== ========= =========
Figure             R04       R05
================== ========= =========
WNS func (ns)      +1.007    +0.667
WNS capture (ns)   -0.753    +0.667
WNS shift (ns)     +3.259    +2.258
WNS bist (ns)      +1.007    +0.667
hold (ns)          -0.618    -0.625
cells              53,222    53,130
area (um²)         899,238   897,883
================== ========= =========

With new constraints, timing-driven placement drew a different placement, so
the functional figure moved too. The worst path of each unit over all modes
is given in the next table (ends within 0.87 ns of failing).

============== ========= ======== ======================================================
Unit           Slack     < 0.87   Worst path
============== ========= ======== ======================================================
dechirp        +0.667    48       lane a ``sample[10]`` to ``u_mixer.q_cos[19]``
decoder        +0.676    6        ``job_cr[2]`` to ``u_hamming.score_value[8]``
fft_engine     +0.698    15       ``u_butterfly.diff_re[1]`` to
                                  ``u_butterfly.low_im[25]``
det_track      +0.839    75       ``state[1]`` to ``stale_pending[27]``
============== ========= ======== ======================================================

TDO leaves 22.976 ns against the next falling edge of TCK, and would miss by
2.024 ns against the rising edge in between. Hold misses (-0.625 ns) are all
at SRAM inputs, as in R01.
