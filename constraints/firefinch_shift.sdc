# ============================================================================
# firefinch_shift.sdc : scan shift mode constraints
# ============================================================================

# Every port budget of the specification is pin timing: it counts from the
# clock's edge at its pad, so the clock tree's latency inside the chip is part
# of the path and no reference pin is set.

set clk_period  50.000

# ============================================================================
# Clocks
# ============================================================================

# The link and SPI domains run on clk through the test clock muxes.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 1.50 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Shift: test clock muxes on clk, clock gates open, scan flops on scan data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set outside [list -clock clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional inputs of the scan flops
# ----------------------------------------------------------------------------
# With scan_en held high every scan flop loads its scan input, so its D pin
# is never sampled while shifting; tests/shift_capture.py proves this from
# the cells' Liberty functions and the scan enable wiring.  Hold on those
# pins is meaningless here.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
# With scan_en held high every clock gate's latch is set in each low phase
# through SCE, so its GATE pin does not act on the gated clock while
# shifting; tests/shift_capture.py proves this from the gate's Liberty
# statetable and the scan enable wiring.  Hold on those pins is meaningless
# here.  Run R5 missed it by 0.749 ns at the link FIFOs' forward gates, and
# its repair put delay cells on the link data paths of the functional mode.
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
set_false_path -hold -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]

# ============================================================================
# Functional pins
# ============================================================================

set inputs [get_ports {lnk*_d[*] lnk*_frm spi_mosi spi_cs_n pnl_vsync pnl_hsync}]
# The tester holds the functional inputs still while shifting, and panel sync
# is synchronized on entry; one functional clk period bounds them all.
set_max_delay 8.68 -ignore_clock_latency -from $inputs
# These inputs do not move against clk while shifting, so hold is meaningless.
set_false_path -hold -from $inputs

set outputs [get_ports {drv_slot drv_grp[*] drv_freq[*] spi_miso host_irq}]
# The tester ignores the functional outputs while shifting; one functional
# clk period bounds them.
set_max_delay 8.68 -ignore_clock_latency -to $outputs
# Nothing samples these outputs while shifting, so hold is meaningless.
set_false_path -hold -to $outputs
