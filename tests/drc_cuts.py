#!/usr/bin/env python3
# ============================================================================
# drc_cuts.py : the kit's full DRC decks on cuts of a GDS
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FILLER = 22
# Layers that the extra rules' filler checks read besides the fillers
FILL_NEIGHBOURS = [(26, 0), (46, 21)]
# The kit's bond pad against its I/O cell breaks the recommended exit length
# Pad.fR, as signoff notes too.  Those markers are printed and not counted.
NOTED_RULE = re.compile(r"^Pad\.fR_")
PAD_CELL = re.compile(r"^(sg13g2_IOPad|bondpad)")
NUMBER_PAIR = re.compile(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_runner():
    runner = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.exists():
        fail(f"missing {runner}")
    return runner


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
def on_grid(value):
    return round(value / 0.005) * 0.005


def parse_window(text):
    values = [on_grid(float(value)) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        fail(f"window '{text}' is not left,bottom,right,top in um")
    return values


def grid_windows(die, columns, rows, size):
    left, bottom, right, top = die
    windows = []
    for row in range(rows):
        for column in range(columns):
            x = left + (column + 0.5) * (right - left) / columns
            y = bottom + (row + 0.5) * (top - bottom) / rows
            windows.append([on_grid(x - size / 2), on_grid(y - size / 2),
                            on_grid(x + size / 2), on_grid(y + size / 2)])
    return windows


def write_area_cuts(layout, top, windows, margin, out):
    import pya
    dbu = layout.dbu
    cuts = []
    for number, window in enumerate(windows):
        name = f"cut_{number:02d}"
        outer = pya.DBox(window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin)
        index = layout.clip(top.cell_index(), outer.to_itype(dbu))
        layout.rename_cell(index, name)
        options = pya.SaveLayoutOptions()
        options.select_cell(index)
        options.write_context_info = False
        path = out / f"{name}.gds"
        layout.write(str(path), options)
        cuts.append({"name": name, "gds": path, "judged": window})
    return cuts


def write_fill_cut(layout, top, out):
    import pya
    fill_layout = pya.Layout()
    fill_layout.dbu = layout.dbu
    fill_top = fill_layout.create_cell("fill_layers")
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER and (info.layer, info.datatype) not in FILL_NEIGHBOURS:
            continue
        region = pya.Region(top.begin_shapes_rec(index))
        fill_top.shapes(fill_layout.layer(info.layer, info.datatype)).insert(region)
        shapes += region.count()
    if shapes == 0:
        fail("the GDS holds no filler shape (datatype 22)")
    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    path = out / "fill_layers.gds"
    fill_layout.write(str(path), options)
    print(f"CUT fill_layers: {shapes} shapes on the filler layers, TRANS and PWell:block, whole die")
    return {"name": "fill_layers", "gds": path, "judged": None}


# The seal ring's rules judge the whole ring (Seal.n wants its Passiv ring
# unbroken), so the ring's own cell is cut whole, with nothing else in it.
def write_seal_cut(layout, top, out):
    import pya
    edge_seal = layout.find_layer(39, 0)
    rings = [index for index in top.each_child_cell()
             if edge_seal is not None and not layout.cell(index).bbox(edge_seal).empty()]
    if len(rings) != 1:
        fail(f"{len(rings)} seal ring cells below {top.name}, not one")
    ring = layout.cell(rings[0])
    index = layout.add_cell("seal_ring")
    layout.cell(index).insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))
    options = pya.SaveLayoutOptions()
    options.select_cell(index)
    options.write_context_info = False
    path = out / "seal_ring.gds"
    layout.write(str(path), options)
    print(f"CUT seal_ring: cell {ring.name}, whole")
    return {"name": "seal_ring", "gds": path, "judged": None}


# ----------------------------------------------------------------------------
# Decks and their reports
# ----------------------------------------------------------------------------
def run_decks(cut, runner, threads, timeout):
    run_dir = cut["gds"].parent / cut["name"]
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(runner), f"--path={cut['gds']}", f"--topcell={cut['name']}",
               f"--run_dir={run_dir}", "--mp=1", "--no_density", f"--density_thr={threads}"]
    start = time.time()
    try:
        with open(run_dir / "run_drc.log", "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return cut, f"the decks ran past {timeout} s", None
    seconds = time.time() - start
    text = (run_dir / "run_drc.log").read_text(errors="replace")
    if "Traceback" in text or "exception" in text or run.returncode not in (0, 1):
        return cut, f"run_drc.py stopped with status {run.returncode} (see {run_dir / 'run_drc.log'})", None
    # run_drc.py returns 1 when it finds markers, so each deck's own log must
    # show that the deck ran to its end.
    for deck in ("main", "sg13g2_maximal"):
        deck_log = run_dir / f"{cut['name']}_{cut['name']}_{deck}.log"
        if not deck_log.exists():
            return cut, f"no log of the {deck} deck in {run_dir}", None
        if "completed in" not in deck_log.read_text(errors="replace"):
            return cut, f"the {deck} deck did not run to its end (see {deck_log})", None
    reports = list(run_dir.glob("*_full.lyrdb"))
    if len(reports) != 1:
        return cut, f"{len(reports)} merged reports in {run_dir}, not one (status {run.returncode})", None
    return cut, None, (reports[0], seconds, run.returncode)


def read_report(report):
    text = report.read_text(errors="replace")
    if "<report-database>" not in text:
        fail(f"{report} is no report database")
    items = []
    for body in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", body)
        values = re.findall(r"<value>(.*?)</value>", body, re.S)
        points = [(float(x), float(y)) for value in values for x, y in NUMBER_PAIR.findall(value)]
        if category is None or not points:
            fail(f"{report} holds an item without a rule or a place")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        items.append((category.group(1), (min(xs), min(ys), max(xs), max(ys))))
    return items


def pad_boxes(layout, top):
    boxes = []
    for instance in top.each_inst():
        if PAD_CELL.match(instance.cell.name):
            bbox = instance.dbbox()
            boxes.append((bbox.left, bbox.bottom, bbox.right, bbox.top))
    return boxes


def inside_any(box, boxes):
    return any(box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]
               for other in boxes)


