#!/usr/bin/env python3
# ============================================================================
# pinout.py : pad table of the finished chip
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPECIFICATION = ROOT / "doc" / "specification.rst"
CONSTRAINTS = ROOT / "constraints" / "firefinch_func.sdc"
PAD_LIBERTY = "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
PAD_COUNT = 66

# ----------------------------------------------------------------------------
# Survey of the database
# ----------------------------------------------------------------------------
SURVEY = r"""
source [file join $::root_dir flow lib.tcl]
read_physical
read_db $::database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }
proc box {b} { return "[um [$b xMin]]\t[um [$b yMin]]\t[um [$b xMax]]\t[um [$b yMax]]" }
proc plain {name} { return [string map {\\ {}} $name] }
proc record {args} { puts "@[join $args \t]" }

record die [box [$block getDieArea]]
record kit_views $kit_views
foreach edge {south west north east} { record order $edge {*}$pad_order($edge) }
foreach {net master} $supply_pad_masters { record supply_master $net $master }

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER COVER}} {
        record pad [plain [$inst getName]] [$master getName] $type [box [$inst getBBox]]
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            record port [$bterm getName] [$bterm getIoType] [plain [[$iterm getInst] getName]]
        }
    }
}
"""


def survey(database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"set ::root_dir {{{ROOT}}}\nset ::database {{{database}}}\n" + SURVEY)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", script.name]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL survey: {error}")
    finally:
        Path(script.name).unlink()
    if run.returncode != 0:
        log = "\n".join(line for line in run.stdout.splitlines() if not line.startswith("@"))
        sys.exit(f"FAIL survey: openroad stopped\n{log[-2000:]}{run.stderr[-2000:]}")
    records = defaultdict(list)
    for line in run.stdout.splitlines():
        if line.startswith("@"):
            fields = line[1:].split("\t")
            records[fields[0]].append(fields[1:])
    for kind in ("die", "kit_views", "order", "supply_master", "pad", "port"):
        if not records[kind]:
            sys.exit(f"FAIL survey: no {kind} records from the database")
    return records


# ----------------------------------------------------------------------------
# Pad order of the specification
# ----------------------------------------------------------------------------
# Section 7.2 holds one list-table row per edge: the edge with its direction,
# the order, the pad count and the placement.
def expand(item):
    found = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", item)
    if not found:
        return [item]
    name, first, other, last = found.group(1), int(found.group(2)), found.group(3), int(found.group(4))
    if name != other or last < first:
        raise ValueError(f"range {item!r}")
    return [f"{name}[{index}]" for index in range(first, last + 1)]


def specified_order():
    text = SPECIFICATION.read_text()
    section = re.search(r"^7\.2 Pad order\n-+\n(.*?)\n^\d+\.\d+ ", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL specification: no section 7.2 Pad order in {SPECIFICATION}")
    rows = []
    for line in section.group(1).splitlines():
        cell = re.match(r"^\s*(\* )?- (.*)$", line)
        if cell:
            if cell.group(1):
                rows.append([])
            if rows:
                rows[-1].append(cell.group(2).strip())
        elif rows and line[:1].isspace() and line.strip():
            rows[-1][-1] += " " + line.strip()
        elif rows and line.strip():
            break
    order = {}
    for row in rows[1:]:
        if len(row) != 4:
            sys.exit(f"FAIL specification: unparsed pad order row {row}")
        edge, direction = (part.strip() for part in row[0].split(",", 1))
        names = []
        try:
            repeat = re.fullmatch(r"for links ([\d, and]+) in turn: (.*)", row[1])
            if repeat:
                links = re.findall(r"\d+", repeat.group(1))
                items = [item.strip() for item in repeat.group(2).split(",")]
                for link in links:
                    for item in items:
                        names += expand(item.replace("{i}", link))
            else:
                for item in row[1].split(","):
                    names += expand(item.strip())
        except ValueError as error:
            sys.exit(f"FAIL specification: unparsed pad order of the {edge} edge: {error}")
        if str(len(names)) != row[2]:
            sys.exit(f"FAIL specification: the {edge} edge lists {len(names)} pads, its count says {row[2]}")
        order[edge] = (direction, names)
    if sorted(order) != ["east", "north", "south", "west"]:
        sys.exit(f"FAIL specification: pad order found for {sorted(order)}")
    return order


# ----------------------------------------------------------------------------
# Pad cells and board model
# ----------------------------------------------------------------------------
# The pad pin of each pad cell: direction, drive current (mA) and
# capacitance (pF), from the kit's typical Liberty
def pad_pins(path):
    if not path.is_file():
        sys.exit(f"FAIL liberty: no {path}")
    pins = {}
    cell = None
    depth = 0
    pin_depth = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and depth == 1:
            cell = found.group(1)
        if cell and re.match(r"\s*pin\s*\(\s*\"?pad\"?\s*\)", line):
            pin_depth = depth
            pins[cell] = {}
        elif pin_depth is not None:
            attribute = re.match(r"\s*(direction|drive_current|capacitance|max_capacitance)\s*:\s*\"?([\w.]+)\"?", line)
            if attribute and depth == pin_depth + 1:
                pins[cell][attribute.group(1)] = attribute.group(2)
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
    return pins


def board_model():
    text = CONSTRAINTS.read_text()
    driver = re.search(r"^set_driving_cell\s+-lib_cell\s+(\S+).*\[all_inputs\]", text, re.M)
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not driver or not load:
        sys.exit(f"FAIL constraints: no set_driving_cell or set_load on all ports in {CONSTRAINTS}")
    return driver.group(1), float(load.group(1))


def function_class(name):
    classes = [
        (r"lnk\d_", "link"),
        (r"drv_", "driver control"),
        (r"spi_", "SPI"),
        (r"host_irq$", "interrupt"),
        (r"pnl_", "panel sync"),
        (r"(clk|rst_n)$", "clock, reset"),
        (r"(scan_|test_mode$)", "test"),
        (r"(VDD|VSS)$", "core supply"),
        (r"(IOVDD|IOVSS)$", "pad supply"),
    ]
    for pattern, label in classes:
        if re.match(pattern, name):
            return label
    return ""


# ----------------------------------------------------------------------------
# Pads of the database
# ----------------------------------------------------------------------------
def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"south": centre_y, "north": die[3] - centre_y, "west": centre_x, "east": die[2] - centre_x}
    return min(distances, key=distances.get)


