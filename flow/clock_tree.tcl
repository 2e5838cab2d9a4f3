# ============================================================================
# clock_tree.tcl : clock arrivals at every leaf, one corner
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set corner   $env(CLOCK_CORNER)
set database $env(CLOCK_DATABASE)
set spef     $env(CLOCK_SPEF)
set output   $env(CLOCK_OUTPUT)

# One corner a session, because with several corners loaded the delays of
# every corner are the slow one's.
set_thread_count $env(CLOCK_THREADS)
read_physical

# "placement" stands for the placer's wire estimates, with which a tree
# stage's database is judged before it is routed; the figures are then
# estimates.  The estimates' layer values are set per corner, so the one
# corner is named.
if {$spef eq "placement"} {
    set corner_names [list $corner]
    define_corners $corner
    foreach file $corner_files($corner) {
        read_liberty -corner $corner $file
    }
} else {
    foreach file $corner_files($corner) {
        read_liberty $file
    }
}
read_db $database
if {$spef eq "placement"} {
    read_wire_rc
} else {
    read_spef $spef
}

set clock_tree_built 1
read_sdc [file join $root constraints firefinch_func.sdc]
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

set file [open $output w]
proc emit {args} {
    puts $::file [join $args \t]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Drivers without parasitics are counted on the clock network alone, where
# the tree builder's dummy loads (clkload*) drive nothing and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation"
}
set clock_drivers 0
foreach line [expr {$spef eq "placement" ? {} : [split $annotation \n]}] {
    set pin [get_pins -quiet [string map {[ \[ ] \]} [string trim $line]]]
    if {[llength $pin] != 1 || ![sta::is_clock $pin]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr clock_drivers
        emit unannotated [get_full_name $pin]
    }
}
emit parasitics $unannotated $clock_drivers

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    emit clock [get_name $clock] [get_property $clock period] {*}$sources
}

# ----------------------------------------------------------------------------
# Leaf arrivals
# ----------------------------------------------------------------------------
# Latest rising arrival at a clock pin from each clock, in ns after the
# clock's edge at its source, with the clock gate nearest above the pin
# ("-" for none).  A path through a gate's GATE pin is enable data, and is
# skipped.
proc leaf_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock} [$path tag] -> clock_name edge]} {
            continue
        }
        set steps [$path pins]
        set names [lmap step $steps { get_property $step lib_pin_name }]
        if {"GATE" in $names} {
            continue
        }
        if {[get_full_name [lindex $steps 0]] eq [get_full_name $pin]} {
            set steps [lreverse $steps]
        }
        set gate "-"
        foreach step $steps {
            if {[get_property $step lib_pin_name] eq "GCLK"} {
                set gate [get_full_name [get_cells -of_objects $step]]
            }
        }
        set time [expr {1e9 * [$path arrival]}]
        if {$edge eq "v"} {
            set time [expr {$time - 0.5 * [get_property [get_clocks $clock_name] period]}]
        }
        if {![dict exists $found $clock_name] || [lindex [dict get $found $clock_name] 1] < $time} {
            dict set found $clock_name [list $gate $time $edge]
        }
    }
    $paths finish
    return $found
}

foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $sram_masters ? "macro" : "register"}]
    set found [leaf_arrivals $pin]
    if {![dict size $found]} {
        emit unclocked [get_full_name $pin]
    }
    dict for {clock_name entry} $found {
        lassign $entry gate time edge
        emit leaf $clock_name [get_full_name $pin] $kind $gate [format %.4f $time] $edge
    }
}

# Each clock gate with the gate above it
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} {
        continue
    }
    set pin [cell_pin [$inst getName] CLK]
    dict for {clock_name entry} [leaf_arrivals $pin] {
        lassign $entry gate time
        emit gate $clock_name [get_full_name [get_cells -of_objects $pin]] $gate [format %.4f $time]
    }
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set name [$inst getName]
    set lead [macro_lead $name]
    if {![llength $lead]} {
        emit lead [string map {\\ {}} $name] none
    } else {
        emit lead [string map {\\ {}} $name] {*}[lmap value $lead { format %.4f $value }]
    }
}

emit end
close $file
