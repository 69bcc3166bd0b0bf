import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import flow_settings

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typ", "fast"]
# Capacitance of each corner against nominal, as sign-off and the clock-tree check take it
SCALES = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
ESTIMATES = {
    "stage": "the global-route stage's SPEF",
    "check": "the clock-tree check's estimate",
}
ROLES = ["latest", "earliest"]
COMPARATIVES = {"latest": "later", "earliest": "earlier"}


class CannotMeasure(Exception):
    pass


# SETTINGS
def config_settings():
    return flow_settings.read_settings()


def corner_paths(items, option):
    given = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise CannotMeasure(f"cannot read {option} {item} (CORNER=PATH, the corner one of {', '.join(CORNERS)})")
        given[corner] = Path(path).resolve()
    return given


# SPEF
def clean(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None):
    """{net: {total, ground, coupling, resistance}} in pF and ohm, and the file's count of coupling capacitors"""
    if not path.is_file():
        raise CannotMeasure(f"SPEF {path} is missing")
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    couplings = 0
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * {"KOHM": 1e3, "OHM": 1.0}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if capacitance_unit is None or resistance_unit is None:
                    raise CannotMeasure(f"{path}:{number}: a net before the units")
                name = clean(names.get(fields[1], fields[1]))
                section = None
                net = None
                if wanted is None or name in wanted:
                    net = nets[name] = {"total": float(fields[2]) * capacitance_unit, "ground": 0.0,
                                        "coupling": 0.0, "resistance": 0.0}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and re.fullmatch(r"\*\d+", key):
                if len(fields) != 2:
                    raise CannotMeasure(f"{path}:{number}: cannot read the name map line '{line.strip()}'")
                names[key] = fields[1]
            elif re.fullmatch(r"\*[A-Z_]+", key):
                section = None
            elif section == "*CAP":
                if len(fields) == 4:
                    couplings += 1
                elif len(fields) != 3:
                    raise CannotMeasure(f"{path}:{number}: cannot read the capacitance line '{line.strip()}'")
                if net is not None:
                    net["coupling" if len(fields) == 4 else "ground"] += float(fields[-1]) * capacitance_unit
            elif section == "*RES" and net is not None:
                if len(fields) != 4:
                    raise CannotMeasure(f"{path}:{number}: cannot read the resistance line '{line.strip()}'")
                net["resistance"] += float(fields[3]) * resistance_unit
    if capacitance_unit is None:
        raise CannotMeasure(f"{path} has no *C_UNIT")
    if wanted is not None and wanted - nets.keys():
        missing = sorted(wanted - nets.keys())
        raise CannotMeasure(f"{path} has no parasitics for {len(missing)} nets of the paths: {', '.join(missing[:5])}")
    return nets, couplings


def scale_spef(source, target, factors=None, capacitance_factor=1.0):
    """A copy of source with its capacitance unit scaled, and the R and C of each net in factors times its factor"""
    factors = factors or {}
    names = {}
    factor = None
    section = None
    seen = set()
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            key = fields[0] if fields else ""
            if key == "*C_UNIT" and capacitance_factor != 1.0:
                line = f"*C_UNIT {float(fields[1]) * capacitance_factor:.6g} {fields[2]}\n"
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = clean(names.get(fields[1], fields[1]))
                factor = factors.get(name)
                section = None
                if factor is not None:
                    seen.add(name)
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                factor = None
                section = None
            elif section == "names" and re.fullmatch(r"\*\d+", key) and len(fields) == 2:
                names[key] = fields[1]
            elif re.fullmatch(r"\*[A-Z_]+", key):
                section = None
            elif factor is not None and section == "*CAP":
                if len(fields) != 3:
                    raise CannotMeasure(f"{source}: net {name} has a coupling capacitor, which is not scaled")
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif factor is not None and section == "*RES":
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
            writer.write(line)
    if factors.keys() - seen:
        raise CannotMeasure(f"{source} has no net {sorted(factors.keys() - seen)[0]} to scale")


# SESSIONS
def run_session(arguments, name, corner, database, parasitics, sinks=None, lengths=False):
    folder = arguments.out / "sessions" / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = {
        "PATH": os.environ.get("PATH", ""), "HOME": os.environ.get("HOME", "/tmp"),
        "PDK_ROOT": os.environ.get("PDK_ROOT", ""), "PYTHON_EXE": os.environ.get("PYTHON_EXE", sys.executable),
        "PLATFORM_DIR": str(arguments.platform), "MACRO_NAMES": arguments.macros, "STAB_ROOT": str(ROOT),
        "CLOCK_GAP_CORNER": corner, "CLOCK_GAP_PARASITICS": str(parasitics), "CLOCK_GAP_CLOCK": arguments.clock,
        "CLOCK_GAP_OUT": str(folder), "CLOCK_GAP_DATABASE": str(database), "CLOCK_GAP_SDC": str(arguments.sdc),
        "CLOCK_GAP_SINKS": str(sinks or ""), "CLOCK_GAP_LENGTHS": "1" if lengths else "",
    }
    log = folder.parent / f"{name}.log"
    with open(log, "w") as stream:
        result = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                 "-exit", str(ROOT / "scripts/clock_gap.tcl")], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment)
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    # A SPEF written from another database reads with warnings only, and its nets can belong to other cells
    mismatches = [line for line in lines if parasitics != "estimate" and line.startswith("[WARNING")
                  and str(parasitics) in line]
    if mismatches:
        errors.append(f"{len(mismatches)} warnings reading {parasitics}, which does not match the database: "
                      f"{mismatches[0]}")
    notes = folder / "session.txt"
    complete = notes.is_file() and notes.read_text().rstrip().endswith("complete")
    if result.returncode or errors or not complete:
        raise CannotMeasure(f"session {name}: {errors[0] if errors else f'exit {result.returncode}, incomplete'} "
                            f"(log {log})")
    return folder


