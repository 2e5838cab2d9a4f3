.. ============================================================================
.. interface.rst : Firefinch-TSC ports, registers and behaviour
.. ============================================================================

=====================================
Firefinch-TSC interface specification
=====================================

Firefinch-TSC receives digitized sense samples from four TDDI source drivers over four sample links,
correlates every sample at eight frequencies, tracks up to ten touches on a 48 x 30 electrode matrix and
reports them to the host over SPI. This document gives everything that is seen at the pads and in the
register map, with the numbers that verification needs. The implementation is described in
specification.rst.

1. Pins
=======

1.1 Signal pins
---------------

The chip has 52 signal pads. All inputs use sg13g2_IOPadIn. The driver control outputs use
sg13g2_IOPadOut30mA, the other outputs sg13g2_IOPadOut16mA. The pins are listed in the following table.

=====================  =====  ============  ===============================================================
Pin                    Dir    Clock         Function
=====================  =====  ============  ===============================================================
lnk{i}_clk (i = 0..3)  in     afe_clk{i}    forwarded link clock, 28.8 MHz
lnk{i}_d[3:0]          in     afe_clk{i}    sample nibble, captured on the rising edge of lnk{i}_clk
lnk{i}_frm             in     afe_clk{i}    set strobe, high on the first nibble of channel 0
clk                    in     clk           core clock, 115.2 MHz
rst_n                  in     async         chip reset, active low
drv_freq[3:0]          out    afe_clk0      drive frequency index into the frequency table
drv_grp[3:0]           out    afe_clk0      drive group 0 to 9, or 15 for a listen slot
drv_slot               out    afe_clk0      high for the length of a slot
spi_sck                in     spi_sck       SPI clock, mode 0, up to 10 MHz
spi_cs_n               in     spi_sck       SPI chip select, active low
spi_mosi               in     spi_sck       SPI data in, sampled on the rising edge of spi_sck
spi_miso               out    spi_sck       SPI data out, changed on the falling edge of spi_sck
host_irq               out    async         interrupt to the host, active high
pnl_vsync, pnl_hsync   in     async         panel sync, active high pulses
scan_in[3:0]           in     clk           scan chain inputs
scan_out[3:0]          out    clk           scan chain outputs
scan_en                in     clk           scan shift enable
test_mode              in     static        scan test mode
=====================  =====  ============  ===============================================================

In functional use test_mode and scan_en are held low. The remaining 14 pads are supplies: five VDD and five
VSS core pads, two IOVDD and two IOVSS pads.

1.2 Timing at the pins
----------------------

The pin budgets are given in the following table. Every output is timed into 10 pF.

=====================  ===============================================================
Interface              Budget
=====================  ===============================================================
lnk{i}_d, lnk{i}_frm   valid from 15 ns to 36.72 ns after a rising edge of lnk{i}_clk
drv_*                  valid 12 ns after the rising edge of lnk0_clk that launches them
spi_mosi, spi_cs_n     valid 45 ns after the falling edge of spi_sck
spi_miso               valid 40 ns after the falling edge of spi_sck
pnl_*, rst_n           asynchronous, at least two clk periods wide
=====================  ===============================================================

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed in the following table. All are asynchronous to each other. The four link clocks
come from one source, so their frequencies are equal, but their phases are unknown.

===========  ==========  ===========  ==========================================================
Clock        Pin         Period       Drives
===========  ==========  ===========  ==========================================================
clk          clk         8.680 ns     the core
afe_clk{i}   lnk{i}_clk  34.72 ns     the front end of link i, and for i = 0 the drv_* outputs
spi_sck      spi_sck     100 ns min.  the SPI shift register
===========  ==========  ===========  ==========================================================

In test mode (test_mode high) every afe_clk{i} domain and the spi_sck domain run on clk, every clock
gate is open while scan_en is high, and every asynchronous reset is held inactive.

2.2 Resets
----------

Each clock domain has its own reset, and each can be reset alone. The resets are given in the following
table.

