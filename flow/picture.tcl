# ============================================================================
# picture.tcl : layout picture of a stage database
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set stage $::env(PICTURE_STAGE)
read_physical
read_db [file join $build $stage.odb]

# OpenROAD's own image writer leaves out cells this small at 1000 pixels, so
# KLayout draws every instance's outline from the DEF.
set def_file [file join $build picture.def]
write_def $def_file
exec klayout -zz \
    -rd def_file=$def_file \
    -rd lef_files=[join [concat $tech_lef $cell_lefs]] \
    -rd image=[file join $build layout.png] \
    -rd width=$picture_width \
    -r [file join $root flow picture.py] >@ stdout 2>@ stderr
