# ============================================================================
# lib.tcl : shared procedures of the OpenROAD stages
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# ----------------------------------------------------------------------------
# Libraries and databases
# ----------------------------------------------------------------------------
proc read_corners {} {
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        foreach file $::corner_files($corner) {
            read_liberty -corner $corner $file
        }
    }
}

# A stage's extraction, read at each corner with that corner's wire
# capacitance (spef_c_unit in config.tcl): a copy of the SPEF per corner
# whose capacitance unit is scaled, beside the nominal file.
proc read_corner_spefs {spef} {
    set file [open $spef]
    set head [read $file 4096]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $head]} {
        error "$spef: no '*C_UNIT 1 PF' line in its header"
    }
    foreach corner $::corner_names {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $::spef_c_unit($corner) PF/" $spef > $scaled
        set file [open $scaled]
        set head [read $file 4096]
        close $file
        if {![regexp -line "^\\*C_UNIT $::spef_c_unit($corner) PF\$" $head]} {
            error "$scaled: capacitance unit not scaled"
        }
        read_spef -corner $corner $scaled
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
}

proc open_stage {stage} {
    set_thread_count $::threads
    read_physical
    read_corners
    read_db [file join $::build $stage.odb]
}

# A net that bears an instance's name makes a SPEF reader take that
# instance's pin for a node of the net.  The tree stage names its trunk,
# split, far-leaf and balance nets after their buffers, and the ECO its
# mend and driver nets, so from the detailed route on the flow's own
# extraction left 204 clock drivers without parasitics (run R10's ECO
# database, seen by tests/clock_tree.py), and the flow timed those clock
# branches with pin loads alone.  Each such net is renamed before a stage
# is saved.
proc name_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}

proc save_stage {stage} {
    puts "NETS [name_nets_apart [ord::get_db_block]] nets named as an instance renamed"
    write_db [file join $::build $stage.odb]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 0.5) * $grid}]
}

# The pad cell whose pad pin carries the port of this name; its bond pad,
# once placed, has a pin of that name too.
proc pad_of_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "port $port reaches no pad cell"
}

# Core rows from south to north as {name bottom top} in um from the core's edge
proc row_spans {} {
    set fixed 0.0
    foreach {name height} $::rows {
        if {$height ne ""} {
            set fixed [expr {$fixed + $height}]
        }
    }
    set spans {}
    set bottom 0.0
    foreach {name height} $::rows {
        if {$height eq ""} {
            set height [expr {$::core_height - $fixed}]
        }
        lappend spans [list $name $bottom [expr {$bottom + $height}]]
        set bottom [expr {$bottom + $height}]
    }
    return $spans
}

proc row_span {row} {
    foreach span [row_spans] {
        if {[lindex $span 0] eq $row} {
            return [lrange $span 1 2]
        }
    }
    error "no row $row"
}

# ----------------------------------------------------------------------------
# Run time
# ----------------------------------------------------------------------------
proc log_time {stage start} {
    set seconds [expr {[clock seconds] - $start}]
    puts [format "TIME %s %d s, %d threads" $stage $seconds $::threads]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The net on the core side of a port's pad cell
proc core_net {port pin} {
    set net [[[pad_of_port $port] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "the pad of $port has nothing on $pin"
    }
    return $net
}

# The cell that drives a net, or NULL; clock nets are asked once each.
proc driver_of {net} {
    if {![info exists ::net_driver($net)]} {
        set ::net_driver($net) NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set ::net_driver($net) [$iterm getInst]
            }
        }
    }
    return $::net_driver($net)
}

# A flop on the falling edge has its clock pin driven by an inverter.
proc falling_edge {inst} {
    set source [driver_of [[$inst findITerm CLK] getNet]]
    return [expr {$source ne "NULL" && [string match sg13g2_inv_* [[$source getMaster] getName]]}]
}

# The clock source of a flop: a test clock mux, or the clk pad itself. Gates,
# buffers and inverters on the way are passed through.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            return [$net getName]
        }
        set master [[$source getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return [$source getName]
        }
    }
    return ""
}

proc scan_flops {} {
    set twins [dict values $::scan_swap]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $twins} {
            lappend flops $inst
        }
    }
    return $flops
}

