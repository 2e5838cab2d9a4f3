# ============================================================================
# synth.tcl : Yosys synthesis to IHP SG13G2 cells
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
yosys -import

set start [clock seconds]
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
read_slang --top $design {*}[lmap file $files { file join $root $file }]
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
write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v]
puts [format "TIME synth %d s, 1 thread" [expr {[clock seconds] - $start}]]