=============  ===========================================  ==============================================
Domain         Reset by                                     Effect
=============  ===========================================  ==============================================
all            rst_n low                                    every register to its reset value
clk            CTRL.core_reset written 1                    data path (section 2.3); the register file,
                                                            the SPI port and the sticky status keep their
                                                            values
afe_clk{i}     LINK_CTRL.reset[i] high, or a core reset     link i's receiver and both sides of its sample
                                                            FIFO; for i = 0 also the driver control
spi_sck        spi_cs_n high                                the SPI frame (bit and byte counts)
=============  ===========================================  ==============================================

A reset always clears both sides of every crossing that it touches, and no port accepts a transfer while the
logic behind it is in reset. rst_n must be released while spi_cs_n is high, because the spi_sck domain has
no clock edges with which to synchronize its release.

2.3 Core reset
--------------

Writing 1 to CTRL.core_reset holds the clk data path in reset for 32 clk cycles. The data path is the
scheduler, the link FIFOs (both sides), the merger, the lanes, the noise estimator, the baseline tracker, the
image engine, the touch tracks, the report FIFO, the memory BIST and the driver control. After a core reset
the chip behaves as after rst_n, except that configuration registers and sticky status bits keep their values.
The report FIFO is empty, FRAME_REJECT is 0, DOZE_NODE keeps its value, every baseline group and the noise
averages are marked for seeding, drv_slot is low, and the scheduler starts a new frame if CTRL.mode asks for
one. After rst_n or a core reset the first frame takes DRV_FREQ as its drive frequency without a PERF_HOPS
count, and a DRV_FREQ write still pending is taken then, also uncounted. Until that frame starts, STATUS shows
drive frequency 0. A core reset during the image engine's run leaves the frame counted in PERF_FRAMES, with no
reports and PERF_IMAGE_LAST unchanged. An SPI access in the cycle after a core reset ends is served normally.
A read of RPT_DATA0 during the reset returns an empty report and pops nothing.

2.4 Link reset
--------------

While LINK_CTRL.reset[i] is high, link i's receiver, both sides of its FIFO and its clock monitor are held in
reset, and the link is treated as disabled. A slot in progress when the reset is applied is invalid for that
link. A slot is issued when the scheduler hands it to the driver control, at the earliest once the slot before
it has started and at the latest when drv_slot rises for it. A link that is in reset when a slot is issued
counts as disabled for that whole slot, also when the reset ends during it, so its channels get delta 0 and
the slot does not wait for it. Its channels are seeded
in the next accepted slot of each group (section 4.5). After the bit is cleared the receiver ignores nibbles
until the first lnk{i}_frm, and accepts the set that it starts. For link 0 the reset also holds the driver
control in reset, so drv_slot falls and drv_grp and drv_freq return to 0. The scheduler then abandons the
current frame and starts a new one (with a listen slot) once the reset has been released.

2.5 SPI frame reset
-------------------

spi_cs_n high resets the frame. A byte that was complete before spi_cs_n rose is performed; a partial byte is
discarded. A new frame may start on the first rising edge of spi_sck after spi_cs_n falls.

3. Sample links
===============

3.1 Format
----------

Each link carries 36 channels. A sample set is one 16-bit two's-complement sample from each channel, in
channel order 0 to 35, each sent as four nibbles, most significant nibble first, one nibble per rising edge
of lnk{i}_clk. A set therefore lasts 144 link clock cycles (576 clk cycles). lnk{i}_frm is high on the first
nibble of channel 0 and low on every other nibble. Sets follow each other without gaps. Link i's channel j is
the chip's channel 36 i + j (0 to 143).

3.2 Set tags
------------

The driver control (afe_clk0) defines the slots. The drivers read drv_slot, drv_grp and drv_freq on the rising
edge of lnk{i}_clk that carries lnk{i}_frm, and apply them to the set that this nibble starts. The chip
follows the same rule: each receiver records, at each strobe, whether a slot is running and the slot's
sequence number, and this tag travels with every sample of the set. The driver control changes drv_slot only
at the lnk0_clk edge that captures nibble 74 of a link 0 set, and drv_grp and drv_freq only while drv_slot is
low, so a tag is unambiguous as long as the links' set starts lie within 60 nibbles of link 0's. The FIFO
depth sets a tighter bound: with back-to-back slots at N = 2, the readout backlog fits in 32 entries while the
four links' set starts lie within one window of 48 nibbles, which the drivers must keep.

