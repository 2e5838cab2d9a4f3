# ============================================================================
# place.tcl : global placement and slow-corner timing
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage scan
source $platform/setRC.tcl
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
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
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
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Legal sites keep every cell in its rows, and so out of the macro halos.
detailed_placement
estimate_parasitics -placement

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
