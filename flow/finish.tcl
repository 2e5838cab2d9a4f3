# ============================================================================
# finish.tcl : hand-off views, GDS, seal ring and fill
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set start [clock seconds]
open_stage eco_final
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# cts.tcl gives each trunk buffer's output net the buffer's own name.  A SPEF
# reader then takes the buffer's pin for a node of the net, and run R6's
# sign-off found all 60 trunk nets with partial parasitics.  Each such net
# takes a name of its own before any view is written.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "NETS $renamed nets named as an instance renamed"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set def_file [file join $build $design.def]
write_def $def_file
write_verilog [file join $build $design.v]
write_abstract_lef -bloat_occupied_layers [file join $build $design.lef]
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

# The kit's Activ and poly fill runs for hours on a die this size, so it is
# left out here and fill.py does that step in tiles.
set metal_gds [file join $build ${design}_metal.gds]
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/filler.py \
    -rd output_file=$metal_gds \
    -rd no_activ \
    $sealed_gds >@ stdout 2>@ stderr
log_time metal_fill $start

# Activ and GatPoly fill in um: tile edge, clearance to every cell outline
# (AFil.i, the widest fill spacing rule) and margin inside the seal ring
# (Seal.b, 4.9 um, rounded up).
set fill_tile           200.0
set fill_clearance      1.5
set fill_seal_margin    5.0
set activ_gds [file join $build ${design}_activ.gds]
exec klayout -zz -r [file join $root flow fill.py] \
    -rd input=$metal_gds \
    -rd output=$activ_gds \
    -rd tile=$fill_tile \
    -rd clearance=$fill_clearance \
    -rd seal_margin=$fill_seal_margin \
    -rd threads=$threads >@ stdout 2>@ stderr
log_time activ_fill $start

# Metal2 to Metal5 fill of the free room that the kit's filler leaves,
# each 200 um tile up to 40% of the layer (metal_fill.py).  Layer numbers
# are the drawing layers of Metal2, Metal3, Metal4 and Metal5.
exec klayout -zz -r [file join $root flow metal_fill.py] \
    -rd input=$activ_gds \
    -rd output=[file join $build $design.gds] \
    -rd tile=$fill_tile \
    -rd seal_margin=$fill_seal_margin \
    -rd layers=10,30,50,67 \
    -rd threads=$threads >@ stdout 2>@ stderr
log_time routing_fill $start

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs after
# the database, DEF and GDS are written.
read_wire_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build $design.spef]
log_time finish $start
