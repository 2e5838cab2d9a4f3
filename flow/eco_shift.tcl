# ============================================================================
# eco_shift.tcl : shift-mode hold repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage detail
set block [ord::get_db_block]
read_wire_rc
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Shift constraints and routed wires
# ----------------------------------------------------------------------------
# Run R5 met shift hold at placement (+0.099 ns) and missed it by 0.749 ns
# at sign-off, because the routed clk tree came out later than its estimate
# while the test muxes' clocks stayed short.  The shift mode is therefore
# repaired again here on the extracted wires, in a session of its own.  The
# ECO stage that follows repairs the functional mode and routes both sets
# of changes.
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_shift.sdc]
set_propagated_clock [all_clocks]
read_corner_spefs [file join $build detail.spef]
report_stage_timing eco_shift_before

proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [instance_states $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The plain flops keep the extra hold uncertainty of hold.tcl.
set shift_hold_margin 0.10
set sync_hold_extra   0.25
set plain_flops [get_cells -filter "ref_name =~ sg13g2_dfrbp*" *]
set_clock_uncertainty -hold [expr {0.05 + $sync_hold_extra}] \
    [get_pins -of_objects $plain_flops -filter "lib_pin_name == CLK"]
set_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $shift_hold_margin
# In the shift mode a delay cell costs no setup, since shift runs at 20 MHz.
mend_hold_endpoints $hold_mend_cell shift_hold_mend

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
# The ECO stage reroutes every net of these cells together with its own.
set changed {}
dict for {name state} [instance_states $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend changed $name
    }
}
set file [open [file join $build eco_shift_changed.txt] w]
puts $file [join $changed \n]
close $file
puts "ECO_SHIFT [llength $changed] cells new, resized or moved"
log_time repair_timing $start

global_connect
save_stage eco_shift
report_stage_timing eco_shift
log_time eco_shift $start
