.. ============================================================================
.. design_review.rst : plan findings, fixes and covering runs
.. ============================================================================

===========================
Firefinch-TSC design review
===========================

1. Review
=========

The plan of Firefinch-TSC was checked before any design work by working concrete cases through it: pin and
area counts against the floorplan, timing budgets across clock boundaries and corners, the clock and power
plans, and the hazards of its own scheduling. Only faults that could be shown with a failing case were kept.
The plan and the specification were corrected for every finding, and the corrected plan was checked again in
the same way after the scheduler, link back ends and resets had been reworked.

A finding is serious when the chip would lose its function or miss a target, and minor when a check would
fail or a figure was wrong but the fix stays local. Bench runs are named by their +test plusarg. The other
runs are kept as records in runs/. The model tests are those of the Python reference model.

2. Findings on the plan
=======================

The findings on the first plan are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The estimate is about 37,000 cells at four lanes (about 5,100 a lane), so choosing the lane count
       nearest 32,000 cells gives three lanes. That is six frequencies and ten macros, against the drive
       frequency, seven candidates and twelve macros.
     - serious
     - NUM_LANES is 4, fixed by the frequency plan. The cell count of the first synthesis is recorded
       against the 32,000 estimate and corrects the planned size. The RTL still elaborates and synthesizes
       at 3 and 5 lanes.
     - first synthesis run (logic_cells at 4 lanes, elaboration at 3 and 5)
   * - 2
     - A one-set slot lasts 576 cycles, but the previous readout (288 to 300 cycles) and the slot's own 144
       samples (288 cycles) need 588. Back to back, the lanes fall 12 cycles behind per slot, a listen
       slot after four of them hops in 393 cycles against 384, and the link FIFOs overflow later.
     - serious
     - SLOT_SETS ranges from 2 to 16, and a write outside the range stores the nearer limit. At N = 2 back
       to back, readout and drain take about 880 of the 1,152 cycles, so 32 FIFO entries are enough.
     - +test=hop (FIGURE hop_cycles), SLOT_SETS written with 1 in +test=spi
   * - 3
     - Link 2 stops its clock in mid-slot. Readout waits for its last sample for ever, the other FIFOs fill
       within 512 cycles, and no hop, frame or report follows. If link 0 stops, drv_* freeze, possibly
       with drv_slot high.
     - serious
     - Each link finishes a slot on its own sample count, on an error or on the next slot's first sample,
       and a clk timeout ends it as a last resort (finding 18). A misplaced or missing strobe, an overflow
       or a clock with no edge for 64 cycles sets a sticky bit and makes the slot invalid for that link. A
       stopped lnk0_clk also sets IRQ_STATUS.link0_stop.
     - +test=linkerr
   * - 4
     - After power-up the baseline macro holds random data, and after BIST its test pattern. The first
       frame's deltas are then full scale, ten phantom touches are tracked and their baselines freeze
       under them. A frequency hop does the same on a smaller scale.
     - serious
     - A group is seeded (each baseline takes the raw value) in its first accepted slot after rst_n, a
       core reset or BIST, and a link's channels after the link was disabled or in reset. After a hop the
       baselines are carried as in finding 17.
     - +test=resets, +test=bist, +test=links, +test=rescan
   * - 5
     - I and Q of the drive frequency sit in different macros. With only the I macro enabled in doze, a
       channel sees A cos(phi) alone, so a touch on a channel near 90 degrees of phase reads about zero and
       is missed.
     - serious
     - In doze the drive frequency's lane and both of its macros are enabled. The doze power figure
       includes both macros.
     - +test=doze with a touch at about 90 degrees, doze power ratio on the routed netlist
   * - 6
     - A 250 um lane channel keeps 170 um inside its 40 um halos, 116,500 um2 per lane column, against
       about 5,100 cells of 19.7 um2. That is 86% full before scan, clock tree and repair, while the middle
       logic was about 21% full.
     - serious
     - The lane channel is 360 um and the middle logic 300 um, with the core height unchanged.
     - first placement run (utilization of each lane column, congestion map)
   * - 7
     - The pad cells' inner edge lies 320 um inside the die (70 um seal ring offset, 70 um bond pad,
       180 um pad cell), not 300 um. The core ring would sit on the pads, and keeping the die would shrink
       the core below the macro rows.
     - serious
     - The die is the core plus 370 um on each side, about 4,040 x 2,190 um for the first core.
     - first floorplan run, floorplan check script
   * - 8
     - In the first pad order only one of the five core supply pairs lay in the lower half of an edge,
       next to the lanes and accumulator macros that draw most of the current.
     - minor
     - Four pairs are placed below mid-height on the west and east edges, and the fifth at the middle of
       the north edge.
     - signoff ir check fed from the pads, pinout table
   * - 9
     - sg13g2_IOPadOut16mA is characterized up to 2.1 pF and 2.5 ns at the slow corner. Into the 10 pF
       board load its edge is about 3.75 ns, so every output fails the electrical check.
     - minor
     - Each output pad's outside pin is listed under [[timing.macro_pin]] with its reason, and drv_* use
       sg13g2_IOPadOut30mA (2.44 ns into 10 pF).
     - electrical check of the first full sign-off run
   * - 10
     - The 512x64 macro is 191.34 um tall in a 191 um row. Metal5 runs horizontally in this kit, so no
       signal can cross a macro row from north to south over the macros.
     - minor
     - The north row is 192 um. The merger bus and the lane outputs cross the macro rows through the gaps
       between macros on Metal2 and Metal4.
     - first floorplan and global route runs
   * - 11
     - The report FIFO was behind the root gate. In idle the gate is closed, so a host read after host_irq
       cannot pop a report and never completes.
     - minor
     - The report FIFO, the interrupt, the register file and the SPI request port are on the always-on
       branch.
     - +test=idle (reports read over SPI with the root gate closed)
   * - 12
     - BIST's gate and the macro clocks sit behind the root gate, so BIST never runs from idle. Started
       during traffic, it overwrites accumulators, noise averages and baselines.
     - minor
     - A start is refused (BIST_STATUS.refused) unless the scheduler is idle. BIST opens every gate it
       needs, and the next frame seeds every group and the noise averages.
     - +test=bist, including a refused start during traffic
   * - 13
     - The macro's input hold reaches 1.05 ns at the slow corner, not 0.85 ns, so a macro clock 0.5 ns early
       still leaves about 0.6 ns of hold to buffer.
     - minor
     - The figure is corrected. The remaining hold is fixed by buffering.
     - hold at the slow and fast corners in the first full sign-off run
   * - 14
     - Slots run back to back, and the new drv_freq reaches its pads up to 384 cycles after the listen
       slot's last sample. An N = 2 drive slot that follows runs partly at the old frequency and partly at
       the new one, and hops between groups mix two frequencies in one delta frame.
     - serious
     - drv_freq and drv_grp change only while drv_slot is low. A frame opens with its listen slot, its
       first drive slot starts only after the new drv_freq is at the pads, every slot carries its frequency
       index to readout, and the frame after a hop carries the baselines to the new frequency.
     - +test=hop, +test=rescan (drv_freq changes only with drv_slot low)
   * - 15
     - In mode 0 at 10 MHz the first data bit is driven 50 ns after the last address bit is sampled. The
       request needs 17 to 26 ns to reach clk and the acknowledge two spi_sck edges to return, so the first
       byte would be stale or taken across the crossing unsynchronized.
     - minor
     - A read has a turnaround byte after the command byte (spi_miso low), and data are loaded into the
       shift register only after the acknowledge has crossed.
     - +test=spi at 10 MHz on registers that change between reads, crossings check

