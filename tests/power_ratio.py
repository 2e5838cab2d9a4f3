#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : idle and doze power against full load
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CELL_LIBERTY, CONNECTION, KIT, PAD_LIBERTY, cell_model, instances, liberty_cells

ROOT = Path(__file__).resolve().parent.parent
SRAM_KIT = KIT / "sg13g2_sram"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

THREADS = 3
BUILD_TIMEOUT = 1500
RUN_TIMEOUT = 1200
POWER_TIMEOUT = 1200

# Constraints of each run's power analysis; doze and func differ only in
# which clock gates open, so their files hold the same constraints.
MODES = {
    "workload": "constraints/firefinch_func.sdc",
    "idle":     "constraints/firefinch_func.sdc",
    "doze":     "constraints/firefinch_doze.sdc",
}
LIMITS = {"idle": 0.12, "doze": 0.30}
MARGIN = 0.02

CORNERS = {
    "typ":  {"cells": "sg13g2_stdcell_typ_1p20V_25C.lib", "pads": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
             "srams": "typ_1p20V_25C"},
    "slow": {"cells": "sg13g2_stdcell_slow_1p08V_125C.lib", "pads": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "srams": "slow_1p08V_125C"},
}

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

# Breakdown columns: dynamic power of each group, then the leakage of all
BREAKDOWN = ["clock", "sequential", "combinational", "macros", "leakage"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_all(jobs, timeout):
    """Run every (command, log, cwd), THREADS at a time, each within timeout."""
    failed = []
    for first in range(0, len(jobs), THREADS):
        started = []
        for command, log, cwd in jobs[first:first + THREADS]:
            output = open(log, "w")
            started.append((subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT),
                            output, command, log))
        deadline = time.monotonic() + timeout
        for process, output, command, log in started:
            try:
                process.wait(timeout=max(1, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                failed.append(f"{command[0]} timed out after {timeout} s (log {log})")
            output.close()
            if process.returncode not in (0, None):
                failed.append(f"{command[0]} exited with {process.returncode} (log {log})")
        if failed:
            fail("; ".join(failed))


# ----------------------------------------------------------------------------
# Simulation top
# ----------------------------------------------------------------------------
# The bench is used unchanged.  This top instantiates it and opens one
# activity window per run on events at the pins and in the bench's register
# mirror, each window a whole number of frames of its state:
#   workload  the bench's own full-load window (FIGURE load_start_ns and
#             load_end_ns), second to fifth listen slot, three frames after
#             the seeding one
#   idle      after stop, from the write of sync mode until pnl_vsync, with
#             clk running and no slot issued
#   doze      second to sixth doze slot, four doze frames
POWER_BENCH = """\
module power_bench;
  import "DPI-C" function void activity_window(input int open);

  firefinch_tb bench ();

  string test_name = "workload";
  int    slots = 0;
  bit    stopped = 0;
  int    state = 0;

  initial
    void'($value$plusargs("test=%s", test_name));

  task automatic window(input bit open);
    if (open && state == 0) begin
      state = 1;
      activity_window(1);
      $display("WINDOW open %0.1f ns", $realtime);
    end else if (!open && state == 1) begin
      state = 2;
      activity_window(0);
      $display("WINDOW close %0.1f ns", $realtime);
    end
  endtask

  initial begin
    wait (bench.load_start_ns > 0.0);
    window(1);
    wait (bench.load_end_ns > 0.0);
    window(0);
  end

  always @(posedge bench.drv_slot) begin
    slots++;
    if (test_name == "doze" && slots == 2)
      window(1);
    if (test_name == "doze" && slots == 6)
      window(0);
  end

  always @(bench.cfg_mode) begin
    if (test_name == "idle" && bench.cfg_mode == 0 && slots > 0)
      stopped = 1;
    if (test_name == "idle" && bench.cfg_mode != 0 && stopped)
      window(1);
  end

  always @(posedge bench.pnl_vsync)
    if (test_name == "idle")
      window(0);
endmodule
"""

# Trace times are given relative to the window's start, so that the SAIF
# duration and state times cover the window alone.
MAIN = """\
#include "Vpower_bench.h"
#include "Vpower_bench__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include <memory>
#include <string>

static int window_request = 0;

void activity_window(int open) { window_request = open; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vpower_bench>(context.get(), "");
    const char* plusarg = context->commandArgsPlusMatch("saif=");
    const std::string file = plusarg[0] ? std::string(plusarg).substr(6) : "activity.saif";

    VerilatedSaifC saif;
    top->trace(&saif, 99);
    int state = 0;
    uint64_t start = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (state == 0 && window_request) {
            saif.open(file.c_str());
            start = context->time();
            state = 1;
        }
        if (state == 1)
            saif.dump(context->time() - start);
        if (state == 1 && !window_request) {
            saif.close();
            state = 2;
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (state == 1)
        saif.close();
    return 0;
}
"""

# The netlist sits inside a shell that delays every input by 1 ps.  Verilator
# 5.046 stops with an internal error when a traced signal is written by a
# function that the bench's forked tasks call, and a plain assignment is
# merged away.  All inputs move together, so no edge changes order.
SHELL = """\
module {top} ({ports});
{copies}
{assigns}
  {top}_netlist netlist ({connections});
endmodule
"""

# Only the nets of the netlist module are traced.  The module is kept whole,
# because signals inlined into the bench take the bench's tracing, and the
# shell stays traced, because a scope is traced only when the line that
# instantiates it is.  Cell pins get their activity from their nets later:
# traced pins make the C++ too large to compile in reasonable time.
TRACE_OFF = """\
`verilator_config
tracing_off -file "*power_bench.sv"
tracing_off -file "*cells.v"
{others}
no_inline -module "{top}_netlist"
"""

SCOPE = "power_bench/bench/dut/netlist"


def write_shell(netlist, top, work):
    header = re.search(rf"^module {top}\b.*?;(.*?)^endmodule", netlist, re.M | re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(1), re.M)
    if not ports:
        fail(f"module {top} of the netlist has no ports")
    inputs = [(width or "", name) for direction, width, name in ports if direction == "input"]
    (work / "shell.sv").write_text(SHELL.format(
        top=top,
        ports=", ".join(f"{direction} {width}{name}" for direction, width, name in ports),
        copies="\n".join(f"  wire {width}{name}_copy;" for width, name in inputs),
        assigns="\n".join(f"  assign #1ps {name}_copy = {name};" for _, name in inputs),
        connections=", ".join(f".{name}({name}_copy)" if direction == "input" else f".{name}({name})"
                              for direction, _, name in ports)))
    (work / "netlist_sim.v").write_text(re.sub(rf"^module {top}\b", f"module {top}_netlist", netlist, count=1,
                                               flags=re.M))


def write_models(netlist, work):
    masters = {match.group(1) for match in instances(netlist)}
    masters.discard("firefinch")
    library = liberty_cells(CELL_LIBERTY)
    library.update(liberty_cells(PAD_LIBERTY))
    models = []
    srams = []
    empty = []
    for name in sorted(masters):
        if name in library:
            models.append(cell_model(name, library[name]))
        elif name.startswith("RM_IHPSG13_"):
            source = SRAM_KIT / "verilog" / f"{name}.v"
            if not source.exists():
                fail(f"no model of {name} at {source}")
            srams.append(source)
        else:
            empty.append(name)
    # Physical cells without Liberty keep their pins and no logic
    for name in empty:
        pins = set()
        for match in instances(netlist):
            if match.group(1) == name:
                pins.update(pin for pin, _ in CONNECTION.findall(match.group(3)))
        models.append(f"module {name} ({', '.join(f'input {pin}' for pin in sorted(pins))});\nendmodule\n")
    if empty:
        print(f"without Liberty, simulated as pins alone: {' '.join(empty)}")
    (work / "cells.v").write_text("\n".join(models))
    cores = [SRAM_KIT / "verilog" / core for core in SRAM_CORES]
    for core in cores:
        if not core.exists():
            fail(f"missing SRAM model {core}")
    return sorted(masters), srams + cores


def simulate(netlist_path, work, design):
    netlist = netlist_path.read_text()
    masters, sram_files = write_models(netlist, work)
    write_shell(netlist, design["top"], work)
    (work / "power_bench.sv").write_text(POWER_BENCH)
    (work / "main.cpp").write_text(MAIN)
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    (work / "trace.vlt").write_text(TRACE_OFF.format(
        others="\n".join(f'tracing_off -file "{path}"' for path in bench + [str(path) for path in sram_files]),
        top=design["top"]))

    # Build, with the run-once code unoptimized
    shutil.rmtree(work / "obj_dir", ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "-j", str(THREADS),
               "--trace-underscore", "--top-module", "power_bench",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "+define+FUNCTIONAL", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "trace.vlt", "power_bench.sv", *bench, "shell.sv", "netlist_sim.v", "cells.v",
               *map(str, sram_files), "main.cpp"]
    start = time.monotonic()
    run_all([(command, work / "verilator.log", work)], BUILD_TIMEOUT)
    print(f"simulation built in {time.monotonic() - start:.0f} s ({len(masters)} cell types)")

    # Bench runs, one thread each
    period = design["clocks"][0]["period_ns"]
    jobs = []
    for mode in MODES:
        (work / f"{mode}_nets.saif").unlink(missing_ok=True)
        jobs.append(([str(work / "obj_dir/Vpower_bench"), f"+test={mode}", f"+period_ns={period}",
                      f"+saif={mode}_nets.saif"], work / f"{mode}.log", work))
    start = time.monotonic()
    run_all(jobs, RUN_TIMEOUT)
    print(f"bench runs finished in {time.monotonic() - start:.0f} s")

    for mode in MODES:
        log = (work / f"{mode}.log").read_text()
        lines = [line for line in log.splitlines() if line.startswith("BENCH ")]
        if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
            fail(f"bench run {mode} did not pass on the netlist (log {work / mode}.log)")
        window = window_times(work, mode)
        if window is None:
            fail(f"bench run {mode} never opened and closed its activity window")
        print(f"{mode:<9} window {window[0] / 1000:8.2f} to {window[1] / 1000:8.2f} us, bench passed")

    # Pin activity from net activity
    for mode in MODES:
        missing = pin_activity(netlist, design["top"], work / f"{mode}_nets.saif", work / f"{mode}.saif", SCOPE)
        print(f"{mode:<9} {missing} connected pin bits on nets without activity")


# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
NET_ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def saif_header(text, path):
    duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
    scale = re.search(r"^\(TIMESCALE (\d+)(\w+)\)", text, re.M)
    if not duration or not scale or scale.group(2) not in UNITS:
        fail(f"{path} has no readable DURATION or TIMESCALE")
    duration_ns = int(duration.group(1)) * int(scale.group(1)) * UNITS[scale.group(2)]
    if duration_ns <= 0:
        fail(f"{path} covers no time")
    return int(duration.group(1)), f"{scale.group(1)}{scale.group(2)}", duration_ns


def net_activity(path, scope):
    """T0, T1 and TC of every traced bit in scope, by plain net name."""
    if not path.exists():
        fail(f"missing activity file {path}")
    text = path.read_text()
    duration, scale, _ = saif_header(text, path)
    nets = {}
    stack = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            stack.append(stripped.split(None, 1)[1])
        elif stripped == "(NET":
            stack.append("(NET")
        elif stripped == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1] == "(NET" and "/".join(stack[:-1]) == scope:
            match = NET_ENTRY.match(line)
            if match is None:
                fail(f"{path}: cannot read '{stripped}'")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            low, high, toggles = (int(match.group(k)) for k in (2, 3, 4))
            # Verilator counts a toggle for a bit that is high when the file
            # opens, so a bit that stays high through the window keeps none.
            if low == 0 and toggles == 1:
                toggles = 0
            nets[name] = (low, high, toggles)
    if not nets:
        fail(f"{path} holds no net of {scope}")
    return nets, duration, scale


def bus_widths(netlist):
    widths = {}
    for msb, lsb, name in re.findall(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s*(\w+)\s*;", netlist, re.M):
        widths[name] = (int(msb), int(lsb))
    return widths


def connection_bits(expression, widths):
    """Net of each bit of a pin connection, most significant first; None for a constant."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = re.findall(r"\\\S+ |[^,\s{}]+", expression[1:-1])
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = part.strip()
        if part.startswith("\\"):
            bits.append(part[1:])
            continue
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", part)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits += [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif part in widths:
            high, low = widths[part]
            step = -1 if high >= low else 1
            bits += [f"{part}[{index}]" for index in range(high, low + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", part):
            bits.append(part)
        else:
            bits.append(None)
    return bits


def pin_activity(netlist, top, nets_path, pins_path, scope):
    """Write the activity of every port and connected cell pin from its net."""
    nets, duration, scale = net_activity(nets_path, scope)
    widths = bus_widths(netlist)

    def entry(name, net):
        low, high, toggles = nets[net]
        return f"   ({name} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{top}")', "(DIVIDER / )",
             f"(TIMESCALE {scale})", f"(DURATION {duration})", f"(INSTANCE {top}", " (NET"]
    header = re.search(rf"^module {top}\b.*?;(.*?)^endmodule", netlist, re.M | re.S)
    missing = 0
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(1), re.M):
        for bit in connection_bits(name, widths):
            if bit in nets:
                lines.append(entry(bit.replace("[", "\\[").replace("]", "\\]"), bit))
            else:
                missing += 1
    lines.append(" )")
    for match in instances(netlist):
        name = match.group(2).strip().lstrip("\\")
        pins = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            bits = connection_bits(expression, widths)
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}\\[{len(bits) - 1 - index}\\]"
                if bit in nets:
                    pins.append(entry(label, bit))
                elif bit is not None:
                    missing += 1
        if pins:
            lines += [f" (INSTANCE {name}", "  (NET"] + pins + ["  )", " )"]
    lines += [")", ")"]
    pins_path.write_text("\n".join(lines) + "\n")
    return missing


def activity_duration(path):
    if not path.exists():
        fail(f"missing activity file {path}")
    return saif_header(path.read_text(), path)[2]


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each leaf instance is written with its clock-network flag and its power, so
# that the groups can be split by unit; the flag is the one report_power
# sorts its Clock group by.
POWER_SCRIPT = """\
{libraries}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
read_spef {spef}
read_saif -scope {top} {saif}
puts "PARASITICS"
report_parasitic_annotation
puts "ANNOTATION"
report_activity_annotation
puts "POWER"
report_power -digits 6
set table [open {instances} w]
foreach inst [sta::network_leaf_instances] {{
    set clock 0
    foreach pin [get_pins -quiet -of_objects $inst] {{
        if {{[get_property $pin direction] eq "output" && [sta::is_clock $pin]}} {{
            set clock 1
        }}
    }}
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $clock \\
        {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
}}
close $table
puts "INSTANCES DONE"
"""


def liberty_files(corner):
    files = [KIT / "sg13g2_stdcell/lib" / CORNERS[corner]["cells"], KIT / "sg13g2_io/lib" / CORNERS[corner]["pads"]]
    files += sorted((SRAM_KIT / "lib").glob(f"RM_IHPSG13_*_{CORNERS[corner]['srams']}.lib"))
    return files


def parse_power(run, log_path, unannotated_limit, instance_count):
    text = log_path.read_text()
    if "\nPOWER\n" not in text or "\nANNOTATION\n" not in text or "\nPARASITICS\n" not in text:
        fail(f"power run {run} stopped early (log {log_path})")
    if "\nINSTANCES DONE" not in text:
        fail(f"power run {run} did not write its instance table (log {log_path})")
    for line in text.splitlines():
        if line.startswith("Error"):
            fail(f"power run {run}: {line}")

    # Parasitics: only unconnected outputs may lack them
    parasitics = text.split("\nPARASITICS\n", 1)[1].split("\nANNOTATION\n", 1)[0]
    drivers = re.search(r"Found (\d+) unannotated drivers", parasitics)
    if drivers is None:
        fail(f"power run {run}: cannot read the parasitic annotation (log {log_path})")
    if int(drivers.group(1)) > 0.01 * instance_count:
        fail(f"power run {run}: {drivers.group(1)} drivers without parasitics, is the SPEF of this netlist?")

    # Activity
    annotation = text.split("\nANNOTATION\n", 1)[1].split("\nPOWER\n", 1)[0]
    counts = {}
    for line in annotation.splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or not counts:
        fail(f"power run {run}: cannot read the activity annotation (log {log_path})")
    pins = sum(counts.values())
    unannotated = counts["unannotated"] / pins if pins else 1.0
    if unannotated > unannotated_limit:
        fail(f"power run {run}: {counts['unannotated']} of {pins} pins without activity "
             f"({100 * unannotated:.2f}%, limit {100 * unannotated_limit:.2f}%)")

    # Power by group, in W: internal, switching, leakage, total
    groups = {}
    report = text.split("\nPOWER\n", 1)[1]
    for line in report.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                fail(f"power run {run}: cannot read '{line.strip()}'")
            if len(groups[fields[0]]) != 4:
                fail(f"power run {run}: cannot read '{line.strip()}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"power run {run}: no {', '.join(missing)} line in the power report (log {log_path})")
    total = groups["Total"][3]
    parts = sum(groups[group][3] for group in GROUPS[:-1])
    if abs(parts - total) > 1e-3 * total + 1e-9:
        fail(f"power run {run}: groups add to {parts:.6g} W, total {total:.6g} W")
    return {"groups": groups, "annotated": 1.0 - unannotated, "unparasitic": int(drivers.group(1))}


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Units are the instances under u_core.  Registers, macros and gates carry
# their path; the clock tree's buffers carry the name of the net they drive.
# Synthesis and repair cells carry no path and take the unit that most of the
# cells they drive belong to, else that of their drivers.
CLOCK_BUFFER = re.compile(r"^clkbuf_(?:leaf_\d+|regs_\d+|\d+(?:_\d+)*(?:__f)?)_(?:clonenet_\d+_)?(.+)$")
ROOT_TREE = "clock root and always-on tree"
LINK_TREE = "link gate branch"
BALANCE = "clock balance chains"
TRUNKS = "clock trunks and gate buffers"
PHYSICAL = "fill, decap and antenna cells"
UNASSIGNED = "not assigned"
ROOT_NETS = {"clk", "core_clk", "core_clk_regs", "u_core.clk_root", "u_core.u_root_gate"}
GATED = {"noise": "u_noise", "base": "u_base", "image": "u_image", "frame": "u_image", "bist": "u_mbist", "link": LINK_TREE}
UNIT_NAMES = ["u_drive", "u_merge", "u_noise", "u_sched", "u_base", "u_image", "u_spi", "u_regs", "u_mbist"]


def unit_from_name(name):
    if name.startswith("clk_balance_"):
        return BALANCE
    if name.startswith(("clk_trunk_", "clk_gate_out_", "clk_leaves_")):
        return TRUNKS
    if re.match(r"(FILLER|ANTENNA|DECAP|TAP)_", name):
        return PHYSICAL
    match = CLOCK_BUFFER.match(name)
    if match:
        name = match.group(1)
    for net in ROOT_NETS:
        if name == net or name.startswith(net + "."):
            return ROOT_TREE
    if name in ("core_spi_sck", "u_core.spi_clock"):
        return "u_spi"
    if not name.startswith("u_core."):
        return None
    parts = name.split(".")[1:]
    first = parts[0]
    indexed = re.fullmatch(r"g_(link|afe_clock|link_reset|lane|lane_gate)\[(\d+)\]", first)
    if indexed:
        kind = "lane" if indexed.group(1).startswith("lane") else "link"
        return f"g_{kind}[{indexed.group(2)}].u_{kind}"
    gate = re.fullmatch(r"(?:u_(\w+)_gate|clk_(\w+?)(?:_regs)?)", first)
    if gate and (gate.group(1) or gate.group(2)) in GATED:
        return GATED[gate.group(1) or gate.group(2)]
    if first == "u_spi_clock_mux":
        return "u_spi"
    if first == "u_image" and len(parts) > 2 and parts[1] == "u_track":
        return "u_track"
    if len(parts) > 1 and first in UNIT_NAMES:
        return first
    return "u_core (own registers and resets)"


def pin_directions(paths):
    directions = {}
    for path in paths:
        for cell, body in liberty_cells(path).items():
            pins = {}
            for name, args, value in body:
                if name in ("pin", "bus") and isinstance(value, list):
                    for key, _, setting in value:
                        if key == "direction":
                            pins[args[0]] = setting
            directions[cell] = pins
    return directions


def assign_units(netlist_path, libraries):
    netlist = netlist_path.read_text()
    masters = {match.group(1) for match in instances(netlist)}
    used = [path for path in libraries if "sg13g2_sram" not in str(path)
            or any(path.name.startswith(f"{name}_") for name in masters)]
    directions = pin_directions(used)
    widths = bus_widths(netlist)
    units = {}
    outputs = {}
    inputs = {}
    drivers = {}
    sinks = {}
    for match in instances(netlist):
        cell = match.group(1)
        name = match.group(2).strip().lstrip("\\")
        units[name] = unit_from_name(name)
        pins = directions.get(cell, {})
        outputs[name], inputs[name] = [], []
        for pin, expression in CONNECTION.findall(match.group(3)):
            for bit in connection_bits(expression, widths):
                if bit is None:
                    continue
                if pins.get(pin) == "output":
                    outputs[name].append(bit)
                    drivers[bit] = name
                else:
                    inputs[name].append(bit)
                    sinks.setdefault(bit, []).append(name)

    def vote(candidates):
        counts = {}
        for other in candidates:
            if units.get(other):
                counts[units[other]] = counts.get(units[other], 0) + 1
        if not counts:
            return None
        return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]

    # Downstream first, then upstream for cells that drive no assigned cell
    for neighbours in (lambda name: [other for bit in outputs[name] for other in sinks.get(bit, [])],
                       lambda name: [drivers[bit] for bit in inputs[name] if bit in drivers]):
        changed = True
        while changed:
            changed = False
            found = {}
            for name, unit in units.items():
                if unit is None:
                    chosen = vote(neighbours(name))
                    if chosen:
                        found[name] = chosen
            units.update(found)
            changed = bool(found)
    return {name: unit or UNASSIGNED for name, unit in units.items()}


def sequential_cells():
    cells = set()
    for name, body in liberty_cells(CELL_LIBERTY).items():
        if any(group in ("ff", "latch", "ff_bank", "latch_bank") and isinstance(value, list)
               for group, _, value in body):
            cells.add(name)
    return cells


def breakdown(run, table_path, units, sequential, pads, groups):
    """Dynamic power of each group and all leakage, in mW, for the chip and for each unit."""
    if not table_path.exists():
        fail(f"power run {run} wrote no instance table {table_path}")
    by_unit = {}
    by_group = {"Clock": 0.0, "Sequential": 0.0, "Combinational": 0.0, "Macro": 0.0, "Pad": 0.0}
    for line in table_path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"power run {run}: cannot read '{line}' in {table_path}")
        name, cell, clock = fields[0], fields[1], fields[2]
        try:
            internal, switching, leakage, total = (1e3 * float(value) for value in fields[3:])
        except ValueError:
            fail(f"power run {run}: cannot read '{line}' in {table_path}")
        if cell.startswith("RM_IHPSG13_"):
            group = "Macro"
        elif cell in pads:
            group = "Pad"
        elif clock == "1":
            group = "Clock"
        elif cell in sequential:
            group = "Sequential"
        else:
            group = "Combinational"
        by_group[group] += total
        if group == "Pad":
            continue
        unit = units.get(name)
        if unit is None:
            fail(f"power run {run}: instance {name} of the power report is not in the netlist")
        row = by_unit.setdefault(unit, dict.fromkeys(BREAKDOWN + ["total"], 0.0))
        column = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational",
                  "Macro": "macros"}[group]
        row[column] += internal + switching
        row["leakage"] += leakage
        row["total"] += total

    # The instance table must give the report's groups back
    for group, value in by_group.items():
        reported = 1e3 * groups[group][3]
        if abs(value - reported) > 2e-3 * reported + 1e-3:
            fail(f"power run {run}: instances add to {value:.4f} mW in {group}, the report gives {reported:.4f} mW")

    chip = {"clock": 1e3 * (groups["Clock"][0] + groups["Clock"][1]),
            "sequential": 1e3 * (groups["Sequential"][0] + groups["Sequential"][1]),
            "combinational": 1e3 * (groups["Combinational"][0] + groups["Combinational"][1]),
            "macros": 1e3 * (groups["Macro"][0] + groups["Macro"][1]),
            "leakage": 1e3 * sum(groups[group][2] for group in ("Clock", "Sequential", "Combinational", "Macro"))}
    chip["total"] = sum(chip[column] for column in BREAKDOWN)
    return chip, by_unit


def measure(options, work, activities, corner):
    libraries = liberty_files(corner)
    for path in libraries:
        if not path.exists():
            fail(f"missing Liberty file {path}")
    if len(libraries) < 4:
        fail(f"no SRAM Liberty at the {corner} corner in {SRAM_KIT / 'lib'}")
    jobs = []
    for mode, sdc in MODES.items():
        stem = f"power_{corner}_{mode}"
        script = work / f"{stem}.tcl"
        script.write_text(POWER_SCRIPT.format(
            libraries="\n".join(f"read_liberty {path}" for path in libraries),
            netlist=options.netlist, top="firefinch", sdc=ROOT / sdc, spef=options.spef,
            saif=activities[mode], instances=work / f"{stem}_instances.tsv"))
        jobs.append((["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                     work / f"{stem}.log", work))
    return jobs


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def print_table(title, rows):
    print(title)
    print(f"  {'':<34} " + " ".join(f"{column:>13}" for column in BREAKDOWN + ["total"]))
    for label, row in rows:
        print(f"  {label:<34} " + " ".join(f"{row[column] if abs(row[column]) >= 5e-5 else 0.0:13.4f}"
                                           for column in BREAKDOWN + ["total"]))


def unit_order(unit):
    fixed = [ROOT_TREE, TRUNKS, LINK_TREE, BALANCE]
    tail = ["u_core (own registers and resets)", PHYSICAL, UNASSIGNED]
    if unit in fixed:
        return (0, fixed.index(unit), unit)
    if unit in tail:
        return (2, tail.index(unit), unit)
    return (1, 0, unit)


def judge(results, corner, options, judged):
    """Ratios of standard cells and SRAMs at one corner; pads are left out."""
    full = results[corner]["workload"]["chip"]["total"]
    if full <= 0:
        fail(f"full-load power at the {corner} corner is zero")
    failed = False
    ratios = {}
    for mode, limit in (("idle", options.idle_limit), ("doze", options.doze_limit)):
        ratio = results[corner][mode]["chip"]["total"] / full
        ratios[mode] = ratio
        if ratio > 1.0:
            failed = True
            print(f"FAIL {mode} {100 * ratio:.2f}% of full load at {corner}, above full load, which is the peak draw")
            continue
        if corner == judged:
            failed |= ratio > limit
            print(f"{'PASS' if ratio <= limit else 'FAIL'} {mode} {100 * ratio:.2f}% of full load at {corner}, "
                  f"limit {100 * limit:.0f}%")
        else:
            print(f"INFO {mode} {100 * ratio:.2f}% of full load at {corner}, limit {100 * limit:.0f}% "
                  f"(judged at {judged})")
        if ratio > limit - MARGIN:
            print(f"WARN {mode} {100 * ratio:.2f}% at {corner} keeps {100 * (limit - ratio):.2f} points below "
                  f"its limit, less than {100 * MARGIN:.0f}")
    return failed, ratios, full


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def window_times(folder, mode):
    log = folder / f"{mode}.log"
    if mode == "workload":
        return load_window(log)
    if not log.exists():
        return None
    text = log.read_text()
    opened = re.search(r"^WINDOW open ([\d.]+) ns", text, re.M)
    closed = re.search(r"^WINDOW close ([\d.]+) ns", text, re.M)
    if not opened or not closed:
        return None
    return [float(opened.group(1)), float(closed.group(1))]


# Full load is the bench's own window, the one that signoff's power averages
# over.  The activity must have been taken over exactly those times.
def load_window(log):
    if not log.exists():
        fail(f"missing workload log {log}, so the full-load window is unknown")
    text = log.read_text()
    figures = {}
    for name in ("load_start_ns", "load_end_ns"):
        found = re.findall(rf"^FIGURE {name} ([\d.]+)$", text, re.M)
        if len(found) != 1:
            fail(f"{log} has {len(found)} lines 'FIGURE {name}', expected one")
        figures[name] = float(found[0])
    start, end = figures["load_start_ns"], figures["load_end_ns"]
    if not 0 < start < end:
        fail(f"{log}: full-load window {start} to {end} ns is empty")
    opened = re.search(r"^WINDOW open ([\d.]+) ns", text, re.M)
    closed = re.search(r"^WINDOW close ([\d.]+) ns", text, re.M)
    if not opened or not closed:
        fail(f"{log} never opened and closed its activity window")
    if abs(float(opened.group(1)) - start) > 0.1 or abs(float(closed.group(1)) - end) > 0.1:
        fail(f"{log}: activity window {opened.group(1)} to {closed.group(1)} ns, the bench's full load "
             f"{start} to {end} ns")
    return [start, end]


def main():
    parser = argparse.ArgumentParser(description="Idle and doze power of the routed netlist against full load")
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/firefinch.v"))
    parser.add_argument("--spef", default=str(ROOT / "build/flow/firefinch.spef"))
    parser.add_argument("--work", default=str(ROOT / "build/power_ratio"), help="build folder")
    parser.add_argument("--judge", choices=sorted(CORNERS), default="slow", help="corner that the limits hold at")
    parser.add_argument("--activity", metavar="FOLDER", help="read MODE.saif from FOLDER instead of simulating")
    parser.add_argument("--swap", metavar="MODE,MODE", help="give each of two modes the other's activity")
    parser.add_argument("--idle-limit", type=float, default=LIMITS["idle"])
    parser.add_argument("--doze-limit", type=float, default=LIMITS["doze"])
    parser.add_argument("--unannotated", type=float, default=0.02,
                        help="largest share of pins without activity")
    options = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    work = Path(options.work).absolute()
    options.netlist = Path(options.netlist).absolute()
    options.spef = Path(options.spef).absolute()
    for path in (options.netlist, options.spef, CELL_LIBERTY, PAD_LIBERTY, *(ROOT / sdc for sdc in MODES.values())):
        if not path.exists():
            fail(f"missing {path}")
    for tool in ("sta", "verilator"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Activity of each mode
    if options.activity:
        source = Path(options.activity).absolute()
        activities = {mode: source / f"{mode}.saif" for mode in MODES}
    else:
        simulate(options.netlist, work, design)
        source = work
        activities = {mode: work / f"{mode}.saif" for mode in MODES}
    durations = {mode: activity_duration(path) for mode, path in activities.items()}
    windows = {mode: window_times(source, mode) for mode in MODES}
    if options.swap:
        pair = options.swap.split(",")
        if len(pair) != 2 or not all(mode in MODES for mode in pair):
            fail(f"--swap takes two of {', '.join(MODES)}")
        for table in (activities, durations, windows):
            table[pair[0]], table[pair[1]] = table[pair[1]], table[pair[0]]
        print(f"SWAP activity of {pair[0]} and {pair[1]}")

    # Power of each mode at each corner
    corners = [options.judge] + [corner for corner in CORNERS if corner != options.judge]
    jobs = [job for corner in corners for job in measure(options, work, activities, corner)]
    start = time.monotonic()
    run_all(jobs, POWER_TIMEOUT)
    print(f"power analysis finished in {time.monotonic() - start:.0f} s")

    # Split by group and unit
    units = assign_units(options.netlist, liberty_files("typ"))
    count = len(units)
    sequential = sequential_cells()
    pads = set(liberty_cells(PAD_LIBERTY))
    results = {}
    for corner in corners:
        results[corner] = {}
        for mode in MODES:
            stem = f"power_{corner}_{mode}"
            figures = parse_power(f"{mode} at {corner}", work / f"{stem}.log", options.unannotated, count)
            chip, by_unit = breakdown(f"{mode} at {corner}", work / f"{stem}_instances.tsv", units, sequential, pads,
                                      figures["groups"])
            results[corner][mode] = {"chip": chip, "units": by_unit, "pads": 1e3 * figures["groups"]["Pad"][3],
                                     "annotated": figures["annotated"], "unparasitic": figures["unparasitic"]}

    # Figures
    print(f"netlist {options.netlist}, parasitics {options.spef}")
    print(f"activity {source}" + (f" (swapped {options.swap})" if options.swap else ""))
    for mode in MODES:
        window = windows[mode]
        span = f", {window[0] / 1000:.2f} to {window[1] / 1000:.2f} us of the bench run" if window else ""
        print(f"{mode:<9} window {durations[mode] / 1000:8.2f} us{span}, "
              f"{100 * results[options.judge][mode]['annotated']:.2f}% of pins annotated")
    print(f"{results[options.judge]['workload']['unparasitic']} drivers without parasitics (unconnected outputs)")
    print("power in mW, standard cells and SRAMs; pads beside, left out of every total")
    for corner in corners:
        for mode in MODES:
            entry = results[corner][mode]
            print_table(f"{mode} at {corner}: {entry['chip']['total']:.4f} mW, pads {entry['pads']:.4f} mW",
                        [("chip", entry["chip"])] + [(unit, entry["units"][unit])
                                                     for unit in sorted(entry["units"], key=unit_order)])

    # Limits
    failed = False
    summary = {"netlist": str(options.netlist), "spef": str(options.spef), "activity": str(source),
               "swap": options.swap, "judged": options.judge, "limits": {"idle": options.idle_limit,
                                                                        "doze": options.doze_limit},
               "margin": MARGIN, "windows": windows, "durations_ns": durations,
               "liberty": {corner: [str(path) for path in liberty_files(corner)] for corner in corners},
               "corners": {}}
    for corner in corners:
        corner_failed, ratios, full = judge(results, corner, options, options.judge)
        failed |= corner_failed
        summary["corners"][corner] = {"full_load_mw": full, "ratios": ratios, "modes": results[corner]}
    (work / "power_ratio.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"total time {time.monotonic() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
