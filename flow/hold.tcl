# ============================================================================
# hold.tcl : hold repair in the shift mode
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage cts
read_wire_rc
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

# The margin covers the routed wires still to come.  Run R3's sign-off still
# found link synchronizer stages 0.08 ns short after routing, so the plain
# flops (first synchronizer stages, kept out of the chains) get more through
# their clock uncertainty.  A margin of 0.30 ns everywhere put 10,850 scan
# endpoints under it and ran out of buffers before the chain heads.
set shift_hold_margin 0.15
set sync_hold_extra   0.25
set plain_flops [get_cells -filter "ref_name =~ sg13g2_dfrbp*" *]
set_clock_uncertainty -hold [expr {0.05 + $sync_hold_extra}] \
    [get_pins -of_objects $plain_flops -filter "lib_pin_name == CLK"]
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
