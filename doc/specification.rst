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
given in interface.rst. This document describes the implementation.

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

The module hierarchy is given in the following table. Each module is one file in rtl/.

==============  ====================  =============================================================
Instance        Module                Function
==============  ====================  =============================================================
(top)           firefinch             pad ring and tsc_core
u_core          tsc_core              clock gates, resets, unit wiring
u_link[i]       tsc_link_rx           nibble capture, framing, set tags, FIFO, back end, clock monitor
u_link[i].u_fifo  tsc_fifo_async      32-entry asynchronous FIFO with Gray pointers
u_drive         tsc_drvctl            driver control outputs and slot descriptor crossing (afe_clk0)
u_merge         tsc_merge             round-robin over the four links, one sample every two cycles
u_lane[l]       tsc_lane              complex multiply-accumulate, readout, squarer and log2
u_lane[l].u_nco tsc_nco               reference phases and quarter-wave sine and cosine
u_lane[l].u_log tsc_logpower          normalized squarer and log2 of the readout
u_noise         tsc_noise             log-power averages, noisy-slot judgement, frequency choice
u_sched         tsc_sched             frames, slots, rescans, readout and pass control, clock enables
u_base          tsc_base              raw values, deltas, baseline passes, seeding, doze touch
u_image         tsc_image             delta frames, 3x3 peaks, centroids, reports
u_image.u_track tsc_track             ten-touch tracking and report list
u_image.u_divide tsc_divider          centroid division
u_spi           tsc_spi               SPI mode 0 shift register and request port
u_regs          tsc_regs              register file, report FIFO, interrupt, performance counters
u_mbist         tsc_mbist             March C- over all macros
(wrappers)      tsc_sram_2p512x32, tsc_sram_1p512x64, tsc_clkgate, tsc_clkmux, tsc_sync, tsc_rstsync
==============  ====================  =============================================================

2.2 Sample path
---------------

Each link receiver captures nibbles on afe_clk{i}, assembles samples, checks the strobe, tags each set (see
interface.rst section 3.2) and writes the samples of sets inside a slot into its FIFO. Samples outside slots
are not written, so the FIFOs and everything behind them are quiet between slots. The clk side of each
receiver (the back end) counts channels and sets, keeps the samples of the slot being collected, holds the
samples of the next slot until the readout has ended, and drops everything else.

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
two consecutive cycles. Each lane's readout pipeline computes the log power (interface.rst section 4.4) and the
raw value (section 4.5) of every word. The noise estimator reads and writes its macro once per channel. The
baseline tracker takes the raw values of the drive frequency's lane.

2.4 Passes after a slot
-----------------------

When the scheduler has judged a slot it orders one pass over the group's 36 words: an accepted slot updates
the baselines from the delta frame (seeding slots wrote theirs during readout), a finally rejected slot
clears the rejected words of the delta frame, and a slot that will be scanned again needs no pass.

3. Unit interfaces
==================

3.1 Conventions
---------------

Every unit has an active-low asynchronous reset, which its tsc_rstsync releases synchronously. A pulse is
high for one cycle. Buses that carry one value per lane are packed arrays, lane 0 in the low bits.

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
merge_hold          1      sched>merge  issue no sample (readout running or about to start)
merge_idle          1      merge>sched  no sample waiting inside the merger
==================  =====  ===================================================================

3.4 Scheduler and driver control
--------------------------------

The scheduler hands one slot descriptor at a time to the driver control. The descriptor crosses into afe_clk0
by a request and acknowledge pair inside tsc_drvctl.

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
stays low) and raises drv_slot at the next mid_set. If a slot is running, it keeps the descriptor and applies it
at the slot's end (the N-th mid_set) without a gap, as interface.rst section 4.1 describes. It accepts at most
one waiting descriptor.

3.5 Lanes
---------

Each lane has the inputs and outputs in the following table besides the sample bus.

==================  =====  ==========  ===============================================================
Signal              Width  Direction   Meaning
==================  =====  ==========  ===============================================================
increment0, 1       16     in          FREQ_INC of the lane's frequencies 2 l and 2 l + 1 (working table)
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

The readout latency, from readout_start to the first readout_valid, is the same in every lane.

3.6 Noise estimator
-------------------

====================  ======  ==========  ==============================================================
Signal                Width   Direction   Meaning
====================  ======  ==========  ==============================================================
readout_*             as 3.5  in          the lanes' readout (valid, channel, bit from lane 0; power of
                                          every lane)
noise_start           1       in          a readout is starting: latch the slot kind below (pulse)
noise_listen          1       in          the slot is a listen slot
noise_drive           4       in          the drive frequency
noise_seed            1       in          write avg = lp (first listen slot after reset or BIST)
noise_update          1       in          update the averages (valid slot)
noise_links           4       in          enabled links; other links' channels are left out
noise_shift, noise_threshold, noisy_count, hop_margin   in   registers of the same names
noise_done            1       out         the readout's last channel is written and the choice made (pulse)
noise_noisy           1       out         the slot was noisy (drive slots; valid with noise_done)
noise_hop             1       out         a hop is chosen (listen slots; valid with noise_done)
noise_frequency       4       out         the chosen frequency (valid with noise_hop)
====================  ======  ==========  ==============================================================

