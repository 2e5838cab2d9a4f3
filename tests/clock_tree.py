#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : insertion delay, skew and macro lead
# ============================================================================

import argparse
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
JUDGED = "slow"
LINK_CLOCKS = ("afe_clk0", "afe_clk1", "afe_clk2", "afe_clk3")
SESSION_TIMEOUT = 1200

# Rows of the specification's table, by the figure named in its first column
TARGET_ROWS = {
    "clk insertion delay": "insertion",
    "clk skew within a gate group": "group_skew",
    "clk skew over all leaves": "global_skew",
    "skew of each link clock": "link_skew",
    "macro clock lead": "macro_lead",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
def read_targets(path):
    """Limits of the list-table 'Clock tree targets' as (low, high) in ns."""
    if not path.exists():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    start = next((number for number, line in enumerate(lines)
                  if re.match(r"^\.\. list-table:: Clock tree targets\s*$", line)), None)
    if start is None:
        fail(f"{path} has no list-table 'Clock tree targets'")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        if re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    targets = {}
    for row in rows[1:]:
        figure = row[0]
        if figure not in TARGET_ROWS:
            fail(f"{path}: unknown clock tree target '{figure}'")
        if len(row) < 2:
            fail(f"{path}: target '{figure}' has no limit")
        limit = row[1]
        most = re.fullmatch(r"at most ([\d.]+) ns", limit)
        span = re.fullmatch(r"([\d.]+) to ([\d.]+) ns", limit)
        if most:
            targets[TARGET_ROWS[figure]] = (None, float(most.group(1)))
        elif span:
            targets[TARGET_ROWS[figure]] = (float(span.group(1)), float(span.group(2)))
        else:
            fail(f"{path}: cannot read the limit '{limit}' of '{figure}'")
    missing = [figure for figure, key in TARGET_ROWS.items() if key not in targets]
    if missing:
        fail(f"{path}: no clock tree target for {', '.join(missing)}")
    return targets


# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
def measure(database, spefs, work, threads):
    """One OpenROAD session for each corner, all started together."""
    jobs = []
    for corner in CORNERS:
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=str(database), CLOCK_SPEF=str(spefs[corner]),
                           CLOCK_OUTPUT=str(work / f"arrivals_{corner}.tsv"), CLOCK_THREADS=str(threads))
        (work / f"arrivals_{corner}.tsv").unlink(missing_ok=True)
        log = open(work / f"arrivals_{corner}.log", "w")
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                   str(ROOT / "flow/clock_tree.tcl")]
        jobs.append((corner, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log))
    deadline = time.monotonic() + SESSION_TIMEOUT
    problems = []
    for corner, process, log in jobs:
        try:
            process.wait(timeout=max(1, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"the {corner} session timed out after {SESSION_TIMEOUT} s")
        log.close()
        if process.returncode not in (0, None):
            problems.append(f"the {corner} session exited with {process.returncode} "
                            f"(log {work / f'arrivals_{corner}.log'})")
    if problems:
        fail("; ".join(problems))


def parse(path):
    if not path.exists():
        fail(f"missing {path}")
    data = {"clocks": {}, "leaves": [], "gates": {}, "leads": {}, "unclocked": [], "unannotated": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "clock":
                data["clocks"][fields[1]] = {"period": float(fields[2]), "sources": fields[3:]}
            elif kind == "leaf" and len(fields) == 7:
                data["leaves"].append({"clock": fields[1], "pin": fields[2], "kind": fields[3],
                                       "gate": fields[4], "arrival": float(fields[5]), "edge": fields[6]})
            elif kind == "gate" and len(fields) == 5:
                data["gates"].setdefault(fields[1], {})[fields[2]] = {"parent": fields[3],
                                                                      "arrival": float(fields[4])}
            elif kind == "lead" and len(fields) == 3 and fields[2] == "none":
                data["leads"][fields[1]] = None
            elif kind == "lead" and len(fields) == 7:
                clock_ns, flops, mean, lead, spread = (float(value) for value in fields[2:])
                data["leads"][fields[1]] = {"clock": clock_ns, "registers": int(flops), "mean": mean, "lead": lead,
                                            "spread": spread}
            elif kind == "parasitics" and len(fields) == 3:
                data["unannotated_drivers"] = int(fields[1])
                data["unannotated_clock_drivers"] = int(fields[2])
            elif kind == "unannotated" and len(fields) == 2:
                data["unannotated"].append(fields[1])
            elif kind == "unclocked" and len(fields) == 2:
                data["unclocked"].append(fields[1])
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        fail(f"{path} stops before its end row")
    if "unannotated_clock_drivers" not in data:
        fail(f"{path} has no parasitics row")
    return data


def spread(values):
    return {"leaves": len(values), "min": min(values), "max": max(values), "mean": statistics.fmean(values),
            "skew": max(values) - min(values)}


def figures(data, corner):
    if data["unclocked"]:
        fail(f"{corner}: {len(data['unclocked'])} register clock pins have no clock, first "
             f"{data['unclocked'][0]}")
    if data["unannotated_clock_drivers"]:
        fail(f"{corner}: {data['unannotated_clock_drivers']} drivers on clock nets have no parasitics, first "
             f"{data['unannotated'][0]}; is the SPEF of this database?")
    result = {"clocks": {}, "groups": {}, "macro_lead": {}}
    for clock in data["clocks"]:
        leaves = [leaf for leaf in data["leaves"] if leaf["clock"] == clock]
        registers = [leaf["arrival"] for leaf in leaves if leaf["kind"] == "register"]
        if not registers:
            fail(f"{corner}: clock {clock} reaches no register")
        entry = spread([leaf["arrival"] for leaf in leaves])
        entry["skew"] = max(registers) - min(registers)
        entry["registers"] = len(registers)
        entry["macros"] = len(leaves) - len(registers)
        result["clocks"][clock] = entry
    for clock in (clock for clock in data["clocks"] if clock not in ("clk",) + LINK_CLOCKS):
        print(f"note: clock {clock} is reported without a target")
    if "clk" not in data["clocks"]:
        fail(f"{corner}: the SDC has no clock clk")
    for clock in LINK_CLOCKS:
        if clock not in data["clocks"]:
            fail(f"{corner}: the SDC has no clock {clock}")

    # Gate groups of clk, macros aside
    groups = {}
    for leaf in data["leaves"]:
        if leaf["clock"] == "clk" and leaf["kind"] == "register":
            groups.setdefault(leaf["gate"], []).append(leaf["arrival"])
    if "-" not in groups:
        fail(f"{corner}: no clk register is on the always-on branch")
    gates = data["gates"].get("clk", {})
    for gate, values in sorted(groups.items()):
        if gate != "-" and gate not in gates:
            fail(f"{corner}: leaves below {gate}, which is no clock gate of clk")
        entry = spread(values)
        entry["parent"] = gates[gate]["parent"] if gate in gates else "-"
        result["groups"][gate] = entry
    registers = [leaf["arrival"] for leaf in data["leaves"] if leaf["clock"] == "clk" and leaf["kind"] == "register"]
    result["global_skew"] = max(registers) - min(registers)

    for macro, lead in sorted(data["leads"].items()):
        if lead is None:
            fail(f"{corner}: no clock arrival at {macro} or at the registers that face it")
        result["macro_lead"][macro] = lead
    if not result["macro_lead"]:
        fail(f"{corner}: no SRAM macro found")
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def judge(measured, targets):
    results = []

    def hold_to(figure, value, key):
        low, high = targets[key]
        passed = (low is None or value >= low) and value <= high
        limit = f"at most {high}" if low is None else f"{low} to {high}"
        results.append({"figure": figure, "corner": JUDGED, "value": round(value, 4), "limit": limit,
                        "status": "PASS" if passed else "FAIL"})

    slow = measured[JUDGED]
    hold_to("clk insertion delay", slow["clocks"]["clk"]["max"], "insertion")
    hold_to("clk skew over all leaves", slow["global_skew"], "global_skew")
    for gate, entry in slow["groups"].items():
        name = "always-on" if gate == "-" else gate
        hold_to(f"clk skew in group {name}", entry["skew"], "group_skew")
    for clock in LINK_CLOCKS:
        hold_to(f"{clock} skew", slow["clocks"][clock]["skew"], "link_skew")
    for macro, lead in slow["macro_lead"].items():
        hold_to(f"macro clock lead {macro}", lead["lead"], "macro_lead")
    return results


def text_report(measured, results, header):
    lines = list(header)
    lines.append("")
    lines.append(f"{'clock':<10} {'corner':<6} {'leaves':>6} {'macros':>6} {'min_ns':>8} {'mean_ns':>8} "
                 f"{'max_ns':>8} {'skew_ns':>8}")
    for corner in CORNERS:
        for clock, entry in measured[corner]["clocks"].items():
            lines.append(f"{clock:<10} {corner:<6} {entry['leaves']:>6} {entry['macros']:>6} {entry['min']:8.3f} "
                         f"{entry['mean']:8.3f} {entry['max']:8.3f} {entry['skew']:8.3f}")
    lines.append("")
    width = max(len(gate) for gate in measured[JUDGED]["groups"]) + 2
    lines.append(f"{'clk group':<{width}} {'corner':<6} {'leaves':>6} {'min_ns':>8} {'mean_ns':>8} {'max_ns':>8} "
                 f"{'skew_ns':>8}  parent")
    for corner in CORNERS:
        for gate, entry in measured[corner]["groups"].items():
            name = "always-on" if gate == "-" else gate
            lines.append(f"{name:<{width}} {corner:<6} {entry['leaves']:>6} {entry['min']:8.3f} {entry['mean']:8.3f} "
                         f"{entry['max']:8.3f} {entry['skew']:8.3f}  {entry['parent']}")
    for corner in CORNERS:
        lines.append(f"{'clk over all leaves':<{width}} {corner:<6} skew {measured[corner]['global_skew']:.3f} ns")
    lines.append("")
    width = max(len(macro) for macro in measured[JUDGED]["macro_lead"]) + 2
    lines.append(f"{'macro':<{width}} {'corner':<6} {'clock_ns':>8} {'flops':>6} {'mean_ns':>8} {'lead_ns':>8} "
                 f"{'spread_ns':>9}")
    for corner in CORNERS:
        for macro, lead in measured[corner]["macro_lead"].items():
            lines.append(f"{macro:<{width}} {corner:<6} {lead['clock']:8.3f} {lead['registers']:>6} "
                         f"{lead['mean']:8.3f} {lead['lead']:8.3f} {lead['spread']:9.3f}")
    lines.append("")
    for result in results:
        lines.append(f"{result['status']} {result['figure']} at {result['corner']}: {result['value']:.3f} ns "
                     f"({result['limit']} ns)")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and macro lead of the clock trees")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/flow/finish.odb"))
    parser.add_argument("--spef", help="parasitics of the database for every corner (default: each corner's "
                                       "firefinch_CORNER.spef beside it, as make views writes them)")
    parser.add_argument("--placement", action="store_true",
                        help="time the clock nets on the placer's wire estimates instead of a SPEF, to judge a tree "
                             "stage's database before routing; the figures are then estimates")
    parser.add_argument("--work", default=str(ROOT / "build/clock_tree"), help="build folder")
    parser.add_argument("--run", default="this build", help="name of the run, for the report")
    parser.add_argument("--spec", default=str(ROOT / "doc/specification.rst"))
    parser.add_argument("--threads", type=int, default=1, help="threads of each corner's session")
    options = parser.parse_args()

    database = Path(options.database).absolute()
    if options.placement and options.spef:
        fail("--placement and --spef exclude each other")
    spefs = {corner: Path(options.spef).absolute() if options.spef else database.parent / f"firefinch_{corner}.spef"
             for corner in CORNERS}
    work = Path(options.work).absolute()
    for path in (database, *([] if options.placement else spefs.values())):
        if not path.exists():
            fail(f"missing {path}")
    if shutil.which("openroad") is None:
        fail("missing tool openroad")
    targets = read_targets(Path(options.spec))
    work.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    if options.placement:
        spefs = {corner: "placement" for corner in CORNERS}
    measure(database, spefs, work, options.threads)
    measured = {corner: figures(parse(work / f"arrivals_{corner}.tsv"), corner) for corner in CORNERS}
    results = judge(measured, targets)

    header = [f"clock trees of {options.run}: {database}",
              ("parasitics: the placer's wire estimates (estimate_parasitics -placement), so every figure is an "
               "estimate" if options.placement else
               f"parasitics {', '.join(f'{corner} {spefs[corner]}' for corner in CORNERS)}") +
              ", func SDC, propagated clocks, 5% OCV; arrivals are the latest rising edge at each "
              f"clock pin after the clock's edge at its pad",
              f"targets of {options.spec} ('Clock tree targets') are held at the {JUDGED} corner"]
    lines = text_report(measured, results, header)
    (work / "clock_tree.txt").write_text("\n".join(lines) + "\n")
    (work / "clock_tree.json").write_text(json.dumps({
        "run": options.run, "database": str(database), "spef": {corner: str(spefs[corner]) for corner in CORNERS},
        "judged_corner": JUDGED,
        "targets": {key: list(value) for key, value in targets.items()},
        "corners": measured, "results": results}, indent=1) + "\n")
    print("\n".join(lines))
    failed = [result for result in results if result["status"] == "FAIL"]
    print(f"{len(results) - len(failed)} of {len(results)} figures within target, "
          f"{time.monotonic() - started:.0f} s; report {work / 'clock_tree.txt'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