3.3 Framing and errors
----------------------

A receiver expects lnk{i}_frm exactly every 144 nibbles once it has seen one. The errors in the following
table are detected. A stopped clock is reported whether or not a slot runs. The other errors are reported only
for sets inside a slot.

================  =========================================  ==========================================
Error             Condition                                  Action
================  =========================================  ==========================================
misplaced strobe  lnk{i}_frm high at any other nibble        the receiver realigns to this strobe and
                                                             starts a new set; the slot is invalid for
                                                             the link
missing strobe    lnk{i}_frm low on the nibble where a set   samples are dropped until the next strobe;
                  must start                                 the slot is invalid for the link
overflow          the 32-entry FIFO is full                  the sample is dropped; the slot is invalid
                                                             for the link
stopped clock     no lnk{i}_clk edge for 64 clk cycles       the link counts as done for the slot, and
                                                             the slot is invalid for the link
================  =========================================  ==========================================

A misplaced strobe counts against the slot of the set that it cuts short, and a missing strobe against the tag
read at the nibble where the set should have started. A link whose slot is ended by a sample of the next slot
before N x 36 samples is invalid for it; samples beyond N x 36 are dropped without an error. Each error also
sets a sticky bit in LINK_ERR or LINK_CLOCK, and IRQ_STATUS.link_error, at the latest by the end of the
readout of the slot that it makes invalid. A timeout makes the slot invalid but sets no status bit. A stopped
lnk0_clk also sets IRQ_STATUS.link0_stop, because drv_* can no longer change.

4. Scanning
===========

4.1 Slots
---------

A slot is N consecutive sample sets (N = SLOT_SETS, 2 to 16) of every link, taken while the drivers drive one
group (drv_grp 0 to 9) at one frequency, or listen (drv_grp 15). The driver control raises drv_slot at the
lnk0_clk edge that captures nibble 74 of a link 0 set, so the slot's first set is the next one, and lowers it
at the edge that captures nibble 74 of the slot's N-th set. When the next slot is already waiting, drv_slot
falls at the edge of nibble 74, drv_grp and drv_freq change at the edge of nibble 75, and drv_slot rises again
at the edge of nibble 76, so the next slot's first set follows the last one without a gap. drv_freq and
drv_grp change only while drv_slot is low.

A slot ends, for each enabled link, when N x 36 samples of the slot have arrived, when an error of section 3.3
occurs, or when a sample of the next slot arrives. The lanes then read out their accumulators. A timeout of
(N + 1) x 576 + 64 clk cycles after the slot started ends it for every link that has not finished, and makes it
invalid for those links. Samples of the next slot wait in the FIFOs until the readout has ended.

A slot is valid when every enabled link finished it without error. A drive slot is noisy when more than
NOISY_COUNT channels show a noise excess above NOISE_THRESHOLD (section 4.4).

4.2 Frames in scan mode
-----------------------

With CTRL.mode = 1 (scan), a frame is a listen slot followed by drive slots of groups 0 to 9 in order, at the
drive frequency. A group whose slot is invalid or noisy is scanned again after group 9, in group order, up to
RESCAN_LIMIT more times in the frame. The last failed attempt finally rejects the group: its deltas are set to
0 (for all 144 channels of a noisy slot, else for the channels of the failing links), its baselines are kept,
and its bit is set in FRAME_REJECT. The frame is complete when every group has been accepted or rejected. The
image engine then runs, and the reports of the frame are pushed.

