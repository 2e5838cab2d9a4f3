#!/usr/bin/env python3
# ============================================================================
# power_results.py : power and IR results page from run outputs
# ============================================================================

import argparse
import csv
import json
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STATES = [("workload", "full load"), ("idle", "idle"), ("doze", "doze")]
CORNERS = [("slow", "slow (1.08 V, 125 C)"), ("typ", "typical (1.20 V, 25 C)")]
GROUPS = [("clock", "clock network"), ("sequential", "sequential"), ("combinational", "combinational"),
          ("macros", "SRAM macros"), ("leakage", "leakage")]
RAILS = ["VDD", "VSS"]
LOAD_SCALE = 1.25
PICTURE_WIDTH = 600


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def section(data, path, source):
    """The entry at a dotted path of nested tables, or a failure naming it."""
    value = data
    for key in path.split("."):
        if not isinstance(value, dict) or key not in value:
            fail(f"{source} has no section {path}")
        value = value[key]
    return value


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_ratio(source):
    path = source / "power_ratio.json" if source.is_dir() else source
    if not path.exists():
        fail(f"missing {path}; run tests/power_ratio.py first")
    data = json.loads(path.read_text())
    for key in ("netlist", "spef", "activity", "judged", "limits.idle", "limits.doze", "margin", "windows",
                "durations_ns", "liberty"):
        section(data, key, path)
    if data.get("swap"):
        fail(f"{path} comes from a run with swapped activity ({data['swap']})")
    for corner, _ in CORNERS:
        section(data, f"corners.{corner}.full_load_mw", path)
        section(data, f"liberty.{corner}", path)
        for state, _ in STATES:
            chip = section(data, f"corners.{corner}.modes.{state}.chip", path)
            for group, _ in GROUPS + [("total", "")]:
                section(chip, group, f"{path} corners.{corner}.modes.{state}.chip")
            units = section(data, f"corners.{corner}.modes.{state}.units", path)
            if not units:
                fail(f"{path} has no units for {state} at {corner}")
            section(data, f"corners.{corner}.modes.{state}.pads", path)
        for state in ("idle", "doze"):
            section(data, f"corners.{corner}.ratios.{state}", path)
    return data, path


