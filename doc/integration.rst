.. ============================================================================
.. integration.rst : Firefinch-TSC notes for chip integration
.. ============================================================================

================================
Firefinch-TSC integration notes
================================

Firefinch-TSC is delivered as a complete die in IHP SG13G2, with its 66-pad ring, seal ring and fill. It sits
beside four TDDI source drivers, takes their sample links, controls their drive slots and reports touches to
the host over SPI. The core runs from one 1.2 V supply and the pad ring from a 3.3 V supply. This document
gives what the package, the board and the host software need. The ports, registers and behaviour are specified
in the interface specification, and the implementation in the specification.

1. Pinout
=========

1.1 Pads
--------

Pads are numbered counter-clockwise from the west end of the south edge, as seen from above. The slot counts
along the edge in the direction of the specification's pad order (section 7.2), south and north from west to
east, west and east from south to north. Instances are those of the top module firefinch, and the supply pads
take theirs in name order along the south, west, north and east edges. The pads are given in the following
table.

=====  ===========  ======  =====  =====  ===================  ===============
No.    Pad          Dir     Edge   Slot   Cell                 Instance
=====  ===========  ======  =====  =====  ===================  ===============
1      lnk0_d[0]    in      south  1      sg13g2_IOPadIn       u_pad_lnk0_d0
2      lnk0_d[1]    in      south  2      sg13g2_IOPadIn       u_pad_lnk0_d1
3      lnk0_clk     in      south  3      sg13g2_IOPadIn       u_pad_lnk0_clk
4      lnk0_d[2]    in      south  4      sg13g2_IOPadIn       u_pad_lnk0_d2
5      lnk0_d[3]    in      south  5      sg13g2_IOPadIn       u_pad_lnk0_d3
6      lnk0_frm     in      south  6      sg13g2_IOPadIn       u_pad_lnk0_frm
7      lnk1_d[0]    in      south  7      sg13g2_IOPadIn       u_pad_lnk1_d0
8      lnk1_d[1]    in      south  8      sg13g2_IOPadIn       u_pad_lnk1_d1
9      lnk1_clk     in      south  9      sg13g2_IOPadIn       u_pad_lnk1_clk
10     lnk1_d[2]    in      south  10     sg13g2_IOPadIn       u_pad_lnk1_d2
11     lnk1_d[3]    in      south  11     sg13g2_IOPadIn       u_pad_lnk1_d3
12     lnk1_frm     in      south  12     sg13g2_IOPadIn       u_pad_lnk1_frm
13     lnk2_d[0]    in      south  13     sg13g2_IOPadIn       u_pad_lnk2_d0
14     lnk2_d[1]    in      south  14     sg13g2_IOPadIn       u_pad_lnk2_d1
15     lnk2_clk     in      south  15     sg13g2_IOPadIn       u_pad_lnk2_clk
16     lnk2_d[2]    in      south  16     sg13g2_IOPadIn       u_pad_lnk2_d2
17     lnk2_d[3]    in      south  17     sg13g2_IOPadIn       u_pad_lnk2_d3
18     lnk2_frm     in      south  18     sg13g2_IOPadIn       u_pad_lnk2_frm
19     lnk3_d[0]    in      south  19     sg13g2_IOPadIn       u_pad_lnk3_d0
20     lnk3_d[1]    in      south  20     sg13g2_IOPadIn       u_pad_lnk3_d1
21     lnk3_clk     in      south  21     sg13g2_IOPadIn       u_pad_lnk3_clk
22     lnk3_d[2]    in      south  22     sg13g2_IOPadIn       u_pad_lnk3_d2
23     lnk3_d[3]    in      south  23     sg13g2_IOPadIn       u_pad_lnk3_d3
24     lnk3_frm     in      south  24     sg13g2_IOPadIn       u_pad_lnk3_frm
25     VSS          supply  east   1      sg13g2_IOPadVss      u_pad_vss3
26     VDD          supply  east   2      sg13g2_IOPadVdd      u_pad_vdd3
27     spi_sck      in      east   3      sg13g2_IOPadIn       u_pad_spi_sck
28     spi_cs_n     in      east   4      sg13g2_IOPadIn       u_pad_spi_cs_n
29     VDD          supply  east   5      sg13g2_IOPadVdd      u_pad_vdd4
30     VSS          supply  east   6      sg13g2_IOPadVss      u_pad_vss4
31     spi_mosi     in      east   7      sg13g2_IOPadIn       u_pad_spi_mosi
32     spi_miso     out     east   8      sg13g2_IOPadOut16mA  u_pad_spi_miso
33     host_irq     out     east   9      sg13g2_IOPadOut16mA  u_pad_host_irq
34     IOVDD        supply  east   10     sg13g2_IOPadIOVdd    u_pad_iovdd1
35     IOVSS        supply  east   11     sg13g2_IOPadIOVss    u_pad_iovss1
36     scan_out[3]  out     north  14     sg13g2_IOPadOut16mA  u_pad_scan_out3
37     scan_out[2]  out     north  13     sg13g2_IOPadOut16mA  u_pad_scan_out2
38     scan_out[1]  out     north  12     sg13g2_IOPadOut16mA  u_pad_scan_out1
39     scan_out[0]  out     north  11     sg13g2_IOPadOut16mA  u_pad_scan_out0
40     VSS          supply  north  10     sg13g2_IOPadVss      u_pad_vss2
41     VDD          supply  north  9      sg13g2_IOPadVdd      u_pad_vdd2
42     scan_in[3]   in      north  8      sg13g2_IOPadIn       u_pad_scan_in3
43     scan_in[2]   in      north  7      sg13g2_IOPadIn       u_pad_scan_in2
44     scan_in[1]   in      north  6      sg13g2_IOPadIn       u_pad_scan_in1
45     scan_in[0]   in      north  5      sg13g2_IOPadIn       u_pad_scan_in0
46     scan_en      in      north  4      sg13g2_IOPadIn       u_pad_scan_en
47     test_mode    in      north  3      sg13g2_IOPadIn       u_pad_test_mode
48     pnl_hsync    in      north  2      sg13g2_IOPadIn       u_pad_pnl_hsync
49     pnl_vsync    in      north  1      sg13g2_IOPadIn       u_pad_pnl_vsync
50     IOVDD        supply  west   17     sg13g2_IOPadIOVdd    u_pad_iovdd0
51     IOVSS        supply  west   16     sg13g2_IOPadIOVss    u_pad_iovss0
52     rst_n        in      west   15     sg13g2_IOPadIn       u_pad_rst_n
53     clk          in      west   14     sg13g2_IOPadIn       u_pad_clk
54     drv_freq[3]  out     west   13     sg13g2_IOPadOut30mA  u_pad_drv_freq3
55     drv_freq[2]  out     west   12     sg13g2_IOPadOut30mA  u_pad_drv_freq2
56     drv_freq[1]  out     west   11     sg13g2_IOPadOut30mA  u_pad_drv_freq1
57     drv_freq[0]  out     west   10     sg13g2_IOPadOut30mA  u_pad_drv_freq0
58     VDD          supply  west   9      sg13g2_IOPadVdd      u_pad_vdd1
59     VSS          supply  west   8      sg13g2_IOPadVss      u_pad_vss1
60     drv_grp[3]   out     west   7      sg13g2_IOPadOut30mA  u_pad_drv_grp3
61     drv_grp[2]   out     west   6      sg13g2_IOPadOut30mA  u_pad_drv_grp2
62     drv_grp[1]   out     west   5      sg13g2_IOPadOut30mA  u_pad_drv_grp1
63     drv_grp[0]   out     west   4      sg13g2_IOPadOut30mA  u_pad_drv_grp0
64     drv_slot     out     west   3      sg13g2_IOPadOut30mA  u_pad_drv_slot
65     VSS          supply  west   2      sg13g2_IOPadVss      u_pad_vss0
66     VDD          supply  west   1      sg13g2_IOPadVdd      u_pad_vdd0
=====  ===========  ======  =====  =====  ===================  ===============

