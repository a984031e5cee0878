..
   ============================================================================
   r09_first_route.rst
   First routed database and final views
   ============================================================================

==========================================
R09: first routed database and final views
==========================================

.. sectnum::

What was run
============

The post-tree database of R08 went through global route, detailed route, the
timing ECO and the final stage, each stage run on its own from its script.
The final DEF was streamed to GDS with the seal ring. The kit's metal fill
script then took ten minutes on the GDS.

Global route
============

With the layer cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the
global route ended 1,670 tracks over the reduced capacity, most of them on
Metal2 and at the mouths of the top sample-buffer channel, where the read
buses of channels 4 and 5 leave for the centre column:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:24 usage:30 congestion:6
       bbox = (1094.4000, 1893.6000) - (1101.6000, 1900.8000) on Layer -

The cuts were eased to 0.5 on Metal2 and 0.4 on Metal3, and the global route
stage now also repairs design rules, setup and hold on the global routes
before detailed routing. The first route ran on the database of the first
tree of R08 and the second on that of the kept tree. The congestion and
timing of both are given in the next table.

============================== ================ ================
Figure                         Metal2 0.65      Metal2 0.50
============================== ================ ================
tracks over reduced capacity   1,670            1,348
gcell edges over it            996              842
edges short of real tracks     0                0
tightest area                  99%              105%
WNS func (ns)                  +0.347           +0.531
WNS capture (ns)               -0.147           -0.125
hold, worst (ns)               -0.133           +0.078
============================== ================ ================

Every edge over the reduced capacity still had free tracks, and no area was
over what the router can fill, so detailed routing was started from the
second route. Its tightest area lies at the shared channel of the two small
macros in the east column.

Detailed route and ECO
======================

Detailed routing needed two passes: 20,949 violations after the first and
none after the second, in 41 s on six threads. The router cured the antenna
violations it found at the end. The ECO stage read extracted wires, found
one setup miss (a scan-out port in capture mode) and no hold miss, repaired
it, and routed seven nets again without violations.

The extractor refused the 32 nets between the chip's ports and the pads'
bond pins, which have no wire because each port sits on its bond pin, and
kept no parasitics at all. The ECO stage now extracts in the extractor's
mode for timing, in which those nets only warn.

Result
======

The figures of the ECO stage on extracted wires are given in the next table
(slow corner for setup, worst of slow and fast for hold).

========================== ===========
Figure                     ECO stage
========================== ===========
WNS func (ns)              +0.435
WNS capture (ns)           +0.003
WNS shift (ns)             +1.909
WNS bist (ns)              +0.435
TNS, all modes (ns)        0.000
hold, worst (ns)           +0.053
router violations          0
cells                      57,862
area (um²)                 925,919
hold cells                 4,855
hold cell share (%)        4.37
insertion delay (ns)       2.27 to 2.51
register skew (ns)         0.24
TDO, falling edge (ns)     +21.301
TDO, rising edge (ns)      -3.699
========================== ===========

Insertion delay and skew are the late arrivals of the core clock at the 6,760
scan flops that it clocks in functional mode, slow corner, from
``report_clock_tree``. The macro clock pins arrive at 1.99 to 2.28 ns.

What failed or was not checked
==============================

The scan chain listing of the final stage stopped after 94 to 790 flops: a
scan net that repair had made part of a buffer tree, with inverter pairs in
it, was not followed. The listing now searches breadth first through buffers,
delay cells and inverters, and fails when a chain does not reach its tail
buffer. On this database it then found all eight chains (929 and 930 flops,
eight lockup latches).

The RTL changed at 08:07, after this run had synthesized its netlist, so its
sign-off run was stopped after the first checks. R10 takes the new RTL
through the whole flow.

The kit's metal fill script took ten minutes on the GDS. The final stage now
fills Metal1 to TopMetal2 in the database by the platform's fill rules, in
about two seconds, and neither fills Activ or GatPoly.
