=====================================
Alnwick-DEMOD design specification
=====================================

.. sectnum::

Design
======

Alnwick-DEMOD is a chirp spread-spectrum gateway demodulator for six to eight
channels in IHP SG13G2. It receives channelized complex baseband from a
down-converter on an 8-bit source-synchronous link, searches every channel at
spreading factors 7 to 10 at once, decodes the packets that it finds, and
sends their data to a host as records on an 8-bit valid/ready link. The chip
is one flat level, ``alnwick_demod``: a 52-pad ring around the core module
``demod_core``.

The ports, the link formats, the records and the registers are specified in
the interface specification. This document specifies the signal processing,
the units and their timing, and derives the main sizes and margins.

The sizing parameter is ``CHANNELS`` in ``demod_pkg`` (6 to 8). Each channel
brings its own sample buffer, so the chip holds ``CHANNELS + 4`` SRAM macros.
This build has eight channels and twelve macros (section on size).

Size
----

The first synthesis of the full RTL counted the cells by unit, as the next
table gives, at eight channels. The count is that of synthesis with the
registers kept by name, before scan, clock tree and repair.

.. table:: Cells by unit at the first synthesis (eight channels)

   ================  ========  ========  ==========
   Unit              Cells     Planned   Registers
   ================  ========  ========  ==========
   fft_engine        13,563    10,500    1,956
   dechirp           9,868     7,000     1,098
   det_track         5,998     3,000     1,053
   smp_buffer (x8)   3,599     3,200     1,192
   decoder           2,537     2,500     414
   host_tx           2,487     800       543
   smp_rx            2,444     1,500     679
   ctrl              2,358     1,500     433
   demapper          1,130     1,000     183
   tap and mbist     643       2,500     157
   other             857       0         8
   total             45,484    33,000    7,716
   ================  ========  ========  ==========

The whole design was then synthesized at each accepted channel count. Each
channel costs about 650 cells, so the count moves little with it.

.. table:: Cells against channel count

   ==========  ========  ===========
   CHANNELS    Cells     Registers
   ==========  ========  ===========
   8           45,656    7,835
   7           44,948    7,661
   6           44,364    7,487
   ==========  ========  ===========

The channel count moves the cell count by about 650 cells a channel, 1.5% of
the total, while each channel brings a 512x64 of its own. Fewer channels
would cut the specified function and two of the twelve macros for 3% of the
cells, so the design is built at eight channels, which come nearest the
planned size of the part. The planned cell count is corrected to the measured
one. The overrun against the plan comes from the transform engine's
four-product butterfly and maxima, the dechirp's two CORDIC lanes, the
window-start flops of det_track and the flop storage of the two FIFOs, not
from the channel count. Nothing is padded or cut to reach a size.

With the clock gates of the section on clock gating, synthesis at eight
channels counts 41,815 cells, 8,245 of them registers and 144 clock gates,
against 47,678 cells without gates: a gated bank needs no hold multiplexer in
front of each flop.

Clocks, resets and modes
========================

Clocks
------

The design has five clocks, listed in the next table.

.. table:: Clocks

   ==========  ===========================================  =========  =============================================
   Clock       Source                                       Period     Notes
   ==========  ===========================================  =========  =============================================
   clk         pad clk, north edge by the northeast corner  8.695 ns   core clock; 40 ns in scan shift
   smp_clk     pad smp_clk, west edge                       20 ns      asynchronous to clk
   hclk        clk divided by 4, on u_hclk_buf              34.78 ns   clocks the host link registers
   host_clk    hclk forwarded to the host_clk pad           34.78 ns   generated clock on the output port
   tck         pad tck, south edge                          50 ns      asynchronous to all others
   ==========  ===========================================  =========  =============================================

Paths between clk and hclk are timed as synchronous, because hclk comes from a
divider register clocked by clk. Sample-link frames cross into clk through an
asynchronous FIFO with Gray-coded pointers. The TAP and the memory BIST
sequencer exchange a request and an acknowledge through two-flop synchronizers,
and the data behind them is held stable while the request is up. The sequencer
acknowledges a request once it has taken it, and keeps it taken through a core
reset until the TAP drops it, because a TAP with tck stopped can hold a request
long after its run began. A request taken before rst_n falls therefore starts
no second run at the release, while one made during the reset is held and
starts the run.

Resets
------

rst_n is asserted asynchronously and released through one reset synchronizer
per domain. The core clock domain's functional reset is the synchronized rst_n,
also asserted while a memory BIST run is in progress. The sample-link and
host-link domains take their resets from that functional reset through their
own synchronizers, so they are held in reset whenever the core clock domain
is, including while clk is stopped. The memory BIST sequencer and its
synchronizers take the synchronized rst_n, except its record of a taken
request and that record's synchronizer, which take trst_n through a reset
synchronizer of their own in the core clock domain. trst_n resets nothing
else outside the TAP.
The interface specification gives the outcome of each reset alone.

In test mode every asynchronous reset is taken straight from the rst_n pad, so
that scan controls it.

Modes
-----

The design has five modes, each with its own constraint file.

.. table:: Modes

   =========  =========  =======  ========  ============================================
   Mode       test_mode  scan_en  BIST      Clocks timed
   =========  =========  =======  ========  ============================================
   func       0          0        off       clk, smp_clk, hclk, host_clk, tck
   shift      1          1        off       clk at 40 ns, tck
   capture    1          0        off       clk, tck
   bist       0          0        on        as func, with the macros' BIST ports selected
   extest     0          0        off       as func, with the boundary-scan pins against tck
   =========  =========  =======  ========  ============================================

