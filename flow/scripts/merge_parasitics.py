import argparse
import re
import sys
from pathlib import Path


def read_blocks(path):
    """The header up to the first net, and {net: its *D_NET block} in file order."""
    header = []
    nets = {}
    block = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                block = [line]
                nets[line.split()[1]] = block
            elif block is None:
                header.append(line)
            else:
                block.append(line)
                if line.startswith("*END"):
                    block = None
    if not nets:
        sys.exit(f"{path} holds no *D_NET")
    return header, nets


def wire_capacitance(rc_file, corner):
    """The Steiner estimate's signal wire capacitance in pF/um, as set_wire_rc gives it for the corner."""
    for line in Path(rc_file).read_text().splitlines():
        match = re.match(rf"\s*set_wire_rc\s+-corner\s+{corner}\s+-signal\s+.*-capacitance\s+(\S+)", line)
        if match:
            return float(match[1])
    sys.exit(f"{rc_file} sets no signal wire capacitance for the {corner} corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("name")
    parser.add_argument("--length", type=float, required=True, help="Steiner length in um under which a net is short")
    parser.add_argument("--rc", type=Path, required=True, help="the layer RC file that set the estimates")
    parser.add_argument("--corner", default="slow", help="the corner whose Steiner lengths pick the short nets")
    arguments = parser.parse_args()

    corners = sorted(path.name[len(arguments.name) + len("_global_route_"):-len(".spef")]
                     for path in arguments.folder.glob(f"{arguments.name}_global_route_*.spef"))
    if arguments.corner not in corners:
        sys.exit(f"no {arguments.name}_global_route_{arguments.corner}.spef in {arguments.folder}")

    # SHORT NETS
    _, steiner = read_blocks(arguments.folder / f"{arguments.name}_steiner_{arguments.corner}.spef")
    per_um = wire_capacitance(arguments.rc, arguments.corner)
    short = {net for net, block in steiner.items() if float(block[0].split()[2]) / per_um < arguments.length}

    # MERGE BY CORNER
    for corner in corners:
        header, routed = read_blocks(arguments.folder / f"{arguments.name}_global_route_{corner}.spef")
        _, steiner = read_blocks(arguments.folder / f"{arguments.name}_steiner_{corner}.spef")
        if steiner.keys() != routed.keys():
            sys.exit(f"{corner}: the two estimates hold different nets "
                     f"({len(steiner.keys() ^ routed.keys())} in one only)")
        with open(arguments.folder / f"{arguments.name}_{corner}.spef", "w") as stream:
            stream.writelines(header)
            for net, block in routed.items():
                stream.writelines(steiner[net] if net in short else block)
        print(f"{corner}: {len(short)} of {len(routed)} nets under {arguments.length:g} um take the Steiner estimate")


if __name__ == "__main__":
    main()