3. Findings on the corrected plan
=================================

The findings on the corrected plan are given in the following table. The specification already contains
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 16
     - Link 2 is disabled, or its clock stops. Every slot then fails on that link, and an invalid group is
       rescanned without limit, so the scheduler scans one group for ever and no frame completes.
     - serious
     - A slot is judged only on errors seen in that slot, and a disabled link is always done and never bad.
       A group is scanned again at most RESCAN_LIMIT times in a frame. Its last failed attempt finally
       rejects it: its deltas are cleared (all channels after a noisy slot, else the failing links'
       channels), its baselines are kept and its bit is set in FRAME_REJECT.
     - +test=linkerr, model tests of a bad link, a disabled link and a timeout
   * - 17
     - A finger rests on the panel through a hop. The seeding frame sets every baseline to the raw value,
       so the finger's delta falls to zero and is built into its baselines. The touch disappears while the
       finger is still down.
     - serious
     - The baselines are carried to the new frequency instead of seeded. A carry pass at the end of the
       hop frame scales each old baseline by its channel's change of raw value over the frame's groups,
       and a node more than TOUCH_THRESHOLD above its scaled baseline stays touched, so a finger that
       rests, lands or lifts in the hop frame is reported correctly (interface specification, section 4.5).
     - +test=rescan, +test=hop, model tests of fingers resting, landing and lifting in the hop frame
   * - 18
     - A slot end counted on clk cannot separate back-to-back slots. The link clocks' phases are unknown,
       so the last samples of one slot and the first of the next reach the merger within the count's
       margin, and a sample can be accumulated into the wrong slot.
     - serious
     - Each receiver tags a set at its strobe from the driver control (slot running and sequence number).
       Each link back end counts the N sets of its own slot from the strobe, and samples of the next slot
       wait in the FIFO until readout has ended. The clk count is kept only as a timeout of
       (N + 1) x 576 + 64 cycles.
     - +test=hop, +test=workload
   * - 19
     - Baselines were updated while a slot was read out, but the noisy judgement is known only at the end
       of readout. A noisy slot that is then rejected has already pulled its group's baselines towards the
       noise.
     - serious
     - Readout writes deltas only. Baselines are updated in a 36-word pass after the slot has been
       accepted, so a rejected slot leaves no trace in them.
     - +test=rescan, model test of a rejected noisy group
   * - 20
     - The plan gave no effect for a reset of one clock domain alone. A link reset in mid-traffic with the
       clk side of its FIFO still running leaves the two Gray pointers out of step, and the FIFO then
       delivers stale or phantom samples.
     - serious
     - The interface specification (sections 2.2 to 2.5) states the effect of each domain's reset. Both
       sides of every crossing are reset together, and no port accepts a transfer while the logic behind it
       is in reset.
     - +test=resets (each reset alone in mid-traffic, an access in the first cycle after it)
   * - 21
     - Ten touches give ten reports a frame. When the host has not read the first frame, the second finds
       six free entries in the 16-entry report FIFO and the plan had no rule for it. A partly pushed frame
       loses downs or releases, and the host keeps a touch that has lifted.
     - serious
     - A frame's reports are pushed only if they all fit. Otherwise none is pushed,
       IRQ_STATUS.report_overflow is set and the host view is left unchanged, so the next frame that fits
       reports the complete touch state, releases included.
     - +test=touch10, model test of a dropped report frame
