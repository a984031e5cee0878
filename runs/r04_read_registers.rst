..
   ============================================================================
   r04_read_registers.rst
   Read registers placed at the macro pins
   ============================================================================

=========================================
R04: read registers at the macro pins
=========================================

.. sectnum::

Cause
=====

In R03 the worst path of the design was an SRAM read:

.. code-block:: text

   A_DOUT[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.745   cap 0.003
   rebuffer1850/X (sg13g2_buf_1)                  7.377   cap 0.129  slew 0.818
   g_channel[1].u_smp_buffer.u_ram.dout[38]/D     7.479
   slack 0.371

The read register stood some 700 um from its pin, pulled towards the logic
that reads it, and a buffer drove the wire. The plan wants each read register
at its pin with a wire under 150 um. The buffer itself came from a Liberty
limit: the macros give A_DOUT a capacitance limit of 0.064 pF on the bus,
which the timer does not carry to the pins, so it reads 0 pF there, and both
timing-driven placement and repair buffered every read net.

Fix
===

The placement stage now marks the 736 read nets (A_DOUT to the register's D)
as not to be touched, and after global placement moves each read register
next to its pin, on one of the three rows in front of the pin edge. The
stitch legalizes them with the other cells. The floorplan check now holds the
read wires to 150 um and to a direct connection.

Result
======

The figures before and after are given in the next table.

===================== ========= =========
Figure                R03       R04
===================== ========= =========
WNS func (ns)         +0.371    +1.007
WNS capture (ns)      +0.371    -0.753
WNS shift (ns)        +3.252    +3.259
WNS bist (ns)         +0.371    +1.007
read wires, longest   about 700 23.9
(um)
cells                 53,250    53,222
area (um²)            897,061   899,238
===================== ========= =========

Every internal path now has 0.87 ns or more to spare. Capture mode lost
0.753 ns on the scan-out of chain 7, whose tail flop (``u_fft_engine``
``res_max0[42]``) drives 0.175 pF of its own loads ahead of the tail buffer
and the host_data[7] pad, against a tester strobe at 70% of the period. R05
takes that up.

The read pins still break the 0 pF limit (704 pins, 6 fF each). Sign-off's
electrical check will need them listed under its macro-pin cases, with the
bus's 0.064 pF set in the constraints; that check was not run.