With CTRL.sync = 0 a frame starts as soon as the previous one is complete. With CTRL.sync = 1 it starts at the
next rising edge of pnl_vsync (an edge that comes while a frame is in progress, during BIST or before sync
mode is set is not kept, and the frame waits for the next edge), and each slot is issued only after a rising
edge of pnl_hsync seen since the previous slot was issued, so that slots fall in the display's blanking
intervals. The first drive slot of a frame is the exception: it follows the listen slot's frequency choice at
once, in the same blanking interval, so that a hop reaches the drivers within the latency of section 4.3.

4.3 Drive frequency and hop
---------------------------

After the listen slot, the noise estimator sums each frequency's average log power over the 144 channels. The
frequency with the smallest sum (the lowest index on a tie) is chosen. If it differs from the drive frequency
and its sum plus HOP_MARGIN is less than the drive frequency's sum, the chip hops: drv_freq changes while
drv_slot is low, before the frame's first drive slot, and the frame carries the baselines (section 4.5). The
latency from the last nibble of the listen slot at any link pad to the new drv_freq at its pads is at most 384
clk cycles. A listen slot that is invalid causes no hop. A host write to DRV_FREQ forces a hop to that
frequency at the start of the next frame, with a carry of the baselines and a PERF_HOPS count, even when the
frequency is unchanged. That frame's listen slot updates the noise averages but makes no choice of its own.

4.4 Noise estimate
------------------

Each channel keeps, for each of the 2 x NUM_LANES frequencies, an 8-bit average log power (6 bits at
NUM_LANES = 5). A listen slot updates all frequencies, a drive slot all but the drive frequency. The update is
avg = avg + ((lp - avg) >>> NOISE_SHIFT), where lp is the slot's log power and >>> an arithmetic shift. The
first valid listen slot after a reset or BIST writes avg = lp. In a drive slot, a channel's noise excess is the
largest lp - avg over the frequencies other than the drive frequency, taken before the update.

The log power of a channel at a frequency is computed from its accumulated I and Q (32-bit signed). With
m = max(abs(I), abs(Q)), the shift s is max(0, bit length of m - 12), and P = (abs(I) >> s)^2 + (abs(Q) >> s)^2. For
P = 0, lp = 0. Otherwise, with e = bit length of P - 1 and f the two bits below the leading one of P,
lp = min(255, 4 e + f + 8 s), where bits below bit 0 of P count as 0 (so P = 1 or 2 gives f = 0).

At NUM_LANES = 5 the 6-bit average holds lp / 4, and the update works in those units. The noise excess and the
frequency sums then use four times the average.

The channels of a disabled link take no part in the noise update, the noisy count or the frequency sums.
Until the first valid listen slot has seeded the averages, drive slots neither update them nor count as
noisy. An invalid slot is never judged noisy.

4.5 Baselines, deltas, seeding and carry
----------------------------------------

Node (x, y) of the 48 x 30 matrix (x = 0 to 47, y = 0 to 29) is node n = 48 y + x. Group g drives rows 3 g to
3 g + 2, and channel c of group g is node 144 g + c. The node's raw value is computed from the drive
frequency's I and Q: mag = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1), raw = min(65535, mag >> RAW_SHIFT).
The delta is raw - baseline, saturated to 16 bits signed. A node is touched when its delta is greater than
TOUCH_THRESHOLD.

Deltas are written while a slot is read out. Baselines change only after the slot has been accepted: for
each untouched node, baseline = baseline + (delta >>> BASE_SHIFT), saturated to 0 to 65535. A touched node's
baseline is frozen. A rejected slot leaves no trace in the baselines, except for the seeded channels below,
whose baselines the accepted slot writes again.

The channels of a link are seeded in the first accepted slot of their group after rst_n, a core reset or BIST,
and after any time in which the link was disabled or held in reset. Until then every slot of the group is read
out as a seeding slot for them, also when it is then rejected: a seeded node takes baseline = raw and delta 0,
and its baseline is written while the slot is read out. The channels count as seeded once such a slot is
accepted, and a rejected seeding slot's baselines are written again by that accepted slot. The channels of a
link that is disabled for a slot get delta 0 and keep their baselines.

