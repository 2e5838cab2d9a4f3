# ============================================================================
# detail.tcl : fill cells, detailed routing and extracted timing
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage route
set threads $route_threads
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
# Fill goes in ahead of detailed routing, so that the router sees it and the
# rows stay clean.
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route \
    -output_drc [file join $build detail_drc.rpt] \
    -droute_end_iter $route_end_iteration \
    -verbose 1
log_time detailed_route $start

# The database is written before extraction, which drops the router's patches.
save_stage detail

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file [file join $build detail_antennas.rpt]
read_wire_rc
set clock_tree_built 1
read_sdc [file join $root constraints firefinch_func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build detail.spef]

# Extraction annotates one corner; each corner reads it back with its own
# wire capacitance (read_corner_spefs).
read_corner_spefs [file join $build detail.spef]
report_stage_timing detail
log_time detail $start
