import argparse
import csv
import subprocess
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings
import rc_correlation as rc

ROOT = Path(__file__).resolve().parent.parent

LAYERS = rc.ROUTING_LAYERS
FIT = rc.FIT_LAYERS


def load(session):
    routed = rc.read_nets(session / "extract_nets.txt")
    guides = rc.read_nets(session / "estimate_nets.txt")
    rows = []
    for row in csv.DictReader(open(session / "rc_nets.csv")):
        net = row["net"]
        rows.append({"net": net, "class": row["class"], "routed_um": float(row["routed_um"]),
                     "estimated_ff": float(row["estimated_ff"]), "extracted_ff": float(row["extracted_ff"]),
                     "estimate": numpy.array([float(row[f"estimate_{layer}_um"]) for layer in LAYERS]),
                     "guide": numpy.array([guides[net][2].get(layer, 0.0) for layer in LAYERS]),
                     "routed": numpy.array([routed[net][2].get(layer, 0.0) for layer in LAYERS])})
    return rows, routed


def figures(name, predicted, extracted, population="long signal nets"):
    ratio = predicted / extracted
    within = numpy.mean(abs(ratio - 1) <= rc.CAPACITANCE_TOLERANCE)
    print(f"{name}: {within:.1%} of {len(ratio)} {population} within 10%, median {numpy.median(ratio):.3f}, "
          f"5th to 95th percentile {numpy.percentile(ratio, 5):.3f} to {numpy.percentile(ratio, 95):.3f}")
    return within


def max_share(columns, extracted, start):
    values = numpy.array(start, dtype=float)

    def share(trial):
        return numpy.mean(abs(columns @ trial / extracted - 1) <= rc.CAPACITANCE_TOLERANCE)

    best = share(values)
    for step in (0.2, 0.1, 0.05, 0.02, 0.01, 0.005):
        improved = True
        while improved:
            improved = False
            for index in range(len(values)):
                for factor in numpy.linspace(1 - step, 1 + step, 9):
                    trial = values.copy()
                    trial[index] = values[index] * factor if values[index] != 0 else (factor - 1)
                    if share(trial) > best + 1e-12:
                        best, values, improved = share(trial), trial, True
    return values


def relative_fit(columns, extracted):
    weight = 1.0 / extracted
    solution, *_ = numpy.linalg.lstsq(columns * weight[:, None], extracted * weight, rcond=None)
    return solution


def openroad(script, settings, log):
    lines = [f"set {key} {{{value}}}" if not str(value).startswith("{") else f"set {key} {value}"
             for key, value in settings.items()]
    lines.append(f"source {{{Path(__file__).parent / 'rc_scaled_timing.tcl'}}}")
    script.write_text("\n".join(lines) + "\n")
    with open(log, "w") as stream:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", str(script)],
                       stdout=stream, stderr=subprocess.STDOUT, check=True)


def scale_spef(source, target, factors):
    """Each net's capacitance times its factor. The estimate's SPEF leaves out the capacitance that the estimator puts
    on pin nodes (half of each pin-access wire), which its D_NET total still counts, so the difference is put back
    in equal parts on the net's pins, else the SPEF read back times faster than the estimate itself."""
    with open(source) as reader, open(target, "w") as writer:
        block = []
        for line in reader:
            if line.startswith("*D_NET"):
                block = [line]
            elif block:
                block.append(line)
                if line.startswith("*END"):
                    writer.write(scale_net(block, factors))
                    block = []
            else:
                writer.write(line)


