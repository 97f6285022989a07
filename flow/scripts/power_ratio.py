#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CONFIG = ROOT / "signoff" / "nabeul_agg.toml"

# targets of the specification, as fractions of full-load standard-cell power
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40

# sign-off's annotation floor for the activity
ANNOTATION_FLOOR = 95.0

# drivers that the SPEF may leave out, as a fraction of the cells
DRIVER_SLACK = 0.01


class Failure(Exception):
    pass


def run(command, log, environment=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out, see {log}")
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
    return result.returncode


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# runs and windows

def bench_runs(config, design):
    power = config.get("power", {})
    workload = power.get("workload", "test=workload")
    if workload.startswith("+"):
        plusargs = workload.split()
    else:
        plusargs = ["+" + item for item in workload.split(",")]
    period = design["clocks"][0]["period_ns"]
    runs = {
        "full": (plusargs, power.get("from_ns"), power.get("to_ns")),
        "idle": (["+test=idle"], "idle_start_ns", "idle_end_ns"),
        "quarter": (["+test=quarter"], "quarter_start_ns", "quarter_end_ns"),
    }
    for name, (arguments, start, end) in runs.items():
        if not isinstance(start, str) or not isinstance(end, str):
            raise Failure(f"the {name} run needs its window as two FIGURE names")
        runs[name] = (arguments + [f"+period_ns={period}"], start, end)
    return runs


def read_bench_log(path, name):
    if not path.exists():
        raise Failure(f"{name}: no bench log {path}")
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            raise Failure(f"{name}: the bench failed on the netlist: {line.strip()} ({path})")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise Failure(f"{name}: the last line of the bench is not BENCH PASS ({path})")
    figures = {}
    for line in bench_lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def window(figures, start, end, name):
    for figure in (start, end):
        if figure not in figures:
            raise Failure(f"{name}: the bench printed no FIGURE {figure}")
    try:
        start_ns = float(figures[start])
        end_ns = float(figures[end])
    except ValueError:
        raise Failure(f"{name}: window figures {figures[start]!r} and {figures[end]!r} are not numbers")
    if end_ns <= start_ns:
        raise Failure(f"{name}: window {start_ns} to {end_ns} ns is empty")
    return figures[start], figures[end]


# gate-level simulation

def tt_libraries():
    libraries = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("AO_211120", "INVBUF_220122", "OA_211120", "SIMPLE_211120"):
            name, date = group.split("_")
            libraries.append(KIT_LIBS / f"asap7sc7p5t_{name}_{vt}_TT_nldm_{date}.lib.gz")
        libraries.append(KIT_LIBS / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    return libraries


def build_simulation(arguments, config, design, output):
    macros = design.get("macros") or []
    macro_models = [ROOT / model for macro in config.get("macro", []) for model in macro.get("model", [])]
    bench = [ROOT / path for path in design["bench"]["files"]]
    main = ROOT / "flow" / "scripts" / "activity_main.cpp"
    for path in tt_libraries() + macro_models + bench + [main]:
        if not path.exists():
            raise Failure(f"missing {path}")

    models = output / "cells.v"
    command = [sys.executable, ROOT / "flow" / "scripts" / "cell_models.py", "--netlist", arguments.netlist,
               "--output", models]
    for macro in macros:
        command += ["--skip", macro]
    for library in tt_libraries():
        command += ["--liberty", library]
    if run(command, output / "cells.log") != 0:
        raise Failure(f"cell models failed, see {output / 'cells.log'}")

    sources = bench + macro_models + [models, arguments.netlist, main]
    stamp = output / "sim" / "inputs.sha256"
    key = digest(sources, " ".join(design["bench"]["files"]))
    binary = output / "sim" / "bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        print("simulation: inputs unchanged, build kept")
        return binary
    if shutil.which("verilator") is None:
        raise Failure("verilator not found")
    print("simulation: building the gate-level bench")
    top = design["bench"]["top"]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-vcd", "--trace-underscore",
               "--prefix", "Vbench", "--top-module", top, "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", arguments.threads,
               "-Mdir", output / "sim", "-o", "bench"] + sources
    if run(command, output / "sim.build.log") != 0 or not binary.exists():
        raise Failure(f"gate-level bench build failed, see {output / 'sim.build.log'}")
    stamp.write_text(key)
    return binary


def simulate(binary, name, plusargs, start, end, scope, output):
    log = output / f"{name}.bench.log"
    code = run([binary] + plusargs, log, timeout=7200)
    figures = read_bench_log(log, name)
    if code != 0:
        raise Failure(f"{name}: the bench exited with {code}, see {log}")
    start_text, end_text = window(figures, start, end, name)

    # a second run of the same deterministic bench dumps only the window
    activity = output / f"{name}.vcd"
    log = output / f"{name}.activity.log"
    code = run([binary] + plusargs + [f"+activity_file={activity}", f"+activity_start_ns={start_text}",
                                      f"+activity_end_ns={end_text}", f"+activity_scope={scope}"], log,
               timeout=7200)
    repeated = read_bench_log(log, name)
    if code != 0:
        raise Failure(f"{name}: the dumping run exited with {code}, see {log}")
    if (repeated.get(start), repeated.get(end)) != (start_text, end_text):
        raise Failure(f"{name}: the dumping run moved the window, see {log}")
    return activity, float(start_text), float(end_text)


# power

def power_run(arguments, name, activity, scope, output):
    environment = dict(os.environ)
    environment.update({
        "POWER_NETLIST": str(arguments.netlist),
        "POWER_SPEF": "" if arguments.no_parasitics else str(arguments.spef),
        "POWER_ACTIVITY": str(activity),
        "POWER_SCOPE": scope,
        "POWER_CLOCKS": arguments.clocks,
        "POWER_REPORT": str(output / f"{name}.power.rpt"),
        "POWER_JSON": str(output / f"{name}.power.json"),
        "POWER_INSTANCES": str(output / f"{name}.instances.json"),
    })
    log = output / f"{name}.power.log"
    code = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", ROOT / "flow" / "power.tcl"],
               log, environment, timeout=7200)
    text = log.read_text(errors="replace")
    if code != 0 or re.search(r"^\[?ERROR", text, re.M) or "Error:" in text:
        raise Failure(f"{name}: power analysis failed, see {log}")
    result = read_power(name, output, text)
    if not arguments.no_parasitics:
        unannotated = re.search(r"Found (\d+) unannotated drivers", text)
        if unannotated is None:
            raise Failure(f"{name}: no parasitic annotation in {log}")
        result["unannotated_drivers"] = int(unannotated.group(1))
        result["cells"] = len(read_instances(output / f"{name}.instances.json"))
    return result


