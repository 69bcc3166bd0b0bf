#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    """Routing text of each net and special net in a DEF, keyed by section and name."""
    nets = {}
    section = None
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                nets[(section, name)] = " ".join(text)
                name = None
    if not nets:
        raise SystemExit(f"REROUTED: no nets read from {path}")
    return nets


def wiring(text):
    """The net's shapes as a sorted list of strings, connections left out."""
    index = text.find("+ ROUTED")
    if index < 0:
        index = text.find("+ FIXED")
    if index < 0:
        return []
    return sorted(part.strip() for part in text[index:].split("NEW"))


def points(text):
    found = []
    last = (0, 0)
    for x, y in POINT.findall(text):
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        found.append(point)
        last = point
    return found


def main():
    parser = argparse.ArgumentParser(description="nets whose wires differ between two DEFs of one design")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--planned", required=True, help="the ECO's list of touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    with open(args.planned) as stream:
        planned = {line.strip() for line in stream if line.strip()}
    if not planned:
        raise SystemExit("REROUTED: the ECO's list of touched nets is empty")

    changed = []
    for key in sorted(set(before) | set(after)):
        old = wiring(before.get(key, ""))
        new = wiring(after.get(key, ""))
        if old != new:
            changed.append(key)
    missing = sorted(planned - {name for _, name in changed})

    # Each net beyond the plan is named with the planned net whose new wires pass nearest its changed shapes
    planned_points = {name: points(" ".join(wiring(after.get(("NETS", name), "")))) for name in planned}
    rows = []
    for section, name in changed:
        if name in planned and section == "NETS":
            continue
        old = set(wiring(before.get((section, name), "")))
        new = set(wiring(after.get((section, name), "")))
        moved = points(" ".join(sorted(old ^ new)))
        best = (float("inf"), "")
        for other, others in planned_points.items():
            for x, y in moved:
                for ox, oy in others:
                    distance = abs(x - ox) + abs(y - oy)
                    if distance < best[0]:
                        best = (distance, other)
        rows.append((section, name, len(old - new), len(new - old), best[1], best[0]))

    with open(args.out, "w") as stream:
        stream.write("section,net,shapes_removed,shapes_added,nearest_planned_net,distance_dbu\n")
        for row in rows:
            stream.write(",".join(str(value) for value in row) + "\n")
    print(f"REROUTED: {len(changed)} nets with changed wires, {len(changed) - len(rows)} of them planned, "
          f"{len(rows)} beyond the plan ({args.out})")
    for row in rows:
        print(f"  {row[0]} {row[1]}: {row[2]} shapes removed, {row[3]} added, nearest planned net {row[4]} "
              f"at {row[5]} dbu")
    if missing:
        print(f"REROUTED: planned nets with unchanged wires: {' '.join(missing)}")
    sys.exit(0)


if __name__ == "__main__":
    main()
