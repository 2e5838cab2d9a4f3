# ============================================================================
# views.tcl : hand-off views of the finished chip
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

# One view a session: a corner (slow, typ, fast) writes its Liberty model, a
# mode (func, doze, shift) its SDC, and logic the simulation netlist.  With
# several corners loaded every timing view would take the slow corner's
# delays, so a session never holds more than one.
set view $env(VIEW)

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
set corner_files(typ) [list \
    $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_views/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
    lappend corner_files(typ) $kit_views/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_physical
if {$view in {func doze shift}} {
    set corner typ
} else {
    set corner $view
}
if {$view ne "logic"} {
    foreach file $corner_files($corner) {
        read_liberty $file
    }
}
read_db [file join $build finish.odb]
set block [ord::get_db_block]

switch $view {
    slow - typ - fast {
        # Liberty model of the functional mode
        # write_timing_model would count the input ports' driving cell into
        # every arc, the clock port's too, which reads a block's hold at
        # the next level better than it is.  The model is written from a
        # copy of the functional constraints without set_driving_cell: the
        # driver then belongs to whoever reads the model.
        read_spef [file join $build ${design}_$view.spef]
        set clock_tree_built 1
        set sdc_file [file join $build ${design}_func_model_$view.sdc]
        set source [open [file join $root constraints ${design}_func.sdc]]
        set target [open $sdc_file w]
        set dropped 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                incr dropped
                continue
            }
            puts $target $line
        }
        close $source
        close $target
        puts "VIEWS model constraints leave out $dropped set_driving_cell lines"
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${design}_$view [file join $build ${design}_$view.lib]
    }
    func - doze - shift {
        # Constraints as read
        set clock_tree_built 1
        read_sdc [file join $root constraints ${design}_$view.sdc]
        write_sdc -no_timestamp [file join $build ${design}_$view.sdc]
    }
    logic {
        # Fill, decap, tap, antenna, pad filler, corner, bond pad and supply
        # pad cells carry no logic, so the simulation netlist leaves them out.
        set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL PAD_SPACER PAD_POWER COVER}
        set removed {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set type [$master getType]
            if {$type in $physical_only || [string match ENDCAP* $type]} {
                dict incr removed [$master getName]
            }
        }
        dict for {name count} $removed {
            puts [format "VIEWS logic netlist drops %6d %s" $count $name]
        }
        write_verilog -remove_cells [dict keys $removed] [file join $build ${design}_logic.v]
    }
    default {
        error "unknown view $view"
    }
}
