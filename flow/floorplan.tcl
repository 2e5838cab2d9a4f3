# ============================================================================
# floorplan.tcl : die, core, rows and routing tracks
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
set_thread_count $threads
read_physical
read_corners
read_verilog [file join $build synth.v]
link_design $design

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set units      [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core's corner sits on the site grid, so that every row fits.
set core_left   [snap $core_margin 0.48]
set core_bottom [snap $core_margin $row_height]
set core_rows   [expr {int(ceil($core_height / $row_height))}]
set core_top    [expr {$core_bottom + $core_rows * $row_height}]
if {$core_width eq ""} {
    set core_width [expr {($cell_area + $macro_area) / $target_utilization / ($core_rows * $row_height)}]
}
set core_right  [expr {$core_left + [snap $core_width 0.48]}]
set die_width   [expr {ceil($core_right + $core_margin)}]
set die_height  [expr {ceil($core_top + $core_margin)}]
puts [format "AREA cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# The synthesized cell area stays with the design for the floorplan check.
odb::dbDoubleProperty_create [ord::get_db_block] synth_cell_area $cell_area

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach {layer pitch} $track_pitch {
    make_tracks $layer -x_offset 0 -x_pitch [lindex $pitch 0] -y_offset 0 -y_pitch [lindex $pitch 1]
}

save_stage floorplan
report_design_area
log_time floorplan $start