In test mode, clock multiplexers in front of the sample-link domain and behind
the hclk divider select clk, so every scanned flop is clocked from the clk pad.
The multiplexers are resolved by case analysis. In capture mode the
sample-link and host-link units run at 8.695 ns, so they are synthesized for
that period. The select of the boundary-scan output multiplexers is set by
case analysis too, to 1 in extest, where the pins take the update stages,
and to 0 in the other four modes, where they take the core.

Signal processing
=================

This section defines the arithmetic exactly. The reference model follows it
bit for bit.

Symbols
-------

A symbol at spreading factor SF has N = 2^SF samples. The base up-chirp is
C[n] = exp(j2π·φ(n)) with φ(n) = n²/(2N) − n/2, which is periodic in n with
period N. A symbol of value k is x[n] = C[(n + k) mod N]. Multiplying it by
conj(C[n]) leaves a tone at bin k. When a symbol starts d samples after the
window start, the tone lies at bin (N − d) mod N.

Dechirp
-------

For window sample n = 0 … N−1 the dechirp phase in units of 2^-20 turns is

  θ[n] = (n² · 2^(19−SF) − n · 2^19 + F · n) mod 2^20,

where F is the channel's FREQ_CORR (signed). The generator steps θ by
recursion; the value is exact.

A CORDIC turns θ into a cosine and sine. Its input is a = θ >> 6 (14 bits).
The quadrant is q = a[13:12], and z₀ = a[11:0] << 2 in units of 2^-16 turns.
Starting from x₀ = 1244, y₀ = 0, twelve iterations i = 0 … 11 compute, with
d = +1 when zᵢ ≥ 0 and −1 otherwise,

  x(i+1) = x(i) − d · (y(i) >>> i),
  y(i+1) = y(i) + d · (x(i) >>> i),
  z(i+1) = z(i) − d · ATAN[i],

with ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 and
arithmetic shifts. The result (x₁₂, y₁₂) is then rotated by q quarter turns:
q = 1 gives (c, s) = (−y, x), q = 2 gives (−x, −y), q = 3 gives (y, −x), and
q = 0 gives (x, y). c and s are 13-bit signed.

The complex multiplier forms the transform input from the sample (I, Q):

  re = (I·c + Q·s + 16) >>> 5,
  im = (Q·c − I·s + 16) >>> 5.

Both are within ±2^14, so the transform cannot overflow.

Transform
---------

The transform is a constant-geometry radix-2 decimation-in-frequency FFT.
Memory word i (0 … N/2−1) holds points i and i + N/2: bits [15:0] and [31:16]
are the real and imaginary parts of point i, bits [47:32] and [63:48] those of
point i + N/2. Pass s (0 … SF−1) computes, for each butterfly i,

  a = x[i], b = x[i + N/2], u = a + b, v = a − b,
  y[2i] = (u + 1) >>> 1,
  y[2i+1] = (v · W + 2^14) >>> 15,

per real and imaginary part, with W = wr + j·wi for k = (i >> s) << s. The
twiddles come from a quarter-wave table COS[m] = round(16384 · cos(2πm/1024)),
m = 0 … 256. With m = k · 1024 / N, wr is COS[m] for m ≤ 256 and −COS[512 − m]
otherwise, and wi is −COS[256 − m] for m ≤ 256 and −COS[m − 256] otherwise.
After SF passes, position p holds bin bitrev_SF(p), scaled by 1/N.

Butterflies i and i + N/4 are computed one after the other, so that their four
outputs fill words 2i and 2i + 1. Each pass reads one buffer and writes the
other, and the last pass writes nothing.

Magnitudes and maxima
---------------------

The last pass computes, for each bin, mag = ``max(|re|, |im|) + (min(|re|, |im|) >> 1)``,
17 bits unsigned. The window's results are the peak (the largest
magnitude, the lowest bin among equals), the sum of all N magnitudes, and for
each bit b < SF the largest magnitude among bins whose demapped value has bit b
at 0 (max0[b]) and at 1 (max1[b]). The demapped value of bin k is the Gray
inverse w = ginv(k), where bit b of w is the exclusive OR of bits b to SF−1 of
k.

Soft values
-----------

The demapper scales by the peak. With s = max(0, msb(peak) − 4), where msb(x)
is the index of the highest set bit of x (0 for x = 0), each soft value is

  llr[b] = clamp((max0[b] − max1[b]) >>> s, −31, 31),

6-bit signed, positive when the bit is more likely 0. A symbol's soft values go
into two words of the soft-value memory at address slot × 16 + j × 2 + h, for
symbol j of the block and half h: bits [6k+5:6k] of half h hold llr[5h + k],
and unused fields are 0.

Deinterleaving and decoding
---------------------------

A block has n = 4 + CR symbols and SF codewords of n bits. Bit j of codeword c
is bit (c − j) mod SF of the demapped value of symbol j. The codeword bits 0 to
3 are the data nibble d0 to d3, and the parity bits are the following.

.. table:: Parity bits

   ===  ===  ===========================================
   CR   n    Parity bits 4 to n−1
   ===  ===  ===========================================
   1    5    d0^d1^d2^d3
   2    6    d0^d1^d2, d1^d2^d3
   3    7    d0^d1^d2, d1^d2^d3, d0^d1^d3
   4    8    d0^d1^d2, d1^d2^d3, d0^d1^d3, d0^d2^d3
   ===  ===  ===========================================

The decoder picks the nibble whose codeword maximizes the sum over j of +llr
for a 0 bit and −llr for a 1 bit, the lowest nibble among equals. The header
block always uses CR 4.

Codeword c of a block is nibble c of that block. The packet format, the header
check and the CRC are given in the interface specification.

Detection, sync and tracking
----------------------------

