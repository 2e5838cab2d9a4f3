# ============================================================================
# eco_fix.tcl : the last electrical and antenna misses, on the routed database
# ============================================================================
# Run R11's sign-off found three misses on the shift-hold stage's database
# that the ECO stages leave: a frame SRAM's A_DOUT[52] drove 66.2 fF at the
# slow corner (at most 64), a register clock pin of lane 0 saw 151.1 ps of
# slew at typical (at most 150), and net45710 kept an antenna ratio of
# 218.64 (at most 200) on the Metal2 that reaches an sg13g2_nor2b_1's B_N,
# through five rounds of repair_antennas in the ECO.  This stage buffers or
# resizes at such pins on the routed database and routes only the nets that
# change.

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] leaf_lib.tcl]

# The antenna ratio that a block's pin carries inside the block, given in
# its LEF as ANTENNAMAXAREACAR, as master/pin to ratio.  check_antennas
# leaves it out; the kit's deck on the GDS counts the block's own metal.
proc macro_pin_ratios {} {
    set ratios [dict create]
    foreach lef $::cell_lefs {
        set file [open $lef]
        set macro ""
        set pin ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+([-\d.eE+]+)\s} $line -> ratio]} {
                set key $macro/$pin
                if {![dict exists $ratios $key] || $ratio > [dict get $ratios $key]} {
                    dict set ratios $key $ratio
                }
            } elseif {[regexp {ANTENNAMAXAREACAR} $line]} {
                close $file
                error "$lef: unread ANTENNAMAXAREACAR line '$line'"
            }
        }
        close $file
    }
    return $ratios
}

# Gate pins whose cumulative antenna ratio on some layer is within the
# margin (a fraction) of a limit that no diode raises, read from
# check_antennas -verbose, as pin name to net.  A block's pin has its own
# ratio from macro_pin_ratios added.  The report holds every pin of every
# net (about 300 MB on this chip) and is deleted once read.
proc near_antenna_pins {report margin} {
    set own_ratios [macro_pin_ratios]
    check_antennas -verbose -report_file $report
    set file [open $report]
    set pins [dict create]
    set net_name ""
    set pin_name ""
    set own 0.0
    set ratio ""
    set read 0
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
            set key $master/[lindex [split $pin_name /] end]
            set own [expr {[dict exists $own_ratios $key] ? [dict get $own_ratios $key] : 0.0}]
        } elseif {[regexp {Cumulative area ratio:\s+([\d.]+)} $line -> ratio]} {
        } elseif {[regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required]} {
            if {$pin_name eq "" || $ratio eq ""} {
                close $file
                error "$report: a cumulative ratio outside a net's pin"
            }
            incr read
            set total [expr {$ratio + $own}]
            if {$required > 0 && $total > $required * (1 - $margin)} {
                if {![dict exists $pins $pin_name]} {
                    puts "ANTENNA near $pin_name on $net_name: $ratio and $own in the block, of $required"
                }
                dict set pins $pin_name $net_name
            }
            set ratio ""
        }
    }
    close $file
    if {!$read} {
        error "$report: no cumulative ratio read"
    }
    file delete $report
    return $pins
}

# A diode beside each of the pins, and a buffer beside each of the block
# pins, legalized with every other cell where they stand, and the changed
# nets' wires cleared for routing.
proc place_antenna_diodes {block pins prefix {block_pins {}}} {
    set master [[ord::get_db] findMaster $::antenna_diode]
    remove_fillers
    set before [instance_states $block]
    global_route -start_incremental
    set index 0
    dict for {pin_name net_name} $pins {
        set pin   [get_pins $pin_name]
        set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box   [$iterm getBBox]
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr index
    }
    set buffers 0
    if {[dict size $block_pins]} {
        set buffers [buffer_antenna_pins $block_pins ${prefix}_buffer]
    }
    global_connect
    legalize_changes $block $before
    puts "ANTENNA $index diodes, $buffers block pins buffered, [clear_changed_wires $block $before {}] nets rerouted"
    end_incremental_route
}

set start [clock seconds]
open_stage eco_hold
set block [ord::get_db_block]
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_corner_spefs [file join $build eco_hold.spef]
report_stage_timing eco_fix_before

