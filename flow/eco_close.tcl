# ============================================================================
# eco_close.tcl : closing ECO on the routed database of the eco_fix stage
# ============================================================================
# Run R23's sign-off and own checks left three small misses on the eco_fix
# database, each mended here on the routed database:
#
#   - clock-pin slew at typical: 203.5 ps at u_core.tracks_clear's CLK and
#     197.5 ps at core_host_irq's (at most 150).  Both hang at the far end
#     of a clock net whose driver, wire45255, is an sg13g2_buf_16 about
#     900 um away, so eco_fix could not size it up;
#   - afe_clk1's leaf spread: 0.512 ns at slow in tests/clock_tree.py (at
#     most 0.5), 2.977 ns at u_fifo.memory[334] to 3.490 ns at memory[8];
#   - hold at fast: -0.000187 ns at u_core.g_link_reset[1].u_front_reset's
#     released register, and 0.003 to 0.028 ns at five more afe_clk1
#     endpoints; the flow's own timing of eco_fix read -0.028 ns there.
#
# It also reduces the compact rebuffer chains that the setup repairs leave
# and sizes up weak buffers on the worst setup paths (see below).  Only the cells and nets that change are placed and routed
# again; every other cell keeps its place and every other wire its route.

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] leaf_lib.tcl]
source [file join [file dirname [info script]] chains.tcl]

set start [clock seconds]
open_stage eco_fix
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
read_corner_spefs [file join $build eco_fix.spef]
report_stage_timing eco_close_before

remove_fillers
set before [instance_states $block]

# ----------------------------------------------------------------------------
# Compact rebuffer chains
# ----------------------------------------------------------------------------
# The placement's setup repair can string dozens of rebuffer cells in a row
# whose cells all stand within a few tens of um of the driver that feeds
# them, each driving under 0.03 pF.  Such a chain is no repeater: it only
# adds about 0.12 ns a cell.  Trial T35's eco_fix database read -0.648 ns
# at u_base remainder[101] behind one of 45 cells whose driver and final
# load stand 16 um apart, and all of its other clk paths met.  Of each
# chain of four or more whose cells all lie within the reach of its driver,
# every cell but the last is taken out, so that the driver feeds the last
# cell over a short wire and that cell drives the chain's loads as before.
# The cells are taken out by the database alone, before the incremental
# route starts: remove_buffers after its start stopped on the chain's short
# routes (GRT-0703), and with it before the start trial T35's eco_close
# crashed later, in its hold section (cause not found).  The last cell's input
# joins its new net only once the route has started, so that the route
# marks that net for rerouting; its wires are cleared below.
set close_chain_reach 100.0
set chain_drivers {}
set chain_removed 0
set chain_joins {}
foreach chain [buffer_chains rebuffer* 4] {
    set head  [$block findInst [lindex $chain 0]]
    set input [[$head findITerm A] getNet]
    if {$input eq "NULL" || [catch {net_driver $input} driver]} {
        continue
    }
    lassign [$driver getLocation] x0 y0
    set far 0
    foreach name $chain {
        lassign [[$block findInst $name] getLocation] x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    set far [to_micron $far]
    if {$far > $close_chain_reach} {
        puts [format "CLOSE chain kept    %-40s %3d cells, %.1f um from its driver" \
                  [$driver getName] [llength $chain] $far]
        continue
    }
    puts [format "CLOSE chain reduced %-40s %3d cells, %.1f um from its driver" \
              [$driver getName] [llength $chain] $far]
    set last [$block findInst [lindex $chain end]]
    [$last findITerm A] disconnect
    set outputs {}
    foreach name [lrange $chain 0 end-1] {
        set inst [$block findInst $name]
        lappend outputs [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
    }
    foreach output $outputs {
        if {[llength [$output getITerms]] || [llength [$output getBTerms]]} {
            error "chain at [$driver getName]: net [$output getName] keeps pins without the chain"
        }
        odb::dbNet_destroy $output
    }
    lappend chain_joins [list [$last findITerm A] $input]
    lappend chain_drivers [$driver getName]
    incr chain_removed [expr {[llength $chain] - 1}]
}
# ----------------------------------------------------------------------------
# Late leaves of the link clocks
# ----------------------------------------------------------------------------
# The tree stage holds each link clock against its latest leaf.  In run R31
# one far branch of afe_clk1 set that target 1.7 ns after its earliest
# leaves, so that nearly all of its 756 leaves took delay chains, and after
# routing and eco_fix's own balance they spread from 4.56 to 5.79 ns, where
# the other links spread 0.34 ns with no chain.  Holding the rest against
# that latest leaf would add a chain to most leaves once more.  First the
# leaves later than the link's ninetieth percentile shed leaf delay cells
# that serve late leaves alone, a cell's nominal delay at a time from the
# top, as long as no leaf below it ends more than the window before that
# percentile.  The cells go by the database alone and their loads join the
# cell's input net once the route has started, as the chains' last cells do.
# Leaf delay cells of the tree and ECO stages, with their nominal delay
proc trim_delay {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(clk_leaf|fix_leaf|close_leaf)_} [$inst getName]] || ![dict exists $::leaf_delays $master]} {
        return 0.0
    }
    return [dict get $::leaf_delays $master]
}

