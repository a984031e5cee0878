===============================
Alnwick-DEMOD integration notes
===============================

.. sectnum::

Design
======

Alnwick-DEMOD is a chirp spread-spectrum gateway demodulator in IHP SG13G2. It
takes up to eight channels of complex baseband from a down-converter on a
50 MHz source-synchronous byte link and sends decoded packet records to a host
on a valid/ready byte link. The chip is one flat level, ``alnwick_demod``,
with a core clock of 115 MHz and a ring of 52 pads. Scan, memory BIST and an
IEEE 1149.1 TAP with a boundary-scan register are built in.

The sizing parameter ``CHANNELS`` is 8, which gives twelve SRAM macros. The
layout figures in this document come from run R54, the layout of release
2.1 from a clean checkout, and are collected in the layout figures table
(section on figures and open items); the spare groups' places are still
those of R36. Each earlier release carries the figures of its own layout in
its copy of this document. The floorplan of R54 is shown below.

.. figure:: floorplan.png
   :width: 800px

   Floorplan of run R54, drawn by ``make floorplan-picture``.
   It shows the pad ring with its supply pads, the SRAM macros, the standard
   cells, the core clock trunk from the clk pad to the tap at the centre of
   the core, and the 40 spare groups.

Pins
====

Pad ring
--------

The chip has 32 signal pads, 12 core supply pads and 8 I/O supply pads. The
next table gives the pads of each side in order, from south to north on the
west and east sides and from west to east on the south and north sides. The
clk pad stands next to the northeast corner, and the gaps between pads are
filled with the kit's pad fillers.

.. table:: Pad order by side

   ======  ======  =============================================================================
   Side    Pads    Order
   ======  ======  =============================================================================
   west    14      IOVDD, smp_data[0] to smp_data[3], VDD, smp_clk, smp_frame, VSS,
                   smp_data[4] to smp_data[7], IOVSS
   east    15      IOVDD, host_data[0] to host_data[3], VDD, host_clk, host_valid, host_ready,
                   VSS, host_data[4] to host_data[7], IOVSS
   south   14      IOVDD, VDD, tck, tms, tdi, tdo, VSS, trst_n, rst_n, VDD, test_mode, scan_en,
                   VSS, IOVSS
   north   9       IOVDD, VDD, pps, VSS, irq, VDD, VSS, IOVSS, clk
   ======  ======  =============================================================================

The pad cells are those of the kit's I/O library, as the next table gives. The
four corners hold the kit's corner cell.

.. table:: Pad cells

   =======================  =====  ==========================================================
   Cell                     Count  Pads
   =======================  =====  ==========================================================
   sg13g2_IOPadIn           20     clk, smp_clk, smp_frame, smp_data[7:0], host_ready, tck,
                                   tms, tdi, trst_n, rst_n, test_mode, scan_en, pps
   sg13g2_IOPadOut16mA      11     host_clk, host_valid, host_data[7:0], irq
   sg13g2_IOPadTriOut16mA   1      tdo, enabled only in Shift-IR and Shift-DR
   sg13g2_IOPadVdd          6      core supply, one on the west and east sides, two on the
                                   south and north sides
   sg13g2_IOPadVss          6      core ground, placed as the VDD pads
   sg13g2_IOPadIOVdd        4      I/O supply, one a side
   sg13g2_IOPadIOVss        4      I/O ground, one a side
   =======================  =====  ==========================================================

The function of each signal pin is given in the interface specification,
section Pins. In test mode smp_data[7:0] carries scan-in and host_data[7:0]
scan-out of chains 0 to 7.

The kit's input pads have no pull-up, so the board must carry pull-ups on
tms, tdi and trst_n. IEEE 1149.1 asks the part itself to read 1 at these
pins when undriven, so this is a departure from the standard, and the BSDL
description states it too.

Clocks and board timing
=======================

Clocks
------

The chip takes three clocks and drives one, as the next table gives.