remove_fillers
set before [instance_states $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM outputs near their capacitance limit
# ----------------------------------------------------------------------------
# The SRAM views limit each output to 64 fF at the slow corner.  The
# stage's extraction has no metal fill, whose coupling sign-off reads on
# top: A_DOUT[52] read 66.2 fF there.  Each SRAM output whose load at the
# slow corner is over the fraction of the limit gets a buffer beside its
# pin, which then drives the net's loads.
set sram_output_max_cap 0.064
set fix_cap_fraction    0.90
set fix_cap_cell        sg13g2_buf_4

# Total capacitance of a net at the slow corner in pF, read from report_net
proc net_capacitance {name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 $name
    set text [sta::redirect_string_end]
    # One figure, or a range over the corner's min and max
    if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?\s*\n} $text -> low high]} {
        error "cannot read the capacitance of net $name:\n$text"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

set cap_fixed 0
set sram_outputs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr sram_outputs
        set sta_net [get_full_name [get_nets -of_objects [cell_pin [$inst getName] [[$iterm getMTerm] getName]]]]
        set load [net_capacitance $sta_net]
        if {$load <= $fix_cap_fraction * $sram_output_max_cap} {
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lappend loads [cell_pin [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
        if {[catch {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }]} {
            lassign [$inst getLocation] x y
        }
        puts [format "FIX capacitance %-60s %.4f pF" $sta_net $load]
        insert_buffer -buffer_cell $fix_cap_cell -net $sta_net -load_pins $loads \
            -location [list [to_micron $x] [to_micron $y]] \
            -buffer_name fix_cap_$cap_fixed -net_name fix_cap_${cap_fixed}_net
        incr cap_fixed
    }
}
puts "FIX $cap_fixed of $sram_outputs SRAM outputs over [format %.0f [expr {100 * $fix_cap_fraction}]]% of $sram_output_max_cap pF buffered"

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# Sign-off holds every clock pin to 150 ps at the typical corner.  In run
# R11 one register of lane 0's log unit read 151.1 ps there, behind a
# far-leaf buffer (sg13g2_buf_4) that drove six leaf buffers' inputs; the
# flow reads that pin at 0.238 ns at the slow corner, so typical is about
# 0.63 of slow here.  Each clock buffer that drives a register clock pin
# over the bound at slow takes the next larger buffer in place.  The bound
# keeps a fifth of the limit: 0.8 * 0.150 / 0.63.
set fix_clock_slew_bound 0.19
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
sta::worst_slack_cmd max
set resized [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]: '$slew'"
    }
    if {$slew <= $fix_clock_slew_bound} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![dict exists $larger $master]} {
        puts [format "FIX clock slew %-60s %.3f ns left: %s of %s has no larger buffer here" \
                  [get_full_name $pin] $slew $master $name]
        continue
    }
    puts [format "FIX clock slew %-60s %.3f ns, %s of %s" [get_full_name $pin] $slew $master $name]
    dict set resized $name [dict get $larger $master]
}
dict for {name master} $resized {
    replace_cell [get_cells $name] $master
}
puts "FIX [dict size $resized] clock buffers resized for clock-pin slew over $fix_clock_slew_bound ns at slow"

# ----------------------------------------------------------------------------
# Leaf balance on the extraction
# ----------------------------------------------------------------------------
# The tree stage balances the leaves on the placer's estimates, and the
# routed extraction moves whole branches by up to 0.19 ns against them: run
# R13's detailed route read lane 0's log gate group at 0.370 ns (at most
# 0.35), which the tree stage had estimated at 0.181 ns, one branch 0.10 ns
# later and another 0.07 ns earlier than estimated.  Here the arrivals are
# the extraction's.  Each clk gate group or link clock that spreads over its
# bound takes the tree stage's leaf balance once, against its latest leaf,
# and the hold repair below follows.  Groups within the bound are left
# alone.
set link_clocks {afe_clk0 afe_clk1 afe_clk2 afe_clk3}
set fix_leaf_bound_clk   0.30
set fix_leaf_window_clk  0.20
set fix_leaf_bound_link  0.45
set fix_leaf_window_link 0.30
set leaf_picks [dict create]
set leaf_groups_over 0
dict for {key leaves} [leaf_groups] {
    if {![dict size $leaves]} {
        continue
    }
    set times [dict values $leaves]
    set target [tcl::mathfunc::max {*}$times]
    set span [expr {$target - [tcl::mathfunc::min {*}$times]}]
    set clk [string match "clk *" $key]
    if {$span <= ($clk ? $fix_leaf_bound_clk : $fix_leaf_bound_link)} {
        continue
    }
    incr leaf_groups_over
    lassign [group_picks $leaves $target [expr {$clk ? $fix_leaf_window_clk : $fix_leaf_window_link}]] found count
    set leaf_picks [dict merge $leaf_picks $found]
    puts [format "FIX leaf group %-64s %5d leaves, spread %.3f ns, target %.3f, %d branches early" \
        $key [llength $times] $span $target $count]
}
set leaf_inserted [insert_leaf_delays $leaf_picks fix_leaf]
puts "FIX $leaf_groups_over leaf groups over their bound, [dict size $leaf_picks] branches delayed with $leaf_inserted cells"

