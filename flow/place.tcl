# ============================================================================
# place.tcl : global placement and slow-corner timing
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage scan
read_wire_rc
read_sdc [file join $root constraints firefinch_func.sdc]
set_dont_use $dont_use

# The flow leaves scan_en free, so that its net is buffered and the chains'
# links are timed and repaired; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Routing model
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Pads and port nets
# ----------------------------------------------------------------------------
# Pad cells drive the board directly, so the nets between them and the
# ports take no buffers; the pads themselves are kept by the dont-use list.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# SPI port cells
# ----------------------------------------------------------------------------
# spi_mosi and spi_cs_n leave 2 ns from their 45 ns budget to the next rising
# spi_sck edge, of which the pad takes 0.9 ns. The cells they reach within
# two stages are held beside their pads while global placement pulls the
# rest of the SPI port after them; run P2 missed by 0.9 ns without this.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set anchored {}
foreach port {spi_mosi spi_cs_n} {
    set pad  [$block findInst u_pad_$port]
    set box  [$pad getBBox]
    set x    [expr {[$core xMax] - [micron 15]}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets [list [[$pad findITerm p2c] getNet]]
    for {set stage 0} {$stage < 2} {incr stage} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || $inst eq $pad || $inst in $anchored} {
                    continue
                }
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend anchored $inst
                if {![[$inst getMaster] isSequential]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set stripes {}
set core_box [$block getCoreArea]
set row_height [micron 3.78]
for {set y [expr {[$core_box yMin] + 3 * $row_height}]} {$y < [$core_box yMin] + [micron 130]} {incr y [expr {4 * $row_height}]} {
    set stripe [odb::dbBlockage_create $block [$core_box xMin] $y [$core_box xMax] [expr {$y + $row_height}]]
    $stripe setSoft
    lappend stripes $stripe
}
puts "STRIPES [llength $stripes]"
global_placement -timing_driven -density $place_density
foreach stripe $stripes {
    odb::dbBlockage_destroy $stripe
}
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
log_time global_placement $start

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Flops have moved since the scan stage; the chains follow their new places.
stitch_chains [order_chains [scan_flops]]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Ties were mapped as one cell for each constant; each load gets its own now.
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
# The functional mode holds test_mode at 0, so its net would be left
# unrepaired; it is released for the electrical repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Legal sites keep every cell in its rows, and so out of the macro halos.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner, so repair over both corners works there;
# the margin covers the clock tree and the routing still to come.  The
# smallest buffer is left out, as in the later stages: on run R26's scan
# database this repair strung sg13g2_buf_1 chains of about 17 cells on the
# accept pass (-0.315 ns); without it the placement read +0.009 ns and the
# tree stage -0.076 ns.
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
estimate_parasitics -placement
log_time repair_timing $start

# Buffers and ties from repair join the supplies.
global_connect

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Slack at the slow corner; clocks are still ideal, so hold waits for the tree.
set slow [sta::find_scene slow]
set wns  [expr {1e9 * [sta::worst_slack_scene $slow max]}]
set tns  [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]

set report [file join $build place_timing.rpt]
set file [open $report w]
puts $file [format "slow corner setup: WNS %.3f ns, TNS %.3f ns" $wns $tns]
close $file
report_design_area >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

report_design_area
puts [format "SLACK slow setup WNS %.3f ns TNS %.3f ns" $wns $tns]
log_time place $start
