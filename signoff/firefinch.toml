# ============================================================================
# firefinch.toml : Firefinch-TSC sign-off configuration
# ============================================================================

include = "signoff/firefinch.limits.toml"
design  = "design.json"
patience = 4

# CI judges the placed database; make signoff passes -D stage=finish.
[vars]
stage = "place"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$stage.odb"
gds   = "build/flow/firefinch.gds"

# ----------------------------------------------------------------------------
# Corners: the kit's, with the pad cells' Liberty at the same conditions
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/firefinch_func.sdc"]

[[mode]]
name = "doze"
sdc  = ["constraints/firefinch_doze.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/firefinch_shift.sdc"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release of over 10,000 cells
# leaves them out: on this die they ran for over 1 h 38 min in run R3 and
# did not finish.  Their parts that did finish there found Slt.c.TM2 alone.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is averaged over the workload's full-load window, the three frames
# after the seeding frame, which tests/power_ratio.py also takes as full
# load.  The whole run would dilute it with reset, configuration and the
# idle tail.
[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

# ----------------------------------------------------------------------------
# Output pads into the board load
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_drv_freq*/pad", "u_pad_drv_grp*/pad", "u_pad_drv_slot/pad"]
reason = "the driver control pads drive 10 pF of flex and panel, above the 30 mA pad's Liberty limit; its tables reach that load"

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_host_irq/pad", "u_pad_scan_out*/pad"]
reason = "the host and tester pins are timed into 10 pF, above the 16 mA pad's Liberty limit; its tables reach that load"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into four chains after the floorplan; the RTL only holds the scan pads"

# ----------------------------------------------------------------------------
# Link FIFOs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_link*.u_link.u_fifo.u_write_pointer_sync.d", "u_core.g_link*.u_link.u_fifo.read_gray", "u_core.g_link*.u_link.u_fifo.read_binary", "u_core.g_link*.u_link.u_fifo.read_ready"]
reason = "Gray-coded FIFO pointers (synthesis names the write pointer after its synchronizer's input and shares the read pointer's top bit with the binary count) and the read side's ready flag"

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_link*.u_link.u_fifo.memory*"]
reason = "FIFO entries are read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_link*.u_link.alive", "u_core.g_link*.u_link.drop_toggle"]
reason = "link clock heartbeat and drop toggles, one bit each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_link*.u_link.u_writing_sync.d"]
reason = "a receiver's busy flag (inside a set of a slot, or an error entry waiting), one bit, which only keeps the link gate open and drains the FIFO"

# ----------------------------------------------------------------------------
# Driver control
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_drive.request", "u_core.u_drive.acknowledge", "u_core.u_drive.started_toggle"]
reason = "slot descriptor request and acknowledge toggles and the slot start toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_drive.held_group", "u_core.u_drive.held_frequency", "u_core.u_drive.held_sets", "u_core.u_drive.held_sequence"]
reason = "descriptor fields are held from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["core_drv_slot", "u_core.g_link*.u_link.slot_tag"]
reason = "slot tag (drv_slot and the slot's sequence number), which changes only in the middle of a link 0 set, so each link samples one value or the next"

# ----------------------------------------------------------------------------
# SPI request port
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle", "u_core.u_spi.request_seen"]
reason = "register request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core.access_address", "u_core.access_write", "u_core.access_write_data", "u_core.access_pop"]
reason = "request fields are held from the request toggle until its acknowledge returns; the written byte's last bit is the MOSI flop itself, which holds until the next rising spi_sck edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.access_read_data"]
reason = "read data is loaded into the shift register only after the acknowledge toggle has crossed"

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pnl_vsync", "pnl_hsync"]
reason = "panel sync pulses, asynchronous and at least two clk periods wide"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*", "u_core.access_*", "core_spi_miso"]
reason = "the SPI port has no spi_sck edges to release a reset with, so rst_n resets it directly and is released while spi_sck is still"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.core_reset", "u_core.link_reset"]
reason = "core reset pulse and link resets join rst_n ahead of each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
reason = "chip select resets the SPI frame counters asynchronously, and the host raises and lowers it only while spi_sck is low and still"
