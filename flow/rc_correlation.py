#!/usr/bin/env python3
"""Wire resistance and capacitance per routing layer, read off a routed chip.

Usage: flow/rc_correlation.py DEF SPEF [--min-length UM] [--share FRACTION]

Reads the routed signal wires of DEF (the length of each net on each layer)
and the nominal extraction of the same database in SPEF (each net's total
capacitance and the sum of its resistors), and prints, for each routing
layer, the resistance and capacitance per micron of the nets that are at
least --min-length long and run at least --share of their length on that
layer.  Those are the figures that flow/config.tcl's layer_rc table takes for
the estimates at global route.  A least-squares fit over all nets of 300 um
and more is printed beside them as a cross-check.

The script fails when either file has no nets, when a SPEF net has no
total capacitance, or when a layer has no net to judge it by.
"""

import argparse
import re
import sys

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_lengths(path):
    """Length in um of each net's routed wires, by layer."""
    lengths = {}
    dbu = None
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                lengths[net] = {}
            elif net is not None and ("ROUTED" in words or "NEW" in words):
                key = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                layer = words[key + 1]
                last = None
                for x, y in POINT.findall(line):
                    if last is None:
                        last = (int(x), int(y))
                        continue
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    lengths[net][layer] = lengths[net].get(layer, 0.0) + step
                    last = point
            if line.rstrip().endswith(";"):
                net = None
    if dbu is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    if not lengths:
        sys.exit(f"{path}: no nets")
    return {net: {layer: value / dbu for layer, value in parts.items()}
            for net, parts in lengths.items()}


def spef_nets(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    c_unit = r_unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_unit = line.split()[1:]
            elif line.startswith("*R_UNIT"):
                r_unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"{path}: no total capacitance in '{line.strip()}'")
                net = names.get(words[1], words[1]).replace("\\", "")
                capacitance[net] = float(words[2])
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
                if match and net is None:
                    names["*" + match.group(1)] = match.group(2)
                elif line.startswith(("*CAP", "*CONN", "*END")):
                    section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance[net] += float(words[3])
    if c_unit != ["1", "PF"] or r_unit != ["1", "OHM"]:
        sys.exit(f"{path}: units {c_unit} and {r_unit}, expected 1 PF and 1 OHM")
    if not capacitance:
        sys.exit(f"{path}: no nets")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--share", type=float, default=0.9)
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    capacitance, resistance = spef_nets(args.spef_file)
    rows = []
    for net, parts in lengths.items():
        if net in capacitance:
            rows.append((net, [parts.get(layer, 0.0) for layer in LAYERS]))
    print(f"{len(rows)} routed nets with an extraction")

    failed = False
    print(f"{'Layer':8} {'Nets':>6} {'R (ohm/um)':>11} {'C (fF/um)':>10}")
    for index, layer in enumerate(LAYERS):
        picked = [(net, parts) for net, parts in rows
                  if sum(parts) >= args.min_length and parts[index] >= args.share * sum(parts)]
        if not picked:
            print(f"{layer:8} no net of {args.min_length:g} um with {args.share:.0%} on it")
            failed = True
            continue
        length = sum(sum(parts) for _, parts in picked)
        ohm = sum(resistance[net] for net, _ in picked) / length
        femto = 1000.0 * sum(capacitance[net] for net, _ in picked) / length
        print(f"{layer:8} {len(picked):6d} {ohm:11.3f} {femto:10.4f}")

    try:
        import numpy
    except ImportError:
        print("cross-check: numpy missing, least-squares fit not made")
        return 1 if failed else 0
    long_rows = [(net, parts) for net, parts in rows if sum(parts) >= 300.0]
    if len(long_rows) >= len(LAYERS):
        matrix = numpy.array([parts for _, parts in long_rows])
        fit_c = numpy.linalg.lstsq(matrix, numpy.array([capacitance[n] for n, _ in long_rows]), rcond=None)[0]
        fit_r = numpy.linalg.lstsq(matrix, numpy.array([resistance[n] for n, _ in long_rows]), rcond=None)[0]
        print(f"cross-check, least squares over {len(long_rows)} nets of 300 um and more:")
        for layer, ohm, cap in zip(LAYERS, fit_r, fit_c):
            print(f"{layer:8} {'':6} {ohm:11.3f} {1000.0 * cap:10.4f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
