#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x128.v"
BENCHES = {"scan": HERE / "scan_shift_tb.sv", "reset": HERE / "reset_x_tb.sv", "traffic": HERE / "reset_traffic_tb.sv"}
FAULTS = {"scan": ("scan_enable", "link"), "reset": ("hold", "input"), "traffic": ("unknown_record",)}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# The clock tree has no delay in this simulation, so every flop output moves 20 ps after the edge
# to keep the flops on deeper clock branches from sampling the new value of a flop before them.
CLOCK_TO_OUTPUT_NS = 0.02

# The reset check runs once for each of these first ring_clk edges, in ps, which spread the ring
# reset over one ring_clk period against the core reset. The first run keeps every input at 0, and
# the others leave the data inputs unknown behind valids of 0.
RESET_RUNS = ((6300, False), (900, True), (3400, True), (8800, True), (9900, True))

# The traffic check runs once for each of these seeds of the bench's back-pressure and pass-through beats.
TRAFFIC_SEEDS = (1, 2)

COMPILE_TIMEOUT = 3600
SIMULATION_TIMEOUT = 7200


class CheckError(Exception):
    pass


class Kit:
    def __init__(self):
        self.header = ""
        self.modules = {}
        self.primitives = {}
        files = sorted(KIT.glob("asap7sc7p5t_*.v"))
        if not files:
            raise CheckError(f"no cell models in {KIT}")
        for path in files:
            text = path.read_text()
            if not self.header:
                self.header = "".join(line + "\n" for line in text.splitlines() if line.startswith("//")
                                      and "Verilog for library" not in line and line.strip("/ "))
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
                self.modules[match.group(1)] = match.group(0)
        self.cells = {}

    def model(self, cell):
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in self.modules:
            raise CheckError(f"the kit has no model of {cell}")
        return base, self.modules[base]

    def describe(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        if cell == "fakeram_256x128":
            text = SRAM_MODEL.read_text()
            directions = {name: direction for direction, name in
                          re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M)}
            description = {"directions": directions, "kind": "memory"}
            self.cells[cell] = description
            return description
        base, text = self.model(cell)
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
            for name in names.split(","):
                directions[name.strip()] = direction
        function = text.split("// Function", 1)[-1].split("// Timing", 1)[0]
        gates = [(gate, [term.strip() for term in terms.split(",")])
                 for gate, terms in re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function, re.M)]
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        kind = "other"
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][1] == outputs + inputs:
            kind = {"buf": "buffer", "not": "inverter"}.get(gates[0][0], "other")
        elif len(gates) == 1 and gates[0][0] == "and" and len(inputs) == 2 and gates[0][1][0] == outputs[0]:
            kind = "and"
        elif "SI" in inputs and "SE" in inputs and "altos_dff" in text:
            kind = "scan flop"
        elif "altos_dff" in text:
            kind = "flop"
        description = {"directions": directions, "kind": kind, "inputs": inputs, "outputs": outputs}
        self.cells[cell] = description
        return description

    def write_library(self, cells, path):
        parts = [self.header, "`timescale 1ns/10ps\n"]
        parts.extend(text + "\n" for text in self.primitives.values())
        for cell in sorted(cells):
            base, text = self.model(cell)
            text = re.sub(rf"^module\s+{base}\b", f"module {cell}", text, count=1, flags=re.M)
            if "altos_dff" in text:
                text = re.sub(r"^(\s*)buf\s*\((Q\w*),", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", text, flags=re.M)

            # The sequential models evaluate condition gates for their timing checks on every input change.
            # They are cut, since this simulation has no timing, and the delayed pins are tied to the pins.
            if "// Additional timing gates" in text:
                inputs = self.describe(cell)["inputs"]
                ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in inputs if f"delayed_{pin}," in text
                               or f"delayed_{pin};" in text)
                text = text.split("\t// Timing", 1)[0] + ties + "endmodule"
            parts.append(text + "\n")
        path.write_text("\n".join(parts))


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PORT = re.compile(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*;\s*$", re.S)


class Netlist:
    def __init__(self, path, kit):
        self.path = path
        self.text = path.read_text()
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        body = self.text.index(";") + 1
        for match in re.finditer(r"[^;]*;", self.text[body:]):
            statement = match.group(0)
            keyword = statement.split(None, 1)[0] if statement.strip() else ""
            if keyword in ("wire", "endmodule", ""):
                continue
            if keyword in ("input", "output"):
                port = PORT.match(statement)
                names = [name.strip() for name in port.group(4).split(",")]
                for name in names:
                    if port.group(2) is None:
                        bits = [name]
                    else:
                        low, high = sorted((int(port.group(2)), int(port.group(3))))
                        bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                    (self.inputs if keyword == "input" else self.outputs).update(bits)
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise CheckError(f"cannot read the statement {statement.strip()[:80]!r} in {path}")
            pins = {pin: net for pin, net in PIN.findall(instance.group(3))}
            start = body + match.start()
            self.instances[instance.group(2)] = Instance(instance.group(1), instance.group(2), pins,
                                                         (start, body + match.end()))
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in self.instances.values():
            directions = kit.describe(instance.cell)["directions"]
            for pin, net in instance.pins.items():
                if net == "" or net.startswith("{"):
                    continue
                if directions.get(pin) == "output":
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def cells(self):
        return {instance.cell for instance in self.instances.values()}

    def write(self, path, connections):
        edits = []
        for name, pin, net in connections:
            instance = self.instances[name]
            start, end = instance.span
            old = self.text[start:end]
            new, count = re.subn(rf"\.{pin}\s*\(\s*(\{{[^}}]*\}}|\\\S+|[^\s)]*)\s*\)", f".{pin}({net} )", old)
            if count != 1:
                raise CheckError(f"cannot reconnect {name}/{pin}")
            edits.append((start, end, new))
        parts = []
        position = 0
        for start, end, new in sorted(edits):
            parts.append(self.text[position:start])
            parts.append(new)
            position = end
        parts.append(self.text[position:])
        path.write_text("".join(parts))


# scan chains
class Chain:
    def __init__(self, index, flops, inverters, parity):
        self.index = index
        self.flops = flops
        self.inverters = inverters
        self.parity = parity


def buffered_nets(netlist, kit, port):
    nets = {port}
    frontier = [port]
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            description = kit.describe(instance.cell)
            if description["kind"] == "buffer":
                output = instance.pins[description["outputs"][0]]
                if output not in nets:
                    nets.add(output)
                    frontier.append(output)
    return nets


def walk_chain(netlist, kit, index, enable_nets):
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    parity = 0
    gated = False
    seen = set()
    while net not in netlist.inputs:
        if net not in netlist.drivers:
            raise CheckError(f"chain {index}: net {net} has no driver")
        name, pin = netlist.drivers[net]
        if name in seen:
            raise CheckError(f"chain {index} loops through {name}")
        seen.add(name)
        instance = netlist.instances[name]
        description = kit.describe(instance.cell)
        kind = description["kind"]
        if kind == "scan flop":
            flops.append(name)
            parity ^= pin.endswith("N")
            net = instance.pins["SI"]
        elif kind in ("buffer", "inverter"):
            if kind == "inverter":
                inverters += 1
                parity ^= 1
            net = instance.pins[description["inputs"][0]]
        elif kind == "and" and not flops and not gated:
            others = [instance.pins[pin] for pin in description["inputs"] if instance.pins[pin] not in enable_nets]
            if len(others) != 1:
                raise CheckError(f"chain {index}: {name} is not gated by scan_enable")
            gated = True
            net = others[0]
        else:
            raise CheckError(f"chain {index} runs through {instance.cell} {name}")
    if net != f"scan_in[{index}]":
        raise CheckError(f"chain {index} starts at {net}, not at scan_in[{index}]")
    if not gated:
        raise CheckError(f"chain {index}: scan_out[{index}] does not pass an AND with scan_enable")
    flops.reverse()
    return Chain(index, flops, inverters, parity)


def walk_chains(netlist, kit):
    count = len([port for port in netlist.outputs if port.startswith("scan_out[")])
    if count == 0:
        raise CheckError("the netlist has no scan_out port")
    enable_nets = buffered_nets(netlist, kit, "scan_enable")
    chains = [walk_chain(netlist, kit, index, enable_nets) for index in range(count)]

    membership = Counter(flop for chain in chains for flop in chain.flops)
    scan_flops = {name for name, instance in netlist.instances.items()
                  if kit.describe(instance.cell)["kind"] == "scan flop"}
    problems = []
    outside = sorted(scan_flops - set(membership))
    if outside:
        problems.append(f"{len(outside)} scan flops are in no chain, first {outside[0]}")
    shared = sorted(flop for flop, uses in membership.items() if uses > 1)
    if shared:
        problems.append(f"{len(shared)} scan flops are in more than one chain, first {shared[0]}")
    return chains, scan_flops, problems


# faults
# each fault gives the failure line that only it can cause, such as an output unknown at every sample
def fault_netlist(fault, netlist, kit, chains, directory):
    path = directory / "netlist.v"
    if fault == "scan_enable":
        chain = chains[len(chains) // 2]
        position = len(chain.flops) // 2
        victim = chain.flops[position]
        print(f"fault: {victim} (flop {position} of chain {chain.index}) gets SE tied low")
        netlist.write(path, [(victim, "SE", "1'b0")])
        return path, rf"FAIL: chain {chain.index}, "
    if fault == "link":
        chain = chains[len(chains) // 2 - 1]
        position = len(chain.flops) // 2
        victim = chain.flops[position]
        skipped = chain.flops[position - 1]
        source = netlist.instances[skipped].pins["SI"]
        print(f"fault: SI of {victim} (flop {position} of chain {chain.index}) moved to {source}, "
              f"so {skipped} drops out of the chain")
        netlist.write(path, [(victim, "SI", source)])
        return path, rf"FAIL: 1 scan flops are in no chain, first {re.escape(skipped)}$"
    if fault == "hold":
        net = "result_valid"
        while net in netlist.drivers:
            name, pin = netlist.drivers[net]
            instance = netlist.instances[name]
            description = kit.describe(instance.cell)
            if description["kind"] in ("scan flop", "flop"):
                break
            if description["kind"] not in ("buffer", "inverter"):
                raise CheckError(f"result_valid is driven by {instance.cell} {name}, not by a flop")
            net = instance.pins[description["inputs"][0]]
        else:
            raise CheckError("no flop drives result_valid")
        feedback = instance.pins[pin]
        print(f"fault: {name} drives result_valid and takes its own output {feedback} as D, so it is never reset")
        netlist.write(path, [(name, "D", feedback)])
        return path, r"FAIL: result_valid unknown at (\d+) and active at 0 of \1 samples"
    print("fault: pass_in_valid is left unknown")
    return netlist.path, r"FAIL: pass_out_valid unknown at (\d+) and active at 0 of \1 samples"


# simulation
def run(command, log, timeout):
    with open(log, "w") as file:
        try:
            return subprocess.run([str(part) for part in command], stdout=file, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")


# each run is a list of plusargs, and its log is numbered after the first
def simulate(check, netlist_path, library, directory, runs):
    binary = directory / "simulation.vvp"
    top = BENCHES[check].stem
    started = time.monotonic()
    status = run(["iverilog", "-g2012", "-s", top, "-o", binary, library, SRAM_MODEL, netlist_path, BENCHES[check]],
                 directory / "compile.log", COMPILE_TIMEOUT)
    compiled = time.monotonic()
    if status != 0:
        raise CheckError(f"iverilog failed, see {directory / 'compile.log'}")
    print(f"compile {compiled - started:.0f} s")

    failures = []
    for index, plusargs in enumerate(runs):
        log = directory / ("simulation.log" if index == 0 else f"simulation{index + 1}.log")
        begun = time.monotonic()
        status = run(["vvp", "-n", binary] + plusargs, log, SIMULATION_TIMEOUT)
        print(f"simulation {index + 1} of {len(runs)}: {time.monotonic() - begun:.0f} s")
        lines = log.read_text().splitlines()
        for line in lines:
            if line.startswith(("FAIL", "PASS", "chain", "reset", "first", "readies", "traffic", "miss")):
                print(line)
        if status != 0:
            raise CheckError(f"vvp exited with {status}, see {log}")
        if not any(line.startswith(("FAIL", "PASS")) for line in lines):
            raise CheckError(f"the simulation ended without a result, see {log}")
        failures.extend(line for line in lines if line.startswith("FAIL"))
    return failures


def check_scan(netlist, kit, directory, fault, plusargs):
    chains, scan_flops, problems = walk_chains(netlist, kit)
    for chain in chains:
        print(f"chain {chain.index}: {len(chain.flops)} flops, {chain.inverters} inverters, "
              f"{'inverting' if chain.parity else 'not inverting'}")
    print(f"scan flops: {len(scan_flops)}, in chains: {sum(len(chain.flops) for chain in chains)}")
    netlist_path = netlist.path
    expected = None
    if fault is not None:
        netlist_path, expected = fault_netlist(fault, netlist, kit, chains, directory)
        netlist = Netlist(netlist_path, kit)
        chains, scan_flops, problems = walk_chains(netlist, kit)
    failures = [f"FAIL: {problem}" for problem in problems]
    for failure in failures:
        print(failure)
    if failures:
        return failures, expected

    chain_file = directory / "chains.hex"
    chain_file.write_text("".join(f"{len(chain.flops):08x}\n{chain.parity:08x}\n" for chain in chains))
    library = directory / "cells.v"
    kit.write_library(netlist.cells() - {"fakeram_256x128"}, library)
    return simulate("scan", netlist_path, library, directory, [plusargs + [f"+chains={chain_file}"]]), expected


def reset_plusargs():
    periods = {clock["port"]: round(clock["period_ns"] * 1000)
               for clock in json.loads((ROOT / "design.json").read_text())["clocks"]}
    text = (ROOT / "doc" / "interface.rst").read_text()
    lengths = {}
    for pin in ("rst_n", "ring_rst_n"):
        match = re.search(rf"^``{pin}``\s+(\d+) ``(\w+)`` cycles and (\d+) ``(\w+)`` cycles", text, re.M)
        if match is None:
            raise CheckError(f"the interface gives no minimum length of {pin}")
        lengths[pin] = max(int(match.group(1)) * periods[match.group(2)], int(match.group(3)) * periods[match.group(4)])
    print(f"minimum reset lengths: rst_n {lengths['rst_n']} ps, ring_rst_n {lengths['ring_rst_n']} ps")
    return [f"+clk_period={periods['clk']}", f"+ring_period={periods['ring_clk']}",
            f"+core_reset={lengths['rst_n']}", f"+ring_reset={lengths['ring_rst_n']}"]


def check_reset(netlist, kit, directory, fault, plusargs):
    netlist_path = netlist.path
    expected = None
    plusargs = plusargs + reset_plusargs()
    runs = [plusargs + [f"+ring_first_edge={edge}"] + (["+unknown_data"] if unknown else [])
            for edge, unknown in RESET_RUNS]

    # a fault shows in any run, so only the first is simulated
    if fault is not None:
        netlist_path, expected = fault_netlist(fault, netlist, kit, None, directory)
        runs = runs[:1]
        if fault == "input":
            runs[0].append("+unknown_input")
    library = directory / "cells.v"
    kit.write_library(netlist.cells() - {"fakeram_256x128"}, library)
    return simulate("reset", netlist_path, library, directory, runs), expected


def check_traffic(netlist, kit, directory, fault, plusargs):
    plusargs = plusargs + reset_plusargs()
    runs = [plusargs + [f"+seed={seed}"] for seed in TRAFFIC_SEEDS]
    expected = None
    # the fault is one accepted record with an unknown x, which reaches the walk's results
    if fault is not None:
        print("fault: record_x of one record after the last reset is unknown")
        runs = [runs[0] + ["+unknown_record"]]
        expected = r"FAIL: result_data unknown \d+ times"
    library = directory / "cells.v"
    kit.write_library(netlist.cells() - {"fakeram_256x128"}, library)
    return simulate("traffic", netlist.path, library, directory, runs), expected


def main():
    parser = argparse.ArgumentParser(description="gate-level scan shift and reset checks of a netlist")
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--fault", help="derive a broken netlist or input, and pass only if the check fails on it")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "gate")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="passed to the simulation as +PLUSARG, ahead of the derived ones")
    arguments = parser.parse_args()
    if arguments.fault is not None and arguments.fault not in FAULTS[arguments.check]:
        parser.error(f"faults of {arguments.check}: {', '.join(FAULTS[arguments.check])}")

    name = arguments.check if arguments.fault is None else f"{arguments.check}_{arguments.fault}"
    directory = arguments.build.resolve() / name
    directory.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        for path in (arguments.netlist, SRAM_MODEL, BENCHES[arguments.check]):
            if not path.exists():
                raise CheckError(f"missing {path}")
        kit = Kit()
        netlist = Netlist(arguments.netlist.resolve(), kit)
        print(f"{arguments.netlist}: {len(netlist.instances)} instances")
        plusargs = [f"+{plusarg}" for plusarg in arguments.plusarg]
        if arguments.check == "scan":
            failures, expected = check_scan(netlist, kit, directory, arguments.fault, plusargs)
        elif arguments.check == "reset":
            failures, expected = check_reset(netlist, kit, directory, arguments.fault, plusargs)
        else:
            failures, expected = check_traffic(netlist, kit, directory, arguments.fault, plusargs)
    except CheckError as error:
        print(f"ERROR: {error}")
        return 1
    print(f"{name}: {time.monotonic() - started:.0f} s in all")

    if arguments.fault is None:
        print(f"{name}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0
    if not any(re.match(expected, failure) for failure in failures):
        print(f"{name}: the check did not report the fault ({expected})")
        return 1
    print(f"{name}: the check failed as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