A hop changes the raw values of each channel by a factor that depends on the channel and hardly on the group,
so the baselines are carried to the new frequency rather than seeded. A hop marks every group to be carried. A
scan slot of such a group writes the raw value of each channel that is not seeded into the delta frame in
place of its delta, and leaves the baselines unchanged. If the slot is rejected, all 144 deltas of the group
are set to 0 and the group is carried in a later frame. When the frame is complete, a carry pass runs before
the image engine over the groups accepted in the frame. For each channel c, it sums the raw values R_c and the
baselines B_c of the channel's nodes in those groups. Nodes touched in the previous frame are left out, and so
are nodes whose raw value or baseline is 65535, because a saturated value does not follow the change of
response. The previous frame is the last complete scan frame, and there is none after rst_n, a core reset or
BIST. The scale is k_c = m_c x 2^e_c / 256. With L(x) the position of the leading one of x (L(0) = 0), the
exponent e_c is L(R_c) - L(B_c) - 1 limited to -8 to 18, and m_c = floor(256 R_c / (B_c x 2^e_c)), which is
256 to 1023 unless e_c is -8, so that k_c holds at least nine significant bits for every ratio of the sums
down to 1/256. A channel whose B_c is 0 has no scale.

Each carried node n then takes p = min(65535, floor(baseline x m_c x 2^e_c / 256)). It keeps baseline p and
takes delta min(32767, raw - p) when its channel has a scale, raw - p is greater than TOUCH_THRESHOLD, its old
baseline is less than 65535, and it was touched in the previous frame or its old baseline is greater than
TOUCH_THRESHOLD. Every other node takes baseline = raw and delta 0. An untouched node whose old baseline is no
more than TOUCH_THRESHOLD therefore restarts from its raw value, because scaled by a large change of response
the noise of so small a baseline alone would exceed the threshold. Every channel is carried this way, however
much its response changed, so a finger that rests through the hop frame stays reported, a finger that lands,
moves or lifts in the hop frame on a node whose baseline exceeds TOUCH_THRESHOLD is reported correctly from
the hop frame on, and its lift leaves no touch behind. The pass takes 2,880 clk cycles, with STATUS bit 0
set and bit 3 clear, and delays that frame's image engine run and reports by as much. The first carry pass after a hop keeps its scales, and a later pass for the same hop, over groups that
were rejected in the hop frame, uses them instead of its own sums. A pass that has started runs to its end over
the complete frame's groups, also when a stop or a link 0 reset abandons the frame that began during it. An
abandoned frame leaves its groups to be carried in a later frame, and a doze slot of a group still to be
carried seeds it instead.

4.6 Image engine
----------------

The image engine runs after each complete scan-mode frame, after the carry pass of section 4.5 where there is
one, and finishes within 1,600 clk cycles.

A node is a peak when its delta is greater than TOUCH_THRESHOLD, greater than each neighbour that comes before
it in raster order (n smaller) and not less than each neighbour after it. Neighbours are the up to eight nodes
around it inside the matrix. The first ten peaks in raster order are kept.

For each peak the weights w are max(delta, 0) over the 3 x 3 window inside the matrix, W is their sum, and
Dx is the sum of the right column's weights minus the left column's. The centroid is cx = 16 x + qx with
qx = sign(Dx) x floor(16 abs(Dx) / W), and cy likewise from the rows below and above. Units are 1/16 of a node.

Tracks 0 to 9 are matched in order of their number. Each active track takes the unassigned peak nearest to it
(abs(dx) + abs(dy), the lowest peak index on a tie) if that distance is at most TRACK_DISTANCE, and is otherwise
released. Each peak left over starts a new track with the lowest free number; with none free, it is dropped.
A number is free only when its track is inactive and the host also sees it as inactive, so a released number
is reused only after its up report has been pushed.

4.7 Reports
-----------

Each frame produces one report for each track number, in order, that is active or that the host still sees
as active: down (1) for a track the host has not seen, move (2) for one it has, up (3) for one released,
carrying its last position and z. A report is six bytes, given in the following table.

