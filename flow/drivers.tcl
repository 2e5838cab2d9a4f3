# ============================================================================
# drivers.tcl : a strong buffer beside each weak driver of a slow net
# ============================================================================

# repair_design could not buffer some long nets (RSZ-0075 in run R6's ECO):
# an sg13g2_o21ai_1 drove 261 fF across the I macro row at 3.8 ns of slew at
# the slow corner, 3.0 ns of the worst setup path, and a scan flop's Q drove
# 270 fF at 1.7 ns on the second worst.  Each net whose driver's output slew
# at the slow corner exceeds the bound gets one buffer beside the driver
# that takes all its loads, so that the weak cell drives a short wire.
# Nets of pads, macros, clock buffers and clock gates' outputs are left
# out, and so are nets driven by a buffer at least as strong as the one
# inserted: their slew is the wire's, which repair_design splits.  Antenna
# diodes go with the loads that they guard.

# Output pins whose slew at the slow corner exceeds the bound, with their
# slews, written to the report.  (A design-wide set_max_transition would
# stay in force for the repairs after it: a looser one set afterwards does
# not lift it.)
proc slow_pins {bound report} {
    sta::worst_slack_cmd max
    set file [open $report w]
    set pins {}
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            close $file
            error "no slew at [get_full_name $pin]: '$slew'"
        }
        if {$slew > $bound} {
            lappend pins [get_full_name $pin]
            puts $file [format "%-60s %.3f" [get_full_name $pin] $slew]
        }
    }
    close $file
    return $pins
}

proc buffer_slow_drivers {bound cell prefix} {
    set block [ord::get_db_block]
    set strong {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
    set nets [dict create]
    foreach name [slow_pins $bound [file join $::build ${prefix}_pins.rpt]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # top-level ports
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    set made 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads [cell_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master] || $master in $::sram_masters
            || $master in $::clock_gate_masters || $master in $strong
            || [regexp {^clk(buf)?_} [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -net $name -load_pins $loads \
            -location [list [to_micron $x] [to_micron $y]] \
            -buffer_name ${prefix}_$made -net_name ${prefix}_$made
        incr made
    }
    puts "DRIVERS $made nets over [format %.2f $bound] ns of slew at the slow corner buffered beside their drivers with $cell"
    return $made
}