def touches(box, window):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="The kit's main and extra DRC rules on cuts of a GDS")
    parser.add_argument("gds", nargs="?", default=str(ROOT / "build/flow/firefinch.gds"))
    parser.add_argument("--top", default="firefinch")
    parser.add_argument("--out", default=str(ROOT / "build/drc_cuts"))
    parser.add_argument("--window", action="append", default=[], help="left,bottom,right,top in um")
    parser.add_argument("--grid", default="0x0", help="COLUMNSxROWS windows spread over the die")
    parser.add_argument("--size", type=float, default=100.0, help="edge of a grid window in um")
    parser.add_argument("--margin", type=float, default=20.0, help="cut kept round each judged window in um")
    parser.add_argument("--fill", action="store_true", help="also the filler layers of the whole die")
    parser.add_argument("--seal", action="store_true", help="also the seal ring's cell, whole")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="KLayout threads of each deck run")
    parser.add_argument("--timeout", type=int, default=5400)
    options = parser.parse_args()

    try:
        import pya
    except ImportError:
        fail("the klayout Python module is not installed")
    runner = kit_runner()
    gds = Path(options.gds).resolve()
    if not gds.exists():
        fail(f"missing {gds}")
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    layout = pya.Layout()
    layout.read(str(gds))
    if not layout.has_cell(options.top):
        fail(f"{gds} has no cell {options.top}")
    top = layout.cell(options.top)
    pads = pad_boxes(layout, top)
    die = [value * layout.dbu for value in (top.bbox().left, top.bbox().bottom,
                                           top.bbox().right, top.bbox().top)]

    columns, rows = (int(value) for value in options.grid.lower().split("x"))
    windows = [parse_window(text) for text in options.window] + grid_windows(die, columns, rows, options.size)
    if not windows and not options.fill and not options.seal:
        fail("no cut asked for")
    cuts = write_area_cuts(layout, top, windows, options.margin, out)
    if options.fill:
        cuts.append(write_fill_cut(layout, top, out))
    if options.seal:
        cuts.append(write_seal_cut(layout, top, out))
    del layout

    judged_area = sum((w[2] - w[0]) * (w[3] - w[1]) for w in windows)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"CUTS {len(windows)} windows with {options.margin} um margins, {judged_area / die_area:.2%} of the die judged"
          + (", the filler layers of the whole die" if options.fill else "")
          + (", the seal ring whole" if options.seal else ""))

    faults = []
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for cut, error, result in pool.map(lambda cut: run_decks(cut, runner, options.threads, options.timeout), cuts):
            if error:
                errors.append(f"{cut['name']}: {error}")
                print(f"ERROR {cut['name']}: {error}")
                continue
            report, seconds, status = result
            counted = {}
            noted = 0
            margin_only = 0
            items = read_report(report)
            if (status == 1) != bool(items):
                errors.append(f"{cut['name']}: run_drc.py status {status} with {len(items)} markers")
                continue
            for rule, box in items:
                if cut["judged"] is not None and NOTED_RULE.match(rule) and inside_any(box, pads):
                    noted += 1
                elif cut["judged"] is None or touches(box, cut["judged"]):
                    counted.setdefault(rule, []).append(box)
                else:
                    margin_only += 1
            place = "whole die" if cut["judged"] is None else \
                "window " + ",".join(f"{value:.1f}" for value in cut["judged"])
            summary = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(counted.items())) or "no marker"
            print(f"CUT {cut['name']} ({place}, {seconds:.0f} s): {summary}; "
                  f"{margin_only} markers in the margin alone, not judged"
                  + (f"; {noted} Pad.fR markers at the kit's pad cells, noted and not counted" if noted else ""))
            for rule, boxes in sorted(counted.items()):
                first = boxes[0]
                faults.append(f"{rule} {len(boxes)} in {cut['name']}, first at "
                              f"({(first[0] + first[2]) / 2:.3f}, {(first[1] + first[3]) / 2:.3f}) um")

    if errors:
        fail(f"{len(errors)} cuts could not be judged: {errors[0]}")
    if faults:
        for fault in faults:
            print(f"MARKER {fault}")
        fail(f"{len(faults)} rule findings in {len(cuts)} cuts, first {faults[0]}")
    print(f"PASS no marker of the kit's main or extra rules in {len(cuts)} cuts of {gds.name}")


if __name__ == "__main__":
    main()