====  ==================================================
Byte  Content
====  ==================================================
0     event in bits 7:6, track number in bits 3:0
1     cx bits 7:0
2     cx bits 9:8
3     cy bits 7:0
4     cy bit 8
5     z = min(255, peak delta >> Z_SHIFT)
====  ==================================================

A frame's reports are pushed into the 16-entry report FIFO only if they all fit. Otherwise none is pushed,
IRQ_STATUS.report_overflow is set, and what the host sees is left unchanged, so the next frame that fits
reports the complete touch state, releases included. A report FIFO push and a pop in the same cycle both take
effect. The space counted for a push is the space before any pop in that cycle.

4.8 Doze
--------

With CTRL.mode = 2 (doze), a frame is one drive slot of group DOZE_GROUP at the drive frequency, without a
listen slot, noise update, rescan or image engine. Only the drive frequency's lane and its two macros are
enabled. When a node of the group is touched, IRQ_STATUS.doze_touch is set and DOZE_NODE holds the lowest
touched node. A doze slot is never judged noisy. A doze frame counts in PERF_FRAMES and sets frame_done
whether its slot is valid or not. It sets FRAME_REJECT to its group's bit when its slot is invalid and to 0
when it is valid. An invalid doze slot changes nothing else. A doze frame is not a previous frame for the
carry of section 4.5. A mode change takes effect at the next frame.

Mode 0 (stop) issues no new slot. Slots already issued finish, and the frame in progress is abandoned without
reports, also when its last slot has already been issued. A slot that finishes after the stop updates the
noise averages when it is valid (a listen slot writes them as a seeding slot would while they wait for
seeding). It seeds and carries no group, updates no baseline (beyond the seeded channels written in its
readout, which are written again when their group is seeded), makes no hop and clears no seeding flag.

4.9 Memory BIST
---------------

Writing 1 to BIST_CTRL.start starts March C- over all twelve macros, if the scheduler is idle (mode 0 or 3 and
no slot, readout or image engine busy). Otherwise the start is refused: BIST_STATUS.refused is set and nothing
else changes. While BIST runs, no frame starts. At the end BIST_STATUS.done is set, BIST_FAIL holds one bit
per macro, and IRQ_STATUS.bist_done is set. The end of BIST clears every track and the chip's record of what
the host has seen, so no up reports follow, and the host takes every touch as released. The next frame seeds
every group and the noise averages. A start is also refused while BIST runs or a core reset is active. A core
reset aborts BIST without done. BIST_FAIL is captured at done, and it and BIST_STATUS.done keep their values
through a core reset. The two-port macros are tested through port A; port B is exercised only by the lanes'
function.

5. SPI
======

5.1 Frames
----------

The port is an SPI slave in mode 0. A frame starts with spi_cs_n falling. Its first byte is the command:
bit 7 is 1 for a read and 0 for a write, bits 6:0 the register address. Bytes are sent most significant bit
first.

In a write, every following byte is written to the address, which then increments. In a read, the second
byte is a turnaround byte, during which spi_miso is 0, and every following byte returns the register at the
address, which then increments. The register is read in the clk domain after the previous byte has been
shifted, so a read returns the value that the register held at most one byte time before its first bit.
Addresses wrap from 0x7F to 0x00. Unused addresses read 0 and ignore writes.

5.2 Request port
----------------

Each register access crosses into the clk domain as a request and returns as an acknowledge. When an SPI
write and the core update the same register bit in the same cycle, the core's update wins for status bits (a
new event is never lost) and the SPI write wins for configuration bits. A write to a configuration register
takes effect in the clk domain within 8 clk cycles of the byte's last rising spi_sck edge.

A read frame also fetches the two registers after its last byte, which are never shifted out, so a report read
of 0x41 to 0x46 also fetches 0x48 and takes a PERF copy. A read frame that ends right after its command byte
fetches nothing. A read of REPORT_DATA0 (0x41) copies the oldest report into 0x41 to 0x46, and the report is
popped only once the 0x41 byte has been shifted out completely, so a fetch that is never shifted out pops
nothing. A fetch of 0x48 takes a new PERF copy. A write to NOISE_THRESHOLD, NOISY_COUNT, NOISE_SHIFT, SHIFTS,
TOUCH_THRESHOLD or RESCAN_LIMIT while a slot is read out and judged may apply to part of that slot. The host
writes them in mode 0 for a defined effect. spi_miso is 0 while spi_cs_n is high, during the command and
turnaround bytes, and in write frames.

