# ============================================================================
# leaf_lib.tcl : leaf balance of the clock trees, shared by the tree stage
#                (flow/cts.tcl) and the eco_fix stage (flow/eco_fix.tcl)
# ============================================================================
# A clk gate group or a link clock is held against a target arrival.  Loads
# that end more than a window before the target take a delay chain to the
# window's middle.  The callers read the arrivals on the placer's estimates
# (tree stage) or on the routed extraction (eco_fix stage).  The callers set
# ::link_clocks; ::sram_masters, ::clock_gate_masters, ::leaf_delays,
# ::leaf_buffer_cell, ::leaf_buffer_delay, ::balance_delays and
# ::balance_tolerance come from flow/config.tcl.

# Latest rising arrival at the slow corner of every register clock pin of
# clk and the link clocks, in ns, grouped by clock and for clk also by the
# nearest gate above.  Falling-edge registers count half a period earlier,
# and a pin reached by two groups belongs to neither.
proc leaf_groups {} {
    sta::worst_slack_cmd max
    set groups [dict create]
    set owner  [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $::sram_masters || $master in $::clock_gate_masters} {
            continue
        }
        set found [dict create]
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ slow \S+ (\S+) ([\^v]) \(clock} [$path tag] -> clock_name edge]} {
                continue
            }
            if {$clock_name ne "clk" && $clock_name ni $::link_clocks} {
                continue
            }
            set steps [$path pins]
            if {"GATE" in [lmap step $steps { get_property $step lib_pin_name }]} {
                continue
            }
            set key $clock_name
            if {$clock_name eq "clk"} {
                if {[get_full_name [lindex $steps 0]] eq [get_full_name $pin]} {
                    set steps [lreverse $steps]
                }
                set gate "-"
                foreach step $steps {
                    if {[get_property $step lib_pin_name] eq "GCLK"} {
                        set gate [[sta::sta_to_db_inst [get_cells -of_objects $step]] getName]
                    }
                }
                set key "clk $gate"
            }
            set time [expr {1e9 * [$path arrival]}]
            if {$edge eq "v"} {
                set time [expr {$time - 0.5 * [get_property [get_clocks $clock_name] period]}]
            }
            if {![dict exists $found $key] || [dict get $found $key] < $time} {
                dict set found $key $time
            }
        }
        $paths finish
        set name "[[sta::sta_to_db_inst $cell] getName]/[get_property $pin lib_pin_name]"
        dict for {key time} $found {
            dict set groups $key $name $time
            dict lappend owner $name $key
        }
    }
    dict for {name keys} $owner {
        if {[llength $keys] > 1} {
            foreach key $keys {
                dict unset groups $key $name
            }
        }
    }
    return $groups
}

proc delay_node {inst} {
    return [regexp {^sg13g2_(buf|dlygate4sd\d|inv)_} [[$inst getMaster] getName]]
}

proc node_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# {pure latest} of a buffer: pure if every load below it is a leaf of the
# group, latest the latest of those leaves (ns)
proc node_leaves {inst leaves} {
    set name [$inst getName]
    if {[dict exists $::node_memo $name]} {
        return [dict get $::node_memo $name]
    }
    set pure 1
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
                set latest [expr {max($latest, [dict get $leaves $key])}]
            } elseif {[delay_node $load]} {
                lassign [node_leaves $load $leaves] below time
                set pure [expr {$pure && $below}]
                set latest [expr {max($latest, $time)}]
            } else {
                set pure 0
            }
        }
    }
    dict set ::node_memo $name [list $pure $latest]
    return [list $pure $latest]
}

# The gap handed to the chain is half the smallest step above the window's
# middle, so that the last cell is rounded rather than dropped.  Half the
# window is more than that half step, so no chain passes the target.
proc window_gap {target window latest} {
    return [expr {$target - 0.5 * $window - $latest + 0.5 * [lindex $::leaf_delays end]}]
}

