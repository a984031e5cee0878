=====================================
Alnwick-DEMOD interface specification
=====================================

.. sectnum::

Pins
====

The chip has 32 signal pads. Every input is sampled on the rising edge of its
clock unless the table says otherwise. Every signal pin except tck, tms, tdi,
tdo, trst_n and test_mode has a boundary-scan cell (section Test access port).

.. table:: Signal pins

   ==============  ======  =========  ========  ==================================================
   Pin             Edge    Direction  Clock     Function
   ==============  ======  =========  ========  ==================================================
   clk             north   in         (clock)   core clock, 115 MHz
   pps             north   in         async     GPS pulse per second, rising edge counts
   irq             north   out        clk       interrupt, active high, level
   smp_clk         west    in         (clock)   sample-link clock, 50 MHz
   smp_frame       west    in         smp_clk   frame strobe
   smp_data[7:0]   west    in         smp_clk   frame bytes; scan-in of chains 0 to 7 in test mode
   host_clk        east    out        (clock)   forwarded host clock, core clock divided by 4
   host_valid      east    out        host_clk  record byte valid
   host_ready      east    in         host_clk  host accepts a byte
   host_data[7:0]  east    out        host_clk  record byte; scan-out of chains 0 to 7 in test mode
   tck             south   in         (clock)   test clock, 20 MHz
   tms             south   in         tck       test mode select
   tdi             south   in         tck       test data in
   tdo             south   out (tri)  tck       test data out, changes on the falling edge
   trst_n          south   in         async     test reset, active low
   rst_n           south   in         async     chip reset, active low
   test_mode       south   in         static    1 selects scan test, 0 for IEEE 1149.1 operation
   scan_en         south   in         static    1 selects scan shift
   ==============  ======  =========  ========  ==================================================

The pad timing budgets are those of the specification. The sample link has 0
to 9 ns of input delay against smp_clk. The host outputs have 0 to 15 ns of
output delay and host_ready 0 to 16 ns of input delay against host_clk. tdi and
tms have 0 to 20 ns against the rising edge of tck, and tdo 0 to 22 ns against
the falling edge that follows its launch, where the tester strobes it. The tdo
budget holds in every mode.

A next device in a board chain that captures tdo on the rising edge of tck has
25 ns after the falling edge that launches it. About 7.4 ns of them are taken
inside this part and 0.3 ns by clock uncertainty (run R54), which leaves about
17.3 ns for the board and the next device at 20 MHz. A board budget of 22 ns
against that rising edge holds up to about 16.8 MHz.

In EXTEST the pins with a boundary-scan cell are timed against tck as a board
test drives them. An input may change 0 to 20 ns after the falling edge of
tck and is captured on the next rising edge. An output changes within 15 ns
of the falling edge of tck, which leaves 10 ns before the next rising edge for
the board and the receiving device.

Sample link
===========

Framing
-------

A frame is a run of bytes on consecutive rising edges of smp_clk while
smp_frame is high. Frames are separated by at least one cycle with smp_frame
low. The first byte is the frame header.

.. table:: Frame header byte

   ======  ===========  =====================================================
   Bits    Field        Meaning
   ======  ===========  =====================================================
   [7:5]   type         0 samples, 1 register write, 2 register read, 3 to 7 reserved
   [4:3]   reserved     must be 0
   [2:0]   channel      channel of a sample frame, ignored in other types
   ======  ===========  =====================================================

Each type has a fixed length, given in the next table. Multi-byte values are
sent most significant byte first, and samples are two's complement.

.. table:: Frame formats

   ==============  ======  ======================================================
   Type            Bytes   Content after the header
   ==============  ======  ======================================================
   samples         9       I0, Q0, I1, Q1, I2, Q2, I3, Q3
   register write  6       address, data[31:24], data[23:16], data[15:8], data[7:0]
   register read   2       address
   ==============  ======  ======================================================

Framing errors
--------------

A frame is discarded whole and LINK_ERRORS is incremented when its type is
reserved, its reserved header bits are not 0, it ends before its length, or it
runs past its length. A sample frame for a channel at or above the number of
channels is a framing error too.

Ordering and loss
-----------------

The link has no flow control. Frames enter one first-in first-out queue into
the core clock domain in link order, so a register write is applied before a
register read that follows it on the link, and the read returns the new value.
The queue holds eight frames. A frame that completes while the queue is full is
dropped: a sample frame adds 4 to LOST_SAMPLES, and any other frame adds 1 to
LINK_ERRORS. Drops are counted in the sample-link domain, so
frames dropped while the core clock is stopped are counted when it runs again.
Drops counted in the sample-link domain reach the counters at one a core clock
cycle. At most 255 of each kind wait to be counted, and further drops of that
kind are not counted.