def run_sessions(arguments, jobs):
    failures = []
    folders = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_session, arguments, *job): job[0] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                folders[futures[future]] = future.result()
            except CannotMeasure as error:
                failures.append(str(error))
    if failures:
        raise CannotMeasure("; ".join(sorted(failures)))
    return folders


# SESSION OUTPUTS
def read_rows(path, fields):
    if not path.is_file():
        raise CannotMeasure(f"{path} is missing")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != fields:
            raise CannotMeasure(f"{path} has the columns {reader.fieldnames}, not {fields}")
        rows = list(reader)
    if not rows:
        raise CannotMeasure(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        raise CannotMeasure(f"{path}: cannot read {key} '{row[key]}'")


def read_session(folder):
    notes = {}
    for line in (folder / "session.txt").read_text().splitlines():
        match = re.fullmatch(r"(corner|database|constraints|parasitics|clock|latest|earliest|lengths) (.+)", line)
        if match:
            notes[match[1]] = match[2]
        elif line != "complete":
            raise CannotMeasure(f"cannot read the session line '{line}' in {folder}/session.txt")
    for key in ("latest", "earliest", "parasitics"):
        if key not in notes:
            raise CannotMeasure(f"{folder}/session.txt names no {key}")

    path = folder / "sinks.csv"
    sinks = {row["pin"]: (number(row, "early_ns", path), number(row, "late_ns", path))
             for row in read_rows(path, ["pin", "kind", "edge", "early_ns", "late_ns"])}
    latest = max(sinks, key=lambda pin: sinks[pin][1])
    earliest = min(sinks, key=lambda pin: sinks[pin][0])
    if sinks[latest][1] != sinks[notes["latest"]][1] or sinks[earliest][0] != sinks[notes["earliest"]][0]:
        raise CannotMeasure(f"{folder}: the session's latest and earliest sinks are not the extremes of sinks.csv")

    path = folder / "paths.csv"
    paths = {}
    for row in read_rows(path, ["role", "sink", "order", "pin", "direction", "instance", "master", "net",
                                "arrival_ns", "slew_ns"]):
        row["arrival_ns"] = number(row, "arrival_ns", path)
        row["slew_ns"] = number(row, "slew_ns", path)
        row["net"] = clean(row["net"])
        pins = paths.setdefault((row["role"], row["sink"]), [])
        if int(row["order"]) != len(pins):
            raise CannotMeasure(f"{path}: the path to {row['sink']} has pin {row['order']} after {len(pins)} pins")
        pins.append(row)
    path = folder / "cells.csv"
    cells = {}
    columns = ["input_slew_ns", "ceff_pf", "delay_ns", "slew_1", "slew_2", "load_1", "load_2", "value_11", "value_12",
               "value_21", "value_22"]
    for row in read_rows(path, ["role", "sink", "instance", "master", "from_pin", "to_pin"] + columns):
        cells[(row["role"], row["sink"], row["instance"])] = {key: number(row, key, path) for key in columns}
    path = folder / "nets.csv"
    nets = {}
    for row in read_rows(path, ["net", "pins", "pin_box_um", "macros_in_pin_box", "routed_um", "routed_layers",
                                "over_macros_um", "vias", "guide_um", "guide_layers"]):
        for key in ("pin_box_um", "routed_um", "over_macros_um", "guide_um"):
            row[key] = number(row, key, path)
        row["macros_in_pin_box"] = clean(row["macros_in_pin_box"])
        nets[clean(row["net"])] = row
    return {"folder": folder, "notes": notes, "sinks": sinks, "latest": latest, "earliest": earliest,
            "paths": paths, "cells": cells, "nets": nets}


def session_spef(folder, stem):
    found = sorted(folder.glob(f"{stem}*.spef"))
    if len(found) != 1:
        raise CannotMeasure(f"{folder} holds {len(found)} SPEF files named {stem}*, not one")
    return found[0]


# COMPARISON
def table_delay(cell, slew, load):
    across = (slew - cell["slew_1"]) / (cell["slew_2"] - cell["slew_1"])
    down = (load - cell["load_1"]) / (cell["load_2"] - cell["load_1"])
    return ((1 - across) * (1 - down) * cell["value_11"] + (1 - across) * down * cell["value_12"]
            + across * (1 - down) * cell["value_21"] + across * down * cell["value_22"])


def elements(session, key):
    """(kind, name, master, from_pin, to_pin, delay, cell data) for each wire and cell from the port to the sink"""
    pins = session["paths"].get(key)
    if not pins:
        raise CannotMeasure(f"{session['folder']} has no path to {key[1]} as the {key[0]} sink")
    found = []
    for before, after in zip(pins, pins[1:]):
        delay = after["arrival_ns"] - before["arrival_ns"]
        if after["direction"] == "output":
            cell = session["cells"].get((key[0], key[1], after["instance"]))
            if cell is None:
                raise CannotMeasure(f"{session['folder']}: no delay calculation for {after['instance']}")
            found.append(("cell", after["instance"], after["master"], before["pin"], after["pin"], delay, cell))
        else:
            if before["net"] != after["net"]:
                raise CannotMeasure(f"{session['folder']}: {before['pin']} and {after['pin']} are on different nets")
            found.append(("wire", before["net"], "", before["pin"], after["pin"], delay, None))
    return found


def compare_path(base, other, key):
    """Rows of other less base along one sink's path, and each net's share of the change"""
    first = elements(base, key)
    second = elements(other, key)
    if [item[:5] for item in first] != [item[:5] for item in second]:
        for index, (one, two) in enumerate(zip(first, second)):
            if one[:5] != two[:5]:
                break
        else:
            index = min(len(first), len(second))
        raise CannotMeasure(f"the clock paths to {key[1]} in {base['folder'].name} and {other['folder'].name} differ "
                            f"at element {index}: {first[index][1] if index < len(first) else 'end'} against "
                            f"{second[index][1] if index < len(second) else 'end'}")
    rows = []
    for one, two in zip(first, second):
        kind, name, master, from_pin, to_pin = one[:5]
        row = {"kind": kind, "name": name, "master": master, "from_pin": from_pin, "to_pin": to_pin,
               "base_ns": one[5], "other_ns": two[5], "difference_ns": two[5] - one[5]}
        if kind == "cell":
            cell_one, cell_two = one[6], two[6]
            slew_part = (table_delay(cell_two, cell_two["input_slew_ns"], cell_two["ceff_pf"])
                         - table_delay(cell_two, cell_one["input_slew_ns"], cell_two["ceff_pf"]))
            row.update(base_slew_ns=cell_one["input_slew_ns"], other_slew_ns=cell_two["input_slew_ns"],
                       base_ceff_pf=cell_one["ceff_pf"], other_ceff_pf=cell_two["ceff_pf"], slew_part_ns=slew_part,
                       load_part_ns=row["difference_ns"] - slew_part)
        rows.append(row)

    shares = {}
    for index, row in enumerate(rows):
        if row["kind"] != "wire":
            continue
        share = {"wire": row["difference_ns"], "load": 0.0, "slew": 0.0}
        if index > 0 and rows[index - 1]["kind"] == "cell":
            share["load"] = rows[index - 1]["load_part_ns"]
        if index + 1 < len(rows) and rows[index + 1]["kind"] == "cell":
            share["slew"] = rows[index + 1]["slew_part_ns"]
        shares[row["name"]] = share
    return rows, shares


def arrival(session, role, sink):
    early, late = session["sinks"][sink]
    return late if role == "latest" else early


def path_nets(session, key):
    return [item[1] for item in elements(session, key) if item[0] == "wire"]


def branch_split(routed, key_latest, key_earliest):
    # The net at the branch counts as each path's own, since its wire runs to another pin on each
    latest = elements(routed, key_latest)
    earliest = elements(routed, key_earliest)
    shared = 0
    while shared < min(len(latest), len(earliest)) and latest[shared][:5] == earliest[shared][:5]:
        shared += 1
    nets = [[item[1] for item in items if item[0] == "wire"] for items in (latest[:shared], latest[shared:],
                                                                           earliest[shared:])]
    return nets


# NETS
def estimate_lengths(folder, wanted):
    """{net: (global-route um, Steiner um)} as the estimator counts them, from the length SPEFs of the session"""
    layers = None
    for line in (folder / "session.txt").read_text().splitlines():
        if line.startswith("lengths "):
            layers = line.split()[1:]
    if not layers or layers[-1] != "steiner":
        raise CannotMeasure(f"{folder} holds no length estimates")
    routes = {}
    for layer in layers[:-1]:
        nets, _ = read_spef(session_spef(folder, f"length_{layer}"), wanted)
        for net, values in nets.items():
            routes[net] = routes.get(net, 0.0) + values["total"] * 1e3
    steiner, _ = read_spef(session_spef(folder, "length_steiner"), wanted)
    return {net: (length, steiner[net]["total"] * 1e3) for net, length in routes.items()}


def net_rows(names, estimate_nets, routed_nets, estimate_session, lengths, routed_session, short_length,
             uses_steiner):
    rows = {}
    for name in names:
        if name not in lengths:
            raise CannotMeasure(f"no estimated length for {name}")
        route_um, steiner_um = lengths[name]
        short = uses_steiner and steiner_um < short_length
        estimate_um = steiner_um if short else route_um
        geometry = routed_session["nets"][name]
        routed_um = geometry["routed_um"]
        if routed_um <= 0:
            raise CannotMeasure(f"{name} has no routed wire in the routed database")
        estimate_c = estimate_nets[name]["total"]
        routed = routed_nets[name]
        per_um_estimate = estimate_c / estimate_um if estimate_um > 0 else float("nan")
        per_um_routed = routed["total"] / routed_um
        length_part = (routed_um - estimate_um) * per_um_estimate
        detour_um = routed_um - steiner_um
        rows[name] = {
            "net": name, "pins": int(geometry["pins"]), "pin_box_um": geometry["pin_box_um"], "steiner_um": steiner_um,
            "guide_um": estimate_session["nets"][name]["guide_um"] if name in estimate_session["nets"] else float("nan"),
            "estimate_source": "steiner" if short else "global route", "estimate_um": estimate_um,
            "routed_um": routed_um, "routed_layers": geometry["routed_layers"],
            "estimate_pf": estimate_c, "routed_pf": routed["total"], "routed_coupling_pf": routed["coupling"],
            "coupling_share": routed["coupling"] / routed["total"] if routed["total"] else 0.0,
            "estimate_ff_per_um": per_um_estimate * 1e3, "routed_ff_per_um": per_um_routed * 1e3,
            "difference_pf": routed["total"] - estimate_c, "length_part_pf": length_part,
            "per_um_part_pf": routed["total"] - estimate_c - length_part,
            "estimate_ohm": estimate_nets[name]["resistance"], "routed_ohm": routed["resistance"],
            "detour_um": detour_um, "detour": "yes" if detour_um > max(10.0, 0.1 * steiner_um) else "no",
            "macros_in_pin_box": geometry["macros_in_pin_box"], "over_macros_um": geometry["over_macros_um"],
        }
    return rows


# REPORT
def fmt(value, digits=3):
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(fmt(cell) if not isinstance(cell, str) else cell for cell in row) + " |"
              for row in rows]
    return lines