# Loads below a buffer whose leaves all end before the window below the
# target, each with the delay that brings its latest leaf nearest the
# window's middle.  A pure buffer is taken whole, at the highest point.
# Early leaves that share a buffer with other loads, such as link registers
# beside the FIFO entry gates, are taken as a set of pins on that buffer's
# net.
proc early_loads {inst leaves target window picks} {
    lassign [node_leaves $inst $leaves] pure latest
    if {$pure && $latest >= 0 && $target - $latest > $window} {
        dict set picks [list "[$inst getName]/A"] [window_gap $target $window $latest]
        return $picks
    }
    set early {}
    set early_latest -1.0
    foreach iterm [[node_output $inst] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set key "[$load getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $leaves $key]} {
            set time [dict get $leaves $key]
            if {$target - $time > $window} {
                lappend early $key
                set early_latest [expr {max($early_latest, $time)}]
            }
        } elseif {[delay_node $load] && [lindex [node_leaves $load $leaves] 0]} {
            set picks [early_loads $load $leaves $target $window $picks]
        }
    }
    if {[llength $early]} {
        dict set picks $early [window_gap $target $window $early_latest]
    }
    return $picks
}

# Delay cells for a gap, largest first.  None may overshoot: a branch that
# ends past the target becomes the next target, which every other branch
# then chases round after round.
proc branch_delays {gap {steps {}}} {
    if {![llength $steps]} {
        set steps $::balance_delays
    }
    set cells {}
    foreach {cell step} $steps {
        while {$step <= $gap && $gap >= $::balance_tolerance} {
            lappend cells $cell
            set gap [expr {$gap - $step}]
        }
    }
    return $cells
}

# The highest delay nodes whose loads are all leaves of the group, and the
# loads below them that end more than the window before the target:
# {picks count}, where picks maps a list of pin names to the delay that
# their chain should add.
proc group_picks {leaves target window} {
    set block [ord::get_db_block]
    set ::node_memo [dict create]
    set tops [dict create]
    dict for {name time} $leaves {
        set slash [string last / $name]
        set iterm [[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
        set node [net_driver [$iterm getNet]]
        if {![delay_node $node]} {
            continue
        }
        while {1} {
            set input [$node findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [catch {net_driver [$input getNet]} parent]
                || ![delay_node $parent] || ![lindex [node_leaves $parent $leaves] 0]} {
                break
            }
            set node $parent
        }
        dict set tops [$node getName] $node
    }
    set picks [dict create]
    set count 0
    dict for {top node} $tops {
        set found [early_loads $node $leaves $target $window {}]
        set picks [dict merge $picks $found]
        incr count [dict size $found]
    }
    return [list $picks $count]
}

# A delay chain for each pick, its cells named prefix_N; returns how many
# cells went in.
proc insert_leaf_delays {picks prefix} {
    set inserted 0
    dict for {names gap} $picks {
        set pins {}
        foreach name $names {
            set slash [string last / $name]
            lappend pins [cell_pin [string range $name 0 $slash-1] [string range $name $slash+1 end]]
        }
        set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        # Registers taken apart from their buffer get a clock buffer of
        # their own beside it, ahead of the chain.  A delay cell that drove
        # them itself over up to 350 um of wire came out at 0.35 to 0.42 ns
        # for its 0.18 ns step.
        if {[llength $names] > 1 || ![string match */A [lindex $names 0]]} {
            lassign [[net_driver [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]] getLocation] x y
            set cell ${prefix}_$inserted
            insert_buffer -buffer_cell $::leaf_buffer_cell -net $net -load_pins $pins \
                -location [list [to_micron $x] [to_micron $y]] -buffer_name $cell -net_name $cell
            set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
            set pins [list [cell_pin [get_full_name [get_cells -of_objects $driver]] A]]
            set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
            set gap [expr {$gap - $::leaf_buffer_delay}]
            incr inserted
        }
        foreach delay [lreverse [branch_delays $gap $::leaf_delays]] {
            set cell ${prefix}_$inserted
            insert_buffer -buffer_cell $delay -net $net -load_pins $pins -buffer_name $cell -net_name $cell
            set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
            set pins [list [cell_pin [get_full_name [get_cells -of_objects $driver]] A]]
            set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
            incr inserted
        }
    }
    return $inserted
}