1.2 Pad cells
-------------

The pad cells are given in the following table. The input cell has no pull resistor, so no input may be left
open. In functional use test_mode and scan_en must be tied low on the board.

=====================  =====  ======================================================================
Cell                   Count  Use
=====================  =====  ======================================================================
sg13g2_IOPadIn         37     all inputs
sg13g2_IOPadOut30mA    9      drv_slot, drv_grp[3:0], drv_freq[3:0], whose edge stays within 2.5 ns
                              into 10 pF
sg13g2_IOPadOut16mA    6      spi_miso, host_irq, scan_out[3:0]
sg13g2_IOPadVdd        5      core supply VDD
sg13g2_IOPadVss        5      core ground VSS
sg13g2_IOPadIOVdd      2      pad ring supply IOVDD
sg13g2_IOPadIOVss      2      pad ring ground IOVSS
=====================  =====  ======================================================================

Every output is timed into the 10 pF board load, above the output cells' Liberty range. The pin budgets are
given in the interface specification (section 1.2).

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
budget (specification, section 8.3) assumes all ten. The power of each mode, the supply currents and the IR
drop are not measured yet. They will be recorded in runs/.

3. Clocks
=========

The clocks are given in the following table. They have no phase relation to each other, and the chip
synchronizes all crossings.

==========  ============  ====================  ==============================================================
Clock       Pin           Source                Rule
==========  ============  ====================  ==============================================================
clk         clk           board, 115.2 MHz      must run whenever the host accesses the chip, because every
                                                register access is served in the clk domain, and while
                                                rst_n is released
afe_clk{i}  lnk{i}_clk    TDDI driver i,        forwarded with the link data, the four at one frequency but
                          28.8 MHz              with unknown phases
