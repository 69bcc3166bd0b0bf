import argparse
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import flow_settings

ROOT = Path(__file__).resolve().parent.parent

# TARGETS, the specification's stage margins
GLOBAL_ROUTE_WINDOW_NS = 0.25
GLOBAL_ROUTE_LOG = "5_1_grt.log"
MODE = "func"

SETUP_KINDS = ("setup", "output_setup", "recovery")
HOLD_KINDS = ("hold", "output_hold", "removal")


class CannotRun(Exception):
    pass


# STAGE LOGS
def read_stages(logs):
    """[(log, stage, {figure: value})] in flow order, from the report_stage blocks of each stage log."""
    stages = []
    for log in sorted(logs.glob("[0-9]_*.log")):
        current = None
        for line in log.read_text(errors="replace").splitlines():
            if match := re.fullmatch(r"STAGE (\S+)", line.strip()):
                current = {}
                stages.append((log.name, match[1], current))
            elif current is not None and (match := re.fullmatch(r"(worst slack|tns) (max|min) (\S+)", line.strip())):
                current[f"{match[1].replace(' ', '_')}_{match[2]}"] = float(match[3])
    return stages


read_settings = flow_settings.read_settings


def margin(settings, name):
    if name not in settings:
        raise CannotRun(f"the flow settings have no {name}")
    return float(settings[name])


# ENDPOINT SLACKS
def read_endpoint_slacks(path):
    """{endpoint: (setup slack, hold slack)} in ns; an endpoint that is not timed on a side reads infinite there."""
    slacks = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            slacks[row["endpoint"]] = tuple(number(row[key]) for key in ("setup_slack_ns", "hold_slack_ns"))
    if not slacks:
        raise CannotRun(f"{path} lists no endpoints")
    return slacks


def number(text):
    value = float(text)
    return math.inf if abs(value) >= 1e29 else value


def read_paths(path):
    """{endpoint pin: worst slack} of the paths in a report_checks report."""
    ends = {}
    pin = endpoint = None
    for line in path.read_text().splitlines():
        if match := re.search(r"\s[\^v]\s+(\S+)(?:\s+\([^)]*\))?\s*$", line):
            pin = match[1]
        elif "data arrival time" in line and endpoint is None:
            endpoint = pin
        elif match := re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line):
            if endpoint is None:
                raise CannotRun(f"cannot read the endpoint of a path in {path}")
            ends[endpoint] = min(float(match[1]), ends.get(endpoint, math.inf))
            endpoint = None
        elif line.startswith("Startpoint:"):
            endpoint = pin = None
    return ends


def dump_signoff_endpoints(signoff, corners, sdc, platform, sram_dir, macros):
    """Every endpoint's worst slack over the corners, timed on sign-off's own layout and parasitics."""
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on the PATH")
    signoff = signoff.resolve()
    out = signoff.parent / f"{signoff.name}_endpoints"
    out.mkdir(parents=True, exist_ok=True)
    lines = ["define_corners " + " ".join(corners)]
    for corner in corners:
        role = corner.split("_")[0]
        libraries = [platform / f"lib/sg13g2_stdcell_{corner}.lib"]
        libraries += [path for macro in macros for path in sram_dir.glob(f"{macro}_{role}_*.lib")]
        for path in libraries + [signoff / f"parasitics/{corner}.spef"]:
            if not path.is_file():
                raise CannotRun(f"{path} does not exist")
        lines += [f"read_liberty -corner {corner} {{{path}}}" for path in libraries]
    lines.append(f"read_db {{{signoff / 'layout/final.odb'}}}")
    lines += [f"read_spef -corner {corner} {{{signoff / f'parasitics/{corner}.spef'}}}" for corner in corners]
    lines += ["set ::clock_tree_built 1", f"read_sdc {{{sdc}}}", f"source {{{ROOT / 'scripts/endpoint_slacks.tcl'}}}",
              f"write_endpoint_slacks {{{out / 'endpoints.csv'}}}"]
    (out / "endpoints.tcl").write_text("\n".join(lines) + "\n")
    with open(out / "endpoints.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(out / "endpoints.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, cwd=out)
    if result.returncode or "[ERROR" in (out / "endpoints.log").read_text():
        raise CannotRun(f"the endpoint session on the sign-off layout failed, see {out / 'endpoints.log'}")
    return out / "endpoints.csv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, default=ROOT / "build/stab/logs", help="the flow's stage logs")
    parser.add_argument("--config", type=Path, default=flow_settings.settings_file(), help="settings with the stage margins")
    parser.add_argument("--cts-endpoints", type=Path, default=ROOT / "build/stab/4_1_cts_endpoints.csv")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff/full", help="the sign-off run's folder")
    parser.add_argument("--signoff-endpoints", type=Path,
                        help="every endpoint's slack on the signed-off layout, where the reports show too few paths "
                        "(default: timed here on sign-off's layout and parasitics)")
    parser.add_argument("--sdc", type=Path, default=flow_settings.functional_constraints(), help=f"the {MODE} mode's")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/ihp-sg13g2")
    parser.add_argument("--sram-lib", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"STAGE MARGINS FAIL: cannot run: {error}")
        return 1


