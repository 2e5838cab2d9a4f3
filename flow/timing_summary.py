#!/usr/bin/env python3
# ============================================================================
# timing_summary.py : timing results from the sign-off output
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense")
CORNER_ROLES = ("slow", "typ", "fast")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def literal(text):
    return f"``{text}``" if text not in ("", "-") else "-"


def table(headers, rows):
    """A simple reStructuredText table, every cell on one line."""
    cells = [headers] + [[str(cell) if str(cell) != "" else "-" for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def list_table(headers, rows, widths):
    """A list-table, for cells that wrap."""
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headers] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell if str(cell) != '' else '-'}")
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=110, break_long_words=False, break_on_hyphens=False)


def heading(number, title):
    text = f"{number} {title}"
    return f"{text}\n{'-' * len(text)}"


def ns(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------
def load_report(folder):
    path = folder / "report.json"
    if not path.exists():
        fail(f"missing {path}")
    report = json.loads(path.read_text())
    for check in ("slack", "clocks", "electrical", "exceptions"):
        if check not in report.get("checks", {}):
            fail(f"{path} has no check '{check}'")
        if report["checks"][check]["status"] in ("not run", "skipped"):
            fail(f"{path}: check '{check}' did not run")
    if "figures" not in report:
        fail(f"{path} has no figures")
    return report


def read_facts(path):
    """Rows of a sign-off fact file, which must end with its end row."""
    if not path.exists():
        fail(f"missing {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        fail(f"{path} stops before its end row")
    return rows


def slack_rows(rows, path):
    slacks = []
    for row in rows:
        if row[0] != "slack":
            continue
        if len(row) != 7 or row[1] not in ("max", "min"):
            fail(f"{path}: cannot read slack row '{' '.join(row)}'")
        try:
            value = float(row[4])
        except ValueError:
            fail(f"{path}: cannot read slack row '{' '.join(row)}'")
        slacks.append({"side": row[1], "role": row[2], "port": row[3] == "1", "slack": value,
                       "end": row[5], "start": row[6]})
    if not slacks:
        fail(f"{path} holds no slack rows")
    return slacks


def summary(slacks, side):
    values = [entry["slack"] for entry in slacks if entry["side"] == side]
    if not values:
        return None, 0.0, 0, 0
    negative = [value for value in values if value < 0]
    return min(values), sum(negative), len(negative), len(values)


PATH_BLOCK = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (.+?)$.*?^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)",
                        re.M | re.S)


def worst_paths(path):
    """Worst path of each path group in a sign-off path report."""
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text()
    blocks = text.count("\nStartpoint: ") + text.startswith("Startpoint: ")
    found = PATH_BLOCK.findall(text)
    if blocks == 0 or len(found) != blocks:
        fail(f"{path}: read {len(found)} of {blocks} paths")
    groups = {}
    for start, end, group, slack, _ in found:
        value = float(slack)
        if group not in groups or value < groups[group][0]:
            groups[group] = (value, start, end)
    return groups


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
def port_names(rows, path):
    ports = {}
    for row in rows:
        if row[0] == "port":
            if len(row) < 3:
                fail(f"{path}: cannot read port row '{' '.join(row)}'")
            ports[row[1]] = row[2]
    if not ports:
        fail(f"{path} holds no port rows")
    return ports


def port_margins(entry, direction, slacks, ports):
    """Worst setup-side and hold-side slack of the paths at the matching ports."""
    names = {name for name, kind in ports.items() if kind == direction and fnmatch.fnmatchcase(name, entry["name"])}
    margins = {}
    for slack in slacks:
        if direction == "input" and slack["start"] in names or direction == "output" and slack["port"] \
                and slack["end"] in names:
            side = slack["side"]
            if side not in margins or slack["slack"] < margins[side][0]:
                margins[side] = (slack["slack"], slack["start"] if direction == "input" else slack["end"])
    return names, margins


# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
def exception_sites(constraints):
    """Every exception command in the SDC files, with the comment above it."""
    sites = []
    for path in constraints:
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0] not in EXCEPTIONS:
                continue
            reason = []
            above = number - 2
            while above >= 0 and lines[above].strip() and not lines[above].lstrip().startswith("#"):
                above -= 1
            while above >= 0 and lines[above].lstrip().startswith("#"):
                comment = lines[above].lstrip()[1:].strip()
                if comment and set(comment) <= {"-", "="}:
                    break
                reason.insert(0, comment)
                above -= 1
            loop = None
            for back in range(number - 2, -1, -1):
                match = re.match(r"^foreach\s+(\w+)\s+\{([^}]*)\}", lines[back])
                if match and line.startswith(" "):
                    loop = f"{match.group(1)} in {match.group(2).strip()}"
                    break
                if not lines[back].startswith((" ", "\t")) and lines[back].strip() and \
                        not lines[back].startswith("#"):
                    break
            sites.append({"file": path, "line": number, "command": words[0], "text": line.strip(),
                          "reason": " ".join(reason), "loop": loop})
    return sites


def sdc_files(configuration):
    files = []
    for mode in configuration["mode"]:
        for name in mode["sdc"]:
            path = ROOT / name
            if not path.exists():
                fail(f"missing {path}")
            for sourced in [path] + [ROOT / "constraints" / match for match in
                                     re.findall(r"source .*?(\w+\.sdc)", path.read_text())]:
                if sourced not in files:
                    files.append(sourced)
    return files


def proof_of(reason):
    """A check of the repository that the reason names, with its make target."""
    makefile = (ROOT / "Makefile").read_text()
    for name in re.findall(r"\b((?:tests|tb|flow)/[\w./-]+\.\w+)", reason):
        if (ROOT / name).exists():
            target = re.search(rf"^([\w-]+):[^\n]*\n\t[^\n]*\b{re.escape(name)}\b", makefile, re.M)
            return f"{name} (make {target.group(1)})" if target else name
    return None


# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
ELECTRICAL = re.compile(r"^(\d+) pins over; worst (\S+) ([-\d.e+]+) (ns|fF|pF)? ?\(at most ([-\d.e+]+)\)")
# A passing item with no pin over its limit names no worst pin.
NONE_OVER = re.compile(r"^0 pins over; worst\s*$")
CLOCK_SLEW = re.compile(r"^([-\d.e+]+) ps \(at most ([-\d.e+]+)\), (\S+); (\d+) of (\d+) pins over")


def electrical_rows(report, modes, corners):
    items = {item["name"]: item for item in report["checks"]["electrical"]["items"]}
    rows = []
    for kind in ("slew", "capacitance", "fanout"):
        for corner in corners:
            seen = {}
            for mode in modes:
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    fail(f"report.json: electrical has no item {name}")
                text = items[name]["text"]
                match = ELECTRICAL.match(text)
                if match is not None:
                    key = match.groups()
                elif NONE_OVER.match(text) and items[name]["status"] == "pass":
                    key = ("0", "-", "-", None, "-")
                else:
                    fail(f"report.json: cannot read electrical item {name}: '{text}'")
                seen.setdefault(key, []).append(mode)
            for (count, pin, value, unit, limit), listed in seen.items():
                unit = unit or ""
                rows.append([kind, corner, ", ".join(listed), count, literal(pin), f"{value} {unit}".strip(),
                             f"{limit} {unit}".strip()])
    clock_items = {item["name"]: item for item in report["checks"]["clocks"]["items"]}
    for mode in modes:
        for name, item in clock_items.items():
            if name.startswith(f"slew/{mode}/"):
                match = CLOCK_SLEW.match(item["text"])
                if match is None:
                    fail(f"report.json: cannot read clocks item {name}: '{item['text']}'")
                value, limit, pin, over, total = match.groups()
                rows.append(["clock-pin slew", name.split("/")[2], mode, f"{over} of {total}", literal(pin),
                             f"{value} ps", f"{limit} ps"])
    return rows


# ----------------------------------------------------------------------------
# Windows at the pads, from the Liberty views
# ----------------------------------------------------------------------------
PAD_GROUPS = (
    ("lnk{i}_d, lnk{i}_frm", r"lnk\d_(d\[\d\]|frm)"),
    ("drv_slot, drv_grp, drv_freq", r"drv_\w+(\[\d\])?"),
    ("spi_mosi", r"spi_mosi"),
    ("spi_cs_n", r"spi_cs_n"),
    ("spi_miso", r"spi_miso"),
    ("host_irq", r"host_irq"),
)
ARC_KINDS = {"setup_rising": "setup before {clock} rises", "setup_falling": "setup before {clock} falls",
             "hold_rising": "hold after {clock} rises", "hold_falling": "hold after {clock} falls",
             "rising_edge": "{clock} rising to output, {load} pF", "falling_edge": "{clock} falling to output, {load} pF"}


