#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_LIBERTY = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"

CHAINS = 4
PERIOD_NS = 50
THREADS = 4
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300

# Statetable cells are clock gates whose latch is open while CLK is low;
# Liberty gives only the table, so the latch input is written here.
GATE_LATCH = {
    "sg13g2_lgcp_1": "GATE",
    "sg13g2_slgcp_1": "GATE | SCE",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    """Statements up to the closing brace, as (name, args, value or list)."""
    items = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        args = []
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
        if tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            items.append((name, args, body))
            position += 1
        elif tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] not in (";", "}"):
                value.append(tokens[position])
                position += 1
            items.append((name, args, " ".join(value).strip('"')))
            if tokens[position] == ";":
                position += 1
        else:
            items.append((name, args, None))
            if tokens[position] == ";":
                position += 1
    return items, position


def liberty_cells(path):
    tokens = liberty_tokens(path)
    top, _ = parse_group(tokens, 0)
    library = top[0][2]
    return {args[0]: body for name, args, body in library if name == "cell"}


def attribute(body, key):
    for name, args, value in body:
        if name == key and isinstance(value, str):
            return value
    return None


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty precedence from high to low: ' and !, ^, AND (* & or a space), OR (+ |)
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()])")


def verilog_expression(text):
    tokens = EXPRESSION.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({disjunction()})"
            take()
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return result


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def edge_of(expression):
    """Event control of a clock or an asynchronous control expression."""
    if re.fullmatch(r"\w+", expression):
        return f"posedge {expression}"
    match = re.fullmatch(r"~(\w+)", expression)
    if match:
        return f"negedge {match.group(1)}"
    return None


def storage_lines(kind, args, body):
    state, inverse = args[0], args[1] if len(args) > 1 else None
    lines = [f"  reg {state};"]
    if inverse:
        lines.append(f"  reg {inverse};")
    clear = attribute(body, "clear")
    preset = attribute(body, "preset")
    controls = []
    for label, value in (("clear", clear), ("preset", preset)):
        if value:
            lines.append(f"  wire {label}_{state} = {verilog_expression(value)};")
            controls.append((label, f"{label}_{state}"))

    def assign(high, blocking):
        operator = "=" if blocking else "<="
        text = f"begin {state} {operator} {high};"
        if inverse:
            text += f" {inverse} {operator} ~({high});"
        return text + " end"

    both = None
    if clear and preset:
        first = attribute(body, "clear_preset_var1") or "L"
        both = {"L": "1'b0", "H": "1'b1"}.get(first, "1'bx")

    if kind == "ff":
        clock = verilog_expression(attribute(body, "clocked_on"))
        event = edge_of(clock)
        if event is None:
            lines.append(f"  wire clock_{state} = {clock};")
            event = f"posedge clock_{state}"
        events = [event] + [f"posedge {signal}" for _, signal in controls]
        data = verilog_expression(attribute(body, "next_state"))
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if both:
            branches.append(f"if (clear_{state} && preset_{state}) {assign(both, False)}")
        for label, signal in controls:
            level = "1'b1" if label == "preset" else "1'b0"
            branches.append(f"if ({signal}) {assign(level, False)}")
        branches.append(assign(data, False))
        lines.append("    " + "\n    else ".join(branches))
    else:
        enable = verilog_expression(attribute(body, "enable"))
        data = verilog_expression(attribute(body, "data_in"))
        lines.append("  always_latch")
        branches = []
        if both:
            branches.append(f"if (clear_{state} && preset_{state}) {assign(both, True)}")
        for label, signal in controls:
            level = "1'b1" if label == "preset" else "1'b0"
            branches.append(f"if ({signal}) {assign(level, True)}")
        branches.append(f"if ({enable}) {assign(data, True)}")
        lines.append("    " + "\n    else ".join(branches))
    return lines


def cell_model(name, body):
    ports = []
    lines = []
    for item, args, content in body:
        if item == "pin":
            direction = attribute(content, "direction")
            if direction in ("input", "output", "inout"):
                ports.append(f"{direction} {args[0]}")
            function = attribute(content, "function") or attribute(content, "state_function")
            if direction in ("output", "inout") and function:
                value = verilog_expression(function)
                tristate = attribute(content, "three_state")
                if tristate:
                    value = f"({verilog_expression(tristate)}) ? 1'bz : {value}"
                lines.append(f"  assign {args[0]} = {value};")
        elif item in ("ff", "latch"):
            lines = storage_lines(item, args, content) + lines
        elif item == "statetable":
            if name not in GATE_LATCH:
                raise ValueError(f"{name} has a statetable and no written model")
            internal = args[1]
            lines = [f"  reg {internal};",
                     "  always_latch",
                     f"    if (!CLK) {internal} = {GATE_LATCH[name]};"] + lines
    header = f"module {name} ({', '.join(ports)});"
    return "\n".join([header] + lines + ["endmodule", ""])


