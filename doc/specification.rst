.. ============================================================================
.. specification.rst : Firefinch-TSC design specification
.. ============================================================================

===============================
Firefinch-TSC specification
===============================

Firefinch-TSC is a touch controller for a 12-inch in-cell automotive display, built as one flat chip in IHP
SG13G2 with the kit's standard cells, I/O cells and SRAM macros. Four TDDI source drivers stream sense samples
over four source-synchronous links. The chip correlates every sample at 2 x NUM_LANES frequencies, keeps a
noise spectrum for each channel, chooses the drive frequency, builds a delta image of the 48 x 30 electrode
matrix and reports up to ten tracked touches to the host over SPI. What is seen at the pins and registers is
given in the interface specification. This document describes the implementation.

1. Parameters
=============

The design has one sizing parameter, NUM_LANES (3 to 5, 4 in this chip). The derived sizes are given in the
following table.

===================  ===================  ================================================
Name                 Value at 4 lanes     Derivation
===================  ===================  ================================================
NUM_FREQ             8                    2 x NUM_LANES
macros               12                   2 x NUM_LANES + 4
noise field width    8 bits               min(8, floor(64 / NUM_FREQ))
sample rate          57.6 MS/s            115.2 MHz / 2, one sample per two cycles
===================  ===================  ================================================

2. Units and data flow
======================

2.1 Units
---------

The module hierarchy is given in the following table. Each module is one file in rtl/. Instances below u_core
are named by their path inside tsc_core.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Instance
     - Module
     - Function
   * - (top)
     - firefinch
     - pad ring and tsc_core
   * - u_core
     - tsc_core
     - clock gates, resets, unit wiring
   * - g_link[i].u_link
     - tsc_link_rx
     - nibble capture, framing, set tags, FIFO, back end, clock monitor
   * - g_link[i].u_link.u_fifo
     - tsc_fifo_async
     - 32-entry asynchronous FIFO with Gray pointers
   * - u_drive
     - tsc_drvctl
     - driver control outputs and slot descriptor crossing (afe_clk0)
   * - u_merge
     - tsc_merge
     - round robin over the four links, one sample every two cycles
   * - g_lane[l].u_lane
     - tsc_lane
     - complex multiply-accumulate, readout, squarer and log2
   * - g_lane[l].u_lane.u_nco
     - tsc_nco
     - reference phases and quarter-wave sine and cosine
   * - g_lane[l].u_lane.u_log
     - tsc_logpower
     - normalized squarer and log2 of the readout
   * - u_noise
     - tsc_noise
     - log-power averages, noisy-slot judgement, frequency choice
   * - u_sched
     - tsc_sched
     - frames, slots, rescans, readout and pass control, clock enables
   * - u_base
     - tsc_base
     - raw values, deltas, baseline passes, seeding, doze touch
   * - u_image
     - tsc_image
     - delta frames, 3x3 peaks, centroids, reports
   * - u_image.u_track
     - tsc_track
     - ten-touch tracking and report list
   * - u_image.u_divide
     - tsc_divider
     - centroid division
   * - u_spi
     - tsc_spi
     - SPI mode 0 shift register and request port
   * - u_regs
     - tsc_regs
     - register file, report FIFO, interrupt, performance counters
   * - u_mbist
     - tsc_mbist
     - March C- over all macros
   * - (wrappers)
     - tsc_sram_2p512x32, tsc_sram_1p512x64, tsc_clkgate, tsc_clkmux, tsc_sync, tsc_rstsync
     - SRAM macros, clock gates, test clock muxes, synchronizers

2.2 Sample path
---------------

Each link receiver captures nibbles on afe_clk{i}, assembles samples, checks the strobe, tags each set
(interface specification, section 3.2) and writes the samples of sets inside a slot into its FIFO. Samples
outside slots are not written, so the FIFOs and everything behind them are quiet between slots. The clk side
of each receiver (the back end) counts channels and sets, keeps the samples of the slot being collected, holds
the samples of the next slot until the readout has ended, and drops everything else.

The merger takes one sample from the back ends every two cycles, round robin, and broadcasts it to the lanes
with its channel (0 to 143), its sample index k = 36 s + j and a first-set flag. Each lane forms the reference
phases for its two frequencies, multiplies the sample by cosine and sine, and accumulates into its I and Q
macros at word {frequency bit, channel}: frequency bit 0 in the first cycle, bit 1 in the second. A set with
index 0 writes the product without reading, so no clearing pass is needed.

2.3 Readout
-----------

At the end of a slot every enabled lane reads its 288 words, one a cycle from port A of both macros, in the
order (channel 0, bit 0), (channel 0, bit 1), (channel 1, bit 0) and so on. Every lane starts in the same
cycle and has the same latency, so that the noise estimator sees the 2 x NUM_LANES log powers of a channel in
two consecutive cycles. Each lane's readout pipeline computes the log power (interface specification, section
4.4) and the raw value (section 4.5) of every word. The noise estimator reads and writes its macro once per
channel. The baseline tracker takes the raw values of the drive frequency's lane.

The scheduler launches the readout once the slot's sets are complete and the lanes have been quiet for three
cycles, and holds the merger from the launch to the end of the readout. A link 0 reset drops the collected
slot until the readout has been launched, in the launch cycle too, and then nothing of the readout starts. A
readout already launched runs to its end.

2.4 Passes after a slot
-----------------------

When the scheduler has judged a slot it orders one pass over the group's 36 words. An accepted slot updates
the baselines from the delta frame (seeded links wrote theirs during readout), a finally rejected slot clears
the rejected words of the delta frame, and a slot that will be scanned again needs no pass. A carry slot after
a hop holds raw values in the delta frame and has no accept pass. Once its frame is complete, the carry pass
visits the 36 word columns in turn. For each column it reads every carried group's raw word, previous delta
and baseline, sums raw and baseline per channel, takes each sum's leading one to find the exponent of the
channel's scale and divides for its ten-bit mantissa, and then reads
each carried group's word and previous delta again and writes the word (80 cycles a column, 2,880 in all). The first pass after a hop
keeps the 144 scales in the spare baseline words 360 to 395, and a later pass for the same hop reads them
there instead of dividing.

3. Unit interfaces
==================

3.1 Conventions
---------------

Every unit has an active-low asynchronous reset, which its tsc_rstsync releases synchronously. A pulse is high
for one cycle. Buses that carry one value per lane are packed arrays, lane 0 in the low bits.

3.2 Merger to lanes
-------------------

The merger drives the broadcast sample bus in the following table. A sample is valid for one cycle, at most
every second cycle.

===============  =====  ===================================================
Signal           Width  Meaning
===============  =====  ===================================================
sample_valid     1      a sample for the lanes (pulse)
sample_data      16     sample, two's complement
sample_channel   8      channel 0 to 143
sample_index     10     k = 36 s + j
sample_first     1      s = 0: write the product without reading
===============  =====  ===================================================

3.3 Scheduler and links
-----------------------

The scheduler and the link back ends share the signals in the following table (all in the clk domain).

==================  =====  ===========  ===================================================================
Signal              Width  Direction    Meaning
==================  =====  ===========  ===================================================================
collect_sequence    2      sched>link   sequence number of the slot being collected
collect_sets        5      sched>link   N of that slot
collect_open        1      sched>link   a slot is being collected (its samples pass to the merger)
slot_advance        1      sched>link   readout of the collected slot is over: clear done and bad, and
                                        collect collect_sequence + 1 (pulse)
