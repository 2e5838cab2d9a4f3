# ============================================================================
# pads.tcl : pad ring in the pinout's order
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------
set ring_offset [expr {$seal_offset + $bondpad_size}]
make_fake_io_site -name PadSite -width 1 -height $pad_length
make_fake_io_site -name PadCornerSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site PadSite -vertical_site PadSite \
    -corner_site PadCornerSite -offset $ring_offset

# ----------------------------------------------------------------------------
# Pad instances
# ----------------------------------------------------------------------------
# Supply pads are taken in the order of their instance names.
foreach {net master} $supply_pad_masters {
    set supply($net) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend supply($net) [$inst getName]
        }
    }
    set supply($net) [lsort -dictionary $supply($net)]
}

foreach edge {south west north east} {
    set pads($edge) {}
    foreach name $pad_order($edge) {
        if {[info exists supply($name)]} {
            if {![llength $supply($name)]} {
                error "more $name pads in the pinout than in the netlist"
            }
            set supply($name) [lassign $supply($name) inst_name]
            lappend pads($edge) $inst_name
        } else {
            lappend pads($edge) [[pad_of_port $name] getName]
        }
    }
}
foreach net [array names supply] {
    if {[llength $supply($net)]} {
        error "$net pads left out of the pinout: $supply($net)"
    }
}

# ----------------------------------------------------------------------------
# Pad centres along each edge
# ----------------------------------------------------------------------------
# place_pad takes the pad's lower edge along its row, so centres are turned
# into edges when the pads are placed.
set die        [$block getDieArea]
set die_width  [to_micron [$die xMax]]
set row_start  [expr {$ring_offset + $pad_length + $pad_start}]
set pad_width  [to_micron [[[$block findInst [lindex $pads(south) 0]] getMaster] getWidth]]

# Each link's six pads are centred over its lane column.
set core   [$block getCoreArea]
set column [expr {[to_micron [$core dx]] / 4.0}]
set centres(south) {}
foreach link {0 1 2 3} {
    set middle [expr {[to_micron [$core xMin]] + ($link + 0.5) * $column}]
    foreach slot {0 1 2 3 4 5} {
        lappend centres(south) [expr {$middle + ($slot - 2.5) * $pad_pitch(south)}]
    }
}

# The north supply pair straddles the die's centre line.
set centres(north) {}
set pair [lsearch $pad_order(north) VDD]
for {set slot 0} {$slot < [llength $pads(north)]} {incr slot} {
    lappend centres(north) [expr {$die_width / 2.0 + ($slot - $pair - 0.5) * $pad_pitch(north)}]
}

# West and east fill from the south corner, so that the supply pairs sit low.
foreach edge {west east} {
    set centres($edge) {}
    for {set slot 0} {$slot < [llength $pads($edge)]} {incr slot} {
        lappend centres($edge) [expr {$row_start + $pad_width / 2.0 + $slot * $pad_pitch($edge)}]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set rows {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST}
foreach {edge row} $rows {
    foreach inst_name $pads($edge) centre $centres($edge) {
        place_pad -row $row -location [expr {round($centre - $pad_width / 2.0)}] $inst_name
    }
}
place_corners sg13g2_Corner
foreach {edge row} $rows {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads sit centred on each pad cell, outside its outer edge.
set pad_cells {}
foreach edge {south west north east} {
    set pad_cells [concat $pad_cells $pads($edge)]
}
set bond_x [expr {($pad_width - $bondpad_size) / 2.0}]
place_bondpad -bond bondpad_70x70 -offset [list $bond_x [expr {-$bondpad_size}]] $pad_cells
remove_io_rows

save_stage pads
log_time pads $start
