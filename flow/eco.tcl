# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage detail
set block [ord::get_db_block]
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted wires of the routed database.  Nets that the repair creates have
# no wire here (estimating placement parasitics first stops the repair with
# EST-0104), so run R3's repair drove a 0.29 pF net with a buf_1.
foreach corner $corner_names {
    read_spef -corner $corner [file join $build detail.spef]
}
report_stage_timing eco_before

# ----------------------------------------------------------------------------
# Placement before the repair
# ----------------------------------------------------------------------------
proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [instance_states $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew, fanout and capacitance go first, with test_mode released as in the
# earlier stages.  Only new and resized cells may move, so every other cell
# is locked while they are legalized.
set eco_setup_margin 0.05
set eco_hold_margin  0.05
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
# The smallest buffer is left out of the repair as well (run R3).
set_dont_use sg13g2_buf_1
set eco_electrical_margin 20
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Macros, pads and other fixed cells keep their status; run R3 had turned
# them to PLACED here.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
log_time repair_timing $start

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# The router keeps the wires of every net it finds routed, so each net that
# touches a new, resized or moved cell loses its wires first.
set changed {}
set after [instance_states $block]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO [dict size $changed] nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
set threads 10
set_thread_count $threads
set route_args [list -output_drc [file join $build eco_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
log_time detailed_route $start

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The detailed routes differ from the global ones that the route stage
# protected, and a few nets break the ratio again.  Diodes go in beside
# their gates and the router mends those nets, for at most three rounds.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "ANTENNA round $round: $violations nets"
    if {!$violations} {
        break
    }
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
log_time repair_antennas $start
save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build eco_antennas.rpt]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build eco.spef]
foreach corner $corner_names {
    read_spef -corner $corner [file join $build eco.spef]
}
report_stage_timing eco
log_time eco $start