slot_timeout        1      sched>link   end the slot now: a link not done becomes done and bad (pulse)
link_enable         4      regs>link    enabled links; a disabled link is always done, never bad
link_done           4      link>sched   the link has finished the collected slot
link_bad            4      link>sched   the slot is invalid for the link (valid while done)
link_busy           4      link>sched   the receiver is inside a set of a slot or its FIFO holds entries
merge_hold          1      sched>merge  issue no sample (readout running or about to start)
merge_idle          1      merge>sched  no sample waiting inside the merger
==================  =====  ===========  ===================================================================

3.4 Scheduler and driver control
--------------------------------

The scheduler hands one slot descriptor at a time to the driver control. The descriptor crosses into afe_clk0
by a request and acknowledge pair inside tsc_drvctl. The descriptor signals are given in the following table.

====================  =====  =============  ==============================================================
Signal                Width  Direction      Meaning
====================  =====  =============  ==============================================================
descriptor_valid      1      sched>drive    a descriptor is offered; held until accepted
descriptor_group      4      sched>drive    drv_grp of the slot (15 listen)
descriptor_frequency  4      sched>drive    drv_freq of the slot
descriptor_sets       5      sched>drive    N
descriptor_sequence   2      sched>drive    sequence number, written into the set tags
descriptor_accept     1      drive>sched    the descriptor was taken (pulse, clk)
slot_started          1      drive>sched    drv_slot rose for the oldest accepted descriptor (pulse, clk)
mid_set               1      link0>drive    middle of a link 0 set (afe_clk0 pulse)
slot_tag              3      drive>links    {running, sequence}, afe_clk0; each link synchronizes it
====================  =====  =============  ==============================================================

The driver control applies a descriptor at once if drv_slot is low (drv_grp and drv_freq change, drv_slot
stays low) and raises drv_slot at the next mid_set. If a slot is running, it keeps the descriptor and applies
it at the slot's end (the N-th mid_set) without a gap, as section 4.1 of the interface specification
describes. It accepts at most one waiting descriptor.

3.5 Lanes
---------

Each lane has the inputs and outputs in the following table besides the sample bus.

==================  =====  ==========  ===============================================================
Signal              Width  Direction   Meaning
==================  =====  ==========  ===============================================================
increment0, 1       16     in          FREQ_INC of the lane's frequencies 2 l and 2 l + 1 (working table)
frequency_enable    2      in          accumulate frequency 2 l (bit 0) and 2 l + 1 (bit 1)
raw_shift           4      in          RAW_SHIFT
readout_start       1      in          start the 288-word readout (pulse, all lanes together)
lane_busy           1      out         a sample is inside the accumulate pipeline
readout_busy        1      out         readout running
readout_valid       1      out         a readout word (288 in consecutive cycles)
readout_channel     8      out         its channel
readout_bit         1      out         its frequency bit
readout_power       8      out         its log power
readout_raw         16     out         its raw value
==================  =====  ==========  ===============================================================

A frequency whose enable is low skips its accumulate operation, so its words keep whatever they held. The
scheduler holds both enables high outside doze and, in a doze frame, only that of the drive frequency. Nothing
reads the skipped words in doze, and the first set of the next slot at that frequency writes them without
reading.

The readout latency, from readout_start to the first readout_valid, is the same in every lane. It is nine
cycles (RTL 5207127), taken by the read, the read capture and the six stages of tsc_logpower (section 5.2).

3.6 Noise estimator
-------------------

The noise estimator has the inputs and outputs in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 58

   * - Signal
     - Width
     - Direction
     - Meaning
   * - readout_*
     - as 3.5
     - in
     - the lanes' readout (valid, channel, bit from lane 0; power of every lane)
   * - noise_start
     - 1
     - in
     - a readout is starting: latch the slot kind below (pulse)
   * - noise_listen
     - 1
     - in
     - the slot is a listen slot
   * - noise_drive
     - 4
     - in
     - the drive frequency
   * - noise_seed
     - 1
     - in
     - write avg = lp (first listen slot after reset or BIST)
   * - noise_update
     - 1
     - in
     - update the averages (valid slot)
   * - noise_links
     - 4
     - in
     - enabled links; other links' channels are left out
   * - noise_shift, noise_threshold, noisy_count, hop_margin
     -
     - in
     - registers of the same names
   * - noise_done
     - 1
     - out
     - the readout's last channel is written and the choice made (pulse)
   * - noise_noisy
     - 1
     - out
     - the slot was noisy (drive slots; valid with noise_done)
   * - noise_hop
     - 1
     - out
     - a hop is chosen (listen slots; valid with noise_done)
   * - noise_frequency
     - 4
     - out
     - the chosen frequency (valid with noise_hop)

3.7 Baseline tracker
--------------------

The baseline tracker has the inputs and outputs in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 58

   * - Signal
     - Width
     - Direction
     - Meaning
   * - readout_*
     - as 3.5
     - in
     - the lanes' readout (raw of every lane)
   * - base_start
     - 1
     - in
     - a drive-slot readout is starting: latch the fields below
   * - base_group
     - 4
     - in
     - group
   * - base_drive
     - 4
     - in
     - drive frequency (selects lane and bit)
   * - base_seed
     - 4
     - in
     - the links whose channels are seeded in this slot
   * - base_carry
     - 1
     - in
     - the slot is a carry slot: write raw values, no accept pass
   * - base_links
     - 4
     - in
     - enabled links; other links' channels get delta 0
   * - base_pass
     - 2
     - in
     - 0 none, 1 accept (baseline update), 2 reject (clear deltas)
   * - base_pass_links
     - 4
     - in
     - for a reject: the links whose words are cleared (all for noise)
   * - base_pass_start
     - 1
     - in
     - start the 36-word pass (pulse)
   * - carry_start
     - 1
     - in
     - start the carry pass (pulse)
   * - carry_links
     - 40
     - in
     - the links carried in each group, group g in bits 4 g + 3 to 4 g
   * - carry_previous
     - 1
     - in
     - the previous frame's deltas are valid (nodes touched there are left out of the sums)
   * - carry_reuse
     - 1
     - in
     - take the scales kept by the hop's first carry pass (latched with carry_start)
   * - base_busy
     - 1
     - out
     - readout or pass running
   * - base_doze
     - 1
     - in
     - the slot is a doze slot (latched with base_start)
   * - base_touch
     - 1
     - out
     - a touched node was seen in a doze readout (pulse)
   * - base_touch_node
     - 11
     - out
     - its node
   * - frame_current
     - 1
     - in
     - delta frame written now (0 or 1); the other is the previous
   * - frame port
     - see 3.8
     - out
     - access to the delta frames
   * - touch_threshold, base_shift
     -
     - in
     - registers

The accept pass takes two cycles a word. Each delta is requested two cycles ahead of its baseline, because
the frame port returns data two cycles later than the baseline macro (section 3.8), and both meet at the
update. Delta word w is requested at step 2 w - 1, and word 0 in the cycle of base_pass_start. The pass runs
steps 0 to 74, 75 cycles in all (RTL 5207127). The reject pass writes one word a cycle and takes 36 cycles. The
drive-slot readout requests its frame words two cycles ahead of the baselines for the same reason.

3.8 Image engine
----------------

