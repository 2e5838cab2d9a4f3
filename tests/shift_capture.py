#!/usr/bin/env python3
# ============================================================================
# shift_capture.py : scan flops and clock gates ignore data while shifting
# ============================================================================

import argparse
import itertools
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CELL_LIBERTY, CONNECTION, attribute, instances, liberty_cells, verilog_expression

ROOT = Path(__file__).resolve().parent.parent
SCAN_ENABLE = ("u_pad_scan_en", "p2c")
GATE_PREFIX = "sg13g2_slgcp"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def evaluate(expression, values):
    """Value of a Verilog-style expression from verilog_expression()."""
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), text)
    return eval(text, {"__builtins__": {}}) & 1


def next_state(body):
    for name, args, value in body:
        if name == "ff" and isinstance(value, list):
            function = attribute(value, "next_state")
            if function is None:
                return None
            return verilog_expression(function)
    return None


def prove_cell(name, body):
    """With SCE at 1 the next state equals SCD for every value of the others."""
    function = next_state(body)
    if function is None:
        fail(f"{name} has no ff group with a next_state")
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function.replace("1'b", ""))))
    for pin in ("SCE", "SCD", "D"):
        if pin not in inputs:
            fail(f"{name}: next_state '{function}' does not read {pin}")
    others = [pin for pin in inputs if pin != "SCE"]
    for bits in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, bits), SCE=1)
        if evaluate(function, values) != values["SCD"]:
            fail(f"{name}: with SCE=1 and {values} the next state is not SCD")
    print(f"PROVED {name}: with SCE at 1 the next state is SCD for all {2 ** len(others)} values of {', '.join(others)}")


# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
def statetable(body):
    """Inputs, state names and rows of a cell's statetable, or None."""
    for name, args, value in body:
        if name == "statetable" and isinstance(value, list):
            table = attribute(value, "table")
            if table is None or len(args) != 2:
                return None
            rows = []
            for row in table.strip('"').split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3:
                    return None
                rows.append(fields)
            return args[0].split(), args[1].split(), rows
    return None


def prove_gate(name, body):
    """With SCE at 1 the latch is set in every low phase of CLK and held in
    the high phase, so GCLK follows CLK whatever GATE does."""
    found = statetable(body)
    if found is None:
        fail(f"{name} has no statetable with a table")
    inputs, states, rows = found
    if sorted(inputs) != ["CLK", "GATE", "SCE"] or len(states) != 1:
        fail(f"{name}: statetable reads {inputs} into {states}, expected CLK, GATE and SCE into one state")
    state = states[0]
    output = None
    for group, args, value in body:
        if group == "pin" and args == ["GCLK"] and isinstance(value, list):
            output = attribute(value, "state_function") or attribute(value, "function")
    if output is None:
        fail(f"{name} has no function on GCLK")
    expression = verilog_expression(output.strip('"'))
    for clock in (0, 1):
        if evaluate(expression, {"CLK": clock, state: 1}) != clock:
            fail(f"{name}: with {state} at 1 GCLK '{output}' does not follow CLK")

    column = {pin: index for index, pin in enumerate(inputs)}
    covered = set()
    for values, current, following in rows:
        if len(values) != 3 or len(current) != 1 or len(following) != 1:
            fail(f"{name}: unparsed statetable row {values} : {current} : {following}")
        clock, sce = values[column["CLK"]], values[column["SCE"]]
        gate = values[column["GATE"]]
        if sce not in ("H", "-"):
            continue
        if clock == "L":
            if following[0] != "H":
                fail(f"{name}: with CLK low, SCE high and GATE {gate} the latch goes to {following[0]}, not H")
            covered.update(["L" + g for g in (("L", "H") if gate == "-" else (gate,))])
        elif clock == "H":
            if following[0] != "N":
                fail(f"{name}: with CLK high and SCE high the latch goes to {following[0]}, not held")
            covered.update(["H" + g for g in (("L", "H") if gate == "-" else (gate,))])
    missing = {"LL", "LH", "HL", "HH"} - covered
    if missing:
        fail(f"{name}: the statetable gives no row for CLK and GATE {sorted(missing)} with SCE high")
    print(f"PROVED {name}: with SCE at 1 the latch is set in each low phase and held in the high phase, "
          f"so GCLK follows CLK for either value of GATE")


