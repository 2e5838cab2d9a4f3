# Firefinch-TSC sign-off limits, from the specification.
# Timing at the kit's slow, typical and fast corners (slow 1.08 V 125 C; hold at fast too),
# 5% OCV by the default derate.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times full-load power, checked at full-load power

[timing]
max_delay_ns = 8.68                # crossings and asynchronous inputs: one clk period

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 50 ps.

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "clk"
modes          = ["func", "doze"]
period_ns      = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "afe_clk*"
modes          = ["func", "doze"]
period_ns      = 34.72
uncertainty_ns = [0.05, 1.04]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func", "doze"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

# Ports. Link data 2 to 15 ns after its forwarded clock; driver control valid
# 12 ns after afe_clk0 (34.72 - 12 = 22.72 ns before the next edge); SPI inputs
# 45 ns; MISO valid 40 ns after SCK falls (10 ns before it rises).

[[timing.port]]
name     = "lnk*_d*"
modes    = ["func", "doze"]
input_ns = [2.0, 15.0]
against  = "pin"

[[timing.port]]
name     = "lnk*_frm"
modes    = ["func", "doze"]
input_ns = [2.0, 15.0]
against  = "pin"

[[timing.port]]
name      = "drv_*"
modes     = ["func", "doze"]
output_ns = [0.0, 22.72]
against   = "pin"

[[timing.port]]
name     = "spi_mosi"
modes    = ["func", "doze"]
input_ns = [0.0, 45.0]
against  = "pin"

[[timing.port]]
name     = "spi_cs_n"
modes    = ["func", "doze"]
input_ns = [0.0, 45.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "doze"]
output_ns = [0.0, 10.0]
against   = "pin"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]
against  = "pin"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
against   = "pin"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000                    # 10 pF board load on every output

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # filled chip, seal ring and fill in the GDS

# Throughput and latency, from the bench's FIGURE lines.

[[goal]]
figure = "bench_demod_msps"        # four lanes, one sample every two cycles
min    = 57.6

[[goal]]
figure = "bench_max_hop_cycles"    # last listen-slot sample to new drv_freq
max    = 384

[[goal]]
figure = "bench_max_image_cycles"  # image engine, one frame
max    = 1600

# Outline at RTL freeze: 53% starting utilization of the frozen RTL's
# synthesized cells plus the twelve macros gives a core of 3,866.40 x
# 1,451.52 um and a die of 4,607 x 2,192 um.

[[goal]]
figure = "die_area_um2"
max    = 10098544
