#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state check of control outputs after reset
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]
TIMEOUT = 300

INPUTS = ["lnk0_clk", "lnk1_clk", "lnk2_clk", "lnk3_clk", "lnk0_d", "lnk1_d", "lnk2_d", "lnk3_d",
          "lnk0_frm", "lnk1_frm", "lnk2_frm", "lnk3_frm", "clk", "rst_n", "spi_sck", "spi_cs_n",
          "spi_mosi", "pnl_vsync", "pnl_hsync", "scan_in", "scan_en", "test_mode"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
CELLS = """\
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Link clocks run at 28.8 MHz with unrelated phases, each link sending a
# counting nibble and a strobe every 144 nibbles.  spi_cs_n stays high until
# after the release, since rst_n must be released with the SPI frame idle.
# The host then unmasks every interrupt, starts scan frames and reads ID, so
# that the driver control outputs and spi_miso also move.
BENCH = """\
`timescale 1ns/1ps
module reset_bench;
  localparam real CLK_PERIOD  = 8.68;
  localparam real LINK_PERIOD = 34.72;
  localparam int  RESET_CYCLES = 6;
  localparam int  QUIET_CYCLES = 400;
  localparam int  SCAN_CYCLES  = 3000;
  localparam real SPI_PERIOD   = 100.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] lnk_clk = 4'd0;
  logic [3:0] lnk_d [0:3];
  logic [3:0] lnk_frm = 4'd0;
  logic [7:0] nibble [0:3];
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire  [3:0] drv_freq;
  wire  [3:0] drv_grp;
  wire        drv_slot;
  wire        spi_miso;
  wire        host_irq;
  wire  [3:0] scan_out;
  integer     unknown = 0;
  integer     checked = 0;
  integer     slots = 0;
  logic [23:0] received;
  bit         released = 1'b0;

  wire [13:0] watched = {drv_freq, drv_grp, drv_slot, spi_miso, host_irq, scan_out};

  firefinch dut (
    .clk(clk), .rst_n(rst_n),
    .lnk0_clk(lnk_clk[0]), .lnk0_d(lnk_d[0]), .lnk0_frm(lnk_frm[0]),
    .lnk1_clk(lnk_clk[1]), .lnk1_d(lnk_d[1]), .lnk1_frm(lnk_frm[1]),
    .lnk2_clk(lnk_clk[2]), .lnk2_d(lnk_d[2]), .lnk2_frm(lnk_frm[2]),
    .lnk3_clk(lnk_clk[3]), .lnk3_d(lnk_d[3]), .lnk3_frm(lnk_frm[3]),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .pnl_vsync(1'b0), .pnl_hsync(1'b0),
    .scan_in(4'd0), .scan_en(1'b0), .test_mode(1'b0),
    .drv_freq(drv_freq), .drv_grp(drv_grp), .drv_slot(drv_slot),
    .spi_miso(spi_miso), .host_irq(host_irq), .scan_out(scan_out));

  always #(CLK_PERIOD / 2) clk = ~clk;

  always @(posedge drv_slot)
    slots = slots + 1;

  // SPI mode 0, one frame of three bytes
  task automatic spi_frame(input logic [23:0] sent, output logic [23:0] received);
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2);
    for (int index = 23; index >= 0; index--) begin
      spi_mosi = sent[index];
      #(SPI_PERIOD / 2) spi_sck = 1'b1;
      received[index] = spi_miso;
      #(SPI_PERIOD / 2) spi_sck = 1'b0;
    end
    #(SPI_PERIOD / 2) spi_cs_n = 1'b1;
    #(2 * SPI_PERIOD);
  endtask

  genvar link;
  generate
    for (link = 0; link < 4; link = link + 1) begin : g_link
      initial begin
        nibble[link] = 8'd0;
        lnk_d[link] = 4'd0;
        #(1.3 + 7.9 * link);
        forever begin
          #(LINK_PERIOD / 2) lnk_clk[link] = 1'b1;
          #(LINK_PERIOD / 4);
          nibble[link] = (nibble[link] == 8'd143) ? 8'd0 : nibble[link] + 8'd1;
          lnk_d[link] = nibble[link][3:0] ^ link;
          lnk_frm[link] = nibble[link] == 8'd0;
          #(LINK_PERIOD / 4) lnk_clk[link] = 1'b0;
        end
      end
    end
  endgenerate

  // Every change of the outputs, and a sample at each falling clk edge
  always @(watched or negedge clk) begin
    if (released) begin
      checked = checked + 1;
      if (^watched === 1'bx) begin
        if (unknown < 10)
          $display("UNKNOWN at %t: drv_freq %b drv_grp %b drv_slot %b spi_miso %b host_irq %b scan_out %b",
                   $realtime, drv_freq, drv_grp, drv_slot, spi_miso, host_irq, scan_out);
        unknown = unknown + 1;
      end
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    released = 1'b1;
    repeat (QUIET_CYCLES) @(posedge clk);

    // IRQ_MASK, CTRL.mode = scan with SLOT_SETS = 2, read of ID
    spi_frame({8'h08, 8'h7f, 8'h00}, received);
    spi_frame({8'h02, 8'h01, 8'h02}, received);
    spi_frame({8'h80, 8'h00, 8'h00}, received);
    $display("ID read %h", received[7:0]);
    repeat (SCAN_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2);
    checked = checked + 1;
    if (^watched === 1'bx) begin
      $display("UNKNOWN at the end: %b", watched);
      unknown = unknown + 1;
    end
    $display("RESULT %0d samples, %0d unknown, %0d slots", checked, unknown, slots);
    $finish;
  end
endmodule
"""


def run(command, log, cwd):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--work", default=str(ROOT / "build/reset_x"), help="build folder")
    parser.add_argument("--float", dest="floating", choices=INPUTS, metavar="INPUT",
                        help="leave this input undriven")
    parser.add_argument("--drop-reset", metavar="MODULE.REGISTER",
                        help="simulate a copy of rtl/MODULE.sv without the reset of REGISTER")
    options = parser.parse_args()

    work = Path(options.work).absolute()
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    sources += [SRAM_MODELS / name for name in SRAM_FILES]
    for path in sources:
        if not path.exists():
            fail(f"missing {path}")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("missing tool iverilog")
    work.mkdir(parents=True, exist_ok=True)

    # Patched copy without one reset
    if options.drop_reset:
        module, _, register = options.drop_reset.partition(".")
        original = ROOT / "rtl" / f"{module}.sv"
        if original not in sources or not register:
            fail(f"no RTL file for {options.drop_reset}")
        text = original.read_text()
        reset_line = re.compile(r"^\s*" + re.escape(register) + r"\s*<=.*;\n", re.M)
        match = reset_line.search(text)
        if match is None:
            fail(f"no assignment to {register} in {original}")
        patched = work / original.name
        patched.write_text(text[:match.start()] + text[match.end():])
        sources[sources.index(original)] = patched
        print(f"DROP reset of {register} in {patched}")

    # Bench with the undriven input
    bench = BENCH
    if options.floating:
        bench = re.sub(r"\." + options.floating + r"\([^()]*\)", f".{options.floating}()", bench)
        print(f"FLOAT {options.floating}")
    (work / "reset_bench.sv").write_text(bench)
    (work / "cells.v").write_text(CELLS)

    # Compile and run
    binary = work / "reset_bench.vvp"
    binary.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_bench", "-o", str(binary),
         str(work / "reset_bench.sv"), str(work / "cells.v")] + [str(path) for path in sources],
        work / "iverilog.log", work)
    run(["vvp", "-n", str(binary)], work / "simulation.log", work)

    log = (work / "simulation.log").read_text()
    result = re.search(r"RESULT (\d+) samples, (\d+) unknown, (\d+) slots", log)
    if result is None:
        fail(f"the simulation ended without a result (log {work / 'simulation.log'})")
    samples, unknown, slots = (int(group) for group in result.groups())
    for line in log.splitlines():
        if line.startswith("UNKNOWN"):
            print(line)
    if samples == 0 or unknown:
        fail(f"{unknown} of {samples} samples after reset hold an unknown control output")
    print(f"PASS {samples} samples after reset, {slots} slots driven, no unknown control output")


if __name__ == "__main__":
    main()
