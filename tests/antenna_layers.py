#!/usr/bin/env python3
# ============================================================================
# antenna_layers.py : antenna ratios with diodes joined layer by layer
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The kit's deck counts a diode for every layer once any layer joins it to
# the gate.  A gate whose driver is reached only over a higher metal, such
# as an SRAM input with the macro's own metal on it, is then judged against
# the ratio with a diode from Metal1 up.  These three edits count a diode on
# a layer only where the wires up to that layer join it, and otherwise hold
# the layer's ratio to the limit without a diode.
EDITS = [
    (r"\{ var => eval\(layer\.to_s\) \}",
     '{ "d" => diode, var => eval(layer.to_s) }'),
    (r"area\(#\{var\}\) / area\)",
     "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)",
     "put('has_diode', 0)"),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = .*$", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layered_deck(kit_deck, output):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail(f"{kit_deck} matched '{pattern}' {count} times, not once")
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        fail(f"{kit_deck} sets script_dir {count} times, not once")
    output.write_text(text)


def read_report(report):
    text = report.read_text()
    if "<report-database>" not in text:
        fail(f"{report} is no report database")
    items = []
    for body in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", body)
        polygon = re.search(r"polygon: \(([-\d.]+),([-\d.]+)", body)
        sums = [float(value) for value in re.findall(r"\[#sum_\w+\] float: ([-\d.e]+)", body)]
        if category is None or polygon is None:
            fail(f"{report} holds an item without a category or a place")
        items.append((max(sums) if sums else 0.0, category.group(1),
                      float(polygon.group(1)), float(polygon.group(2))))
    return items


def main():
    parser = argparse.ArgumentParser(description="The kit's antenna deck with diodes joined layer by layer")
    parser.add_argument("gds", nargs="?", default=str(ROOT / "build/flow/firefinch.gds"))
    parser.add_argument("--top", default="firefinch")
    parser.add_argument("--out", default=str(ROOT / "build/antenna_layers"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=7200)
    options = parser.parse_args()

    gds = Path(options.gds).resolve()
    if not gds.exists():
        fail(f"missing {gds}")
    kit_deck = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.exists():
        fail(f"missing {kit_deck}")
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_layers.drc"
    report = out / "antenna_layers.lyrdb"
    report.unlink(missing_ok=True)
    layered_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={options.top}",
               "-rd", f"report={report}", "-rd", f"threads={options.threads}"]
    try:
        with open(out / "klayout.log", "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {options.timeout} s")
    if run.returncode != 0:
        fail(f"klayout stopped with status {run.returncode} (see {out / 'klayout.log'})")
    if not report.exists():
        fail(f"the deck wrote no report {report}")

    items = read_report(report)
    if items:
        worst = max(items)
        places = len({(x, y) for _, _, x, y in items})
        fail(f"{len(items)} antenna items at {places} gate shapes, worst ratio {worst[0]:.1f} "
             f"({worst[1]}) at {worst[2]:.2f} {worst[3]:.2f} um")
    print(f"PASS no antenna item in {gds.name} with diodes joined layer by layer")


if __name__ == "__main__":
    main()
