# ============================================================================
# eco_hold.tcl : shift-mode hold on the ECO's routed and extracted database
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set start [clock seconds]
open_stage eco
set block [ord::get_db_block]
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Shift constraints and the ECO's extraction
# ----------------------------------------------------------------------------
# The functional ECO buffers weak drivers of slow nets, which speeds up the
# scan paths that leave those drivers as well, and it repairs the
# functional mode alone.  Run R8's ECO on run R6's database met every setup
# path and then missed shift hold by 0.486 ns at slow (lane 3's nibble[3]
# to link 2's merge_data[12] SCD, across two link clock trees).  Shift hold
# is therefore repaired once more on the ECO's routed wires, in a session of
# its own, with the margins of eco_shift.tcl.
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_shift.sdc]
set_propagated_clock [all_clocks]
read_corner_spefs [file join $build eco.spef]
report_stage_timing eco_hold_before

remove_fillers
set before [instance_states $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set shift_hold_margin 0.10
set sync_hold_extra   0.25
set plain_flops [get_cells -filter "ref_name =~ sg13g2_dfrbp*" *]
set_clock_uncertainty -hold [expr {0.05 + $sync_hold_extra}] \
    [get_pins -of_objects $plain_flops -filter "lib_pin_name == CLK"]
global_route -start_incremental
set_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $shift_hold_margin
# In the shift mode a delay cell costs no setup, since shift runs at 20 MHz.
mend_hold_endpoints $hold_mend_cell eco_hold_mend
# Where the repair changed no cell, the ECO's placement and wires stand as
# they are.  Run R10's repair changed none, and legalizing anyway moved 30
# cells and rerouted 60 nets: a full detailed route for nothing.
if {[instance_states $block] eq $before} {
    puts "ECO_HOLD no cell changed; placement and wires kept"
    set cleared 0
} else {
    legalize_changes $block $before
    set cleared [clear_changed_wires $block $before {}]
    puts "ECO_HOLD $cleared nets rerouted"
}
end_incremental_route
log_time repair_timing $start

set threads $route_threads
set_thread_count $threads
if {$cleared} {
    route_cleared [file join $build eco_hold_drc.rpt]
    puts "ANTENNA [mend_antennas $block [file join $build eco_hold_antennas_mend.rpt] eco_hold_antenna] nets left"
} else {
    filler_placement $fill_cells
    global_connect
}
save_stage eco_hold
extract_saved eco_hold
log_time detailed_route $start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build eco_hold_antennas.rpt]
report_stage_timing eco_hold
log_time eco_hold $start
