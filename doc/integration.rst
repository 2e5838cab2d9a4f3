.. ============================================================================
.. integration.rst : Firefinch-TSC notes for chip integration
.. ============================================================================

================================
Firefinch-TSC integration notes
================================

Firefinch-TSC is delivered as a complete die in IHP SG13G2, 4,607 x 2,192 um, with its 66-pad ring, bond
pads, seal ring and fill. It sits beside four TDDI source drivers, takes their sample links, controls their
drive slots and reports touches to the host over SPI. The core runs from one 1.2 V supply and the pad ring from
a 3.3 V supply. The ports, registers and behaviour are specified in the interface specification, and the
implementation in the specification. Figures marked R5 come from run R5 (runs/route-5.rst) and those marked
R21 from run R21 (runs/route-21.rst), the release's finished database, whose sign-off is open only on a fault
of the check (section 9).

1. Pinout
=========

1.1 Pads
--------

The pinout, with every pad's number, edge, slot, bond pad centre, cell, direction, drive and load, is given in
doc/pinout.rst. That file is generated from the finished database by flow/pinout.py (`make pinout`), which
fails when the placed pads differ from the order of the specification (section 7.2). Pads are numbered
counter-clockwise from the west end of the south edge, as seen from above. The pad groups are given in the
following table.

==============  =====  ======  =========  =================================================================
Group           Pads   Edge    Numbers    Pins
==============  =====  ======  =========  =================================================================
sample links    24     south   1-24       lnk{i}_d[0], lnk{i}_d[1], lnk{i}_clk, lnk{i}_d[2], lnk{i}_d[3],
                                          lnk{i}_frm for links 0 to 3, the previous part's order
SPI, interrupt  5      east    27-28,     spi_sck, spi_cs_n, spi_mosi, spi_miso, host_irq
                               31-33
test            10     north   36-39,     scan_out[3:0], scan_in[3:0], scan_en, test_mode
                               42-47
panel sync      2      north   48-49      pnl_hsync, pnl_vsync
clock, reset    2      west    52-53      rst_n, clk
driver control  9      west    54-57,     drv_freq[3:0], drv_grp[3:0], drv_slot
                               60-64
core supply     10     east,   25-26,     VDD and VSS in pairs, two pairs low on each of the west and east
                       north,  29-30,     edges, one pair at the middle of the north edge
                       west    40-41,
                               58-59,
                               65-66
pad supply      4      east,   34-35,     IOVDD and IOVSS, one pair at the north end of each edge
                       west    50-51
==============  =====  ======  =========  =================================================================

The link pads keep the previous part's order along the south edge, so the flex to the drivers is unchanged.
The driver control pads sit at the south end of the west edge, next to link 0, because lnk0_clk clocks them.

1.2 Pad cells
-------------

The pad cells are given in the following table. The input cell has no pull resistor, so no input may be left
open. In functional use test_mode and scan_en must be tied low on the board.

=====================  =====  ======================================================================
Cell                   Count  Use
=====================  =====  ======================================================================
sg13g2_IOPadIn         37     all inputs
sg13g2_IOPadOut30mA    9      drv_slot, drv_grp[3:0], drv_freq[3:0]
sg13g2_IOPadOut16mA    6      spi_miso, host_irq, scan_out[3:0]
sg13g2_IOPadVdd        5      core supply VDD
sg13g2_IOPadVss        5      core ground VSS
sg13g2_IOPadIOVdd      2      pad ring supply IOVDD
sg13g2_IOPadIOVss      2      pad ring ground IOVSS
=====================  =====  ======================================================================

Every output is timed into a 10 pF board load. That load lies above the output cells' Liberty capacitance
limit (about 4.2 pF at the typical corner), though their delay tables cover it.

2. Supplies
===========

The supplies are given in the following table. The voltages are those of the kit's corners at which the chip
is signed off.

======  =====  ===================  ========  ========  ========  ==========================================
Net     Pads   Cell                 Nominal   Slow      Fast      Feeds
======  =====  ===================  ========  ========  ========  ==========================================
VDD     5      sg13g2_IOPadVdd      1.2 V     1.08 V    1.32 V    core ring and grid, SRAM macros, the core
                                                                  side of every pad
