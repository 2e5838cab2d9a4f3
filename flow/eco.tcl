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

# Extracted wires of the routed database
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
# Buffer chains
# ----------------------------------------------------------------------------
# Earlier setup repair can leave long strings of single-fanout rebuffer cells
# on a side path, which then bind.  Strings of four or more are taken out
# before the repair, which buffers those nets afresh.
proc rebuffer_chains {block length} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set chain [list $inst]
        set next $inst
        while 1 {
            set net [[$next findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                break
            }
            set load ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                }
            }
            if {$load eq "" || ![string match rebuffer* [$load getName]]} {
                break
            }
            lappend chain $load
            set next $load
        }
        if {[llength $chain] >= $length} {
            foreach member $chain {
                dict set names [$member getName] 1
            }
        }
    }
    return [dict keys $names]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew, fanout and capacitance go first, with test_mode released as in the
# earlier stages.  Only new and resized cells may move, so every other cell
# is locked while they are legalized.
set eco_setup_margin 0.05
set eco_hold_margin  0.05
global_route -start_incremental
set chained [rebuffer_chains $block 4]
puts "ECO [llength $chained] rebuffer cells in strings of four or more"
set touched {}
foreach name $chained {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
if {[llength $chained]} {
    remove_buffers {*}$chained
}

unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ne "LOCKED"} {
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
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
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
detailed_route \
    -output_drc [file join $build eco_drc.rpt] \
    -droute_end_iter $route_end_iteration \
    -verbose 1
log_time detailed_route $start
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