# Flops in chain order, one list for each chain, from their present places.
# The core is cut into one vertical strip per chain with equal flop counts,
# west to east like the scan pads, and each strip is walked in 60 um columns
# from the north edge, down one column and up the next.
#
# Flops of the link and SPI clocks are gathered into one run per clock,
# placed after the clk flop that precedes the run's first member, so that
# every link between clocks has clk at one end and stays under the clk
# crossing bounds.  Falling-edge flops lead their run; each follows the flop
# before it by half a cycle and adds no shift stage.
proc order_chains {flops} {
    set core_clock [[pad_of_port clk] getName]
    set column_width [micron 60.0]
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total   [llength $located]

    set chains {}
    set first 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set count [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains)}]
        set strip [lrange $located $first [expr {$first + $count - 1}]]
        incr first $count

        set x0 [lindex $strip 0 1]
        set walk {}
        foreach entry $strip {
            lassign $entry inst x y
            set column [expr {($x - $x0) / $column_width}]
            set key [expr {$column % 2 ? $y : -$y}]
            lappend walk [list $inst $column $key]
        }
        set walk [lsort -integer -index 2 $walk]
        set walk [lsort -integer -index 1 $walk]

        set core_flops {}
        set runs [dict create]
        set anchor [dict create]
        foreach entry $walk {
            set inst [lindex $entry 0]
            set source [clock_source $inst]
            if {$source eq $core_clock} {
                lappend core_flops $inst
                continue
            }
            if {![dict exists $runs $source]} {
                dict set runs $source {}
                dict set anchor $source [llength $core_flops]
            }
            if {[falling_edge $inst]} {
                dict set runs $source [linsert [dict get $runs $source] 0 $inst]
            } else {
                dict lappend runs $source $inst
            }
        }

        # Every run sits between two clk flops, so that no chain starts or ends
        # on a flop of another clock, and two runs never meet: a run whose
        # place is taken moves on by one clk flop.
        set last [expr {[llength $core_flops] - 1}]
        set taken {}
        foreach source [lsort [dict keys $runs]] {
            set position [expr {min(max([dict get $anchor $source], 1), $last)}]
            while {$position in $taken && $position < $last} {
                incr position
            }
            while {$position in $taken && $position > 1} {
                incr position -1
            }
            dict set anchor $source $position
            lappend taken $position
        }

        set order {}
        for {set position 0} {$position <= [llength $core_flops]} {incr position} {
            foreach source [lsort [dict keys $runs]] {
                if {[dict get $anchor $source] == $position} {
                    set order [concat $order [dict get $runs $source]]
                }
            }
            if {$position < [llength $core_flops]} {
                lappend order [lindex $core_flops $position]
            }
        }
        lappend chains $order
    }
    return $chains
}

# Each flop's scan input takes the output of the one before it, the first
# the scan_in pad and the scan_out pad the last; the order goes to a list.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set file [open [file join $::build scan_chains.txt] w]
    set chain 0
    foreach order $chains {
        set previous [core_net scan_in\[$chain\] p2c]
        set stages 0
        foreach inst $order {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
            if {![falling_edge $inst]} {
                incr stages
            }
        }
        set scan_output [[pad_of_port scan_out\[$chain\]] findITerm c2p]
        $scan_output disconnect
        $scan_output connect $previous

        puts $file "chain $chain: [llength $order] flops, $stages shift stages, scan_in\[$chain\] to scan_out\[$chain\]"
        foreach inst $order {
            puts $file "    [string map {\\ {}} [$inst getName]]"
        }
        puts "SCAN chain $chain: [llength $order] flops"
        incr chain
    }
    close $file
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Slack of one check at one corner, in ns
proc slack_ns {corner side} {
    set scene [sta::find_scene $corner]
    set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
    set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    return [list $worst $total]
}

# Setup at the slow corner, and hold at both once the clocks are propagated
proc report_stage_timing {stage {hold 1}} {
    set lines [list [format "slow setup: WNS %.3f ns, TNS %.3f ns" {*}[slack_ns slow max]]]
    if {$hold} {
        foreach corner $::corner_names {
            lappend lines [format "$corner hold: WNS %.3f ns, TNS %.3f ns" {*}[slack_ns $corner min]]
        }
    }

    set report [file join $::build ${stage}_timing.rpt]
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    report_design_area >> $report
    report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
    report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
    if {$hold} {
        foreach corner $::corner_names {
            report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $report
        }
        report_checks -scenes fast -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
    }
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $report
    check_setup -verbose >> $report

    report_design_area
    foreach line $lines {
        puts "SLACK $line"
    }
}