VSS     5      sg13g2_IOPadVss      0 V                           as VDD
IOVDD   2      sg13g2_IOPadIOVdd    3.3 V     3.0 V     3.6 V     pad drivers and receivers
IOVSS   2      sg13g2_IOPadIOVss    0 V                           as IOVDD
======  =====  ===================  ========  ========  ========  ==========================================

Four VDD and VSS pairs lie in the lower halves of the west and east edges, next to the demodulator lanes, and
the fifth pair is at the middle of the north edge. Every core supply pad must be bonded, because the IR-drop
budget (specification, section 8.3) assumes all ten. The supply figures of run R21 are given in the following
table.

==================================================  ============================================================
Quantity                                            Run R21
==================================================  ============================================================
full-load power, typical corner, pads included      63.24 mW (signoff power, over the bench's full-load
                                                    window)
static IR drop at full load, fed at the ten pads    0.28% on VDD, 0.23% on VSS, limit 1.6% (signoff ir)
idle power, cells and SRAMs, slow corner            8.96% of the full load of 50.52 mW (tests/power_ratio.py)
doze power, cells and SRAMs, slow corner            27.64% of full load (tests/power_ratio.py)
==================================================  ============================================================

The full-load power of 63.24 mW corresponds to about 53 mA at 1.2 V.

3. Power-up and reset
=====================

The start-up sequence is given in the following table.

====  ============================================================================================
Step  Action
====  ============================================================================================
1     Apply VDD and IOVDD with rst_n low, spi_cs_n high, spi_sck low, test_mode and scan_en low.
2     Start clk and keep rst_n low for at least two clk periods with clk running.
3     Release rst_n while spi_cs_n is high and spi_sck is still. The clk domain leaves reset two clk
      edges later, and each link front end two edges of its own lnk{i}_clk later.
4     Start SPI frames. A frame's first request leaves the SPI port no earlier than the ninth
      rising spi_sck edge, about 0.9 us after spi_cs_n falls at 10 MHz, long after the clk reset
      has been released.
====  ============================================================================================

rst_n must be released while spi_cs_n is high, because the spi_sck domain has no clock edges with which to
synchronize its release. After rst_n all registers hold their reset values, CTRL.mode is 0 (stop) and the chip
issues no slot. The core reset (CTRL.core_reset) and the link resets (LINK_CTRL.reset) act as given in the
interface specification (sections 2.3 and 2.4). They need no action on the board.

4. Clocks
=========

The clocks are given in the following table. They have no phase relation to each other, and the chip
synchronizes every crossing. The highest frequency is the one at which sign-off times the chip.

==========  ============  ================  ==============================================================
Clock       Pin           Highest           Source and rule
==========  ============  ================  ==============================================================
clk         clk           115.2 MHz         board; must run whenever the host accesses the chip, because
                                            every register access is served in the clk domain, and while
                                            rst_n is released
afe_clk{i}  lnk{i}_clk    28.8 MHz          TDDI driver i, forwarded with the link data; the four at one
                                            frequency with unknown phases
spi_sck     spi_sck       10 MHz            host, SPI mode 0; still while rst_n is released
clk, shift  clk           20 MHz            tester, with test_mode and scan_en high
==========  ============  ================  ==============================================================

The throughput and hop latency of the specification assume clk at four times the link clock. The merger then
takes one sample every two clk cycles, and the four links together deliver one every four. afe_clk0 also
clocks the driver control outputs, so drv_slot, drv_grp and drv_freq change only while lnk0_clk runs. A
stopped lnk0_clk sets IRQ_STATUS.link0_stop. drv_slot also rises only at a link 0 set, so a link 0 that sends
no lnk0_frm stops scanning with no status bit set, and frame_done never comes. The link clocks need not run
during reset. A link whose clock stops is flagged in LINK_CLOCK, and its channels are left out once the host
clears its bit in LINK_CTRL.enable.

The slot timeout is (N + 1) x 576 + 64 clk cycles whatever the link rate, so the link clocks must not run much
slower than a quarter of clk: link clocks 2.6% slower than a quarter of clk time out every slot of N = 16.
The SPI port needs clk faster than four times spi_sck. The written byte's last bit is read from the MOSI
flop about three clk cycles after its spi_sck edge, so at 10 MHz SPI a clk of 40 MHz or less loses bits of
multi-byte writes.