Each of the 32 contexts keeps its next window start (a 16-bit running sample
index) in flops, and the rest of its state in two words of the context memory.
The distance from a start to its channel's 16-bit sample count wraps at 2^16.
The ready scan visits every context, scheduled or not, and flags a context
without a window in flight once it is 2^15 samples or more behind, and again
once that distance has passed 2^16. The next grant clears both flags. A start
any number of samples behind is therefore found stale, and a skip of 2^16
samples or more saturates LOST_SAMPLES.
The search, sync, slot and packet rules are given in the interface
specification. Timing correction moves the window start when the preamble is
found, and frequency correction is the channel's FREQ_CORR, applied by the
dechirp to every window.

Units
=====

Data flows from west to east through the units in the next table. Each unit is
RTL of its own, one module per file. SRAMs, clock gates, clock multiplexers,
reset multiplexers and synchronizers sit behind wrappers.

.. table:: Units

   ================  ========  ====================================================================
   Unit              Clock     Function
   ================  ========  ====================================================================
   smp_rx            smp_clk   frame capture and parsing, frame FIFO into clk
   smp_buffer        clk       one per channel: write register, 512x64 buffer, window reads
   dechirp           clk       two lanes of chirp generator, CORDIC and complex multiplier
   fft_engine        clk       radix-2 engine, ping-pong 512x64 pair, twiddles, magnitudes, maxima
   det_track         clk       32 contexts, window start flops, search and sync, slots, 64x64 memory
   demapper          clk       soft values into the 256x32
   decoder           clk       deinterleaving, soft decoding, CRC, records, header feedback
   host_tx           clk/hclk  64-byte record FIFO and the host link
   ctrl              clk       registers, scheduler, timestamp, interrupt
   tap               tck       IEEE 1149.1 TAP
   boundary cells    tck       26 boundary-scan cells at the chip top, each next to its pad
   mbist             clk       March C- sequencer, three groups; one collar per macro
   ================  ========  ====================================================================

Clock gating
------------

Register banks that load under one enable run on a gated clock from
``clock_gate``, a wrapper of the kit's sg13g2_slgcp_1. The cell latches the
enable while clk is low and forms the gated clock as clk AND the latched
enable, so in zero-delay simulation the gated edge falls in the same time
step as the clk edge, ahead of every register update of that edge. The
gate's test enable is scan_en: every gate is open in shift, and in capture a
gated bank is clocked only when its functional enable is true, so capture
exercises the enables.

.. table:: Gated register banks

   ==================  ===================================================  =======  ========
   Unit                Banks                                                Gates    Flops
   ==================  ===================================================  =======  ========
   smp_buffer (x8)     write register                                       8        512
   dechirp             window parameters, read words, chirp phase,          7        1,010
                       CORDIC and mixer pipeline
   fft_engine          butterfly pipeline, twiddle, macro input registers,  8        1,701
                       results, maxima stages
   det_track           window starts (one gate a context), grant outputs,   38       772
                       threshold product, job registers, evaluate flags,
                       context words
   decoder             job fields, soft values, nibbles, Hamming scores,    6        226
                       metrics
   dec_record_writer   held record, readback queue entries, output shifter  10       576
   demapper            select, difference and soft-value word               3        121
   host_fifo           64 byte entries, one gate an entry                   64       512
   total                                                                    144      5,430
   ==================  ===================================================  =======  ========

At the functional workload the sign-off command measured 51.7 mW for the
eight-channel layout without gates (run R18) and 28.9 mW with them (R27):
clock power fell from 13.0 to 8.1 mW and register power from 28.7 to
11.0 mW, at the slow corner.

Every macro's read data register, the BIST registers and the synchronizers
stay ungated (DR-21). In a BIST run the functional units are idle, so a gated
read register would hold stale data while the collar compares, and a scan
read of a macro needs its read register to load in the second capture cycle
whatever the functional enables do.

Window flow
-----------

The scheduler in ctrl grants one ready context when the transform engine can
take a load, and at most one grant every three cycles, because the engine
sees the window start two cycles after the grant decision. det_track then starts the
window in dechirp and the engine with the context's start sample, spreading
factor and frequency correction. The dechirp reads the samples in two streams,
i and i + N/2, one sample a stream a cycle, and writes one memory word a cycle
into the engine's free buffer. The engine runs the passes and posts the
results, which it holds until its next result. det_track updates the context,
asks the demapper for the soft values of a packet symbol, and asks the decoder
for a block once its last symbol is in. The context becomes ready again only
after all of this has been written back.

Sample buffer reads
-------------------

Each sample buffer word holds four samples, sample 4w + k in bits [16k+15:16k]
with I in the low byte. The dechirp reads a word for each stream every four
cycles at most, so reads use at most two of every four cycles, and a pending
link write takes the next free cycle. Read data is registered at the macro
pins, and the selection among channels follows that register.

A reset drops a word that waits in the write register without writing it,
so the buffer's contents after a reset are those written before it. The
sample buffer's unit testbench reads every address back after a reset taken
with a word held.

Transform engine timing
-----------------------

The engine holds two windows at most: one in its passes and one loading into
the free buffer while the other's last pass runs. SRAM read to write-back,
registered read data included, takes at most eight cycles, and a pass starts
only when the previous pass has written its last word.

Memories and timing budgets
===========================

Memories
--------

The memories are the kit's single-port macros with a BIST port.

.. table:: Memories

   ===============================  ================================  ==========  ==================
   Memory                           Macro                             Count       Size (um)
   ===============================  ================================  ==========  ==================
   sample buffer                    RM_IHPSG13_1P_512x64_c2_bm_bist   CHANNELS    784.48 x 191.34
   transform ping and pong          RM_IHPSG13_1P_512x64_c2_bm_bist   2           784.48 x 191.34
   context state                    RM_IHPSG13_1P_64x64_c2_bm_bist    1           784.48 x 64.36
   soft values                      RM_IHPSG13_1P_256x32_c2_bm_bist   1           416.64 x 118.78
   ===============================  ================================  ==========  ==================

