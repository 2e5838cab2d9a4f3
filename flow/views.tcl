# ============================================================================
# views.tcl : timing view of the finished chip at one corner
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow corner's delays.
set corner $env(VIEW_CORNER)
set_thread_count $threads
read_physical
foreach file $corner_files($corner) {
    read_liberty $file
}
read_db [file join $build finish.odb]
read_spef [file join $build $design.spef]

set clock_tree_built 1
read_sdc [file join $root constraints firefinch_func.sdc]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner [file join $build ${design}_$corner.lib]
write_sdc [file join $build ${design}_func.sdc]
