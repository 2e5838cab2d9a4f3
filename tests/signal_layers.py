#!/usr/bin/env python3
# ============================================================================
# signal_layers.py : signal wiring stays on Metal5 and below
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOP_VIA = re.compile(r"\bTopVia\w*")
WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (\w+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="No signal or clock wire above Metal5 in a routed DEF")
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build/flow/firefinch.def"))
    options = parser.parse_args()

    path = Path(options.def_file)
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text()
    match = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        fail(f"{path} has no NETS section")
    declared = int(match.group(1))

    nets = re.findall(r"^\s*- (\S+)(.*?);\s*$", match.group(2), re.M | re.S)
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and holds {len(nets)}")

    routed = 0
    wrong = []
    for name, body in nets:
        layers = set(WIRE.findall(body))
        if layers:
            routed += 1
        above = sorted((layers - ALLOWED) | set(TOP_VIA.findall(body)))
        if above:
            wrong.append(f"{name} on {', '.join(above)}")
    if routed == 0:
        fail(f"{path} has no routed signal net")
    if wrong:
        fail(f"{len(wrong)} signal nets above Metal5, for example {wrong[0]}")
    print(f"PASS {routed} routed signal nets of {declared}, all on Metal1 to Metal5")


if __name__ == "__main__":
    main()