def placed_pads(records, die, directions):
    ports = {inst: (port, kind) for port, kind, inst in records["port"]}
    supplies = {master: net for net, master in records["supply_master"]}
    bond = {}
    cells = []
    for name, master, kind, *box in records["pad"]:
        box = tuple(map(float, box))
        if kind == "COVER":
            bond[name] = box
        elif name in ports:
            port, io = ports[name]
            cells.append({"inst": name, "master": master, "name": port, "dir": io.lower(), "box": box})
        elif master in supplies:
            cells.append({"inst": name, "master": master, "name": supplies[master], "dir": "supply", "box": box})
        else:
            sys.exit(f"FAIL pads: {name} ({master}) carries no port and no supply")

    edges = {edge: [] for edge in directions}
    for pad in cells:
        pad["edge"] = edge_of(pad["box"], die)
        bond_box = bond.get(f"IO_BOND_{pad['inst']}")
        if bond_box is None:
            sys.exit(f"FAIL pads: {pad['inst']} has no bond pad")
        pad["x"] = (bond_box[0] + bond_box[2]) / 2
        pad["y"] = (bond_box[1] + bond_box[3]) / 2
        edges[pad["edge"]].append(pad)

    # Slots count in the specification's direction along each edge.
    for edge, direction in directions.items():
        along = 0 if edge in ("south", "north") else 1
        reverse = direction in ("east to west", "north to south")
        if direction not in ("west to east", "east to west", "south to north", "north to south"):
            sys.exit(f"FAIL specification: direction {direction!r} of the {edge} edge")
        edges[edge].sort(key=lambda pad: (pad["box"][along] + pad["box"][along + 2]) / 2, reverse=reverse)
        for slot, pad in enumerate(edges[edge], 1):
            pad["slot"] = slot
    return edges