def read_signoff(folder):
    path = folder / "report.json"
    if not path.exists():
        fail(f"missing {path}")
    report = json.loads(path.read_text())
    power = section(report, "checks.power", path)
    ir = section(report, "checks.ir", path)
    figures = {}
    for name in ("power_mw", "pad_power_mw", "workload_ns"):
        figures[name] = section(power, f"figures.{name}.value", f"{path} checks.power")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        fail(f"{path} has no power item total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0])
    if match is None:
        fail(f"{path}: cannot read the power item '{total[0]}'")
    figures["run"], figures["mode"], figures["corner"] = match.groups()
    drops = {}
    for rail in RAILS:
        items = [item for item in ir.get("items", []) if item.get("name") == f"drop/{rail}"]
        if not items:
            fail(f"{path} has no IR item drop/{rail}")
        drops[rail] = {"status": items[0].get("status"), "text": items[0].get("text", "")}
    return report, figures, drops, path


def read_rail(folder, rail, core_volts=None):
    """Supply, analysed power and every pin's voltage of one rail."""
    log = folder / "ir" / f"{rail}.log"
    table = folder / "ir" / f"{rail}.voltage.csv"
    for path in (log, table):
        if not path.exists():
            fail(f"missing {path}")
    text = log.read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    if not supply or not power or not worst:
        fail(f"{log} has no IR report section (supply, total power, worst drop)")
    pins = []
    with table.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{table}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{table}: cannot read {row}")
            try:
                pins.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{table}: cannot read {row}")
    if not pins:
        fail(f"{table} holds no pin")
    # VSS is analysed at 0 V, and its drop is a share of the core supply
    volts = core_volts if core_volts is not None else float(supply.group(1))
    if volts <= 0:
        fail(f"{log} gives no supply voltage for {rail}")
    drops = [(volts - voltage if rail == "VDD" else voltage, name, x, y) for name, x, y, voltage in pins]
    return {"supply": volts, "power_mw": 1e3 * float(power.group(1)), "reported_mv": 1e3 * float(worst.group(1)),
            "drops": drops}


# ----------------------------------------------------------------------------
# IR map
# ----------------------------------------------------------------------------
def ramp(fraction):
    """White through yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def ir_map(rail_data, path):
    drops = rail_data["drops"]
    left = min(x for _, _, x, _ in drops)
    right = max(x for _, _, x, _ in drops)
    bottom = min(y for _, _, _, y in drops)
    top = max(y for _, _, _, y in drops)
    width = PICTURE_WIDTH
    height = max(1, round(width * (top - bottom) / (right - left)))
    worst = max(drop for drop, _, _, _ in drops)
    cells = [None] * (width * height)
    for drop, _, x, y in drops:
        column = min(width - 1, int((x - left) / (right - left) * width))
        row = min(height - 1, int((top - y) / (top - bottom) * height))
        index = row * width + column
        if cells[index] is None or drop > cells[index]:
            cells[index] = drop
    pixels = [(200, 200, 200) if value is None else ramp(value / worst) for value in cells]

    # Scale strip below the map, from no drop to the worst drop
    strip = 12
    pixels += [(255, 255, 255)] * (width * 4)
    pixels += [ramp(column / (width - 1)) for _ in range(strip) for column in range(width)]
    write_png(path, width, height + 4 + strip, pixels)
    return width, height + 4 + strip


# ----------------------------------------------------------------------------
# Page
# ----------------------------------------------------------------------------
def table(header, rows, widths=None):
    """A reStructuredText simple table."""
    cells = [header] + rows
    widths = widths or [max(len(str(row[index])) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def wrap(text):
    return textwrap.fill(text, width=110, break_long_words=False, break_on_hyphens=False)


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def unit_key(name):
    first = ["clock root and always-on tree", "link gate branch", "clock balance chains"]
    last = ["u_core (own registers and resets)", "fill, decap and antenna cells", "not assigned"]
    if name in first:
        return (0, first.index(name), name)
    if name in last:
        return (2, last.index(name), name)
    return (1, 0, name)


def page(ratio, ratio_path, signoff, rails, limits, pictures, run):
    judged = ratio["judged"]
    text = [".. " + "=" * 76,
            ".. results_power.rst : power and IR results, generated by flow/power_results.py",
            ".. " + "=" * 76, "",
            title("Firefinch-TSC power and IR drop", "="), ""]
    windows = ratio["windows"]
    durations = ratio["durations_ns"]
    workload = windows.get("workload")
    text.append(
        f"The figures are those of run {run}. Power comes from OpenSTA on the routed netlist "
        f"({Path(ratio['netlist']).name}) with the SPEF of the finished database and the testbench's activity, "
        f"written by tests/power_ratio.py into {shown(ratio_path.parent)}. Static IR drop comes from the ir check "
        f"of signoff, whose output is {shown(signoff['folder'])}. Power is given for standard cells and SRAM macros "
        f"together, and the pads are listed beside it and left out of every total and ratio.")
    text.append("")

    # Power
    text += [title("1. Power by state", "="), ""]
    text += [title("1.1 Ratios", "-"), ""]
    text.append(f"The idle and doze limits of the specification hold at the {judged} corner, and the typical "
                f"corner is given beside it. Each ratio is the state's power over full-load power at the same "
                f"corner. A margin below {100 * ratio['margin']:.0f} points is marked.")
    text.append("")
    rows = []
    for corner, label in CORNERS:
        data = ratio["corners"][corner]
        rows.append([label, "full load", f"{data['full_load_mw']:.2f}", "", "", "", ""])
        for state in ("idle", "doze"):
            value = data["ratios"][state]
            limit = ratio["limits"][state]
            margin = limit - value
            verdict = "met" if value <= limit else "missed"
            if corner != judged:
                verdict += " (not judged)"
            if value <= limit and margin < ratio["margin"]:
                verdict += ", small margin"
            rows.append([label, state, f"{data['modes'][state]['chip']['total']:.2f}", f"{100 * value:.2f}%",
                         f"{100 * limit:.0f}%", f"{100 * margin:.2f}", verdict])
    text += [table(["Corner", "State", "Power (mW)", "Ratio", "Limit", "Margin (points)", "Result"], rows), ""]

    text += [title("1.2 By group", "-"), ""]
    text.append("The power of each state by group is given in the following table in mW. The groups are "
                "OpenSTA's, with dynamic power in each group and the leakage of all groups in its own column.")
    text.append("")
    rows = []
    for corner, label in CORNERS:
        for state, state_label in STATES:
            entry = ratio["corners"][corner]["modes"][state]
            rows.append([corner, state_label] + [f"{entry['chip'][group]:.3f}" for group, _ in GROUPS]
                        + [f"{entry['chip']['total']:.3f}", f"{entry['pads']:.3f}"])
    text += [table(["Corner", "State"] + [name for _, name in GROUPS] + ["Total", "Pads"], rows), ""]

    text += [title("1.3 By unit", "-"), ""]
    text.append("The power of each unit under u_core is given in the following tables in mW, one for each "
                "corner. Registers, macros and clock gates are placed by their instance path, and clock buffers "
                "by the net that they drive. Cells that synthesis and repair named without a path take the "
                "unit that most of the cells they drive belong to, so logic between two units is counted in "
                "one of them. The clock tree from the pad to the unit gates, the tree behind the link gate, "
                "which serves all four link back ends and the merger, and the delay chains that balance the "
                "branches have rows of their own.")
    text.append("")
    for corner, label in CORNERS:
        modes = ratio["corners"][corner]["modes"]
        names = sorted(set().union(*(modes[state]["units"] for state, _ in STATES)), key=unit_key)
        rows = []
        for name in names:
            values = [modes[state]["units"].get(name, {}).get("total", 0.0) for state, _ in STATES]
            if max(abs(value) for value in values) < 0.0005:
                continue
            rows.append([name] + [f"{value:.3f}" for value in values])
        rows.append(["total"] + [f"{modes[state]['chip']['total']:.3f}" for state, _ in STATES])
        text.append(f"At the {label} corner:")
        text.append("")
        text += [table(["Unit", "Full load", "Idle", "Doze"], rows), ""]

    # IR drop
    limit = limits["ir_drop_pct"]
    text += [title("2. Static IR drop", "="), ""]
    text.append(f"The static drop of each rail is allowed {LOAD_SCALE * limit:.1f}% of the supply at "
                f"{LOAD_SCALE:.2f} times full-load power. Static drop is linear in the current drawn, so the "
                f"drop at {LOAD_SCALE:.2f} times full load is the analysed drop scaled by {LOAD_SCALE:.2f}, and "
                f"the same limit reads {limit:.1f}% at full load. The ten core pads feed the ring.")
    text.append("")
    text.append(f"The analysed power is signoff's, {signoff['power_mw']:.2f} mW with "
                f"{signoff['pad_power_mw']:.2f} mW of pads on the run {signoff['run']} at the corner "
                f"{signoff['corner']}, averaged over the whole run ({signoff['workload_ns'] / 1000:.1f} us). The "
                f"pads' own current is left out of the drop. The results are given in the following table.")
    text.append("")
    rows = []
    for rail in RAILS:
        data = rails[rail]
        worst = max(data["drops"])
        percent = 100 * worst[0] / data["supply"]
        scaled = LOAD_SCALE * percent
        rows.append([rail, f"{data['supply']:.2f}", f"{data['power_mw']:.2f}", f"{1e3 * worst[0]:.2f}",
                     f"{percent:.3f}%", f"{scaled:.3f}%", f"{LOAD_SCALE * limit:.1f}%",
                     "met" if scaled <= LOAD_SCALE * limit else "missed",
                     f"{worst[1]} ({worst[2]:.0f}, {worst[3]:.0f})"])
    text += [table(["Rail", "Supply (V)", "Power (mW)", "Drop (mV)", "Drop", f"At {LOAD_SCALE:.2f}x",
                    "Limit", "Result", "Worst place (um)"], rows), ""]

    full_typ = ratio["corners"]["typ"]["full_load_mw"]
    text.append(f"signoff's power is an average over the whole run, and the full-load window of "
                f"tests/power_ratio.py draws {full_typ:.2f} mW at the typical corner. Scaled to that power, which "
                f"is an estimate, the drops are given in the following table.")
    text.append("")
    rows = []
    for rail in RAILS:
        data = rails[rail]
        worst = max(data["drops"])
        factor = full_typ / data["power_mw"]
        percent = 100 * worst[0] / data["supply"] * factor
        rows.append([rail, f"{factor:.3f}", f"{1e3 * worst[0] * factor:.2f}", f"{percent:.3f}%",
                     f"{LOAD_SCALE * percent:.3f}%", f"{LOAD_SCALE * limit:.1f}%"])
    text += [table(["Rail", "Scale", "Drop (mV)", "Drop", f"At {LOAD_SCALE:.2f}x", "Limit"], rows), ""]

    text.append("The maps below show the largest drop of the pins in each pixel, from white (no drop) through "
                "yellow to red (the worst drop of the rail), with a scale strip along the bottom edge. Grey "
                "pixels hold no pin.")
    text.append("")
    for rail in RAILS:
        name, width = pictures[rail]
        worst = max(rails[rail]["drops"])[0]
        text += [f".. figure:: {name}", f"   :width: {width}px", "",
                 f"   Static drop on {rail} at the analysed power, 0 to {1e3 * worst:.2f} mV.", ""]

    # Basis
    text += [title("3. Basis of the figures", "="), ""]
    liberty = " and ".join(sorted({re.search(r"_((?:slow|typ|fast)_[^_]+_[^_.]+)\.lib$", path).group(1)
                                    for corner, _ in CORNERS for path in ratio["liberty"][corner]
                                    if "sg13g2_sram" in path}))
    lines = [
        f"Parasitics are the SPEF of the finished database ({Path(ratio['spef']).name}), one extraction used "
        f"at both power corners. The power and IR of signoff rest on its own extraction at {signoff['corner']}.",
        "Activity comes from the testbench on the final netlist in Verilator, without cell delays, so glitch "
        "power is left out. The windows are given in the following table.",
    ]
    text += lines[:1] + [""] + lines[1:] + [""]
    rows = []
    for state, label in STATES:
        window = windows.get(state)
        span = f"{window[0] / 1000:.2f} to {window[1] / 1000:.2f}" if window else "not recorded"
        rows.append([label, span, f"{durations[state] / 1000:.2f}"])
    text += [table(["State", "Window in the bench run (us)", "Length (us)"], rows), ""]
    text.append(f"The SRAM power comes from the kit's SRAM Liberty at the same corner as the cells ({liberty}). "
                f"These are characterised views of the macros and give no figure of the array's internal "
                f"current distribution, so the IR map places each macro's current at its supply pins.")
    text.append("")
    text.append("Not run: power at the fast corner, dynamic (vectored) IR drop, current density and "
                "electromigration limits, and IR drop at the slow corner. The drop at 1.25 times full load is "
                "scaled, not analysed, and the drop at the full-load window's power is an estimate.")
    if workload is None:
        text.append("")
        text.append("The full-load window's times were not recorded with the activity.")
    wrapped = [line if line.startswith(("..", "=", " ")) or "  " in line or len(line) <= 110 else wrap(line)
               for line in text]
    return "\n".join(wrapped) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power and IR results page")
    parser.add_argument("--ratio", default=str(ROOT / "build/power_ratio"), help="tests/power_ratio.py work folder")
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff/firefinch"), help="signoff output folder")
    parser.add_argument("--limits", default=str(ROOT / "signoff/firefinch.limits.toml"))
    parser.add_argument("--output", default=str(ROOT / "doc/results_power.rst"))
    parser.add_argument("--run", required=True, help="name of the run that made the outputs, as in runs/")
    options = parser.parse_args()
    if not options.run:
        fail("--run names the run that made the outputs")

    limits_path = Path(options.limits)
    if not limits_path.exists():
        fail(f"missing {limits_path}")
    limits = tomllib.loads(limits_path.read_text())
    limits = {"ir_drop_pct": section(limits, "limits.ir_drop_pct", limits_path)}

    ratio, ratio_path = read_ratio(Path(options.ratio))
    signoff_folder = Path(options.signoff)
    _, signoff, drops, _ = read_signoff(signoff_folder)
    signoff["folder"] = signoff_folder
    rails = {"VDD": read_rail(signoff_folder, "VDD")}
    rails["VSS"] = read_rail(signoff_folder, "VSS", rails["VDD"]["supply"])

    # The pin table must give signoff's own worst drop back
    for rail in RAILS:
        worst = 1e3 * max(rails[rail]["drops"])[0]
        if abs(worst - rails[rail]["reported_mv"]) > 0.01 + 0.01 * rails[rail]["reported_mv"]:
            fail(f"{rail}: worst pin drop {worst:.3f} mV, the IR report gives {rails[rail]['reported_mv']:.3f} mV")

    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    pictures = {}
    for rail in RAILS:
        picture = output.with_name(f"{output.stem}_{rail}.png")
        width, _ = ir_map(rails[rail], picture)
        pictures[rail] = (picture.name, width)
    output.write_text(page(ratio, ratio_path, signoff, rails, limits, pictures, options.run))
    print(f"wrote {output} and {', '.join(name for name, _ in pictures.values())}")


if __name__ == "__main__":
    main()