def check(arguments):
    settings = read_settings(arguments.config)
    setup_margin = margin(settings, "CTS_SETUP_MARGIN")
    hold_margin = margin(settings, "CTS_HOLD_MARGIN" if "CTS_HOLD_MARGIN" in settings else "HOLD_SLACK_MARGIN")

    # STAGES
    stages = read_stages(arguments.logs)
    if not stages:
        raise CannotRun(f"no stage report in {arguments.logs}")
    print(f"{'log':<22}{'stage':<22}{'setup WNS':>10}{'setup TNS':>11}{'hold WNS':>10}{'hold TNS':>10}")
    for log, stage, figures in stages:
        print(f"{log:<22}{stage:<22}" + "".join(f"{figures[key]:>{width}.3f}" if key in figures else " " * width for key, width
                                           in (("worst_slack_max", 10), ("tns_max", 11), ("worst_slack_min", 10),
                                               ("tns_min", 10))))
    routed = [figures for log, _, figures in stages if log == GLOBAL_ROUTE_LOG and "worst_slack_max" in figures]
    if not routed:
        raise CannotRun(f"{arguments.logs / GLOBAL_ROUTE_LOG} has no stage report")
    global_route_setup = routed[-1]["worst_slack_max"]

    # SIGN-OFF FIGURE
    report = json.loads((arguments.signoff / "report.json").read_text())
    figures = report.get("figures", {})
    names = sorted(name for name in figures if re.fullmatch(rf"setup_slack_{MODE}_.*slow.*_ns", name))
    name = names[0] if names else "setup_slack_ns"
    if name not in figures:
        raise CannotRun(f"{arguments.signoff / 'report.json'} has no {name}: was timing signed off?")
    signoff_setup = figures[name]
    difference = global_route_setup - signoff_setup
    window_met = abs(difference) <= GLOBAL_ROUTE_WINDOW_NS
    print(f"setup WNS: global route {global_route_setup:.3f} ns, sign-off {signoff_setup:.3f} ns ({name}), "
          f"difference {difference:+.3f} ns, window {GLOBAL_ROUTE_WINDOW_NS} ns")

    # ENDPOINTS FAILING AT SIGN-OFF
    # The reports hold a few paths a group, so the sign-off item's count of failing endpoints shows whether they
    # name every one. Otherwise a full slack list from the signed-off layout is needed.
    slack_items = report.get("checks", {}).get("slack", {}).get("items")
    if slack_items is None:
        raise CannotRun("the sign-off report has no slack check")
    failing = {side: {} for side in ("setup", "hold")}
    counted = {"setup": 0, "hold": 0}
    for item in slack_items:
        kind, _, label = item["name"].partition("/")
        if not label.startswith(MODE + "/") or kind not in SETUP_KINDS + HOLD_KINDS:
            continue
        side = "setup" if kind in SETUP_KINDS else "hold"
        if match := re.search(r"(\d+) of \d+ endpoints miss", item.get("text", "")):
            counted[side] = max(counted[side], int(match[1]))
        timing = arguments.signoff / "timing" / label
        report_file = timing / f"{side}.rpt"
        if item["status"] != "pass":
            if not report_file.is_file():
                raise CannotRun(f"{report_file} does not exist")
            for endpoint, slack in read_paths(report_file).items():
                if slack < 0:
                    failing[side][endpoint] = min(slack, failing[side].get(endpoint, math.inf))
    endpoints_file = arguments.signoff_endpoints
    if endpoints_file is None and any(counted[side] > len(failing[side]) for side in failing):
        print(f"sign-off counts at least {counted['setup']} setup and {counted['hold']} hold endpoints failing in "
              f"{MODE} mode, and its reports name {len(failing['setup'])} and {len(failing['hold'])}: timing them all")
        corners = sorted(folder.name for folder in (arguments.signoff / "timing" / MODE).iterdir() if folder.is_dir())
        macros = read_settings(arguments.config).get("MACRO_NAMES", "")
        macros = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name[1], ""), macros).split()
        endpoints_file = dump_signoff_endpoints(arguments.signoff, corners, arguments.sdc.resolve(),
                                                arguments.platform.resolve(), arguments.sram_lib, macros)
    if endpoints_file:
        failing = {"setup": {}, "hold": {}}
        for endpoint, (setup, hold) in read_endpoint_slacks(endpoints_file).items():
            for side, slack in (("setup", setup), ("hold", hold)):
                if slack < 0:
                    failing[side][endpoint] = slack
        if any(counted[side] > len(failing[side]) for side in failing):
            raise CannotRun(f"{endpoints_file} shows fewer failing endpoints than sign-off counts")

    # CTS MARGINS
    cts = read_endpoint_slacks(arguments.cts_endpoints)
    broken = []
    for side, side_margin, index in (("setup", setup_margin, 0), ("hold", hold_margin, 1)):
        for endpoint, slack in sorted(failing[side].items(), key=lambda entry: entry[1]):
            if endpoint not in cts:
                broken.append(f"{side} {endpoint}: {slack:.3f} ns at sign-off, not timed at CTS")
            elif cts[endpoint][index] >= side_margin:
                broken.append(f"{side} {endpoint}: {slack:.3f} ns at sign-off, {cts[endpoint][index]:.3f} ns at CTS "
                              f"against a margin of {side_margin} ns")
    print(f"endpoints: {len(cts)} timed at CTS, {len(failing['setup'])} fail setup and {len(failing['hold'])} fail "
          f"hold at sign-off, {len(broken)} of them had met the CTS margin (setup {setup_margin} ns, "
          f"hold {hold_margin} ns)")
    for line in broken[:20]:
        print(f"  {line}")

    passed = window_met and not broken
    print(f"STAGE MARGINS {'PASS' if passed else 'FAIL'}: global-route setup WNS {difference:+.3f} ns from sign-off "
          f"(window {GLOBAL_ROUTE_WINDOW_NS} ns), {len(broken)} endpoints failing at sign-off had met their CTS margin")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
