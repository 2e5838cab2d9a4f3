# ============================================================================
# finish.tcl : hand-off views, GDS, seal ring and fill
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage detail
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set def_file [file join $build $design.def]
write_def $def_file
write_verilog [file join $build $design.v]
save_stage finish

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set cells_gds [file join $build ${design}_cells.gds]
exec klayout -zz \
    -rd def_file=$def_file \
    -rd lef_files=[join [concat $tech_lef $cell_lefs]] \
    -rd map_file=$platform/sg13g2.map \
    -rd tech_file=$platform/sg13g2.lyt \
    -rd gds_files=[join $gds_files] \
    -rd allow_empty=$gds_allow_empty \
    -rd output=$cells_gds \
    -r [file join $root flow stream.py] >@ stdout 2>@ stderr
log_time stream $start

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------
# The kit's scripts need its KLayout technology, found through these two
# variables.
set env(PDK)          ihp-sg13g2
set env(KLAYOUT_PATH) $kit_klayout
set die [$block getDieArea]

# The seal ring cell's width runs along y, so the die's height is passed as
# its width.
set sealed_gds [file join $build ${design}_sealed.gds]
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/sealring.py \
    -rd width=[to_micron [$die dy]] \
    -rd height=[to_micron [$die dx]] \
    -rd input=$cells_gds \
    -rd output=$sealed_gds >@ stdout 2>@ stderr
log_time sealring $start

# Activ and poly fill of a die this size runs for hours, so that step is
# left out here.
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/filler.py \
    -rd output_file=[file join $build $design.gds] \
    -rd no_activ \
    $sealed_gds >@ stdout 2>@ stderr
log_time fill $start
