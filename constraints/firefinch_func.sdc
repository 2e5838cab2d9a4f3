# ============================================================================
# firefinch_func.sdc : functional mode constraints
# ============================================================================

# Every port budget of the specification is pin timing: it counts from the
# clock's edge at its pad, so the clock tree's latency inside the chip is part
# of the path and no reference pin is set.

set clk_period  8.680
set afe_period  34.720
set spi_period  100.000

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Link clocks
# ----------------------------------------------------------------------------
foreach link {0 1 2 3} {
    create_clock -name afe_clk$link -period $afe_period [get_ports lnk${link}_clk]
    set_clock_uncertainty -setup 1.04 [get_clocks afe_clk$link]
    set_clock_uncertainty -hold  0.05 [get_clocks afe_clk$link]
}

# ----------------------------------------------------------------------------
# SPI clock
# ----------------------------------------------------------------------------
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
set_clock_uncertainty -setup 3.00 [get_clocks spi_sck]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sck]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan off, test clock muxes on their functional clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sample links
# ----------------------------------------------------------------------------
foreach link {0 1 2 3} {
    set outside [list -clock afe_clk$link]
    set data [get_ports [list lnk${link}_d[*] lnk${link}_frm]]
    set_input_delay {*}$outside -max 15.0 $data
    set_input_delay {*}$outside -min 2.0  $data
}

# ----------------------------------------------------------------------------
# Driver control
# ----------------------------------------------------------------------------
set outside [list -clock afe_clk0]
set driver [get_ports {drv_slot drv_grp[*] drv_freq[*]}]
set_output_delay {*}$outside -max 22.72 $driver
set_output_delay {*}$outside -min 0.0   $driver

# ----------------------------------------------------------------------------
# Host SPI
# ----------------------------------------------------------------------------
set outside [list -clock spi_sck]
set_input_delay  {*}$outside -clock_fall -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  {*}$outside -clock_fall -min 0.0  [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$outside -max 10.0 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------
set outside [list -clock clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# ============================================================================
# Crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Link clocks and clk
# ----------------------------------------------------------------------------
foreach link {0 1 2 3} {
    # Link FIFO Gray pointers, entries and status toggles cross through
    # synchronizers; one clk period bounds their skew.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks afe_clk$link] -to [get_clocks clk]
    # The crossing has no common edge, so hold is meaningless.
    set_false_path -hold -from [get_clocks afe_clk$link] -to [get_clocks clk]
    # Read pointers, link resets and the read-ready flag cross back through
    # synchronizers; one clk period bounds their skew.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks afe_clk$link]
    # The crossing has no common edge, so hold is meaningless.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks afe_clk$link]
}

# ----------------------------------------------------------------------------
# Slot tag from afe_clk0 to the other links
# ----------------------------------------------------------------------------
foreach link {1 2 3} {
    # slot_tag is synchronized in each link's own clock; one clk period
    # bounds its skew.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks afe_clk0] -to [get_clocks afe_clk$link]
    # The link clocks have unknown phases, so hold is meaningless.
    set_false_path -hold -from [get_clocks afe_clk0] -to [get_clocks afe_clk$link]
}

# ----------------------------------------------------------------------------
# SPI and clk
# ----------------------------------------------------------------------------
# The SPI request toggle and held address and data are synchronized into clk;
# one clk period bounds their skew.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
# The crossing has no common edge, so hold is meaningless.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# The acknowledge toggle and read data are synchronized into spi_sck; one clk
# period bounds their skew.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
# The crossing has no common edge, so hold is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------
set asynchronous [get_ports {rst_n pnl_vsync pnl_hsync}]
# Reset and panel sync are synchronized on entry; one clk period bounds the
# wire to the first stage.
set_max_delay $clk_period -ignore_clock_latency -from $asynchronous
# These pins have no clock, so hold is meaningless.
set_false_path -hold -from $asynchronous

# ----------------------------------------------------------------------------
# Asynchronous output
# ----------------------------------------------------------------------------
# host_irq is read by the host without a clock; one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports host_irq]
# The host samples host_irq asynchronously, so hold is meaningless.
set_false_path -hold -to [get_ports host_irq]

# ============================================================================
# Scan
# ============================================================================

# The tester drives scan_in and reads scan_out only while shifting at 20 MHz;
# with scan_en held low the chains carry no data here.
set_false_path -from [get_ports {scan_in[*]}]
# The same holds for scan_out, whose flops serve the function only.
set_false_path -to [get_ports {scan_out[*]}]
