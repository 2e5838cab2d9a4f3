# ============================================================================
# bad_floorplan.tcl : placed database broken against the floorplan plan
# ============================================================================

source [file join [file dirname [info script]] .. .. flow lib.tcl]

open_stage place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Q macro of lane 0 turned with its pins to the south
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[regexp {g_lane\\?\[0\\?\]\.u_lane\.u_quadrature\.u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# First two link 0 pads swapped
# ----------------------------------------------------------------------------
set first  [pad_of_port {lnk0_d[0]}]
set second [pad_of_port {lnk0_d[1]}]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
foreach {pad x y} [list $first $x2 $y2 $second $x1 $y1] {
    $pad setPlacementStatus PLACED
    $pad setLocation $x $y
    $pad setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# A cell inside the halo of the noise macro
# ----------------------------------------------------------------------------
set macro [$block findInst {u_core.u_noise.u_averages.u_macro}]
set box [$macro getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        $inst setLocation [$box xMax] [expr {[$box yMin] + [micron 20]}]
        break
    }
}

# ----------------------------------------------------------------------------
# Chain 2 cut after its first flop
# ----------------------------------------------------------------------------
set scan_in_net [[[pad_of_port {scan_in[2]}] findITerm p2c] getNet]
foreach iterm [$scan_in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
        foreach load [$next getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                $load disconnect
                break
            }
        }
        break
    }
}

# ----------------------------------------------------------------------------
# Die grown by 10 um to the east
# ----------------------------------------------------------------------------
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [micron 10]}] [$die yMax]]

write_db [file join $build bad_floorplan.odb]