def check_order(edges, order, flow_order):
    failed = 0
    for edge in ("south", "west", "north", "east"):
        direction, names = order[edge]
        if flow_order.get(edge) != names:
            print(f"FAIL order/{edge}/flow: flow/config.tcl lists {' '.join(flow_order.get(edge, []))}")
            failed += 1
        placed = [pad["name"] for pad in edges[edge]]
        if placed == names:
            print(f"PASS order/{edge}: {len(placed)} pads {direction} in the specified order")
            continue
        failed += 1
        wrong = [f"slot {slot} holds {have}, specified {want}"
                 for slot, (have, want) in enumerate(zip(placed, names), 1) if have != want]
        if len(placed) != len(names):
            wrong.append(f"{len(placed)} pads placed, {len(names)} specified")
        print(f"FAIL order/{edge}: {'; '.join(wrong)}")
    count = sum(len(pads) for pads in edges.values())
    if count != PAD_COUNT:
        print(f"FAIL count: {count} pads in the database, {PAD_COUNT} specified")
        failed += 1
    return failed


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def document(edges, die, pins, driver, load, database, run):
    # Numbers run counter-clockwise from the west end of the south edge.
    numbered = (edges["south"] + edges["east"] + list(reversed(edges["north"]))
                + list(reversed(edges["west"])))
    rows = []
    for number, pad in enumerate(numbered, 1):
        pin = pins.get(pad["master"], {})
        if pad["dir"] == "output":
            drive, pad_load = f"{float(pin['drive_current']):g} mA", f"{load:g} pF"
        elif pad["dir"] == "input":
            drive, pad_load = driver, f"{float(pin['capacitance']):.3f} pF"
        else:
            drive, pad_load = "", ""
        rows.append([number, pad["name"], pad["edge"], pad["slot"], f"{pad['x']:.1f}", f"{pad['y']:.1f}",
                     pad["master"], pad["dir"], drive, pad_load, function_class(pad["name"])])

    masters = defaultdict(list)
    for pad in numbered:
        masters[pad["master"]].append(pad)
    cell_rows = []
    for master in sorted(masters, key=lambda name: (masters[name][0]["dir"], name)):
        pin = pins.get(master, {})
        cell_rows.append([master, len(masters[master]), pin.get("direction", "supply"),
                          f"{float(pin['drive_current']):g} mA" if "drive_current" in pin else "",
                          f"{float(pin['capacitance']):.3f} pF" if "capacitance" in pin else "",
                          f"{float(pin['max_capacitance']):.2f} pF" if "max_capacitance" in pin else ""])

    source = f"run {run}" if run else "the build"
    width, height = die[2] - die[0], die[3] - die[1]
    opening = textwrap.fill(
        f"The die measures {width:,.0f} x {height:,.0f} um and carries {len(numbered)} pads. This pinout is read "
        f"from the finished database of {source} ({database}), and flow/pinout.py fails when the pads there "
        "are not in the order of the specification (section 7.2).", width=110)
    text = f"""\
.. ============================================================================
.. pinout.rst : pad table, generated by flow/pinout.py from finish.odb
.. ============================================================================

====================
Firefinch-TSC pinout
====================

{opening}

1. Pads
=======

Pads are numbered counter-clockwise from the west end of the south edge, as seen from above. The slot counts
along the edge in the direction of the specification's order, south and north from west to east, west and
east from south to north. Coordinates are the bond pad centres from the die's lower left corner. An input's
drive is the board driver of the sign-off constraints and its load the pad pin's capacitance. An output's
drive is the pad cell's drive current and its load the board load of the constraints. The pads are given in
the following table.

{table(["No.", "Pad", "Edge", "Slot", "x (um)", "y (um)", "Cell", "Dir", "Drive", "Load", "Class"], rows)}

2. Pad cells
============

The pad cells are given in the following table with the figures of their pad pin in the kit's typical
Liberty (sg13g2_io_typ_1p2V_3p3V_25C). The output cells' Liberty limit lies below the {load:g} pF board load,
which their delay tables still cover.

{table(["Cell", "Count", "Pad pin", "Drive", "Capacitance", "Limit"], cell_rows)}
"""
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the pinout of a finished database.")
    parser.add_argument("database", help="the .odb of the finish stage")
    parser.add_argument("--output", default=str(ROOT / "doc" / "pinout.rst"))
    parser.add_argument("--run", default="", help="the run that built the database, for the text")
    arguments = parser.parse_args()
    database = Path(arguments.database).absolute()
    if not database.is_file():
        sys.exit(f"FAIL survey: no database {database}")

    order = specified_order()
    records = survey(database)
    die = tuple(map(float, records["die"][0]))
    flow_order = {edge: names for edge, *names in records["order"]}
    edges = placed_pads(records, die, {edge: direction for edge, (direction, names) in order.items()})
    if check_order(edges, order, flow_order):
        print(f"FAIL pinout: {arguments.output} not written")
        return 1

    pins = pad_pins(Path(records["kit_views"][0][0]) / PAD_LIBERTY)
    driver, load = board_model()
    for pads in edges.values():
        for pad in pads:
            pin = pins.get(pad["master"])
            if pad["dir"] != "supply" and (pin is None or pin.get("direction") != pad["dir"]):
                print(f"FAIL liberty: {pad['master']} has no {pad['dir']} pad pin for {pad['name']}")
                return 1

    try:
        shown = database.relative_to(ROOT)
    except ValueError:
        shown = database
    Path(arguments.output).write_text(document(edges, die, pins, driver, load, shown, arguments.run))
    print(f"PASS pinout: {sum(len(pads) for pads in edges.values())} pads written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
