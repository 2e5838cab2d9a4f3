# ============================================================================
# extract.tcl : parasitics of a routed stage, in a session of its own
# ============================================================================

# The ECO writes its database and then extracts it here, in a separate
# session: extract_parasitics drops the detailed router's patches from the
# wires of the database that it reads, and run R6's ECO, which extracted in
# its own session before saving, left 19,497 Min_Area markers.
source [file join [file dirname [info script]] lib.tcl]

set stage $env(EXTRACT_STAGE)
open_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build $stage.spef]