def scale_net(block, factors):
    name, total = block[0].split()[1:3]
    factor = factors.get(rc.clean(name), 1.0)
    pins = [line.split()[1] for line in block if line.startswith(("*I ", "*P "))]
    start = block.index("*CAP\n")
    end = next(index for index in range(start + 1, len(block)) if block[index].startswith(("*RES", "*END")))
    caps = [line.split() for line in block[start + 1:end] if len(line.split()) == 3]
    missing = max(float(total) - sum(float(fields[2]) for fields in caps), 0.0)
    lines = [f"*D_NET {name} {float(total) * factor:.6g}\n", *block[1:start + 1]]
    lines += [f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n" for fields in caps]
    lines += [f"{len(caps) + index + 1} {pin} {missing * factor / len(pins):.6g}\n" for index, pin in enumerate(pins)]
    return "".join(lines + block[end:])


def endpoint_figures(name, result, session):
    extracted = rc.read_endpoints(session / "extract_endpoints.txt")
    estimated = rc.read_endpoints(result)
    errors = numpy.array([(estimated[end][0] - extracted[end][0]) / extracted[end][0] for end in estimated])
    worst = max(estimated, key=lambda end: abs(estimated[end][0] - extracted[end][0]) / extracted[end][0])
    print(f"{name}: {(abs(errors) <= rc.DELAY_TOLERANCE).sum()} of {len(errors)} endpoints within 5%, "
          f"mean {errors.mean():+.2%}, largest {max(errors, key=abs):+.2%} at {worst}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("session", type=Path, help="output folder of scripts/rc_correlation.py")
    parser.add_argument("global_db", type=Path)
    parser.add_argument("--rc", type=Path, default=ROOT / "flow/rc/layer_rc.tcl")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/ihp-sg13g2")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    rows, routed = load(arguments.session)
    long = [row for row in rows if row["class"] == "signal" and row["routed_um"] > rc.NET_LENGTH_UM
            and row["extracted_ff"] > 0]
    estimate = numpy.array([row["estimate"] for row in long])
    guide = numpy.array([row["guide"] for row in long])
    extracted = numpy.array([row["extracted_ff"] for row in long])
    layers, _, vias = rc.read_rc_file(arguments.rc)
    committed = numpy.array([layers[layer][1] * 1e3 for layer in LAYERS])
    figures("committed layer values", estimate @ committed, extracted)

    # LENGTH CHECK: guides without the pin-access stubs
    figures("guide length, least squares", guide @ relative_fit(guide, extracted), extracted)
    figures("guide length, largest share", guide @ max_share(guide, extracted, relative_fit(guide, extracted)), extracted)

    # ATTEMPT A: layer values that maximise the share within the band, on the estimate's own length
    values = max_share(estimate, extracted, committed)
    values[0] = committed[0]
    figures("attempt A, layer values for the largest share", estimate @ values, extracted)
    print("  values fF/um: " + ", ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS, values)))
    candidate = {}
    for index, layer in enumerate(LAYERS):
        candidate[layer] = ((layers[layer][0], values[index] * 1e-3), "")
    wire = {}
    for net_class in ("signal", "clock"):
        totals = {layer: sum(lengths.get(layer, 0.0) for name, (kind, _, lengths) in routed.items() if kind == net_class)
                  for layer in FIT}
        length = sum(totals.values())
        wire[net_class] = tuple(sum(candidate[layer][0][index] * totals[layer] for layer in FIT) / length
                                for index in (0, 1))
    rc.write_rc_file(out / "layer_rc_share.tcl", candidate, wire, vias, "")
    text = (out / "layer_rc_share.tcl").read_text().split("\n", 1)[1]
    (out / "layer_rc_share.tcl").write_text(
        f"# Generated by rc_attempts.py from the rc_correlation.py outputs in {arguments.session.resolve()}: layer values\n"
        "# chosen for the largest share of long signal nets within 10%, resistance and vias as committed. Do not edit.\n"
        + text)
    print(f"  wrote {out / 'layer_rc_share.tcl'}")

    # ATTEMPT B: per-net scaling by the global-route congestion along the net's guides
    macros, _, guide_wires = rc.read_geometry(arguments.session / "estimate_geometry.txt")
    congestion = rc.wire_environment(guide_wires, macros, rc.layer_pitches(arguments.platform / "lef/sg13g2_tech.lef"),
                                     bin_um=7.2)
    same = numpy.array([congestion.get(row["net"], (0, 0, 0))[1] for row in long])
    adjacent = numpy.array([congestion.get(row["net"], (0, 0, 0))[2] for row in long])
    same_mean, adjacent_mean = same.mean(), adjacent.mean()

    def columns(lengths, same, adjacent):
        return numpy.column_stack([lengths[:, 1:], lengths[:, 1:] * (same - same_mean)[:, None],
                                   lengths[:, 1:] * (adjacent - adjacent_mean)[:, None]])

    model = columns(estimate, same, adjacent)
    coefficients = max_share(model, extracted, relative_fit(model, extracted))
    figures("attempt B, layer values scaled by guide congestion", model @ coefficients, extracted)
    print(f"  congestion means: same layer {same_mean:.3f}, adjacent {adjacent_mean:.3f}; coefficients "
          + " ".join(f"{value:.4f}" for value in coefficients))
    guide_model = columns(guide, same, adjacent)
    figures("  the same scaling on guide length without pin access",
            guide_model @ max_share(guide_model, extracted, relative_fit(guide_model, extracted)), extracted)
    signal = [row for row in rows if row["class"] == "signal" and row["estimated_ff"] > 0]
    all_same = numpy.array([congestion.get(row["net"], (0, same_mean, adjacent_mean))[1] for row in signal])
    all_adjacent = numpy.array([congestion.get(row["net"], (0, same_mean, adjacent_mean))[2] for row in signal])
    predicted = columns(numpy.array([row["estimate"] for row in signal]), all_same, all_adjacent) @ coefficients
    factors = {row["net"]: max(value, 1e-6) / row["estimated_ff"] for row, value in zip(signal, predicted)}
    scale_spef(arguments.session / "estimate_slow.spef", out / "estimate_congestion.spef", factors)
    long_factors = {row["net"]: factors[row["net"]] for row in signal if row["estimate"].sum() > rc.NET_LENGTH_UM}
    clock = [row for row in rows if row["class"] == "clock" and row["estimated_ff"] > 0
             and row["estimate"].sum() > rc.NET_LENGTH_UM and row["net"] in congestion]
    clock_predicted = columns(numpy.array([row["estimate"] for row in clock]),
                              numpy.array([congestion[row["net"]][1] for row in clock]),
                              numpy.array([congestion[row["net"]][2] for row in clock])) @ coefficients
    clock_factors = {**long_factors, **{row["net"]: max(value, 1e-6) / row["estimated_ff"]
                                        for row, value in zip(clock, clock_predicted)}}
    clock_extracted = numpy.array([row["extracted_ff"] for row in clock])
    figures("  committed values", numpy.array([row["estimated_ff"] for row in clock]), clock_extracted,
            "clock nets over 50 um")
    figures("  scaled", clock_predicted, clock_extracted, "clock nets over 50 um")
    scale_spef(arguments.session / "estimate_slow.spef", out / "estimate_congestion_clock.spef", clock_factors)
    scale_spef(arguments.session / "estimate_slow.spef", out / "estimate_congestion_long.spef", long_factors)
    figures("attempt B, scaled only where the estimate's length is over 50 um",
            numpy.array([row["estimated_ff"] * long_factors.get(row["net"], 1.0) for row in long]), extracted)
    scale_spef(arguments.session / "estimate_slow.spef", out / "estimate_control.spef", {})

    settings = flow_settings.read_settings()
    slow, fast = rc.libraries(arguments.platform, Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib"),
                              settings["MACRO_NAMES"].split())
    common = {"slow_libraries": rc.tcl_list(slow), "fast_libraries": rc.tcl_list(fast),
              "database": arguments.global_db.resolve(), "sdc": flow_settings.functional_constraints(settings),
              "reference_endpoints": arguments.session / "reference_endpoints.txt"}
    processes = []
    for name in ("control", "congestion", "congestion_long", "congestion_clock"):
        settings = {**common, "spef": out / f"estimate_{name}.spef", "result": out / f"endpoints_{name}.txt"}
        lines = [f"set {key} {{{value}}}" if not str(value).startswith("{") else f"set {key} {value}"
                 for key, value in settings.items()]
        lines.append(f"source {{{Path(__file__).parent / 'rc_scaled_timing.tcl'}}}")
        (out / f"timing_{name}.tcl").write_text("\n".join(lines) + "\n")
        processes.append(subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit",
                                           str(out / f"timing_{name}.tcl")], stdout=open(out / f"timing_{name}.log", "w"),
                                          stderr=subprocess.STDOUT))
    for process in processes:
        if process.wait():
            raise SystemExit(f"timing session failed: {process.args}")
    endpoint_figures("control, the estimate's own SPEF read back", out / "endpoints_control.txt", arguments.session)
    endpoint_figures("attempt B, congestion-scaled SPEF", out / "endpoints_congestion.txt", arguments.session)
    endpoint_figures("attempt B, scaled only where the estimate's length is over 50 um",
                     out / "endpoints_congestion_long.txt", arguments.session)
    endpoint_figures("attempt B, the same and clock nets over 50 um scaled as well",
                     out / "endpoints_congestion_clock.txt", arguments.session)


if __name__ == "__main__":
    main()
