#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import make_cases  # noqa: E402
from long_frame_sim import CLOCK_GATE_MODEL, CheckError, run, sram_models  # noqa: E402
from stab_model import RASTER_2K  # noqa: E402

BENCH_TOP = "stab_tb"
PERIOD_NS = 7.40
INSTANCE = "stab_top dut ("

# Back-to-back frames whose next px_in_sof falls in the scoring at every lane count: one picture line after a band
# of 16 and of 128 lines
CASES = [("back_to_back", 4, 1, 6), ("back_to_back_long_band", 7, 1, 3)]

CHECKED = re.compile(r"^(\d+) records checked, (\d+) resets$")


def main():
    parser = argparse.ArgumentParser(description="Back-to-back frames through stab_top at other lane counts than "
                                                 "the bench's, every output sample and record against the model")
    parser.add_argument("--lanes", type=int, nargs="+", default=[6])
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--sources", default=str(ROOT), help="folder that the design file's paths are relative to")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "lanes"))
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs of the Verilator build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.monotonic()
    failed = []
    try:
        failed = lanes(args)
    except CheckError as error:
        print(f"lanes_sim: {error}")
        failed = ["all"]
    except Exception as error:
        print(f"lanes_sim: {type(error).__name__}: {error}")
        failed = ["all"]
    verdict = "PASS" if not failed else "FAIL (" + ", ".join(failed) + ")"
    print(f"LANES SIM {verdict} ({time.monotonic() - started:.0f} s)")
    return 0 if not failed else 1


def lanes(args):
    design = json.load(open(args.design))
    sources = Path(args.sources).resolve()
    bench = design["bench"]
    if bench["top"] != BENCH_TOP:
        raise CheckError(f"the design's bench is {bench['top']}, not {BENCH_TOP}")
    rtl = [sources / name for name in design["files"]]
    include = [sources / name for name in design.get("inc") or []]
    bench_files = [ROOT / name for name in bench["files"]]
    for path in rtl + include + bench_files + [CLOCK_GATE_MODEL]:
        if not path.exists():
            raise CheckError(f"missing {path}")
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Cases from the model, which holds every record and sample whatever the lane count. The bench reads them from
    # tests/cases/ under the folder that it runs in.
    folder = work / "tests" / "cases"
    expected = {}
    for name, band_log, pic_lines, frames in CASES:
        case = make_cases.back_to_back(RASTER_2K, name, band_log, pic_lines, frames)
        records, encoder = make_cases.write_case(case, str(folder))
        print(make_cases.describe(case, records, encoder))
        expected[name] = len(records)

    failed = []
    for lane_count in args.lanes:
        for line in simulate(args, design, bench, rtl, include, bench_files, work, folder, lane_count, expected):
            failed.append(line)
    return failed


def simulate(args, design, bench, rtl, include, bench_files, work, folder, lane_count, expected):
    """Builds the bench around stab_top at lane_count lanes and plays every case; returns the runs that failed."""
    # The bench's own copy sets the lanes on its one instance, since sign-off's bench may not override a parameter
    build = work / f"lanes_{lane_count}"
    build.mkdir()
    copies = []
    for path in bench_files:
        text = path.read_text()
        if path.name == f"{BENCH_TOP}.sv":
            if text.count(INSTANCE) != 1:
                raise CheckError(f"{path} has {text.count(INSTANCE)} places '{INSTANCE}', expected one")
            text = text.replace(INSTANCE, f"stab_top #(.LANES({lane_count})) dut (")
        copy = build / path.name
        copy.write_text(text)
        copies.append(copy)
    verilate = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-O2", "-MAKEFLAGS", "OPT_FAST=-O2",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
                "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", BENCH_TOP,
                "--Mdir", str(build / "obj"), "-o", "bench"]
    verilate += [f"-I{path}" for path in include]
    verilate += [f"-D{name}" for name in design.get("defines") or []]
    verilate += [str(path) for path in sram_models(design["macros"]) + [CLOCK_GATE_MODEL] + rtl + copies]
    build_seconds = run(verilate, build / "verilator.log", args.timeout)
    print(f"LANES {lane_count}: verilator build {build_seconds:.0f} s")

    failed = []
    for name, records in expected.items():
        log_path = build / f"{name}.log"
        command = [str(build / "obj" / "bench"), "+verilator+quiet", f"+test={name}", f"+period_ns={PERIOD_NS:.2f}"]
        try:
            seconds = run(command, log_path, args.timeout, cwd=work)
        except CheckError as error:
            print(f"LANES {lane_count} {name}: {error}")
            failed.append(f"{name} at {lane_count} lanes")
            continue

        # Verilator's own lines start with "- " and follow the bench's last line
        log = [line.rstrip() for line in open(log_path) if not line.startswith("- ")]
        errors = [line for line in log if line.startswith("ERROR")]
        counts = [CHECKED.match(line) for line in log if CHECKED.match(line)]
        latency = [line for line in log if line.startswith("FIGURE vector_latency_cycles")]
        passed = not errors and bool(log) and log[-1] == "BENCH PASS" and len(counts) == 1
        if passed and int(counts[0].group(1)) != records:
            errors.append(f"{counts[0].group(1)} records checked, the case has {records}")
            passed = False
        print(f"LANES {lane_count} {name}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s"
              + (f", {latency[0][len('FIGURE '):]}" if latency else ""))
        for line in errors[:10]:
            print(f"  {line}")
        if not passed and not errors:
            print(f"  no verdict (log {log_path})")
        if not passed:
            failed.append(f"{name} at {lane_count} lanes")
    return failed


if __name__ == "__main__":
    sys.exit(main())