def write_csv(path, rows, header):
    with open(path, "w", newline="") as stream:
        stream.write("# Generated by scripts/clock_gap.py. Do not edit.\n")
        writer = csv.DictWriter(stream, fieldnames=header, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: fmt(value, 5) if isinstance(value, float) else value for key, value in row.items()})


def main():
    parser = argparse.ArgumentParser(description="A clock's insertion delay on the global-route estimates against the "
                                                 "routed SPEF, path by path, net by net")
    parser.add_argument("global_database", type=Path, help="global-routed database with its guides (5_1_grt.odb)")
    parser.add_argument("routed_database", type=Path, help="routed database (6_final.odb)")
    parser.add_argument("--stage-spef", action="append", default=[], metavar="CORNER=PATH",
                        help="the global-route stage's SPEF; typical, if not given, is the slow one at its own "
                             "capacitance scale")
    parser.add_argument("--routed-spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--platform", type=Path, default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--macros", default=os.environ.get("MACRO_NAMES"))
    parser.add_argument("--clock", default="clk_px")
    parser.add_argument("--sdc", type=Path, default=flow_settings.functional_constraints())
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--short-length", type=float, help="Steiner length in um under which the stage's SPEF "
                                                           "takes the Steiner estimate (flow/config.mk)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--keep-spef", action="store_true", help="keep the scaled SPEF copies")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    start = time.monotonic()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in ("clock_gap.md", "paths.csv", "nets.csv", "summary.csv"):
        (arguments.out / stale).unlink(missing_ok=True)
    try:
        report = measure(arguments)
    except CannotMeasure as error:
        message = f"clock_gap: cannot measure: {error}"
        (arguments.out / "clock_gap.md").write_text(message + "\n")
        print(message, file=sys.stderr)
        return 1
    print(report)
    print(f"clock_gap: done in {time.monotonic() - start:.0f} s, tables in {arguments.out}")
    return 0


