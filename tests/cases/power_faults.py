#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# each fault copies a good power run's bench logs and activity, and spoils one of them
FAULTS = {
    "no_window": "the bench printed no FIGURE idle_end_ns",
    "sparse_activity": "of the pins, less than",
}


def link_all(good, output):
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    for path in good.iterdir():
        if path.is_file():
            (output / path.name).symlink_to(path.resolve())


def replace(output, name):
    target = output / name
    source = target.resolve()
    target.unlink()
    return source, target


def no_window(output):
    source, target = replace(output, "idle.bench.log")
    lines = [line for line in source.read_text().splitlines(keepends=True)
             if not line.startswith("FIGURE idle_end_ns")]
    target.write_text("".join(lines))


# only the ports of the block keep their activity, as if the cells had not been traced
def sparse_activity(output):
    source, target = replace(output, "idle.vcd")
    depth = 0
    header = True
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if header:
                words = line.split()
                if words[:1] == ["$scope"]:
                    depth += 1
                elif words[:1] == ["$upscope"]:
                    depth -= 1
                elif words[:1] == ["$var"] and depth > 2:
                    continue
                elif words[:1] == ["$enddefinitions"]:
                    header = False
            writer.write(line)


def main():
    parser = argparse.ArgumentParser(description="spoiled inputs for the power ratio check")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--good", type=Path, help="output folder of a finished power run")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--expect", action="store_true", help="print the failure that the fault must cause")
    arguments = parser.parse_args()
    if arguments.expect:
        print(FAULTS[arguments.fault])
        return 0
    if arguments.good is None or arguments.output is None:
        parser.error("--good and --output are required")
    if not (arguments.good / "netlist.sha256").exists():
        print(f"no power run in {arguments.good}")
        return 1
    link_all(arguments.good, arguments.output)
    globals()[arguments.fault](arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