# {pure earliest latest} of a cell: pure if every load below it is a leaf
# of the group
proc node_span {inst leaves} {
    set name [$inst getName]
    if {[dict exists $::span_memo $name]} {
        return [dict get $::span_memo $name]
    }
    set pure 1
    set earliest 1e9
    set latest -1.0
    set net [node_output $inst]
    if {$net eq "NULL"} {
        set pure 0
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set key "[$load getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $leaves $key]} {
                set time [dict get $leaves $key]
                set earliest [expr {min($earliest, $time)}]
                set latest [expr {max($latest, $time)}]
            } elseif {[delay_node $load]} {
                lassign [node_span $load $leaves] below low high
                set pure [expr {$pure && $below}]
                set earliest [expr {min($earliest, $low)}]
                set latest [expr {max($latest, $high)}]
            } else {
                set pure 0
            }
        }
    }
    if {$latest < 0} {
        set pure 0
    }
    dict set ::span_memo $name [list $pure $earliest $latest]
    return [list $pure $earliest $latest]
}

# Delay cells above a cell up to the first that is not one, nearest first
proc delay_ancestors {inst} {
    set found {}
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [catch {net_driver [$input getNet]} parent]
            || ![delay_node $parent]} {
            return $found
        }
        lappend found $parent
        set inst $parent
    }
}

# The leaf delay cells to take out of one link clock, so that its leaves
# later than the target come back towards it while no leaf below a removed
# cell ends earlier than the window below the target.
proc late_trims {leaves target window} {
    set ::span_memo [dict create]
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set delay [trim_delay $inst]
        if {$delay <= 0.0} {
            continue
        }
        lassign [node_span $inst $leaves] pure earliest latest
        if {!$pure || $latest <= $target} {
            continue
        }
        lappend candidates [list [llength [delay_ancestors $inst]] $inst $delay $earliest $latest]
    }
    set removed [dict create]
    foreach entry [lsort -integer -index 0 $candidates] {
        lassign $entry level inst delay earliest latest
        set shift 0.0
        foreach parent [delay_ancestors $inst] {
            if {[dict exists $removed [$parent getName]]} {
                set shift [expr {$shift + [dict get $removed [$parent getName]]}]
            }
        }
        set latest [expr {$latest - $shift}]
        set earliest [expr {$earliest - $shift}]
        if {$latest - $delay < $target - 0.5 * $window + 0.0 && $latest - $target < 0.5 * $delay} {
            continue
        }
        if {$earliest - $delay < $target - $window} {
            continue
        }
        dict set removed [$inst getName] $delay
    }
    return $removed
}