def measure(arguments):
    # INPUTS
    settings = config_settings()
    corners = arguments.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            raise CannotMeasure(f"corner {corner} is none of {', '.join(CORNERS)}")
    for database in (arguments.global_database, arguments.routed_database):
        if not database.is_file():
            raise CannotMeasure(f"database {database} is missing")
    arguments.global_database = arguments.global_database.resolve()
    arguments.routed_database = arguments.routed_database.resolve()
    if arguments.platform is None or not (Path(arguments.platform) / "lib").is_dir():
        raise CannotMeasure(f"platform {arguments.platform} has no lib folder (give --platform or PLATFORM_DIR)")
    arguments.platform = Path(arguments.platform).resolve()
    arguments.macros = arguments.macros or settings.get("MACRO_NAMES")
    if not arguments.macros:
        raise CannotMeasure("no macro names (give --macros, or MACRO_NAMES in flow/config.mk)")
    if not arguments.sdc.is_file():
        raise CannotMeasure(f"constraints {arguments.sdc} are missing")
    arguments.sdc = arguments.sdc.resolve()
    if shutil.which(arguments.openroad) is None:
        raise CannotMeasure(f"{arguments.openroad} is not on the PATH")
    if arguments.short_length is None:
        try:
            arguments.short_length = float(settings["SHORT_NET_LENGTH"])
        except (KeyError, ValueError):
            raise CannotMeasure("flow/config.mk gives no SHORT_NET_LENGTH (give --short-length)")

    routed_spefs = corner_paths(arguments.routed_spef, "--routed-spef")
    stage_spefs = corner_paths(arguments.stage_spef, "--stage-spef")
    for corner in corners:
        if corner not in routed_spefs:
            raise CannotMeasure(f"no routed SPEF for the {corner} corner (--routed-spef {corner}=PATH)")
        if corner not in stage_spefs and corner != "typ":
            raise CannotMeasure(f"no stage SPEF for the {corner} corner (--stage-spef {corner}=PATH)")
    if "typ" in corners and "typ" not in stage_spefs and "slow" not in stage_spefs:
        raise CannotMeasure("typical's stage SPEF is taken from the slow one, and no slow stage SPEF is given")
    for kind, spefs in (("routed", routed_spefs), ("stage", stage_spefs)):
        for corner, path in spefs.items():
            if not path.is_file():
                raise CannotMeasure(f"the {kind} {corner} SPEF {path} is missing")

    work = arguments.out / "work"
    work.mkdir(exist_ok=True)
    notes = []
    if "typ" in corners and "typ" not in stage_spefs:
        stage_spefs["typ"] = work / "stage_typ.spef"
        factor = SCALES["typ"] / SCALES["slow"]
        scale_spef(stage_spefs["slow"], stage_spefs["typ"], capacitance_factor=factor)
        notes.append(f"The flow writes no typical SPEF at global route. Typical's stage estimate is the slow SPEF "
                     f"with its capacitance times {factor:.4f} (1.00 / 1.12), the rule by which the clock-tree check "
                     f"brings the fitted slow values to typical; the resistance of the fitted values is the same at "
                     f"every corner.")

    # ROUTED SESSIONS
    folders = run_sessions(arguments, [(f"routed_{corner}", corner, arguments.routed_database, routed_spefs[corner])
                                       for corner in corners])
    routed = {corner: read_session(folders[f"routed_{corner}"]) for corner in corners}

    # ESTIMATE SESSIONS
    sinks_files = {}
    for corner in corners:
        sinks_files[corner] = work / f"sinks_{corner}.txt"
        sinks_files[corner].write_text(f"latest {routed[corner]['latest']}\nearliest {routed[corner]['earliest']}\n")
    jobs = []
    for index, corner in enumerate(corners):
        jobs.append((f"stage_{corner}", corner, arguments.global_database, stage_spefs[corner], sinks_files[corner]))
        jobs.append((f"check_{corner}", corner, arguments.global_database, "estimate", sinks_files[corner],
                     index == 0))
    folders.update(run_sessions(arguments, jobs))
    estimates = {(name, corner): read_session(folders[f"{name}_{corner}"]) for name in ESTIMATES for corner in corners}
    base_spefs = {("stage", corner): stage_spefs[corner] for corner in corners}
    base_spefs.update({("check", corner): session_spef(folders[f"check_{corner}"], "estimate") for corner in corners})

    # STRETCHED ESTIMATES
    # Each estimate again with the nets of the traced paths drawn out to their routed length at the estimate's own
    # RC per micron, which parts the change into what the length makes and what the RC per micron makes
    keys = {corner: [(role, routed[corner][role]) for role in ROLES] for corner in corners}
    wanted = {corner: {net for key in keys[corner] for net in path_nets(routed[corner], key)} for corner in corners}
    lengths = estimate_lengths(folders[f"check_{corners[0]}"], set().union(*wanted.values()))
    jobs = []
    factors = {}
    for name, corner in estimates:
        factors[(name, corner)] = {}
        for net in wanted[corner]:
            route_um, steiner_um = lengths[net]
            estimate_um = steiner_um if name == "stage" and steiner_um < arguments.short_length else route_um
            if estimate_um > 0:
                factors[(name, corner)][net] = routed[corner]["nets"][net]["routed_um"] / estimate_um
        target = work / f"{name}_stretched_{corner}.spef"
        scale_spef(base_spefs[(name, corner)], target, factors[(name, corner)])
        jobs.append((f"{name}_stretched_{corner}", corner, arguments.global_database, target, sinks_files[corner]))
    folders.update(run_sessions(arguments, jobs))
    stretched = {(name, corner): read_session(folders[f"{name}_stretched_{corner}"])
                 for name in ESTIMATES for corner in corners}

    # PARASITICS OF THE PATH NETS
    routed_parasitics = {}
    estimate_parasitics = {}
    estimate_couplings = {}
    for corner in corners:
        routed_parasitics[corner], _ = read_spef(routed_spefs[corner], wanted[corner])
        for name in ESTIMATES:
            estimate_parasitics[(name, corner)], estimate_couplings[(name, corner)] = read_spef(
                base_spefs[(name, corner)], wanted[corner])

    # TABLES
    path_rows = []
    net_table = []
    summary = []
    for corner in corners:
        final = routed[corner]
        key_latest, key_earliest = keys[corner]
        shared, latest_own, earliest_own = branch_split(final, key_latest, key_earliest)
        for name in ESTIMATES:
            base = estimates[(name, corner)]
            middle = stretched[(name, corner)]
            nets = net_rows(sorted(wanted[corner]), estimate_parasitics[(name, corner)], routed_parasitics[corner],
                            base, lengths, final, arguments.short_length, name == "stage")
            figures = {"corner": corner, "estimate": name,
                       "estimate_skew_ns": base["sinks"][base["latest"]][1] - base["sinks"][base["earliest"]][0],
                       "routed_skew_ns": final["sinks"][final["latest"]][1] - final["sinks"][final["earliest"]][0],
                       "estimate_latest": base["latest"], "estimate_earliest": base["earliest"],
                       "routed_latest": final["latest"], "routed_earliest": final["earliest"],
                       "estimate_coupling_capacitors": estimate_couplings[(name, corner)]}
            figures["gap_ns"] = figures["routed_skew_ns"] - figures["estimate_skew_ns"]
            net_shares = {}
            for role, key in zip(ROLES, keys[corner]):
                rows, shares = compare_path(base, final, key)
                _, length_shares = compare_path(base, middle, key)
                _, per_um_shares = compare_path(middle, final, key)
                for row in rows:
                    path_rows.append({"corner": corner, "estimate": name, "role": role, "sink": key[1], **row})
                for net, share in shares.items():
                    entry = net_shares.setdefault(net, {})
                    entry[role] = {**share, "total": sum(share.values()),
                                   "length": sum(length_shares[net].values()),
                                   "per_um": sum(per_um_shares[net].values())}
                estimate_arrival = arrival(base, role, key[1])
                routed_arrival = arrival(final, role, key[1])
                cells = [row for row in rows if row["kind"] == "cell"]
                figures.update({
                    f"{role}_estimate_ns": estimate_arrival,
                    f"{role}_routed_ns": routed_arrival,
                    f"{role}_stretched_ns": arrival(middle, role, key[1]),
                    f"{role}_difference_ns": routed_arrival - estimate_arrival,
                    f"{role}_length_ns": arrival(middle, role, key[1]) - estimate_arrival,
                    f"{role}_per_um_ns": routed_arrival - arrival(middle, role, key[1]),
                    f"{role}_cell_ns": sum(row["difference_ns"] for row in cells),
                    f"{role}_cell_slew_ns": sum(row["slew_part_ns"] for row in cells),
                    f"{role}_cell_load_ns": sum(row["load_part_ns"] for row in cells),
                    f"{role}_wire_ns": sum(row["difference_ns"] for row in rows if row["kind"] == "wire"),
                    # The estimate's own extreme sink may be another pin
                    f"{role}_sink_change_ns": (estimate_arrival - (base["sinks"][base["latest"]][1] if role == "latest"
                                                                   else base["sinks"][base["earliest"]][0])),
                })
                path_end = rows[-1]["to_pin"]
                if path_end != key[1]:
                    raise CannotMeasure(f"the path of {key[1]} ends at {path_end}")
                difference = sum(row["difference_ns"] for row in rows)
                if abs(difference - figures[f"{role}_difference_ns"]) > 2e-4:
                    raise CannotMeasure(f"{corner} {name} {role}: the elements add to {difference:.4f} ns, the "
                                        f"sink's arrival moves {figures[f'{role}_difference_ns']:.4f} ns")
            for part, nets_of_part in (("shared", shared), ("latest_own", latest_own), ("earliest_own", earliest_own)):
                role = "earliest" if part == "earliest_own" else "latest"
                for component in ("total", "wire", "load", "slew", "length", "per_um"):
                    figures[f"{part}_{component}_ns"] = sum(net_shares[net][role][component] for net in nets_of_part)
                figures[f"{part}_length_pf"] = sum(nets[net]["length_part_pf"] for net in nets_of_part)
                figures[f"{part}_per_um_pf"] = sum(nets[net]["per_um_part_pf"] for net in nets_of_part)
                figures[f"{part}_nets"] = len(nets_of_part)
            own = figures["latest_own_total_ns"] - figures["earliest_own_total_ns"]
            sinks_moved = figures["latest_sink_change_ns"] - figures["earliest_sink_change_ns"]
            if abs(own + sinks_moved - figures["gap_ns"]) > 5e-4:
                raise CannotMeasure(f"{corner} {name}: the paths' own nets give {own:.4f} ns and the change of "
                                    f"extreme sinks {sinks_moved:.4f} ns, which do not add to the gap "
                                    f"{figures['gap_ns']:.4f} ns")
            summary.append(figures)
            for net, row in nets.items():
                entry = net_shares[net]
                on_latest = net in latest_own
                on_earliest = net in earliest_own
                place = ("shared" if net in shared else "branch" if on_latest and on_earliest
                         else "latest" if on_latest else "earliest")
                role = "earliest" if place == "earliest" else "latest"
                # A net on the earliest path narrows the skew as it slows down
                skew = {f"skew_{component}_ns": (entry["latest"][component] if on_latest else 0.0)
                        - (entry["earliest"][component] if on_earliest else 0.0)
                        for component in ("total", "wire", "load", "slew", "length", "per_um")}
                net_table.append({"corner": corner, "estimate": name, "place": place, **row,
                                  "delay_share_ns": entry[role]["total"], **skew,
                                  "stretch_factor": factors[(name, corner)].get(net, float("nan"))})

    # OUTPUTS
    for row in path_rows:
        for old, new in (("base", "estimate"), ("other", "routed")):
            for suffix in ("_ns", "_slew_ns", "_ceff_pf"):
                if old + suffix in row:
                    row[new + suffix] = row.pop(old + suffix)
    write_csv(arguments.out / "paths.csv", path_rows,
              ["corner", "estimate", "role", "sink", "kind", "name", "master", "from_pin", "to_pin", "estimate_ns",
               "routed_ns", "difference_ns", "estimate_slew_ns", "routed_slew_ns", "estimate_ceff_pf",
               "routed_ceff_pf", "slew_part_ns", "load_part_ns"])
    write_csv(arguments.out / "nets.csv", net_table,
              ["corner", "estimate", "place", "net", "pins", "pin_box_um", "steiner_um", "guide_um",
               "estimate_source", "estimate_um", "routed_um", "routed_layers", "estimate_pf", "routed_pf",
               "routed_coupling_pf", "coupling_share", "estimate_ff_per_um", "routed_ff_per_um", "difference_pf",
               "length_part_pf", "per_um_part_pf", "estimate_ohm", "routed_ohm", "detour_um", "detour",
               "macros_in_pin_box", "over_macros_um", "stretch_factor", "delay_share_ns", "skew_total_ns",
               "skew_wire_ns", "skew_load_ns", "skew_slew_ns", "skew_length_ns", "skew_per_um_ns"])
    write_csv(arguments.out / "summary.csv", summary, list(summary[0].keys()))
    text = write_report(arguments, corners, summary, path_rows, net_table, notes)
    (arguments.out / "clock_gap.md").write_text(text)
    if not arguments.keep_spef:
        for path in work.glob("*.spef"):
            path.unlink()
        for folder in folders.values():
            for path in folder.glob("*.spef"):
                path.unlink()
    return text


