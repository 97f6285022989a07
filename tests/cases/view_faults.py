#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "nabeul_agg"

# each fault links a good hand-off folder and spoils one view: the failure that the check must give, and the
# parts of the check that can see it
FAULTS = {
    "pin_side": ("LEF pin record_valid is not on its west span", ["--parts", "lef"]),
    "setup_arc": ("slow record_key setup", ["--parts", "liberty", "--corners", "slow"]),
    "missing_cell": (f"{DESIGN}.v differs from", ["--parts", "netlist"]),
    "missing_view": (f"no {DESIGN}.fast.spef", ["--parts", "liberty", "--corners", "fast"]),
    "output_hold": ("slow result_data hold", ["--parts", "liberty", "--corners", "slow"]),
}
SHIFT_PS = 20.0


def link_all(good, output):
    if output.exists():
        for path in output.iterdir():
            path.unlink()
    output.mkdir(parents=True, exist_ok=True)
    for path in good.iterdir():
        if path.is_file():
            (output / path.name).symlink_to(path.resolve())


def replace(output, name):
    target = output / name
    source = target.resolve()
    target.unlink()
    return source, target


# record_valid moves from the west edge to the east edge at the same height
def pin_side(output):
    source, target = replace(output, f"{DESIGN}.lef")
    lines = source.read_text().splitlines(keepends=True)
    width = None
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = float(words[1])
        elif words[:2] == ["PIN", "record_valid"]:
            inside = True
        elif words[:2] == ["END", "record_valid"]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            left, lower, right, upper = (float(word) for word in words[1:5])
            lines[index] = f"        RECT  {width - (right - left):g} {lower:g} {width:g} {upper:g} ;\n"
            moved += 1
    if width is None or moved == 0:
        raise SystemExit(f"no record_valid pin with a shape in {source}")
    target.write_text("".join(lines))


# the setup arc of the record_key bit that the model times worst, both edges later by SHIFT_PS
def setup_arc(output):
    source, target = replace(output, f"{DESIGN}.slow.lib")
    lines = source.read_text().splitlines(keepends=True)
    arcs = {}
    pin = None
    setup = False
    for index, line in enumerate(lines):
        named = re.match(r'\s*pin\("([^"]+)"\)', line)
        if named:
            pin = named.group(1)
            setup = False
        elif re.match(r"\s*timing\(\)", line):
            setup = False
        elif re.search(r"timing_type\s*:\s*setup_rising\s*;", line):
            setup = True
        elif setup and re.match(r'\s*values\("[-0-9.]+"\);', line):
            arcs.setdefault(pin, []).append(index)
    bits = {pin: rows for pin, rows in arcs.items() if pin.startswith("record_key[")}
    if not bits or any(len(rows) != 2 for rows in bits.values()):
        raise SystemExit(f"no record_key setup arcs with a rise and a fall value in {source}")

    def value(row):
        return float(re.search(r'"([-0-9.]+)"', lines[row]).group(1))

    worst = max(bits, key=lambda pin: max(value(row) for row in bits[pin]))
    for row in bits[worst]:
        lines[row] = re.sub(r'"[-0-9.]+"', f'"{value(row) + SHIFT_PS:.5f}"', lines[row])
    target.write_text("".join(lines))
    print(f"setup_arc: {worst} setup later by {SHIFT_PS:g} ps")


# the earliest clock-to-output arc of every result_data bit, the second rising_edge arc of its pin, later by SHIFT_PS
def output_hold(output):
    source, target = replace(output, f"{DESIGN}.slow.lib")
    lines = source.read_text().splitlines(keepends=True)
    pin = None
    edges = 0
    table = False
    moved = set()
    for index, line in enumerate(lines):
        named = re.match(r'\s*pin\("([^"]+)"\)', line)
        if named:
            pin = named.group(1)
            edges = 0
        elif re.search(r"timing_type\s*:\s*rising_edge\s*;", line):
            edges += 1
        elif re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        elif table and re.match(r'\s*values\("', line):
            table = False
            if pin and pin.startswith("result_data[") and edges == 2:
                numbers = re.search(r'values\("([^"]+)"\)', line).group(1).split(",")
                shifted = ",".join(f"{float(number) + SHIFT_PS:.5f}" for number in numbers)
                lines[index] = re.sub(r'values\("[^"]+"\)', f'values("{shifted}")', line)
                moved.add(pin)
    if len(moved) != 128:
        raise SystemExit(f"{len(moved)} result_data bits with a second clock-to-output arc in {source}, not 128")
    target.write_text("".join(lines))
    print(f"output_hold: the earliest clock-to-output of {len(moved)} result_data bits later by {SHIFT_PS:g} ps")


# the first standard cell of the netlist is left out
def missing_cell(output):
    source, target = replace(output, f"{DESIGN}.v")
    lines = source.read_text().splitlines(keepends=True)
    start = None
    for index, line in enumerate(lines):
        instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "fakeram_256x128"):
            start = index
            break
    if start is None:
        raise SystemExit(f"no standard cell in {source}")
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    print(f"missing_cell: {lines[start].split()[1]} left out")
    target.write_text("".join(lines[:start] + lines[end + 1:]))


def missing_view(output):
    (output / f"{DESIGN}.fast.spef").unlink()


def judge(fault, good_log, log):
    expected = FAULTS[fault][0]
    if not good_log.exists() or not log.exists():
        print(f"{fault}: no log of the good views ({good_log}) or of the fault ({log})")
        return 1
    known = {line.strip() for line in good_log.read_text(errors="replace").splitlines() if line.startswith("FAIL: ")}
    new = [line.strip() for line in log.read_text(errors="replace").splitlines()
           if line.startswith("FAIL: ") and line.strip() not in known]
    for line in new:
        if expected in line:
            print(f"{fault}: {line}")
            return 0
    print(f"{fault}: the view check failed for another reason than '{expected}', see {log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="spoiled hand-off views for the view check")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--good", type=Path, help="a hand-off folder")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--check-arguments", action="store_true", help="print the view check's options for the fault")
    parser.add_argument("--judge", action="store_true",
                        help="compare the check's log of the fault with that of the good views")
    parser.add_argument("--good-log", type=Path)
    parser.add_argument("--log", type=Path)
    arguments = parser.parse_args()
    if arguments.check_arguments:
        print(" ".join(FAULTS[arguments.fault][1]))
        return 0
    if arguments.judge:
        if arguments.good_log is None or arguments.log is None:
            parser.error("--judge needs --good-log and --log")
        return judge(arguments.fault, arguments.good_log, arguments.log)
    if arguments.good is None or arguments.output is None:
        parser.error("--good and --output are required")
    if not (arguments.good / f"{DESIGN}.v").is_file():
        print(f"no hand-off views in {arguments.good}")
        return 1
    link_all(arguments.good, arguments.output)
    globals()[arguments.fault](arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