set link_clocks {afe_clk0 afe_clk1 afe_clk2 afe_clk3}
set close_trim_quantile    0.90
set close_leaf_window_link 0.44
set trim_removed [dict create]
dict for {key leaves} [leaf_groups] {
    if {$key ni $link_clocks || ![dict size $leaves]} {
        continue
    }
    set times [lsort -real [dict values $leaves]]
    set target [lindex $times [expr {int($close_trim_quantile * [llength $times])}]]
    set removed [late_trims $leaves $target $close_leaf_window_link]
    puts [format "CLOSE trim %-10s %5d leaves, %.3f to %.3f ns, target %.3f, %d delay cells out" $key \
              [llength $times] [lindex $times 0] [lindex $times end] $target [dict size $removed]]
    set trim_removed [dict merge $trim_removed $removed]
}
set trim_joins {}
set trim_inputs [dict create]
dict for {name delay} $trim_removed {
    set inst [$block findInst $name]
    dict set trim_inputs [[node_output $inst] getName] [[$inst findITerm A] getNet]
}
dict for {name delay} $trim_removed {
    set output [node_output [$block findInst $name]]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![dict exists $trim_removed [[$iterm getInst] getName]]} {
            lappend trim_joins [list $iterm [$output getName]]
        }
        $iterm disconnect
    }
}
# A load of a removed cell joins the input of the first cell above it that stays.
set trim_final [dict create]
dict for {name net} $trim_inputs {
    while {[dict exists $trim_inputs [$net getName]]} {
        set net [dict get $trim_inputs [$net getName]]
    }
    dict set trim_final $name $net
}
dict for {name delay} $trim_removed {
    set inst [$block findInst $name]
    set output [node_output $inst]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] || [llength [$output getBTerms]]} {
        error "trim at $name: net [$output getName] keeps pins without the cell"
    }
    odb::dbNet_destroy $output
}
set trim_nets [dict create]
foreach join $trim_joins {
    lassign $join iterm name
    set net [dict get $trim_final $name]
    dict set trim_nets [$net getName] $net
}
set trim_drivers {}
dict for {name net} $trim_nets {
    lappend trim_drivers [[net_driver $net] getName]
}
puts "CLOSE [dict size $trim_removed] late leaf delay cells removed, [llength $trim_joins] loads joined to [dict size $trim_nets] nets"

global_route -start_incremental
foreach join $trim_joins {
    lassign $join iterm name
    $iterm connect [dict get $trim_final $name]
}
foreach join $chain_joins {
    lassign $join iterm net
    $iterm connect $net
}
puts "CLOSE [llength $chain_drivers] compact chains reduced, $chain_removed rebuffer cells removed"

# ----------------------------------------------------------------------------
# Weak buffers on the worst paths
# ----------------------------------------------------------------------------
# No stage after eco repairs setup, and repair_timing here made run R25's
# timing worse.  Run R30's first eco_close left link 2's merge_data[2] at
# -0.031 ns at slow after its first route, on the link FIFO's read path
# through the placement's fanout buffers: sg13g2_buf_1 and sg13g2_buf_2
# cells at 0.27 to 1.12 ns of slew, one sg13g2_buf_1 on 0.177 pF taking
# 0.91 ns.  On each path that ends within the floor below at slow, every such
# buffer whose output slew is over the bound takes the next size that the
# flow allows, sg13g2_buf_4.  This is done here, ahead of the hold repair,
# and again on the routed extraction below.
set close_setup_floor 0.10
set close_weak_slew   0.25
set close_weak_cells  {sg13g2_buf_1 sg13g2_buf_2}
set close_strong_cell sg13g2_buf_4
proc size_weak_buffers {} {
    set floor $::close_setup_floor
    # Path ends are read out in full before anything else is asked (see the
    # hold section below).
    sta::worst_slack_cmd max
    set setup_ends {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $floor] {
        lappend setup_ends [list [get_full_name [$path_end pin]] [expr {1e9 * [$path_end slack]}] \
                                [lmap step [[$path_end path] pins] { get_full_name $step }]]
    }
    set strong [[ord::get_db] findMaster $::close_strong_cell]
    set sized_all {}
    foreach setup_end $setup_ends {
        lassign $setup_end end slack steps
        set sized 0
        foreach step $steps {
            set pin [get_pins -quiet $step]
            if {$pin eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] getName] ni $::close_weak_cells || [$inst getName] in $sized_all} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                error "no slew at $step: '$slew'"
            }
            if {$slew <= $::close_weak_slew} {
                continue
            }
            puts [format "CLOSE setup weak %-40s %-14s %.3f ns of slew" [$inst getName] \
                      [[$inst getMaster] getName] $slew]
            $inst swapMaster $strong
            lappend sized_all [$inst getName]
            incr sized
        }
        puts [format "CLOSE setup end %-60s %.3f ns, %d buffers sized" $end $slack $sized]
    }
    puts "CLOSE [llength $setup_ends] setup ends under $floor ns, [llength $sized_all] weak buffers sized"
    return [llength $sized_all]
}
size_weak_buffers

