# ============================================================================
# macros.tcl : SRAM rows, orientations and halos
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage pads
set block [ord::get_db_block]

set core        [$block getCoreArea]
set core_left   [to_micron [$core xMin]]
set core_bottom [to_micron [$core yMin]]
set core_right  [to_micron [$core xMax]]
set core_span   [expr {$core_right - $core_left}]
set site_width  0.48

# ----------------------------------------------------------------------------
# Macro instances
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend macros $inst
    }
}

# The database escapes brackets in flattened names; match the plain form.
proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Placement by row
# ----------------------------------------------------------------------------
# Lane macros are centred in their lane's column.  The north row's four
# macros stand flush with the core's sides and share the gaps between them.
set placed {}
foreach entry $macro_plan {
    lassign $entry row pattern orientation slot
    set inst   [find_macro $pattern]
    set master [$inst getMaster]
    set width  [to_micron [$master getWidth]]
    set height [to_micron [$master getHeight]]
    lassign [row_span $row] row_bottom row_top

    if {$row eq "north_row"} {
        set gap [expr {($core_span - 4 * $width) / 3.0}]
        if {$gap < $macro_halo} {
            error "north row: [format %.1f $gap] um between macros, under the $macro_halo um halo"
        }
        set x [expr {$core_left + $slot * ($width + $gap)}]
        set y [expr {$core_bottom + $row_top - $height}]
    } else {
        set column [expr {$core_span / 4.0}]
        set x [expr {$core_left + ($slot + 0.5) * $column - $width / 2.0}]
        set y [expr {$core_bottom + $row_bottom}]
    }
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
    if {$x + $width > $core_right} {
        set x [expr {$x - $site_width}]
    }
    if {$y + $height > $core_bottom + $row_top + $row_height} {
        error "[$inst getName] does not fit in $row"
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "MACRO %-40s %-10s %-3s %9.2f %9.2f" [$inst getName] $row $orientation $x $y]
}

if {[llength $placed] != [llength $macros]} {
    error "[llength $macros] macros in the netlist, [llength $placed] in the plan"
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# Rows are cut under each macro and its halo, and a hard blockage over the
# same area keeps global placement out of it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $placed {
    set box [$inst getBBox]
    set x1 [expr {max([to_micron [$box xMin]] - $macro_halo, $core_left)}]
    set y1 [expr {max([to_micron [$box yMin]] - $macro_halo, $core_bottom)}]
    set x2 [expr {min([to_micron [$box xMax]] + $macro_halo, $core_right)}]
    set y2 [expr {min([to_micron [$box yMax]] + $macro_halo, [to_micron [$core yMax]])}]
    odb::dbBlockage_create $block [micron $x1] [micron $y1] [micron $x2] [micron $y2]
}

save_stage macros
log_time macros $start