Writes are whole words, so A_BM and A_BIST_BM are tied high, and A_DLY is tied
to 1. A_BIST_CLK is on the A_CLK net. In test mode A_BIST_EN is held low, and
while scan_en is high both MEN pins are held low, so that shift never writes a
macro between a capture write and its read-back.

Window cycle budget
-------------------

A 1,024-point window uses the engine as follows.

.. table:: Window cycles at SF10

   ===============================================  ==========
   Step                                             Cycles
   ===============================================  ==========
   load, 1,024 points at two a cycle                512
   load pipeline fill                               32 at most
   ten passes of 512 butterflies                    5,120
   ten pass turnarounds                             80 at most
   context read and write, scheduling               16 at most
   total, against 5,800                             5,760 at most
   ===============================================  ==========

Because the next window loads during the last pass, a window costs the engine
its passes, turnarounds and scheduling alone once the engine is busy:
SF × N/2 + 8 × SF + 16 cycles at most, that is 520, 1,104, 2,392 and 5,216
cycles at SF7 to SF10. Over one SF10 symbol time a channel brings eight SF7,
four SF8, two SF9 and one SF10 window, 18,576 cycles, or 18.1 cycles a sample
against the 19 allowed. Eight channels at 500 ksps give each channel a sample
every 230 core clock cycles, so the engine is at most 63% busy.

SRAM read and hold budgets
--------------------------

The slow-corner read access of a 512x64 is 6.42 ns from A_CLK, 74% of the
8.695 ns period, and 5.13 ns for the two small macros. After 0.3 ns of setup
uncertainty, 5% late derate on the access (0.32 ns) and the register's setup,
about 1.5 ns remain for the wire to the read register, so every macro's read
data is registered at its pins with no logic in front of the register and a
wire under 150 um.

The macros' input hold is 1.05 ns on A_DIN and 0.85 ns on A_ADDR at the slow
corner, and 0.41 ns on A_DIN at the fast corner. Each macro's clock pin is
therefore placed ahead of its input registers on the tree, which also adds to
the read path's slack. The skew limit of 0.6 ns at the slow corner counts
every sink of clk, macro clock pins included, and the earliest sink is a led
macro, so the lead and the registers' spread add up. The review took a lead
of 0.25 to 0.35 ns against a register spread under 0.2 ns (DR-23). The
gated eight-channel layouts measured a register spread of 0.4 to 0.5 ns with
the derates (runs R19 to R24), so the lead is held lower: the tree stage aims
at 0.15 to 0.25 ns on its estimate, which extraction brings to about 0.05 to
0.2 ns, and the skew stays under the limit. The lead is a means to ease the
input hold, not a requirement of its own: delay cells mend the hold that it
leaves, counted against the 8% hold-buffer limit. Even without lead the
512x64 read path keeps about 1.5 ns for setup and wire. A BIST group's
write and expected data come from two shared register bits, so the delay cells
for them stand before the fan-out.

Port budgets
------------

The port budgets of the specification are held at the pins. The next table
gives what remains inside the chip, from the clock pin to the data pin, before
uncertainty and derates.

.. table:: Port budgets

   ==================  ============  ==========  ==============  =====================================
   Port                Clock         Period      Outside delay   Inside the chip
   ==================  ============  ==========  ==============  =====================================
   smp_data, frame     smp_clk       20 ns       0 to 9 ns       11 ns to the input register
   host_data, valid    host_clk      34.78 ns    0 to 15 ns      19.78 ns from host_clk to the pin
   host_ready          host_clk      34.78 ns    0 to 16 ns      18.78 ns to the register
   tdi, tms            tck           50 ns       0 to 20 ns      30 ns to the register
   tdo                 tck (fall)    50 ns       0 to 22 ns      28 ns from the falling edge to the pin
   ==================  ============  ==========  ==============  =====================================

tdo is launched on the falling edge of tck, as IEEE 1149.1 requires, and its
22 ns are taken in every mode against the next falling edge, where the tester
strobes it. A next device in a board chain captures tdo on the rising edge
instead, 25 ns after the launch. The path from the tck pin through its pad and
tree, the TDO flop and the tri-state pad takes about 7.4 ns at the slow
corner in run R54, and clock uncertainty takes 0.3 ns, which leaves about
17.3 ns for the board at 20 MHz. The 22 ns hold against the rising edge
while half a period is at least 22 + 7.7 ns, that is up to about 16.8 MHz.
The run records give the rising-edge figure of each layout.

Boundary-scan budgets
---------------------

In the extest mode tck runs at 50 ns and the pins with a boundary-scan cell
are timed as a board test drives them. The other devices on the board change
their outputs on the falling edge of tck and capture on the rising edge, as
this part does, so every pin path has half a period, 25 ns, from launch to
capture. The next table shares it out.

.. table:: Boundary-scan pin budgets in extest

   ====================  ====================  ====================  ========  ============================================
   Path                  Launch                Capture               Outside   Inside this part
   ====================  ====================  ====================  ========  ============================================
   pin to capture stage  tck falling, board    tck rising            20 ns     5 ns for the input pad, the wire to the
                                                                               cell, setup and 0.3 ns of uncertainty
   update stage to pin   tck falling           tck rising, board     10 ns     15 ns for the tck tree to the update
                                                                               stage, the stage, the multiplexer and
                                                                               the pad into 5 pF
   ====================  ====================  ====================  ========  ============================================