# ----------------------------------------------------------------------------
# Clock-pin slew at the far end of a net
# ----------------------------------------------------------------------------
# The typical corner reads about 0.63 of the slow one at a clock pin (see
# eco_fix.tcl), so 0.19 ns at slow keeps a fifth of the 150 ps limit.  The
# register clock pins over it on one net are grouped by place, and each
# group takes a buffer of its own at its centre, which drives it alone; the
# long wire then ends at that buffer's input, where no clock-pin limit
# applies.  In run R30 one sg13g2_buf_4 took every far pin of a net, up to
# 234 um apart, and its pins read up to 0.354 ns once routed.
set close_slew_bound 0.19
set close_slew_cell  sg13g2_buf_8
set close_slew_span  80.0

# Groups of {x y pin} points, each within the span of its first point.
proc place_groups {points span} {
    set groups {}
    while {[llength $points]} {
        lassign [lindex $points 0] x0 y0
        set group {}
        set rest {}
        foreach point $points {
            lassign $point x y
            if {abs($x - $x0) + abs($y - $y0) <= $span} {
                lappend group $point
            } else {
                lappend rest $point
            }
        }
        lappend groups $group
        set points $rest
    }
    return $groups
}

proc pin_point {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}

# A buffer of the given cell at the centre of each group of pins; returns
# how many went in, named prefix_N.
proc buffer_pin_groups {net pins cell prefix first} {
    set made $first
    set points [lsort -integer -index 0 [lmap pin $pins { pin_point $pin }]]
    foreach group [place_groups $points [micron $::close_slew_span]] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        set name ${prefix}_$made
        insert_buffer -buffer_cell $cell -net $net -load_pins [lmap point $group { lindex $point 2 }] \
            -location [list [to_micron $x] [to_micron $y]] -buffer_name $name -net_name ${name}_net
        incr made
    }
    return [expr {$made - $first}]
}

# Register clock pins over the bound at slow, by net.
proc slow_clock_pins {} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]: '$slew'"
        }
        if {$slew <= $::close_slew_bound} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        puts [format "CLOSE clock slew %-60s %.3f ns on %s" [get_full_name $pin] $slew $net]
        dict lappend found $net $pin
    }
    return $found
}
set far_pins [slow_clock_pins]
set slew_buffers 0
dict for {net pins} $far_pins {
    incr slew_buffers [buffer_pin_groups $net $pins $close_slew_cell close_slew $slew_buffers]
}
puts "CLOSE $slew_buffers clock buffers put in at [dict size $far_pins] far ends"

# ----------------------------------------------------------------------------
# Link clock leaf spread
# ----------------------------------------------------------------------------
# tests/clock_tree.py reads the link clocks with 5% OCV, which widens the
# spread of eco_fix's own reading by about 0.02 ns; 0.44 ns here keeps
# 0.5 ns there.  A link clock over it takes the leaf balance once more:
# leaves that end more than the window before the latest get a delay to the
# window's middle.  clk's groups are left alone.
set close_leaf_bound_link  0.44
set leaf_picks [dict create]
set leaf_groups_over 0
dict for {key leaves} [leaf_groups] {
    if {$key ni $link_clocks || ![dict size $leaves]} {
        continue
    }
    set times [dict values $leaves]
    set target [tcl::mathfunc::max {*}$times]
    set span [expr {$target - [tcl::mathfunc::min {*}$times]}]
    puts [format "CLOSE link clock %-10s %5d leaves, spread %.3f ns" $key [llength $times] $span]
    if {$span <= $close_leaf_bound_link} {
        continue
    }
    incr leaf_groups_over
    lassign [group_picks $leaves $target $close_leaf_window_link] found count
    set leaf_picks [dict merge $leaf_picks $found]
    puts [format "CLOSE leaf group %-10s target %.3f, %d branches early" $key $target $count]
}
set leaf_inserted [insert_leaf_delays $leaf_picks close_leaf]
puts "CLOSE $leaf_groups_over link clocks over their bound, [dict size $leaf_picks] branches delayed with $leaf_inserted cells"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Sign-off read hold at fast up to 0.03 ns better than this stage's own
# extraction at the same endpoints (run R23); the margin covers that and the
# new leaves' estimates.
set close_hold_margin 0.06
set_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $close_hold_margin

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
legalize_changes $block $before
set cleared [clear_changed_wires $block $before [concat $chain_drivers $trim_drivers]]
puts "ECO_CLOSE $cleared nets rerouted"
end_incremental_route
log_time repair $start
set_thread_count $route_threads
route_cleared [file join $build eco_close_drc.rpt]
puts "ANTENNA [mend_antennas $block [file join $build eco_close_antennas_mend.rpt] close_antenna_mend] nets left"
save_stage eco_close
extract_saved eco_close
log_time detailed_route $start

