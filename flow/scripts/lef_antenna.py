# HAND-OFF VIEWS: antenna data and clock use on the abstract's pins
# Run by `make views` inside `openroad -python` after views.tcl has written the abstract LEF. OpenROAD's abstract
# carries no antenna values, so a chip router would judge a net that crosses the block's edge on its own wires only.
# For each signal pin this adds, from the routed database:
#   ANTENNAPARTIALMETALAREA  the block's own wire area on that net, per routing layer (um2)
#   ANTENNADIFFAREA          the diffusion on the net inside the block: drivers' outputs and diodes (um2)
#   ANTENNAGATEAREA          the gate area of the cell inputs on the net (um2), under ANTENNAMODEL OXIDE1
# and marks the pins that the functional constraints clock (create_clock on a port) USE CLOCK.
# Environment: STAB_DIR (6_final.odb), VIEWS_DIR and DESIGN_NAME (the LEF, rewritten in place), PLATFORM_DIR
# (technology LEF, to read the result back), SDC_FILE (the level's functional SDC).
# Any pin that cannot be matched between the LEF and the database stops the script with an error.
import os
import re
import sys

import odb


def fail(message):
    print(f"[ERROR lef_antenna] {message}")
    sys.exit(1)


def constraint_lines(sdc_path):
    """The file's lines, with those of each constraint file beside it that it sources."""
    with open(sdc_path) as file:
        lines = file.read().splitlines()
    for line in list(lines):
        sibling = re.match(r"\s*source \[file join \[file dirname \[info script\]\] (\S+)\]", line)
        if sibling:
            lines += constraint_lines(os.path.join(os.path.dirname(sdc_path), sibling[1]))
    return lines


def clock_ports(sdc_path):
    ports = set()
    for line in constraint_lines(sdc_path):
        if line.lstrip().startswith("create_clock"):
            ports.update(re.findall(r"get_ports\s+\{?([A-Za-z_]\w*(?:\[\d+\])?)", line))
    if not ports:
        fail(f"no create_clock on a port in {sdc_path} or the files it sources")
    return ports


def net_antenna(block, bterm):
    dbu = block.getDbUnitsPerMicron()
    net = bterm.getNet()
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(area for area, _ in mterm.getDiffArea())
    metal = {}
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                layer = shape.layer.getName()
                metal[layer] = metal.get(layer, 0.0) + box.getDX() * box.getDY() / (dbu * dbu)
    return gate, diff, metal


def main():
    stage_dir = os.environ["STAB_DIR"]
    design = os.environ["DESIGN_NAME"]
    lef_path = os.path.join(os.environ["VIEWS_DIR"], f"{design}.lef")
    tech_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_tech.lef")
    clocks = clock_ports(os.environ["SDC_FILE"])

    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(stage_dir, "6_final.odb"))
    block = db.getChip().getBlock()
    signal_pins = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() in ("SIGNAL", "CLOCK")}
    missing = clocks - set(signal_pins)
    if missing:
        fail(f"clocked ports without a block pin: {sorted(missing)}")

    with open(lef_path) as file:
        text = file.read()
    pin_block = re.compile(r"(  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;\n)")
    seen = set()

    def annotate(match):
        header, name, direction, use = match.groups()
        if use in ("POWER", "GROUND"):
            return header
        if name not in signal_pins:
            fail(f"LEF pin {name} is no signal pin of the block")
        seen.add(name)
        gate, diff, metal = net_antenna(block, signal_pins[name])
        lines = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {'CLOCK' if name in clocks else use} ;"]
        for layer in sorted(metal):
            lines.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
        if direction == "INPUT" and gate == 0:
            fail(f"input pin {name} reaches no gate")
        if direction == "OUTPUT" and diff == 0:
            fail(f"output pin {name} has no driver")
        return "\n".join(lines) + "\n"

    text, count = pin_block.subn(annotate, text)
    if count == 0:
        fail(f"no PIN block of the expected form in {lef_path}")
    unmatched = set(signal_pins) - seen
    if unmatched:
        fail(f"signal pins missing from the LEF: {sorted(unmatched)[:5]} ({len(unmatched)})")
    generated = ("# Generated by make views (flow/scripts/views.tcl, write_abstract_lef, and flow/scripts/lef_antenna.py)"
                 " from the routed database; not edited by hand.\n")
    with open(lef_path, "w") as file:
        file.write(generated + text)

    # Read the result back as a library and check that every signal pin kept its antenna data
    check = odb.dbDatabase.create()
    odb.read_lef(check, tech_lef)
    odb.read_lef(check, lef_path)
    master = check.findMaster(design)
    if master is None:
        fail(f"{lef_path} read back without the macro {design}")
    for name in seen:
        mterm = master.findMTerm(name)
        if mterm is None:
            fail(f"pin {name} lost on reading back")
        has_gate = mterm.hasDefaultAntennaModel() and mterm.getDefaultAntennaModel().getGateArea()
        if not (has_gate or mterm.getDiffArea()):
            fail(f"pin {name} read back without antenna data")
        if (name in clocks) != (mterm.getSigType() == "CLOCK"):
            fail(f"pin {name} read back with use {mterm.getSigType()}")
    print(f"lef_antenna: {len(seen)} signal pins annotated in {lef_path}, clock pins {sorted(clocks)}")


main()
