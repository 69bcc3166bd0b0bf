#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
FLAGS = ("-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-reset_path")
POINTS = ("-from", "-through", "-to")
QUERIES = {"get_pins": "pins", "get_cells": "cells", "get_ports": "ports", "get_clocks": "clocks", "get_nets": "nets"}
COLLECTIONS = {"all_clocks": "clocks", "all_inputs": "ports", "all_outputs": "ports"}
SIBLING = re.compile(r"source \[file join \[file dirname \[info script\]\] (\S+)\]$")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE]-?\d+)?$")


class Unreadable(Exception):
    pass


# TCL WORDS
class Unclosed(Unreadable):
    pass


def split_words(text, where):
    """Words of one Tcl command, each kept as written (braces, brackets and quotes included)."""
    words = []
    word = ""
    stack = []
    index = 0
    while index < len(text):
        char = text[index]
        top = stack[-1] if stack else None
        if char == "\\" and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        index += 1
        if top is None and char.isspace():
            if word:
                words.append(word)
            word = ""
            continue
        word += char
        if top == "{":
            if char == "{":
                stack.append(char)
            elif char == "}":
                stack.pop()
        elif top == '"':
            if char == '"':
                stack.pop()
            elif char == "[":
                stack.append(char)
        elif char in '{["':
            stack.append(char)
        elif char == "]" and top == "[":
            stack.pop()
        elif char in "]}":
            raise Unreadable(f"{where}: unbalanced {char}")
    if stack:
        raise Unclosed(f"{where}: unclosed {stack[-1]}")
    if word:
        words.append(word)
    return words


def commands(path):
    """Commands of a Tcl file with their first line numbers. Continued lines are joined, and a command runs on until
    its braces, brackets and quotes close."""
    pending = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        try:
            split_words(pending, f"{path.name}:{start}")
        except Unclosed:
            pending += "\n"
            continue
        yield start, pending.strip()
        pending = ""
    if pending:
        raise Unreadable(f"{path.name}:{start}: command not closed at the end of the file")


def unwrap(word, opener, closer):
    if not (word.startswith(opener) and word.endswith(closer)):
        return None
    return word[1:-1]


# OBJECTS
def query(word, variables, where):
    """The objects that one word of an exception names: a list of (kind, patterns), patterns None where the query
    selects by filter or relation rather than by name."""
    if word.startswith("$"):
        name = word[1:].strip("{}")
        if name not in variables:
            raise Unreadable(f"{where}: ${name} is set nowhere before it is used")
        return query(variables[name], variables, where)
    inner = unwrap(word, "[", "]")
    if inner is None:
        raise Unreadable(f"{where}: cannot read {word!r} as objects")
    words = split_words(inner, where)
    if words[0] == "list":
        return [item for part in words[1:] for item in query(part, variables, where)]
    if words[0] in COLLECTIONS and len(words) == 1:
        return [(COLLECTIONS[words[0]], None)]
    if words[0] not in QUERIES:
        raise Unreadable(f"{where}: cannot read {words[0]} as an object query")
    kind = QUERIES[words[0]]
    patterns = []
    selected = False
    arguments = iter(words[1:])
    for argument in arguments:
        if argument in ("-of_objects", "-filter"):
            next(arguments, None)
            selected = True
        elif argument in ("-hierarchical", "-quiet"):
            continue
        elif argument.startswith("-"):
            raise Unreadable(f"{where}: cannot read the option {argument} of {words[0]}")
        else:
            patterns += (unwrap(argument, "{", "}") or unwrap(argument, '"', '"') or argument).split()
    return [(kind, None if selected else patterns)]


def glob(pattern):
    """An OpenSTA name pattern as fnmatch reads it: * and ? only, brackets literal."""
    return "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)


def matches(expected, written):
    """Whether the written objects are those that the level's query names: the same kinds, every named pattern
    met, and every written object met by a pattern unless a query of its kind selects by filter or relation."""
    if {kind for kind, _ in expected} != {kind for kind, _ in written}:
        return False
    for kind, patterns in expected:
        for pattern in patterns or []:
            if not any(fnmatchcase(name, glob(pattern)) for other, name in written if other == kind):
                return False
    for kind, name in written:
        selected = [patterns for other, patterns in expected if other == kind]
        if any(patterns is None for patterns in selected):
            continue
        if not any(fnmatchcase(name, glob(pattern)) for patterns in selected for pattern in patterns):
            return False
    return True