The image engine owns the two delta-frame macros. The baseline tracker reaches them through the frame port,
which the scheduler grants only while the image engine is idle. The image engine registers the port's request
beside the two macros and applies it to the selected macro in the next cycle, while it is idle, so that the
wires from the baseline tracker end at a register. A write therefore reaches the macro one cycle after its
request. The image engine's signals are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 57

   * - Signal
     - Width
     - Direction
     - Meaning
   * - frame_enable
     - 1
     - base>image
     - an access request this cycle
   * - frame_write
     - 1
     - base>image
     - write (else read)
   * - frame_select
     - 1
     - base>image
     - macro 0 or 1
   * - frame_address
     - 9
     - base>image
     - word n >> 2
   * - frame_write_data
     - 64
     - base>image
     - four deltas, node n & 3 in bits 16 (n & 3) + 15 : 16 (n & 3)
   * - frame_read_data
     - 64
     - image>base
     - valid in the fourth cycle after the request
   * - image_start
     - 1
     - sched>image
     - scan frame frame_current (pulse)
   * - image_busy
     - 1
     - image>sched
     - running
   * - image_cycles
     - 16
     - image>regs
     - cycles of the last run, valid at image_done
   * - image_done
     - 1
     - image>regs
     - the run is over and its reports are pushed or dropped (pulse)
   * - report_space
     - 5
     - regs>image
     - free report FIFO entries
   * - report_push
     - 1
     - image>regs
     - push report_data (pulse, consecutive cycles for one frame)
   * - report_data
     - 48
     - image>regs
     - report, byte 0 in bits 7:0
   * - report_overflow
     - 1
     - image>regs
     - a frame's reports were dropped (pulse)
   * - tracks_clear
     - 1
     - sched>image
     - forget every track and what the host has seen (pulse)
   * - touch_threshold, track_distance, z_shift
     -
     - in
     - registers

The read data of both macros is captured, and the word of the selected macro is registered once more before
it reaches the baseline arithmetic or the scan pipeline. With the port register, that register makes the
fourth cycle after a frame-port request. The image engine's own scan and scratch accesses do not pass the
port register.

During a run the image engine writes each peak's window sums for the divider into words 0 to 9 of the frame
that is not frame_current. That frame is dead by then: the next frame writes it without reading it, and
takes the scanned frame as its previous one. The scheduler must therefore flip frame_current after every
complete scan frame, and no unit may read the older frame after a run.

3.9 Memory wrappers and BIST
----------------------------

tsc_sram_2p512x32 and tsc_sram_1p512x64 tie A_DLY and B_DLY to 1 and the bit masks to all ones, drive
A_BIST_CLK and B_BIST_CLK from the macro clock, and hold MEN low whenever the port is not accessed. Each
wrapper also holds the BIST compare: the BIST controller broadcasts one bus to every wrapper, and each wrapper
compares its own read data and keeps a sticky fail bit. The BIST bus is given in the following table.

================  =====  ==================================================================
Signal            Width  Meaning
================  =====  ==================================================================
bist_enable       1      macro under BIST (selects the BIST inputs of port A)
bist_write        1      write the background at bist_address
bist_read         1      read bist_address
bist_address      9      word
bist_data         1      background, replicated over the word (0 or 1)
bist_compare      1      compare the read data of two cycles earlier with bist_data
bist_clear        1      clear the fail bit (pulse, at start)
bist_fail         1      out: a compare failed since bist_clear
================  =====  ==================================================================

3.10 Scheduler, registers and clock enables
-------------------------------------------

The scheduler exchanges the signals in the following table with the register file, the BIST controller and
tsc_core. Register fields keep their register names (mode, sync, slot_sets, doze_group, rescan_limit).

=======================  =====  ============  =========================================================
Signal                   Width  Direction     Meaning
=======================  =====  ============  =========================================================
pnl_vsync, pnl_hsync     1      pin>sched     panel sync, synchronized inside the scheduler
frequency_write          1      regs>sched    DRV_FREQ was written (pulse); value on drive_request
drive_request            4      regs>sched    the written drive frequency
drive_frequency          4      sched>regs    the current drive frequency (STATUS, drv_freq of slots)
table_load               1      sched>regs    copy the FREQ_INC shadow into the working table (pulse)
link_reset               4      regs>sched    LINK_CTRL.reset
scheduler_idle           1      sched>regs    mode 0 and no slot, readout, pass or image run
bist_run                 1      regs>sched    BIST running: issue no frame
bist_finished            1      regs>sched    BIST ended (pulse): seed everything, clear tracks
frame_done               1      sched>regs    a frame completed (pulse)
frame_reject             10     sched>regs    groups finally rejected in the last frame
seeding                  1      sched>regs    some group is still to be seeded or carried
rescan_event, hop_event  1      sched>regs    performance counts (pulses)
clock_enable_link        1      sched>core    gate of the link back ends and the merger
clock_enable_lane        L      sched>core    gate of each lane
clock_enable_noise       1      sched>core    gate of the noise estimator
clock_enable_base        1      sched>core    gate of the baseline tracker
clock_enable_image       1      sched>core    gate of the image engine
frequency_enable         2L     sched>lanes   frequencies to accumulate (all outside doze, the drive
                                              frequency in doze)
=======================  =====  ============  =========================================================

The scheduler holds a copy of drive_frequency and of its doze flag for each lane, loaded exactly as its own,
and decodes that lane's clock_enable_lane bit and frequency_enable pair from the copy. No register then
drives every lane across the die.

The link back ends report to the register file, in the clk domain, framing_error and overflow_error (pulses,
one bit per link), clock_stopped (level, one bit per link) and sample_dropped (pulse, one bit per link). The
merger reports perf_sample (a pulse per sample retired) and perf_work (high in each cycle that
PERF_WORK_CYCLES counts). The register file registers perf_work before it counts it, because perf_work is
decoded from merge_hold and the link valid flags in the same cycle.

3.11 SPI port
-------------

tsc_spi samples spi_mosi at every rising spi_sck edge into one flop (mosi_sample) with no logic in front,
because only about 2 ns remain for that path after the 45 ns input budget and the clock uncertainty (run P1,
runs/place-1.rst). The shift register, the command, the address and the byte stage take the bit from
mosi_sample one edge later, so a byte is complete in flops at the first edge of the next byte. The events of a
frame are given in the following table, with the rising spi_sck edges counted from 1 in each frame (RTL
5207127). The frame resets are described in section 4.3.

==================  ==========================================================================================
Rising edge         Event
==================  ==========================================================================================
1                   the frame-active flag rises, and the other frame registers take their start values
9                   the command byte is complete in flops, and a read command fetches its first register
8 k + 8, k >= 1     last edge of the k-th byte after the command. A write frame writes that byte. A read frame
                    loads the data fetched before into the shift register and fetches the next register
==================  ==========================================================================================

The first read data thus has seven spi_sck periods (700 ns at 10 MHz) to return from the clk domain, and every
later byte has eight. A read frame that ends right after its command byte never reaches edge 9 and fetches
nothing, so it takes no PERF copy and copies no report. The last bit of a written byte goes to the clk domain
straight from mosi_sample, which holds it until the next rising edge, at least one spi_sck period later.

4. Clocks, gating and resets
============================

4.1 Clocks and modes
--------------------

The clocks of each timing mode are given in the following table. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps, with 5% OCV on cells and nets in all modes.

=============  ============  ==============  ==========  =================================================
Clock          Source pin    func and doze   shift       Domain
=============  ============  ==============  ==========  =================================================
clk            clk           8.680 ns        50 ns       the core
afe_clk{i}     lnk{i}_clk    34.72 ns        on clk      front end of link i, for i = 0 also drv_*
spi_sck        spi_sck       100 ns          on clk      SPI shift register
=============  ============  ==============  ==========  =================================================

The modes are given in the following table. Each mode has its own SDC file, constraints/firefinch_MODE.sdc.

======  =====================  ==================================================================
Mode    test_mode, scan_en     Constraints
======  =====================  ==================================================================
func    0, 0                   every clock at its functional period, pin budgets of the interface
                               specification (section 1.2)
doze    0, 0                   the same as func, because doze changes only which gates open
shift   1, 1                   clk is the only clock, the test clock muxes put the link and SPI
                               domains on it, scan_in and scan_out have 10 ns budgets, the
                               functional outputs are not timed
======  =====================  ==================================================================

