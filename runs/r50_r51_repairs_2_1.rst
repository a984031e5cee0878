..
   ============================================================================
   r50_r51_repairs_2_1.rst
   Four functional repairs and their trial layouts
   ============================================================================

===================================================
R50 and R51: four functional repairs, trial layouts
===================================================

.. sectnum::

The change
==========

Release 2.0 broke four rules of the interface specification, each shown by a
bench test that fails on its RTL (commit 2b5b9c5):

.. table:: Faults of release 2.0 and their tests

   ==================  ==================================================  ===============================================
   Test                Release 2.0                                         Cause
   ==================  ==================================================  ===============================================
   bist_reset          a run stopped by rst_n starts again at the          the taken request was cleared by rst_n while
                       release (MBIST_STATUS 2000, SYNC_WORD not written)  the TAP, tck stopped, still held it
   stale_far_behind    a window 65,632 samples behind runs, and a block    16-bit window starts and sample counts
                       record is decoded from samples 65,536 late          compared modulo 2^16
   stale_skip_count    a 6,000-sample skip adds 4,095 to LOST_SAMPLES      lost count clamped to 12 bits
   drop_count_limit    256 drops of each kind while clk is stopped add 0   free-running 8-bit event count in the link
   ==================  ==================================================  ===============================================

The repairs (commit c3f197a) add 124 registers. Synthesis counts 42,427
cells, 8,407 of them registers, against 42,031 and 8,283. The spare cells of
release 2.0 hold 40 flops in all, and the stale-window and drop-count repairs
alone need 114 new registers, so the repairs cannot be made in metal. They
need a new all-layer layout, and IDCODE version 0x3 marks it.

Runs
====

Both runs are trial layouts of the repaired RTL (the RTL of commit c3f197a) in
a build folder of their own, by ``make final`` and the layout figures. R50
also ran the sign-off command's slack, electrical, clocks and crossings
checks. Neither is a sign-off run.

.. table:: Trial layouts of the repaired RTL

   =====  ==============================  ===================================================================
   Run    Flow                            What it decided
   =====  ==============================  ===================================================================
   R50    commit c3f197a, core sized      the sized core rounds up to 2,268.00 um and the die to 2,812.32 um,
          from the cells                  over the locked die area; slack +1.085 ns, hold +0.082 ns,
                                          crossings 22 of 22, clocks 43 of 43, electrical 46 of 46
   R51    commit ab4df40, frozen outline  die 2,782.08 um kept; utilization 53.18% over the 52% +/- 1 band
   =====  ==============================  ===================================================================

The layout figures of both runs follow.

.. table:: Layout figures, R50 and R51 against R46 (release 2.0)

   ===========================  ==============  ==============  ==============
   Figure                       R46             R50             R51
   ===========================  ==============  ==============  ==============
   die                          2,782.08 um     2,812.32 um     2,782.08 um
   utilization                  52.98%          51.69%          53.18%
   hold cells                   5.23%           5.15%           5.75%
   clk skew, func               0.460 ns        0.459 ns        0.565 ns
   clk skew, capture and shift  0.665 ns        0.737 ns        0.761 ns
   scan wirelength              6.48%           6.82%           6.79%
   ===========================  ==============  ==============  ==============

What is open
============

No sign-off run has been made on the repaired RTL, and no hand-off view
built. R51's timing was not run through the sign-off command. The misses of
R51 stand in the pending list: utilization, capture-mode clk skew and scan
wirelength.
