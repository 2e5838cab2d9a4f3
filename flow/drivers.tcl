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
proc over_bound {pins bound file} {
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]: '$slew'"
        }
        if {$slew > $bound} {
            lappend over $pin
            puts $file [format "%-60s %.3f" [get_full_name $pin] $slew]
        }
    }
    return $over
}

# The SRAMs' input pins have their own, tighter limit (0.595 ns at slow):
# run R8's sign-off found an A_REN at 0.602 ns behind an sg13g2_nor2_1 whose
# input slew was 0.83 ns, which the ECO's extraction had read at 0.539 ns.
# Their nets are taken at the second bound.
proc slow_pins {bound macro_bound report} {
    sta::worst_slack_cmd max
    set file [open $report w]
    set outputs [get_pins -hierarchical -filter "direction == output" *]
    set macro_inputs {}
    foreach master $::sram_masters {
        foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "direction == input"] {
            # clock pins belong to the clock tree
            if {![string match *CLK [get_property $pin lib_pin_name]]} {
                lappend macro_inputs $pin
            }
        }
    }
    if {[catch {
        set pins [concat [over_bound $outputs $bound $file] [over_bound $macro_inputs $macro_bound $file]]
    } message]} {
        close $file
        error $message
    }
    close $file
    return $pins
}

proc buffer_slow_drivers {bound macro_bound cell prefix} {
    set block [ord::get_db_block]
    set strong {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
    # The database's nets, by their own (escaped) names: a name read back
    # from the timer loses its escapes and is not found by findNet.
    set nets [dict create]
    foreach pin [slow_pins $bound $macro_bound [file join $::build ${prefix}_pins.rpt]] {
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} {
            continue
        }
        set net [sta::sta_to_db_net $sta_net]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    set made 0
    dict for {name net} $nets {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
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
    puts "DRIVERS $made of [dict size $nets] nets over [format %.2f $bound] ns of slew at the slow corner buffered beside their drivers with $cell"
    return $made
}
