# ============================================================================
# pdn.tcl : core ring, top-metal mesh, SRAM straps and rails
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage macros

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring sits in the 50 um between the core and the pads' inner edge, and
# pdngen joins it to the supply rails that run through the pad cells.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width \
    -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width \
    -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, some of
# them only along the pin edge, so Metal5 straps at a short pitch cross them
# all and carry them up to the TopMetal1 mesh.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply pad straps
# ----------------------------------------------------------------------------
# pdngen joins the ring to the pad rails of most pads, but skips the supply
# pads themselves and the whole north edge, where its strap would cross the
# other supply's pad rail on that rail's own layer.  Each core supply pad gets
# a strap of its own here: on TopMetal2 where no shape of the other supply is
# within the layer's spacing, else on TopMetal1, with TopVia2 arrays wherever
# it meets its own rail or ring on the other layer.  A strap that only touched
# pdngen's strap of the other supply shorted the two (run R3).
#
# The VDD pad's TopMetal2 is a slotted plate that ends in a solid bar over
# its rail, joined to the rail by the pad's own TopVia2 cuts, which the
# database does not hold.  A strap that ended part way across the plate left
# a 0.17 um notch at a slot (run R5, TM2.b), so where the pad has a pin over
# its rail on the strap's layer, the strap starts at that pin's outer edge,
# stays within it and gets no cuts there.  On other layers the strap keeps the
# layer's spacing from the pad's obstructions.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set cut     [$tech findVia TopVia2EWNS]
set core    [$block getCoreArea]
set rail    [$tech findLayer TopMetal1]
set supplies {sg13g2_IOPadVdd {VDD VSS vdd} sg13g2_IOPadVss {VSS VDD vss}}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Boxes of one via shape on one layer (by name), placed: the via's boxes are
# relative to its origin, which lies at the same offset from the shape's
# corner as from the corner of the via's own outline.
proc via_boxes {shape layer_name} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    set boxes [$via getBoxes]
    set dx [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]}]
    set dy [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]}]
    set placed {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
            continue
        }
        lappend placed [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                             [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $placed
}

# Boxes of a supply net's wires on one layer, vias' landings included, or
# of one shape type (wires only)
proc net_boxes {net {layer ""} {type ""}} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                if {$layer ne "" && $type eq ""} {
                    foreach box [via_boxes $shape [$layer getName]] {
                        lappend boxes [concat $box $layer]
                    }
                }
                continue
            }
            if {$layer ne "" && [$shape getTechLayer] ne $layer} {
                continue
            }
            if {$type ne "" && [$shape getWireShapeType] ne $type} {
                continue
            }
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getTechLayer]]
        }
    }
    return $boxes
}

# Die box of a span along the pad's edge and a span of depth, measured from
# the pad's inner edge towards the core
proc pad_box {edge inner along0 along1 depth0 depth1} {
    switch $edge {
        west  { return [list [expr {$inner + $depth0}] $along0 [expr {$inner + $depth1}] $along1] }
        east  { return [list [expr {$inner - $depth1}] $along0 [expr {$inner - $depth0}] $along1] }
        south { return [list $along0 [expr {$inner + $depth0}] $along1 [expr {$inner + $depth1}]] }
        north { return [list $along0 [expr {$inner - $depth1}] $along1 [expr {$inner - $depth0}]] }
    }
}

# Span of a die box along the pad's edge and in depth, the inverse of pad_box
proc pad_span {edge inner box} {
    lassign $box x1 y1 x2 y2
    switch $edge {
        west  { return [list $y1 $y2 [expr {$x1 - $inner}] [expr {$x2 - $inner}]] }
        east  { return [list $y1 $y2 [expr {$inner - $x2}] [expr {$inner - $x1}]] }
        south { return [list $x1 $x2 [expr {$y1 - $inner}] [expr {$y2 - $inner}]] }
        north { return [list $x1 $x2 [expr {$inner - $y2}] [expr {$inner - $y1}]] }
    }
}

# Obstruction boxes of an instance's master on one layer, placed
proc placed_obstructions {inst layer} {
    set transform [$inst getTransform]
    set boxes {}
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        set xs {}
        set ys {}
        foreach x [list [$box xMin] [$box xMax]] y [list [$box yMin] [$box yMax]] {
            set point [odb::new_Point $x $y]
            $transform apply $point
            lappend xs [$point x]
            lappend ys [$point y]
        }
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    return $boxes
}

# Boxes of the TopVia2 cuts already in the grid, of either supply, with the
# cut spacing (TV2.b, 1.06 um) around each.  pdngen's own arrays stand where
# its straps meet the ring, and a second array across one of them breaks the
# cut width and spacing rules (run R3: TV2.a 321, TV2.b 481).
proc existing_cuts {} {
    set guard [micron 1.06]
    set boxes {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                foreach box [via_boxes $shape TopVia2] {
                    lassign $box x1 y1 x2 y2
                    lappend boxes [list [expr {$x1 - $guard}] [expr {$y1 - $guard}] \
                                        [expr {$x2 + $guard}] [expr {$y2 + $guard}]]
                }
            }
        }
    }
    return $boxes
}