# ----------------------------------------------------------------------------
# Antenna pins
# ----------------------------------------------------------------------------
puts "FIX [buffer_antenna_pins [antenna_pins [file join $build eco_fix_antennas_before.rpt]] fix_antenna] antenna pins buffered"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# A larger clock buffer brings its registers' clock earlier, which takes
# hold margin from the paths that they launch.  Hold is repaired with the
# ECO's margin, on the extraction (new nets have their pins' loads alone).
set fix_hold_margin 0.05
set_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $fix_hold_margin

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
legalize_changes $block $before
set cleared [clear_changed_wires $block $before {}]
puts "ECO_FIX $cleared nets rerouted"
end_incremental_route
log_time repair $start
set threads $route_threads
set_thread_count $threads
if {$cleared} {
    route_cleared [file join $build eco_fix_drc.rpt]
    set left [mend_antennas $block [file join $build eco_fix_antennas_mend.rpt] fix_antenna_mend]
    puts "ANTENNA $left nets left"

    # On a clock leaf net a buffer hands the long wire on to the next small
    # gate (lane 0's register tree in run R18: fix_leaf_444699, then
    # fix_leaf_244697 at a ratio of 340), so each pin still over the ratio
    # gets a diode beside it, which guards every gate on that wire.
    if {$left} {
        set diode_report [file join $build eco_fix_antennas_diode.rpt]
        place_antenna_diodes $block [antenna_pins $diode_report] fix_antenna_diode
        route_cleared [file join $build eco_fix_diode_drc.rpt]
        puts "ANTENNA [antenna_net_count [antenna_pins $diode_report]] nets left after the diodes"
    }
} else {
    filler_placement $fill_cells
    global_connect
}

# ----------------------------------------------------------------------------
# Gates near the antenna ratio
# ----------------------------------------------------------------------------
# check_antennas judges each layer's cumulative ratio against 200 with no
# margin, and the kit's deck on the GDS reads a little more: on run R19,
# hold40468/A read 198.03 here and 201.9 there, and the SCD pin of
# u_core.g_link[1].u_link.bad 197.69 and 200.1 (tests/antenna_layers.py).
# Each gate pin within the margin of the ratio, on a layer that no diode
# reaches, gets a diode beside it.
#
# A block's input carries its own metal as well (82.4 on an SRAM address
# pin), which check_antennas leaves out.  On run R20 lane 2's I accumulator
# macro's B_ADDR[7] read 132.91 here on Metal4 and 215.7 in the kit's deck:
# its SRAM diode stood 45 um below the pin, but the router had joined it
# over Metal5, so the 129 um of Metal4 up to the pin counted without it.  A
# second diode could be joined in the same way, so each such pin gets an
# antenna buffer outside the halo that drives it alone, and its net is the
# short wire across the halo.
set near_antenna_margin 0.05
set near [near_antenna_pins [file join $build eco_fix_antennas_verbose.rpt] $near_antenna_margin]
set near_block_pins [dict filter $near script {pin_name net_name} {
    [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getMaster] isBlock
}]
set near_gate_pins [dict filter $near script {pin_name net_name} {
    expr {![dict exists $near_block_pins $pin_name]}
}]
puts "ANTENNA [dict size $near] pins within [expr {round($near_antenna_margin * 100)}]% of the ratio,\
    [dict size $near_block_pins] of them block pins"
if {[dict size $near]} {
    set_thread_count $route_threads
    place_antenna_diodes $block $near_gate_pins fix_near_diode $near_block_pins
    route_cleared [file join $build eco_fix_near_drc.rpt]
    puts "ANTENNA [antenna_net_count [antenna_pins [file join $build eco_fix_antennas_near.rpt]]] nets left after the near diodes"
}
save_stage eco_fix
extract_saved eco_fix
log_time detailed_route $start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build eco_fix_antennas.rpt]
report_stage_timing eco_fix
log_time eco_fix $start