def read_power(name, output, log_text):
    coverage = annotation(log_text)
    if coverage is None:
        raise Failure(f"{name}: no activity annotation in {output / f'{name}.power.log'}")
    if coverage < ANNOTATION_FLOOR:
        raise Failure(f"{name}: activity covers {coverage:.1f}% of the pins, less than {ANNOTATION_FLOOR:.0f}%")
    try:
        report = json.loads((output / f"{name}.power.json").read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{name}: cannot read the power report: {error}")
    groups = {}
    for group, values in report.items():
        try:
            groups[group.lower()] = float(values["total"]) * 1000.0
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{name}: power report group {group!r} has no total")
    for group in ("total", "macro"):
        if group not in groups:
            raise Failure(f"{name}: power report has no {group} group")
    if not groups["total"] > 0.0:
        raise Failure(f"{name}: total power is {groups['total']} mW")
    groups["standard"] = groups["total"] - groups["macro"]
    groups["annotation"] = coverage
    return groups


def annotation(text):
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        return None
    annotated = sum(count for origin, count in counts.items() if origin != "unannotated")
    return 100.0 * annotated / (annotated + counts["unannotated"]) if annotated else 0.0


# contributors by group

def netlist_graph(netlist, models):
    outputs = collections.defaultdict(set)
    for path in models:
        module = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^module (\S+)", line)
            if match:
                module = match.group(1)
            match = re.match(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+);", line)
            if match and module:
                outputs[module].add(match.group(1))

    text = Path(netlist).read_text()
    instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell not in outputs:
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin_name, net in pin.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin_name in outputs[cell]:
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))

    fanout = collections.defaultdict(list)
    for net, name in drivers.items():
        fanout[name].extend(loads.get(net, ()))
    return cells, fanout


def module_of(name):
    # clock buffers are named after the clock that they carry
    buffer = re.match(r"^(?:clkbuf|delaybuf)_(?:leaf_|regs_)?(?:\d+_)+(?:_f_)?(.+)$", name)
    if buffer:
        name = buffer.group(1)
        if "." not in name:
            return "clock root"
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if "$_" in name:
        return "top"
    return None