The input side is the tight one. The kit's slow-corner library gives the input
pad about 0.2 ns, so most of the 5 ns are left for the wire from the pad to
its cell, which is why each cell stands next to its pad. The insertion delay
of tck at the capture stage adds to them. On the output side the same library
gives the pad about 3.4 ns into 5 pF, which leaves over 11 ns for the tck
tree, the update stage and the multiplexer. Launch and capture lie half a
period apart, so hold has about 25 ns of margin at inputs and outputs.

In the other modes the select is 0, so the output multiplexers pass the core
and the host link keeps its budgets against the forwarded host_clk through
them. The paths from the pins and from the core's outputs into the capture
stages then start on clk, smp_clk, hclk or host_clk and end on tck, which is
asynchronous to all of them. Each is bounded as a crossing into tck at half a
tck period, 25 ns, without clock latency and with no hold check. The bound is
set on the paths found by query, ahead of the clock-level bounds between clk
and tck, which serve the BIST handshake and would hold a pin path to one core
period. The observe cells at clk and smp_clk take a clock as data, and that
crossing is bounded the same way. A pin that moves within the half period
before the capture edge has no defined captured value, and SAMPLE of such a
pin is not defined (interface specification, section Test access port).

Floorplan
=========

Columns
-------

The core is square. Across it lie a west strip of 40 um, a 20 um halo, a
784.48 um macro column, a 20 um halo, the centre column, a 20 um halo, the
second macro column, a 20 um halo and an east strip of 40 um. The fixed parts
add to 1,728.96 um, so the centre column is W − 1,728.96 um for a core width
W, about 480 um at 2,208 um.

- West column: the eight sample buffers stand as four facing pairs. The lower
  macro of a pair is mirrored (MX), so both face a shared channel of 72 um
  with their pins. The channel holds the pair's write registers and read
  registers and opens eastward into the centre column. The strip along the
  west edge holds smp_rx next to its pads. The height left over is shared
  out evenly between the pairs and the core edges.
- Centre column: dechirp next to the channel mouths, ctrl, det_track,
  demapper and decoder.
- East column: the two transform buffers face each other around a band of
  510 um that holds fft_engine. Above the upper transform buffer, back to
  back with it, the 256x32 (MX) and the 64x64 (R0) face one shared channel
  that holds their registers. host_tx sits in the strip along the east edge.

The bands and channels are sized from the measured cells of each unit
(DR-22). The transform engine synthesized to 202,500 um² of cells at eight
channels without gates (13,563 cells). With its 1,956 flops swapped to scan
flops (+15 um² each) and 12% grown for the tree and repairs, it needs about
260,000 um², which a band of 510 um across the 784.48 um column holds at 65%.
The pin channels were widened from 60 to 72 um after an eight-channel trial
overflowed horizontally at their mouths, where both macros' read and write
buses of a pair turn into the centre column (run R18). The east column then
holds the two transform buffers, the band, the two small macros and their
channel in about 1,170 um of the core's height.

Macros keep R0 or MX. No macro pin edge faces a core edge or another macro's
back. The channels are kept for the logic that the pins serve by soft
blockages, and the halos are at least 20 um on the non-pin sides. Only Metal5
crosses a macro, so the buses that cross one are counted against the Metal5
tracks left between the power straps there.

Outline
-------

At eight channels the macros cover 1,601,002 um²: ten 512x64 at 150,102 um²,
the 64x64 at 50,489 um² and the 256x32 at 49,489 um². At 52% utilization the
core area is (M + A) / 0.52 for a macro area M and a routed standard-cell
area A. The floorplan takes A as the synthesized cell area, with the flops
counted as scan flops, grown by 22%, which is what the clock tree, the
repairs and the hold cells added in run R19 (839,256 um² to 1,025,011 um²).
The core side is rounded to 30.24 um, a common multiple of the 0.48 um site
and the 3.78 um row. The die adds 272.16 um on each side for the seal ring
margin (55 um), the pad ring (180 um) and the core ring. The sign-off
configuration bounds the die area by this outline, 7,739,970 um².

The outline at RTL freeze is given in the next table, from run R27, the
layout of the frozen RTL by the flow of commit 0187cba.

.. table:: Outline at RTL freeze

   ============================== ====================================
   Figure                         Value
   ============================== ====================================
   cells after synthesis          41,815 (8,245 registers, 144 clock
                                  gates)
   synthesized area, scan flops   839,256 um²
   stitched cell area             876,890 um²
   routed cell area               1,012,967 um²
   macro area                     1,601,002 um²
   core                           2,237.76 um square
   die                            2,782.08 um square
   routed utilization             52.20%
   ============================== ====================================

Spare cells
-----------

The base layers carry 40 groups of spare cells, so that a small logic fix
can later be made in metal and vias alone. Each group holds the cells of the
next table. Every input is tied low by one of the group's own tie cells and
every output is open, so the spares have no function. The flop is a plain
flop with reset, held in reset by its tie, and it belongs to no scan chain.

.. table:: Cells of one spare group

   ===============  =====  ===================================================
   Cell             Count  Use
   ===============  =====  ===================================================
   sg13g2_inv_2     2      inverter
   sg13g2_nand2_2   2      two-input NAND
   sg13g2_nor2_2    2      two-input NOR
   sg13g2_mux2_1    1      2:1 multiplexer
   sg13g2_a21o_1    1      AND-OR
   sg13g2_o21ai_1   1      OR-AND, inverting (the library has no other)
   sg13g2_buf_2     1      buffer
   sg13g2_dfrbpq_1  1      flip-flop with asynchronous reset
   sg13g2_tielo     3      tie cells, each driving at most eight inputs
   ===============  =====  ===================================================

