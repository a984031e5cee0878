..
   ============================================================================
   r06_read_registers_held.rst
   Read registers held at their pins through repair
   ============================================================================

===============================================
R06: read registers held through repair
===============================================

.. sectnum::

Cause
=====

After R04 the read wires were measured on the repaired layouts. In R04,
where capture mode missed timing, setup repair had moved read registers off
their pins along late paths; in R05, with nothing to repair, they stayed.

==================== ===================== ===================
Run                  Mean read wire (um)   Longest (um)
==================== ===================== ===================
R04 after repair     71.0                  229.0
R05 after repair     18.6                  23.9
==================== ===================== ===================

Fix
===

The repair stage now fixes the read registers where the stitch legalized
them, before it repairs. Repair may still size them.

Result
======

The figures before and after are given in the next table.

================== ========= =========
Figure             R05       R06
================== ========= =========
WNS func (ns)      +0.667    +1.023
WNS capture (ns)   +0.667    +1.023
WNS shift (ns)     +2.258    +2.190
WNS bist (ns)      +0.667    +1.023
hold (ns)          -0.625    -0.625
read wire, longest 23.9      23.9
(um)
cells              53,130    52,690
area (um²)         897,883   896,725
================== ========= =========

The placement and the stitch were the same in both runs; repair alone gave
the difference. The worst path of each unit over all modes is given in the
next table, with the ends within 1.74 ns (a fifth of the period) of failing.

============== ========= ======== ======================================================
Unit           Slack     < 1.74   Worst path
============== ========= ======== ======================================================
decoder        +1.023    15       ``u_hamming.candidate[0]`` to
                                  ``u_hamming.score_value[8]``
fft_engine     +1.041    509      ``u_twiddle.twiddle_re[2]`` to
                                  ``u_butterfly.low_im[25]``
dechirp        +1.071    240      lane a CORDIC stage 4 ``z_q[5]`` to stage 5
                                  ``y_q[11]``
det_track      +1.196    155      ``u_ctrl.u_scheduler.grant_valid`` to
                                  ``stale_pending[4]``
smp_buffer     +1.304    1,542    SRAM A_DOUT[17] to ``u_ram.dout[17]``
ports          +1.351    4        ``u_dechirp`` lane b ``y_q[6]`` to host_data[0]
                                  (scan-out, capture)
ctrl           +1.626    16       ``u_mbist.running`` to ``irq_enable[3]`` reset
============== ========= ======== ======================================================

TDO leaves 22.976 ns against the next falling edge of TCK, and would miss by
2.024 ns against the rising edge in between. All hold misses (-0.625 ns) are
at SRAM inputs and wait for the clock tree.
