# ============================================================================
# synth.tcl : Yosys synthesis to IHP SG13G2 cells
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
yosys -import

set start [clock seconds]

# Lane count and output folder may come from make, for the lane sweep.
if {[info exists ::env(NUM_LANES)]} {
    set num_lanes $::env(NUM_LANES)
}
if {[info exists ::env(SYNTH_DIR)]} {
    set build [file normalize $::env(SYNTH_DIR)]
}
file mkdir $build
set slow_cells [lindex $corner_files(slow) 0]
set files [exec python3 -c {
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))
} [file join $root design.json]]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib $corner_files(slow) {
    read_liberty -lib $lib
}
read_slang --top $design -G NUM_LANES=$num_lanes {*}[lmap file $files { file join $root $file }]
hierarchy -check -top $design

# Supply pads and unread scan pads have no load, so keep every pad.
setattr -set keep 1 t:sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design -flatten -run :fine
opt -full
memory_map
opt -full

# Adders take Kogge-Stone carries; ripple carries left the lanes' readout
# 0.5 ns short of 8.68 ns after placement.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge

# Flops keep the names of their registers, which equivalence and scan use.
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt -purge
abc -liberty $slow_cells -D $clock_period_ps {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
opt_clean -purge
check -assert

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o [file join $build synth_stat.txt] stat -liberty $slow_cells

# Logic cells leave out pads, macros, ties and buffers.
package require json
set logic_json [file join $build synth_logic.json]
tee -q -o $logic_json stat -json -liberty $slow_cells \
    t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_tie* %d t:sg13g2_buf_* %d
set file [open $logic_json]
set logic [dict get [::json::json2dict [read $file]] modules \\$design]
close $file
set file [open [file join $build synth_cells.txt] w]
puts $file [format "%-5d %11d %12.0f" $num_lanes [dict get $logic num_cells] [dict get $logic area]]
close $file
puts [format "CELLS %d lanes: %d logic cells, %.0f um2" \
    $num_lanes [dict get $logic num_cells] [dict get $logic area]]
write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v]
puts [format "TIME synth %d s, 1 thread" [expr {[clock seconds] - $start}]]
