#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_bodies(text, wanted):
    bodies = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in bodies:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            if brace < 0:
                raise LibertyError(f"cell {name} is not closed")
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        bodies[name] = text[match.end():position - 1]
    return bodies


# liberty group tree

TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\-+*]+|[{}();:,])', re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise LibertyError("cannot read Liberty text near: %r" % text[position:position + 40])
        position = match.end()
        yield match.group(1)


def parse_group(stream):
    items = list(stream)
    position = 0

    def group_at():
        nonlocal position
        group = {"attributes": {}, "groups": []}
        while position < len(items):
            name = items[position]
            position += 1
            if name == "}":
                return group
            following = items[position]
            position += 1
            if following == ":":
                group["attributes"][name] = items[position].strip('"')
                position += 1
                if position < len(items) and items[position] == ";":
                    position += 1
            elif following == "(":
                arguments = []
                while items[position] != ")":
                    if items[position] != ",":
                        arguments.append(items[position].strip('"'))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    child = group_at()
                    child["kind"] = name
                    child["arguments"] = arguments
                    group["groups"].append(child)
                elif position < len(items) and items[position] == ";":
                    position += 1
            else:
                raise LibertyError("unexpected %r after %r" % (following, name))
        return group

    try:
        return group_at()
    except IndexError:
        raise LibertyError("Liberty group ends early")


# boolean functions

def function_to_verilog(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "~" + primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError("unbalanced function %r" % text)
            value = "(" + inner + ")"
        elif re.match(r"[A-Za-z_][A-Za-z0-9_]*$", token):
            value = token
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            raise LibertyError("cannot read function %r" % text)
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(" + value + " ^ " + primary() + ")"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(" + value + " & " + exclusive() + ")"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(" + value + " | " + conjunction() + ")"
        return value

    result = disjunction()
    if position != len(items):
        raise LibertyError("cannot read function %r" % text)
    return result


# one module per cell

def edge(expression):
    expression = expression.strip()
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", expression):
        return "posedge " + expression, None
    inverted = re.match(r"^\(?\s*!\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?$", expression)
    if inverted:
        return "negedge " + inverted.group(1), None
    return None, function_to_verilog(expression)


def cell_module(name, cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    if not outputs:
        raise LibertyError("%s has no output pin" % name)
    lines = ["module %s (%s);" % (name, ", ".join([pin["arguments"][0] for pin in outputs] + inputs))]
    for pin in outputs:
        lines.append("  output %s;" % pin["arguments"][0])
    for pin in inputs:
        lines.append("  input %s;" % pin)

    for group in cell["groups"]:
        kind = group["kind"]
        attributes = group["attributes"]
        if kind == "ff":
            state, inverse = group["arguments"]
            clock, clock_expression = edge(attributes["clocked_on"])
            if clock is None:
                raise LibertyError("%s: clock %r is not a pin" % (name, attributes["clocked_on"]))
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear and preset and attributes.get("clear_preset_var1") != "L":
                raise LibertyError("%s: clear and preset together are not modelled" % name)
            sensitivity = [clock]
            if clear:
                lines.append("  wire clear_active = %s;" % function_to_verilog(clear))
                sensitivity.append("posedge clear_active")
            if preset:
                lines.append("  wire preset_active = %s;" % function_to_verilog(preset))
                sensitivity.append("posedge preset_active")
            lines.append("  always @(%s) begin" % " or ".join(sensitivity))
            branch = "if"
            if clear:
                lines.append("    if (clear_active)")
                lines.append("      %s <= 1'b0;" % state)
                branch = "else if"
            if preset:
                lines.append("    %s (preset_active)" % branch)
                lines.append("      %s <= 1'b1;" % state)
                branch = "else if"
            if branch == "if":
                lines.append("    %s <= %s;" % (state, function_to_verilog(attributes["next_state"])))
            else:
                lines.append("    else")
                lines.append("      %s <= %s;" % (state, function_to_verilog(attributes["next_state"])))
            lines.append("  end")
        elif kind == "latch":
            state, inverse = group["arguments"]
            if "clear" in attributes or "preset" in attributes:
                raise LibertyError("%s: latch clear or preset is not modelled" % name)
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            lines.append("  always_latch begin")
            lines.append("    if (%s)" % function_to_verilog(attributes["enable"]))
            lines.append("      %s = %s;" % (state, function_to_verilog(attributes["data_in"])))
            lines.append("  end")
        elif kind == "statetable":
            gating = cell["attributes"].get("clock_gating_integrated_cell", "")
            if gating != "latch_posedge_precontrol":
                raise LibertyError("%s: state table of kind %r is not modelled" % (name, gating))
            clock = [pin["arguments"][0] for pin in pins if pin["attributes"].get("clock_gate_clock_pin") == "true"]
            enable = [pin["arguments"][0] for pin in pins if pin["attributes"].get("clock_gate_enable_pin") == "true"]
            test = [pin["arguments"][0] for pin in pins if pin["attributes"].get("clock_gate_test_pin") == "true"]
            if len(clock) != 1 or len(enable) != 1 or len(test) != 1:
                raise LibertyError("%s: clock gate pins not found" % name)
            state = group["arguments"][-1]
            # enable latch, open while the clock is low
            lines.append("  reg %s;" % state)
            lines.append("  always_latch begin")
            lines.append("    if (!%s)" % clock[0])
            lines.append("      %s = %s | %s;" % (state, enable[0], test[0]))
            lines.append("  end")

    for pin in outputs:
        attributes = pin["attributes"]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise LibertyError("%s: output %s has no function" % (name, pin["arguments"][0]))
        lines.append("  assign %s = %s;" % (pin["arguments"][0], function_to_verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_cells(paths, skip):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            name = match.group(1)
            if name not in keywords and name not in skip:
                cells.add(name)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the standard cells of a netlist, from Liberty functions")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="modules that have their own model")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = netlist_cells(arguments.netlist, set(arguments.skip))
    modules = {}
    try:
        for path in arguments.liberty:
            missing = wanted - set(modules)
            if not missing:
                break
            for name, body in cell_bodies(read_text(path), missing).items():
                modules[name] = cell_module(name, parse_group(tokens(body)))
    except (LibertyError, KeyError) as error:
        print("cell models: %s" % error, file=sys.stderr)
        return 1

    missing = sorted(wanted - set(modules))
    if missing:
        print("cell models: no Liberty cell for %s" % " ".join(missing), file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        for name in sorted(modules):
            handle.write(modules[name])
            handle.write("\n")
    print("cell models: %d cells written to %s" % (len(modules), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
