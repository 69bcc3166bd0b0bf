import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy

import flow_settings

ROOT = Path(__file__).resolve().parent.parent
FIT_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_LAYERS = ["Metal1"] + FIT_LAYERS
VIAS = ["Via1", "Via2", "Via3", "Via4"]

# TARGETS, the specification's extraction correlation
NET_LENGTH_UM = 50.0
CAPACITANCE_TOLERANCE = 0.10
NET_SHARE = 0.90
DELAY_TOLERANCE = 0.05
ENDPOINTS = 200

# Wiring density is counted on a grid of this pitch, and read along each net's own wires
DENSITY_BIN_UM = 5.0

# Sign-off times the slow corner at maximum RC and the fast one at minimum RC. The kit's OpenRCX rules are nominal,
# and sign-off scales their capacitance by these factors, so the fitted values carry the same spread.
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}


class CannotRun(Exception):
    pass


# MAKE SETTINGS
read_settings = flow_settings.read_settings


def libraries(platform, sram_dir, macros):
    slow = [platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    fast = [platform / "lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
    for macro in macros:
        slow.append(sram_dir / f"{macro}_slow_1p08V_125C.lib")
        fast.append(sram_dir / f"{macro}_fast_1p32V_m55C.lib")
    missing = [str(path) for path in slow + fast if not path.is_file()]
    if missing:
        raise CannotRun(f"missing Liberty: {' '.join(missing)}")
    return slow, fast


def cut_resistance(tech_lef):
    """{cut layer: ohms a cut} as the technology LEF states them."""
    text = re.sub(r"#.*", "", Path(tech_lef).read_text())
    cuts = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        resistance = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)", body, re.M)
        if re.search(r"^\s*TYPE\s+CUT\b", body, re.M) and resistance:
            cuts[name] = float(resistance[1])
    if not cuts:
        raise CannotRun(f"{tech_lef} gives no cut a resistance")
    return cuts


# OPENROAD SESSIONS
def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def run_session(out, name, settings, threads):
    script = out / f"{name}.tcl"
    lines = [f"set {key} {{{value}}}" if not str(value).startswith("{") else f"set {key} {value}"
             for key, value in settings.items()]
    lines.append(f"source {{{ROOT / 'scripts/rc_correlation.tcl'}}}")
    script.write_text("\n".join(lines) + "\n")
    log = out / f"{name}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=out)
    text = log.read_text()
    errors = [line for line in text.splitlines() if "[ERROR" in line or line.startswith("Error")]
    if result.returncode or errors:
        raise CannotRun(f"openroad {name} session failed ({log}): {errors[0] if errors else result.returncode}")


# SPEF
def read_spef(path):
    """{net: (capacitance in fF, resistance in ohm)}"""
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * {"KOHM": 1e3, "OHM": 1.0}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = clean(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * capacitance_unit, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res" and net is not None and len(fields) == 4:
                nets[net][1] += float(fields[3]) * resistance_unit
    if capacitance_unit is None or resistance_unit is None or not nets:
        raise CannotRun(f"{path} holds no parasitics")
    return nets


def clean(name):
    return name.replace("\\", "")


# SESSION OUTPUTS
def read_nets(path):
    """{net: (class, vias, {layer: length in um})}"""
    nets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        lengths = {layer: float(value) for layer, value in zip(fields[3::2], fields[4::2])}
        nets[clean(fields[0])] = (fields[1], int(fields[2]), lengths)
    if not nets:
        raise CannotRun(f"{path} lists no nets")
    return nets


def read_endpoints(path):
    ends = {}
    for line in Path(path).read_text().splitlines():
        name, arrival, slack = line.split()
        arrival, slack = float(arrival) * 1e9, float(slack) * 1e9
        if name not in ends or slack < ends[name][1]:
            ends[name] = (arrival, slack)
    return ends


def read_geometry(path):
    """Macro outlines, {net: pin count} and wire centre lines (net, layer, x1, y1, x2, y2) in um."""
    macros, pins, wires = [], {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "M":
            macros.append(tuple(float(value) for value in fields[2:6]))
        elif fields[0] == "P":
            pins[clean(fields[1])] = int(fields[2])
        elif fields[0] == "W":
            wires.append((clean(fields[1]), fields[2], *(float(value) for value in fields[3:7])))
    if not wires:
        raise CannotRun(f"{path} holds no wires")
    return macros, pins, wires


def layer_pitches(tech_lef):
    text = re.sub(r"#.*", "", Path(tech_lef).read_text())
    pitches = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if name in ROUTING_LAYERS and pitch:
            pitches[name] = float(pitch[1])
    missing = [layer for layer in ROUTING_LAYERS if layer not in pitches]
    if missing:
        raise CannotRun(f"{tech_lef} gives no pitch for {' '.join(missing)}")
    return pitches


# WIRING ENVIRONMENT
def wire_environment(wires, macros, pitches, bin_um=DENSITY_BIN_UM):
    """{net: (routed um over a macro, track occupancy of the same layer, of the layers above and below)}

    Occupancy is the share of a bin's tracks that other wires fill, averaged along the net's own wires by length."""
    pieces = []
    for net, layer, x1, y1, x2, y2 in wires:
        horizontal = y1 == y2
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        cross = y1 if horizontal else x1
        position = low
        while position < high:
            end = min(high, (numpy.floor(position / bin_um) + 1) * bin_um)
            middle = (position + end) / 2
            x, y = (middle, cross) if horizontal else (cross, middle)
            pieces.append((net, ROUTING_LAYERS.index(layer), x, y, end - position))
            position = end
    layer_index = numpy.array([piece[1] for piece in pieces])
    x = numpy.array([piece[2] for piece in pieces])
    y = numpy.array([piece[3] for piece in pieces])
    length = numpy.array([piece[4] for piece in pieces])
    column = (x // bin_um).astype(int)
    row = (y // bin_um).astype(int)
    grid = numpy.zeros((len(ROUTING_LAYERS) + 1, column.max() + 1, row.max() + 1))
    numpy.add.at(grid, (layer_index, column, row), length)
    tracks = numpy.array([bin_um / pitches[layer] for layer in ROUTING_LAYERS] + [1.0])
    occupancy = grid / (bin_um * tracks[:, None, None])
    same = (grid[layer_index, column, row] - length) / (bin_um * tracks[layer_index])
    below = numpy.where(layer_index > 0, occupancy[numpy.maximum(layer_index - 1, 0), column, row], 0.0)
    above = numpy.where(layer_index < len(ROUTING_LAYERS) - 1, occupancy[layer_index + 1, column, row], 0.0)
    over_macro = numpy.zeros(len(pieces), dtype=bool)
    for xmin, ymin, xmax, ymax in macros:
        over_macro |= (x > xmin) & (x < xmax) & (y > ymin) & (y < ymax)
    environment = {}
    for index, (net, *_) in enumerate(pieces):
        totals = environment.setdefault(net, [0.0, 0.0, 0.0, 0.0])
        totals[0] += length[index] * over_macro[index]
        totals[1] += length[index] * same[index]
        totals[2] += length[index] * (above[index] + below[index]) / 2
        totals[3] += length[index]
    return {net: (over, same / total, adjacent / total) for net, (over, same, adjacent, total) in environment.items()}


def neighbour_share(wires, pitches, step_um=0.5):
    """{net: share of its routed length that has another net's wire on the next track, each side counting half}"""
    nets = {}
    groups = {}
    for net, layer, x1, y1, x2, y2 in wires:
        horizontal = y1 == y2
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        groups.setdefault((layer, horizontal), []).append((nets.setdefault(net, len(nets) + 1),
                                                            y1 if horizontal else x1, low, high))
    covered = numpy.zeros(len(nets) + 1)
    total = numpy.zeros(len(nets) + 1)
    for (layer, _), runs in groups.items():
        owner = numpy.array([run[0] for run in runs])
        cross = numpy.array([run[1] for run in runs])
        offset = numpy.median(numpy.mod(cross, pitches[layer]))
        track = numpy.rint((cross - offset) / pitches[layer]).astype(int) + 2
        start = numpy.floor(numpy.array([run[2] for run in runs]) / step_um).astype(int)
        end = numpy.maximum(numpy.ceil(numpy.array([run[3] for run in runs]) / step_um).astype(int), start + 1)
        raster = numpy.zeros((track.max() + 3, end.max() + 1), dtype=numpy.int32)
        for index in range(len(runs)):
            raster[track[index], start[index]:end[index]] = owner[index]
        for index in range(len(runs)):
            cells = raster[track[index] - 1:track[index] + 2:2, start[index]:end[index]]
            covered[owner[index]] += ((cells != 0) & (cells != owner[index])).sum() / 2
            total[owner[index]] += end[index] - start[index]
    return {net: covered[index] / total[index] for net, index in nets.items() if total[index] > 0}


# SPLIT OF THE CAPACITANCE RATIO
def explained(values, features):
    """Share of the variance of values that a least-squares fit on the features, with a constant, explains."""
    matrix = numpy.column_stack([numpy.ones(len(values))] + features)
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    residual = values - matrix @ solution
    return 1 - residual.var() / values.var()


def split_ratio(long_nets, layer_capacitance):
    """Table rows that split log(estimated / extracted) into a length and a per-micron term.

    Both terms weigh each layer's length with the estimate's own value for that layer, so that the length term
    holds only the difference in wire (total and layer by layer) and the per-micron term only what OpenRCX finds
    on the routed micron that the estimate's layer value does not."""
    weights = numpy.array([layer_capacitance[layer] for layer in ROUTING_LAYERS])
    estimate = numpy.array([[row["estimate_lengths"][layer] for layer in ROUTING_LAYERS] for row in long_nets])
    guide = numpy.array([[row["guide_lengths"].get(layer, 0.0) for layer in ROUTING_LAYERS] for row in long_nets])
    routed = numpy.array([[row["routed_lengths"].get(layer, 0.0) for layer in ROUTING_LAYERS] for row in long_nets])
    estimated = numpy.array([row["estimated_ff"] for row in long_nets])
    extracted = numpy.array([row["extracted_ff"] for row in long_nets])
    ratio = numpy.log(estimated / extracted)
    length = numpy.log(estimate @ weights / (routed @ weights))
    per_micron = numpy.log(routed @ weights / extracted)
    remainder = ratio - length - per_micron
    pin_access = numpy.log(estimate @ weights / (guide @ weights))
    guide_route = numpy.log(guide @ weights / (routed @ weights))
    total_length = numpy.log(estimate.sum(axis=1) / routed.sum(axis=1))
    routed_um = routed.sum(axis=1)
    layer_shares = [routed[:, index] / routed_um for index, layer in enumerate(ROUTING_LAYERS[1:], 1)]
    over_macro = numpy.array([row["over_macro_um"] for row in long_nets]) / routed_um
    same = numpy.array([row["same_layer_occupancy"] for row in long_nets])
    adjacent = numpy.array([row["adjacent_occupancy"] for row in long_nets])
    neighbours = numpy.array([row["neighbour_share"] for row in long_nets])
    vias = numpy.array([row["vias"] for row in long_nets]) / routed_um
    pins = numpy.array([row["pins"] for row in long_nets]) / routed_um
    variance = ratio.var()

    def term(name, values):
        share = numpy.cov(values, ratio, bias=True)[0, 1] / variance
        alone = numpy.exp(values - numpy.median(values))
        return (name, numpy.median(numpy.exp(values)), numpy.percentile(numpy.exp(values), 5),
                numpy.percentile(numpy.exp(values), 95), values.var(), share,
                (abs(alone - 1) <= CAPACITANCE_TOLERANCE).mean())

    terms = [term("route length (estimate / detailed route)", length),
             term("  pin access and guide ends (estimate / guides)", pin_access),
             term("  guides against the detailed route", guide_route),
             term("capacitance per routed um (layer value / OpenRCX)", per_micron),
             term("estimate model remainder", remainder),
             term("ratio estimated / extracted", ratio)]
    drivers = [("layer shares of the routed length", explained(per_micron, layer_shares)),
               ("share of the routed length over a macro", explained(per_micron, [over_macro])),
               (f"track occupancy in {DENSITY_BIN_UM:g} um bins, same and adjacent layers",
                explained(per_micron, [same, adjacent])),
               ("share of the length with a wire on the next track", explained(per_micron, [neighbours])),
               ("vias and pins per routed um", explained(per_micron, [vias, pins])),
               ("all of these", explained(per_micron, layer_shares + [over_macro, same, adjacent, neighbours, vias,
                                                                      pins]))]
    length_drivers = [("total length alone, layers not weighted", explained(length, [total_length])),
                      ("pins per routed um", explained(length, [pins])),
                      ("share of the routed length over a macro", explained(length, [over_macro]))]
    # OpenRCX per routed um, layer by layer, for a wire without and with wires on both next tracks
    columns = numpy.column_stack([routed[:, 1:], routed[:, 1:] * neighbours[:, None]])
    solution, *_ = numpy.linalg.lstsq(columns / extracted[:, None], numpy.ones(len(extracted)), rcond=None)
    count = len(ROUTING_LAYERS) - 1
    by_layer = [(layer, estimate[:, index].sum(), guide[:, index].sum(), routed[:, index].sum(), weights[index],
                 solution[index - 1], solution[index - 1] + solution[count + index - 1])
                for index, layer in enumerate(ROUTING_LAYERS[1:], 1)]
    return terms, drivers, length_drivers, by_layer


def print_split(terms, drivers, length_drivers, by_layer):
    print("split of log(estimated / extracted C), signal nets longer than "
          f"{NET_LENGTH_UM:g} um; share = covariance with the log-ratio over its variance; "
          f"alone = nets within {CAPACITANCE_TOLERANCE:.0%} if only this term varied (about its median)")
    print(f"  {'term':52} {'median':>7} {'5th':>6} {'95th':>6} {'var(log)':>9} {'share':>6} {'alone':>6}")
    for name, median, low, high, variance, share, alone in terms:
        print(f"  {name:52} {median:7.3f} {low:6.3f} {high:6.3f} {variance:9.5f} {share:6.1%} {alone:6.1%}")
    print("  variance of the per-micron term explained by:")
    for name, share in drivers:
        print(f"    {name:60} {share:6.1%}")
    print("  variance of the length term explained by:")
    for name, share in length_drivers:
        print(f"    {name:60} {share:6.1%}")
    print("  by layer, long signal nets: length in mm, estimate's value and OpenRCX's in fF per routed um "
          "(fitted, no wire and wires on both next tracks)")
    print(f"    {'layer':8} {'estimate':>9} {'guides':>9} {'routed':>9} {'value':>7} {'alone':>7} {'flanked':>8}")
    for layer, estimate, guide, routed, value, alone, flanked in by_layer:
        print(f"    {layer:8} {estimate / 1e3:9.1f} {guide / 1e3:9.1f} {routed / 1e3:9.1f} {value:7.4f} {alone:7.4f} "
              f"{flanked:8.4f}")


# PATH REPORTS
def read_paths(path):
    """{endpoint pin: [(driver pin, net, load pF, increment ns, time ns)]} from the launch clock to the endpoint"""
    paths = {}
    stages = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("Startpoint:"):
            stages, pin = [], None
        elif stages is None:
            continue
        elif fields[-1:] == ["(net)"] and stages:
            stages[-1][1] = clean(fields[0])
        elif "data arrival time" in line:
            paths.setdefault(pin, [tuple(stage) for stage in stages])
            stages = None
        elif len(fields) >= 5 and fields[-3] in ("^", "v"):
            pin = clean(fields[-2])
            if fields.index(fields[-3]) == 5:
                stages.append([pin, "", float(fields[1]), float(fields[3]), float(fields[4])])
    if not paths:
        raise CannotRun(f"{path} holds no path")
    return paths


def endpoint_causes(rows, extracted_paths, estimated_paths, nets, count=3):
    """Lines that trace each endpoint's error to clock, short and long nets, and to the stages that differ most"""
    lines = []
    for row in rows:
        name = row["endpoint"]
        if name not in extracted_paths or name not in estimated_paths:
            raise CannotRun(f"endpoint {name} has no path report")
        extracted_stages, estimated_stages = extracted_paths[name], estimated_paths[name]
        difference = row["estimated_arrival_ns"] - row["extracted_arrival_ns"]
        lines.append(f"  {name}: {row['error']:+.2%} ({difference:+.3f} ns)")
        estimated = {stage[0]: stage for stage in estimated_stages}
        common = [stage for stage in extracted_stages if stage[0] in estimated]
        if len(common) < len(extracted_stages) or len(common) < len(estimated_stages):
            lines.append(f"    the paths differ: {len(common)} drivers in common of {len(extracted_stages)} extracted "
                         f"and {len(estimated_stages)} estimated")
        differences = sorted(((estimated[stage[0]][3] - stage[3], stage, estimated[stage[0]]) for stage in common),
                             key=lambda item: -abs(item[0]))
        groups = {"clock nets": [], f"signal nets up to {NET_LENGTH_UM:g} um": [], "longer signal nets": []}
        for item in differences:
            net = nets.get(item[1][1])
            if net:
                label = ("clock nets" if net["class"] == "clock" else f"signal nets up to {NET_LENGTH_UM:g} um"
                         if net["routed_um"] <= NET_LENGTH_UM else "longer signal nets")
                groups[label].append(item)
        for label, group in groups.items():
            lines.append(f"    {len(group)} {label}: {sum(item[0] for item in group):+.3f} ns, wire "
                         f"{sum(nets[item[1][1]]['estimated_ff'] for item in group):.0f} fF estimated against "
                         f"{sum(nets[item[1][1]]['extracted_ff'] for item in group):.0f} fF")
        rest = difference - sum(item[0] for group in groups.values() for item in group)
        lines.append(f"    drivers on one path only, or on nets of neither database: {rest:+.3f} ns")
        extracted_drivers = {stage[0] for stage in extracted_stages}
        only = [nets[stage[1]] for stage in estimated_stages if stage[0] not in extracted_drivers and stage[1] in nets]
        if only:
            longer = sum(net["routed_um"] > NET_LENGTH_UM for net in only)
            lines.append(f"    {len(only)} nets on the estimated path only, {longer} longer than {NET_LENGTH_UM:g} um, "
                         f"wire {sum(net['estimated_ff'] for net in only):.0f} fF "
                         f"estimated against {sum(net['extracted_ff'] for net in only):.0f} fF")
        for change, stage, other in differences[:count]:
            net = nets.get(stage[1])
            terms = (f", net C ratio {net['ratio']:.3f}, guides {net['global_um']:.0f} um against "
                     f"{net['routed_um']:.0f} um routed" if net else "")
            lines.append(f"    {stage[0]} driving {stage[1]}: {change:+.3f} ns, load {other[2] * 1e3:.1f} fF "
                         f"estimated against {stage[2] * 1e3:.1f} fF{terms}")
    return lines


# LEAST SQUARES
def fit(rows, targets, columns):
    """Per-unit values that fit each net's figure in relative terms, none negative."""
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(targets, dtype=float)
    weight = 1.0 / target
    # A layer that carries under 2% of the length is left out, since its value would rest on noise
    length = sum(matrix[:, index].sum() for index, column in enumerate(columns) if column in ROUTING_LAYERS)
    active = [index for index, column in enumerate(columns)
              if matrix[:, index].sum() >= (0.02 * length if column in ROUTING_LAYERS else 1e-9)]
    values = numpy.zeros(len(columns))
    while active:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active] * weight[:, None], target * weight, rcond=None)
        if (solution > 0).all():
            values[active] = solution
            break
        active = [column for column, value in zip(active, solution) if value > 0]
    return dict(zip(columns, values))


def trimmed_fit(rows, targets, columns, band):
    """The fit again on the nets that it already places within twice the band, so that outliers pull it less."""
    values = fit(rows, targets, columns)
    for _ in range(5):
        matrix = numpy.array(rows, dtype=float)
        ratio = matrix @ numpy.array([values[column] for column in columns]) / numpy.array(targets)
        keep = abs(ratio - 1) <= 2 * band
        if keep.sum() < len(targets) / 2:
            break
        values = fit(matrix[keep], numpy.array(targets)[keep], columns)
    return values


def read_rc_file(path):
    """Layer values that the slow corner's estimate uses, whether the file sets each corner apart, and via lines."""
    layers = {}
    vias = []
    per_corner = False
    for line in Path(path).read_text().splitlines():
        pattern = r"\s*set_layer_rc\s+(?:-corner\s+(\S+)\s+)?-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)"
        if match := re.match(pattern, line):
            per_corner |= match[1] is not None
            if match[1] in (None, "slow"):
                layers[match[2]] = (float(match[3]), float(match[4]))
        elif re.match(r"\s*set_layer_rc\s+-via\s", line):
            vias.append(line.strip())
    if not layers:
        raise CannotRun(f"{path} sets no layer RC")
    return layers, per_corner, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("global_db", type=Path, help="global-routed database with its guides")
    parser.add_argument("routed_db", type=Path, help="detail-routed database of the same run")
    parser.add_argument("--sdc", type=Path, default=flow_settings.functional_constraints())
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/ihp-sg13g2")
    parser.add_argument("--sram-lib", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    parser.add_argument("--config", type=Path, default=flow_settings.settings_file(), help="settings that name the macros")
    parser.add_argument("--rc", type=Path, help="layer RC of the stage estimates (default: flow/rc/layer_rc.tcl, "
                        "else the platform's setRC.tcl)")
    parser.add_argument("--rules", type=Path, help="OpenRCX rules (default: the platform's IHP_rcx_patterns.rules)")
    parser.add_argument("--rc-out", type=Path, default=ROOT / "flow/rc/layer_rc.tcl")
    parser.add_argument("--out", type=Path, default=ROOT / "build/rc")
    parser.add_argument("--endpoints", type=int, default=ENDPOINTS)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        return correlate(arguments)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"RC CORRELATION FAIL: cannot run: {error}")
        return 1


def correlate(arguments):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on the PATH")
    platform = arguments.platform.resolve()
    rc_file = arguments.rc or next((path for path in (ROOT / "flow/rc/layer_rc.tcl", platform / "setRC.tcl")
                                    if path.is_file()), platform / "setRC.tcl")
    rules = arguments.rules or platform / "IHP_rcx_patterns.rules"
    for path in (arguments.global_db, arguments.routed_db, arguments.sdc, rc_file, rules, arguments.config):
        if not path.is_file():
            raise CannotRun(f"{path} does not exist")
    settings = read_settings(arguments.config)
    macros = settings.get("MACRO_NAMES", "").split()
    if not settings.get("SHORT_NET_LENGTH"):
        raise CannotRun(f"{arguments.config} sets no SHORT_NET_LENGTH")
    slow_libraries, fast_libraries = libraries(platform, arguments.sram_lib, macros)
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in [*out.glob("*.spef"), *out.glob("*.txt"), *out.glob("*.csv"), *out.glob("*.rpt")]:
        stale.unlink()
    common = {
        "sdc": arguments.sdc.resolve(),
        "slow_libraries": tcl_list(slow_libraries),
        "fast_libraries": tcl_list(fast_libraries),
        "out": out,
        "endpoint_count": arguments.endpoints,
    }

    # EXTRACTION ON THE ROUTED DATABASE
    run_session(out, "extract", {**common, "database": arguments.routed_db.resolve(), "parasitics": "extract",
                                 "rules": rules.resolve(), "capacitance_scale": CAPACITANCE_SCALE["slow"],
                                 "cut_resistance": "{" + " ".join(f"{layer} {ohms}" for layer, ohms in
                                                                  cut_resistance(platform / "lef/sg13g2_tech.lef").items()) + "}",
                                 "reference_endpoints": ""}, arguments.threads)
    extracted_ends = read_endpoints(out / "extract_endpoints.txt")
    worst = sorted(extracted_ends, key=lambda name: extracted_ends[name][1])[:arguments.endpoints]
    if len(worst) < arguments.endpoints:
        raise CannotRun(f"only {len(worst)} setup endpoints are timed, {arguments.endpoints} are compared")
    (out / "reference_endpoints.txt").write_text("\n".join(worst) + "\n")

    # ESTIMATE ON THE GLOBAL-ROUTED DATABASE
    run_session(out, "estimate", {**common, "database": arguments.global_db.resolve(), "parasitics": "estimate",
                                  "rc_file": rc_file.resolve(), "reference_endpoints": out / "reference_endpoints.txt",
                                  "route_parasitics": ROOT / "flow/scripts/route_parasitics.tcl",
                                  "short_net_length": settings["SHORT_NET_LENGTH"],
                                  "probe_layers": tcl_list(ROUTING_LAYERS), "probe_vias": tcl_list(VIAS)},
                arguments.threads)
    estimated_ends = read_endpoints(out / "estimate_reference.txt")

    extracted = read_spef(out / "extracted_slow.spef")
    estimated = read_spef(out / "estimate_slow.spef")
    global_nets = read_nets(out / "estimate_nets.txt")
    routed_nets = read_nets(out / "extract_nets.txt")
    estimate_lengths = {layer: read_spef(out / f"length_{layer}_slow.spef") for layer in ROUTING_LAYERS}
    estimate_vias = read_spef(out / "vias_slow.spef")
    macros, pins, wires = read_geometry(out / "extract_geometry.txt")
    pitches = layer_pitches(platform / "lef/sg13g2_tech.lef")
    environment = wire_environment(wires, macros, pitches)
    neighbours = neighbour_share(wires, pitches)
    for probe in {*out.glob("*_fast.spef"), *out.glob("length_*.spef"), out / "vias_slow.spef"}:
        probe.unlink(missing_ok=True)
    if not any(lengths for *_, lengths in global_nets.values()):
        raise CannotRun(f"{arguments.global_db} has no global-route guides")
    if not any(lengths for *_, lengths in routed_nets.values()):
        raise CannotRun(f"{arguments.routed_db} has no detailed routes")

    # NET CAPACITANCE
    net_rows = []
    for net, (net_class, _, guide_lengths) in global_nets.items():
        if net not in extracted or net not in estimated or net not in routed_nets or routed_nets[net][0] != net_class:
            continue
        _, vias, routed_lengths = routed_nets[net]
        net_rows.append({
            "net": net, "class": net_class,
            "routed_um": sum(routed_lengths.values()), "global_um": sum(guide_lengths.values()), "vias": vias,
            "estimated_ff": estimated[net][0], "extracted_ff": extracted[net][0],
            "estimated_ohm": estimated[net][1], "extracted_ohm": extracted[net][1],
            "estimate_vias": round(estimate_vias.get(net, (0.0, 0.0))[1]),
            "estimate_lengths": {layer: estimate_lengths[layer].get(net, (0.0,))[0] for layer in ROUTING_LAYERS},
            "routed_lengths": routed_lengths, "guide_lengths": guide_lengths, "pins": pins.get(net, 0),
            "over_macro_um": environment.get(net, (0.0,))[0],
            "same_layer_occupancy": environment.get(net, (0.0, 0.0))[1],
            "adjacent_occupancy": environment.get(net, (0.0, 0.0, 0.0))[2],
            "neighbour_share": neighbours.get(net, 0.0),
        })
    long_nets = [row for row in net_rows if row["class"] == "signal" and row["routed_um"] > NET_LENGTH_UM
                 and row["extracted_ff"] > 0]
    if not long_nets:
        raise CannotRun(f"no signal net longer than {NET_LENGTH_UM:g} um is in both parasitics")
    for row in net_rows:
        row["ratio"] = row["estimated_ff"] / row["extracted_ff"] if row["extracted_ff"] > 0 else float("nan")
    within = sum(abs(row["ratio"] - 1) <= CAPACITANCE_TOLERANCE for row in long_nets)
    net_share = within / len(long_nets)
    ratios = numpy.array([row["ratio"] for row in long_nets])
    print(f"nets: {len(net_rows)} compared, {len(long_nets)} signal nets longer than {NET_LENGTH_UM:g} um")
    print(f"capacitance: {within} of {len(long_nets)} ({net_share:.1%}) within {CAPACITANCE_TOLERANCE:.0%} "
          f"of OpenRCX, estimate/extracted median {numpy.median(ratios):.3f}, "
          f"5th to 95th percentile {numpy.percentile(ratios, 5):.3f} to {numpy.percentile(ratios, 95):.3f}")

    # SPLIT OF THE RATIO
    base_layers, per_corner, base_vias = read_rc_file(rc_file)
    terms, drivers, length_drivers, by_layer = split_ratio(
        long_nets, {layer: base_layers.get(layer, (0.0, 0.0))[1] * 1e3 for layer in ROUTING_LAYERS})
    print_split(terms, drivers, length_drivers, by_layer)
    columns = ("term", "median", "p5", "p95", "log_variance", "share", "alone")
    write_csv(out / "rc_split.csv", [dict(zip(columns, row)) for row in terms] +
              [{"term": "per-micron term: " + name, "share": share} for name, share in drivers] +
              [{"term": "length term: " + name, "share": share} for name, share in length_drivers] +
              [{"term": f"{layer} fF/um: estimate {value:.4f}, OpenRCX alone {alone:.4f}, flanked {flanked:.4f}"}
               for layer, _, _, _, value, alone, flanked in by_layer])

    # ENDPOINT DELAY
    end_rows = []
    for name in worst:
        if name not in estimated_ends:
            raise CannotRun(f"endpoint {name} is not timed on the global-routed database")
        extracted_arrival, extracted_slack = extracted_ends[name]
        estimated_arrival, estimated_slack = estimated_ends[name]
        end_rows.append({"endpoint": name, "extracted_arrival_ns": extracted_arrival,
                         "estimated_arrival_ns": estimated_arrival, "extracted_slack_ns": extracted_slack,
                         "estimated_slack_ns": estimated_slack,
                         "error": (estimated_arrival - extracted_arrival) / extracted_arrival})
    errors = numpy.array([row["error"] for row in end_rows])
    delay_within = int((abs(errors) <= DELAY_TOLERANCE).sum())
    worst_end = max(end_rows, key=lambda row: abs(row["error"]))
    print(f"endpoints: {delay_within} of {len(end_rows)} within {DELAY_TOLERANCE:.0%} of the extracted data arrival, "
          f"mean error {errors.mean():+.2%}, largest {worst_end['error']:+.2%} at {worst_end['endpoint']}")

    # ENDPOINT CAUSES
    # Endpoints beyond the tolerance, else the three largest errors, traced stage by stage
    beyond = [row for row in end_rows if abs(row["error"]) > DELAY_TOLERANCE]
    traced = beyond or sorted(end_rows, key=lambda row: -abs(row["error"]))[:3]
    print(f"endpoint causes, {'those beyond' if beyond else 'none beyond'} {DELAY_TOLERANCE:.0%}"
          f"{'' if beyond else ', the three largest errors'}:")
    extracted_paths = read_paths(out / "extract_paths.rpt")
    estimated_paths = read_paths(out / "estimate_reference_paths.rpt")
    for line in endpoint_causes(traced, extracted_paths, estimated_paths, {row["net"]: row for row in net_rows}):
        print(line)
    print(f"worst setup slack: extracted {end_rows[0]['extracted_slack_ns']:.3f} ns, "
          f"estimated {end_rows[0]['estimated_slack_ns']:.3f} ns at {end_rows[0]['endpoint']}")

    # LAYER FIT
    # Capacitance is fitted on the nets that the target counts, against the lengths that the estimate multiplies.
    # Resistance is fitted the same way, with one value for every via between Metal1 and Metal5.
    model = numpy.array([sum(base_layers.get(layer, (0.0, 0.0))[1] * 1e3 * row["estimate_lengths"][layer]
                             for layer in ROUTING_LAYERS) / row["estimated_ff"] for row in long_nets])
    print(f"estimate model: layer lengths times layer capacitance give {numpy.median(model):.3f} of the estimated "
          f"capacitance (median), {(abs(model - 1) <= 0.02).mean():.1%} of long signal nets within 2%")
    fitted = [row for row in net_rows if row["extracted_ff"] > 0 and row["routed_um"] > NET_LENGTH_UM]
    capacitance = trimmed_fit([[row["estimate_lengths"][layer] for layer in ROUTING_LAYERS] for row in fitted],
                              [row["extracted_ff"] for row in fitted], ROUTING_LAYERS, CAPACITANCE_TOLERANCE)
    resistive = [row for row in fitted if row["extracted_ohm"] > 0]
    resistance = trimmed_fit([[row["estimate_lengths"][layer] for layer in ROUTING_LAYERS] + [row["estimate_vias"]]
                              for row in resistive], [row["extracted_ohm"] for row in resistive],
                             ROUTING_LAYERS + ["via"], CAPACITANCE_TOLERANCE)
    layers = {}
    kept_scale = 1.0 if per_corner else CAPACITANCE_SCALE["slow"]
    for layer in ROUTING_LAYERS:
        base_resistance, base_capacitance = base_layers.get(layer, (0.0, 0.0))
        base_capacitance *= kept_scale
        # A layer with too little wire to fit keeps the value of the estimate, in set_layer_rc's kohm and pF per um
        fitted_resistance = layer in FIT_LAYERS and resistance[layer] > 0
        fitted_capacitance = layer in FIT_LAYERS and capacitance[layer] > 0
        layers[layer] = ((resistance[layer] * 1e-3 if fitted_resistance else base_resistance,
                          capacitance[layer] * 1e-3 if fitted_capacitance else base_capacitance),
                         ", ".join(name + " kept" for name, fitted_value in (("resistance", fitted_resistance),
                                   ("capacitance", fitted_capacitance)) if not fitted_value))
    predicted = numpy.array([sum(capacitance[layer] * row["estimate_lengths"][layer] for layer in ROUTING_LAYERS)
                             / row["extracted_ff"] for row in long_nets])
    print(f"fit: {len(fitted)} nets for capacitance, {len(resistive)} for resistance, via {resistance['via']:.2f} ohm; "
          f"with the fitted values {(abs(predicted - 1) <= CAPACITANCE_TOLERANCE).mean():.1%} of the long signal nets "
          f"would lie within {CAPACITANCE_TOLERANCE:.0%}")
    for layer, ((layer_resistance, layer_capacitance), kept) in layers.items():
        base_resistance, base_capacitance = base_layers.get(layer, (0.0, 0.0))
        print(f"  {layer}: {layer_resistance:.4e} kohm/um {layer_capacitance:.4e} pF/um "
              f"(estimate had {base_resistance:.4e} {base_capacitance:.4e}){', ' + kept if kept else ''}")

    # WIRE RC BY NET CLASS
    # Placement estimates use one value per class, weighted by the layers that the class is routed on
    wire = {}
    for net_class in ("signal", "clock"):
        totals = {layer: sum(row["routed_lengths"].get(layer, 0.0) for row in net_rows if row["class"] == net_class)
                  for layer in FIT_LAYERS}
        length = sum(totals.values())
        if length <= 0:
            raise CannotRun(f"no {net_class} net is routed on {FIT_LAYERS[0]} to {FIT_LAYERS[-1]}")
        wire[net_class] = tuple(sum(layers[layer][0][index] * totals[layer] for layer in FIT_LAYERS) / length
                                for index in (0, 1))

    if resistance["via"] > 0:
        base_vias = [line for line in base_vias if line.split()[2] not in VIAS]
        base_vias += [f"set_layer_rc -via {via} -resistance {resistance['via'] * 1e-3:.5e}" for via in VIAS]
    source = f"{arguments.global_db.name} and {arguments.routed_db.name} against {rules.name}"
    write_rc_file(arguments.rc_out, layers, wire, base_vias, source)
    write_csv(out / "rc_nets.csv", [{**{key: value for key, value in row.items() if not key.endswith("_lengths")},
                                     **{f"estimate_{layer}_um": row["estimate_lengths"][layer] for layer in ROUTING_LAYERS}}
                                    for row in net_rows])
    write_csv(out / "rc_endpoints.csv", end_rows)
    print(f"wrote {arguments.rc_out}, {out / 'rc_nets.csv'} and {out / 'rc_endpoints.csv'}")

    passed = net_share >= NET_SHARE and delay_within == len(end_rows)
    print(f"RC CORRELATION {'PASS' if passed else 'FAIL'}: capacitance {net_share:.1%} of nets within "
          f"{CAPACITANCE_TOLERANCE:.0%} (target {NET_SHARE:.0%}), delay {delay_within} of {len(end_rows)} endpoints "
          f"within {DELAY_TOLERANCE:.0%} (target all)")
    return 0 if passed else 1


def write_rc_file(path, layers, wire, vias, source):
    scale = CAPACITANCE_SCALE["fast"] / CAPACITANCE_SCALE["slow"]
    lines = [f"# Generated by scripts/rc_correlation.py from {source}. Do not edit.", ""]
    for corner, factor in (("slow", 1.0), ("fast", scale)):
        lines.append(f"# {corner.upper()} CORNER")
        for layer, ((resistance, capacitance), _) in layers.items():
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.5e} "
                         f"-capacitance {max(capacitance * factor, 1e-10):.5e}")
        for net_class, (resistance, capacitance) in wire.items():
            lines.append(f"set_wire_rc -corner {corner} -{net_class} -resistance {resistance:.5e} "
                         f"-capacitance {capacitance * factor:.5e}")
        lines.append("")
    lines.append("# VIAS")
    lines += vias
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_csv(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(dict.fromkeys(key for row in rows for key in row)))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value for key, value in row.items()})


if __name__ == "__main__":
    sys.exit(main())