def write_report(arguments, corners, summary, path_rows, net_table, notes):
    lines = ["# Clock-tree gap between global route and routing", "",
             f"Generated by scripts/clock_gap.py. Clock {arguments.clock}, constraints {arguments.sdc.name}, global "
             f"route {arguments.global_database}, routed {arguments.routed_database}.", "",
             "Arrivals are propagated clock arrivals at each sink's active edge without the OCV derates, as the "
             "clock-tree check takes them, in ns, with one corner in each timing session. Two estimates are compared "
             "with the routed SPEF:", "",
             "- stage: the global-route stage's own SPEF, which the stage times on (short nets on Steiner trees, "
             "long nets scaled by their track occupancy)",
             "- check: the estimate that the clock-tree check makes on a global-routed database without a SPEF "
             "(estimate_parasitics -global_routing on the fitted layer RC)", "",
             "Both are compared on the latest and the earliest sink of the routed tree. "
             + " ".join(f"The {name} SPEF holds {count} coupling capacitors at {corner}."
                        for name, corner, count in sorted({(item["estimate"], item["corner"],
                                                            item["estimate_coupling_capacitors"])
                                                           for item in summary}) if corner == corners[0]), ""]
    lines += notes + ([""] if notes else [])

    # SKEW
    lines += ["## SKEW", ""]
    header = ["corner", "estimate", "skew est", "skew routed", "gap", "latest sink est", "routed", "earliest sink est",
              "routed"]
    rows = [[item["corner"], item["estimate"], item["estimate_skew_ns"], item["routed_skew_ns"],
             f"{item['gap_ns']:+.3f}", item["latest_estimate_ns"], item["latest_routed_ns"],
             item["earliest_estimate_ns"], item["earliest_routed_ns"]] for item in summary]
    lines += markdown_table(header, rows) + [""]
    sinks = {(item["corner"], role): item[f"routed_{role}"] for item in summary for role in ROLES}
    lines.append("Routed sinks: " + "; ".join(f"{corner} latest {sinks[(corner, 'latest')]}, earliest "
                                              f"{sinks[(corner, 'earliest')]}" for corner in corners) + ".")
    lines.append("")
    for item in summary:
        for role in ROLES:
            own = item[f"estimate_{role}"]
            if own != item[f"routed_{role}"]:
                lines.append(f"- {item['corner']} {item['estimate']}: the estimate's own {role} sink is {own}, "
                             f"{abs(item[f'{role}_sink_change_ns']):.3f} ns {COMPARATIVES[role]} than the routed {role} "
                             f"sink in the same estimate.")
    lines.append("")

    # GAP
    lines += ["## GAP BY PATH", "",
              "The gap is the latest path's own nets less the earliest path's own nets, plus the change of extreme "
              "sinks where the estimate's own latest or earliest sink is another pin. A net's share is its wire's "
              "change, its driver's load part and the slew part of the cell that it drives; a cell's change is "
              "parted into its input slew's and its load's by its own delay table. Length is the estimate with the "
              "paths' nets drawn out to their routed length at the estimate's own RC per micron, less the estimate. "
              "RC per micron is the routed arrival less that. Nets the paths share from the port move both sinks "
              "alike.", ""]
    header = ["corner", "estimate", "part", "nets", "delay", "wires", "cell load", "cell slew", "length",
              "RC per um", "C length pF", "C per um pF"]
    rows = []
    for item in summary:
        for part in ("shared", "latest_own", "earliest_own"):
            rows.append([item["corner"], item["estimate"], part.replace("_", " "), str(item[f"{part}_nets"]),
                         f"{item[f'{part}_total_ns']:+.3f}", f"{item[f'{part}_wire_ns']:+.3f}",
                         f"{item[f'{part}_load_ns']:+.3f}", f"{item[f'{part}_slew_ns']:+.3f}",
                         f"{item[f'{part}_length_ns']:+.3f}", f"{item[f'{part}_per_um_ns']:+.3f}",
                         f"{item[f'{part}_length_pf']:+.4f}", f"{item[f'{part}_per_um_pf']:+.4f}"])
        sinks_moved = item["latest_sink_change_ns"] - item["earliest_sink_change_ns"]
        rows.append([item["corner"], item["estimate"], "extreme sinks", "-", f"{sinks_moved:+.3f}", *["-"] * 7])
        rows.append([item["corner"], item["estimate"], "**skew gap**", "-", f"**{item['gap_ns']:+.3f}**",
                     *["-"] * 7])
    lines += markdown_table(header, rows) + [""]

    lines += ["Whole paths, port to sink:", ""]
    header = ["corner", "estimate", "sink", "est", "routed", "change", "length", "RC per um", "cells", "cell slew",
              "cell load", "wires"]
    rows = []
    for item in summary:
        for role in ROLES:
            rows.append([item["corner"], item["estimate"], role, item[f"{role}_estimate_ns"],
                         item[f"{role}_routed_ns"], f"{item[f'{role}_difference_ns']:+.3f}",
                         f"{item[f'{role}_length_ns']:+.3f}", f"{item[f'{role}_per_um_ns']:+.3f}",
                         f"{item[f'{role}_cell_ns']:+.3f}", f"{item[f'{role}_cell_slew_ns']:+.3f}",
                         f"{item[f'{role}_cell_load_ns']:+.3f}", f"{item[f'{role}_wire_ns']:+.3f}"])
    lines += markdown_table(header, rows) + [""]

    # NETS
    lines += ["## NETS", "",
              f"Nets of the two paths with the largest share of the skew gap at {corners[0]}, in ns (a net on the "
              "earliest path counts against the gap as it slows down). Lengths in um: est as the estimator counts "
              "it, pin stubs included (global route, or Steiner where the stage's SPEF takes the Steiner "
              "estimate), guide the centre lines of the global-route guides, routed the centre lines of the routed "
              "wires, Steiner the pins' rectilinear Steiner tree. C in pF, C/um in fF/um, coupling the share of the "
              "routed C that couples to other nets. The C change is parted into length (length change times the "
              "estimate's C/um) and per um (routed length times the change of C/um). Detour means routed longer "
              "than Steiner by over 10% and 10 um.", ""]
    header = ["estimate", "net", "place", "skew share", "wire", "cell load", "cell slew", "length", "RC per um",
              "length est", "guide", "routed", "Steiner", "C est", "C routed", "C/um est", "C/um routed", "coupling",
              "C length", "C per um", "detour", "macros in pin box"]
    for name in ESTIMATES:
        rows = [row for row in net_table if row["corner"] == corners[0] and row["estimate"] == name]
        rows.sort(key=lambda row: -abs(row["skew_total_ns"]))
        lines += markdown_table(header, [
            [name, row["net"], row["place"], f"{row['skew_total_ns']:+.3f}", f"{row['skew_wire_ns']:+.3f}",
             f"{row['skew_load_ns']:+.3f}", f"{row['skew_slew_ns']:+.3f}", f"{row['skew_length_ns']:+.3f}",
             f"{row['skew_per_um_ns']:+.3f}", f"{row['estimate_um']:.1f}", f"{row['guide_um']:.1f}",
             f"{row['routed_um']:.1f}", f"{row['steiner_um']:.1f}", f"{row['estimate_pf']:.4f}",
             f"{row['routed_pf']:.4f}", row["estimate_ff_per_um"], row["routed_ff_per_um"],
             f"{row['coupling_share']:.0%}", f"{row['length_part_pf']:+.4f}", f"{row['per_um_part_pf']:+.4f}",
             row["detour"], row["macros_in_pin_box"] or "-"] for row in rows[:12]])
        lines.append("")

    # PATHS
    lines += ["## PATHS", "",
              "Element by element, ns: each wire from its driver to the path's next pin, and each cell from input to "
              "output. Slew is the cell's input slew in ns, Ceff its effective load in pF.", ""]
    for corner in corners:
        for role in ROLES:
            chosen = {name: [row for row in path_rows if row["corner"] == corner and row["estimate"] == name
                             and row["role"] == role] for name in ESTIMATES}
            lines += [f"### {corner}, {role} sink {chosen['stage'][0]['sink']}", ""]
            header = ["kind", "net or cell", "master", "stage", "check", "routed", "routed - stage", "routed - check",
                      "slew stage/check/routed", "Ceff stage/check/routed"]
            rows = []
            for stage_row, check_row in zip(chosen["stage"], chosen["check"]):
                extra = ["", ""]
                if stage_row["kind"] == "cell":
                    extra = [f"{stage_row['estimate_slew_ns']:.3f}/{check_row['estimate_slew_ns']:.3f}/"
                             f"{stage_row['routed_slew_ns']:.3f}",
                             f"{stage_row['estimate_ceff_pf']:.4f}/{check_row['estimate_ceff_pf']:.4f}/"
                             f"{stage_row['routed_ceff_pf']:.4f}"]
                rows.append([stage_row["kind"], stage_row["name"], stage_row["master"] or "-",
                             stage_row["estimate_ns"], check_row["estimate_ns"], stage_row["routed_ns"],
                             f"{stage_row['difference_ns']:+.3f}", f"{check_row['difference_ns']:+.3f}", *extra])
            totals = [sum(row["estimate_ns"] for row in chosen[name]) for name in ESTIMATES]
            routed_total = sum(row["routed_ns"] for row in chosen["stage"])
            rows.append(["**sink**", "", "", *totals, routed_total, f"{routed_total - totals[0]:+.3f}",
                         f"{routed_total - totals[1]:+.3f}", "", ""])
            lines += markdown_table(header, rows) + [""]

    lines += ["## NOT MEASURED", "",
              "- The parts are first-order. The drawn-out estimate scales each net's RC tree whole, so its "
              "resistance follows the length too. A cell's slew part is read from the routed session's delay table "
              "round its own point, with the effective load that the delay calculator reduces the net to.",
              "- A net's share holds its own wire, its driver's load part and the next cell's slew part. The output "
              "slew that a cell passes on as its own input slew changes is left with the cell's input net.",
              "- Coupling capacitance is grounded at its full value, as the timer reads the SPEF here; no crosstalk "
              "delay is computed.",
              "- A detour is judged against the Steiner tree of the pins; where the macros in the pin box lie, and "
              "which way the routed wire goes round them, is not checked beyond the routed length over macro "
              "outlines (nets.csv).", ""]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
