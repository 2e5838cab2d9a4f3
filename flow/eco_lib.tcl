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

# The incremental route stops on any overflow (GRT-0116).  In trial E11 a
# single Metal2 gcell edge over by one track stopped the shift-hold stage,
# which the detailed router resolves, and its DRC report judges the result.
proc end_incremental_route {} {
    global_route -end_incremental -allow_congestion
}

# Detailed routing of the cleared nets
proc route_cleared {report} {
    filler_placement $::fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $report -droute_end_iter $::route_end_iteration -verbose 1
}

# Gate pins over the antenna ratio on the routed wires, as pin name to net
proc antenna_pins {report} {
    check_antennas -report_file $report
    set file [open $report]
    set net_name ""
    set pin_name ""
    set pins [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net_name eq "" || $pin_name eq ""} {
                close $file
                error "$report: a violation outside a net's pin"
            }
            dict set pins $pin_name $net_name
        }
    }
    close $file
    return $pins
}

# Each gate pin over the antenna ratio gets a buffer beside it, so that the
# long wire ends on the buffer's input (sg13g2_buf_8: 0.7254 um2 of gate,
# four times a buf_1) and the pin is reached by a short new net.  Diodes
# from repair_antennas left run R10's net45710 over the ratio through five
# rounds.  Call inside an incremental global route.
# A place level with a block's pin, just outside the halo on the block's
# edge nearer the pin; legalizing takes a cell from there to the nearest
# free site.
proc beside_macro_pin {iterm} {
    set box     [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - [micron [expr {$::macro_halo + $::row_height}]]}]
    } else {
        set y [expr {[$box yMax] + [micron $::macro_halo]}]
    }
    return [list $x $y]
}

proc buffer_antenna_pins {pins prefix} {
    set index 0
    dict for {pin_name net_name} $pins {
        set pin  [get_pins $pin_name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        # A second buffer ahead of an antenna buffer brings no more gate
        if {[string match *_antenna_* [$inst getName]]} {
            puts "ANTENNA left at $pin_name on $net_name, an antenna buffer's input"
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[[$inst getMaster] isBlock]} {
            lassign [beside_macro_pin $iterm] x y
        } else {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        puts "ANTENNA buffer at $pin_name on $net_name"
        set name ${prefix}_$index
        insert_buffer -buffer_cell $::antenna_buffer -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -location [list [to_micron $x] [to_micron $y]] \
            -buffer_name $name -net_name ${name}_net
        incr index
    }
    return $index
}

proc antenna_net_count {pins} {
    return [llength [lsort -unique [dict values $pins]]]
}

# Antenna rounds on the routed database.  Every round is a detailed route
# of the whole die (18 to 28 minutes), so one runs only while the last
# lowered the count.  Returns the count left.
proc mend_antennas {block report prefix} {
    set pins  [antenna_pins $report]
    set count [antenna_net_count $pins]
    puts "ANTENNA after routing: $count nets, [dict size $pins] pins"
    for {set round 0} {$round < $::antenna_rounds && $count > 0} {incr round} {
        set open [dict filter $pins script {pin_name net_name} {
            expr {![string match *_antenna_* [file dirname $pin_name]]}
        }]
        if {![dict size $open]} {
            break
        }
        remove_fillers
        set before [instance_states $block]
        global_route -start_incremental
        set buffered [buffer_antenna_pins $open ${prefix}_${round}]
        legalize_changes $block $before
        puts "ANTENNA round $round: $buffered pins buffered, [clear_changed_wires $block $before {}] nets rerouted"
        end_incremental_route
        route_cleared [file rootname $report]_drc.rpt
        set last  $count
        set pins  [antenna_pins $report]
        set count [antenna_net_count $pins]
        puts "ANTENNA round $round: $count nets left"
        if {$count >= $last} {
            break
        }
    }
    return $count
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