.. table:: Clocks at the pins

   ==========  =========  =========  ===========================================================
   Clock       Direction  Frequency  Use
   ==========  =========  =========  ===========================================================
   clk         in         115 MHz    core clock, 25 MHz in scan shift
   smp_clk     in         50 MHz     sample link, from the down-converter, asynchronous to clk
   host_clk    out        28.75 MHz  host link, clk divided by 4, held low while rst_n holds the
                                     core in reset
   tck         in         20 MHz     TAP, asynchronous to every other clock
   ==========  =========  =========  ===========================================================

Board timing
------------

The port budgets are held at the pins, at the slow corner (1.08 V, 125 C) for
setup and at the fast corner for hold, with an input transition of 1.0 ns and
a load of 5 pF on every output. The next table gives what the board must
meet in functional mode.

.. table:: Board timing, functional mode

   =========================  ==================  ============================================================
   Pins                       Reference           Board requirement
   =========================  ==================  ============================================================
   smp_frame, smp_data[7:0]   smp_clk rising      change 0 to 9 ns after the edge that launches them
   host_valid, host_data      host_clk rising     the host may take up to 15 ns of setup and 0 ns of hold
   host_ready                 host_clk rising     change 0 to 16 ns after the edge that launches it
   tdi, tms                   tck rising          change 0 to 20 ns after the edge that launches them
   tdo                        tck falling         sampled at the next falling edge, up to 22 ns of setup
   rst_n, trst_n              none                asynchronous, asserted at once and released through
                                                  synchronizers
   pps                        none                asynchronous, the rising edge is taken through two flops
   irq                        none                level output, sampled by the host without a clock
   =========================  ==================  ============================================================

tdo leaves the chip on the falling edge of tck, as IEEE 1149.1 requires, and
its 22 ns hold against the next falling edge in every mode. A following
device in a board chain that samples on the rising edge has 25 ns from the
launch, of which about 7.7 ns are taken inside the part with clock
uncertainty (run R54). That leaves about 17.3 ns for the board and the next
device at 20 MHz. A board that needs the full 22 ns against the rising edge
must run tck at about 16.8 MHz or less.

In a board test under EXTEST the pins with a boundary-scan cell are timed
against tck. An input may change 0 to 20 ns after the falling edge of tck and
is captured on the next rising edge. An output is valid within 15 ns of the
falling edge, which leaves 10 ns before the next rising edge.

In scan shift and capture the tester drives smp_frame, smp_data and host_ready
between 10% and 30% of the clk period after the rising edge of clk, and
strobes host_clk, host_valid, host_data and irq at 90% of the period.

Resets
======

Reset sequence
--------------

At power-up, rst_n and trst_n are held low while clk and smp_clk start. When
rst_n rises, the core clock domain leaves reset on the second rising edge of
clk, the sample-link domain on the second rising edge of smp_clk after that,
and the host-link domain on the second rising edge of the divided clock. The
context memory is then cleared in 64 clk cycles, which delays only window
scheduling. Register frames on the sample link are applied as soon as they
reach the core, so the host can configure the chip and then set CONTROL.run.
A frame that was already in progress when the sample-link domain left reset is
ignored whole.

A domain whose clock is stopped stays in reset until its clock runs. In
functional use test_mode and scan_en must be held low. Holding trst_n low
keeps the TAP in Test-Logic-Reset.

trst_n must stay low from power-up until rst_n is released, and be tied low
where the TAP is unused. The instruction register and the select of the
boundary-scan output multiplexers have no other reset before tck runs. With
trst_n high and tck low, a random value that selects EXTEST or CLAMP would
hold host_clk, host_valid, host_data and irq on update stages that have no
reset. The pull-up on trst_n serves a test controller that has released the
pin, so the board's reset source must drive trst_n low over it at power-up.

Each reset alone
----------------

The next table gives what each reset does when it acts alone. The full rules
are in the interface specification, section Resets.

.. table:: Resets

   ==============  ====================================================================
   Reset           Outcome
   ==============  ====================================================================
   rst_n           resets the core clock, sample-link and host-link domains and stops
                   any BIST run, while the TAP keeps its state
   trst_n          resets the TAP to Test-Logic-Reset with IDCODE selected and gives the
                   output pins back to the core, while the functional logic and a BIST
                   run go on and the BIST result is kept
   BIST run        acts as rst_n on every functional unit from its start to its end,
                   but resets neither the TAP nor the BIST sequencer
   ==============  ====================================================================