3.7 Baseline tracker
--------------------

====================  ======  ==========  ==============================================================
Signal                Width   Direction   Meaning
====================  ======  ==========  ==============================================================
readout_*             as 3.5  in          the lanes' readout (raw of every lane)
base_start            1       in          a drive-slot readout is starting: latch the fields below
base_group            4       in          group
base_drive            4       in          drive frequency (selects lane and bit)
base_seed             1       in          the group is seeded in this slot
base_previous         1       in          the previous frame's deltas are valid
base_links            4       in          enabled links; other links' channels get delta 0
base_pass             2       in          0 none, 1 accept (baseline update), 2 reject (clear deltas)
base_pass_links       4       in          for a reject: the links whose words are cleared (all for noise)
base_pass_start       1       in          start the 36-word pass (pulse)
base_busy             1       out         readout or pass running
base_doze             1       in          the slot is a doze slot (latched with base_start)
base_touch            1       out         a touched node was seen in a doze readout (pulse)
base_touch_node       11      out         its node
frame_current         1       in          delta frame written now (0 or 1); the other is the previous
frame port            see 3.8 out         access to the delta frames
touch_threshold, base_shift   in          registers
====================  ======  ==========  ==============================================================

3.8 Image engine
----------------

The image engine owns the two delta-frame macros. The baseline tracker reaches them through the frame port,
which the scheduler grants only while the image engine is idle.

====================  =====  ==========  ==============================================================
Signal                Width  Direction   Meaning
====================  =====  ==========  ==============================================================
frame_enable          1      base>image  an access this cycle
frame_write           1      base>image  write (else read)
frame_select          1      base>image  macro 0 or 1
frame_address         9      base>image  word n >> 2
frame_write_data      64     base>image  four deltas, node n & 3 in bits 16 (n & 3) + 15 : 16 (n & 3)
frame_read_data       64     image>base  valid in the second cycle after the read
image_start           1      sched>image scan frame frame_current (pulse)
image_busy            1      image>sched running
image_cycles          16     image>regs  cycles of the last run, valid at image_done
image_done            1      image>regs  the run is over and its reports are pushed or dropped (pulse)
report_space          5      regs>image  free report FIFO entries
report_push           1      image>regs  push report_data (pulse, consecutive cycles for one frame)
report_data           48     image>regs  report, byte 0 in bits 7:0
report_overflow       1      image>regs  a frame's reports were dropped (pulse)
tracks_clear          1      sched>image forget every track and what the host has seen (pulse)
touch_threshold, track_distance, z_shift  in  registers
====================  =====  ==========  ==============================================================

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
seeding                  1      sched>regs    some group is still to be seeded
rescan_event, hop_event  1      sched>regs    performance counts (pulses)
clock_enable_link        1      sched>core    gate of the link back ends and the merger
clock_enable_lane        L      sched>core    gate of each lane
clock_enable_noise       1      sched>core    gate of the noise estimator
clock_enable_base        1      sched>core    gate of the baseline tracker
clock_enable_image       1      sched>core    gate of the image engine
=======================  =====  ============  =========================================================

The link back ends report to the register file, in the clk domain, framing_error and overflow_error (pulses,
one bit per link), clock_stopped (level, one bit per link) and sample_dropped (pulse, one bit per link). The
merger reports perf_sample (a pulse per sample retired) and perf_work (high in each cycle that
PERF_WORK_CYCLES counts).

4. Clocks, gating and resets
============================

4.1 Clock gating
----------------

The clk tree has a root gate and, behind it, one gate per unit (link back ends and merger, noise estimator,
baseline tracker, image engine, BIST) and one per lane. All are tsc_clkgate (sg13g2_slgcp_1) with the test
enable on scan_en. The always-on branch holds the register file, the SPI request port, the report FIFO and
interrupt, the scheduler, the driver control's clk side, panel sync detection, the reset synchronizers and the
link clock monitors. The scheduler drives the unit and lane enables, each ORed with the BIST run flag, and the
root enable is the OR of all of them.

4.2 Reset tree
--------------

rst_n feeds one tsc_rstsync for each clock domain. The clk data path reset is rst_n combined with the core
reset pulse; each afe_clk{i} reset is rst_n combined with the core reset pulse and LINK_CTRL.reset[i], and has
one synchronizer in afe_clk{i} for the front end and one in clk for the back end. The spi_sck frame state is
reset asynchronously by spi_cs_n high, and the SPI request port by rst_n, which the host releases while the
SPI clock is still. In test mode every tsc_rstsync output is held inactive.