Every crossing between clk, afe_clk{i} and spi_sck passes a synchronizer or a Gray-coded pointer and is
bounded by a maximum delay of one clk period (8.68 ns). Its hold is not checked, because the clocks share no
edge.

4.2 Clock gating
----------------

The clk tree has a root gate and, behind it, one gate per unit (link back ends and merger, noise estimator,
baseline tracker, image engine, delta-frame port and macros, BIST) and one per lane. All are tsc_clkgate
(sg13g2_slgcp_1) with the test enable on scan_en. The always-on branch holds the register file, the SPI request port, the report FIFO and
interrupt, the scheduler, the driver control's clk side, panel sync detection, the reset synchronizers, the
link clock monitors and the synchronizers of link_busy. The scheduler drives the unit and lane enables, each ORed with the BIST run flag, and the
root enable is the OR of all of them.

The gates are given in the following table with the times at which the scheduler opens them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Serves
     - Open while
   * - u_root_gate
     - every gate below
     - any enable below is high
   * - u_link_gate
     - link back ends, merger
     - a slot is collected, waiting, offered or read out, or a link is busy (link_busy, a link with a stopped
       clock left out), so that what a receiver writes after its slot has ended is drained
   * - g_lane_gate[l].u_gate
     - lane l and its two macros
     - the link gate is open, in doze only for the lane of the drive frequency (drive frequency >> 1)
   * - u_noise_gate
     - noise estimator and its macro
     - a readout outside doze and its judgement
   * - u_base_gate
     - baseline tracker and its macro
     - a drive-slot readout, its judgement and its pass, and the carry pass
   * - u_image_gate
     - image engine scan, peak and centroid logic, tracking
     - the image engine runs, and for the tracks_clear pulse after BIST
   * - u_frame_gate
     - frame port, both delta-frame macros and their read capture
     - the image engine runs or the baseline gate is open
   * - u_bist_gate
     - BIST controller
     - BIST runs

The frame gate follows the baseline gate as well as the image run, because the baseline tracker reaches the
delta-frame macros through the frame port. The rest of the image engine stays stopped during baseline passes.
Its delay lines and window sums then keep what the last run left in them, and a run masks those values at its
start as it masks words that it does not read. Each enable stays high for eight cycles after its last use, so
that a pulse leaving a gated unit has ended before its clock stops.

Behind these, registers that load only on a write or an event have gates of their own, given in the following
table. Each enable covers every load of the registers behind the gate, which keep their own load conditions,
so a gate only removes clock edges on which nothing would change. Each enable is a register or logic of
registers clocked from the gate's own clock or from a gate of it, and the gate's latch holds it through the high
phase, so a change after the edge cannot glitch the gated clock. Every such gate is also open while its reset is asserted, so
that its registers take their reset on a clock edge as well.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Gate
     - Serves
     - Open while
   * - u_regs.u_access_gate
     - configuration registers, FREQ_INC shadow, report hold, PERF snapshot, read data
     - a register access (access_valid)
   * - u_regs.u_table_gate
     - FREQ_INC working table
     - table_load
   * - u_regs.u_report_gate
     - report FIFO entries
     - a push into the report FIFO
   * - u_regs.u_perf_gate
     - low bytes of PERF_SAMPLES and PERF_WORK_CYCLES
     - perf_sample or perf_work (as registered), or a PERF clear
   * - u_regs.u_perf_high_gate
     - upper 24 bits of PERF_SAMPLES and PERF_WORK_CYCLES
     - a count that carries out of its low byte, or a PERF clear
   * - u_regs.u_perf_event_gate
     - frame, rescan, hop, drop and image-cycle counters
     - frame_done, rescan_event, hop_event, a dropped sample, image_done, or a PERF clear
   * - u_regs.u_flag_gate
     - LINK_ERR and LINK_CLOCK flags, IRQ_STATUS flags, report FIFO pointers and count, the core reset count
     - a register access, a link error, a change of a link's stopped flag, an interrupt event, a report push,
       or the core reset pulse
   * - u_regs.u_status_gate
     - DOZE_NODE and BIST_FAIL
     - base_touch or bist_done
   * - u_sched.u_event_gate
     - descriptor and readout fields, pending, rejected and attempted groups, frame_reject
     - a slot is issued, a readout launched, a slot decided, or a frame begins or completes
   * - u_sched.u_slot_gate
     - the collected and next slot, apart from their timers
     - a slot is issued, started, advanced or timed out, or a link is in reset
   * - u_sched.u_timer_gate
     - collect_timer and next_timer
     - the collected or next slot has started, or a slot is issued or advanced
   * - g_link[i].u_link.u_front_gate
     - nibble shift, sample word, and the FIFO entry gates below (afe_clk{i})
     - the synchronised slot tag, the latched set tag or the sample's tag marks a slot, or an error waits for
       its FIFO entry
   * - g_link[i].u_link.u_fifo.g_entry[e].u_gate
     - FIFO entry e (behind u_front_gate)
     - a write into entry e
   * - g_link[i].u_link.u_forward_gate
     - channel, set and index counts, sample fields towards the merger
     - a sample is forwarded or the slot advances
   * - u_capture_gate, u_stage1_gate to u_stage4_gate, u_write_gate, u_retire_gate in g_lane[l].u_lane
     - the sample capture and each accumulate stage
     - a sample or an operation enters the stage
   * - u_read_gate, u_log_gate in g_lane[l].u_lane
     - the read capture, tsc_logpower
     - the cycle after a read, readout busy
   * - u_image.u_peak_gate
     - peak list
     - a peak entry or a centroid fraction is written
   * - u_image.u_track.u_position_gate
     - track positions
     - a track position is loaded
   * - u_capture_gate in each memory wrapper
     - BIST read capture
     - the cycle after a BIST read

Every unit leaf is two gates deep (root, then unit or lane), and a register-level gate adds one level to the
leaves behind it. The register file and scheduler gates sit on the always-on branch and are one level deep.
The clock tree balances the branches, because the scheduler and the register file exchange single-cycle
signals with every gated unit.

The tree builder balances each gate's branch on its own, so a leaf arrives later the more gates stand above
it. flow/cts.tcl therefore shapes the clk tree in three steps after the tree builder has run. Each gate that
is fed from another gate is taken off the parent's tree and fed by a trunk of its own (sg13g2_buf_8 every
400 um along the shorter side first), because the clustered tree reached the unit and lane gates 1.6 to
2.7 ns after the root gate's output in run R5. Each gate output that drives more than one load is buffered
with an sg13g2_buf_16 beside the gate, because sg13g2_slgcp_1 took up to 1.4 ns to drive its trunks and
tree. A gate that drives both gates and registers of its own gives those registers a further sg13g2_buf_16 at
their centre, so that they can be delayed apart from the gates below. The macros' clock buffers stay on the
gate's net and not on that buffer, because a chain that delays the gate's own registers would delay the macros
with them while the registers that face the macros, behind the stage gates, keep their time: in run R15 such
chains left lanes 1 and 2's macros 0.38 to 0.47 ns of lead. A macro whose lead at the tree stage is over
0.85 ns takes one sg13g2_buf_1 (about 0.1 ns) ahead of its clock buffer a round until it is not.

Register leaves that the tree builder left more than 250 um from their buffer are grouped within 150 um, and
each group is given an sg13g2_buf_8 of its own, fed from the same net as that buffer. Such leaves of lane 0
saw 0.54 ns of clock slew at the slow corner, and a buffer one level lower made them 0.22 to 0.35 ns later
than their near siblings. Clock buffers over the fanout limit of 8 are then cloned in place.

