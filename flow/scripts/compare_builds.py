#!/usr/bin/env python3
"""Compares the results of two build folders of the block, as a repeat of a run is judged.

Netlists, DEF, guides, LEF, SDC and Liberty are compared byte for byte, SPEF without its *DATE line,
and GDS record by record without the dates in its BGNLIB and BGNSTR records. Exit status 0 only when
every file is present in both folders and equal in that sense."""
import argparse
import sys
from pathlib import Path

DESIGN = "nabeul_agg"
BYTES = ["synth.v", "final.v", "final.def", "route.guide", f"handoff/{DESIGN}.v", f"handoff/{DESIGN}.lef",
         f"handoff/{DESIGN}.func.sdc", f"handoff/{DESIGN}.shift.sdc"] + \
        [f"handoff/{DESIGN}.{corner}.lib" for corner in ("slow", "typical", "fast")]
SPEFS = [f"handoff/{DESIGN}.{corner}.spef" for corner in ("slow", "typical", "fast")]
GDSS = ["final.gds", f"handoff/{DESIGN}.gds"]
DATED_RECORDS = (b"\x01\x02", b"\x05\x02")  # BGNLIB and BGNSTR: record type and data type


def gds_records(path):
    data = path.read_bytes()
    records = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        records.append(record[:4] if record[2:4] in DATED_RECORDS else record)
        offset += length
        if record[2:4] == b"\x04\x00":  # ENDLIB
            break
    return records


def spef_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("*DATE")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path, help="a build folder of the block (build/nabeul_agg)")
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()
    differing = 0
    for name in BYTES + SPEFS + GDSS:
        paths = [arguments.first / name, arguments.second / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"{name}: MISSING {', '.join(missing)}")
            differing += 1
            continue
        if name in SPEFS:
            first, second = (spef_lines(path) for path in paths)
            verdict = "equal but the *DATE line" if first == second else "DIFFERENT"
            detail = f" ({len(first):,} lines)"
        elif name in GDSS:
            first, second = (gds_records(path) for path in paths)
            verdict = "equal but the dates of BGNLIB and BGNSTR" if first == second else "DIFFERENT"
            detail = f" ({len(first):,} records)"
        else:
            first, second = (path.read_bytes() for path in paths)
            verdict = "identical" if first == second else "DIFFERENT"
            detail = f" ({len(first):,} bytes)"
        print(f"{name}: {verdict}{detail}")
        differing += verdict == "DIFFERENT"
    print(f"{differing} of {len(BYTES + SPEFS + GDSS)} files differ or are missing")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