6. Registers
============

6.1 Map
-------

Registers are 8 bits wide. A multi-byte value is little-endian. The register map is given in the following
table (access RW read/write, RO read-only, W1C write 1 to clear, W1P write 1 for a pulse).

=========  ==================  ======  =======  ===============================================================
Address    Name                Access  Reset    Fields
=========  ==================  ======  =======  ===============================================================
0x00       ID                  RO      0xF5     chip identifier
0x01       VERSION             RO      0xL1     bits 7:4 NUM_LANES, bits 3:0 revision 1
0x02       CTRL                RW      0x00     1:0 mode (0 stop, 1 scan, 2 doze, 3 stop), 2 sync, 4 core_reset
                                                (W1P, reads 0), 5 perf_clear (W1P, reads 0)
0x03       SLOT_SETS           RW      0x02     4:0 N; a write below 2 stores 2, above 16 stores 16; 7:5 ignored
0x04       LINK_CTRL           RW      0x0F     3:0 enable, 7:4 reset
0x05       LINK_ERR            W1C     0x00     3:0 framing error, 7:4 overflow (one bit per link)
0x06       LINK_CLOCK          RO/W1C  0x00     3:0 clock stopped now (RO), 7:4 clock stopped (W1C)
0x07       IRQ_STATUS          RO/W1C  0x00     0 report FIFO not empty (RO), 1 report_overflow, 2 link0_stop,
                                                3 doze_touch, 4 bist_done, 5 link_error, 6 frame_done
0x08       IRQ_MASK            RW      0x00     host_irq = OR of (IRQ_STATUS and IRQ_MASK)
0x09       STATUS              RO      0x04     0 scheduler busy, 1 BIST busy, 2 seeding pending,
                                                3 image engine running, 7:4 drive frequency (see below)
0x0A       DRV_FREQ            RW      0x00     3:0 drive frequency, read back as stored; 7:4 ignored; a
                                                write forces a hop at the next frame
0x0B       DOZE_GROUP          RW      0x00     3:0 group scanned in doze (values above 9 act as 9)
0x0C-0x0D  TOUCH_THRESHOLD     RW      0x0100   15:0, taken as positive (bit 15 stored and read back, but
                                                not used)
0x0E       SHIFTS              RW      0x40     3:0 RAW_SHIFT, 7:4 BASE_SHIFT
0x0F       NOISE_SHIFT         RW      0x02     2:0
0x10       NOISE_THRESHOLD     RW      0x10     7:0, unsigned
0x11       NOISY_COUNT         RW      0x08     7:0
0x12-0x13  HOP_MARGIN          RW      0x0100   15:0
0x14-0x15  TRACK_DISTANCE      RW      0x0030   15:0, in 1/16 of a node
0x16       Z_SHIFT             RW      0x04     3:0
0x17       RESCAN_LIMIT        RW      0x02     1:0
0x18       BIST_CTRL           W1P     0x00     0 start
0x19       BIST_STATUS         RO/W1C  0x00     0 done (RO, cleared by start), 1 busy (RO), 2 refused (W1C),
                                                3 any macro failed (RO)
0x1A-0x1B  BIST_FAIL           RO      0x0000   11:0, one bit per macro (section 6.2)
0x1C-0x1D  FRAME_REJECT        RO      0x0000   9:0, groups finally rejected in the last frame
0x1E-0x1F  DOZE_NODE           RO      0x0000   10:0, node of the last doze touch
0x20-0x33  FREQ_INC[0..9]      RW      table    15:0 each, phase increment per sample (section 6.3)
0x40       REPORT_COUNT        RO      0x00     4:0, reports in the FIFO
0x41-0x46  REPORT_DATA         RO      0x00     a read of 0x41 pops the oldest report into bytes 0x41 to
                                                0x46; with the FIFO empty, all six bytes read 0 and nothing
                                                is popped