Configuration after BIST
========================

A BIST run resets every functional unit. When it ends, every register holds
its reset value, the counters and IRQ_STATUS read 0, TIMESTAMP counts again
from 0, and the contexts hold no packet and number their records from 0 again.
The host must wait until MBIST_STATUS reads done, then write the configuration
again on the sample link: FREQ_CORR of each channel, CHANNEL_ENABLE,
SF_ENABLE, DETECT, SYNC_WORD and IRQ_ENABLE, and CONTROL.run last. The
sample-link domain leaves reset within two smp_clk cycles of the end of the
run, before done reaches the TAP, so a frame started after done has been read
is accepted. Link frames sent during the run are ignored and not counted, and
host_valid stays low.

Power
=====

The core runs from 1.2 V (1.08 V at the slow corner) and the pads from 3.3 V.
Six VDD and six VSS pads feed a TopMetal1 and TopMetal2 core ring and grid.
The specification holds the static IR drop under 2% per rail at 1.25 times the
heavier of the functional power at full load and the BIST power. The
sign-off measures the drop at the functional power, against 2% / 1.25 = 1.6%,
and the project's BIST IR check measures it at 1.25 times the BIST power,
against 2%. BIST draws more than the functional workload, although it runs
the macros in three groups of four, and the functional units' clock gates
keep the functional power low, so the BIST power is the heavier load of the
two. The power and drop figures are given in the layout figures table.

Test
====

Test modes
----------

The chip has four modes, set by test_mode and scan_en as the next table gives.
In test mode every scanned flop is clocked from the clk pad, and rst_n drives
every asynchronous reset directly, so rst_n must be high during shift and
capture. The TAP is not scanned.

.. table:: Test modes

   =========  =========  =======  ========  ==========================================
   Mode       test_mode  scan_en  clk       Use
   =========  =========  =======  ========  ==========================================
   func       0          0        115 MHz   functional operation
   shift      1          1        25 MHz    scan load and unload
   capture    1          0        115 MHz   at-speed capture
   bist       0          0        115 MHz   memory BIST through the TAP
   =========  =========  =======  ========  ==========================================

A board test under EXTEST is timed as a fifth mode, extest, which the TAP
enters with test_mode and scan_en low (section on boundary scan).

Scan
----

Eight chains run from smp_data[i] to host_data[i], within one flop of each
other in length. A lockup latch stands wherever a chain changes clock tree,
and every chain ends on a flop of the host tree next to its scan-out pad. A
load at 25 MHz takes 40 ns for each flop of the longest chain, 41 us for
1,024 flops. The chain
lengths and the number of lockup latches are given in the layout figures
table, and the hand-off views include the scan chain definition.

Memory ports
------------

BIST reaches the macros through their BIST ports only. The nets into the
functional ports are covered by scan patterns that write and read back every
macro through its functional port in capture mode. The registers in front of
the macro pins are scan flops. Both MEN pins of a macro are held low while
scan_en is high, so shift never writes a macro, and the BIST port is held off
in test mode. A read takes two capture cycles, one for the macro and one for
its read register. The 40 patterns write D at address 0 and its complement
at each address 2^k, with D = 0x55 and 0xAA in every byte, and read all back,
for all twelve macros at once (``make memory-ports``). The tester strobes
scan-out in shift cycles only and masks every output in the capture cycles.
The scan enable reaches its last flop about 26 ns after the pin, so scan_en
must change at least one shift period before the next clk edge.

Memory BIST
-----------

The BIST is started and read through the TAP, as the interface specification
gives in its section Test access port, with the register map and the
sequence. It tests all twelve macros in 30,748 core clock cycles from start
to done, against the specification's 50,000, and reports one fail bit for
each macro. The BIST testbench on the eight-channel RTL reads done 30,865
clk cycles after its start, polls included, with all twelve macros passing.

Boundary scan
-------------