def output_load(sdc):
    """The board load of every output in the functional SDC, in pF."""
    found = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", sdc.read_text(), re.M)
    if len(found) != 1:
        fail(f"{sdc}: expected one 'set_load VALUE [all_outputs]', found {len(found)}")
    return float(found[0])


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",")]
    except ValueError:
        fail(f"{where}: cannot read the numbers '{text}'")


def liberty_arcs(path):
    """Every timing arc of the view's pins: (pin, related pin, type, {table: (index, values)})."""
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text()
    arcs = []
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\) \{\n(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "([^"]+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            if not kind:
                fail(f"{path}: pin {pin} has a timing group without timing_type")
            if kind.group(1) not in ARC_KINDS:
                continue
            if not related:
                fail(f"{path}: pin {pin} has a {kind.group(1)} arc without related_pin")
            tables = {}
            for name, table_body in re.findall(r"(\w+)\([\w]+\) \{\n(.*?)\n        \}", timing, re.S):
                index = re.search(r'index_1\("([^"]+)"\);', table_body)
                values = re.search(r'values\("([^)]+)\);', table_body)
                if not values:
                    fail(f"{path}: pin {pin}, {name} has no values")
                tables[name] = (numbers(index.group(1), path) if index else None, numbers(values.group(1), path))
            arcs.append((pin, related.group(1), kind.group(1), tables))
    if not arcs:
        fail(f"{path}: no timing arcs read")
    return arcs


def at_load(table, load, where):
    """A delay table's value at the given load, interpolated linearly."""
    index, values = table
    if index is None:
        if len(values) != 1:
            fail(f"{where}: a scalar table with {len(values)} values")
        return values[0]
    if len(index) != len(values) or not index[0] <= load <= index[-1]:
        fail(f"{where}: load {load} pF outside the table {index}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    fail(f"{where}: load {load} pF not found in {index}")


def window_rows(views, corners, load):
    """One row per pad group and arc kind, with the worst value at each corner."""
    figures = {}
    for corner in corners:
        role = next(role for role in CORNER_ROLES if corner.startswith(role))
        path = views / f"firefinch_{role}.lib"
        arcs = liberty_arcs(path)
        for label, pattern in PAD_GROUPS:
            found = [arc for arc in arcs if re.fullmatch(pattern, arc[0]) and arc[2] in ARC_KINDS]
            if not found:
                fail(f"{path}: no setup, hold or clock-to-output arc on the pins of {label}")
            for pin, related, kind, tables in found:
                where = f"{path}, pin {pin}"
                if kind.startswith(("setup", "hold")):
                    names = ("rise_constraint", "fall_constraint")
                else:
                    names = ("cell_rise", "cell_fall")
                if not any(name in tables for name in names):
                    fail(f"{where}: {kind} arc without {' or '.join(names)}")
                values = [at_load(tables[name], load, where) for name in names if name in tables]
                clock = re.sub(r"^lnk\d", "lnk{i}", related) if label.startswith("lnk{i}") else related
                key = (label, ARC_KINDS[kind].format(clock=clock, load=f"{load:g}"))
                entry = figures.setdefault(key, {}).setdefault(corner, [])
                entry.extend(values)
    rows = []
    for (label, kind), by_corner in figures.items():
        cells = []
        for corner in corners:
            values = by_corner.get(corner)
            if not values:
                fail(f"no {kind} figure for {label} at {corner}")
            if "output" in kind:
                cells.append(f"{min(values):.2f} to {max(values):.2f}")
            else:
                cells.append(f"{max(values):+.2f}")
        rows.append([label, kind] + cells)
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def build_path(path):
    """A file of the build, named from the repository's root (build/...), so
    that the document does not carry the folder the run was made in."""
    text = str(path)
    marker = "/build/"
    if marker in text:
        return "build/" + text.split(marker, 1)[1]
    return text


def spef_text(spef):
    """The clock-tree report's parasitics: one file, or one for each corner."""
    if isinstance(spef, dict):
        return ", ".join(f"{build_path(path)} at {corner}" for corner, path in spef.items())
    return build_path(spef)


def main():
    parser = argparse.ArgumentParser(description="Timing part of the results from the sign-off output")
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff/firefinch"), help="sign-off output folder")
    parser.add_argument("--clock-tree", default=str(ROOT / "build/clock_tree/clock_tree.json"),
                        help="figures of tests/clock_tree.py")
    parser.add_argument("--views", default=str(ROOT / "build/flow"), help="folder of the Liberty views")
    parser.add_argument("--run", required=True, help="name of the run whose sign-off this is, e.g. R5")
    parser.add_argument("--section", default="1", help="number of the section that the fragment opens")
    parser.add_argument("--output", default=str(ROOT / "doc/results_timing.rst"))
    options = parser.parse_args()

    folder = Path(options.signoff).absolute()
    report = load_report(folder)
    configuration = tomllib.loads((ROOT / "signoff/firefinch.toml").read_text())
    limits = tomllib.loads((ROOT / "signoff/firefinch.limits.toml").read_text())
    modes = [mode["name"] for mode in configuration["mode"]]
    corners = [corner["name"] for corner in configuration["corner"]]
    clock_path = Path(options.clock_tree).absolute()
    if not clock_path.exists():
        fail(f"missing {clock_path}")
    clock_tree = json.loads(clock_path.read_text())
    section = options.section

    # Slack and worst paths of every mode and corner
    facts = {}
    for mode in modes:
        for corner in corners:
            base = folder / "timing" / mode / corner
            rows = read_facts(base / "sta.tsv")
            slacks = slack_rows(rows, base / "sta.tsv")
            setup = summary(slacks, "max")
            hold = summary(slacks, "min")
            for side, figure in (("setup", setup), ("hold", hold)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in report["figures"]:
                    fail(f"report.json has no figure {key}")
                if figure[0] is None or abs(figure[0] - report["figures"][key]) > 5e-4:
                    fail(f"{base / 'sta.tsv'}: {side} WNS {figure[0]} differs from report.json's {key} "
                         f"{report['figures'][key]}")
            facts[mode, corner] = {"slacks": slacks, "ports": port_names(rows, base / "sta.tsv"),
                                   "setup": setup, "hold": hold,
                                   "setup_paths": worst_paths(base / "setup.rpt"),
                                   "hold_paths": worst_paths(base / "hold.rpt")}

    out = []
    out.append(".. " + "=" * 76)
    out.append(".. results_timing.rst : timing results, generated by flow/timing_summary.py")
    out.append(".. " + "=" * 76)
    out.append("")
    out.append(f".. Generated by flow/timing_summary.py from the sign-off output of run {options.run}; edit that")
    out.append(".. script, not this file.")
    out.append("")
    out.append(paragraph(f"The figures in this section come from the sign-off of run {options.run} (`signoff run "
               f"signoff/firefinch.toml`), which timed the finished database in one OpenROAD session for each mode "
               f"and corner, with parasitics extracted for that corner, 5% OCV on cells and nets and propagated "
               f"clocks. The verdict of that sign-off was SIGNOFF {report['verdict']}."))
    out.append("")

    # Slack
    out.append(heading(f"{section}.1", "Slack"))
    out.append("")
    out.append(paragraph(f"The slack of each mode at each corner is given in the following table. Setup counts setup, "
               f"recovery and output checks, hold counts hold, removal and output hold checks, and TNS adds the "
               f"negative slack of every failing endpoint (run {options.run})."))
    out.append("")
    rows = []
    for mode in modes:
        for corner in corners:
            setup, hold = facts[mode, corner]["setup"], facts[mode, corner]["hold"]
            rows.append([mode, corner, ns(setup[0]), ns(setup[1]), f"{setup[2]} of {setup[3]}",
                         ns(hold[0]), ns(hold[1]), f"{hold[2]} of {hold[3]}"])
    out.append(table(["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Failing", "Hold WNS (ns)",
                      "Hold TNS (ns)", "Failing"], rows))
    out.append("")

    # Worst path of each group
    out.append(heading(f"{section}.2", "Worst paths"))
    out.append("")
    out.append(paragraph("The worst path of each path group is given below for every mode and corner. A group is named by "
               "the capture clock; set_max_delay paths between clocks form the group path delay, and reset "
               "recovery and removal the group asynchronous."))
    out.append("")
    for mode in modes:
        for corner in corners:
            out.append(f"Mode {mode} at {corner}:")
            out.append("")
            rows = []
            for check, key in (("setup", "setup_paths"), ("hold", "hold_paths")):
                for group, (slack, start, end) in sorted(facts[mode, corner][key].items()):
                    rows.append([group, check, ns(slack), literal(start), literal(end)])
            out.append(table(["Group", "Check", "Slack (ns)", "Start", "End"], rows))
            out.append("")

    # Port budgets
    out.append(heading(f"{section}.3", "Port budgets"))
    out.append("")
    out.append(paragraph("Every port budget of the specification is given in the following table with its margin, the worst "
               "slack at any corner of the paths that start at the input or end at the output. Sign-off reports one "
               "path for each endpoint, so an input's margin is taken over the endpoints whose worst path starts "
               "at it."))
    out.append("")
    rows = []
    for entry in limits["timing"]["port"]:
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if key not in entry:
                continue
            entry_modes = entry.get("modes", modes)
            worst = {}
            matched = set()
            for mode in entry_modes:
                if mode not in modes:
                    fail(f"port budget {entry['name']} names mode {mode}, which sign-off did not time")
                for corner in corners:
                    names, margins = port_margins(entry, direction, facts[mode, corner]["slacks"],
                                                  facts[mode, corner]["ports"])
                    matched |= names
                    for side, (value, pin) in margins.items():
                        if side not in worst or value < worst[side][0]:
                            worst[side] = (value, pin, corner)
            if not matched:
                fail(f"port budget {entry['name']} matches no {direction} port")
            if "max" not in worst or "min" not in worst:
                fail(f"port budget {entry['name']}: no timed path at its ports in {', '.join(entry_modes)}")
            low, high = entry[key]
            rows.append([literal(entry["name"]), direction, ", ".join(entry_modes), f"{low} to {high}",
                         f"{ns(worst['max'][0])} at {worst['max'][2]}", f"{ns(worst['min'][0])} at {worst['min'][2]}",
                         literal(worst["max"][1])])
    out.append(table(["Ports", "Direction", "Modes", "Budget (ns)", "Setup margin (ns)", "Hold margin (ns)",
                      "Worst setup port"], rows))
    out.append("")

    # Clock tree
    out.append(heading(f"{section}.4", "Clock trees"))
    out.append("")
    for key in ("corners", "results", "run"):
        if key not in clock_tree:
            fail(f"{clock_path} has no '{key}'")
    out.append(paragraph(f"The insertion delay and skew of every clock of the func mode, measured by tests/clock_tree.py on "
               f"{clock_tree['run']} ({build_path(clock_tree.get('database', '?'))} with {spef_text(clock_tree.get('spef', '?'))}), "
               f"are given in the following table. Insertion delay is the latest rising arrival at the register "
               f"and macro clock pins after the clock's edge at its pad, and skew is taken over the register clock "
               f"pins."))
    out.append("")
    rows = []
    for corner, figures in clock_tree["corners"].items():
        for clock, entry in figures["clocks"].items():
            rows.append([clock, corner, entry["leaves"], f"{entry['min']:.3f}", f"{entry['mean']:.3f}",
                         f"{entry['max']:.3f}", f"{entry['skew']:.3f}"])
    out.append(table(["Clock", "Corner", "Leaves", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)"], rows))
    out.append("")
    out.append(paragraph("The figures held to the specification's clock tree targets are given in the following "
                         "table. Gate groups within their target share one row with the worst of them."))
    out.append("")
    rows = []
    passing = [result for result in clock_tree["results"]
               if result["figure"].startswith("clk skew in group") and result["status"] == "PASS"]
    for result in clock_tree["results"]:
        if result in passing:
            continue
        rows.append([re.sub(r"(u_core\S+)", r"``\1``", result["figure"]),
                     result["corner"], f"{result['value']:.3f}", result["limit"], result["status"]])
    if passing:
        worst = max(passing, key=lambda result: result["value"])
        rows.append([f"clk skew in the other {len(passing)} groups", worst["corner"], f"{worst['value']:.3f}",
                     worst["limit"], "PASS"])
    out.append(table(["Figure", "Corner", "Value (ns)", "Target (ns)", "Result"], rows))
    out.append("")

    # Electrical
    out.append(heading(f"{section}.5", "Slew, capacitance and fanout"))
    out.append("")
    out.append(paragraph("The electrical checks of sign-off are given in the following table, with the count of pins over "
               "their limit and the worst pin. Modes with the same figures share a row."))
    out.append("")
    out.append(table(["Check", "Corner", "Modes", "Pins over", "Worst pin", "Value", "Limit"],
                     electrical_rows(report, modes, corners)))
    out.append("")

    # Exceptions
    out.append(heading(f"{section}.6", "Timing exceptions"))
    out.append("")
    out.append(paragraph("Every timing exception of the SDC files is given in the following table with its written reason. "
               "Endpoints are those that the exception covers at the slow corner in the first mode that reads it. "
               "An exception between two edges of one clock needs a proof of its own, named in the last column."))
    out.append("")
    called = {}
    covers = {}
    inside = set()
    for mode in modes:
        slow = next((corner for corner in corners if corner.startswith("slow")), None)
        if slow is None:
            fail("no slow corner in signoff/firefinch.toml")
        rows_mode = read_facts(folder / "timing" / mode / slow / "sta.tsv")
        for row in rows_mode:
            if row[0] == "call" and row[1] in EXCEPTIONS:
                site = row[2].split("|")[0]
                called.setdefault(site, [])
                if mode not in called[site]:
                    called[site].append(mode)
        audit = folder / "timing" / mode / slow / "audit.tsv"
        for row in read_facts(audit):
            if row[0] == "covers":
                if len(row) != 4:
                    fail(f"{audit}: cannot read '{' '.join(row)}'")
                site = row[2].split("|")[0]
                covers.setdefault(site, {}).setdefault(mode, 0)
                covers[site][mode] += int(row[3])
            elif row[0] == "between":
                if len(row) < 8:
                    fail(f"{audit}: cannot read '{' '.join(row)}'")
                if row[6] == row[7]:
                    inside.add(row[2].split("|")[0])
    rows = []
    missing_proof = []
    for site in exception_sites(sdc_files(configuration)):
        key = f"{site['file']}:{site['line']}"
        name = f"{site['file'].relative_to(ROOT)}:{site['line']}"
        if key not in called:
            fail(f"{name} ({site['command']}) was not read in any mode of the sign-off output; is it from "
                 f"another SDC?")
        if not site["reason"]:
            fail(f"{name} has no comment above it")
        first = called[key][0]
        endpoints = covers.get(key, {}).get(first)
        proof = "-"
        if key in inside:
            proof = proof_of(site["reason"])
            if proof is None:
                missing_proof.append(name)
                proof = "none"
        text = site["text"] + (f" (for {site['loop']})" if site["loop"] else "")
        rows.append([name, ", ".join(called[key]), literal(text),
                     "-" if endpoints is None else str(endpoints), site["reason"], proof])
    out.append(list_table(["Site", "Modes", "Exception", "Endpoints", "Reason", "Proof"], rows,
                          [16, 8, 30, 8, 26, 12]))
    out.append("")

    # Windows at the pads
    out.append(heading(f"{section}.7", "Windows at the pads"))
    out.append("")
    load = output_load(ROOT / "constraints/firefinch_func.sdc")
    out.append(paragraph(f"The Liberty views of `make views` give the window that the chip needs at its pads, for the "
               f"board's own timing budget. The following table gives, for each group of pads, the worst setup and "
               f"hold requirement over its pins and both edges of the data, and the range of clock-to-output delay "
               f"at the {load:g} pF load of the sign-off constraints. A negative setup or hold means that the data "
               f"may change that long before or after the clock edge. The slack of sign-off in section {section}.3, "
               f"not these views, is the judged figure."))
    out.append("")
    out.append(table(["Pads", "Quantity (ns)"] + corners, window_rows(Path(options.views).absolute(), corners, load)))
    out.append("")

    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(out))
    print(f"wrote {output}")
    if missing_proof:
        fail(f"exceptions inside one clock without a proof: {', '.join(missing_proof)}")
    print(f"PASS timing summary of run {options.run}: {len(modes)} modes, {len(corners)} corners, "
          f"{len(rows)} exceptions")


if __name__ == "__main__":
    main()
