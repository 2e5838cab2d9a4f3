.. ============================================================================
.. synth-lanes.rst : synthesis at three, four and five lanes
.. ============================================================================

=========================================
Run S1: cell count at 3, 4 and 5 lanes
=========================================

The RTL must elaborate and synthesize at NUM_LANES = 3, 4 and 5, and the first synthesis at four lanes is
held against the plan's estimate of 32,000 cells. `make lanes` synthesizes the top with flow/synth.tcl at each
lane count. Logic cells leave out pads, macros, ties and buffers. The counts are given in the following
table, for the first full-size RTL (fe67e72, the netlist of run P1) and for the RTL after the timing stages
(5207127, the netlist of runs P2 and P3).

======  ====================  ====================  ====================  ====================
Lanes   Logic cells, fe67e72  Area um2, fe67e72     Logic cells, 5207127  Area um2, 5207127
======  ====================  ====================  ====================  ====================
3       59,789                1,006,407             60,359                1,029,903
4       68,967                1,141,123             70,267                1,172,048
5       77,189                1,263,069             78,429                1,299,397
======  ====================  ====================  ====================  ====================

Each lane adds about 8,200 to 9,100 cells and 130,000 um2. At four lanes the design is 2.2 times the plan's
estimate. The plan's figures were low for every unit: the four link FIFOs hold 32 x 21 bits in flip-flops
(about 3,240 cells each against 1,300 planned), a lane with its reference slice takes about 10,000 cells
against 5,100 (the two quarter-wave tables 850, the normalized squarers and log2 3,900), and the image
engine about 7,200 against 4,000. The specification's planned size was corrected to the measured count; the
design was neither padded nor cut. Each synthesis took about a minute on one thread.