# ----------------------------------------------------------------------------
# Scan enable wiring
# ----------------------------------------------------------------------------
def scan_enable_reaches(netlist, library):
    """Every scan flop's SCE pin is fed from the scan_en pad through buffers."""
    driver = {}
    inputs = {}
    masters = {}
    for match in instances(netlist):
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        masters[name] = master
        body = library.get(master)
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            direction = None
            if body is not None:
                for group, args, value in body:
                    if group == "pin" and args and args[0] == pin:
                        direction = attribute(value, "direction")
            if direction == "output" or (name, pin) == SCAN_ENABLE:
                driver[net] = (name, pin)
            inputs.setdefault(name, {})[pin] = net

    def source(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, pin = driver[net]
            if (name, pin) == SCAN_ENABLE:
                return SCAN_ENABLE
            if not re.fullmatch(r"sg13g2_buf_\d+", masters[name]):
                return (name, pin)
            net = inputs[name].get("A")
        return None

    for kind, prefix in (("scan flops", "sg13g2_sdf"), ("clock gates", GATE_PREFIX)):
        cells = [name for name, master in masters.items() if master.startswith(prefix)]
        if not cells:
            fail(f"the netlist has no {kind}")
        wrong = []
        for name in cells:
            net = inputs[name].get("SCE")
            if net is None or source(net) != SCAN_ENABLE:
                wrong.append(name)
        if wrong:
            fail(f"{len(wrong)} of {len(cells)} {kind} take SCE from elsewhere than the scan_en pad, "
                 f"for example {wrong[0]}")
        print(f"PROVED {len(cells)} {kind} take SCE from the scan_en pad through buffers only")


def main():
    parser = argparse.ArgumentParser(description="Scan flops ignore D while scan_en is high")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/finish.odb"))
    parser.add_argument("--liberty", default=str(CELL_LIBERTY), help="Liberty that gives the scan flops' functions")
    parser.add_argument("--gate-liberty", default=str(CELL_LIBERTY),
                        help="Liberty that gives the clock gates' functions")
    parser.add_argument("--work", default=str(ROOT / "build/shift_capture"))
    options = parser.parse_args()

    database = Path(options.database).resolve()
    liberty = Path(options.liberty).resolve()
    work = Path(options.work).absolute()
    gate_liberty = Path(options.gate_liberty).resolve()
    for path in (database, liberty, gate_liberty):
        if not path.exists():
            fail(f"missing {path}")
    if shutil.which("openroad") is None:
        fail("missing tool openroad")
    work.mkdir(parents=True, exist_ok=True)

    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {work / 'netlist.v'}\n")
    with open(work / "write_netlist.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT, timeout=300, cwd=work)
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode} (log {work / 'write_netlist.log'})")
    netlist = (work / "netlist.v").read_text()

    functions = liberty_cells(liberty)
    used = {match.group(1) for match in instances(netlist) if match.group(1).startswith("sg13g2_sdf")}
    for name in sorted(used):
        if name not in functions:
            fail(f"{name} is not in {liberty}")
        prove_cell(name, functions[name])
    gate_functions = liberty_cells(gate_liberty)
    gates = {match.group(1) for match in instances(netlist) if match.group(1).startswith(GATE_PREFIX)}
    if not gates:
        fail("the netlist has no clock gates")
    for name in sorted(gates):
        if name not in gate_functions:
            fail(f"{name} is not in {gate_liberty}")
        prove_gate(name, gate_functions[name])
    scan_enable_reaches(netlist, liberty_cells(CELL_LIBERTY))
    print(f"PASS the D pins of the scan flops ({', '.join(sorted(used))}) are never sampled while scan_en is high")
    print(f"PASS the GATE pins of the clock gates ({', '.join(sorted(gates))}) do not act on their clocks "
          f"while scan_en is high")


if __name__ == "__main__":
    main()