The number of groups follows from a budget of 1% of the placed cells. The
routed design holds about 57,000 cells, and 570 spare cells at 14 a group
give 40 groups: 560 cells of 7,112 um², 0.7% of the cell area.

The groups stand near the units that a later fix is most likely to touch:
the transform engine, the dechirp unit, detection and tracking, the decoder,
the host link, and the TAP with the memory BIST and the control unit. The
netlist is flat, and only registers and wrapped cells keep the names of
their units, so these named cells mark where each unit lies. The first group
of each unit goes to its named cell nearest the unit's centre. Each further
group goes to the named cell that lies farthest from every group placed so
far, which keeps the longest way from the logic to a spare short. The cells
of a group take the free sites nearest that point, within 36 um of each
other.

The spacing is the distance along the axes from a named cell of these units
to the centre of the nearest group. The next table gives it for the routed
design of run R36.

.. table:: Spacing of the spare groups (R36)

   ========================  =====  ========  ========  ========
   Unit                      Cells  Half      90%       All
   ========================  =====  ========  ========  ========
   transform engine          2,224  133 um    203 um    280 um
   dechirp unit              1,105  120 um    198 um    247 um
   detection and tracking    1,227  115 um    185 um    257 um
   decoder                   887    110 um    159 um    201 um
   host link                 607    145 um    208 um    243 um
   TAP                       53     52 um     95 um     175 um
   memory BIST               104    94 um     156 um    168 um
   control                   433    122 um    168 um    244 um
   ========================  =====  ========  ========  ========

A fix through one spare gate adds at most two nets of this length, one from
the driving cell to the spare and one from the spare to the load. With the
wire of the placement estimates (0.173 fF and 2.07 ohm a micron), a NAND2
spare between two flops at the slow corner is estimated to get 0.50 ns slower when both of
its nets are 210 um long, and 0.69 ns slower at 280 um, than with no wire.
The tightest of these units, the decoder, keeps about 1 ns of setup slack
after the timing ECO, so a fix through the farthest group still meets setup
at the slow corner. The spacing falls with the square root of the group
count, so twice the groups would save about a third of the worst wire for
twice the area.

The spares are created after the scan stitch, placed on free sites,
legalized once and then locked. The combinational spares, the tie cells and
the tie nets are marked dont_touch, so that repair leaves them alone. The
flop is held by its locked placement only, because the tree builder stops on
a dont_touch flop. Its clock pin is on a tie net, so no clock tree reaches
it, and the scan stitch takes scan flops only.

Clock tree
----------

The core clock enters by the northeast corner. A placed trunk of strong
buffers runs to a tap point at the centre of the core, from which the tree
reaches the west and east columns. The insertion delay must stay under 3.5 ns
and the skew under 0.6 ns at the slow corner. The lockup latches are placed
after the tree, where the chains change trees.

The trees behind clock gates and test multiplexers are built first, and the
trees above them afterwards, so that each gate's and multiplexer's pin is
balanced with the latency that its own tree adds below it. A gated bank that
still ends more than 0.1 ns after the mean of the core registers has its
gate's clock pin lifted up the tree.

In test mode the sample and host trees hang behind their clock multiplexers.
Each multiplexer's clk input is fed by a spur of strong buffers from a trunk
point, with as many buffers as bring its branch nearest the core leaves by
the arrival at that point, one trunk stage a spur buffer and the branch's own
delay below the multiplexer. The skew limit holds in every mode, so in
capture mode the sample and host branches are balanced with the core tree
like any other sink. The tester masks every output in the capture cycles and
strobes scan-out in shift only, so capture mode times no output for setup,
and the host branch need not run early for the scan-out pads.

Each macro's clock pins are lifted up the tree until they run 0.15 to
0.25 ns ahead of the registers that write and read the macro by the tree
stage's estimate (DR-3, DR-23); extracted wires take back 0.1 to 0.2 ns of
it. Skew and insertion delay are measured on
extracted wires for every clock in every mode, over every sink: flops,
latches, macro clock pins and the flops behind clock gates. For the
generated clock hclk the insertion delay is its clock arrival at the latest
host register, counted from the clk pad.

Power
=====

The grid is Metal1 rails under TopMetal1 vertical straps and TopMetal2
horizontal straps, with a TopMetal1 and TopMetal2 core ring joined to the six
VDD and six VSS core pads. Over each SRAM, Metal5 straps cross its Metal4
supply pins (VDD!, VDDARRAY!, VSS!) and join the TopMetal grid above. Each
rail joins a TopMetal1 strap through a via stack of two cut columns, not one
as wide as the strap, so that a strap column takes two Metal2 and Metal4
tracks at each rail instead of eight. The straps stand 30.24 um apart, and
with full-width stacks the gcells under them were the ones left over
capacity in global routing.

Static IR drop must be under 2% per rail at 1.25 times the heavier of
full-load functional power and BIST power, at the slow corner. Sign-off
measures the drop at the functional workload's power, so its limit is
2% / 1.25 = 1.6%. The project's own script measures BIST power and its drop at
the same factor. The memory BIST runs the macros in three groups of four to
keep its power near the functional one.

Test
====

Testbench runs
--------------

The top-level testbench drives the chip at its pins with cases that the
reference model's generator writes at the channel count of the RTL package
(``model/gen_cases.py``). Every record, counter and interrupt is compared with
the model, and ``make check-cases`` regenerates the cases and compares them
with the committed files. A context is a channel and a spreading factor,
numbered 4c + SF - 7, so eight channels have 32. Together the runs decode a
packet in every one of them, as the next table gives.

