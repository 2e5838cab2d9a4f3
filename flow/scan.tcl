# ============================================================================
# scan.tcl : scan flop swap and placement-ordered chains
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage pdn
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------
proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

set flops {}
set left_out {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[excluded $name]} {
        lappend left_out $name
        continue
    }
    lappend flops $inst
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twins have two more pins, so each flop is rebuilt under its own
# name with its connections carried over.
set enable_net [core_net scan_en p2c]
set swapped {}
foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_swap [[$inst getMaster] getName]]]
    set pins   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    lappend swapped $twin
}
global_connect
puts "SCAN [llength $swapped] flops swapped, [llength $left_out] synchronizer stages left out"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A quick initial placement gives every flop a place to order the chains by;
# the place stage orders them again once global placement has settled.
global_placement -skip_nesterov_place -density $place_density
stitch_chains [order_chains $swapped]

save_stage scan
log_time scan $start