0x48-0x4B  PERF_SAMPLES        RO      0        samples retired by the lanes; a read of 0x48 copies every
                                                PERF register into the values read at 0x48 to 0x5B; each
                                                sample is counted one cycle late, so a copy leaves out a
                                                sample retired in the cycle before the fetch of 0x48
0x4C-0x4F  PERF_WORK_CYCLES    RO      0        clk cycles with a sample waiting for or inside the lanes,
                                                outside readout; each cycle is counted one cycle late, so a
                                                copy leaves out the cycle before the fetch of 0x48
0x50-0x51  PERF_IMAGE_LAST     RO      0        clk cycles of the last image engine run
0x52-0x53  PERF_IMAGE_MAX      RO      0        largest PERF_IMAGE_LAST since perf_clear
0x54-0x55  PERF_FRAMES         RO      0        complete frames
0x56-0x57  PERF_RESCANS        RO      0        slots scanned again
0x58-0x59  PERF_HOPS           RO      0        frequency hops
0x5A-0x5B  PERF_DROPPED        RO      0        samples dropped by overflow or framing errors
=========  ==================  ======  =======  ===============================================================

STATUS bit 0 is 0 only while CTRL.mode is 0 or 3 and no frame, slot, readout, baseline or carry pass or image
run is in progress. Bit 2 is 1 while a group waits for the accepted slot that seeds it, or for its carry, or the
noise averages wait for a valid listen slot, so it stays 1 through doze frames until a scan frame's listen
slot.

The performance counters wrap, keep their values through a core reset and are cleared only by
CTRL.perf_clear, which also clears PERF_IMAGE_MAX. A core reset clears the report FIFO and the REPORT_DATA
bytes. FREQ_INC reads return the shadow table. DOZE_GROUP reads back the four bits as written.
FREQ_INC entries beyond 2 x NUM_LANES read 0 and ignore writes. Writes to FREQ_INC go to a shadow table,
which is copied to the working table when a frame starts, so a write during a slot affects only later
frames. SLOT_SETS is read when a slot is issued, so a write during a slot affects only later slots. DRV_FREQ written above
2 x NUM_LANES - 1 stores 2 x NUM_LANES - 1.

6.2 Macro numbering
-------------------

BIST_FAIL bits 0 to 3 are the I macros of lanes 0 to 3, bits 4 to 7 the Q macros, bit 8 the noise macro,
bit 9 the baseline macro and bits 10 and 11 the two delta frames (at NUM_LANES = 4; in general I macros
first, then Q, then the four single-port macros).

6.3 Reference phase
-------------------

A sample of set s of the slot (s = 0 to N - 1) on link channel j has sample index k = 36 s + j, and frequency
f has the reference phase p = (k x FREQ_INC[f]) mod 65536. The reference values are cos = S(p + 16384) and
sin = S(p), with the quarter-wave table T[i] = floor(2047 sin((2 i + 1) pi / 1024) + 0.5) for i = 0 to 255:
with q = p bits 15:14 and a = p bits 13:6, S(p) is T[a], T[255 - a], -T[a], -T[255 - a] for q = 0, 1, 2, 3.
Each lane accumulates I = sum of sample x cos and Q = sum of sample x sin for its two frequencies. The reset
table is given in the following table. It spreads the per-set phase steps (36 x FREQ_INC mod 65536) evenly,
at 4096 (2 f + 1) for f = 0 to 7, so that the frequencies separate over a slot of a few sets.

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
f       0      1      2      3      4      5      6      7      8      9
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
reset   9216   11264  13312  15360  1024   3072   5120   7168   12800  3584
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

6.4 Performance figures
-----------------------

The lanes' throughput is 115.2 x PERF_SAMPLES / PERF_WORK_CYCLES million samples a second, which is 57.6 when
the lanes retire one sample every two cycles whenever one is waiting.