5. Timing at the pads
=====================

Every budget counts from the clock's edge at its pad, with 5% OCV and the clock uncertainty of the
specification (3% of the period for setup, 50 ps for hold). The inputs are driven by an sg13g2_buf_4 and every
output drives 10 pF in the sign-off constraints (constraints/firefinch_MODE.sdc). The budgets are given in the
following table.

=======================  ============  ===========================================
Pins                     Clock edge    Budget at the pad
=======================  ============  ===========================================
lnk{i}_d, lnk{i}_frm     lnk{i}_clk    valid from 15 ns after a rising edge until
                         rising        2 ns after the next
drv_slot, drv_grp,       lnk0_clk      valid from 12 ns after the launching edge
drv_freq                 rising        until the next edge
spi_mosi, spi_cs_n       spi_sck       valid 45 ns after a falling edge
                         falling
spi_miso                 spi_sck       valid 40 ns after a falling edge
                         falling
scan_out                 clk rising    valid 10 ns before the next edge at the
                                       20 MHz shift clock
scan_in                  clk rising    valid 10 ns after the edge
rst_n, pnl_vsync,        none          asynchronous, at least two clk periods
pnl_hsync, host_irq                    wide
=======================  ============  ===========================================

The margin that sign-off reports against each budget in the release run is given in doc/results.rst
(section 4.3, port budgets). The Liberty views of `make views` give the window that the chip itself needs at
its pads, for the board's own timing budget, and the same document gives it for each group of pads at every
corner (section 4.7). Both tables are generated from the run by flow/timing_summary.py.

6. Host access
==============

6.1 SPI frames
--------------

The host reaches the registers over an SPI slave in mode 0 at up to 10 MHz. A frame's first byte is the
command (bit 7 set for a read, bits 6:0 the address), a read has one turnaround byte, and the address
increments after each byte. The interface specification (sections 5 and 6) gives the frame, the request port
and the register map. Example frames are given in the following table in hexadecimal. Each row is one frame,
with spi_cs_n low throughout.

=============================  ==========================  ====================================================
Access                         MOSI                        MISO
=============================  ==========================  ====================================================
read ID and VERSION            80 00 00 00                 00, 00 (turnaround), ID, VERSION
write CTRL = 01 (scan)         02 01                       00 00
read one report                C1 00 00 00 00 00 00 00     00, 00, report bytes 0 to 5
clear IRQ_STATUS bits 1 to 6   07 7E                       00 00
=============================  ==========================  ====================================================

6.2 Register port
-----------------

Each register access crosses into the clk domain as a request and returns as an acknowledge, so clk must run
during every frame. A written configuration register takes effect within 8 clk cycles of the byte's last
rising spi_sck edge. A read is fetched one byte ahead of the shift register, which gives the first read byte
seven spi_sck periods to return, and a read frame fetches the two registers after its last byte as well, so a
report read of 0x41 to 0x46 also fetches 0x48 and takes a PERF copy. A read of address 0x41 pops the oldest
report, and one frame reads one report. A multi-byte register is read or written in one frame from its lowest
address. A read frame that ends right after its command byte reads nothing and changes nothing.

6.3 Bring-up
------------

The bring-up sequence over SPI is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Action
     - Expected result
   * - 1
     - Read ID and VERSION.
     - ID 0xF5, VERSION 0x41 (four lanes, revision 1).
   * - 2
     - With the drivers streaming, read LINK_CLOCK.
     - Bits 3:0 are 0 for each running link.
   * - 3
     - Write SLOT_SETS, TOUCH_THRESHOLD, SHIFTS, the noise and tracking registers, FREQ_INC[0] to
       FREQ_INC[2 x NUM_LANES - 1] if the reset table does not suit the panel, and IRQ_MASK.
     - The values read back. FREQ_INC goes to the shadow table and takes effect at the next frame.
   * - 4
     - Write DRV_FREQ with the first drive frequency.
     - The next frame starts with a hop to it.
   * - 5
     - With CTRL.mode still 0, write BIST_CTRL.start (section 7.3).
     - BIST_STATUS.done set, BIST_STATUS bit 3 and BIST_FAIL zero, BIST_STATUS.refused clear.
   * - 6
     - Write CTRL with mode 1 (scan), and sync 1 if the slots must fall into the panel's blanking.
     - The first frame seeds the baselines and reports nothing. STATUS bit 2 clears once seeding is done.
   * - 7
     - After a few frames read LINK_ERR, FRAME_REJECT and the PERF registers.
     - No link errors, no rejected groups, PERF_FRAMES counting.