The boundary-scan register has 26 cells, one at each signal pin except
test_mode and the TAP's own pins. The interface specification, section Test
access port, gives the cells, the instructions and the outcome wherever the
boundary scan meets another event. The hand-off views include the BSDL
description of the part, which is generated from the same pin list as the
specification's cell table. It names test_mode as the compliance-enable pin,
held at 0, and states the board pull-ups and the trst_n rule.

A board test preloads the update stages with SAMPLE/PRELOAD before it loads
EXTEST or CLAMP, and holds test_mode at 0. Every input pin reaches the core
under every instruction, so the core's state after EXTEST is not defined.
Before functional use the board test must leave EXTEST or CLAMP in this
order:

#. rst_n low, which holds host_clk low and host_valid, host_data and irq at 0
   in the core.
#. A TAP reset, by trst_n low or by five tck cycles with tms high, once rst_n
   has been low for at least 50 ns. The pins return to the core's values.
#. rst_n high. The core leaves reset, and its configuration is written as
   after power-up.

A TAP reset while the core runs switches host_clk at a tck edge that is
unrelated to the host clock, which can give the host a runt pulse, and it can
hand the host a record from its middle. That order must not be used before
functional traffic.

Spare cells
-----------

The chip contains 40 groups of spare cells for fixes in metal and vias. The
cells of a group and the way the groups were spaced are given in the design
specification, section Spare cells. The spares carry no function and belong
to no scan chain, so scan patterns, the scan chain definition and the BIST do
not see them. Every spare stands where the spares stage placed it, its
inputs are on tie nets and its outputs are open, and the spare report checks
this on the final database (``make spare-report``).

A fix cuts the pins that it uses from their tie net and connects them to the
logic, and the router draws the changed nets again. The tie nets are marked
dont_touch, which the fix must clear before it changes them. A spare flop
must also take its reset and clock pins off the tie, since the tie holds it
in reset. Each tie cell drives at most eight inputs of its group, and a
group's cells stand within 36 um of each other.

The groups stand at the places in the next table, given as the centre of
each group's cells in run R36, with the unit that the group was placed for.

.. table:: Spare groups (R36)

   =====  ========================  ========  ========
   Group  Unit                      x (um)    y (um)
   =====  ========================  ========  ========
   0      transform engine            1744.3    1336.2
   1      dechirp unit                1439.5     884.5
   2      detection and tracking      1468.1    2203.7
   3      decoder                     1700.4    2167.8
   4      host link                   2330.6    1600.8
   5      TAP                         1202.6     786.2
   6      memory BIST                 1147.7     939.3
   7      control                     1361.5    1907.0
   8      dechirp unit                 451.4    1391.0
   9      dechirp unit                1807.9     589.7
   10     transform engine            2180.6    1183.1
   11     detection and tracking      2181.6    2007.2
   12     dechirp unit                1205.3    1476.1
   13     detection and tracking      1147.4    2440.0
   14     decoder                     1999.4    2402.2
   15     memory BIST                  733.4     858.1
   16     transform engine            1916.9    1604.6
   17     transform engine            2495.0    1289.0
   18     host link                   2499.8    1897.6
   19     dechirp unit                1364.6     499.0
   20     detection and tracking      1542.2    1570.6
   21     dechirp unit                1932.7     903.4
   22     transform engine            1380.0    1238.0
   23     dechirp unit                 898.6    1389.2
   24     transform engine            2086.3    1436.4
   25     transform engine            1628.9    1077.3
   26     dechirp unit                1149.8    1782.3
   27     detection and tracking      1198.8    2075.2
   28     dechirp unit                1598.4     716.3
   29     transform engine            1919.3    1192.6
   30     dechirp unit                1321.7    1657.5
   31     detection and tracking      1879.2    2147.0
   32     decoder                     1608.7    1965.6
   33     detection and tracking      1599.8    2345.5
   34     transform engine            2300.6    1357.0
   35     detection and tracking      1297.7    2313.4
   36     detection and tracking      2066.9    2196.2
   37     decoder                     1833.4    2292.6
   38     dechirp unit                1150.8    1272.0
   39     dechirp unit                1714.8     848.6
   =====  ========================  ========  ========

