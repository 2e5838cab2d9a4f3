# ============================================================================
# cts.tcl : clock trees, macro clock lead and timing repair
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage place
source $platform/setRC.tcl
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
# Clock trees
# ----------------------------------------------------------------------------
# Every clock of the mode gets its tree: clk through its root, unit and lane
# gates, the four link clocks and spi_sck.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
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
}
detailed_placement
set_propagated_clock [all_clocks]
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
# Always-on branch
# ----------------------------------------------------------------------------
# The tree builder leaves the gated leaves, two gates deep, later than the
# always-on leaves.  Delay cells at the root of the always-on register tree
# close the gap, one per round, the largest that does not overshoot.
set always_on [$block findNet "[[core_net clk p2c] getName]_regs"]
if {$always_on eq "NULL"} {
    error "no always-on register tree below the clk pad"
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    lassign [branch_means clk] gated free
    set gap [expr {$gated - $free}]
    puts [format "BALANCE round %d: gated %.3f ns, always-on %.3f ns, gap %.3f ns" $round $gated $free $gap]
    set delay ""
    foreach {cell step} $balance_delays {
        if {$step < $gap + $balance_tolerance} {
            set delay $cell
            break
        }
    }
    if {$delay eq "" || $gap < $balance_tolerance} {
        break
    }
    set root [net_driver $always_on]
    set input [$root findITerm A]
    insert_buffer -buffer_cell $delay -net [[$input getNet] getName] \
        -load_pins [cell_pin [$root getName] A] \
        -buffer_name clk_always_on_delay$round -net_name clk_always_on_delay$round
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
# A macro that leads its registers by more than the bound takes one more
# delay cell just ahead of its clock buffer in each round.
for {set round 0} {$round < $lead_rounds} {incr round} {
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