6.4 Interrupt and reports
-------------------------

host_irq is a registered, active-high level, the OR of the IRQ_STATUS bits that IRQ_MASK enables. It stays
high until the host has handled all enabled causes. The host reads IRQ_STATUS, acts on each bit as given in
the following table, and then writes the handled bits 1 to 6 back to IRQ_STATUS to clear them.

=====  ===============  ============================================================================
Bit    Name             Host action
=====  ===============  ============================================================================
0      reports          Read one report per frame from 0x41 until REPORT_COUNT is 0. The bit clears
                        by itself when the FIFO is empty.
1      report_overflow  None beyond reading the reports. The dropped frame left the host's view as
                        it was, and the next frame that fits reports the complete touch state.
2      link0_stop       The drivers can no longer be controlled. Check lnk0_clk and LINK_CLOCK.
3      doze_touch       Read DOZE_NODE and set CTRL.mode to 1 to scan the whole panel.
4      bist_done        Read BIST_STATUS and BIST_FAIL.
5      link_error       Read LINK_ERR and LINK_CLOCK, and clear LINK_ERR.
6      frame_done       Optional frame tick, for example to read the PERF registers.
=====  ===============  ============================================================================

The end of BIST clears every track and the chip's record of what the host has seen, so no up reports follow.
The host takes every touch as released at bist_done.

A frame pushes its reports only if they all fit into the 16-entry report FIFO, so the host must empty it about
once per frame. With CTRL.sync = 0 and N = 2, a scan frame without rescans lasts 11 slots of 1,152 cycles,
about 110 us. Ten reports take ten 8-byte frames, 64 us of SPI at 10 MHz, which leaves about 40 us of each
frame for the interrupt latency and the status frames. With CTRL.sync = 1 a frame follows the panel's vertical
sync, and the host has the whole panel frame.

7. Test
=======

7.1 Test pins
-------------

The test pins are given in the following table. Only shift is timed, and the functional outputs toggle with
the chains' contents while shifting.

====================  ==============================================================================
Pin                   Use
====================  ==============================================================================
test_mode             High for scan. The link and SPI domains run on clk, and the asynchronous
                      resets are held inactive.
scan_en               High to shift. Every clock gate is open while it is high.
scan_in[3:0]          Chain inputs on the north edge, scan_in[0] to scan_in[3] at pads 45 to 42.
scan_out[3:0]         Chain outputs on the north edge, scan_out[0] to scan_out[3] at pads 39 to 36.
====================  ==============================================================================

7.2 Scan chains
---------------

Chain i runs from scan_in[i] to scan_out[i] and shifts on the rising edge of clk at 20 MHz. The chains of
run R23 are given in the following table (build/flow/scan_chains.txt).

=====  ========================  ======  ============  ==========
Chain  Pads                      Flops   Shift stages  One load
=====  ========================  ======  ============  ==========
0      scan_in[0], scan_out[0]   3,248   3,248         162.4 us
1      scan_in[1], scan_out[1]   3,247   3,247         162.4 us
2      scan_in[2], scan_out[2]   3,247   3,247         162.4 us
3      scan_in[3], scan_out[3]   3,247   3,246         162.3 us
=====  ========================  ======  ============  ==========

Chain 3 holds one falling-edge flop, which follows its predecessor by half a cycle and adds no shift stage.
The macros and the first stage of each synchronizer are not in the chains. tests/scan_shift.py shifts a
pattern through all four chains in a simulation of the finished netlist, and in run R23 all four passed.

7.3 Memory BIST
---------------

