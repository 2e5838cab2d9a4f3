# ============================================================================
# chains.tcl : rows of repair buffers on one path
# ============================================================================

# repair_timing can string dozens of its rebuffer cells in a row on a side
# path and then fail on it.  Each chain of at least the given length, every
# cell with its next as its only load, is listed from its head.
proc buffer_chains {pattern longest} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && ![catch {net_driver $input} driver]
            && [string match $pattern [$driver getName]] && [llength [$input getITerms]] == 2} {
            continue
        }
        set chain [list [$inst getName]]
        set current $inst
        while {1} {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![string match $pattern [[lindex $loads 0] getName]]} {
                break
            }
            set current [lindex $loads 0]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $longest} {
            lappend chains $chain
        }
    }
    return $chains
}

# The chains go, and the repair runs again by sizing alone.  remove_buffers
# with no names would strip every buffer, the clock tree's too.
proc remove_buffer_chains {margin} {
    set chains [buffer_chains rebuffer* 4]
    set names [concat {*}$chains]
    puts "CHAINS [llength $chains] chains of [llength $names] rebuffer cells removed"
    if {[llength $names]} {
        remove_buffers {*}$names
        repair_timing -setup -setup_margin $margin -skip_buffering
    }
}
