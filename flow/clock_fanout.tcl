# ============================================================================
# clock_fanout.tcl : clock drivers split to the kit's fanout limit
# ============================================================================

# The tree builder left some clock buffers with up to 32 loads, and a gate's
# output buffer drives one trunk for each gate below it (run R6), while the
# kit's fanout limit of 8 binds clock nets too.  Each such driver's loads are
# sorted along the longer side of their spread and cut into groups of at
# most the limit, and each group gets a buffer of the driver's own master at
# its centre.  Antenna diodes stay on the driver's net.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set made 0
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit
            || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        lappend drivers [list $net $driver $loads]
    }
    foreach entry $drivers {
        lassign $entry net driver loads
        set points {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set groups [expr {int(ceil(double([llength $points]) / $limit))}]
        set size [expr {int(ceil(double([llength $points]) / $groups))}]
        for {set first 0} {$first < [llength $points]} {incr first $size} {
            set group [lrange $points $first [expr {$first + $size - 1}]]
            set sx 0
            set sy 0
            set pins {}
            foreach point $group {
                lassign $point x y iterm
                incr sx $x
                incr sy $y
                lappend pins [cell_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            set name clk_split_$made
            insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] -load_pins $pins \
                -location [list [to_micron [expr {$sx / [llength $group]}]] [to_micron [expr {$sy / [llength $group]}]]] \
                -buffer_name $name -net_name $name
            incr made
        }
    }
    puts "CLOCK_FANOUT [llength $drivers] clock drivers over $limit loads split with $made buffers"
    return $made
}