The leaves are balanced in two passes at the slow corner. Within each gate group of clk and over each link
clock, every branch or set of register pins that ends more than 0.16 ns (0.30 ns for a link clock) before the
group's latest leaf takes a chain of delay cells to the middle of that window. The clk window is 0.16 ns and not
0.35 ns, the group target, because the routed extraction moved a branch of lane 3's log gate group 0.16 ns away
from the others (trial C13). The link FIFOs' entry gates
need this, because their memory registers are spread over about 400 um and came up to 1.4 ns after the
link's ungated registers. The leaves are then grouped by the gate nearest above them, and the latest group's
mean arrival is the target. Every branch whose groups are all early by more than 0.08 ns takes a chain of
delay cells ahead of its gate's clock pin (or at the root of the always-on register tree, or ahead of a
gate's own-register buffer) that stays short of the target. A delayed gate's enable gains the same time, which
the scheduler's slot and timer gates and the register file's gates need, because their enables come from
always-on registers.

The placer's wire estimates move whole branches of a group by up to 0.19 ns against the routed extraction, in
either direction. The eco_fix stage, on the routed database, therefore reads the leaves' arrivals on the
extraction, and a clk gate group that spreads over 0.30 ns, or a link clock over 0.45 ns, takes the same leaf
balance once, with a window of 0.20 ns (0.30 ns for a link clock); the stage's hold repair follows. The
eco_fix stage's antenna buffers on the link FIFO entries' leaf nets can widen a link clock again, so the
eco_close stage reads the extraction once more and balances a link clock that spreads over 0.44 ns, with a
window of 0.44 ns. That stage also gives the register clock pins of one net that see more than 0.19 ns of slew
at slow a buffer of their own beside them, and repairs hold with a margin of 0.06 ns, then once more on its own
extraction at each endpoint under 0.03 ns at fast.

The finished trees are held to the targets in the following table at the slow corner, with extracted
parasitics and 5% OCV. Insertion delay is the latest arrival of a rising edge at a register or macro clock
pin after the edge at the clock's pad. Skew is the spread of the register clock pins' arrivals, within the
group of one gate (or of the always-on branch) or over all leaves of clk. The macros are left out of the
skew, because they lead by design. The macro clock lead is the mean arrival at the registers that launch
into a macro or capture from it less the arrival at the macro's clock pin. tests/clock_tree.py measures
these figures (make clock-tree).

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 24 14 62

   * - Figure
     - Limit
     - Reason
   * - clk insertion delay
     - at most 7.5 ns
     - The clk pad stands on the west edge, about 2 mm from the root gate, which the edge reaches about
       2.6 ns after the pad at the slow corner, and three gate levels with their trunks follow. Under 5% OCV
       the tree below the root gate (at most 4.9 ns) then costs at most 0.49 ns of setup on paths between
       units, which the tree and route stages' setup margins take.
   * - clk skew within a gate group
     - at most 0.35 ns
     - A group's registers exchange short single-cycle paths, on which 0.35 ns at slow is 0.15 ns at fast
       (cells are 2.31 times faster there), the hold margin of the tree and route stages together with the
       50 ps hold uncertainty.
   * - clk skew over all leaves
     - at most 0.8 ns
     - The scheduler and the register file exchange single-cycle signals with every gated unit, and 0.8 ns on
       those paths keeps the clock's whole loss (skew, 0.26 ns uncertainty and 0.49 ns of OCV) near 1.5 ns,
       under a fifth of the period.
   * - skew of each link clock
     - at most 0.5 ns
     - A link clock's 34.72 ns period leaves its setup wide open, and 0.5 ns at slow (about 0.22 ns at fast)
       keeps the hold repair of the front end's flop-to-flop paths to a few delay cells a path.
   * - macro clock lead
     - 0.5 to 1.0 ns
     - The macro read path needs at least 0.5 ns and the macro input hold and setup allow at most 1.0 ns
       (section 6.2).

4.3 Reset tree
--------------

rst_n feeds one tsc_rstsync for each clock domain. The clk data path reset is rst_n combined with the core
reset pulse. Each afe_clk{i} reset is rst_n combined with the core reset pulse and LINK_CTRL.reset[i], and has
one synchronizer in afe_clk{i} for the front end and one in clk for the back end.

spi_cs_n high resets only three parts of tsc_spi asynchronously: the bit counter, the frame-active flag and
spi_miso. Its release thus reaches few loads before the first rising spi_sck edge. The other frame registers
(command, address, byte stage, output shift register) take their start values at the first rising edge of a
frame, while the frame-active flag is still low. mosi_sample, the input shift register and the request port
are reset by rst_n alone, which the host releases while the SPI clock is still. In test mode every tsc_rstsync
output and the spi_cs_n reset are held inactive.

5. Pipeline and cycle budgets
=============================

Figures marked RTL in this section are counted cycle by cycle in the RTL of commit 5207127. The others are
planned budgets. The bench measures the three limited figures at the pads and through the performance counters
(FIGURE lines demod_msps, hop_cycles and image_cycles). Its figures below come from the bench at the same RTL,
with every bench run passing.

5.1 Sample timing
-----------------

A link carries one nibble per lnk{i}_clk cycle, and a link clock cycle lasts four clk cycles. The sample
stream in clk cycles is given in the following table.

=============================  ==============================  ==================
Quantity                       Derivation                      clk cycles
=============================  ==============================  ==================
one sample on one link         4 nibbles x 4 cycles            16
one sample set on one link     36 samples x 16                 576
one slot                       N x 576, N = 2 to 16            1,152 to 9,216
one sample from four links     16 / 4                          4
one sample in the lanes        two frequencies in turn         2
=============================  ==============================  ==================

The lanes therefore retire samples at twice the rate at which the four links deliver them. The spare half of
the lane capacity drains the backlog that builds up in the link FIFOs during a readout.

5.2 Readout
-----------

At the end of a slot each lane reads 288 words (144 channels at two frequency bits), one word a cycle. The
noise macro has one port, and it is read and written once per channel. Those are two accesses for the two
words of a channel, and the noise estimator keeps pace with the readout at one channel per two cycles. The
readout events, counted from readout_start (RTL), are given in the following table.

=================================================================  =======
Event                                                              Cycle
=================================================================  =======
last sample of the slot enters the lanes (sample_valid)            -11
readout_start (registered in the scheduler)                        0
first read on port A of the accumulator macros                     1
first readout_valid (read capture and six tsc_logpower stages)     9
last readout_valid                                                 296
slot_advance, which releases the next slot's samples               299
last noise word written                                            299
first sample of the next slot enters the lanes                     302
noise_done with the frequency choice                               303
=================================================================  =======

The six tsc_logpower stages are the magnitudes, the normalizing shift, the normalization with the magnitude
estimate, the squares with the raw value, the sum of squares and the log2.

5.3 Slot balance
----------------

Back-to-back slots require the lanes to retire a slot's samples and read it out within the slot's own length.
The settling of the last accumulate write, the readout up to slot_advance and the restart of the back ends
hold samples off the lanes for 313 cycles between the last sample of one slot and the first of the next
(section 5.2, RTL). That is 311 cycles more than the normal spacing of two. The balance per slot is given in
the following table.

=====  ===========  ===================================  ==========
N      Slot         Lane cycles, 2 x 144 N + 311         Spare
=====  ===========  ===================================  ==========
1      576          599                                  -23
2      1,152        887                                  265
16     9,216        4,919                                4,297
=====  ===========  ===================================  ==========

Back to back, one-set slots would fall 23 cycles further behind with each slot. SLOT_SETS therefore starts at
2. At N = 2 the lanes are busy for 77% of the slot.

5.4 Link FIFO depth
-------------------

