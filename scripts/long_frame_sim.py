#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
from stab_model import RASTER_4K  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
CLOCK_GATE_MODEL = ROOT / "tb" / "scan" / "sg13g2_slgcp_1.v"
BENCH_TOP = "stab4k_tb"
PERIOD_NS = 7.40

# Room for every warped line of the frame and the two before it
PIXEL_LINES = RASTER_4K.pic_lines_max + 64

CHECKED = re.compile(r"^(\d+) records checked, (\d+) output samples checked, (\d+) resets$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")
    return time.monotonic() - started


def sram_models(macros):
    """Each macro's model and the behavioural core that it instantiates."""
    files = []
    for macro in macros:
        model = SRAM_MODELS / f"{macro}.v"
        if not model.exists():
            raise CheckError(f"missing SRAM model {model}")
        files.append(model)
        for core in sorted(set(re.findall(r"^\s*(SRAM_\w+)\s*#", model.read_text(), flags=re.M))):
            defining = [path for path in sorted(SRAM_MODELS.glob("*core*.v"))
                        if re.search(rf"^\s*module\s+{core}\b", path.read_text(), flags=re.M)]
            if len(defining) != 1:
                raise CheckError(f"{len(defining)} kit files define {core}")
            files.append(defining[0])
    return list(dict.fromkeys(files))


def main():
    parser = argparse.ArgumentParser(description="One frame of the most picture lines through stab4k_top, "
                                                 "every output sample and record against the model")
    parser.add_argument("--design", default=str(ROOT / "designs" / "stab4k.json"))
    parser.add_argument("--sources", default=str(ROOT), help="folder that the design file's paths are relative to")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "long_frame"))
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs of the Verilator build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--case", help="folder of an existing long_frame case to run instead of writing one")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        verdict = long_frame(args)
    except CheckError as error:
        print(f"long_frame: {error}")
        verdict = False
    except Exception as error:
        print(f"long_frame: {type(error).__name__}: {error}")
        verdict = False
    print(f"LONG FRAME {'PASS' if verdict else 'FAIL'} ({time.monotonic() - started:.0f} s)")
    return 0 if verdict else 1


def long_frame(args):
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

    # Case from the model
    if args.case:
        folder = Path(args.case).resolve()
    else:
        folder = work / "case"
        case = make_cases.case_long_frame(RASTER_4K)
        records, encoder = make_cases.write_case(case, str(folder), PIXEL_LINES)
        print(make_cases.describe(case, records, encoder))
    for name in ("long_frame.hex", "long_frame_pixels.hex"):
        if not (folder / name).exists():
            raise CheckError(f"missing {folder / name}")
    expected_records, expected = expected_samples(folder / "long_frame.hex")

    # Build
    # The kit's SRAM models without timing checks, and the clock gate's latch as a plain model
    build = work / "obj"
    verilate = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-O2", "-MAKEFLAGS", "OPT_FAST=-O2",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
                "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", BENCH_TOP,
                f"-GPIXEL_LINES={PIXEL_LINES}", "--Mdir", str(build), "-o", "long_frame"]
    verilate += [f"-I{path}" for path in include]
    verilate += [f"-D{name}" for name in design.get("defines") or []]
    verilate += [str(path) for path in sram_models(design["macros"]) + [CLOCK_GATE_MODEL] + rtl + bench_files]
    build_seconds = run(verilate, work / "verilator.log", args.timeout)

    # Simulate
    simulate = [str(build / "long_frame"), "+verilator+quiet", "+test=long_frame", f"+cases={folder}/",
                f"+period_ns={PERIOD_NS:.2f}"]
    simulation_seconds = run(simulate, work / "simulation.log", args.timeout)
    # Verilator's own lines start with "- " and follow the bench's last line
    log = [line.rstrip() for line in open(work / "simulation.log") if not line.startswith("- ")]
    print(f"verilator build {build_seconds:.0f} s, simulation {simulation_seconds:.0f} s")

    # Verdict
    errors = [line for line in log if line.startswith("ERROR")]
    for line in errors[:10]:
        print(line)
    counts = [CHECKED.match(line) for line in log if CHECKED.match(line)]
    for line in log:
        if line.startswith("FIGURE") or CHECKED.match(line):
            print(line)
    if errors or any(line.startswith("BENCH FAIL") for line in log):
        return False
    if not log or log[-1] != "BENCH PASS" or len(counts) != 1:
        raise CheckError(f"the simulation gave no verdict (log {work / 'simulation.log'})")
    records, samples = int(counts[0].group(1)), int(counts[0].group(2))
    if samples != expected:
        raise CheckError(f"{samples} output samples checked, the case has {expected}")
    if records != expected_records:
        raise CheckError(f"{records} records checked, the case has {expected_records}")
    return True


def expected_samples(program):
    """Records and output samples that the bench must judge, read from the case's program."""
    if not program.exists():
        raise CheckError(f"missing {program}")
    words = [int(line, 16) for line in open(program) if not line.startswith("//")]
    position = 2 + 6 * words[1]
    records = sum(1 for index in range(words[position]) if not (words[position + 5 * index + 5] >> 23) & 1)
    position += 1 + 5 * words[position] + 1
    lines = 0
    while words[position] >> 28 != make_cases.OP_END:
        operation = words[position] >> 28
        if operation in (make_cases.OP_LINE, make_cases.OP_IDLE):
            if operation == make_cases.OP_LINE and (words[position] >> 25) & 3 in (1, 2):
                lines += 1
            position += 2 + (words[position + 1] & 0xFFFF)
        else:
            position += 1
    return records, lines * RASTER_4K.samples


if __name__ == "__main__":
    sys.exit(main())
