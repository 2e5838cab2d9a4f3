#!/usr/bin/env python3
# ============================================================================
# mutants.py : listed RTL mutants against the testbench runs
# ============================================================================

import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
PREFIX = "Vbench"
VERILATE_TIMEOUT = 900
MAKE_TIMEOUT = 1800


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
CELLS = """\
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input wire c2p, output wire pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input wire c2p, output wire pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_mux2_2 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# ----------------------------------------------------------------------------
# Mutant list
# ----------------------------------------------------------------------------
def read_mutants(path, rtl_files):
    entries = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            current = None
            continue
        key, _, value = line.partition(" ")
        value = value.strip().replace("\\n", "\n")
        if key == "mutant":
            current = {"name": value, "line": number}
            entries.append(current)
        elif key in ("file", "from", "to") and current is not None and key not in current:
            current[key] = value
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")

    names = set()
    for entry in entries:
        where = f"{path}:{entry['line']}"
        missing = [key for key in ("file", "from", "to") if key not in entry]
        if missing:
            raise CheckError(f"{where}: mutant {entry['name']} has no {', '.join(missing)}")
        if not re.fullmatch(r"\w+", entry["name"]) or entry["name"] in names:
            raise CheckError(f"{where}: mutant name '{entry['name']}' is not a new word")
        names.add(entry["name"])
        if entry["file"] not in rtl_files:
            raise CheckError(f"{where}: {entry['file']} is not an RTL file of design.json")
        if entry["from"] == entry["to"] or not entry["from"]:
            raise CheckError(f"{where}: mutant {entry['name']} changes nothing")
        found = (ROOT / entry["file"]).read_text().count(entry["from"])
        if found != 1:
            raise CheckError(f"{where}: the text of {entry['name']} occurs {found} times in {entry['file']}")
    if not entries:
        raise CheckError(f"{path} holds no mutant")
    return entries


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def tool(command, log, cwd, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")


def verilator_command(design, model_dir):
    bench = design["bench"]
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--output-groups", "0", "--timescale", bench.get("timescale") or "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", bench["top"], "--prefix", PREFIX, "--Mdir", model_dir, "-o", "bench"]
    for source in (design.get("defines"), bench.get("defines")):
        items = source.items() if isinstance(source, dict) else [(item, None) for item in source or []]
        for name, value in items:
            command.append(f"-D{name}" if value is None else f"-D{name}={value}")
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"-I{folder}")
    command.append("../cells.sv")
    command += [str(SRAM_MODELS / name) for name in SRAM_CORES]
    command += [str(SRAM_MODELS / f"{macro}.v") for macro in design["macros"]]
    return command + design["files"] + bench["files"]


# Every build runs Verilator from a folder of its own with the same relative
# paths, so a mutant's C++ differs from the unmutated model's only where the
# mutant acts.  Files that came out the same keep the unmutated build's dates
# and objects, and make compiles only the rest.
def build(folder, design, mutant, reference, make_jobs):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name in ["rtl", "tb"] + (design["bench"].get("data") or []):
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, folder / name)
        else:
            (folder / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, folder / name)

    if mutant is not None:
        path = folder / mutant["file"]
        path.write_text(path.read_text().replace(mutant["from"], mutant["to"], 1))

    model = folder / "obj"
    unchanged = None
    if reference is None:
        tool(verilator_command(design, "obj"), folder / "verilator.log", folder, VERILATE_TIMEOUT)
    else:
        tool(verilator_command(design, "fresh"), folder / "verilator.log", folder, VERILATE_TIMEOUT)
        shutil.copytree(reference / "obj", model, symlinks=True)
        fresh = folder / "fresh"
        generated = {path.name for path in fresh.iterdir()}
        unchanged = True
        for path in fresh.iterdir():
            kept = model / path.name
            if kept.exists() and filecmp.cmp(path, kept, shallow=False):
                continue
            if not path.name.endswith(("__ver.d", "__verFiles.dat")):
                unchanged = False
            shutil.copyfile(path, kept)
            os.utime(kept)
        for path in model.glob(f"{PREFIX}*"):
            if path.suffix in (".cpp", ".h", ".mk") and path.name not in generated:
                path.unlink()
        shutil.rmtree(fresh)
    for path in model.glob("*__ver.d"):
        path.unlink()

    tool(["make", "-C", "obj", "-f", f"{PREFIX}.mk", "-j", str(make_jobs), "OBJCACHE="],
         folder / "make.log", folder, MAKE_TIMEOUT)
    if not (model / "bench").exists():
        raise CheckError(f"make left no bench in {model}")
    return unchanged


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


# Verilator's own closing lines start with "- ".  A run passes when the
# bench's last line is BENCH PASS and nothing failed before it.
def run_bench(folder, plusargs, period, timeout):
    name = run_name(plusargs)
    logs = folder / "runs"
    logs.mkdir(exist_ok=True)
    log = logs / f"{name.replace('=', '_').replace(',', '_')}.log"
    command = [str(folder / "obj/bench")] + plusargs.split() + [f"+period_ns={period}"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, f"timed out after {timeout} s"
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    lines = [line for line in lines if line and not line.startswith("- ")]
    first_error = next((line for line in lines if line.startswith(("ERROR", "%Error"))), "")
    if result.returncode != 0:
        return name, f"exit {result.returncode} {first_error}".strip()
    if "BENCH FAIL" in lines or any(line.startswith("%Error") for line in lines):
        return name, f"BENCH FAIL {first_error}".strip()
    if not lines or lines[-1] != "BENCH PASS":
        return name, "no final BENCH PASS line"
    return name, None


# Runs go in the bench's order, a few at a time, and none is started once
# one has failed.
def run_all(folder, runs, period, timeout, jobs, stop_at_failure):
    results = {}
    waiting = list(runs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        running = set()
        while waiting or running:
            if stop_at_failure and any(results.values()):
                waiting = []
            while waiting and len(running) < jobs:
                running.add(pool.submit(run_bench, folder, waiting.pop(0), period, timeout))
            if not running:
                break
            done, running = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                name, failure = future.result()
                results[name] = failure
    return [(run_name(plusargs), results[run_name(plusargs)]) for plusargs in runs if run_name(plusargs) in results]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def check(options):
    started = time.monotonic()
    design = json.loads((ROOT / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    mutants = read_mutants(Path(options.list).absolute(), set(design["files"]))

    for name in ("verilator", "make"):
        if shutil.which(name) is None:
            raise CheckError(f"missing tool {name}")
    for name in SRAM_CORES + [f"{macro}.v" for macro in design["macros"]]:
        if not (SRAM_MODELS / name).exists():
            raise CheckError(f"missing model {SRAM_MODELS / name}")

    work = Path(options.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.sv").write_text(CELLS)

    # unmutated RTL
    base = work / "base"
    build(base, design, None, None, options.jobs)
    built = time.monotonic()
    results = run_all(base, runs, period, options.run_timeout, options.jobs, False)
    failed = [f"{name} ({failure})" for name, failure in results if failure]
    if failed:
        raise CheckError(f"the unmutated RTL fails {', '.join(failed)} (logs in {base / 'runs'})")
    print(f"BASE      {len(results)} of {len(runs)} runs pass on the unmutated RTL "
          f"(build {built - started:.0f} s, runs {time.monotonic() - built:.0f} s)", flush=True)

    # mutants, a few builds at a time
    make_jobs = min(options.build_jobs, options.jobs)
    workers = max(1, options.jobs // make_jobs)
    stop = threading.Event()

    def judge(mutant):
        if stop.is_set():
            raise CheckError("stopped after a failure of the check")
        folder = work / mutant["name"]
        try:
            unchanged = build(folder, design, mutant, base, make_jobs)
            results = run_all(folder, runs, period, options.run_timeout, make_jobs, True)
        except CheckError:
            stop.set()
            raise
        if not options.keep:
            shutil.rmtree(folder / "obj", ignore_errors=True)
        return unchanged, results

    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(judge, mutant) for mutant in mutants]
        for mutant, future in zip(mutants, futures):
            try:
                unchanged, results = future.result()
            except CheckError:
                pool.shutdown(cancel_futures=True)
                raise
            killers = [(name, failure) for name, failure in results if failure]
            if killers:
                name, failure = killers[0]
                print(f"KILLED    {mutant['name']:<40} {name:<14} {failure[:100]}", flush=True)
            else:
                note = "same C++ model as the unmutated RTL" if unchanged else f"{len(results)} runs pass"
                print(f"SURVIVED  {mutant['name']:<40} {'-':<14} {note}", flush=True)
                survivors.append(mutant["name"])

    print(f"TIME      {time.monotonic() - started:.0f} s for {len(mutants)} mutants on {options.jobs} threads")
    if survivors:
        print(f"FAIL {len(survivors)} of {len(mutants)} mutants survived: {', '.join(survivors)}")
        return 1
    print(f"PASS {len(mutants)} of {len(mutants)} mutants killed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Listed RTL mutants, each of which some bench run must catch")
    parser.add_argument("--list", default=str(ROOT / "tests/cases/mutants.txt"), help="mutant list")
    parser.add_argument("--work", default=str(ROOT / "build/mutants"), help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="threads in total")
    parser.add_argument("--build-jobs", type=int, default=2, help="threads of one mutant's build and runs")
    parser.add_argument("--run-timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--keep", action="store_true", help="keep each mutant's model")
    options = parser.parse_args()
    if options.jobs < 1 or options.build_jobs < 1:
        parser.error("--jobs and --build-jobs must be at least 1")
    try:
        sys.exit(check(options))
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
