# ============================================================================
# cts.tcl : clock trees, macro clock lead and timing repair
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage place
read_wire_rc
set sdc_file [file join $root constraints firefinch_func.sdc]
read_sdc $sdc_file
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would balance the macros with the registers.  Their clock
# pins leave the tree here and join their unit's gated clock after it, ahead
# of the register leaves.
set macro_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[regexp {CLK$} [[$iterm getMTerm] getName]] && $net ne "NULL"} {
            dict lappend macro_clock [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}

# ----------------------------------------------------------------------------
# Clock gates at their leaves
# ----------------------------------------------------------------------------
# The placer leaves a gate where its enable logic pulls it, up to 1 mm from
# the registers it clocks, and the tree below then spans both.  Each gate
# moves to the centre of its loads, the deepest gates first, so that a
# parent gate sees where its children went.  The enable wire grows by the
# same distance, which the gate's early clock pays for.
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[catch {net_driver $net} driver] || [[$driver getMaster] getName] ni $::clock_gate_masters} {
            break
        }
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_masters} {
        lappend gates [list [gate_depth $inst] $inst]
    }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
    set inst [lindex $entry 1]
    set sx 0
    set sy 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        continue
    }
    $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    incr moved
}
detailed_placement
puts "GATES $moved clock gates moved to the centre of their loads"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Every clock of the mode gets its tree: clk through its root, unit and lane
# gates, the four link clocks and spi_sck.
#
# Left to choose, the builder took sg13g2_buf_16 for every tree and sink
# buffer (run R27).  In run R30 the clock network drew 8.97 of the 16.90 mW
# of doze power at slow, 0.43 mW more than release 1.8 and as much more at
# full load, which took the doze ratio to 30.51%.  The tree levels take
# sg13g2_buf_8 and the sink clusters, at most eight registers within 60 um,
# sg13g2_buf_4; the root keeps sg13g2_buf_16.
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_sink_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -apply_ndr none
log_time clock_tree_synthesis $start

# ----------------------------------------------------------------------------
# Macro clock branches
# ----------------------------------------------------------------------------
# Each macro takes one buffer of its own, fed from the gate's output net.
set macro_buffers [dict create]
dict for {name pins} $macro_clock {
    set inst [$block findInst $name]
    set net  [lindex $pins 0 1]
    set loads {}
    foreach entry $pins {
        lassign $entry pin
        [$inst findITerm $pin] connect [$block findNet $net]
        lappend loads [cell_pin $name $pin]
    }
    insert_buffer -buffer_cell $macro_clock_buffer -net $net -load_pins $loads \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    # The tool may number the buffer's name, so it is found as the driver.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    dict set macro_buffers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $name
}
# ----------------------------------------------------------------------------
# Gate trunks
# ----------------------------------------------------------------------------
# The tree builder reaches a gate's clock pin through a clustered tree over
# every sink of the parent's net, so in run R5 the unit and lane gates took
# their clock 1.6 to 2.7 ns after the root gate's output, and the lanes'
# stage gates 1.5 ns after their lane gate.  Each gate that lies further
# than the reach from the cell that drives its clock is taken off that tree
# and fed by a trunk of its own from the parent's output buffer: a buffer
# every step along the shorter side first, ending at the gate.  Buffers that the
# tree then leaves without a load go.
proc trunk_points {from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set points {}
    set corner [list $x1 $y0]
    if {abs($y1 - $y0) < abs($x1 - $x0)} {
        set corner [list $x0 $y1]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $step)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$index * double($length) / ($count + 1)}]
        lassign $corner cx cy
        set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
        if {$along <= $first} {
            set t [expr {$first > 0 ? $along / $first : 0.0}]
            lappend points [list [expr {round($x0 + $t * ($cx - $x0))}] [expr {round($y0 + $t * ($cy - $y0))}]]
        } else {
            set rest [expr {$length - $first}]
            set t [expr {($along - $first) / $rest}]
            lappend points [list [expr {round($cx + $t * ($x1 - $cx))}] [expr {round($cy + $t * ($y1 - $cy))}]]
        }
    }
    return $points
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_trunk {gate source master step serial} {
    set block [ord::get_db_block]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    set points [trunk_points [centre_of $source] [centre_of $gate] $step]
    set net [[$source findITerm GCLK] getNet]
    set index 0
    foreach point $points {
        set buffer [odb::dbInst_create $block $master clk_trunk_${serial}_$index]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clk_trunk_${serial}_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        incr index
    }
    $clock_pin connect $net
    return $index
}