# Wire parasitics of the estimates before extraction: the platform's values,
# read from its file, scaled by the factors of config.tcl, for placement and
# the clock trees, and the extraction's per-layer values (layer_rc) for the
# estimates on global routes
proc read_wire_rc {} {
    set file [open $::platform/setRC.tcl]
    set text [read $file]
    close $file
    set scale [list -resistance $::wire_resistance_scale -capacitance $::wire_capacitance_scale]
    foreach line [split $text \n] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
            continue
        }
        set args {}
        set factor ""
        foreach word $words {
            if {$factor ne ""} {
                set word [expr {$word * $factor}]
                set factor ""
            } elseif {[dict exists $scale $word]} {
                set factor [dict get $scale $word]
            }
            lappend args $word
        }
        $command {*}$args
        if {$command eq "set_layer_rc" && [lrange $words 0 1] eq [list -layer $::clock_wire_layer]} {
            set clock_rc [lrange $words 2 end]
        }
    }
    if {![info exists clock_rc]} {
        error "no set_layer_rc for $::clock_wire_layer in $::platform/setRC.tcl"
    }
    set_wire_rc -clock {*}$clock_rc
    # The routing layers take the extraction's values (config.tcl, layer_rc),
    # each corner with its own capacitance.  Liberty's units are kohm and pF.
    foreach {layer ohm femto} $::layer_rc {
        foreach corner $::corner_names {
            set_layer_rc -layer $layer -corner $corner -resistance [expr {$ohm * 1e-3}] \
                -capacitance [expr {$femto * 1e-3 * $::spef_c_unit($corner)}]
        }
    }
}

# repair_timing can leave a few hold endpoints short (RSZ-0064).  Each one
# still below zero takes a delay cell just ahead of its pin.
proc mend_hold_endpoints {cell prefix} {
    set mended 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [$path_end pin]
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
            -buffer_name ${prefix}_$mended -net_name ${prefix}_$mended
        incr mended
    }
    puts "HOLD $mended endpoints mended with $cell"
    return $mended
}

# The instance that drives a net, read afresh each time
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# The timing pin of an instance, by the name of its library pin
proc cell_pin {instance pin_name} {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
            return $pin
        }
    }
    error "$instance has no pin $pin_name"
}

# Latest arrival of a rising clock edge at a pin, in ns.  Data that passes a
# clock gate's enable reaches the same pin, so paths through a GATE pin are
# left out.
proc arrival_ns {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set through [lmap step [$path pins] { get_property $step lib_pin_name }]
        if {"GATE" in $through} {
            continue
        }
        set time [expr {1e9 * [$path arrival]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Lead of a macro's clock pins over the registers that launch into the macro
# or capture from it: {clock_ns flops mean_ns lead_ns spread_ns}, or empty
proc macro_lead {name} {
    set cell    [get_cells $name]
    set clocks  {}
    set inputs  {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp {CLK$} [get_property $pin lib_pin_name]]} {
            lappend clocks $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    set facing [concat [get_fanin -to $inputs -startpoints_only -flat] \
                       [get_fanout -from $outputs -endpoints_only -flat]]
    set registers {}
    foreach pin $facing {
        if {[get_property $pin is_port]} {
            continue
        }
        set register [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_s?df} [get_property $register ref_name]]} {
            dict set registers [get_full_name $register] $register
        }
    }
    set times {}
    dict for {register_name register} $registers {
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                set time [arrival_ns $pin]
                if {$time ne ""} {
                    lappend times $time
                }
            }
        }
    }
    set macro_time [arrival_ns [lindex $clocks 0]]
    if {![llength $times] || $macro_time eq ""} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    return [list $macro_time [llength $times] $mean [expr {$mean - $macro_time}] $spread]
}

proc report_macro_lead {macros file_name} {
    # Arrivals are found by a timing update, which a slack query starts.
    sta::worst_slack_cmd max
    set file [open $file_name w]
    puts $file [format "%-52s %8s %6s %8s %8s %8s" macro clock_ns flops mean_ns lead_ns spread_ns]
    foreach name $macros {
        set lead [macro_lead $name]
        if {![llength $lead]} {
            puts $file [format "%-52s no clock arrival" [string map {\\ {}} $name]]
        } else {
            puts $file [format "%-52s %8.3f %6d %8.3f %8.3f %8.3f" [string map {\\ {}} $name] {*}$lead]
        }
    }
    close $file
}
