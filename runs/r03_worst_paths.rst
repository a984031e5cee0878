..
   ============================================================================
   r03_worst_paths.rst
   Worst placed paths by unit for the RTL
   ============================================================================

=======================================
R03: worst placed paths by unit
=======================================

.. sectnum::

What was run
============

The RTL as it stood at 06:46 on 2026-12-20, with the project's design
description, went through ``make place`` and the early sign-off. Synthesis
gave 45,656 cells with 7,835 registers. The core and die stayed at
2,177.28 um and 2,721.60 um. The stitch made eight chains of 972 and 973
flops with eight lockup latches, and utilization after repair was 53.0%.

Timing
======

The placed timing by mode is given in the next table (slow corner, ideal
clocks, estimated wires).

======== ========= ========= ========= ==============
Mode     WNS (ns)  TNS (ns)  Hold (ns) Failing ends
======== ========= ========= ========= ==============
func     +0.371    0.000     -0.605    0
capture  +0.371    0.000     -0.605    0
shift    +3.252    0.000     +0.240    0
bist     +0.371    0.000     -0.605    0
======== ========= ========= ========= ==============

TDO leaves 22.973 ns against the next falling edge of TCK, and would miss by
2.027 ns against the rising edge in between.

Worst paths by unit
===================

The worst path of each unit over all modes is given in the next table, with
the ends within 0.87 ns (a tenth of the period) of failing. These are the
paths that the RTL can shorten before the clock tree and routing take their
share.

============== ========= ======== ======================================================
Unit           Slack     < 0.87   Worst path
============== ========= ======== ======================================================
smp_buffer     +0.371    579      SRAM A_DOUT[38] to ``g_channel[1].u_smp_buffer``
                                  ``u_ram.dout[38]``
ports          +0.429    6        ``hclk_count[0]`` to host_data[1] (scan-out, capture)
fft_engine     +0.497    75       ``u_twiddle.twiddle_im[2]`` to
                                  ``u_butterfly.low_re[25]``
dechirp        +0.728    21       CORDIC stage 2 ``z_q[9]`` to stage 3 ``y_q[12]``
                                  (lane b)
decoder        +0.731    6        ``job_cr[0]`` to ``u_hamming.score_value[9]``
det_track      +0.732    99       ``state[1]`` to ``stale_pending[6]``
============== ========= ======== ======================================================

The sample-buffer ends are the read registers behind the 6.42 ns SRAM
access, with no logic between, so only their wire can change. The twiddle
product into the butterfly's low output is the deepest logic path of the
design and the first that routing will squeeze.

Not run
=======

Clock tree, routing and extraction do not exist yet, so none of these figures
has a clock latency, a routed wire or the fast corner in it.