# A TopVia2 array over a box, at the cut's centre pitch, leaving out every
# place that would come within the cut spacing of a cut already there
proc add_cuts {swire box} {
    set pitch  [micron 2.0]
    set margin [micron 1.0]
    set half   [micron 0.45]
    set taken  [existing_cuts]
    set skipped 0
    set made 0
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
        for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
            set cut_box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            set clear 1
            foreach other $taken {
                if {[overlap $cut_box $other]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                odb::dbSBox_create $swire $::cut $x $y STRIPE
                incr made
            } else {
                incr skipped
            }
        }
    }
    return [list $made $skipped]
}

set strap_width [micron 12.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supplies [$master getName]]} {
        continue
    }
    lassign [dict get $supplies [$master getName]] name other_name pin
    set net   [$block findNet $name]
    set other [$block findNet $other_name]
    set box   [$inst getBBox]

    # Edge, inner edge and the span along the edge
    if {[$box xMax] <= [$core xMin]} {
        set edge west
    } elseif {[$box xMin] >= [$core xMax]} {
        set edge east
    } elseif {[$box yMax] <= [$core yMin]} {
        set edge south
    } else {
        set edge north
    }
    switch $edge {
        west  { set inner [$box xMax]; set along [list [$box yMin] [$box yMax]] }
        east  { set inner [$box xMin]; set along [list [$box yMin] [$box yMax]] }
        south { set inner [$box yMax]; set along [list [$box xMin] [$box xMax]] }
        north { set inner [$box yMin]; set along [list [$box xMin] [$box xMax]] }
    }

    # Depth of each pad rail below the inner edge, from the cell's full-width pins
    set length [$master getHeight]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $rail && [$shape xMin] == 0 && [$shape xMax] == [$master getWidth]} {
                    set depth([$mterm getName]) [list [expr {[$shape yMin] - $length}] [expr {[$shape yMax] - $length}]]
                }
            }
        }
    }
    set own_rail   [pad_box $edge $inner {*}$along {*}$depth($pin)]
    set other_pin  [expr {$pin eq "vdd" ? "vss" : "vdd"}]
    set other_rail [pad_box $edge $inner {*}$along {*}$depth($other_pin)]

    # The pad's own pin shapes over its rail, by layer
    set landings [dict create]
    foreach geometry [[$inst findITerm $pin] getGeometries] {
        lassign $geometry layer rect
        set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[overlap $shape $own_rail]} {
            dict set landings [$layer getName] $shape
        }
    }

    # The ring's side of this net that faces the pad
    set ring ""
    set middle [expr {([lindex $along 0] + [lindex $along 1]) / 2}]
    foreach side [net_boxes $net "" RING] {
        set probe [pad_box $edge $inner $middle [expr {$middle + 1}] 0 [micron 100]]
        if {[overlap $side $probe]} {
            set ring $side
        }
    }
    if {$ring eq ""} {
        error "no ring of $name faces [$inst getName]"
    }
    switch $edge {
        west  { set reach [expr {[lindex $ring 2] - $inner}] }
        east  { set reach [expr {$inner - [lindex $ring 0]}] }
        south { set reach [expr {[lindex $ring 3] - $inner}] }
        north { set reach [expr {$inner - [lindex $ring 1]}] }
    }

    # First free place for the strap, from the pad's middle outwards
    set strap ""
    foreach layer_name {TopMetal2 TopMetal1} {
        set layer    [$tech findLayer $layer_name]
        set spacing  [$layer getSpacing]
        set blocking [net_boxes $other $layer]
        if {$layer eq $rail} {
            lappend blocking $other_rail
        }
        if {[dict exists $landings $layer_name]} {
            lassign [pad_span $edge $inner [dict get $landings $layer_name]] span0 span1 pad_end
        } else {
            lassign $along span0 span1
            set pad_end [lindex $depth($pin) 0]
            set blocking [concat $blocking [placed_obstructions $inst $layer]]
        }
        for {set step 0} {$step < [micron 30] && $strap eq ""} {incr step [micron 1]} {
            foreach offset [list $step [expr {-$step}]] {
                set low  [expr {$middle + $offset - $strap_width / 2}]
                set high [expr {$low + $strap_width}]
                if {$low < $span0 || $high > $span1} {
                    continue
                }
                set candidate [pad_box $edge $inner $low $high $pad_end $reach]
                lassign $candidate cx1 cy1 cx2 cy2
                set keepout [list [expr {$cx1 - $spacing}] [expr {$cy1 - $spacing}] \
                                  [expr {$cx2 + $spacing}] [expr {$cy2 + $spacing}]]
                set clear 1
                foreach other_box $blocking {
                    if {[overlap $keepout $other_box]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set strap $candidate
                    set strap_layer $layer
                    break
                }
            }
        }
        if {$strap ne ""} {
            break
        }
    }
    if {$strap eq ""} {
        error "no room for a strap from [$inst getName] to its ring"
    }

    set targets {}
    if {![dict exists $landings [$strap_layer getName]]} {
        lappend targets [concat $own_rail $rail]
    }
    lappend targets $ring
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
    foreach target $targets {
        if {[lindex $target 4] ne $strap_layer} {
            lassign $strap sx1 sy1 sx2 sy2
            lassign $target tx1 ty1 tx2 ty2
            lassign [add_cuts $swire [list [expr {max($sx1, $tx1)}] [expr {max($sy1, $ty1)}] [expr {min($sx2, $tx2)}] [expr {min($sy2, $ty2)}]]] made skipped
            puts "STRAP [$inst getName]: $made cuts, $skipped left out beside cuts already there"
        }
    }
    puts "STRAP [$inst getName] $name $edge [$strap_layer getName]"
}

save_stage pdn
log_time pdn $start