The samples of the next slot wait in the link FIFO from the end of a slot until slot_advance. For the latest
link that wait is 323 to 331 cycles from the capture of its last nibble (steps 1 and 2 of the hop budget in
section 5.6, and 300 cycles to the first read after slot_advance, RTL). A sample is written two link clock
cycles (8 clk cycles) after the capture of its last nibble, and one arrives every 16 cycles, so the backlog
reaches 19 to 20 entries. The FIFO holds 32, which leaves 12 entries (192 cycles) for a link whose sets start
ahead of the latest link's. Back-to-back slots therefore need the set starts of all four links within one
window of 48 nibbles, a tighter bound than the set tags need (interface specification, section 3.2). A full
FIFO drops the sample and makes the slot invalid for the link.

After slot_advance the merger serves each of the four links every eight cycles, while each link adds a sample
every 16. Each backlog thus falls by one entry per 16 cycles and is gone about 320 cycles later, within the
spare time of section 5.3.

5.5 Data widths
---------------

The widths of the data path follow from the sample and reference ranges, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Quantity
     - Range
     - Width
   * - sample
     - -32768 to 32767
     - 16 bits signed
   * - reference value
     - -2047 to 2047 (quarter-wave table T)
     - 12 bits signed
   * - product
     - at most 32768 x 2047 = 67,076,096 in magnitude, below 2^26
     - 27 bits signed, formed in 28
   * - accumulator
     - one product per set and word and at most 16 sets, at most 1,073,217,536 in magnitude, below 2^30
     - 32 bits signed, one bit spare
   * - normalized I and Q
     - below 2^12
     - 12 bits
   * - P
     - below 2 x 2^24
     - 25 bits
   * - log power lp
     - 4 e + f + 8 s is at most 4 x 24 + 3 + 8 x 18 = 243, below the clamp at 255
     - 8 bits
   * - noise average
     - field width of section 1
     - 8 bits (6 at five lanes)
   * - frequency sum
     - at most 144 x 255 = 36,720
     - 16 bits
   * - mag before RAW_SHIFT
     - at most 1.5 x 2^30
     - 31 bits
   * - raw value, baseline
     - saturated to 0 to 65535
     - 16 bits
   * - delta
     - saturated to 16 bits signed
     - 16 bits signed
   * - centroid weight W
     - at most 9 x 32767 = 294,903
     - 19 bits
   * - centroid fraction
     - abs(Dx) < W because the centre weight is positive, and 16 abs(Dx) / W < 16
     - 4 bits and sign

A bound taken from the 28-bit product width alone (2^27 x 16 = 2^31) would just overflow a 32-bit signed
accumulator. The 32-bit width rests on the reference magnitude being at most 2047.

5.6 Hop latency
---------------

The hop latency runs from the last nibble of the listen slot at the link pads to the new drv_freq at its
pads. The RTL count starts at the lnk{i}_clk edge that captures that nibble. The nibble is at its pad up to
19.72 ns (2.3 cycles) before that edge, because it is valid from 15 ns after the previous edge. The budget is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 58 12 24

   * - Step
     - Path
     - Planned
     - RTL
   * - 1
     - nibble capture, sample assembly, FIFO write, Gray pointer synchronizer and empty flag (two link clock
       cycles, then three clk edges)
     - 10
     - 10 to 12
   * - 2
     - back end, merger wait behind the other links' last samples (up to six cycles), lane pipeline, three
       quiet cycles before readout_start
     - 15
     - 13 to 19
   * - 3
     - readout of 288 words, squarer, log2, noise update and noisy count (section 5.2)
     - 300
     - 300
   * - 4
     - minimum tree, hop test and the scheduler's decision
     - 4
     - 4
   * - 5
     - descriptor offer, request toggle, three afe_clk0 edges into the output register, output pad
     - 16
     - 11 to 15
   * -
     - total (limit 384 clk cycles)
     - 345
     - 338 to 350

With the 2.3 cycles ahead of the capture edge the RTL stays below 353 cycles, 31 cycles inside the limit. The
bench measures 341 cycles (hop_cycles of its hop, rescan and workload runs).

The count assumes that the first drive slot is offered as soon as the hop is chosen, which holds with
CTRL.sync = 1 as well, because the first drive slot follows the listen slot's choice at once without waiting for
pnl_hsync (interface specification, section 4.2).

5.7 Image engine
----------------

The image engine reads three 64-bit words (rows y - 1, y + 1 and y, four nodes each) for each group of four
nodes. Its cycles per frame (RTL, worst case) are given in the following table.

=================================  ===========  ================================================================
Step                               Cycles       Derivation
=================================  ===========  ================================================================
scan reads                         1,080        360 groups x 3 words
flush group                        3            one group of three cycles without reads
pipeline drain                     4            issue, capture, consume and collect stages
centroid divisions after the scan  100 at most  5 cycles per axis, two axes for each of ten peaks, overlapping
                                                the scan
track matching                     120 at most  ten active tracks, each with ten pair distances, a drain cycle and
                                                a decision
track creation                     11           one cycle per peak and one more
report check and pushes            11 at most   one check, one push per reported track
start and finish                   2
total                              1,331        limit 1,600
=================================  ===========  ================================================================

The plan allowed about 1,250 cycles. The RTL needs at most 1,331, which leaves 269 cycles. The bench's
workload run measures 1,130 cycles (image_cycles).

6. Memories
===========

6.1 Macro use
-------------

The twelve macros and their use are given in the following table. Instances are inside u_core, and each macro
is u_macro inside its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 20 14 13 23 12 18

   * - Wrapper instance
     - Macro
     - Words used
     - Word layout
     - Ports used
     - Enabled
   * - g_lane[l].u_lane.u_inphase (four)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 288, at 0 to 143 and 256 to 399
     - I accumulator of word {frequency bit, channel}, 32 bits signed
     - A reads, B writes, A for BIST
     - A for an accumulate read (sets after the first) and each readout word, B for each accumulate write,
       in doze only at the drive frequency
   * - g_lane[l].u_lane.u_quadrature (four)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 288, as above
     - Q accumulator, as above
     - as above
     - as above
   * - u_noise.u_averages
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 144, at the channel
     - 2 x NUM_LANES averages, frequency f in bits W f + W - 1 to W f for field width W
     - A
     - one read and, in a valid slot, one write per channel during a readout
   * - u_base.u_baselines
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 396: 36 g to 36 g + 35 for group g, 360 to 395 for the kept carry scales
     - four baselines, node n in word n >> 2, bits 16 (n & 3) + 15 to 16 (n & 3); a scale word holds
       channel q's e + 8 in bits 16 q + 14 to 16 q + 10 and its m in bits 16 q + 9 to 16 q
     - A
     - reads in a drive-slot readout (writes too when seeding), in the 36-word pass and in the carry pass
   * - u_image.g_frame[m].u_frame (two)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 360, as the baselines
     - four deltas, 16 bits signed, laid out as the baselines
     - A
     - frame-port accesses of the baseline tracker and the image engine's scan reads

6.2 Macro timing
----------------

A macro read takes 6.6 ns from the clock pin at the slow corner. The address, data and enable inputs need up
to 1.05 ns of hold at the slow corner and 0.18 ns at the fast corner. Each macro's clock pins therefore take
the unit's gated clock ahead of its register leaves, so that they arrive 0.5 to 1.0 ns before the registers
that face the macro. Every read port feeds a register directly, and the rest of the input hold is fixed by
buffering. The resulting slow-corner budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Budget
     - Left
   * - read, macro clock to capture register
     - 8.68 period - 0.26 uncertainty + 0.5 lead - 6.6 x 1.05 derate
     - 1.99 ns for wire and setup
   * - macro input hold
     - 1.05 hold - 0.5 lead
     - at most 0.55 ns to buffer
   * - macro input setup
     - 8.68 period - 0.26 uncertainty - 1.0 lead
     - 7.42 ns for the launch path