The spares add 560 cells of 7,112 um² to the 57,236 other placed cells of
R36, whose utilization is 52.46%.

Metal-only changes
------------------

A change after the masks of a release is made in metal and vias alone, on
the spare cells, and the base layers keep the release's cells, places and
fill. The RTL and the flow stay as the release froze them, so that they
rebuild its layout, and the change lives in ``eco/``: a patch to the RTL and
one that brings the benches to the new function, which make applies to a
copy of the sources. The copy's design file is written by make from
``design.json`` into the build folder. ``make eco`` then runs the ECO stage
on the final database that ``make final`` builds in the same build folder:

#. The patched copy is synthesized, and ``scripts/eco_diff.py`` compares
   the release's synthesized and final netlists with it by random
   simulation, with scan_en and test_mode held low. It lists the registers
   whose next state differs and, for each, a term that the new next state
   takes in by OR, AND or exclusive OR: one existing net, or the AND of
   two, each in either polarity. The two comparisons must name the same
   registers.
#. ``flow/eco_metal.tcl`` maps a term of one net as it is, taken in by OR or
   AND, onto the nearest free spare NOR2 or NAND2 with a spare inverter
   behind it, cuts their inputs from the tie net and connects them. The
   changed nets are routed on Metal1 to Metal3 in a scratch copy of the
   database in which the nets around them are held as they are, and the new
   wires are copied into the release's database. Only
   the metal fill that the new wires touch is removed. If a route does not
   close, the next spare pair is tried. Any other term is mapped onto the
   fewest inverters, NAND2, NOR2, A21O and O21AI cells of one spare group
   (one to four cells), and a correction whose term nets the release routes
   above Metal3 gives way to the next one that ``eco_diff.py`` lists.
#. Setup and hold of the changed registers are reported before and after,
   in every mode and corner, and the GDS is merged as for the release.

While ``eco/`` holds a patch, ``make signoff`` builds the release's layout,
applies the ECO and runs the sign-off command with
``signoff/alnwick_demod_eco.toml``, whose frozen table holds the base
layers, the pins, their order, the outline and every layer from Via3 up to
the release's layout, and whose goals allow no cell to be added, removed,
resized or moved. The project's own checks then run on the ECO's netlist
and database (``make eco-checks``), and ``make eco-layers`` compares every
GDS layer of the two layouts. With no patch in ``eco/``, ``make signoff``
runs ``make signoff-base``, which signs off the release's own layout, and
the ECO stage is not run.

With an ECO, ``make handoff handoff-check HANDOFF_STAGE=eco_metal`` writes
the hand-off views from the ECO's database into
``build/flow/handoff/eco_metal`` and checks them against it, and the
manifest names the release and the database. ``HANDOFF_STAGE=final``
writes and checks the views of the release's own layout in
``build/flow/handoff/final``.

A patch can be tried without putting it into ``eco/``. ``make eco-trial``
copies the synthesized netlist and the final database of ``build/flow`` into
``build/eco_trial``, runs the ECO stage there with the patches that
``ECO_TRIAL`` names, and then runs the frozen check alone:

.. code-block:: text

   signoff run signoff/alnwick_demod_eco.toml -D flow=build/eco_trial --only frozen --out build/eco_trial/signoff

By default ``ECO_TRIAL`` names ``tests/cases/eco_trial_idcode_v3_rtl.patch``
and ``tests/cases/eco_trial_idcode_v3_tests.patch``, which change the IDCODE
version field from 0x2 to 0x3 on release 2.0's base. They are a test of the
stage and not part of a release, and they run at commit 96584da, release
2.0: release 2.1's RTL already carries version 0x3, so they do not apply to
it. ``ECO_TRIAL_FROM`` and ``ECO_TRIAL_FLOW`` choose the folder of
the base and the folder of the trial.

Release 1.2 took two spares of group 5 of release 1.1's layout for the
IDCODE version field. Its patches are in ``eco/`` at commit 38c6cc7, from
which ``make signoff`` rebuilds release 1.2. Releases 2.0 and 2.1 are
all-layer revisions whose RTL carries that change, so ``eco/`` holds no
patch and no spare of release 2.1's layout is in use: all 40 groups, 560
cells, are free (R54). The 560 cells include 120 tie cells (sg13g2_tielo), three a group,
which hold the inputs of the others. The spare report counts the spares in
use on the layout in the build folder (``make spare-report``). The free
spares are given in the next table.

