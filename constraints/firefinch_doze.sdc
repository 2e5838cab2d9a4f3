# ============================================================================
# firefinch_doze.sdc : doze mode constraints
# ============================================================================

# Doze changes only which clock gates open, so its clocks, ports and crossings
# are the functional mode's.
source [file join [file dirname [info script]] firefinch_func.sdc]