def groups_of(netlist, models, macros, instances):
    cells, fanout = netlist_graph(netlist, models)

    # clock network: gates, and buffers that drive only clock pins and more of the network
    clock = {name for name, cell in cells.items() if cell.startswith("ICG")}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in clock or not cell.startswith(("BUF", "INV", "HB")):
                continue
            loads = fanout.get(name, [])
            if loads and all(load in clock or pin_name.lower() == "clk" for load, pin_name in loads):
                clock.add(name)
                changed = True

    # each unnamed cell goes to the module of the nearest named cell that it drives
    module = {name: module_of(name) for name in cells}
    drivers_of = collections.defaultdict(list)
    for name, loads in fanout.items():
        for load, _ in loads:
            drivers_of[load].append(name)
    order = collections.deque(name for name in cells if module[name])
    while order:
        name = order.popleft()
        for driver in drivers_of.get(name, ()):
            if module[driver] is None:
                module[driver] = module[name]
                order.append(driver)

    totals = collections.defaultdict(float)
    for name, power in instances.items():
        cell = cells.get(name)
        if cell is None:
            raise Failure(f"instance {name} of the power report is not in the netlist")
        if cell in macros:
            continue
        if name in clock:
            kind = "clock network"
        elif cell.startswith(("DFF", "SDF", "DHL", "DLL")):
            kind = "flops"
        else:
            kind = "logic"
        totals[(kind, module[name] or "ports")] += power
    return totals


def read_instances(path):
    try:
        # names keep the netlist's escapes (banks\[0\]), which are not valid JSON
        report = json.loads(Path(path).read_text().replace("\\", "\\\\"))
        return {re.sub(r"\\(.)", r"\1", item["name"]): float(item["total"]) * 1000.0 for item in report}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read {path}: {error}")


# sign-off figure

def signoff_power(path):
    if path is None:
        return None, "no sign-off report was given"
    if not path.exists():
        return None, f"sign-off report {path} does not exist"
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except (OSError, ValueError) as error:
        return None, f"cannot read sign-off report {path}: {error}"
    if "power_mw" not in figures:
        return None, f"sign-off report {path} has no power_mw"
    try:
        return (float(figures["power_mw"]), float(figures.get("macro_power_mw", "nan"))), None
    except (TypeError, ValueError):
        return None, f"sign-off report {path} has a power_mw that is not a number"


