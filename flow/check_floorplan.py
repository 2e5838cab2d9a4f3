#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Survey of the database
# ----------------------------------------------------------------------------
# One OpenROAD session prints the flow's settings and the layout as
# tab-separated records, which the checks below read.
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

record die  [box [$block getDieArea]]
record core [box [$block getCoreArea]]
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property ne "NULL"} { record synth_cell_area [$property getValue] }

record setting target_utilization $target_utilization
record setting core_width $core_width
record setting macro_halo $macro_halo
record setting signal_layers $signal_layers
record setting scan_chains $scan_chains
foreach span [row_spans] { record row {*}$span }
foreach entry $macro_plan { record plan {*}$entry }
foreach edge {south west north east} { record order $edge {*}$pad_order($edge) }
foreach {net master} $supply_pad_masters { record supply_master $net $master }
foreach pattern $scan_exclude { record scan_exclude $pattern }
foreach {plain twin} $scan_swap { record scan_twin $plain $twin }

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    record inst [plain [$inst getName]] [$master getName] [$master getType] \
        [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]
}
foreach row [$block getRows] { record site_row [box [$row getBBox]] }
foreach blockage [$block getBlockages] { record blockage [box [$blockage getBBox]] }

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            record port [$bterm getName] [plain [[$iterm getInst] getName]]
        }
    }
}

# Scan pins, pad pins and buffers, for tracing the chains
foreach inst [$block getInsts] {
    foreach pin {SCD SCE Q p2c c2p A X} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            record pin [plain [$inst getName]] $pin [plain [[$iterm getNet] getName]]
        }
    }
}