Each bound is taken at the lead that hurts it, and the whole 0.5 to 1.0 ns range is safe. The Liberty tables
reach 1.38 ns of hold on the address at their largest input slew, and sign-off checks hold at both corners
with the slews of the routed design.

6.3 Enables
-----------

The wrappers hold MEN low whenever a port is not accessed (section 3.9), also in cycles in which the unit's
clock runs. An idle macro then draws only its clock-pin power and leakage, and its unit gate stops the clock
pins as well. The BIST inputs take over port A only while bist_enable is high. Port B of the accumulator
macros only writes, and its read data are left open.

7. Floorplan
============

7.1 Die, pad ring and core
--------------------------

The pad cells' inner edge lies 320 um inside the die edge (70 um seal ring offset, 70 um bond pad, 180 um pad
cell). The core ring needs 50 um more, and the core starts 370 um inside the die on each side. The ring takes
40 um of those 50 um (5 um offset, two 15 um rings and 5 um between them). The outline that the RTL with the
clock gates of section 4.2 gives is given in the following table. It is the candidate for RTL freeze.

==========  ===================  ==============  ======================================================
Outline     Width                Height          Derivation
==========  ===================  ==============  ======================================================
core        3,866.40 um          1,451.52 um     the 1,450 um of rows in section 7.3, rounded up to 384
                                                 rows of 3.78 um, and 53% utilization (section 7.5)
die         4,607 um             2,192 um        core + 2 x 370 um, rounded up to 1 um
==========  ===================  ==============  ======================================================

The height is fixed by the rows. The width follows the synthesis and is final only at RTL freeze (section
7.5). The die area is 10,098,544 um2.

7.2 Pad order
-------------

The 66 pads are placed as given in the following table. South is the long edge, and the link pads keep the
previous part's order there, because the flex is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 50 8 28

   * - Edge
     - Order
     - Pads
     - Placement
   * - south, west to east
     - for links 0, 1, 2 and 3 in turn: lnk{i}_d[0], lnk{i}_d[1], lnk{i}_clk, lnk{i}_d[2], lnk{i}_d[3],
       lnk{i}_frm
     - 24
     - 90 um pitch, each link's six pads centred on its lane column
   * - west, south to north
     - VDD, VSS, drv_slot, drv_grp[0] to drv_grp[3], VSS, VDD, drv_freq[0] to drv_freq[3], clk, rst_n,
       IOVSS, IOVDD
     - 17
     - 88 um pitch from the south corner
   * - north, west to east
     - pnl_vsync, pnl_hsync, test_mode, scan_en, scan_in[0] to scan_in[3], VDD, VSS, scan_out[0] to
       scan_out[3]
     - 14
     - 180 um pitch, the supply pair astride the die's centre line
   * - east, south to north
     - VSS, VDD, spi_sck, spi_cs_n, VDD, VSS, spi_mosi, spi_miso, host_irq, IOVDD, IOVSS
     - 11
     - 120 um pitch from the south corner

The driver pads sit at the south end of the west edge, next to link 0, so that afe_clk0 reaches them in a
short route. A pad is 80 um wide, and the west and east edges are 1,552 um long between the corner cells. The
west edge, the fullest, uses 16 x 88 + 80 = 1,488 um of it. Its supply pads are centred 362, 450, 978 and
1,066 um above the die's south edge, those of the east edge 362, 482, 842 and 962 um, all below the die's
mid-height of 1,096 um. Four of the five core supply pairs therefore feed the lower half of the core, where
the lanes and accumulator macros draw most current.

7.3 Core rows
-------------

The macros' pins all lie on one long edge (Metal2), and the macros block Metal1 to Metal4. The core is
arranged in rows from south to north, as given in the following table. Areas are taken at the core width of
run P1 (3,830.4 um). Densities are those of the global placement in run P1 (runs/place-1.rst), before the clock
tree and timing repair, where the record gives them.

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 35 20 14

   * - Row
     - Height
     - Bottom
     - Content
     - Area for cells
     - Density
   * - link strip
     - 100 um
     - 0 um
     - four link front ends, each under its six pads, merger at the centre
     - 3,830.4 x 60 um under the Q row's halos, 229,800 um2
     - not recorded
   * - Q row
     - 220 um
     - 100 um
     - four 2P macros (Q accumulators of lanes 0 to 3), orientation MX, pins facing north
     -
     -
   * - lane channel
     - 360 um
     - 320 um
     - each lane's logic and reference slice in its 957.6 um column between its two macros
     - 957.6 x 280 um per lane, 268,100 um2
     - about 10,000 cells a lane, 54, 63, 62 and 54% from west to east
   * - I row
     - 220 um
     - 680 um
     - four 2P macros (I accumulators), orientation R0, pins facing south
     -
     -
   * - middle logic
     - 358 um
     - 900 um
     - noise estimator and scheduler (west), baseline tracker and image engine (centre), SPI and
       registers (east), BIST, clk root at the centre
     - 3,830.4 x 278 um, 1,064,900 um2
     - not recorded
   * - north row
     - 192 um
     - 1,258 um
     - noise, baseline, frame 0 and frame 1 macros from the west, orientation R0, pins facing south
     -
     -

The middle logic takes whatever the other rows leave, at least 300 um. The north row is the 1P macro's height
(section 7.4) rounded up to 1 um.

7.4 Macro rows and crossings
----------------------------

The 2P macro is 685.49 x 219.77 um and the 1P macro 784.48 x 191.34 um. Macros keep 40 um halos. Each lane's
two macros are centred in its column, a quarter of the core width (957.6 um at 3,830.4 um). Neighbouring 2P
macros are therefore 957.6 - 685.49 = 272.11 um apart, 192.11 um outside their halos, and the outer ones
136.06 um from the core edge, before the flow snaps them to the 0.48 um site grid.

Metal5 runs horizontally in this kit, so no signal crosses a macro row from north to south over the macros.
The merger's sample bus (36 signals) crosses the Q row, and each lane's 90 signals to and from the middle
logic (readout, increments, BIST bus) cross the I row. They use the gaps between the macros on Metal2 and
Metal4. A 272.11 um gap holds 566 vertical tracks per layer at the 0.48 um pitch, against about 180 signals of
the two lanes beside it.

The four 1P macros of the north row stand flush with the core's sides and share the rest as three equal gaps,
230.83 um each at 3,830.4 um. The row needs a core of at least 4 x 784.48 + 3 x 40 = 3,257.92 um. In a narrower
core the north row splits, and its two east macros (the delta frames) move to the east end of the middle
logic.

The SRAM views give each input pin the antenna ratio of the metal inside the macro (ANTENNAMAXAREACAR, up to
82.4 on an address pin of the 2P macro). The router's antenna check leaves that metal out, and the ECO stages
reroute nets up to the ratio of 200 itself. Each SRAM input whose net is driven by logic rather than a tie
cell therefore gets an antenna diode (sg13g2_antennanp) just outside the halo before global routing, 1,443 in
all (runs R18 to R21). The router may still join such a diode to the pin over a higher metal than the wire
below it, so the eco_fix stage adds each block pin's own ratio to the router's figure and gives a pin within
5% of the ratio an antenna buffer outside the halo that drives it alone (one in run R21). tests/antenna_layers.py
runs the kit's antenna deck on the GDS with each diode counted only from the layer that joins it, which sees
these pins. On run R19's GDS it read three gates over 200, one of them an SRAM address input whose diode the
router joined at Metal5 (runs/route-18.rst, section 4.2); on run R21's it reads none (runs/route-21.rst,
section 4.2).

7.5 Utilization and outline
---------------------------

Utilization is the standard-cell area at synthesis plus the macro area, over the core area. It leaves out the
pads and the cells that later stages add. The core width is set for 53% utilization. Until RTL freeze it
follows each synthesis, and the outline is fixed at RTL freeze from the synthesis of the frozen RTL.

