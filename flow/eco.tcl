# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] drivers.tcl]

set start [clock seconds]
open_stage eco_shift
set block [ord::get_db_block]
read_wire_rc
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
# A scan flop may take its larger drive here: run R6's second worst path
# started at an sg13g2_sdfrbpq_1 driving 270 fF, which the repair could
# neither buffer nor resize.
unset_dont_use sg13g2_sdfrbpq_2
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

# Only new and resized cells may move, so every other cell is locked while
# they are legalized.  Macros, pads and other fixed cells keep their status;
# run R3 had turned them to PLACED here.
proc legalize_changes {block before} {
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
}

# The router keeps the wires of every net it finds routed, so each net that
# touches a new, resized or moved cell loses its wires first.
proc clear_changed_wires {block before extra} {
    set names $extra
    dict for {name state} [instance_states $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend names $name
        }
    }
    set changed {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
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
    return [dict size $changed]
}

# Detailed routing of the cleared nets, then diodes for the few nets whose
# detailed routes break the antenna ratio, for at most three rounds
proc route_changes {report} {
    filler_placement $::fill_cells
    global_connect
    check_placement
    set route_args [list -output_drc $report -droute_end_iter $::route_end_iteration -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3} {incr round} {
        set violations [check_antennas]
        puts "ANTENNA round $round: $violations nets"
        if {!$violations} {
            break
        }
        remove_fillers
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
        filler_placement $::fill_cells
        global_connect
        detailed_route {*}$route_args
    }
}

# The saved stage is extracted in a session of its own (extract.tcl), which
# keeps the router's patches in this one, and its parasitics are read here.
proc extract_saved {stage} {
    set log [file join $::build ${stage}_extract.log]
    set ::env(EXTRACT_STAGE) $stage
    if {[catch {exec openroad -no_init -no_splash -threads $::threads -exit -log $log \
                    [file join $::root flow extract.tcl] > /dev/null 2>@1} message]} {
        error "extraction of $stage failed, see $log: $message"
    }
    foreach corner $::corner_names {
        read_spef -corner $corner [file join $::build $stage.spef]
    }
}

remove_fillers
set before [instance_states $block]
set file [open [file join $build eco_shift_changed.txt]]
set shift_changed [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Timing goes first and the electrical repair last, so that no cell that
# the timing repair resized or inserted is left driving a net beyond its
# limits (run R5's sign-off found a lane 3 log register's D at 3.3 ns of slew
# at the slow corner).  test_mode is released for the electrical repair, as
# in the earlier stages.
# signoff extracts the slow corner with the rule set's maximum RC and the
# kit's via resistances, and read run R5's ECO result 0.15 ns worse (-0.553
# against -0.405 ns), so setup is repaired to that margin here.
set eco_setup_margin 0.20
set eco_hold_margin  0.05
global_route -start_incremental
# On the extracted wires repair_timing can resize cells but not buffer a
# net (RSZ-0075 on every net it tried in run R6), so the weak drivers of
# slow nets get their buffers first.  The driver's old net keeps its
# extracted wire until it is routed again, so the repairs below read those
# paths slower than they are: safe for setup, not for hold, which the
# second round repairs on the extraction.
set eco_slow_bound 1.2
buffer_slow_drivers $eco_slow_bound sg13g2_buf_8 eco_drive
# The smallest buffer is left out of the repair as well (run R3).
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin $eco_setup_margin
remove_buffer_chains $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
unset_case_analysis [get_ports test_mode]
set eco_electrical_margin 20
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
set_case_analysis 0 [get_ports test_mode]
legalize_changes $block $before
log_time repair_timing $start

puts "ECO [clear_changed_wires $block $before $shift_changed] nets rerouted"
global_route -end_incremental
set threads 10
set_thread_count $threads
route_changes [file join $build eco_drc.rpt]
log_time detailed_route $start

save_stage eco
extract_saved eco

# ----------------------------------------------------------------------------
# Second round on the extracted wires
# ----------------------------------------------------------------------------
# The first round repaired on stale wires: a net whose loads went to a new
# buffer kept its whole extracted wire, and new nets had none.  With its
# routes extracted, what still misses hold or an electrical limit is
# repaired and rerouted.  Without this round, run R8 (this ECO tried on run
# R6's database) missed hold by 19 ps at the fast corner, on a link 3 FIFO
# register whose data came through a new driver buffer.
remove_fillers
set before [instance_states $block]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
mend_hold_endpoints $hold_mend_cell eco_mend
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
set_case_analysis 0 [get_ports test_mode]
legalize_changes $block $before
set cleared [clear_changed_wires $block $before {}]
puts "ECO second round: $cleared nets rerouted"
global_route -end_incremental
if {$cleared} {
    route_changes [file join $build eco_drc.rpt]
    save_stage eco
    extract_saved eco
} else {
    filler_placement $fill_cells
    global_connect
    save_stage eco
}
log_time second_round $start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build eco_antennas.rpt]
report_stage_timing eco
log_time eco $start
