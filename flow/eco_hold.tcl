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
# The antenna count of the ECO's wires, before this stage changes them.
set antennas_before [check_antennas]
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
global_route -end_incremental
log_time repair_timing $start

# Diodes are added only while the rerouted nets break the antenna rule
# beyond what the ECO's wires did, and only while a round lowers the count:
# in run R10 one net kept its violation (a ratio of 218.6 against 200 on
# Metal2) through three rounds, each a full detailed route of over twenty
# minutes.
set threads 10
set_thread_count $threads
filler_placement $fill_cells
global_connect
if {$cleared} {
    check_placement
    set route_args [list -output_drc [file join $build eco_hold_drc.rpt] \
                        -droute_end_iter $route_end_iteration -verbose 1]
    detailed_route {*}$route_args
    set antennas [check_antennas]
    puts "ANTENNA after routing: $antennas nets, $antennas_before before the stage"
    for {set round 0} {$round < 3 && $antennas > $antennas_before} {incr round} {
        remove_fillers
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_args
        set last $antennas
        set antennas [check_antennas]
        puts "ANTENNA round $round: $antennas nets"
        if {$antennas >= $last} {
            break
        }
    }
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
