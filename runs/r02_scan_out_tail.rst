..
   ============================================================================
   r02_scan_out_tail.rst
   Chain tails moved next to their scan-out pads
   ============================================================================

=============================================
R02: chain tails next to their scan-out pads
=============================================

.. sectnum::

Cause
=====

In R01 the one failing end was the scan-out path of chain 7 in capture mode:

.. code-block:: text

   Startpoint: u_core.u_decoder.llr[29]$_DFFE_PP_
   Endpoint:   host_data[7] (output port clocked by clk)
   slack -0.050 (VIOLATED)

The stitch ordered each band west to east and ended it on the east-most flop
of the last clock tree in the band. In the top band that flop stood in the
centre column, about 1,000 um from the host_data[7] pad.

Fix
===

The stitch now ends each chain on the flop of the last tree that lies
nearest the chain's own scan-out pad. The rest of the order is unchanged.

Result
======

The figures before and after are given in the next table.

================== ========= =========
Figure             R01       R02
================== ========= =========
WNS func (ns)      +0.214    +0.221
WNS capture (ns)   -0.050    +0.009
WNS shift (ns)     +2.766    +3.085
WNS bist (ns)      +0.214    +0.221
failing ends       1         0
cells              52,914    52,888
area (um²)         886,211   885,681
chains             957-958   957-958
lockup latches     6         6
================== ========= =========

The end of chain 7 is still a flop of the decoder (``llr[33]``), since the
top band holds no flop nearer that pad, and the path has 9 ps to spare.
Hold, the TDO figures and the checks of R01 are unchanged.