Each channel's four samples of a frame are written as one word of its sample
buffer. A window read and a sample write on the same buffer do not conflict:
window reads use at most two of every four cycles, and a pending write takes
the next free cycle. Samples are never held back by reads.

A sample is lost, and LOST_SAMPLES counts it, when its frame is dropped or when
it is overwritten before a window that needs it is read (section on
detection, stale windows).

Host link
=========

Transfer
--------

host_data and host_valid change only after a rising edge of host_clk. A byte
is transferred at a rising edge of host_clk on which host_valid and host_ready
are both high. host_valid stays high and host_data stays unchanged until the
byte is transferred. host_ready may change at any edge. Records are sent back
to back, and a record's length follows from its first four bytes.

Records
-------

The three record formats are given below. The context byte is
{3'b000, channel[2:0], sf_index[1:0]}, where sf_index is the spreading factor
minus 7. Multi-byte fields are sent most significant byte first.

.. table:: Block record (6 + ceil(count / 2) bytes)

   ======  ==========  =====================================================
   Byte    Field       Meaning
   ======  ==========  =====================================================
   0       type        0x01
   1       context     channel and spreading factor
   2       sequence    the context's running record number
   3       count       number of data nibbles that follow, 1 to SF
   4, 5    quality     block quality, 16-bit two's complement
   6 on    nibbles     nibble 2k in bits [3:0] of byte 6+k, nibble 2k+1 in bits [7:4]; an odd last nibble has 0 above it
   ======  ==========  =====================================================

The block quality is the sum, over the block's SF codewords, of the decoder's
winning metric: for the chosen nibble, the sum over the codeword's bits of
+llr for a 0 bit and −llr for a 1 bit (plan, deinterleaving and decoding). A
host can use it to judge the block's margin; it follows the soft values bit
for bit.

.. table:: Status record (9 bytes)

   ======  ==========  =====================================================
   Byte    Field       Meaning
   ======  ==========  =====================================================
   0       type        0x02
   1       context     channel and spreading factor
   2       sequence    the context's running record number
   3       flags       [0] header good, [1] CRC present, [2] CRC good (0 without a CRC), [3] aborted, [6:4] coding rate 1 to 4, [7] 0
   4       length      payload length in bytes from the header
   5 to 8  timestamp   TIMESTAMP when the second sync symbol was found
   ======  ==========  =====================================================

.. table:: Readback record (6 bytes)

   ======  ==========  =====================================================
   Byte    Field       Meaning
   ======  ==========  =====================================================
   0       type        0x03
   1       address     register address
   2 to 5  data        register value
   ======  ==========  =====================================================

Sequence numbers
----------------

Each of the 32 contexts has an 8-bit running record number, cleared by the
core reset and never restarted by a packet. It advances by one for every block
or status record that the context produces, whether or not the record FIFO
accepts it, and wraps from 255 to 0. A host that sees a gap in a context's
numbers discards the packet that contains the gap.

Record FIFO
-----------

Records enter a 64-byte FIFO in the core clock domain and leave on the host
link. The byte on host_data has left the FIFO, so 65 bytes can wait in all. The decoder and the register block never wait on it. A record is
accepted whole only if the free space covers its length at the moment it is
offered, and otherwise it is dropped whole and RECORDS_DROPPED is incremented.
The decoder and the register block each offer at most one record at a time;
when both offer in the same cycle, the decoder's record is written first and
the readback record follows it. Block records of one packet are written in
block order, and its status record follows the last block record.

Register frames that waited in the sample FIFO, as after clk was stopped with
the link running, reach the register block on consecutive cycles. Up to eight
readbacks, as many as the sample FIFO holds frames, wait in order for the
record FIFO, so a readback is still dropped only for lack of space.

Packet format on air
====================

The sample stream of a channel carries packets at a spreading factor SF of 7
to 10, with N = 2^SF samples a symbol. A symbol of value k is the cyclic shift
of the base up-chirp by k samples (plan, signal processing). A packet is sent
as follows.

1. Preamble: eight symbols of value 0.
2. Sync: two symbols of values SYNC_WORD[7:4] × 2^(SF−4) and
   SYNC_WORD[3:0] × 2^(SF−4). Both nibbles of SYNC_WORD must be non-zero.
3. Header block: eight symbols, coding rate 4 (eight-bit codewords).
4. Payload blocks: 4 + CR symbols each, with the packet's coding rate CR.

A block carries SF codewords, one nibble each. The header block's nibbles 0 to
4 hold the header and the rest are 0. The header nibbles are length[3:0],
length[7:4], {crc_on, cr[2:0]}, chk[3:0] and chk[7:4]. chk is the CRC-8 with
polynomial 0x07, initial value 0x00, most significant bit first and no final
inversion, over the two bytes length and {4'b0000, crc_on, cr[2:0]}. A header
whose chk does not match or whose cr is not 1 to 4 is a header error.

The payload nibble stream holds the payload bytes, then, if crc_on is 1, the
CRC-16 high byte and low byte. Byte k is carried as nibble 2k (bits [3:0]) and
nibble 2k+1 (bits [7:4]). The stream of D = 2 × (length + 2 × crc_on) nibbles is
padded with 0 to fill ceil(D / SF) blocks. The CRC-16 has polynomial 0x1021,
initial value 0x0000, most significant bit first and no final inversion, over
the payload bytes.

Registers
=========

Access
------

This build has eight channels (CHANNELS = 8). Registers are 32 bits wide at
8-bit addresses and are reached only through the sample link. Unused bits
read 0 and ignore writes. A read of an unused address returns 0, and a write
to it or to a read-only register has no effect. A write to a counter clears
it whatever the data. An event in the cycle of the clearing write counts from
0. Counters saturate at their maximum.
A register write takes effect in the core clock cycle after its frame leaves
the queue. A window already granted keeps the configuration that it started
with.

Register map
------------

The register map follows. Reset values apply after the core reset and after
every memory BIST run, so the configuration must be written again after BIST.

.. table:: Register map

   =======  ===============  ======  ============  ==========================================================
   Address  Name             Access  Reset         Fields
   =======  ===============  ======  ============  ==========================================================
   0x00     ID               RO      0x414C4E01    identification
   0x01     CONTROL          RW      0x00000000    [0] run: windows are scheduled only while 1
   0x02     CHANNEL_ENABLE   RW      0x000000FF    [7:0] one bit per channel. All eight bits are stored in every build, and a bit at or above CHANNELS has no effect
   0x03     SF_ENABLE        RW      0x0000000F    [3:0] SF7 to SF10
   0x04     DETECT           RW      0x00000440    [7:0] threshold, [11:8] preamble_min, 1 to 8 (0 is stored as 1, above 8 as 8)
   0x05     SYNC_WORD        RW      0x00000034    [7:0] sync word
   0x06     IRQ_ENABLE       RW      0x00000000    [5:0] one bit per IRQ_STATUS bit
   0x07     IRQ_STATUS       RW1C    0x00000000    [0] status record produced, as PACKETS_DONE counts, [1] record dropped, [2] sample lost, [3] link error, [4] packet refused, [5] header error
   0x08+c   FREQ_CORR c      RW      0x00000000    [19:0] frequency correction of channel c below CHANNELS, signed, 2^-20 turns a sample; unused above
   0x10     LOST_SAMPLES     RO/WC   0x00000000    [15:0] samples lost
   0x11     LINK_ERRORS      RO/WC   0x00000000    [15:0] frames discarded
   0x12     RECORDS_DROPPED  RO/WC   0x00000000    [15:0] records dropped at the record FIFO
   0x13     PACKETS_REFUSED  RO/WC   0x00000000    [15:0] packets refused for want of a soft-value slot
   0x14     PACKETS_DONE     RO/WC   0x00000000    [15:0] status records produced
   0x15     CRC_ERRORS       RO/WC   0x00000000    [15:0] packets with a CRC mismatch
   0x16     WINDOW_MAX       RO/WC   0x00000000    [15:0] longest SF10 window in core clock cycles, grant to result
   0x17     ENGINE_BUSY      RO/WC   0x00000000    [31:0] core clock cycles in which the transform engine held a window
   0x18     TIMESTAMP        RO      0x00000000    [31:27] PPS count, [26:0] core clock cycles since the last PPS
   0x19     ACTIVE           RO      0x00000000    [31:0] contexts that hold a packet
   0x1A     SLOTS_BUSY       RO      0x00000000    [15:0] one bit per soft-value slot in use
   =======  ===============  ======  ============  ==========================================================

irq is high while any bit of IRQ_STATUS & IRQ_ENABLE is 1. An IRQ_STATUS bit
is set by its event and cleared by writing 1 to it; an event in the same cycle
as the clearing write leaves the bit set.

TIMESTAMP counts core clock cycles from the last rising edge of pps and
saturates at 2^27 − 1. Each rising edge of pps clears the cycle count and adds
one to the 5-bit PPS count, which wraps. pps is synchronized with two flops, so
the count restarts three core clock cycles after the pad's edge.

Detection and packets
=====================

Contexts
--------

A context is one channel at one spreading factor, numbered channel × 4 +
(SF − 7). A context is scheduled when CONTROL.run is 1 and its channel and
spreading factor are enabled. A context that stops being scheduled keeps its
state and its packet's slot. When it is scheduled again the packet goes on, or
ends aborted if its next window is stale. It takes windows of N samples from its channel's
stream and holds at most one window in flight: its next window is granted only
after the previous window's results, and any block decode or header feedback
that they started, have been written back into the context. Among contexts
whose next window has arrived, the scheduler grants in round-robin order after
the context it granted last.

Search and sync
---------------

A window is detected when its peak magnitude is at least 16 and
peak × 2^(SF+4) ≥ threshold × (sum of all N magnitudes). In search, a detected
window whose peak bin is within one bin (modulo N) of the previous detected
window's adds one to the preamble count, any other detected window sets it to
1, and an undetected window sets it to 0. When the count is at least preamble_min,
the context moves its next window start forward by (N − peak) mod N samples so
that the preamble peaks at bin 0, and waits for sync.

While waiting for sync, the detection test is not applied and only the peak
bin counts. A window with its peak within one bin of 0 is preamble, and the
tenth such window after the alignment returns the context to search. A peak
within one bin of the first sync value moves it to the second sync symbol; any
other result returns it to search. At the second sync symbol, a peak within
one bin of the second sync value starts a packet, and any other result returns
it to search.

Soft-value slots
----------------

A packet needs one of the 16 slots of the soft-value memory. The slot is
allocated when the second sync symbol is found. When none is free, the packet
is refused: PACKETS_REFUSED and IRQ_STATUS[4] count it, no record is produced,
and the context returns to search. The slot is freed when the packet's status
record has been offered to the record FIFO.

Packet end
----------

After the header block the decoder returns the header to the context. A header
error ends the packet with a status record whose flags and length are 0, and
sets IRQ_STATUS[5]. Otherwise the context takes ceil(D / SF) × (4 + CR) payload
symbols. Each complete block produces one block record with the payload and CRC
nibbles that it holds, min(SF, nibbles remaining) of them (padding is not
sent), and the last block is followed by the
status record. A packet with no payload nibbles produces only the status
record.

Stale windows
-------------

The sample buffer holds the last 2,048 samples of each channel. A window is
stale when more than 1,984 samples of its channel, its first sample included,
have arrived when it is granted. The window is not run, LOST_SAMPLES is
increased by that number of samples, and the context's next window starts with
the channel's next sample. A context in a packet ends it with a status record
whose aborted flag is 1. A stale window returns the context to search with its
preamble count at 0.

Before its header block is decoded, an aborted status record has flags 0x08 and
length 0. After that, it carries the header's flags and length, with CRC good 0.

Test access port
================

The TAP follows IEEE 1149.1, with the boundary-scan register, the
instructions SAMPLE/PRELOAD, EXTEST, CLAMP, BYPASS and IDCODE, and two
instructions of its own for the memory BIST. trst_n resets the TAP and the
BIST request handshake, and the TAP also resets after five tck cycles with tms
high. tdi and tms are sampled on the rising edge of tck. tdo is enabled only in
Shift-IR and Shift-DR and changes on the falling edge of tck. Every register
shifts out least significant bit first.

The kit's input pads have no pull-up, so tms, tdi and trst_n do not read 1
when they are left undriven. The board must carry pull-ups on these three
pins, which is a departure from IEEE 1149.1, since the standard asks the part
itself to read 1 at an undriven tms, tdi or trst_n.
trst_n must also be low from power-up until rst_n is released (section
Resets).

Instruction register
--------------------

The instruction register is 4 bits wide. Its shift stage takes 0b0001 in
Capture-IR, so Shift-IR puts out 1, 0, 0, 0. Its output stage, which holds
the instruction in force, changes on the falling edge of tck in Update-IR. It
is set to IDCODE on the falling edge of tck in Test-Logic-Reset, and at once
while trst_n is low. The instructions are given in the next table, where the
column Pins gives the source of the output pins' values.

.. table:: Instructions

   ======  ==============  =============  ======  =============  ==============================================
   Code    Name            Data register  Length  Pins           Function
   ======  ==============  =============  ======  =============  ==============================================
   0000    EXTEST          boundary-scan  26      update stages  drives the outputs and captures the inputs
   0001    IDCODE          IDCODE         32      core           reads the identification code
   0010    SAMPLE/PRELOAD  boundary-scan  26      core           captures the pins and loads the update stages
   0011    CLAMP           BYPASS         1       update stages  holds the outputs with the bypass selected
   1000    MBIST_CTRL      MBIST_CTRL     1       core           starts a BIST run on Update-DR
   1001    MBIST_STATUS    MBIST_STATUS   16      core           reads the BIST status
   1111    BYPASS          BYPASS         1       core           bypass
   other   BYPASS          BYPASS         1       core           as 1111
   ======  ==============  =============  ======  =============  ==============================================

The output pins take either the core's values or those of the update stages,
as a select register gives. The select is loaded on the falling edge of tck
in Update-IR, with 1 when the new instruction is EXTEST or CLAMP and 0 for any
other. It is cleared on the falling edge of tck in Test-Logic-Reset, and at
once while trst_n is low, so the pins change source at those edges only.
While test_mode is 1 the pins carry the core's values whatever the select
holds, so scan-out on host_data is not disturbed.

Data registers
--------------

Capture-DR loads the selected register's value on the rising edge of tck
that leaves it, and Shift-DR moves it towards tdo while tdi enters at its most
significant bit. MBIST_CTRL and the boundary-scan register act on Update-DR.
The reset column gives the value captured after rst_n and trst_n have both
been released and before any BIST run.

The identification code is 0x3A1D0001, with the fields of the next table. The
manufacturer field is 0, which is not an assigned JEDEC code, so a board tool
must identify the part by its part number.

.. table:: IDCODE

   ========  ====================  ========
   Bits      Field                 Value
   ========  ====================  ========
   [31:28]   version               0x3
   [27:12]   part number           0xA1D0
   [11:1]    manufacturer          0x000
   [0]       fixed                 1
   ========  ====================  ========

The version field marks the revision of the masks, as the next table gives.

.. table:: IDCODE versions

   =======  ==========  ==========  ==========================================================
   Version  IDCODE      Release     Masks
   =======  ==========  ==========  ==========================================================
   0x0      0x0A1D0001  1.0, 1.1    first masks
   0x1      0x1A1D0001  1.2         metal-only change on the base layers of release 1.1
   0x2      0x2A1D0001  2.0         all layers, with the boundary-scan register added
   0x3      0x3A1D0001  2.1         all layers, with repairs of the BIST restart, stale windows and loss counts
   =======  ==========  ==========  ==========================================================

MBIST_CTRL is one bit wide, as the next table gives. A start takes effect on
the rising edge of tck that leaves Update-DR, called the Update-DR edge below.

.. table:: MBIST_CTRL

   ======  ===========  ======  =========================================================
   Bit     Name         Reset   Meaning
   ======  ===========  ======  =========================================================
   [0]     start        0       captures running, and 1 at Update-DR starts a run
   ======  ===========  ======  =========================================================

MBIST_STATUS is 16 bits wide, with the fields of the next table. A fail bit of
0 means that the macro passed, and the fail bits read 0 unless done is 1.
Sample buffer c is the buffer of channel c, and the bits of channels at or above
CHANNELS read 0. At eight channels all twelve fail bits are in use.

.. table:: MBIST_STATUS

   ========  ============  ======  ===================================================
   Bits      Name          Reset   Meaning
   ========  ============  ======  ===================================================
   [7:0]     fail_sample   0       fail of sample buffers 7 to 0
   [8]       fail_ping     0       fail of transform buffer ping
   [9]       fail_pong     0       fail of transform buffer pong
   [10]      fail_context  0       fail of the context memory
   [11]      fail_soft     0       fail of the soft-value memory
   [12]      done          0       the last run has ended, and the fail bits belong to it
   [13]      running       0       a run is in progress
   [15:14]   reserved      0       read 0
   ========  ============  ======  ===================================================

BYPASS is one bit wide and captures 0.

running and done pass into tck through two-flop synchronizers, so they follow
the core clock domain by two to three tck cycles. The fail bits are read
straight from the core clock domain, where they are loaded one cycle before
done rises and then held. The BIST result is kept in the core clock domain,
so a TAP reset does not clear it.

Boundary-scan register
----------------------

The boundary-scan register has 26 cells, one at each system pin. It runs from
tdi through cell 25 down to cell 0 and on to tdo, in the order of the pads
around the die. The cells are given in the next table, which is the pin list
that the BSDL description of the hand-off views is generated from. Cell is the
bit of the register, so cell 0 leaves first on tdo. Pad is the pad that the
cell stands next to. Function and Type are the cell's function and cell type
as BSDL names them. Safe is the value to preload into an output cell before
EXTEST or CLAMP, and X means that any value will do.

.. csv-table:: Boundary-scan cells
   :file: boundary_scan.csv
   :header-rows: 1

An input cell (BC_4) has a capture stage alone. It captures the pin, and the
pin reaches the core directly in every instruction, so the core sees what the
board drives while EXTEST is loaded. The cells at clk and smp_clk are input
cells with the function clock, which observe the clock pin and leave the clock
as it is. An output cell (BC_1, output2) has a capture stage, an update stage,
and a multiplexer in front of the pad that passes the core's value or the
update stage's. It captures the core's value, not the pin's, under
SAMPLE/PRELOAD and under EXTEST alike. The multiplexer of host_clk is a clock
multiplexer. No stage of a cell has a reset, so the update stages hold random
values from power-up until they are preloaded.

The capture stages load on the rising edge of tck that leaves Capture-DR and
shift on each rising edge in Shift-DR. The update stages load on the falling
edge of tck in Update-DR, under EXTEST and SAMPLE/PRELOAD alone. The pin
timing in EXTEST is given in the section Pins.

SAMPLE takes each value at the rising edge of tck that leaves Capture-DR. A
pin or a core output that changes within half a tck period (25 ns) of that
edge has no defined captured value, and neither has the level of clk or
smp_clk while that clock runs.

The pins of the next table have no cell.

.. table:: Pins without a boundary-scan cell

   ===========================  ==================================================================
   Pin                          Reason
   ===========================  ==================================================================
   tck, tms, tdi, tdo, trst_n   the TAP's own pins
   test_mode                    compliance-enable pin, 0 for IEEE 1149.1 operation, and at 1 the
                                outputs carry the core's values for scan test
   ===========================  ==================================================================

The output pads have no enable, so the register has no control cell and the
TAP offers no HIGHZ. The tri-state pad of tdo belongs to the TAP.

Board test
----------

A board test loads SAMPLE/PRELOAD and shifts the safe values, or its first
pattern, into the update stages before it loads EXTEST or CLAMP, because the
update stages drive the pins as soon as either takes effect at Update-IR.
test_mode must be 0 throughout. Every input pin reaches the core under every
instruction, so a pattern on rst_n, scan_en, clk or smp_clk acts on the core
as it would in functional use, and the core's state after EXTEST is not
defined.

After EXTEST or CLAMP, and before functional use, the board test must leave
in the order of the next table. Step 2 starts after rst_n has been low for at
least 50 ns, and rst_n stays low until step 2 has ended.

.. table:: Leaving EXTEST or CLAMP

   ====  =========================================  ============================================================
   Step  Action                                     Seen at the pins
   ====  =========================================  ============================================================
   1     rst_n low                                  the update stages' values, while the core is reset and holds
                                                    host_clk low and host_valid, host_data and irq at 0
   2     trst_n low, or five tck cycles with tms    the core's values from the falling edge of tck in
         high                                       Test-Logic-Reset, or at once with trst_n, so host_clk is low
                                                    and host_valid, host_data and irq are 0
   3     rst_n high                                 the core leaves reset as the section Resets gives, and the
                                                    host link starts with the first byte of a record
   ====  =========================================  ============================================================

With rst_n low, host_clk is held low and host_valid is 0, so the host link is
handed back clean. In the other order, a TAP reset while the core runs,
host_clk changes source at a tck edge that is unrelated to hclk and can give
the host a runt pulse, and the host link, which went on sending while the
pins were held, can hand the host a record from its middle. That order must
not be used before functional traffic.

The outcome where the boundary scan meets another event is given in the next
table.

.. table:: Boundary scan against other events

   ==============================================  ================================================================
   Event                                           Outcome
   ==============================================  ================================================================
   SAMPLE/PRELOAD in mid-traffic                   the pins and the core go on undisturbed, and Update-DR loads
                                                   the update stages alone
   EXTEST or CLAMP loaded with records in flight   the pins leave the core at the falling edge of tck in Update-IR,
                                                   which is unrelated to hclk, so host_clk can give a runt pulse
                                                   and the host sees a record cut short. The core goes on, and
                                                   each byte that it transfers against host_ready at the pin is
                                                   lost to the host
   EXTEST or CLAMP loaded with host_ready low      as above, and the host link holds its byte while the record
                                                   FIFO fills, after which records are dropped and counted in
                                                   RECORDS_DROPPED
   EXTEST or CLAMP loaded with no PRELOAD          the pins take the update stages' values, which are random
   since power-up                                  after power-up
   EXTEST or CLAMP left by another instruction     the pins return to the core at the falling edge of tck in
   or a TAP reset while the core runs              Update-IR or Test-Logic-Reset, with the runt pulse and the cut
                                                   record of the exit in the wrong order
   TAP reset in EXTEST                             IDCODE and the core's values at the pins from the falling edge
                                                   of tck in Test-Logic-Reset, or at once with trst_n. The update
                                                   stages keep their values and the core is not affected
   five tck cycles with tms high from Shift-DR     the controller passes Update-DR, where the update stages take
   or Pause-DR in EXTEST                           the shift stages' contents and drive them for three tck cycles,
                                                   and the pins return to the core at the falling edge of tck in
                                                   Test-Logic-Reset. They stay there if tck then stops low, and
                                                   a tck stopped high before that edge leaves them on the update
                                                   stages until it falls
   rst_n low in EXTEST or CLAMP                    the core clock, sample-link and host-link domains are reset and
                                                   a BIST run stops. The TAP, the instruction and the boundary-scan
                                                   register are not affected, the pins stay on the update stages,
                                                   and the output cells capture the core's reset values
   test_mode 1 with EXTEST or CLAMP loaded         the pins carry the core's values, and the register captures,
                                                   shifts and updates as before. When test_mode returns to 0 the
                                                   pins take the update stages' values at once, unrelated to tck
   BIST run and EXTEST or CLAMP                    a run started before EXTEST or CLAMP is loaded goes on, on the
                                                   core clock, and its result is kept for MBIST_STATUS. The pins
                                                   show the update stages throughout. While the run holds the
                                                   core in reset, the output cells capture host_valid, host_data
                                                   and irq at 0 and host_clk still running.
                                                   No run can be started while EXTEST or CLAMP is loaded, because a
                                                   start needs MBIST_CTRL loaded. A start held while rst_n is low
                                                   begins when the core leaves reset, whatever is loaded then
   trst_n rises                                    tms must be high across the release and the first rising edge
                                                   of tck after it. The TAP is in Test-Logic-Reset with IDCODE and
                                                   the pins carry the core's values. The first rising edge of tck
                                                   with tms low enters Run-Test/Idle, and the core sees nothing
   Test-Logic-Reset reached by tms                 the pins carry the core's values from the falling edge of tck
                                                   in that state, and the first rising edge with tms low enters
                                                   Run-Test/Idle. The core is not reset, and its first clk cycle
                                                   after is as any other
   rst_n rises in EXTEST or CLAMP                  the core leaves reset as the section Resets gives and runs on
                                                   what the board drives at its inputs, while the pins stay on the
                                                   update stages. rst_n does not reach the TAP, so the first tck
                                                   after it is as any other
   a BIST run ends in EXTEST or CLAMP              the functional units leave reset as after rst_n, and the pins
                                                   stay on the update stages
   ==============================================  ================================================================

BIST run
--------

The BIST runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) with two data
backgrounds, all zeros and 0x5555 repeated across the word. The macros run in
three groups, one group after the other, as the next table gives. Each group
steps through 512 addresses, and a smaller macro sits out the addresses above
its own depth.

.. table:: BIST groups

   ======  ========================================================
   Group   Macros
   ======  ========================================================
   0       sample buffers 0 to 3
   1       sample buffers 4 to 7
   2       transform ping and pong, context memory, soft-value memory
   ======  ========================================================

A run takes the core clock cycles of the next table, 30,748 in all from
running to done, against the specification's 50,000.

.. table:: BIST run cycles

   =============================================  =====================
   Step                                           Core clock cycles
   =============================================  =====================
   request synchronized, running set              3 clk edges after the Update-DR edge
   settle, functional units into reset            8
   clear of the fail bits                         1
   per group: enable, March, drain, disable       2 + 10,240 + 2 + 2
   three groups                                   30,738
   result loaded, done set, running cleared       1
   running to done                                30,748
   =============================================  =====================

The run holds every functional unit of the core clock, sample-link and
host-link domains in reset from start to end, so link frames are ignored,
host_valid is low, and the registers return to their reset values. The
context memory is cleared again after the run. Every TAP instruction keeps
working during a run.

BIST sequence
-------------

A tester runs the BIST as the next table gives. test_mode and scan_en must be
low, rst_n high and clk running at 115 MHz throughout, because test mode holds
every macro's BIST port off.

.. table:: BIST sequence

   ====  ==========================================================  ==========================================
   Step  TAP action                                                  Expected
   ====  ==========================================================  ==========================================
   1     trst_n low, or five tck cycles with tms high, then          IR holds IDCODE
         Run-Test/Idle
   2     scan 32 bits of DR                                          0x3A1D0001
   3     scan 1000 into IR                                           captured IR 0001
   4     scan 1 bit of DR with 1, through Update-DR to               captured 0 (no run in progress)
         Run-Test/Idle
   5     scan 1001 into IR                                           captured IR 0001
   6     poll with 16-bit DR scans until done is 1, or wait in       running 1 and fail bits 0 until done is 1
         Run-Test/Idle and scan once
   7     scan 16 bits of DR once more                                done 1, running 0, fail bits [11:0] as in
                                                                     step 6, all 0 when every macro passes
   8     write the configuration registers on the sample link        the registers hold their reset values until then
   ====  ==========================================================  ==========================================

From the Update-DR edge of step 4, done reaches MBIST_STATUS
after 30,751 core clock cycles and two to three tck cycles, which is 5,350 tck
cycles at 115 MHz and 20 MHz. A fixed wait in step 6 must add the margin that
the tester's clock tolerances need.

The outcome where a BIST start meets another event is given in the next table.

.. table:: BIST start against other events

   =============================================  ==============================================================
   Event                                          Outcome
   =============================================  ==============================================================
   start during a run                             ignored, and the run goes on
   start while rst_n is low                       the request is held, and the run starts when the core clock
                                                  domain leaves reset
   rst_n low during a run                         the run stops and done, running and the fail bits read 0,
                                                  while the macros' contents are random. The run does not
                                                  start again when rst_n rises
   trst_n low or a TAP reset during a run         the run goes on and its result is kept
   trst_n low just after the start                the start can be lost if trst_n falls within two core clock
                                                  cycles of the Update-DR edge, and is kept if it falls later.
                                                  MBIST_CTRL captures running, so the start can be checked
   =============================================  ==============================================================

Scan chains
===========

Scan test shifts eight chains on the core clock. Each chain enters on one
sample-link data pin and leaves on one host data pin, and a lockup latch stands
wherever a chain passes from one clock tree to another. The hand-off includes
the chains' definition, ``alnwick_demod.scan_chains.txt``, which is traced from
the final layout in shift mode. The scan shift simulation of the final netlist
reads the same file.

Definition file
---------------

The file is plain text with one record a line, and a line that begins with
``#`` is a comment. Its records stand in the order of the next table.

.. table:: Scan chain definition records

   ===============================================================  =====================================================
   Record                                                           Meaning
   ===============================================================  =====================================================
   ``design NAME``                                                  top-level module
   ``shift_clock PORT PERIOD``                                      shift clock port and its period in ns
   ``hold PORT VALUE``                                              an input held at VALUE throughout shift, one line each
   ``chains N``                                                     number of chains
   ``chain K in IN out OUT length L clock PORT EDGE lockups M``     chain K from port IN to port OUT, with L flops and
                                                                    M lockup latches, shifted on EDGE of PORT
   ``KIND EDGE INSTANCE``                                           one element of the chain above, in shift order from IN
   ===============================================================  =====================================================

KIND is ``flop`` for a scan flop, which takes its scan input on EDGE, or
``lockup`` for a lockup latch, which opens on EDGE (``fall``: transparent while
the clock is low). Instance names are those of the netlist, without Verilog's
escape character. Chains are numbered in the order of their scan-in ports.

A bit set up on IN before a rising edge of the shift clock appears on OUT after
exactly L rising edges, since a lockup latch adds no cycle. Shift mode holds
test_mode and scan_en at 1, and the shift clock is clk at 40 ns, as the file
states.

Resets
======

The table gives what each reset does alone. No port accepts a transfer while
the logic behind it is in reset.

.. table:: Reset behaviour

   ===========================  ================================================================================
   Event                        Outcome
   ===========================  ================================================================================
   rst_n low                    core clock, sample-link and host-link domains reset at once, and neither the TAP
                                nor the boundary-scan register
   rst_n high, clk running      the core clock domain leaves reset on the second rising clk edge
   clk stopped                  the core clock domain stays in reset until clk runs, and holds the sample-link
                                domain in reset with it
   sample-link domain release   on the second rising smp_clk edge after the core clock domain has left reset
   host-link domain release     on the second rising edge of the divided clock after the core clock domain has left reset
   first frame after release    a frame whose smp_frame rises after the sample-link domain left reset is
                                accepted; a frame already in progress at release is ignored whole and not counted
   first register access        a register frame is applied as soon as it leaves the queue; the context memory
                                clear (64 cycles) delays only window scheduling
   power-up                     trst_n must be low from power-up until rst_n is released, and tied low where the
                                TAP is unused. With trst_n high and tck low, the instruction and the output
                                select power up at random, and a value that selects EXTEST or CLAMP holds
                                host_clk, host_valid, host_data and irq on update stages that have no reset
   trst_n low                   TAP in Test-Logic-Reset, IR = IDCODE, output pins with the core; the
                                boundary-scan register, BIST and functional logic unaffected
   BIST run                     as rst_n for every functional unit, from start to end
   ===========================  ================================================================================