Memory BIST needs no test pin. Writing 1 to BIST_CTRL.start (0x18) runs March C- over all twelve macros at
once, if the scheduler is idle (CTRL.mode 0 or 3 and no slot, readout or image run). Otherwise
BIST_STATUS.refused is set and nothing else changes. A run takes 5,132 clk cycles (44.5 us at 115.2 MHz). At
its end BIST_STATUS.done is set, BIST_FAIL (0x1A to 0x1B) holds one bit per macro (interface specification,
section 6.2) and IRQ_STATUS.bist_done is set. A tester starts it over SPI as in step 5 of section 6.3.

8. Hand-off views
=================

`make views` writes the hand-off views from the finished database into build/flow and fails when one is
missing or empty. Each Liberty corner and each mode's SDC is written in an OpenROAD session of its own. The
views are given in the following table.

=============================  ============================================================================
View                           Path under build/flow
=============================  ============================================================================
GDS, seal ring and fill        firefinch.gds
abstract LEF                   firefinch.lef
netlist for LVS                firefinch.v, pad ring and physical cells included
netlist for simulation         firefinch_logic.v, logic cells, signal pads and macros only
Liberty, functional mode       firefinch_slow.lib, firefinch_typ.lib, firefinch_fast.lib
SPEF                           firefinch.spef (nominal), firefinch_slow.spef, firefinch_typ.spef,
                               firefinch_fast.spef
SDC, as read                   firefinch_func.sdc, firefinch_doze.sdc, firefinch_shift.sdc
=============================  ============================================================================

The platform has one set of extraction rules, with nominal values. Each corner's SPEF is that extraction with
the corner's capacitance unit in its header (1.12 pF at slow, 1 pF at typical, 0.88 pF at fast, from
flow/config.tcl), which is how sign-off reads the corners, and each Liberty view is timed on its own corner's
file. Resistance is the same at every corner.

9. Known limits
===============

The chip is not signed off. The limits that an integrator sees are given in the following table. Rows named
after a run give the layout of run R32, the finished layout of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Detail
   * - link skew
     - Back-to-back slots need the set starts of all four links within one window of 48 nibbles, because the
       backlog behind the readout must fit into each link's 32-entry FIFO. The set tags alone would allow 60
       nibbles (interface specification, section 3.2).
   * - routing check and timing, R32
     - Routing is clean but the top_layer item, which counts the signal ports on the bond pads' TopMetal2 (a fault of the check); no signal wire lies above Metal5. signoff's DRC leaves out the kit's extra rules, which tests/drc_cuts.py runs on 39 windows (3.86% of the die), the filler layers of the whole die and the seal ring, with no marker. Setup is met in every mode and corner (worst +0.312 ns at slow), hold too (worst +0.083 ns at fast), and clock-pin slew passes. Lane 1's quadrature macro output A_DOUT[2] drives 84.7 fF at slow against its 64 fF limit.
   * - antennas, R32
     - signoff's antenna check reads 0 nets, and the kit's antenna deck with each diode counted only from the
       layer that joins it (tests/antenna_layers.py), which counts the SRAM inputs' own metal, finds one register input inside lane 1's quadrature macro at a cumulative ratio of 208.4 against 200.
   * - clock trees, R32
     - The clk tree's insertion delay is 6.202 ns and its skew over all leaves 0.788 ns at slow (at most 0.8
       ns). afe_clk0, afe_clk2 and afe_clk3 skew 0.338 to 0.347 ns, and afe_clk1 0.761 ns, over its target of
       0.5 ns. The link clocks cross to clk through the link FIFOs, so the skew inside afe_clk1 costs only
       timing margin, which sign-off's slack check covers.
   * - carry after a hop
     - The baselines are carried by a scale per channel with a ten-bit mantissa (interface specification,
       section 4.5), which holds at least nine significant bits for every ratio of the sums down to 1/256,
       so it follows a change of response to within 0.4% down to a 256-fold fall. Saturated raw values and
       baselines stay out of the sums, and a channel left with none restarts from its raw values. A finger
       that lands in the hop frame raises the scale of its channels by its share of their sums, so its own
       delta in the carry is slightly low. The pass delays the hop frame's reports by 2,880 clk cycles.
   * - output load
     - The 10 pF board load is above the output pad cells' Liberty limit, inside their delay tables.
   * - parasitics
     - One set of extraction rules; the corners differ only in a capacitance factor, and resistance is
       nominal at every corner (section 8).

signoff/pending holds each open item with its figure, and runs/route-32.rst the run's record.