proc remove_unloaded_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match clkbuf* [$inst getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

set trunk_reach  [micron $trunk_reach_um]
set trunk_step   [micron $trunk_step_um]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunks 0
set trunk_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} {
        continue
    }
    # The parent gate is found through the tree builder's buffers.
    set net [[$inst findITerm CLK] getNet]
    set source ""
    while {$net ne "NULL"} {
        if {[catch {net_driver $net} driver]} {
            break
        }
        if {[[$driver getMaster] getName] in $clock_gate_masters} {
            set source $driver
            break
        }
        if {![string match clkbuf* [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source eq ""} {
        continue
    }
    lassign [centre_of $inst] x1 y1
    lassign [centre_of $source] x0 y0
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $trunk_reach} {
        continue
    }
    incr trunk_buffers [build_trunk $inst $source $trunk_master $trunk_step $trunks]
    incr trunks
}
puts "TRUNK $trunks gates on trunks of $trunk_buffers buffers, [remove_unloaded_buffers] tree buffers left without a load removed"

# A gate's own output is weak (sg13g2_slgcp_1): in run R5 the lane gates
# took 0.7 to 1.4 ns from clock pin to output with their trees and trunks on
# it.  Each gate drives one strong buffer beside it, which drives the rest.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [cell_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    lassign [centre_of $inst] x y
    insert_buffer -buffer_cell $gate_output_buffer -net [$net getName] -load_pins $loads \
        -location [list [to_micron $x] [to_micron $y]] \
        -buffer_name clk_gate_out_$gate_buffers -net_name clk_gate_out_$gate_buffers
    incr gate_buffers
}
puts "GATE_BUFFERS $gate_buffers gate outputs buffered with $gate_output_buffer"

# A gate that drives gates below it as well as registers of its own gives
# those registers a strong buffer at their centre, ahead of their tree, so
# that the balance below can delay them alone.  The macros' clock buffers
# stay on the gate's net: in run R15 they hung on that buffer, and the
# chains that delayed the lane gates' own registers (up to 0.35 ns) took
# lanes 1 and 2's macros along, whose lead over the registers that face
# them fell to 0.38 to 0.47 ns routed (at least 0.5 ns).
set leaves_buffers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clk_gate_out_* [[$iterm getInst] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set pins {}
    set below 0
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match clk_trunk_* [$load getName]] || [[$load getMaster] getName] in $clock_gate_masters} {
            incr below
            continue
        }
        if {[dict exists $macro_buffers [$load getName]]} {
            continue
        }
        lappend pins [cell_pin [$load getName] [[$iterm getMTerm] getName]]
        lassign [centre_of $load] x y
        incr sx $x
        incr sy $y
    }
    if {!$below || ![llength $pins]} {
        continue
    }
    set name clk_leaves_[dict size $leaves_buffers]
    insert_buffer -buffer_cell $gate_output_buffer -net [$net getName] -load_pins $pins \
        -location [list [to_micron [expr {$sx / [llength $pins]}]] [to_micron [expr {$sy / [llength $pins]}]]] \
        -buffer_name $name -net_name $name
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    dict set leaves_buffers [$inst getName] [get_full_name [get_cells -of_objects $driver]]
}
puts "LEAVES_BUFFERS [dict size $leaves_buffers] gates' own registers buffered apart from the gates below"

