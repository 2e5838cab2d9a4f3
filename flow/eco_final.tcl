# ============================================================================
# eco_final.tcl : shift hold and SRAM output load after eco_close
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set start [clock seconds]
open_stage eco_close
set block [ord::get_db_block]
read_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Shift constraints and eco_close's extraction
# ----------------------------------------------------------------------------
# eco_close moves link clock leaves in the functional mode alone.  In run
# R31b its balance left afe_clk1's registers up to 1.6 ns after the lane 1
# registers that feed their scan inputs, and sign-off read shift hold at
# -0.503 ns at slow (quadrature_high_q[20] to link 1's sample_word[3] SCD),
# on 6 to 7 endpoints of link 1 in each corner.  Shift hold is repaired
# here with the margins of eco_hold.tcl.
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_shift.sdc]
set_propagated_clock [all_clocks]
read_corner_spefs [file join $build eco_close.spef]
report_stage_timing eco_final_before

remove_fillers
set before [instance_states $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM outputs near their capacitance limit
# ----------------------------------------------------------------------------
# eco_fix buffers SRAM outputs over 90% of the 64 fF limit on its own
# extraction, which has no metal fill.  In run R31b sign-off then read
# 66.45 fF at lane 1's quadrature macro A_DOUT[2] at slow, so the outputs
# are read again here on eco_close's extraction, against 80%.
set sram_output_max_cap 0.064
set final_cap_fraction  0.80
set final_cap_cell      sg13g2_buf_4

proc net_load {name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?\s*\n} $text -> low high]} {
        error "cannot read the capacitance of net $name:\n$text"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

set cap_fixed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set sta_net [get_full_name [get_nets -of_objects [cell_pin [$inst getName] [[$iterm getMTerm] getName]]]]
        set load [net_load $sta_net]
        if {$load <= $final_cap_fraction * $sram_output_max_cap} {
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lappend loads [cell_pin [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts [format "FINAL capacitance %-60s %.4f pF" $sta_net $load]
        insert_buffer -buffer_cell $final_cap_cell -net $sta_net -load_pins $loads \
            -location [list [to_micron $x] [to_micron $y]] \
            -buffer_name final_cap_$cap_fixed -net_name final_cap_${cap_fixed}_net
        incr cap_fixed
    }
}
puts "FINAL $cap_fixed SRAM outputs buffered"

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
set shift_hold_margin 0.10
set sync_hold_extra   0.25
set plain_flops [get_cells -filter "ref_name =~ sg13g2_dfrbp*" *]
set_clock_uncertainty -hold [expr {0.05 + $sync_hold_extra}] \
    [get_pins -of_objects $plain_flops -filter "lib_pin_name == CLK"]
set_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $shift_hold_margin
# In the shift mode a delay cell costs no setup, since shift runs at 20 MHz.
mend_hold_endpoints $hold_mend_cell final_hold_mend

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
legalize_changes $block $before
set cleared [clear_changed_wires $block $before {}]
puts "ECO_FINAL $cleared nets rerouted"
end_incremental_route
log_time repair $start
set_thread_count $route_threads
route_cleared [file join $build eco_final_drc.rpt]
puts "ANTENNA [mend_antennas $block [file join $build eco_final_antennas_mend.rpt] final_antenna_mend] nets left"
save_stage eco_final
extract_saved eco_final
set_thread_count $threads
log_time detailed_route $start

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build eco_final_antennas.rpt]
report_stage_timing eco_final
log_time eco_final $start