# SRAM ports only: outputs stay low, because shift mode leaves the macros idle.
def sram_model(name):
    source = SRAM_MODELS / f"{name}.v"
    if not source.exists():
        fail(f"no model of {name} at {source}")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", source.read_text(), re.M)
    ports = [f"{direction} {width} {port}".replace("  ", " ") for direction, width, port in declarations]
    lines = [f"module {name} ({', '.join(ports)});"]
    for direction, width, port in declarations:
        if direction == "output":
            lines.append(f"  assign {port} = '0;")
    return "\n".join(lines + ["endmodule", ""])


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(netlist):
    for match in INSTANCE.finditer(netlist):
        yield match


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+): (\d+) flops, (\d+) shift stages", line)
        if header:
            chains.append({"index": int(header.group(1)), "flops": int(header.group(2)),
                           "stages": int(header.group(3)), "order": []})
        elif line.strip() and chains:
            chains[-1]["order"].append(line.strip())
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, {CHAINS} expected")
    for chain in chains:
        if len(chain["order"]) != chain["flops"]:
            fail(f"{path}: chain {chain['index']} names {len(chain['order'])} of {chain['flops']} flops")
    return chains


def scan_input_net(netlist, flop):
    pattern = re.compile(r" \\" + re.escape(flop) + r" \s*\((.*?)\);", re.S)
    match = pattern.search(netlist)
    if match is None:
        fail(f"scan flop {flop} not in the netlist")
    pins = dict(CONNECTION.findall(match.group(1)))
    return match, pins


# Cut: the middle flop's scan input is tied low.  Bypass: the flop after the
# middle one takes the scan input of the middle one, so the chain is one
# stage short.
def break_chain(netlist, chain, mode):
    order = chain["order"]
    middle = len(order) // 2
    match, pins = scan_input_net(netlist, order[middle])
    if mode == "cut":
        target, net = match, "1'b0"
    else:
        target, _ = scan_input_net(netlist, order[middle + 1])
        net = pins["SCD"]
    edited = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", target.group(0), count=1)
    print(f"{mode.upper()} chain {chain['index']} at {order[middle]}")
    return netlist[:target.start()] + edited + netlist[target.end():]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
