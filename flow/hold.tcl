# ============================================================================
# hold.tcl : hold repair in the shift mode
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage cts
source $platform/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# With test_mode high the link and SPI registers run on clk through the test
# clock muxes, well ahead of the clk tree's leaves, and the scan inputs count
# from the clk pad.  The functional mode times neither, so hold is repaired
# here with the shift constraints alone, in a session of its own.
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing hold_before

# The margin covers the routed wires still to come.
set shift_hold_margin 0.15
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
estimate_parasitics -placement
log_time repair_timing $start

global_connect
save_stage hold

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing hold
log_time hold $start