# ----------------------------------------------------------------------------
# Far leaves
# ----------------------------------------------------------------------------
# The tree builder leaves some clock nets with a few far sinks on one
# buffer: leaves of lane 0 spread over 1.2 mm had 0.54 ns of slew at the
# slow corner, and run R3 failed clock-pin slew at typical there.  Loads
# further than the reach from their driver are grouped by distance, and each
# group gets a buffer of its own at its middle.
#
# The far buffer hangs from the driver's input net, beside the driver rather
# than below it.  Below the driver, the far leaves of the lane gates' own
# registers came 0.22 to 0.35 ns after their near siblings.  Only register
# clock pins count as far loads.  When the upper nets were split as well, the
# far buffers of one net became far loads of the net above and climbed to
# the pad's tree, and the root gate took its clock 0.85 ns later.
proc split_far_leaves {reach span cell} {
    set block [ord::get_db_block]
    set made 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set parent [$net getName]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set parent [[[$driver findITerm A] getNet] getName]
        }
        lassign [$driver getLocation] dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far [list $x $y $iterm]
            }
        }
        while {[llength $far]} {
            lassign [lindex $far 0] x0 y0
            set group {}
            set rest {}
            foreach load $far {
                lassign $load x y
                if {abs($x - $x0) + abs($y - $y0) <= $span} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set far $rest
            set sx 0
            set sy 0
            set pins {}
            foreach load $group {
                lassign $load x y iterm
                incr sx $x
                incr sy $y
                lappend pins [cell_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            set cx [to_micron [expr {$sx / [llength $group]}]]
            set cy [to_micron [expr {$sy / [llength $group]}]]
            insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location [list $cx $cy] \
                -buffer_name clk_far_$made -net_name clk_far_$made
            set buffer [net_driver [[lindex $group 0 2] getNet]]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [$block findNet $parent]
            incr made
        }
    }
    return $made
}

set far_reach 250.0
set far_span  150.0
set far_cell  sg13g2_buf_8
puts "FAR [split_far_leaves [micron $far_reach] [micron $far_span] $far_cell] buffers"

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too.  Run R6's tree left ten
# clock buffers over it at every corner: tree roots with 16 to 32 loads, and
# the gates' output buffers, which drive one trunk for each gate below them
# (12 to 14).  Each such buffer is cloned: its loads are cut into groups of
# at most the limit along the longer side of their spread, and each further
# group gets a copy of the buffer beside it, driven from the same net.  A
# clone can put its input net over the limit in turn, so the passes go on
# until no clock buffer is.  The clones are made before the balance, which
# then measures them.  Made after it, they left the lane groups 0.25 to
# 0.6 ns later than its last round (run R10's tree stage in
# tests/clock_tree.py --placement).
proc clock_buffer {inst} {
    return [expr {[regexp {^clk(buf)?_} [$inst getName]]
                  && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set made 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set over {}
        foreach inst [$block getInsts] {
            if {![clock_buffer $inst]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] > $limit} {
                lappend over [list $inst $loads]
            }
        }
        if {![llength $over]} {
            return $made
        }
        foreach entry $over {
            lassign $entry inst loads
            set input [[$inst findITerm A] getNet]
            set points {}
            foreach iterm $loads {
                lappend points [list {*}[centre_of [$iterm getInst]] $iterm]
            }
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set points [lsort -integer -index $axis $points]
            set groups [expr {int(ceil(double([llength $points]) / $limit))}]
            set size   [expr {int(ceil(double([llength $points]) / $groups))}]
            for {set first 0} {$first < [llength $points]} {incr first $size} {
                set group [lrange $points $first [expr {$first + $size - 1}]]
                if {$first == 0} {
                    continue
                }
                set name clk_split_$made
                dict lappend ::clones [$inst getName] $name
                set clone [odb::dbInst_create $block [$inst getMaster] $name]
                $clone setLocation {*}[$inst getLocation]
                $clone setPlacementStatus PLACED
                [$clone findITerm A] connect $input
                set net [odb::dbNet_create $block $name]
                $net setSigType CLOCK
                [$clone findITerm X] connect $net
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr made
            }
        }
    }
    error "clock buffers still over the fanout limit of $limit after four passes"
}

# A delay put ahead of a cloned buffer goes ahead of its clones too.
set clones [dict create]
proc with_clones {name} {
    set names [list $name]
    if {[dict exists $::clones $name]} {
        foreach clone [dict get $::clones $name] {
            lappend names {*}[with_clones $clone]
        }
    }
    return $names
}

set clock_fanout_limit 8
puts "CLOCK_FANOUT [split_clock_fanout $clock_fanout_limit] clock buffers cloned to keep $clock_fanout_limit loads each"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The SDC is read again on the built tree, so that every clock is propagated
# from its pad through the new buffers.
set clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# The tree builder and the far buffers leave the leaves of one group up to
# 0.6 ns apart, and nothing else balances the link clocks.  The FIFO entry
# registers of a link, behind per-entry gates and spread over 400 um, came
# 1 to 1.4 ns after its ungated registers.  Each clk gate group and each
# link clock is held against its latest leaf in the first round.  Loads that
# end more than a window before that target take a delay chain to the
# window's middle.  The pass runs before the branch balance, which then
# lines up groups that are already tight.

# The arrivals, the picks of early loads and the delay chains are in
# flow/leaf_lib.tcl, which the eco_fix stage shares.
source [file join [file dirname [info script]] leaf_lib.tcl]

set link_clocks {afe_clk0 afe_clk1 afe_clk2 afe_clk3}
# The clk window leaves routing room under the 0.35 ns group target: in
# trial C13 a 0.20 ns window's groups came out up to 0.368 ns once routed,
# one branch of lane 3's log gate group 0.16 ns earlier than estimated.
set leaf_rounds      3
set leaf_window_clk  0.16
set leaf_window_link 0.30
set leaf_cells       0
set leaf_targets     [dict create]
for {set round 0} {$round < $leaf_rounds} {incr round} {
    set picks [dict create]
    dict for {key leaves} [leaf_groups] {
        if {![dict size $leaves]} {
            continue
        }
        if {$round == 0} {
            dict set leaf_targets $key [tcl::mathfunc::max {*}[dict values $leaves]]
        }
        set target [dict get $leaf_targets $key]
        set window [expr {[string match "clk *" $key] ? $leaf_window_clk : $leaf_window_link}]
        lassign [group_picks $leaves $target $window] found count
        set picks [dict merge $picks $found]
        set times [dict values $leaves]
        puts [format "LEAF round %d %-64s %5d leaves, %.3f to %.3f ns, target %.3f, %d branches early" \
            $round $key [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $count]
    }
    set inserted [insert_leaf_delays $picks clk_leaf_$round]
    incr leaf_cells $inserted
    puts "LEAF round $round: [dict size $picks] branches delayed with $inserted cells"
    if {!$inserted} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "LEAF $leaf_cells cells in all"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances each gate's branch on its own, so leaves come
# later the more gates stand above them: the always-on registers first, then
# the registers behind one local gate (register file, scheduler), and last
# those behind the root, unit and stage gates.  The latest group sets the
# target.  A branch whose every group is early by more than the tolerance
# takes a chain of delay cells that stays short of it, at its highest such
# point: ahead of the gate's clock pin, or at the root of the always-on
# register tree.  Delaying a gate's clock pin also gives its enable path
# that time.

# The clock gate nearest above a clock pin on its latest rising clk path at
# the slow corner (its database name), "-" if none, and the arrival there in
# ns; empty if the clock does not reach the pin.  Paths through a gate's enable are left out.
proc nearest_gate {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ slow \\S+ $clock_name \\^ \\(clock" [$path tag]]} {
            continue
        }
        set steps [$path pins]
        if {"GATE" in [lmap step $steps { get_property $step lib_pin_name }]} {
            continue
        }
        # The path's pins run from the leaf back to the clock's source or the
        # other way; the gate wanted is the one nearest the leaf.
        if {[get_full_name [lindex $steps 0]] eq [get_full_name $pin]} {
            set steps [lreverse $steps]
        }
        set gate "-"
        foreach step $steps {
            if {[get_property $step lib_pin_name] eq "GCLK"} {
                set gate [[sta::sta_to_db_inst [get_cells -of_objects $step]] getName]
            }
        }
        set found [list $gate [expr {1e9 * [$path arrival]}]]
        break
    }
    $paths finish
    return $found
}

# Rising-edge arrivals of a clock at the slow corner, grouped by the clock
# gate nearest above each leaf.  Returns {leaves parents}: leaves maps a
# gate's instance name to the arrivals (ns) of the register clock pins that
# it drives with no other gate between, "-" standing for the registers with
# no gate above them; parents maps each gate of the clock to the gate above
# it ("-" for none).  Macros are left out: their lead is set on its own.
proc gate_groups {clock_name} {
    sta::worst_slack_cmd max
    set leaves  [dict create]
    set parents [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $::sram_masters || $master in $::clock_gate_masters} {
            continue
        }
        set found [nearest_gate $pin $clock_name]
        if {[llength $found]} {
            dict lappend leaves {*}$found
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_gate_masters} {
            continue
        }
        set found [nearest_gate [cell_pin [$inst getName] CLK] $clock_name]
        if {[llength $found]} {
            dict set parents [$inst getName] [lindex $found 0]
        }
    }
    if {![dict exists $leaves "-"]} {
        error "no always-on leaves of $clock_name"
    }
    return [list $leaves $parents]
}

# The input of the buffer ahead of a gate's own registers, empty if the gate
# has none.  Each chain for them goes in just ahead of that pin, so a second
# round lengthens the chain of the first.
proc own_leaf_pins {gate} {
    if {![dict exists $::leaves_buffers [$gate getName]]} {
        return {}
    }
    return [lmap name [with_clones [dict get $::leaves_buffers [$gate getName]]] { cell_pin $name A }]
}

set always_on [$block findNet "[[core_net clk p2c] getName]_regs"]
if {$always_on eq "NULL"} {
    error "no always-on register tree below the clk pad"
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    lassign [gate_groups clk] leaves parents
    set latest [dict create]
    set latest_mean 0.0
    dict for {gate times} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set latest_mean [expr {max($latest_mean, $mean)}]
        # The latest group below each branch point, the group itself included
        set node $gate
        while {1} {
            if {![dict exists $latest $node] || [dict get $latest $node] < $mean} {
                dict set latest $node $mean
            }
            if {$node eq "-" || ![dict exists $parents $node]} {
                break
            }
            set node [dict get $parents $node]
            if {$node eq "-"} {
                break
            }
        }
    }
    # The target is the first round's: a delay cell can come out slower in
    # place than its nominal step, and a target that followed the latest
    # group then rose by 0.1 ns a round.
    if {$round == 0} {
        set target $latest_mean
    }

    # The always-on registers are a branch of their own; gates below no gate
    # hang from the pad's tree, which is never delayed as a whole.
    set picks [dict create]
    dict for {node time} $latest {
        if {$target - $time < $balance_tolerance} {
            continue
        }
        set top $node
        set up  $node
        while {$up ne "-" && [dict exists $parents $up]} {
            set up [dict get $parents $up]
            if {$up ne "-" && [dict exists $latest $up]
                && $target - [dict get $latest $up] >= $balance_tolerance} {
                set top $up
            }
        }
        dict set picks $top [expr {$target - [dict get $latest $top]}]
    }
    # A gate whose own registers are early while a gate below it is not
    # delays its registers alone, ahead of the tree that serves them.
    dict for {gate times} $leaves {
        if {$gate eq "-" || [dict exists $picks $gate]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$target - $mean < $balance_tolerance} {
            continue
        }
        set covered 0
        set up $gate
        while {$up ne "-" && [dict exists $parents $up]} {
            set up [dict get $parents $up]
            if {[dict exists $picks $up]} {
                set covered 1
            }
        }
        if {!$covered} {
            dict set picks "leaves:$gate" [expr {$target - $mean}]
        }
    }
    puts [format "BALANCE round %d: target %.3f ns, latest group %.3f ns, %d groups, %d branches early" \
        $round $target $latest_mean [dict size $leaves] [dict size $picks]]
    # Each branch takes its whole chain of cells in one round, the first
    # cell nearest the pin; the next round measures again and corrects.
    set inserted 0
    dict for {node gap} $picks {
        set delays [branch_delays $gap]
        if {![llength $delays]} {
            continue
        }
        if {$node eq "-"} {
            set load [net_driver $always_on]
            set pins [lmap name [with_clones [$load getName]] { cell_pin $name A }]
            set net [[[$load findITerm A] getNet] getName]
        } elseif {[string match leaves:* $node]} {
            set pins [own_leaf_pins [$block findInst [string range $node 7 end]]]
            if {![llength $pins]} {
                continue
            }
            set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        } else {
            set load [$block findInst $node]
            set pins [list [cell_pin [$load getName] CLK]]
            set net [[[$load findITerm CLK] getNet] getName]
        }
        puts [format "BALANCE   %-60s early %.3f ns: %s" $node $gap $delays]
        foreach delay $delays {
            set name clk_balance_${round}_$inserted
            insert_buffer -buffer_cell $delay -net $net -load_pins $pins -buffer_name $name -net_name $name
            # The tool may number the new cell's name, so it is found as the
            # driver of the loads' new net.
            set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
            set pins [list [cell_pin [get_full_name [get_cells -of_objects $driver]] A]]
            set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
            incr inserted
        }
    }
    if {!$inserted} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {gate times} [lindex [gate_groups clk] 0] {
    puts [format "BALANCE group %-60s %5d leaves, mean %.3f ns, min %.3f, max %.3f" $gate \
        [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
# A macro that leads its registers by more than the bound takes one more
# delay cell just ahead of its clock buffer in each round.
# The far-leaf buffers put the registers later, so three rounds left seven
# macros over the bound; the loop now runs until none is.
set macro_lead_rounds 8
for {set round 0} {$round < $macro_lead_rounds} {incr round} {
    sta::worst_slack_cmd max
    set delayed 0
    dict for {name pins} $macro_clock {
        set lead [lindex [macro_lead $name] 3]
        if {$lead eq "" || $lead <= $macro_lead_max} {
            continue
        }
        set clock_pin [lindex $pins 0 0]
        set buffer    [net_driver [[[$block findInst $name] findITerm $clock_pin] getNet]]
        set input     [$buffer findITerm A]
        insert_buffer -buffer_cell $macro_clock_delay -net [[$input getNet] getName] \
            -load_pins [cell_pin [$buffer getName] A] \
            -buffer_name ${name}_clock_delay$round -net_name ${name}_clock_delay$round
        incr delayed
    }
    puts "LEAD round $round: $delayed macros delayed"
    if {!$delayed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
report_macro_lead [dict keys $macro_clock] [file join $build cts_macro_lead.txt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both; the macros' input
# hold is in their Liberty views.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
estimate_parasitics -placement
log_time repair_timing $start

global_connect
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing cts
report_clock_skew -scenes slow >> [file join $build cts_timing.rpt]
report_macro_lead [dict keys $macro_clock] [file join $build cts_macro_lead.txt]
report_cts
log_time cts $start
