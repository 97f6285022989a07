#!/usr/bin/env python3
"""Write the hand-off Liberty model from OpenSTA's model and the margins that flow/timing_model.tcl takes.

Each setup and hold constraint of the model takes the block's derated margin, and each clock-to-output
arc gets a second arc, the earliest, as the latest arc's tables moved by the measured difference and
told apart from it by the SDF condition "earliest". Every
arc of the model must have its margins, and every margin its arc; anything else stops the stage.
"""
import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def read_margins(path):
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[2] not in ("setup_rising", "hold_rising", "min_rising_edge") \
                or words[3] not in ("rise", "fall"):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        key = tuple(words[:4])
        if key in margins:
            raise Failure(f"{path}:{number}: a second value for {' '.join(key)}")
        try:
            margins[key] = float(words[4])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed value: {line}")
    return margins


VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def shifted(line, shift, where):
    found = VALUES.match(line)
    if not found:
        raise Failure(f"{where}: a one-row values line was expected: {line.strip()}")
    numbers = [float(word) for word in found.group(2).split(",")]
    return found.group(1) + ",".join(f"{value + shift:.5f}" for value in numbers) + found.group(3)


def rewrite(lines, margins, name):
    output = []
    used = set()
    pin = None
    group = None      # lines of the timing() group being read
    depth = 0
    for number, line in enumerate(lines, 1):
        found_pin = re.match(r'^\s*pin\("([^"]+)"\)\s*\{\s*$', line)
        if found_pin and group is None:
            pin = found_pin.group(1)
        if group is None and re.match(r"^\s*timing\(\)\s*\{\s*$", line):
            group = [(number, line)]
            depth = 1
            continue
        if group is None:
            output.append(line)
            continue
        group.append((number, line))
        depth += line.count("{") - line.count("}")
        if depth:
            continue
        output += timing_group(group, pin, margins, used, name)
        group = None
    if group is not None:
        raise Failure(f"{name} ends inside a timing group")
    unused = sorted(set(margins) - used)
    if unused:
        raise Failure(f"{len(unused)} margins have no arc in {name}, the first {' '.join(unused[0])}")
    return output


def timing_group(group, pin, margins, used, name):
    text = [line for _, line in group]
    related = [re.match(r'^\s*related_pin : "([^"]+)";', line) for line in text]
    related = [found.group(1) for found in related if found]
    kind = [re.match(r"^\s*timing_type : (\w+);", line) for line in text]
    kind = [found.group(1) for found in kind if found]
    if len(kind) != 1 or len(related) > 1:
        raise Failure(f"{name}:{group[0][0]}: a timing group with {len(kind)} types and {len(related)} related pins")
    kind = kind[0]
    if not related:
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return text
        raise Failure(f"{name}:{group[0][0]}: a {kind} arc of {pin} without a related pin")
    related = related[0]
    if kind in ("setup_rising", "hold_rising"):
        return replaced(group, pin, related, kind, margins, used, name)
    if kind == "rising_edge":
        # OpenSTA keeps one of two arcs that agree in pins, type and condition, so the earliest arc carries an
        # SDF condition of its own; it has no 'when', so it stays active in every state
        earliest = replaced(group, pin, related, "min_rising_edge", margins, used, name)
        at = next(index for index, line in enumerate(earliest) if re.match(r"^\s*timing_type : rising_edge;", line))
        earliest.insert(at + 1, earliest[at].replace("timing_type : rising_edge;", 'sdf_cond : "earliest";'))
        return text + earliest
    raise Failure(f"{name}:{group[0][0]}: a {kind} arc of {pin}, which the margins do not cover")


def replaced(group, pin, related, kind, margins, used, name):
    output = []
    table = None
    seen = set()
    for number, line in group:
        opened = re.match(r"^\s*(\w+)\((\w+)\)\s*\{\s*$", line)
        if opened:
            table = opened.group(1) if opened.group(1) in TABLES else None
        elif table and line.strip().startswith("values("):
            edge = TABLES[table]
            key = (pin, related, kind, edge)
            if key not in margins:
                raise Failure(f"{name}:{number}: no margin for {' '.join(key)}")
            if kind == "min_rising_edge":
                line = shifted(line, margins[key], f"{name}:{number}")
            else:
                found = VALUES.match(line)
                if not found or "," in found.group(2):
                    raise Failure(f"{name}:{number}: a scalar constraint was expected: {line.strip()}")
                line = found.group(1) + f"{margins[key]:.5f}" + found.group(3)
            used.add(key)
            seen.add(edge)
        elif re.match(r"^\s*\}\s*$", line):
            table = None
        output.append(line)
    if seen != {"rise", "fall"}:
        raise Failure(f"{name}:{group[0][0]}: the {kind} arc of {pin} has tables for {sorted(seen)}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", type=Path, required=True, help="OpenSTA's model")
    parser.add_argument("--margins", type=Path, required=True, help="flow/timing_model.tcl's margins")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        margins = read_margins(arguments.margins)
        lines = arguments.model.read_text().splitlines()
        output = rewrite(lines, margins, arguments.model)
    except (Failure, OSError, ValueError) as error:
        print(f"model margins: {error}", file=sys.stderr)
        return 1
    arguments.output.write_text("\n".join(output) + "\n")
    kinds = {}
    for key in margins:
        kinds[key[2]] = kinds.get(key[2], 0) + 1
    print(f"model margins: {arguments.output}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