# ----------------------------------------------------------------------------
# Hold on the extraction
# ----------------------------------------------------------------------------
# Endpoints still short of the floor at fast on the routed extraction take
# a delay cell at their pin, if setup at slow leaves room for it, and only
# their nets are routed again.
set close_hold_floor  0.03
set close_setup_room  1.0
set_thread_count $threads
set short {}
# The path ends are read out in full, with the setup search already up to
# date, before any pin's setup slack is asked for: asked for between two of
# them, it crashed trial T35's eco_close on the second path end (signal 11,
# in the formatting of a delay), as a new search frees the path ends.
sta::worst_slack_cmd max
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $close_hold_floor] {
    # slack in seconds
    lappend hold_ends [list [$path_end pin] [expr {1e9 * [$path_end slack]}]]
}
foreach hold_end $hold_ends {
    lassign $hold_end pin hold
    # the pin's setup slack in ns
    set setup [get_property $pin slack_max]
    set name  [get_full_name $pin]
    if {![string is double -strict $setup] || $setup < $close_setup_room} {
        puts [format "CLOSE hold left %-60s %.3f ns, setup %s" $name $hold $setup]
        continue
    }
    puts [format "CLOSE hold %-60s %.3f ns, setup %.3f ns" $name $hold $setup]
    lappend short $pin
}
# The setup paths are read on the same extraction; their weak buffers are
# sized once the incremental route has started.
sta::worst_slack_cmd max
set setup_short [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 1 \
                              -endpoint_path_count 1 -slack_max $close_setup_floor]]

# Clock pins still over the slew bound on the routed extraction: in run R30
# nothing read them again, and the leaf balance above had taken some of a
# far buffer's loads away, so that it stood 137 um from the rest.  A
# buffer driver takes the next size up to sg13g2_buf_16; the pins of any
# other driver, or of one already at that size, take buffers by place.
set close_slew_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set routed_slow_pins [slow_clock_pins]
if {[llength $short] || $setup_short || [dict size $routed_slow_pins]} {
    remove_fillers
    set before [instance_states $block]
    global_route -start_incremental
    set weak_sized [size_weak_buffers]
    set slew_sized 0
    set slew_added 0
    dict for {net pins} $routed_slow_pins {
        set driver [net_driver [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]]
        set size [lsearch -exact $close_slew_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $close_slew_sizes] - 1} {
            set master [lindex $close_slew_sizes [expr {$size + 1}]]
            puts "CLOSE clock driver [$driver getName] sized to $master"
            $driver swapMaster [[ord::get_db] findMaster $master]
            incr slew_sized
        } else {
            incr slew_added [buffer_pin_groups $net $pins $close_slew_cell close_routed_slew $slew_added]
        }
    }
    puts "CLOSE [dict size $routed_slow_pins] clock nets over the slew bound: $slew_sized drivers sized, $slew_added buffers put in"
    set index 0
    foreach pin $short {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $hold_mend_cell -net $net -load_pins $pin \
            -buffer_name close_hold_$index -net_name close_hold_${index}_net
        incr index
    }
    legalize_changes $block $before
    puts "ECO_CLOSE $index hold endpoints mended, $weak_sized weak buffers sized, [clear_changed_wires $block $before {}] nets rerouted"
    end_incremental_route
    set_thread_count $route_threads
    route_cleared [file join $build eco_close_hold_drc.rpt]
    puts "ANTENNA [mend_antennas $block [file join $build eco_close_hold_antennas_mend.rpt] close_hold_antenna] nets left"
    save_stage eco_close
    extract_saved eco_close
    set_thread_count $threads
} else {
    puts "ECO_CLOSE no hold endpoint under $close_hold_floor ns at fast and no setup end under $close_setup_floor ns at slow"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build eco_close_antennas.rpt]
report_stage_timing eco_close
log_time eco_close $start