The plan estimated about 32,000 logic cells. The first synthesis (run P1, the flow of commit 3c00d09 on the
RTL of commit fe67e72, runs/place-1.rst) gave 68,967 logic cells, 2.2 times the estimate, and this measured
size replaces it. Nothing was cut or padded to meet the estimate. The outline of section 7.1 comes from the
synthesis of the RTL with the clock gates (run R4, runs/route-4.rst), whose figures are given in the
following table.

=======================================  ==============================================================
Quantity                                 Value
=======================================  ==============================================================
macro area                               8 x 150,650 + 4 x 150,102 = 1,805,611 um2
standard-cell area at synthesis          1,168,715 um2 in 67,926 logic cells and their tie cells
rows                                     ceil(1,450 / 3.78) = 384 rows, 1,451.52 um
core width at 53%                        (1,168,715 + 1,805,611) / 0.53 / 1,451.52 = 3,866.3 um,
                                         rounded up to the 0.48 um site grid: 3,866.40 um
core area                                3,866.40 x 1,451.52 = 5,612,157 um2
die                                      (370.08 + 3,866.40 + 370) x (370.44 + 1,451.52 + 370),
                                         rounded up to 1 um: 4,607 x 2,192 um, 10,098,544 um2
smallest width for one north row         3,257.92 um, below the core width
=======================================  ==============================================================

The core's lower left corner lies on the site grid at (370.08, 370.44) um. The RTL of commit 5207127, before
the clock gates, gave 1,172,141 um2 and a core of 3,870.72 um (runs R2 and R3). Run P1 had a core of
3,830.4 um from its smaller synthesis. After the scan swap, repair_design and timing repair, placement
reports 58% utilization, and the hold buffers and routing repair take it to 60% (run R3).

8. Power
========

8.1 Operating states and targets
--------------------------------

The power targets are shares of full-load power, standard cells and SRAMs together, at the slow corner. They
are measured on the routed netlist with extracted parasitics and the bench's activity, and the full-load, doze
and idle runs use the same panel timing. The states are given in the following table.

=============  ==========================================================================  ===========
State          Activity                                                                    Target
=============  ==========================================================================  ===========
full load      all four links streaming, eight frequencies, back-to-back slots, image      reference
               engine every frame (the bench's workload run)
doze           one drive slot of DOZE_GROUP per frame at the drive frequency, one lane     at most 30%
               gate open with both its macros and accumulating the drive frequency
               alone, no noise estimator and no image run
idle           clk running between frames with the root gate closed                        at most 12%
=============  ==========================================================================  ===========

On the final netlist of run R5 idle is 8.53% and doze 29.39% of 61.5 mW (doc/verification.rst, section 9).
In idle only the always-on registers outside the register-level gates, the
clk tree up to the gates and the link front ends' framing stay clocked, besides leakage. The front ends run on
afe_clk{i} because the drivers keep streaming; their nibble shift, sample word and FIFO entry gates sit behind
u_front_gate, which closes between slots. At 125 C the leakage of the twelve macros and the front ends'
framing count against the idle budget, since neither is gated.

Run R14 kept idle at 10.17% and doze at 28.62% of full load at the slow corner, less than the 2 points below
each limit that a later ECO needs (tests/power_ratio.py's WARN lines). Its breakdown by unit
(doc/results_power.rst) and a breakdown of the synthesized netlist by register with the bench's activity
showed clocks that those states do not need: the 160 performance-counter bits were all clocked on every
counted sample and work cycle, the link and interrupt flags, report FIFO pointers and core reset count of the
register file on every cycle, and the link front ends' sample assembly and FIFO entry gates between slots.
The gates u_perf_high_gate, u_perf_event_gate, u_flag_gate and u_front_gate (section 4.2) remove those clock
edges and no load. On the synthesized netlist, without clock tree or parasitics (an estimate), they take
full load from 33.08 to 32.51 mW, idle from 2.37 to 1.98 mW and doze from 7.58 to 7.04 mW at the slow
corner. On the routed netlist with extracted parasitics, run R21 reads idle at 8.96% and doze at 27.64%
of 50.52 mW at the slow corner (typical 8.88% and 27.61%), 3.04 and 2.36 points below the limits
(runs/route-21.rst; run R16, the first with these gates: 8.99% and 27.66%, runs/route-15.rst).

Full-load power is averaged over one window of the workload run, from the second to the fifth listen slot's
drv_slot, which covers the three frames after the seeding frame. The bench prints the window's ends as the
figures load_start_ns and load_end_ns, and both signoff's power check and tests/power_ratio.py average over
it. signoff counts standard cells, SRAMs and pads at the typical corner (1.20 V, 25 C) on its own extraction.
tests/power_ratio.py leaves the pads out, reads the final netlist with the SPEF of the finished database, and
judges the ratios at the slow corner (1.08 V, 125 C) with the typical corner given beside. In run R5, before
the window was set, signoff averaged the whole 788 us run and gave 52.97 mW, against 61.52 mW of full load at
the typical corner from tests/power_ratio.py.

8.2 Power grid
--------------

The power grid is given in the following table (flow/pdn.tcl). The ring connects to all ten core supply pads.

=================  ============================================================  =======================
Layer              Use                                                           Size
=================  ============================================================  =======================
TopMetal2          core ring, horizontal mesh stripes                            ring 15 um, stripes
                                                                                 6 um at 60 um pitch
TopMetal1          core ring, vertical mesh stripes                              as TopMetal2
Metal5             straps across the macros to their VDD!, VDDARRAY! and VSS!    2 um at 20 um pitch
                   pins on Metal4
Metal1             standard-cell rails along the rows                            0.44 um
Metal2 to Metal5   signals                                                       routing tracks
=================  ============================================================  =======================

8.3 IR drop
-----------

The static drop is allowed 2% per rail at 1.25 times full-load power. The drop scales with the current, so
sign-off applies 2% / 1.25 = 1.6% at full-load power. The chip is signed off flat, and the whole 1.6% belongs
to this level. The ten core pads feed the ring, and four of their pairs lie next to the lane rows, where the
full-load current and the routing congestion meet. The full-load power, and with it the pad currents, come
from the first power run (runs/).

9. Test
=======

9.1 Scan
--------

Scan uses four chains, balanced within one flop and stitched in placement order, on the dedicated pads
scan_in[3:0] and scan_out[3:0]. They shift at 20 MHz (50 ns) on clk. Each chain holds a quarter of the scan
flops, and one load takes the chain length times 50 ns. In run P1 the chains held 2,818 to 2,819 of 11,270
flops, so one load took about 141 us. After the RTL stages of 5207127, run P3 has 11,818 scan flops in chains
of 2,953 to 2,955 shift stages (about 148 us a load), and tests/scan_shift.py shifts a pattern through all
four on that database. The macros are not in the chains.

In test mode (test_mode high) the link and SPI domains run on clk through tsc_clkmux, the clock gates are open
while scan_en is high, and the tsc_rstsync outputs and the SPI resets are held inactive. The first stage of
each synchronizer stays out of the chains, and no chain ends on one. The functional outputs toggle with the
chains' contents during shift and are not timed. A shift simulation through all four chains on the final
netlist checks the chains.

9.2 Memory BIST
---------------

Memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all twelve macros at
once through port A's BIST inputs. Each wrapper compares its own read data against the background and keeps a
sticky fail bit, which appears in BIST_FAIL. A run takes 10 x 512 accesses and two idle cycles after each of
the six elements, 5,132 clk cycles (44.5 us). BIST is started from a register, is refused unless the scheduler
is idle and opens all gates while it runs. The frame after it seeds all groups and the noise averages.