def main():
    parser = argparse.ArgumentParser(description="idle and quarter-load standard-cell power against full load")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="development only: figures without wire parasitics")
    parser.add_argument("--signoff-report", type=Path)
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "power" / "final")
    parser.add_argument("--activity-from", type=Path,
                        help="take the bench logs and activity of an earlier run of the same netlist")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated",
                        help="ideal only for a netlist without a clock tree")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent against sign-off's power_mw")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    arguments.netlist = arguments.netlist.resolve()
    output = arguments.output.resolve()
    output.mkdir(parents=True, exist_ok=True)

    try:
        if not arguments.netlist.exists():
            raise Failure(f"netlist {arguments.netlist} does not exist")
        if arguments.no_parasitics:
            print("POWER without parasitics: development figures, not for sign-off")
        elif arguments.spef is None or not arguments.spef.exists():
            raise Failure(f"no SPEF: {arguments.spef} (--no-parasitics is for development only)")
        else:
            arguments.spef = arguments.spef.resolve()
        for tool in ("verilator", "openroad"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        with open(CONFIG, "rb") as handle:
            config = tomllib.load(handle)
        design = json.loads((ROOT / "design.json").read_text())
        runs = bench_runs(config, design)
        scope = design["bench"]["top"] + ".dut"
        netlist_key = digest([arguments.netlist])

        # activity of each run
        activities = {}
        if arguments.activity_from:
            source = arguments.activity_from.resolve()
            recorded = source / "netlist.sha256"
            if not recorded.exists() or recorded.read_text() != netlist_key:
                raise Failure(f"{source} holds no activity of this netlist")
            for name, (plusargs, start, end) in runs.items():
                figures = read_bench_log(source / f"{name}.bench.log", name)
                start_text, end_text = window(figures, start, end, name)
                activity = source / f"{name}.vcd"
                if not activity.exists():
                    raise Failure(f"{name}: no activity file {activity}")
                activities[name] = (activity, float(start_text), float(end_text))
        else:
            binary = build_simulation(arguments, config, design, output)
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
                jobs = {name: pool.submit(simulate, binary, name, plusargs, start, end, scope, output)
                        for name, (plusargs, start, end) in runs.items()}
                for name, job in jobs.items():
                    activities[name] = job.result()
                    print(f"{name}: bench passed, window {activities[name][1]} to {activities[name][2]} ns")
            (output / "netlist.sha256").write_text(netlist_key)

        # power of each run
        results = {}
        vcd_scope = scope.replace(".", "/")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            jobs = {name: pool.submit(power_run, arguments, name, activities[name][0], vcd_scope, output)
                    for name in runs}
            for name, job in jobs.items():
                results[name] = job.result()
        if not results["full"]["standard"] > 0.0:
            raise Failure(f"full load standard-cell power is {results['full']['standard']} mW")
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    models = [(arguments.activity_from or output) / "cells.v"]
    models += [ROOT / model for macro in config.get("macro", []) for model in macro.get("model", [])]
    return summarize(arguments, output, models, set(design.get("macros") or []), runs, activities, results)


def summarize(arguments, output, models, macros, runs, activities, results):
    full = results["full"]["standard"]
    ratios = {
        "idle": (results["idle"]["standard"] / full, IDLE_LIMIT),
        "quarter": (results["quarter"]["standard"] / full, QUARTER_LIMIT),
    }
    failures = []
    lines = []
    if arguments.no_parasitics:
        lines.append("Figures are without parasitics (development only).")
    else:
        lines.append(f"Parasitics from {arguments.spef}.")
    lines.append(f"Netlist {arguments.netlist}, typical corner, clocks {arguments.clocks}.")
    lines.append("")
    lines.append(f"{'run':8} {'window ns':>22} {'total mW':>10} {'macro mW':>10} {'cells mW':>10} {'pins %':>7}")
    for name in runs:
        _, start, end = activities[name]
        result = results[name]
        lines.append(f"{name:8} {start:>10.3f} {end:>11.3f} {result['total']:>10.4f} {result['macro']:>10.4f} "
                     f"{result['standard']:>10.4f} {result['annotation']:>7.1f}")
    lines.append("")

    # a SPEF of another netlist leaves many nets without parasitics
    if not arguments.no_parasitics:
        unannotated = results["full"]["unannotated_drivers"]
        verdict = "PASS" if unannotated <= DRIVER_SLACK * results["full"]["cells"] else "FAIL"
        if verdict == "FAIL":
            failures.append("parasitics")
        lines.append(f"drivers without parasitics: {unannotated} {verdict}")
    for name, (ratio, limit) in ratios.items():
        verdict = "PASS" if ratio <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{name} ratio")
        lines.append(f"{name}/full standard-cell power {100 * ratio:.2f}% (limit {100 * limit:.0f}%) {verdict}")

    # sign-off adds its own figure for each macro, so the standard cells are compared when it reports macro power
    figure, problem = signoff_power(arguments.signoff_report)
    if problem:
        failures.append("sign-off comparison")
        lines.append(f"full load against sign-off: FAIL, {problem}")
    else:
        signoff_total, signoff_macro = figure
        lines.append(f"full load total {results['full']['total']:.4f} mW, sign-off's power_mw {signoff_total:.4f} mW")
        if signoff_macro == signoff_macro:
            here, there, label = results["full"]["standard"], signoff_total - signoff_macro, "standard cells"
            lines.append(f"macros {results['full']['macro']:.4f} mW, sign-off's macro_power_mw {signoff_macro:.4f} mW")
        else:
            here, there, label = results["full"]["total"], signoff_total, "totals"
        difference = 100.0 * (here - there) / there if there else float("inf")
        verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
        if verdict == "FAIL":
            failures.append("sign-off comparison")
        lines.append(f"full load against sign-off ({label}): {here:.4f} mW against {there:.4f} mW, "
                     f"{difference:+.2f}% (tolerance {arguments.tolerance:.1f}%) {verdict}")

    # contributors
    for name in runs:
        try:
            totals = groups_of(arguments.netlist, models, macros, read_instances(output / f"{name}.instances.json"))
        except (Failure, OSError) as error:
            lines.append(f"{name}: no contributors ({error})")
            failures.append(f"{name} contributors")
            continue
        kinds = collections.defaultdict(float)
        for (kind, _), power in totals.items():
            kinds[kind] += power
        standard = results[name]["standard"]
        lines.append("")
        lines.append(f"{name}: standard-cell power by group (mW, share of the run's standard cells)")
        for kind, power in sorted(kinds.items(), key=lambda item: -item[1]):
            lines.append(f"  {kind:28} {power:10.4f} {100 * power / standard:6.1f}%")
        for (kind, module), power in sorted(totals.items(), key=lambda item: -item[1])[:15]:
            lines.append(f"  {kind + ' ' + module:28} {power:10.4f} {100 * power / standard:6.1f}%")

    lines.append("")
    lines.append("POWER RATIO FAIL: " + ", ".join(failures) if failures else "POWER RATIO PASS")
    text = "\n".join(lines) + "\n"
    (output / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