# EXCEPTIONS
def exception(words, variables, where, written):
    """Command, flags, value and points of one exception command. The points of a written exception are (kind, name)
    objects, those of the level's file (kind, patterns) queries."""
    flags = []
    values = []
    points = []
    arguments = iter(words[1:])
    for argument in arguments:
        if argument in FLAGS:
            flags.append(argument)
        elif argument in POINTS:
            target = next(arguments, None)
            if target is None:
                raise Unreadable(f"{where}: {argument} without objects")
            objects = query(target, variables, where)
            if written:
                if any(patterns is None or len(patterns) == 0 for _, patterns in objects):
                    raise Unreadable(f"{where}: the written {argument} names no object")
                objects = [(kind, name) for kind, patterns in objects for name in patterns]
            points.append((argument, objects))
        elif NUMBER.match(argument):
            values.append(float(argument))
        elif argument.startswith("$") and argument[1:] in variables and NUMBER.match(variables[argument[1:]]):
            values.append(float(variables[argument[1:]]))
        else:
            raise Unreadable(f"{where}: cannot read {argument!r} in {words[0]}")
    if len(values) != (0 if words[0] == "set_false_path" else 1):
        raise Unreadable(f"{where}: {words[0]} with {len(values)} values")
    if not points:
        raise Unreadable(f"{where}: {words[0]} without -from, -through or -to")
    return {"command": words[0], "flags": sorted(flags), "value": values[0] if values else None, "points": points,
            "where": where}


def expected_exceptions(path, found=None, variables=None):
    """The exceptions that a level's constraint file sets, with the sibling files that it sources."""
    found = [] if found is None else found
    variables = {} if variables is None else variables
    if not path.is_file():
        raise Unreadable(f"constraints {path} are missing")
    for number, text in commands(path):
        where = f"{path.name}:{number}"
        words = split_words(text, where)
        if words[0] == "source":
            sibling = SIBLING.match(text)
            if sibling:
                expected_exceptions(path.parent / sibling[1], found, variables)
                continue
            if len(words) != 2:
                raise Unreadable(f"{where}: cannot read {text!r}")
            helper = Path(words[1])
            if not helper.is_file():
                raise Unreadable(f"{where}: {helper} is missing")
            if any(name in helper.read_text() for name in EXCEPTIONS):
                raise Unreadable(f"{where}: {helper} sets timing exceptions that this check does not read")
        elif words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
        elif words[0] in EXCEPTIONS:
            found.append(exception(words, variables, where, written=False))
        elif any(name in text for name in EXCEPTIONS):
            # An exception inside a condition or a procedure holds only in some sessions
            raise Unreadable(f"{where}: an exception inside {words[0]} cannot be read")
    return found


def written_exceptions(path):
    if not path.is_file():
        raise Unreadable(f"view SDC {path} is missing")
    found = []
    design = False
    for number, text in commands(path):
        where = f"{path.name}:{number}"
        words = split_words(text, where)
        design = design or words[0] == "current_design"
        if words[0] in EXCEPTIONS:
            found.append(exception(words, {}, where, written=True))
    if not design:
        raise Unreadable(f"{path} has no current_design, so write_sdc did not write it")
    return found


def same(expected, written):
    if (expected["command"], expected["flags"]) != (written["command"], written["flags"]):
        return False
    if (expected["value"] is None) != (written["value"] is None):
        return False
    if expected["value"] is not None and abs(expected["value"] - written["value"]) > 1e-6:
        return False
    if [option for option, _ in expected["points"]] != [option for option, _ in written["points"]]:
        return False
    return all(matches(objects, other) for (_, objects), (_, other) in zip(expected["points"], written["points"]))


def describe(item, written):
    words = [item["command"], *item["flags"]]
    if item["value"] is not None:
        words.append(f"{item['value']:g}")
    for option, objects in item["points"]:
        if written:
            counts = {}
            for kind, _ in objects:
                counts[kind] = counts.get(kind, 0) + 1
            words.append(option + " " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
        else:
            words.append(option + " " + ", ".join(f"{kind} {' '.join(patterns)}" if patterns else f"{kind} by query"
                                                  for kind, patterns in objects))
    return f"{' '.join(words)} ({item['where']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path, help="a mode's SDC as write_sdc wrote it")
    parser.add_argument("--constraints", type=Path, required=True, help="the level's constraint file for that mode")
    args = parser.parse_args()

    try:
        expected = expected_exceptions(args.constraints)
        written = written_exceptions(args.view)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(error)
        print(f"VIEW SDC FAIL: cannot read {args.view} against {args.constraints}")
        sys.exit(1)

    left = list(written)
    missing = []
    for item in expected:
        partner = next((other for other in left if same(item, other)), None)
        if partner is None:
            missing.append(item)
            continue
        left.remove(partner)
        print(f"found    {describe(partner, True)} for {describe(item, False)}")
    for item in missing:
        print(f"MISSING  {describe(item, False)}")
    for item in left:
        print(f"EXTRA    {describe(item, True)}")

    if missing or left:
        print(f"VIEW SDC FAIL: {args.view.name} against {args.constraints.name}, {len(missing)} of {len(expected)} "
              f"exceptions missing and {len(left)} not in the constraints")
        sys.exit(1)
    print(f"VIEW SDC PASS: {args.view.name} carries the {len(expected)} exceptions of {args.constraints.name}")


if __name__ == "__main__":
    main()
