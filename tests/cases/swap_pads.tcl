# ============================================================================
# swap_pads.tcl : finished database with two link pads swapped
# ============================================================================

source [file join [file dirname [info script]] .. .. flow lib.tcl]

read_physical
read_db [file join $build finish.odb]
set block [ord::get_db_block]

# lnk0_d[0] and lnk0_d[1] trade places, each with its bond pad
set first  [pad_of_port {lnk0_d[0]}]
set second [pad_of_port {lnk0_d[1]}]
foreach prefix {{} IO_BOND_} {
    set one   [$block findInst $prefix[$first getName]]
    set other [$block findInst $prefix[$second getName]]
    set status [$one getPlacementStatus]
    $one setPlacementStatus PLACED
    $other setPlacementStatus PLACED
    set place [$one getLocation]
    $one setLocation {*}[$other getLocation]
    $other setLocation {*}$place
    $one setPlacementStatus $status
    $other setPlacementStatus $status
}

write_db [file join $build swap_pads.odb]
