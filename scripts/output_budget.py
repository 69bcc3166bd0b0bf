import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
PORT = "px_out_data"


class CannotDerive(Exception):
    pass


# LIBERTY ARCS
def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise CannotDerive("unbalanced braces")


def numbers(block, name):
    match = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', block)
    if not match:
        raise CannotDerive(f"no {name}")
    return [float(value) for value in match[1].split(",")]


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise CannotDerive("a table whose index and values differ in length")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def clock_to_output(path, clock, load_pf):
    """{bit: worse of the rising and falling clock-to-output delay at load_pf}"""
    if not path.is_file():
        raise CannotDerive(f"{path} is missing")
    text = path.read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not unit or unit[1].lower() != "pf":
        raise CannotDerive(f"{path} does not give loads in pF")
    delays = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?' + PORT + r'\[(\d+)\]"?\s*\)\s*\{', text):
        bit = int(match[1])
        pin = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
            arc = pin[timing.end() - 1:block_end(pin, timing.end() - 1) + 1]
            if not re.search(r'related_pin\s*:\s*"?' + clock + r'"?\s*;', arc):
                continue
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
                continue
            worst = None
            for table in ("cell_rise", "cell_fall"):
                found = re.search(r"\b" + table + r"\s*\(\s*\w*\s*\)\s*\{", arc)
                if not found:
                    raise CannotDerive(f"{path}: {PORT}[{bit}] has no {table} on {clock}")
                body = arc[found.end() - 1:block_end(arc, found.end() - 1) + 1]
                if re.search(r"\bindex_2\s*\(", body):
                    raise CannotDerive(f"{path}: {PORT}[{bit}] {table} has a second index, which is not read here")
                try:
                    delay = interpolate(numbers(body, "index_1"), numbers(body, "values"), load_pf)
                except CannotDerive as error:
                    raise CannotDerive(f"{path}: {PORT}[{bit}] {table}: {error}")
                worst = delay if worst is None else max(worst, delay)
            delays[bit] = worst
    if not delays:
        raise CannotDerive(f"{path} has no {PORT} arc on {clock}")
    bus = re.search(r'\btype\s*\(\s*"?' + PORT + r'"?\s*\)\s*\{([^}]*)\}', text)
    if not bus:
        raise CannotDerive(f"{path} declares no {PORT} bus type")
    ends = [int(value) for value in re.findall(r"bit_(?:from|to)\s*:\s*(\d+)\s*;", bus[1])]
    if len(ends) != 2:
        raise CannotDerive(f"{path}: cannot read the {PORT} bus range")
    missing = sorted(set(range(min(ends), max(ends) + 1)) - set(delays))
    if missing:
        raise CannotDerive(f"{path} has no {clock} arc on {PORT} bits {missing}")
    return delays


# REGISTER ARRIVALS
def register_arrivals(path, clock):
    """{bit: late arrival at the clock pin of the register named after PORT[bit]}"""
    if not path.is_file():
        raise CannotDerive(f"{path} is missing")
    arrivals = {}
    pattern = re.compile(r"(?:^|[./])" + PORT + r"\[(\d+)\](?:\$[^/]*)?/CLK$")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not {"clock", "kind", "pin", "late_ns"} <= set(reader.fieldnames or []):
            raise CannotDerive(f"{path} lacks the columns clock, kind, pin and late_ns")
        for row in reader:
            match = pattern.search(row["pin"])
            if row["clock"] != clock or row["kind"] != "register" or not match:
                continue
            bit = int(match[1])
            if bit in arrivals:
                raise CannotDerive(f"{path}: two registers are named after {PORT}[{bit}]")
            arrivals[bit] = float(row["late_ns"])
    return arrivals


# BUDGET
def derive(arguments, corner):
    delays = clock_to_output(arguments.views / f"{arguments.design}_{corner}.lib", arguments.clock,
                             arguments.load / 1000)
    arrivals = register_arrivals(arguments.clock_tree / f"{corner}_{arguments.mode}" / "sinks.csv", arguments.clock)
    missing = sorted(set(delays) - set(arrivals))
    if missing:
        raise CannotDerive(f"{corner}: no {arguments.clock} register found for {PORT} bits {missing}")
    outputs = {bit: delays[bit] - arrivals[bit] for bit in delays}
    bit = max(outputs, key=outputs.get)
    allowed = (arguments.period - arguments.uncertainty - arguments.output_delay) / (1 + arguments.ocv)
    return {"bit": bit, "delay": delays[bit], "arrival": arrivals[bit], "t_out": outputs[bit],
            "insertion": allowed - outputs[bit], "allowed": allowed}


def main():
    parser = argparse.ArgumentParser(description=f"Output-side clock-to-output t_out of {PORT} and the insertion "
                                                 "delay budget that it leaves, per corner")
    parser.add_argument("views", type=Path, help="folder of the hand-off views (DESIGN_CORNER.lib)")
    parser.add_argument("clock_tree", type=Path, help="make clock_tree output folder (CORNER_MODE/sinks.csv)")
    parser.add_argument("--design", default="stab4k_top")
    parser.add_argument("--clock", default="clk_px")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    parser.add_argument("--period", type=float, default=7.40)
    parser.add_argument("--uncertainty", type=float, default=0.25)
    parser.add_argument("--output-delay", type=float, default=3.8)
    parser.add_argument("--ocv", type=float, default=0.05)
    arguments = parser.parse_args()

    try:
        results = {corner: derive(arguments, corner) for corner in arguments.corners.split(",")}
    except CannotDerive as error:
        print(f"output_budget: cannot derive: {error}", file=sys.stderr)
        return 1

    print(f"{PORT} at {arguments.load:g} fF, insertion = ({arguments.period:.2f} - {arguments.uncertainty:.2f} - "
          f"{arguments.output_delay:.2f}) / {1 + arguments.ocv:.2f} - t_out")
    print(f"{'corner':6} {'bit':>4} {'model':>7} {'arrival':>8} {'t_out':>7} {'insertion':>10}")
    for corner, result in results.items():
        print(f"{corner:6} {result['bit']:>4} {result['delay']:>7.3f} {result['arrival']:>8.3f} "
              f"{result['t_out']:>7.3f} {result['insertion']:>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