# Straps of each core supply pad's own net over the pad
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {net_name pad_master} $supply_pad_masters {
        if {$master ne $pad_master || $net_name ni {VDD VSS}} {
            continue
        }
        set box [$inst getBBox]
        set count 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
                    && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    incr count
                }
            }
        }
        record pad_strap [plain [$inst getName]] $net_name $count
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set layers {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
        foreach layer [lsort -unique $layers] {
            record supply_layer [$net getName] $layer
        }
    }
}
"""


def survey(database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"set ::root_dir {{{ROOT}}}\nset ::database {{{database}}}\n" + SURVEY)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script.name]
    run = subprocess.run(command, capture_output=True, text=True)
    Path(script.name).unlink()
    if run.returncode != 0:
        log = "\n".join(line for line in run.stdout.splitlines() if not line.startswith("@"))
        sys.exit(f"FAIL survey: openroad stopped\n{log[-2000:]}{run.stderr[-2000:]}")
    records = defaultdict(list)
    for line in run.stdout.splitlines():
        if line.startswith("@"):
            fields = line[1:].split("\t")
            records[fields[0]].append(fields[1:])
    return records


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Outline frozen with the RTL at 3b7cb9e
FROZEN_DIE = (4607.0, 2192.0)
FROZEN_CORE_WIDTH = 3866.40


def check_outline(records, checks, die, core):
    settings = {row[0]: row[1] for row in records["setting"]}
    width, height = die[2] - die[0], die[3] - die[1]
    checks.item("outline/die", abs(width - FROZEN_DIE[0]) < 0.01 and abs(height - FROZEN_DIE[1]) < 0.01,
                f"die {width:.2f} x {height:.2f} um ({width * height:,.0f} um2), "
                f"frozen {FROZEN_DIE[0]:.0f} x {FROZEN_DIE[1]:.0f} um")
    configured = settings.get("core_width", "")
    checks.item("outline/core_width", configured != "" and abs(float(configured) - FROZEN_CORE_WIDTH) < 0.01
                and abs((core[2] - core[0]) - FROZEN_CORE_WIDTH) < 0.48,
                f"core width {core[2] - core[0]:.2f} um (configured {configured or 'from synthesis'}), "
                f"frozen {FROZEN_CORE_WIDTH:.2f} um")


def check_utilization(records, checks, instances, core):
    settings = {row[0]: row[1] for row in records["setting"]}
    target = float(settings["target_utilization"])
    macros = sum(area(inst["box"]) for inst in instances.values() if inst["type"] == "BLOCK")
    cells = sum(area(inst["box"]) for inst in instances.values() if inst["type"].startswith("CORE"))
    if not records["synth_cell_area"]:
        checks.item("utilization/outline", False, "the database holds no synthesized cell area")
        return
    synthesized = float(records["synth_cell_area"][0][0])
    # The starting utilization fixed the outline at RTL freeze, and the
    # outline stays frozen (outline/*). Logic added to the RTL since then
    # can only fill it further, up to the placement ceiling below, so here
    # the core must not be larger than the starting figure gives.
    planned = (synthesized + macros) / area(core)
    checks.item("utilization/outline", planned >= target - 0.01,
                f"synthesized cells and macros fill {planned:.1%} of the core, starting target {target:.0%}")
    placed = (cells + macros) / area(core)
    checks.item("utilization/placed", placed <= 0.70,
                f"placed cells and macros fill {placed:.1%} of the core, at most 70% before the clock tree")


def check_macros(records, checks, instances, core, settings):
    halo = float(settings["macro_halo"])
    spans = {row[0]: (float(row[1]), float(row[2])) for row in records["row"]}
    macros = {name: inst for name, inst in instances.items() if inst["type"] == "BLOCK"}
    planned = set()
    column = (core[2] - core[0]) / 4.0
    for row, pattern, orientation, slot in records["plan"]:
        found = [name for name in macros if re.search(pattern, name)]
        if len(found) != 1:
            checks.item(f"macros/{pattern}", False, f"matches {len(found)} macros")
            continue
        name = found[0]
        planned.add(name)
        inst = macros[name]
        box = inst["box"]
        bottom, top = core[1] + spans[row][0], core[1] + spans[row][1]
        inside = box[1] >= bottom - 4.0 and box[3] <= top + 4.0
        checks.item(f"macros/row/{name}", inside, f"y {box[1]:.1f} to {box[3]:.1f} in {row} ({bottom:.1f} to {top:.1f})")
        checks.item(f"macros/orientation/{name}", inst["orient"] == orientation,
                    f"{inst['orient']}, planned {orientation}")
        checks.item(f"macros/fixed/{name}", inst["status"] in ("FIRM", "LOCKED", "COVER"), inst["status"])
        if row != "north_row":
            left = core[0] + int(slot) * column
            in_column = box[0] >= left and box[2] <= left + column
            checks.item(f"macros/column/{name}", in_column, f"x {box[0]:.1f} to {box[2]:.1f} in lane column {slot}")
    checks.item("macros/planned", planned == set(macros),
                f"{len(planned)} of {len(macros)} macros in the plan")

    names = sorted(macros)
    for index, first in enumerate(names):
        box = macros[first]["box"]
        checks.item(f"macros/core/{first}", box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2]
                    and box[3] <= core[3], "inside the core")
        for second in names[index + 1:]:
            close = overlap(grow(box, halo - 0.01), macros[second]["box"])
            if close:
                checks.item(f"macros/spacing/{first}", False, f"closer than {halo} um to {second}")

    # Keep-outs: no cell, row or gap in the blockages inside a halo
    intruders = defaultdict(int)
    cells = [(name, inst["box"]) for name, inst in instances.items() if inst["type"].startswith("CORE")]
    rows = [tuple(map(float, row)) for row in records["site_row"]]
    blockages = [tuple(map(float, row)) for row in records["blockage"]]
    for name, inst in macros.items():
        zone = grow(inst["box"], halo - 0.01)
        intruders[name] = sum(overlap(zone, box) for _, box in cells)
        rows_inside = sum(overlap(zone, row) for row in rows)
        covered = any(blockage[0] <= max(zone[0], core[0]) + 0.01 and blockage[1] <= max(zone[1], core[1]) + 0.01
                      and blockage[2] >= min(zone[2], core[2]) - 0.01 and blockage[3] >= min(zone[3], core[3]) - 0.01
                      for blockage in blockages)
        checks.item(f"keepout/{name}", intruders[name] == 0 and rows_inside == 0 and covered,
                    f"{intruders[name]} cells and {rows_inside} rows in the {halo} um halo, "
                    f"{'a' if covered else 'no'} blockage over it")


def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"south": centre_y, "north": die[3] - centre_y, "west": centre_x, "east": die[2] - centre_x}
    return min(distances, key=distances.get)


def check_pads(records, checks, instances, die):
    pad_of = {port: inst for port, inst in records["port"]}
    masters = {net: master for net, master in records["supply_master"]}
    middle_y = (die[1] + die[3]) / 2
    middle_x = (die[0] + die[2]) / 2
    for edge, *order in records["order"]:
        pads = [(name, inst) for name, inst in instances.items()
                if inst["type"].startswith("PAD") and inst["master"] != "sg13g2_Corner"
                and "SPACER" not in inst["type"]
                and edge_of(inst["box"], die) == edge]
        along = 0 if edge in ("south", "north") else 1
        pads.sort(key=lambda item: item[1]["box"][along])
        seen = []
        for name, inst in pads:
            ports = [port for port, pad in pad_of.items() if pad == name]
            if ports:
                seen.append(ports[0])
            else:
                seen.append(next((net for net, master in masters.items() if master == inst["master"]), inst["master"]))
        checks.item(f"pins/{edge}", seen == order,
                    "in the planned order" if seen == order else f"found {' '.join(seen)}")

        # Core supply pairs: low on the west and east edges, central on the north
        supplies = [inst["box"] for name, inst in pads if inst["master"] in (masters["VDD"], masters["VSS"])]
        if edge in ("west", "east"):
            low = all((box[1] + box[3]) / 2 < middle_y for box in supplies)
            checks.item(f"pins/{edge}/supplies", low, f"{len(supplies)} core supply pads, centres below mid-height")
        if edge == "north":
            central = supplies and min(box[0] for box in supplies) < middle_x < max(box[2] for box in supplies)
            checks.item("pins/north/supplies", bool(central), "the core supply pair straddles the die's centre line")


def check_scan(records, checks, instances):
    settings = {row[0]: row[1] for row in records["setting"]}
    chains = int(settings["scan_chains"])
    pins = defaultdict(dict)
    loads = defaultdict(list)
    for inst, pin, net in records["pin"]:
        pins[inst][pin] = net
        if pin == "SCD":
            loads[net].append(inst)
    pad_of = {port: inst for port, inst in records["port"]}
    twins = {twin for _, twin in records["scan_twin"]}
    plain = {plain for plain, _ in records["scan_twin"]}
    excluded = [pattern for (pattern,) in records["scan_exclude"]]
    scan_flops = {name for name, inst in instances.items() if inst["master"] in twins}

    # Timing repair may put buffers on a chain link; follow them.
    buffered = defaultdict(list)
    for name, inst in instances.items():
        if re.match(r"sg13g2_(buf|dlygate)", inst["master"]) and "A" in pins[name] and "X" in pins[name]:
            buffered[pins[name]["A"]].append(pins[name]["X"])

    def downstream(net):
        found, pending = {net}, [net]
        while pending:
            for following in buffered.get(pending.pop(), []):
                if following not in found:
                    found.add(following)
                    pending.append(following)
        return found

    enable = pins.get(pad_of.get("scan_en", ""), {}).get("p2c")
    enable_nets = downstream(enable) if enable else set()
    off_enable = [name for name in scan_flops if pins[name].get("SCE") not in enable_nets]
    checks.item("scan/enable", enable is not None and not off_enable,
                f"{len(off_enable)} scan flops with SCE off the scan_en pad's net and its buffers")

    lengths = []
    on_chain = set()
    for chain in range(chains):
        net = pins.get(pad_of.get(f"scan_in[{chain}]", ""), {}).get("p2c")
        end = pins.get(pad_of.get(f"scan_out[{chain}]", ""), {}).get("c2p")
        length, broken = 0, ""
        while net is not None and end not in downstream(net):
            following = [inst for reached in downstream(net) for inst in loads.get(reached, []) if inst not in on_chain]
            if len(following) != 1:
                broken = f"{len(following)} scan inputs on net {net}"
                break
            flop = following[0]
            if any(re.search(pattern, flop) for pattern in excluded):
                broken = f"{flop} is a synchronizer stage"
                break
            on_chain.add(flop)
            length += 1
            net = pins[flop].get("Q")
        complete = net is not None and end in downstream(net) and not broken
        checks.item(f"scan/chain{chain}", complete and length > 0,
                    f"{length} flops from scan_in[{chain}] to scan_out[{chain}]" + (f", broken: {broken}" if broken else ""))
        lengths.append(length)
    checks.item("scan/balance", lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")
    stray = scan_flops - on_chain
    checks.item("scan/coverage", not stray, f"{len(stray)} scan flops on no chain")
    plain_left = [name for name, inst in instances.items() if inst["master"] in plain
                  and not any(re.search(pattern, name) for pattern in excluded)]
    checks.item("scan/swapped", not plain_left, f"{len(plain_left)} flops outside synchronizers left without scan")


def check_supply_pads(records, checks):
    straps = [(inst, net, int(count)) for inst, net, count in records["pad_strap"]]
    unjoined = [f"{inst} ({net})" for inst, net, count in straps if count == 0]
    checks.item("grid/supply_pads", len(straps) == 10 and not unjoined,
                f"{len(straps) - len(unjoined)} of {len(straps)} core supply pads strapped to the ring"
                + (f"; not: {', '.join(unjoined)}" if unjoined else ""))


def check_layers(records, checks):
    settings = {row[0]: row[1] for row in records["setting"]}
    checks.item("layers/signal", settings["signal_layers"] == "Metal2-Metal5",
                f"signals route on {settings['signal_layers']}")
    supply = defaultdict(set)
    for net, layer in records["supply_layer"]:
        supply[net].add(layer)
    for net in ("VDD", "VSS"):
        layers = supply.get(net, set())
        expected = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
        checks.item(f"layers/{net}", expected <= layers,
                    f"grid on {' '.join(sorted(layers)) or 'nothing'}; rails, SRAM straps, ring and mesh need {' '.join(sorted(expected))}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("database", help="an .odb from the place stage")
    database = Path(parser.parse_args().database).resolve()
    if not database.is_file():
        sys.exit(f"FAIL survey: no database {database}")

    records = survey(database)
    instances = {}
    for name, master, kind, orient, status, *box in records["inst"]:
        instances[name] = {"master": master, "type": kind, "orient": orient, "status": status,
                           "box": tuple(map(float, box))}
    die = tuple(map(float, records["die"][0]))
    core = tuple(map(float, records["core"][0]))
    settings = {row[0]: row[1] for row in records["setting"]}

    checks = Checks()
    check_outline(records, checks, die, core)
    check_utilization(records, checks, instances, core)
    check_macros(records, checks, instances, core, settings)
    check_pads(records, checks, instances, die)
    check_scan(records, checks, instances)
    check_layers(records, checks)
    check_supply_pads(records, checks)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