.. table:: Testbench runs and the contexts in which they decode a packet

   ==================  ========  =========  ==========================================  ==============================================
   Run                 Channels  ns/sample  Contexts with a decoded packet              Checked besides the records
   ==================  ========  =========  ==========================================  ==============================================
   workload            0 to 7    2,000      SF7 on channels 0, 3 and 6                  window cycles, lost samples, engine
                                                                                        occupancy, sample rate taken in
   decode_sf7_sf8      1, 2, 4   250        SF7 and SF8 on channels 1, 2 and 4          ten-window sync limit, header error, padding
   decode_sf9_sf10     0 to 7    1,000      SF9 and SF10 on every channel               an SF9 and an SF10 packet at once on each
                                                                                        channel
   in_flight           0 to 7    1,200      SF7 and SF8 on every channel                16 slots busy, a seventeenth packet refused
   backpressure        0 to 7    2,000      SF7 on every channel                        records dropped, sequence gaps
   back_to_back        4         100        SF7 on channel 4                            clk stopped while frames arrive
   registers,          0, 1      100, 50    SF7 on channel 0                            register map, link framing errors, resets in
   stale_skip_count,                                                                    traffic, BIST in traffic, a BIST run stopped
   stale_far_behind,                                                                    by rst_n, stale skips of 6,000, 32,800 and
   framing, resets,                                                                     65,632 samples on channel 1, a packet
   bist, bist_reset                                                                     aborted by the last
   queue_overflow,     none                 none                                        readback queue and record FIFO limits,
   read_burst,                                                                          drops while clk is stopped counted up to
   drop_count_limit                                                                     255 of each kind
   boundary_sample,    4         100        SF7 on channel 4                            SAMPLE in traffic, EXTEST interconnect test,
   boundary_extest,                                                                     CLAMP, TAP resets and rst_n in EXTEST, exit
   boundary_reset,                                                                      with the host link stalled
   boundary_exit
   ==================  ========  =========  ==========================================  ==============================================

The decode_sf9_sf10 run keeps the engine near the load of the workload, since
eight channels of SF9 and SF10 windows at 1,000 ns a sample bring as many
transform points a cycle as eight channels of all four spreading factors at
2,000 ns.

Workload
--------

The workload plays 3,328 samples on each of the eight channels at 500 ksps,
with every spreading factor enabled and three SF7 packets. The testbench
clears ENGINE_BUSY before the first sample and reads it after the last, and
takes WINDOW_MAX and LOST_SAMPLES after the records have drained. It also
measures the sample rate taken in from the frames that it sent and their
times: the samples sent less those lost, over the time from the first frame
to one frame interval after the last.

.. table:: Workload figures on the RTL

   =============================  ============  ==============
   Figure                         Limit         Measured
   =============================  ============  ==============
   longest SF10 window            5,800 cycles  5,711 cycles
   samples lost                   0             0
   sample rate taken in           4,000 ksps    4,003 ksps
   transform engine occupancy     63% at most   57%
   =============================  ============  ==============

The 63% of the window cycle budget holds for whole SF10 symbol times. The
workload's 3,328 samples are 3.25 of them, and only whole windows are run, so
each channel gets 26 SF7, 13 SF8, 6 SF9 and 3 SF10 windows. The model's run
of the case (``model/gen_cases.py --windows``) counts 205, 104, 48 and 24
windows on the eight channels, one SF7 window fewer on each of the three
contexts that receive a packet, whose windows realign to the packet's
symbols. At the budget's cycles a window this
is 461,416 cycles, 60.3% of the 764,814 cycles under load. ENGINE_BUSY counts
438,679 cycles, 95% of that bound, because the pass turnarounds and the
scheduling take less than their allowance, so the engine is 57% busy.

.. table:: Windows of the workload on eight channels

   ====  ==================  ===============  =============  ============
   SF    Plan per channel    Whole windows    Counted by     Cycles at
         and SF10 symbol     in 3,328         the model      most
                             samples
   ====  ==================  ===============  =============  ============
   7     8                   26               205            106,600
   8     4                   13               104            114,816
   9     2                   6                48             114,816
   10    1                   3                24             125,184
   ====  ==================  ===============  =============  ============

Scan
----

Scan uses the kit's scan flop (sg13g2_sdfrbpq_1), swapped in after the
floorplan and stitched by location after the first global placement. There are
eight chains within one flop of each other in length, from smp_data[i] to
host_data[i]. A lockup latch (sg13g2_dllrq_1) stands wherever a chain changes
clock tree. The TAP and the boundary-scan cells are not scanned, and no chain
ends on a synchronizer's first stage. Every chain ends on a flop of the host
tree next to its scan-out pad, because the scan-out path is timed in capture
mode against the tester's strobe at 90% of the period.

The chains are ordered to keep the scan wiring short. A link from a flop to
the next one costs the distance from the next flop's scan input to the
nearest pin of the first flop's output net, so links along functional nets
are nearly free. Each chain is built greedily and then improved by moving
flops and reversing stretches. The order is taken once after the first
global placement and again after the clock tree, on the legalized placement,
starting from the first order.

The scan enable changes only between shift and capture, so it needs no
balance. After the clock tree it is built as a spanning tree over the scan
enable pins, grown from the pad, with a buffer wherever the pins below a
point reach eight or its wire reaches 400 um, and a buffer tree that repair
built before is removed. Its latest arrival is about 26 ns, so the tester
changes scan_en at least one shift period before the next clk edge.

The scan nets of the 5% limit are the chain nets and the scan enable tree
(DR-19). A chain net that serves scan alone counts whole; one that also feeds
logic, directly or through buffers, counts its scan branch only.

Memory ports
------------

