#!/usr/bin/env python3
# ============================================================================
# shift_capture.py : scan flops ignore D while shifting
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

    flops = [name for name, master in masters.items() if master.startswith("sg13g2_sdf")]
    if not flops:
        fail("the netlist has no scan flops")
    wrong = []
    for name in flops:
        net = inputs[name].get("SCE")
        if net is None or source(net) != SCAN_ENABLE:
            wrong.append(name)
    if wrong:
        fail(f"{len(wrong)} of {len(flops)} scan flops take SCE from elsewhere than the scan_en pad, "
             f"for example {wrong[0]}")
    print(f"PROVED {len(flops)} scan flops take SCE from the scan_en pad through buffers only")


def main():
    parser = argparse.ArgumentParser(description="Scan flops ignore D while scan_en is high")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/finish.odb"))
    parser.add_argument("--liberty", default=str(CELL_LIBERTY), help="Liberty that gives the scan flops' functions")
    parser.add_argument("--work", default=str(ROOT / "build/shift_capture"))
    options = parser.parse_args()

    database = Path(options.database).resolve()
    liberty = Path(options.liberty).resolve()
    work = Path(options.work).absolute()
    for path in (database, liberty):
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
    scan_enable_reaches(netlist, liberty_cells(CELL_LIBERTY))
    print(f"PASS the D pins of the scan flops ({', '.join(sorted(used))}) are never sampled while scan_en is high")


if __name__ == "__main__":
    main()
