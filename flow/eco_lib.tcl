# ============================================================================
# eco_lib.tcl : procedures of the ECO stages on the routed database
# ============================================================================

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
    read_corner_spefs [file join $::build $stage.spef]
}
