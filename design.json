{
  "top": "firefinch",
  "files": [
    "rtl/tsc_sync.sv",
    "rtl/tsc_rstsync.sv",
    "rtl/tsc_clkgate.sv",
    "rtl/tsc_clkmux.sv",
    "rtl/tsc_sram_2p512x32.sv",
    "rtl/tsc_sram_1p512x64.sv",
    "rtl/tsc_fifo_async.sv",
    "rtl/tsc_link_rx.sv",
    "rtl/tsc_drvctl.sv",
    "rtl/tsc_merge.sv",
    "rtl/tsc_nco.sv",
    "rtl/tsc_logpower.sv",
    "rtl/tsc_lane.sv",
    "rtl/tsc_noise.sv",
    "rtl/tsc_sched.sv",
    "rtl/tsc_base.sv",
    "rtl/tsc_divider.sv",
    "rtl/tsc_track.sv",
    "rtl/tsc_image.sv",
    "rtl/tsc_spi.sv",
    "rtl/tsc_regs.sv",
    "rtl/tsc_mbist.sv",
    "rtl/tsc_core.sv",
    "rtl/firefinch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "lnk0_clk", "period_ns": 34.72, "target_ns": 34.72},
    {"port": "lnk1_clk", "period_ns": 34.72, "target_ns": 34.72},
    {"port": "lnk2_clk", "period_ns": 34.72, "target_ns": 34.72},
    {"port": "lnk3_clk", "period_ns": 34.72, "target_ns": 34.72},
    {"port": "spi_sck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "firefinch_tb",
    "files": ["tb/firefinch_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 38,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=doze", "+test=bist", "+test=spi", "+test=resets", "+test=linkerr", "+test=hop", "+test=rescan", "+test=touch10", "+test=links", "+test=carry"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/firefinch_func.sdc"]},
  "goal": {"figure": "bench_demod_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
