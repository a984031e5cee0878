..
   ============================================================================
   runs.rst
   Table of the layout runs
   ============================================================================

====
Runs
====

.. sectnum::

Runs of the full design
=======================

Each run takes the full RTL of the day through synthesis and the layout
stages that exist so far (floorplan and pads, macro placement, scan swap,
power grid, global placement, scan stitch, placement repair). Timing is at
the slow corner (1.08 V, 125 C) with 5% derates on cells and nets and 0.3 ns
of setup uncertainty, on estimated placement wires and ideal clocks, in all
four modes at once. WNS and TNS are the worst over the modes, and hold is the
worst hold slack before the clock tree is built. Overflow is that of global
placement, and DRC is not counted, since nothing is routed yet. Area is the
standard-cell area after repair, without macros and pads.

The runs so far are listed in the next table. R07 is the RTL of 07:03 on
2026-12-20 (47,326 cells after synthesis) with the flow of R06. Its repaired
placement is the one in ``doc/layout.png``, drawn by ``make picture``
(``scripts/layout_image.tcl``) with the placement density in colour.

====== ================== ========= ========= ========= ========= ===== ============
Run    Stage reached      WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area (um²)
====== ================== ========= ========= ========= ========= ===== ============
R01    placement repair   -0.050    -0.050    -0.588    0.099     n/a   886,211
R02    placement repair   +0.009    0.000     -0.588    0.099     n/a   885,681
R03    placement repair   +0.371    0.000     -0.605    0.100     n/a   897,061
R04    placement repair   -0.753    -1.608    -0.618    0.099     n/a   899,238
R05    placement repair   +0.667    0.000     -0.625    0.099     n/a   897,883
R06    placement repair   +1.023    0.000     -0.625    0.099     n/a   896,725
R07    placement repair   +1.181    0.000     -0.618    0.099     n/a   902,290
====== ================== ========= ========= ========= ========= ===== ============

Records
=======

The runs that decided something have a record of their own.

====== =================================== =======================================
Run    Record                              Decision
====== =================================== =======================================
R01    ``r01_first_full_design.rst``       outline from the first full netlist,
                                           cell counts by unit, worst paths
R02    ``r02_scan_out_tail.rst``           each chain ends next to its
                                           scan-out pad
R03    ``r03_worst_paths.rst``             worst paths by unit for the RTL
R04    ``r04_read_registers.rst``          read registers at the macro pins,
                                           read nets left unbuffered
R05    ``r05_tester_strobe.rst``           tester strobes test-mode outputs
                                           at 90% of the period
R06    ``r06_read_registers_held.rst``     repair leaves the read registers
                                           at their pins
====== =================================== =======================================