BENCH = """\
module scan_bench #(parameter int CYCLES = 1, parameter int PERIOD = 50);
  logic       clk = 1'b1;
  logic [3:0] scan_in = 4'd0;
  wire  [3:0] scan_out;
  wire  [3:0] drv_freq;
  wire  [3:0] drv_grp;
  wire        drv_slot;
  wire        spi_miso;
  wire        host_irq;
  logic [3:0] pattern [0:CYCLES-1];
  integer     cycle;
  integer     file;

  firefinch dut (
    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .lnk0_clk(1'b0), .lnk0_d(4'd0), .lnk0_frm(1'b0),
    .lnk1_clk(1'b0), .lnk1_d(4'd0), .lnk1_frm(1'b0),
    .lnk2_clk(1'b0), .lnk2_d(4'd0), .lnk2_frm(1'b0),
    .lnk3_clk(1'b0), .lnk3_d(4'd0), .lnk3_frm(1'b0),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),
    .pnl_vsync(1'b0), .pnl_hsync(1'b0),
    .drv_freq(drv_freq), .drv_grp(drv_grp), .drv_slot(drv_slot),
    .spi_miso(spi_miso), .host_irq(host_irq));

  always #(PERIOD / 2) clk = ~clk;

  // clk rises at every multiple of PERIOD.  Inputs change 5 ns after the
  // rising edge, ahead of any falling-edge flop, and outputs are read 5 ns
  // before the next rising edge.
  initial begin
    $readmemh("pattern.hex", pattern);
    file = $fopen("shifted.hex", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #5;
      scan_in = pattern[cycle];
      #(PERIOD - 10);
      $fwrite(file, "%h\\n", scan_out);
      #5;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def run(command, log, timeout, cwd):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed database")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/place.odb"))
    parser.add_argument("--chains", help="chain list, by default scan_chains.txt beside the database")
    parser.add_argument("--work", default=str(ROOT / "build/scan"), help="build folder")
    parser.add_argument("--break", dest="cut", type=int, metavar="CHAIN", help="cut one link of CHAIN first")
    parser.add_argument("--bypass", type=int, metavar="CHAIN", help="skip one flop of CHAIN first")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    database = Path(options.database).resolve()
    chain_file = Path(options.chains) if options.chains else database.parent / "scan_chains.txt"
    work = Path(options.work).absolute()
    for path in (database, chain_file, CELL_LIBERTY, PAD_LIBERTY):
        if not path.exists():
            fail(f"missing {path}")
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    work.mkdir(parents=True, exist_ok=True)

    # Netlist from the database
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {work / 'netlist.v'}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
        work / "write_netlist.log", 300, work)
    netlist = (work / "netlist.v").read_text()
    chains = read_chains(chain_file)

    # Every scan flop of the netlist in exactly one chain
    listed = [flop for chain in chains for flop in chain["order"]]
    scan_flops = {match.group(2).strip().lstrip("\\") for match in instances(netlist)
                  if match.group(1).startswith("sg13g2_sdf")}
    if len(set(listed)) != len(listed) or set(listed) != scan_flops:
        fail(f"{chain_file} lists {len(listed)} flops, the netlist has {len(scan_flops)} scan flops, "
             f"{len(scan_flops - set(listed))} of them in no chain")
    print(f"{len(scan_flops)} scan flops, each in one chain")

    # Cell models for every master in the netlist
    masters = {match.group(1) for match in instances(netlist)}
    masters.discard("firefinch")
    library = liberty_cells(CELL_LIBERTY)
    library.update(liberty_cells(PAD_LIBERTY))
    models = []
    for name in sorted(masters):
        if name in library:
            models.append(cell_model(name, library[name]))
        elif name.startswith("RM_IHPSG13_"):
            models.append(sram_model(name))
        else:
            pins = set()
            for match in instances(netlist):
                if match.group(1) == name:
                    pins.update(pin for pin, _ in CONNECTION.findall(match.group(3)))
            ports = ", ".join(f"input {pin}" for pin in sorted(pins))
            models.append(f"module {name} ({ports});\nendmodule\n")
    (work / "cells.v").write_text("\n".join(models))

    # Broken copy of the netlist
    for mode, chain in (("cut", options.cut), ("bypass", options.bypass)):
        if chain is not None:
            if not 0 <= chain < CHAINS:
                fail(f"no chain {chain}")
            netlist = break_chain(netlist, chains[chain], mode)
    (work / "netlist_sim.v").write_text(netlist)

    # Pattern: random bits through two chain lengths
    longest = max(chain["stages"] for chain in chains)
    cycles = 2 * longest + 16
    generator = random.Random(options.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{value:x}\n" for value in pattern))
    (work / "bench.sv").write_text(BENCH)

    # Simulation
    shifted_file = work / "shifted.hex"
    shifted_file.unlink(missing_ok=True)
    shutil.rmtree(work / "obj_dir", ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_bench",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-MULTIDRIVEN", "-CFLAGS", "-O1", f"-GCYCLES={cycles}", f"-GPERIOD={PERIOD_NS}",
         "bench.sv", "netlist_sim.v", "cells.v"],
        work / "verilator.log", BUILD_TIMEOUT, work)
    run([str(work / "obj_dir/Vscan_bench")], work / "simulation.log", RUN_TIMEOUT, work)
    if not shifted_file.exists():
        fail(f"the simulation wrote no {shifted_file}")
    shifted = [int(line, 16) for line in shifted_file.read_text().split()]
    if len(shifted) != cycles:
        fail(f"{len(shifted)} of {cycles} cycles simulated")

    # Compare each chain at its own length
    failed = False
    for chain in chains:
        bit = chain["index"]
        sent = [(value >> bit) & 1 for value in pattern]
        seen = [(value >> bit) & 1 for value in shifted]
        stages = chain["stages"]
        errors = sum(seen[cycle] != sent[cycle - stages] for cycle in range(stages, cycles))
        checked = cycles - stages
        if errors == 0:
            print(f"PASS chain {bit}: {stages} stages, {checked} bits out unchanged")
            continue
        failed = True
        found = [length for length in range(1, cycles // 2)
                 if all(seen[cycle] == sent[cycle - length] for cycle in range(length, cycles))]
        measured = f"shifts as {found[0]} stages" if found else "no stage count matches"
        print(f"FAIL chain {bit}: {stages} stages, {errors} of {checked} bits wrong, {measured}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