.. table:: Spare cells free on release 2.1's base

   ===============  ============  =======  =======
   Cell             In 40 groups  Used     Free
   ===============  ============  =======  =======
   sg13g2_inv_2     80            0        80
   sg13g2_nand2_2   80            0        80
   sg13g2_nor2_2    80            0        80
   sg13g2_mux2_1    40            0        40
   sg13g2_a21o_1    40            0        40
   sg13g2_o21ai_1   40            0        40
   sg13g2_buf_2     40            0        40
   sg13g2_dfrbpq_1  40            0        40
   ===============  ============  =======  =======

Figures and open items
======================

Layout figures
--------------

The figures of the layout are given in the next table. Each one names the run
that made it. Timing is the worst over the five modes, at the slow corner for
setup and the fast corner for hold.

.. table:: Layout figures

   ================================================  ==========================================  ==================
   Figure                                            Value                                       Run
   ================================================  ==========================================  ==================
   die, core                                         2,782.08 um, 2,237.76 um square             R54
   utilization                                       52.50%, 560 spare cells included            R54
   setup slack, hold slack (five modes)              +0.872 ns, +0.075 ns                        R54 sign-off
   clk insertion delay, skew (every mode)            3.157 ns, 0.559 ns                          R54
   hclk, smp_clk, tck insertion delay                2.996 ns, 1.751 ns, 2.950 ns                R54
   hclk divider registers (clocked early)            1.490 to 1.647 ns                           R54
   macro clock lead                                  0.063 to 0.208 ns                           R54
   tdo slack at the next falling edge of tck         +20.325 ns (−4.675 ns at the rising edge)   R54
   scan chains                                       eight, 1,039 to 1,040 flops                 R54
   scan nets' share of signal wire                   6.81%                                       R54
   hold cells                                        2.64% of the cell area                      R54
   power at the eight-channel workload               32.9 mW                                     R54 sign-off
   static IR drop at the eight-channel workload      0.222%                                      R54 sign-off
   static IR drop at 1.25 times the BIST power       0.354% VDD, 0.368% VSS                      R54
   BIST on the final netlist                         12 of 12 macros pass, 30,865 cycles         R54
   memory-port patterns on the final netlist         12 of 12 macros pass, 40 patterns,          R54
                                                     42,720 cycles
   boundary-scan EXTEST on the final netlist         26 of 26 cells over 10 patterns             R54
   ================================================  ==========================================  ==================

Open items
----------

The design is not signed off. The known limitations and open items are given
in the next table with their figures.

.. table:: Limitations and open items

   =====================================  ======================================================================
   Item                                   Status
   =====================================  ======================================================================
   sign-off                               R54 passed 27 checks; the routing check's top layer counts the 32
                                          ports on the pads' TopMetal2 bond pins as nets above Metal5, while no
                                          routed wire lies above Metal5
   scan wirelength                        6.81% against under 5% (R54)
   scan_en timing                         the scan enable tree reached its last flop about 26 ns after the pin
                                          (R27), so scan_en changes at least one shift period before the next
                                          clk edge
   capture-mode outputs                   masked by the tester; capture mode times no output for setup
   tied macro data pins                   context memory DIN[63:58] and soft-value memory DIN[31:30] are tied
                                          low, so their stuck-at-0 faults cannot be tested
   extra DRC rules                        the kit's extra DRC rules were not run
   TAP pull-ups                           the kit's input pads have no pull-up, so tms, tdi and trst_n need
                                          board pull-ups, a departure from IEEE 1149.1
   IDCODE                                 the manufacturer field is 0, not an assigned JEDEC code
   cell count                             42,427 cells after synthesis, against the 33,000 estimated; the
                                          specification's count is corrected to the measured one
   testbench                              a burst of held sample frames during a window read is made on
                                          channel 4 only
   =====================================  ======================================================================

