#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

CONTENTS = {
    ".gds": "layout, with the macros and the kit's cells",
    ".lef": "abstract: outline, pins, blockages",
    ".v": "netlist after routing and the change stage",
    ".func.sdc": "constraints, functional mode",
    ".shift.sdc": "constraints, scan shift mode",
    ".slow.spef": "parasitics, SS",
    ".typical.spef": "parasitics, TT",
    ".fast.spef": "parasitics, FF",
    ".slow.lib": "timing model, SS",
    ".typical.lib": "timing model, TT",
    ".fast.lib": "timing model, FF",
    "full.power.rpt": "power report, full load (estimate: typical-only SRAM model)",
    "idle.power.rpt": "power report, idle (estimate: typical-only SRAM model)",
    "quarter.power.rpt": "power report, quarter load (estimate: typical-only SRAM model)",
    "summary.txt": "power ratios and sign-off's full-load figure",
}


def content(name):
    for ending, text in sorted(CONTENTS.items(), key=lambda item: -len(item[0])):
        if name.endswith(ending):
            return text
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit(f"FAIL: no commit: {commit.stderr.strip()}")
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "."], cwd=root).returncode != 0

    lines = [f"nabeul_agg hand-off views, written by flow/scripts/manifest.py (make handoff) from commit "
             f"{commit.stdout.strip()}{' with uncommitted changes' if dirty else ''}", "",
             f"{'file':34} {'bytes':>11}  {'sha256':64}  content"]
    unknown = []
    for path in sorted(arguments.folder.rglob("*")):
        if not path.is_file() or path.name == "MANIFEST":
            continue
        name = str(path.relative_to(arguments.folder))
        text = content(name)
        if text is None:
            unknown.append(name)
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{name:34} {path.stat().st_size:>11}  {digest}  {text}")
    if unknown:
        sys.exit(f"FAIL: files of no known view in {arguments.folder}: {', '.join(unknown)}")
    (arguments.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