spi_sck     spi_sck       host, up to 10 MHz    mode 0, still while rst_n is released
==========  ============  ====================  ==============================================================

afe_clk0 also clocks the driver control outputs, so drv_slot, drv_grp and drv_freq change only while lnk0_clk
runs. A stopped lnk0_clk sets IRQ_STATUS.link0_stop. The link clocks need not run during reset. A link whose
clock stops is flagged in LINK_CLOCK, and its channels are left out once the host clears its bit in
LINK_CTRL.enable.

In shift mode the tester drives clk at 20 MHz, and the link and SPI domains run on it.

4. Reset and start-up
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

After rst_n all registers hold their reset values, CTRL.mode is 0 (stop) and the chip issues no slot. The core
reset (CTRL.core_reset) and the link resets (LINK_CTRL.reset) act as given in the interface specification
(sections 2.3 and 2.4). They need no action on the board.

5. Host access
==============

5.1 SPI frames
--------------

The frame format is given in the interface specification (section 5.1). Example frames are given in the
following table in hexadecimal. Each row is one frame, with spi_cs_n low throughout.

=============================  ==========================  ====================================================
Access                         MOSI                        MISO
=============================  ==========================  ====================================================
read ID and VERSION            80 00 00 00                 undefined, 00 (turnaround), ID, VERSION
write CTRL = 01 (scan)         02 01                       undefined
read one report                C1 00 00 00 00 00 00 00     undefined, 00, report bytes 0 to 5
clear IRQ_STATUS bits 1 to 6   07 7E                       undefined
=============================  ==========================  ====================================================

A read of address 0x41 pops the oldest report, and one frame reads one report. A multi-byte register is read
or written in one frame from its lowest address, because the address increments after each byte. A read
fetches its first register at the first edge of the turnaround byte, so a read frame that ends right after
its command byte reads nothing and changes nothing (no report is copied, no PERF copy is taken).

5.2 Bring-up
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
     - With CTRL.mode still 0, write BIST_CTRL.start. Wait for IRQ_STATUS.bist_done, or poll
       BIST_STATUS.
     - BIST_STATUS.done set within the run time of the specification (section 9.2), BIST_STATUS bit 3
       and BIST_FAIL zero, BIST_STATUS.refused clear.
   * - 6
     - Write CTRL with mode 1 (scan), and sync 1 if the slots must fall into the panel's blanking.
     - The first frame seeds the baselines and reports nothing. STATUS bit 2 clears once seeding is done.
   * - 7
     - After a few frames read LINK_ERR, FRAME_REJECT and the PERF registers.
     - No link errors, no rejected groups, PERF_FRAMES counting.

5.3 Interrupt and reports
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

A frame pushes its reports only if they all fit into the 16-entry report FIFO, so the host must empty it about
once per frame. With CTRL.sync = 0 and N = 2, a scan frame without rescans lasts 11 slots of 1,152 cycles,
about 110 us. Ten reports take ten 8-byte frames, 64 us of SPI at 10 MHz, which leaves about 40 us of each
frame for the interrupt latency and the status frames. With CTRL.sync = 1 a frame follows the panel's vertical
sync, and the host has the whole panel frame.

6. Test access
==============

The test pins are given in the following table. The specification (section 9) describes the chains and the
BIST.

====================  ==============================================================================
Pin                   Use
====================  ==============================================================================
test_mode             High for scan. The link and SPI domains run on clk, and the asynchronous
                      resets are held inactive.
scan_en               High to shift. Every clock gate is open while it is high.
scan_in[3:0]          Chain inputs, with 10 ns budgets at the 20 MHz shift clock.
scan_out[3:0]         Chain outputs, with 10 ns budgets.
====================  ==============================================================================

Only shift is timed. The functional outputs toggle during shift and carry nothing. The chain lengths and the
patterns come from the scan run (runs/). Memory BIST needs no test pin, and a tester starts it over SPI as in
step 5 of section 5.2.

7. Hand-off views
=================

The hand-off views are given in the following table. A Makefile target builds them from the routed database.
Only the SDC files exist yet, and each other path is entered here when the flow first writes its view.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Contents
     - Path
   * - GDS
     - the die with pad ring, bond pads, seal ring and fill
     - not yet built
   * - LEF
     - abstract of the die with its pads and blockages
     - not yet built
   * - Liberty
     - timing model of the chip at the slow, typical and fast corners
     - not yet built
   * - netlist
     - gate-level Verilog of the routed design, pads included
     - not yet built
   * - SPEF
     - extracted parasitics of the routed design at each RC corner
     - not yet built
   * - SDC
     - constraints of the modes func, doze and shift
     - constraints/firefinch_func.sdc, constraints/firefinch_doze.sdc, constraints/firefinch_shift.sdc

The timing summary, the power and IR results of each mode and the sign-off verdict are recorded in runs/ as
they are measured. None has been measured yet.