Production test covers the nets into every macro's functional pins, which
BIST does not use, with scan patterns in capture mode. The address, data and
control registers in front of the pins are scan flops, so a pattern sets the
pins by what it shifts in. A write takes one capture cycle, and a read two,
the macro read and then the read register. Two complementary words (0x55 and
0xAA in every byte) cover the data pins. For the address pins, D is written
at address 0 and its complement at each address 2^k, and all are read back
(DR-20), so that a stuck address bit shows at either value. Every macro is
tested in the same 40 patterns, loaded by serial shift. The patterns leave
the functional logic idle in the second capture cycle, or let it write only
addresses that are not read back later.

The tester strobes scan-out in the shift cycles only and masks every output
in the capture cycles. The memory-port patterns assert this.

Memory BIST
-----------

The BIST runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) with two data
backgrounds, solid and alternating columns, so a 512-word macro takes
20 × 512 = 10,240 cycles. Three groups run one after the other: sample buffers
0 to 3, sample buffers 4 and up, and the transform pair with the two small
macros. Each group's sequencer runs to 512 words, and a smaller macro sits out
the addresses above its own depth. Each group's write data and expected data
come from two shared register bits, which each collar expands into its word.

A run takes 3 × 20 × 512 = 30,720 cycles of March elements, plus a few cycles
at each group change for A_BIST_EN, about 31,000 cycles in all against the
50,000 allowed.

TAP
---

The TAP starts the BIST and reads one fail bit for each macro and a done bit.
It follows IEEE 1149.1 with a boundary-scan register of 26 cells, one at each
system pin, and the instructions SAMPLE/PRELOAD, EXTEST, CLAMP, BYPASS and
IDCODE beside the two BIST instructions. The cells are built at the chip top
from the pin list, next to their pads and in pad order around the die. The
register map, the cell order and the board test's rules are in the interface
specification.

Flow and sign-off
=================

Synthesis is followed by the project's own layout stages, which pass DEF
between stages: floorplan and pads, macro placement, scan swap, power grid,
global placement, scan stitch, placement repair, clock tree, scan enable tree
and scan order, post-tree repair, global route, detailed route, ECO, fill,
seal ring and GDS. Every stage saves
its database, and a rebuild restarts at the stage whose inputs' content
changed. The tools that run each step are listed in the tools folder's README.

RTL freeze
----------

The RTL was first frozen at commit 1dc83e8 with six channels. It was opened
again for three written reasons: the channel count (eight channels come
nearest the planned part, section on size), clock gating (section on clock
gating) and the memory-port test (section on memory ports). The memory-port
test needed no RTL change. The RTL is now frozen as of commit 0187cba, with
the outline of the table above. That commit declares seven register arrays
packed, with the same logic, because the sign-off command's RTL check could
not read them as memories written on a clock gate an entry (run R23). A
later RTL change needs a reason from a report, a review or a failing test.
The eight-channel cases of release 1.1 found no fault, so the freeze stands.

For release 2.0 the RTL was opened again, with the boundary-scan register as
the written reason. The specification asks for an IEEE 1149.1 TAP, and the
standard makes the boundary-scan register and SAMPLE, PRELOAD and EXTEST
mandatory, which the TAP of releases 1.0 to 1.2 did not have. Release 1.2's
IDCODE change is folded into the RTL with it, at version 0x2. Two
multiplexers of the kit came in with it behind wrappers, at the
boundary-scan output cells and at the scan-out select, because synthesis
had built both selects with a consensus term that case analysis cannot
hold. The RTL is frozen again for release 2.0 as of commit 66f9a6c, where
synthesis counts 42,031 cells, 8,283 of them registers (R46).

For release 2.1 the RTL was opened again, with four faults of release 2.0 as
the written reason, each shown by a bench test that fails on release 2.0's
RTL: a BIST run stopped by rst_n started again at the release, a window
65,536 or more samples behind was taken as a few samples behind, a stale
skip added at most 4,095 to LOST_SAMPLES, and frames dropped while clk was
stopped were counted modulo 256. The repairs add 124 registers, more than
the 40 spare flops of release 2.0 hold, so release 2.1 changes every layer,
and IDCODE version 0x3 marks it. The RTL is frozen again for release 2.1 as
of commit c3f197a, where synthesis counts 42,427 cells, 8,407 of them
registers. The outline of the table above is kept, since the die area is
bounded by it: with delay cells in hold repair, the layout of release 2.1
comes to 52.50% utilization (R54).

Metal-only changes
------------------

After a release the RTL in ``rtl/`` and the flow stay frozen, so that
they rebuild that release's layout, and a change is made as a metal-only ECO
on its spare cells. The change to the RTL and to the tests is a patch in
``eco/``, applied to a copy of the sources, and the ECO has its own sign-off
configuration with the same limits, a frozen table and goals of its own.
Release 1.2 was the first such change, on release 1.1's base: the IDCODE
version field, bits [31:28], went from 0x0 to 0x1 to mark the metal revision,
and nothing else in the function changed. Only the capture of IDCODE bit 28
into the TAP's shift register differed, and it took a spare NOR2 and a spare
inverter of the group next to the TAP. Release 2.0 changes every layer and
carries that change in its RTL. Release 2.1 changes every layer too, since
its repairs need more flops than the spares hold. The trial patches in
``tests/cases/eco_trial_idcode_v3_*.patch`` were made for release 2.0's
base and run there, at commit 96584da; release 2.1 does not use them. The
integration notes describe the ECO stage.

Sign-off
--------

The level's sign-off configuration includes the locked limits. The project's
own scripts measure what the sign-off command does not: utilization, skew and
insertion delay, chain lengths and scan wirelength, hold-buffer area, BIST
cycles and BIST IR drop, the scan shift simulation and the four-state reset
simulation.
