# ============================================================================
# late_gate_branch.tcl : finished database with one late gate branch
# ============================================================================

source [file join [file dirname [info script]] .. .. flow lib.tcl]

read_physical
read_db $env(CASE_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Branch below the performance counters' gate
# ----------------------------------------------------------------------------
# The first clock net below the gate that feeds two buffers or more is split;
# the first of those buffers and the buffer below it become delay cells of
# the same pins, so the nets and their parasitics stay as they are.
proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set gate [$block findInst u_core.u_regs.u_perf_gate.u_gate]
if {$gate eq "NULL"} {
    error "no gate u_core.u_regs.u_perf_gate.u_gate"
}
set net [[$gate findITerm GCLK] getNet]
while {[llength [buffer_loads $net]] == 1} {
    set net [[[lindex [buffer_loads $net] 0] findITerm X] getNet]
}
if {[llength [buffer_loads $net]] < 2} {
    error "the gate's tree has no branch"
}

set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set first [lindex [buffer_loads $net] 0]
set delayed [list $first]
set below [buffer_loads [[$first findITerm X] getNet]]
if {[llength $below]} {
    lappend delayed [lindex $below 0]
}
foreach inst $delayed {
    puts "CASE [$inst getName] [[$inst getMaster] getName] becomes sg13g2_dlygate4sd3_1"
    if {![$inst swapMaster $delay]} {
        error "cannot swap [$inst getName]"
    }
}

write_db $env(CASE_OUTPUT)
