#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = "nabeul_agg"
CORNERS = ("slow", "typical", "fast")
PARTS = ("lef", "liberty", "netlist")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# the model is timed from the same netlist, parasitics and libraries as the block, so the two should differ only
# by what the abstraction drops: checks that ignore the input slew, and clock-to-output delays that follow the
# load alone. That is a few ps, and 5 ps allows for it and for nothing more
TOLERANCE_PS = 5.0

# the model stands for the block without an input driver, since the top drives its pins with its own cells,
# so the block is timed here from its SDC without set_driving_cell, as the model was written
DRIVER = re.compile(r"^\s*set_driving_cell\s")

# LEF coordinates are written in nm
LEF_GRID_UM = 0.0005


class Failure(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def note(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def passed(self, message):
        self.note(f"PASS: {message}")

    def failed(self, message):
        self.failures += 1
        self.note(f"FAIL: {message}")


def run_session(command, name, script, work, environment, timeout):
    script_file = work / f"{name}.tcl"
    script_file.write_text(script)
    log = work / f"{name}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command + [str(script_file)], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the {name} session timed out after {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode != 0 or "VIEW done" not in lines:
        raise Failure(f"the {name} session stopped with status {result.returncode} before its end, see {log}")
    return [line.split()[1:] for line in lines if line.startswith("VIEW ")], log


def tcl_word(value):
    text = str(value)
    if re.search(r"[\s{}\\\[\]$\"]", text):
        raise Failure(f"{text} cannot be passed to a session")
    return text


# netlist

def read_netlist(path):
    text = path.read_text()
    statements = text.split(";")
    header = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)\s*$", statements[0])
    if not header or header.group(1) != DESIGN:
        raise Failure(f"{path} does not begin with module {DESIGN}")
    order = [name.strip() for name in header.group(2).split(",")]
    ports = {}
    cells = []
    ended = False
    for number, statement in enumerate(statements[1:], 2):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            if len(words) != 1 or ended:
                raise Failure(f"{path}: unparsed statement {number}: {statement.strip()[:80]}")
            ended = True
            continue
        if ended:
            raise Failure(f"{path}: a statement after endmodule: {statement.strip()[:80]}")
        if words[0] in ("input", "output", "inout"):
            declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*", statement)
            if not declaration:
                raise Failure(f"{path}: unparsed statement {number}: {statement.strip()[:80]}")
            direction, high, low, name = declaration.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            ports[name] = (direction, bits)
        elif words[0] in ("wire", "assign"):
            continue
        else:
            instance = re.fullmatch(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)\s*", statement, re.S)
            if not instance:
                raise Failure(f"{path}: unparsed statement {number}: {statement.strip()[:80]}")
            cells.append(instance.group(1))
    if not ended:
        raise Failure(f"{path} has no endmodule")
    if sorted(order) != sorted(ports):
        raise Failure(f"{path}: the port list and the declarations differ")
    return ports, cells


def report_problems(problems, verdicts, shown=20):
    for problem in problems[:shown]:
        verdicts.failed(problem)
    if len(problems) > shown:
        verdicts.failed(f"{len(problems) - shown} more like these")


# LEF abstract

LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS", "CLASS", "SYMMETRY", "SITE",
               "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
               "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR"}


def read_lef(path):
    size = None
    origin = (0.0, 0.0)
    pins = collections.defaultdict(list)
    context = []
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = context[-1][0] if context else None
        if keyword == "MACRO":
            if words[1:] != [DESIGN] or context:
                raise Failure(f"{path}:{number}: unexpected {line.strip()}")
            context.append(("MACRO", DESIGN))
        elif keyword == "PIN" and where == "MACRO":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]].append(pin)
            context.append(("PIN", words[1]))
        elif keyword == "PORT" and where == "PIN":
            context.append(("PORT", None))
            layer = None
        elif keyword == "OBS" and where == "MACRO":
            context.append(("OBS", None))
        elif keyword == "END" and context and words[1:] == ([context[-1][1]] if where in ("MACRO", "PIN") else []):
            context.pop()
        elif keyword == "END" and not context and words[1:] in (["UNITS"], ["LIBRARY"]):
            continue
        elif keyword == "SIZE" and where == "MACRO" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and where == "MACRO" and len(words) == 3:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "FOREIGN" and where == "MACRO":
            continue
        elif keyword in ("DIRECTION", "USE") and where == "PIN" and len(words) == 2:
            pins[context[-1][1]][-1][keyword.lower()] = words[1]
        elif keyword == "LAYER" and where in ("PORT", "OBS"):
            layer = words[1]
        elif keyword == "RECT" and where == "PORT" and layer and len(words) == 5:
            pin_name = context[-2][1]
            pins[pin_name][-1]["shapes"].append((layer, *map(float, words[1:])))
        elif keyword == "RECT" and where == "OBS" and len(words) == 5:
            continue
        elif keyword in LEF_IGNORED:
            continue
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if context:
        raise Failure(f"{path} ends inside {context[-1][0]} {context[-1][1] or ''}".rstrip())
    if size is None:
        raise Failure(f"{path} has no MACRO {DESIGN} with a SIZE")
    return size, origin, pins


def check_lef(lef, layout, ports, verdicts):
    size, origin, pins = read_lef(lef)
    x0, y0, x1, y1 = layout["outline"]
    die = layout["die"]
    width, height = x1 - x0, y1 - y0
    if origin != (0.0, 0.0) or abs(size[0] - width) > LEF_GRID_UM or abs(size[1] - height) > LEF_GRID_UM:
        verdicts.failed(f"LEF outline {size[0]:.3f} x {size[1]:.3f} um at {origin}, "
                        f"the settings give {width:.3f} x {height:.3f} um")
    elif abs(die[2] - die[0] - width) > LEF_GRID_UM or abs(die[3] - die[1] - height) > LEF_GRID_UM:
        verdicts.failed(f"LEF outline {size[0]:.3f} x {size[1]:.3f} um, the final database's die is "
                        f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    else:
        verdicts.passed(f"LEF outline {size[0]:.3f} x {size[1]:.3f} um, as the settings and the final database")

    # signal pins
    sides = {}
    for side, pattern in layout["patterns"]:
        matched = False
        for name, (direction, bits) in ports.items():
            for bit in bits:
                if fnmatch.fnmatchcase(bit, pattern):
                    matched = True
                    if sides.get(bit, side) != side:
                        raise Failure(f"{bit} matches the {sides[bit]} and the {side} port groups of the settings")
                    sides[bit] = side
        if not matched:
            verdicts.failed(f"no netlist port matches the {side} pattern {pattern} of the settings")
    bottom, north_left, north_right = layout["banks"]
    problems = []
    signal_bits = {bit: direction for direction, bits in ports.values() for bit in bits}
    for bit, direction in sorted(signal_bits.items()):
        found = pins.get(bit, [])
        if len(found) != 1:
            problems.append(f"{bit} has {len(found)} LEF pins")
            continue
        pin = found[0]
        if pin["use"] not in (None, "SIGNAL", "CLOCK"):
            problems.append(f"LEF pin {bit} is USE {pin['use']}")
        if (pin["direction"] or "").lower() != direction:
            problems.append(f"LEF pin {bit} is {pin['direction']}, the netlist's port is {direction}")
        side = sides.get(bit)
        if side is None:
            problems.append(f"{bit} has no side in the settings")
            continue
        layers = layout["layers"][side]
        if not pin["shapes"]:
            problems.append(f"LEF pin {bit} has no shape")
        for layer, left, lower, right, upper in pin["shapes"]:
            on_side = {
                "west": abs(left - x0) <= LEF_GRID_UM and upper <= bottom + LEF_GRID_UM,
                "east": abs(right - x1) <= LEF_GRID_UM and upper <= bottom + LEF_GRID_UM,
                "north": abs(upper - y1) <= LEF_GRID_UM and left >= north_left - LEF_GRID_UM
                and right <= north_right + LEF_GRID_UM,
            }[side]
            if not on_side:
                problems.append(f"LEF pin {bit} is not on its {side} span")
            if layer not in layers:
                problems.append(f"LEF pin {bit} is on {layer}, not on {' or '.join(layers)}")
    for name, found in sorted(pins.items()):
        if name not in signal_bits and name not in SUPPLIES:
            problems.append(f"LEF pin {name} is no port of the netlist")
    report_problems(problems, verdicts)
    if not problems:
        counts = collections.Counter(sides[bit] for bit in signal_bits)
        verdicts.passed(f"LEF signal pins: {len(signal_bits)}, one for each netlist port, "
                        + ", ".join(f"{counts[side]} {side} on {'/'.join(layout['layers'][side])}"
                                    for side in ("west", "east", "north")))

    # supply pins
    for name, use in SUPPLIES.items():
        found = pins.get(name, [])
        if len(found) != 1:
            verdicts.failed(f"LEF supply pin {name}: {len(found)} pins")
            continue
        pin = found[0]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER]:
            verdicts.failed(f"LEF supply pin {name} is USE {pin['use']} on {', '.join(layers) or 'no layer'}, "
                            f"not USE {use} on {SUPPLY_LAYER}")
        else:
            verdicts.passed(f"LEF supply pin {name}: USE {use}, {len(pin['shapes'])} straps on {SUPPLY_LAYER}")


# layout facts from the settings and the final database

LAYOUT_SCRIPT = """source flow/settings.tcl
read_db {database}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "VIEW die [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {{ord::dbu_to_microns $corner}}]"
puts "VIEW outline $floorplan(die)"

# port groups of the floorplan check
foreach {{side groups layers}} [list west $floorplan(west_ports) $floorplan(side_layers) east $floorplan(east_ports) $floorplan(side_layers) \\
    north $floorplan(north_ports) $floorplan(north_layers)] {{
  puts "VIEW layers $side $layers"
  foreach group $groups {{
    foreach pattern $group {{
      puts "VIEW pattern $side $pattern"
    }}
  }}
}}

# pin spans of the floorplan check
set macros {{}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    lappend macros $inst
  }}
}}
set west {{}}
set east {{}}
foreach inst $macros {{
  set box [$inst getBBox]
  if {{[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]}} {{
    lappend west [$box xMax]
  }} else {{
    lappend east [$box xMin]
  }}
}}
set bottom [tcl::mathfunc::min {{*}}[lmap inst $macros {{[$inst getBBox] yMin}}]]
set north_left [tcl::mathfunc::max {{*}}$west]
set north_right [tcl::mathfunc::min {{*}}$east]
puts "VIEW banks [lmap edge [list $bottom $north_left $north_right] {{ord::dbu_to_microns $edge}}]"

# kit and functional cells, as the finishing stage writes the netlist
foreach lef [concat $kit(cell_lefs) [list $kit(macro_lef)]] {{
  puts "VIEW lef $lef"
}}
puts "VIEW macro $kit(macro)"
set cells 0
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getType] ni {{CORE_SPACER CORE_WELLTAP ENDCAP}}}} {{
    incr cells
  }}
}}
puts "VIEW cells $cells"
puts "VIEW done"
"""


def read_layout(arguments, work, environment):
    script = LAYOUT_SCRIPT.format(database=tcl_word(arguments.database))
    lines, log = run_session(openroad(arguments), "layout", script, work, environment, arguments.timeout)
    layout = {"patterns": [], "layers": {}, "lefs": []}
    try:
        for words in lines:
            key = words[0]
            if key in ("die", "outline", "banks") and len(words) in (4, 5):
                layout[key] = tuple(float(word) for word in words[1:])
            elif key == "layers" and len(words) >= 3:
                layout["layers"][words[1]] = words[2:]
            elif key == "pattern" and len(words) == 3:
                if re.search(r"[\[\]\\]", words[2]):
                    raise Failure(f"the settings' pattern {words[2]} has brackets, which this check does not match")
                layout["patterns"].append((words[1], words[2]))
            elif key == "lef" and len(words) == 2:
                layout["lefs"].append(Path(words[1]))
            elif key in ("macro", "cells") and len(words) == 2:
                layout[key] = words[1]
            elif key != "done":
                raise ValueError
    except (ValueError, IndexError):
        raise Failure(f"unparsed line in {log}: VIEW {' '.join(words)}")
    for key in ("die", "outline", "banks", "macro", "cells"):
        if key not in layout:
            raise Failure(f"the layout session gave no {key}, see {log}")
    if len(layout["die"]) != 4 or len(layout["outline"]) != 4 or len(layout["banks"]) != 3:
        raise Failure(f"the layout session gave a malformed outline, see {log}")
    if set(layout["layers"]) != {"west", "east", "north"}:
        raise Failure(f"the settings give the sides {sorted(layout['layers'])}, see {log}")
    layout["cells"] = int(layout["cells"])
    return layout


def openroad(arguments):
    return ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads)]


def check_netlist(arguments, layout, cells, verdicts):
    copies = {f"{DESIGN}.v": arguments.final_netlist, f"{DESIGN}.gds": arguments.build / "final.gds"}
    copies.update({f"{DESIGN}.{mode}.sdc": ROOT / "constraints" / f"{DESIGN}.{mode}.sdc" for mode in ("func", "shift")})
    for name, source in copies.items():
        if not (arguments.handoff / name).is_file() or not source.is_file():
            verdicts.failed(f"{name} or {source} is missing")
        elif sha256(arguments.handoff / name) != sha256(source):
            verdicts.failed(f"{arguments.handoff / name} differs from {source}")
        else:
            verdicts.passed(f"{name} equals {source}")
    masters = set()
    for lef in layout["lefs"]:
        if not lef.exists():
            raise Failure(f"no kit LEF {lef}")
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    counts = collections.Counter(cells)
    unknown = sorted(master for master in counts if master not in masters)
    for master in unknown:
        verdicts.failed(f"netlist: {counts[master]} cells of {master}, which no kit LEF holds")
    macros = counts.get(layout["macro"], 0)
    if not unknown:
        verdicts.passed(f"netlist masters: {len(counts)}, each in the kit's LEFs, {macros} of them {layout['macro']}")
    if len(cells) != layout["cells"]:
        verdicts.failed(f"netlist: {len(cells)} cells, the final database holds {layout['cells']} without taps and fillers")
    else:
        verdicts.passed(f"netlist: {len(cells)} cells ({macros} macros), as the final database without taps and fillers")


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# Liberty model

def read_liberty(path):
    stack = []
    library = cell = None
    pins = {}
    time_unit = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        group = re.fullmatch(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*', line)
        attribute = re.fullmatch(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*", line)
        complex_attribute = re.fullmatch(r"\s*(\w+)\s*\((.*)\)\s*;\s*", line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "library" and len(stack) == 1:
                library = name
            elif kind == "cell" and len(stack) == 2:
                cell = name
            elif kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                pins[name] = {"kind": kind, "direction": None}
        elif re.fullmatch(r"\s*\}\s*", line):
            if not stack:
                raise Failure(f"{path}:{number}: a closing brace outside every group")
            stack.pop()
        elif complex_attribute:
            continue
        elif attribute:
            key, value = attribute.groups()
            if key == "direction" and stack and stack[-1][0] in ("pin", "bus"):
                pins[stack[-1][1]]["direction"] = value
            elif key == "time_unit" and len(stack) == 1:
                time_unit = value.strip('"')
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if stack:
        raise Failure(f"{path} ends inside {stack[-1][0]} {stack[-1][1]}")
    if cell != DESIGN:
        raise Failure(f"{path} holds the cell {cell}, not {DESIGN}")
    if time_unit != "1ps":
        raise Failure(f"{path} counts time in {time_unit}, not 1ps")
    return library, pins


def check_liberty_ports(path, ports, verdicts):
    library, pins = read_liberty(path)
    problems = []
    for name, (direction, bits) in ports.items():
        if len(bits) > 1 and pins.get(name, {}).get("kind") != "bus":
            problems.append(f"{path.name}: {name} is no bus")
        for bit in bits:
            if bit not in pins:
                problems.append(f"{path.name}: no pin {bit}")
            elif pins[bit]["direction"] != direction:
                problems.append(f"{path.name}: {bit} is {pins[bit]['direction']}, the netlist's port is {direction}")
    known = {bit for direction, bits in ports.values() for bit in bits} | set(ports) | set(SUPPLIES)
    problems += [f"{path.name}: pin {name} is no port of the netlist" for name in sorted(pins) if name not in known]
    report_problems(problems, verdicts)
    if not problems:
        verdicts.passed(f"{path.name}: library {library}, every netlist port with its direction")


# the same query in both sessions: the worst slack of the paths from an input group or to an output group
GROUP_SLACKS = """
proc worst_slack {{direction ports delay}} {{
  set side [expr {{$direction eq "input" ? "-from" : "-to"}}]
  set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {{![llength $ends]}} {{
    return none
  }}
  return [format %.2f [tcl::mathfunc::min {{*}}[lmap end $ends {{sta::time_sta_ui [$end slack]}}]]]
}}

set clock_ports {{}}
foreach clock [all_clocks] {{
  foreach pin [get_property $clock sources] {{
    lappend clock_ports [get_full_name $pin]
    puts "VIEW clock [get_name $clock] [get_full_name $pin]"
  }}
}}
foreach {{group direction bits}} {{{groups}}} {{
  if {{$group in $clock_ports}} {{
    continue
  }}
  set pattern $group
  if {{$bits > 1}} {{
    set pattern "$group\\[*\\]"
  }}
  set ports [get_ports $pattern]
  if {{[llength $ports] != $bits}} {{
    error "$group matches [llength $ports] ports, not $bits"
  }}
  puts "VIEW slack $group [worst_slack $direction $ports max] [worst_slack $direction $ports min]"
}}
puts "VIEW done"
"""

BLOCK_SCRIPT = """source flow/settings.tcl
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {{
  read_lef $lef
}}
read_lef $kit(macro_lef)
source $platform/liberty_suppressions.tcl
if {{"{corner}" eq "typical"}} {{
  source flow/scripts/typical_libs.tcl
}}
foreach lib $kit({corner}_libs) {{
  read_liberty $lib
}}
read_liberty $kit(macro_lib)
read_verilog {netlist}
link_design {design}

# parasitics before constraints, as sign-off reads them, because at_mean_arrival picks its reference
# register on the timing at the time that the SDC is read
read_spef {spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
foreach line [lrange [split $annotation \\n] 1 end] {{
  if {{[string match Found* $line] || [string trim $line] eq ""}} {{
    break
  }}
  set pin [sta::find_pin [string trim $line]]
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {{[$connected has_next]}} {{
    incr loads [[$connected next] is_load]
  }}
  $connected finish
  puts "VIEW unannotated [string trim $line] $loads"
}}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]

# reference arrivals
# a port delay with a reference pin counts from that register's late clock arrival for -max and its early one for -min
foreach clock [all_clocks] {{
  puts "VIEW mean [get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]"
}}
foreach key [array names ::clock_arrival::chosen] {{
  lassign [split $key ,] clock register
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  foreach side {{min max}} {{
    dict for {{edge time}} [::clock_arrival::edges $vertex rise $side] {{
      puts "VIEW reference $clock $side [format %.2f [sta::time_sta_ui $time]] $register"
    }}
  }}
}}
"""

# the wrapper reads the block's own SDC: delays move by the block's reference arrivals, and the driving cell goes,
# as in the block session. Its derates apply to the model's delay arcs, as at a top; the model's checks hold them
MODEL_SCRIPT = """read_liberty {model}
read_verilog {wrapper}
link_design {top}

array set reference {{{references}}}
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc shifted_delay {{command sign arguments}} {{
  set clock ""
  set sides {{}}
  set position -1
  for {{set i 0}} {{$i < [llength $arguments]}} {{incr i}} {{
    set word [lindex $arguments $i]
    if {{$word eq "-clock"}} {{
      incr i
      set clock [sta::get_name [sta::get_clock_error clock [lindex $arguments $i]]]
    }} elseif {{$word in {{-max -min}}}} {{
      lappend sides [string range $word 1 end]
    }} elseif {{$word eq "-reference_pin"}} {{
      error "$command -reference_pin in the model session"
    }} elseif {{$position < 0 && [string is double -strict $word]}} {{
      set position $i
    }}
  }}
  if {{$clock eq "" || $position < 0}} {{
    error "$command $arguments: no clock or no delay"
  }}
  set both [expr {{![llength $sides]}}]
  if {{$both}} {{
    set sides {{max min}}
  }}
  foreach side $sides {{
    set delay [expr {{[lindex $arguments $position] + $sign * $::reference($clock,$side)}}]
    set words [lreplace $arguments $position $position $delay]
    if {{$both}} {{
      set words [linsert $words 0 -$side]
    }}
    $command {{*}}$words
  }}
}}
proc set_input_delay {{args}} {{
  shifted_delay block_set_input_delay 1 $args
}}
proc set_output_delay {{args}} {{
  shifted_delay block_set_output_delay -1 $args
}}
proc set_driving_cell {{args}} {{
}}
read_sdc {sdc}

# OpenSTA places a model's registers at the edge of an ideal clock and takes its clock tree delay off the pin,
# while the model's checks already hold that delay, so the clocks are propagated from the wrapper's ports,
# where they have no latency
set_propagated_clock [all_clocks]
"""


def port_groups(ports):
    return [(name, direction, len(bits)) for name, (direction, bits) in ports.items()]


def read_slacks(lines, log):
    slacks = {}
    clocks = {}
    extra = collections.defaultdict(list)
    try:
        for words in lines:
            if words[0] == "slack" and len(words) == 4:
                slacks[words[1]] = tuple(None if word == "none" else float(word) for word in words[2:])
            elif words[0] == "clock" and len(words) == 3:
                clocks[words[1]] = words[2]
            elif words[0] in ("mean", "reference", "unannotated"):
                extra[words[0]].append(words[1:])
            elif words[0] != "done":
                raise ValueError
    except (ValueError, IndexError):
        raise Failure(f"unparsed line in {log}: VIEW {' '.join(words)}")
    return slacks, clocks, extra


def unannotated(log):
    found = re.search(r"Found (\d+) unannotated drivers", log.read_text(errors="replace"))
    if not found:
        raise Failure(f"no parasitic annotation report in {log}")
    return int(found.group(1))


def write_wrapper(path, ports):
    top = f"{DESIGN}_top"
    lines = [f"module {top} ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {DESIGN} block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return top


def timing_sessions(arguments, corner, ports, work, environment, verdicts):
    groups = " ".join(f"{name} {direction} {bits}" for name, direction, bits in port_groups(ports))
    handoff = arguments.handoff
    block_sdc = work / f"block_{corner}.sdc"
    lines = [line for line in (handoff / f"{DESIGN}.func.sdc").read_text().splitlines() if not DRIVER.match(line)]
    if any("set_driving_cell" in line for line in lines):
        raise Failure(f"{DESIGN}.func.sdc sets a driving cell in a form that this check does not remove")
    block_sdc.write_text("\n".join(lines) + "\n")
    block = BLOCK_SCRIPT.format(corner=corner, design=DESIGN, netlist=tcl_word(handoff / f"{DESIGN}.v"),
                                spef=tcl_word(handoff / f"{DESIGN}.{corner}.spef"), sdc=tcl_word(block_sdc))
    block += GROUP_SLACKS.format(groups=groups)
    lines, block_log = run_session(openroad(arguments), f"block_{corner}", block, work, environment, arguments.timeout)
    block_slacks, block_clocks, facts = read_slacks(lines, block_log)
    listed = unannotated(block_log)
    if listed != len(facts["unannotated"]):
        raise Failure(f"{corner}: {listed} unannotated drivers, {len(facts['unannotated'])} of them listed, see {block_log}")
    for driver, loads in facts["unannotated"]:
        if int(loads):
            verdicts.failed(f"{corner}: {driver} drives {loads} pins and has no parasitics in the {corner} SPEF")
        else:
            verdicts.note(f"{corner}: {driver} drives nothing and has no parasitics")

    references = {}
    for clock, side, value, register in facts["reference"]:
        if references.get((clock, side), value) != value:
            raise Failure(f"{corner}: two reference registers for {clock}, see {block_log}")
        references[(clock, side)] = value
        references[(clock, "register")] = register
    means = {clock: float(value) for clock, value in facts["mean"]}
    for clock in block_clocks:
        if (clock, "max") not in references or (clock, "min") not in references:
            raise Failure(f"{corner}: no reference register for {clock}, see {block_log}")
        verdicts.note(f"{corner} {clock}: mean register arrival {means.get(clock, float('nan')):.2f} ps, reference register "
                      f"{references[(clock, 'register')]} at {references[(clock, 'min')]} early and "
                      f"{references[(clock, 'max')]} ps late")

    top = write_wrapper(work / "wrapper.v", ports)
    model = MODEL_SCRIPT.format(model=tcl_word(handoff / f"{DESIGN}.{corner}.lib"), wrapper=tcl_word(work / "wrapper.v"),
                                top=top, sdc=tcl_word(handoff / f"{DESIGN}.func.sdc"),
                                references=" ".join(f"{clock},{side} {references[(clock, side)]}"
                                                    for clock in block_clocks for side in ("max", "min")))
    model += GROUP_SLACKS.format(groups=groups)
    lines, model_log = run_session(["sta", "-no_init", "-no_splash", "-exit"], f"model_{corner}", model, work,
                                   environment, arguments.timeout)
    model_slacks, model_clocks, _ = read_slacks(lines, model_log)
    if model_clocks != block_clocks:
        verdicts.failed(f"{corner}: the model session has the clocks {model_clocks}, the block session {block_clocks}")
    return block_slacks, model_slacks


def compare(corner, ports, block_slacks, model_slacks, verdicts):
    rows = []
    exceeded = 0
    for name, direction, bits in port_groups(ports):
        if name not in block_slacks and name not in model_slacks:
            continue
        if name not in block_slacks or name not in model_slacks:
            verdicts.failed(f"{corner} {name}: timed in one session only")
            exceeded += 1
            continue
        row = [corner, name, direction[:3], str(bits)]
        for index, check in enumerate(("setup", "hold")):
            block, model = block_slacks[name][index], model_slacks[name][index]
            if block is None and model is None:
                row += ["none", "none", ""]
                continue
            if block is None or model is None:
                verdicts.failed(f"{corner} {name} {check}: paths in the {'model' if block is None else 'block'} only")
                exceeded += 1
                row += [text(block), text(model), "?"]
                continue
            difference = model - block
            row += [f"{block:+.1f}", f"{model:+.1f}", f"{difference:+.1f}"]
            if abs(difference) > TOLERANCE_PS:
                verdicts.failed(f"{corner} {name} {check}: block {block:+.1f} ps, model {model:+.1f} ps, "
                                f"difference {difference:+.1f} ps")
                exceeded += 1
        rows.append(row)
    heading = ["corner", "group", "dir", "bits", "setup block", "model", "diff", "hold block", "model", "diff"]
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    verdicts.note("")
    for row in [heading] + rows:
        verdicts.note("  ".join(cell.ljust(widths[i]) if i < 3 else cell.rjust(widths[i]) for i, cell in enumerate(row)))
    verdicts.note("")
    if not exceeded:
        verdicts.passed(f"{corner} Liberty model: {len(rows)} port groups within {TOLERANCE_PS} ps of the block")
    else:
        verdicts.note(f"{corner} Liberty model: {exceeded} group checks differ from the block "
                      f"by more than {TOLERANCE_PS} ps")


def text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="the hand-off views, checked as an integrator reads them")
    parser.add_argument("--handoff", type=Path, default=Path(f"build/{DESIGN}/handoff"))
    parser.add_argument("--build", type=Path,
                        help="build folder with lib/, final.odb and final.v; the hand-off's parent by default")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--work", type=Path, help="folder for the session scripts and logs")
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    arguments = parser.parse_args()

    started = time.monotonic()
    arguments.handoff = arguments.handoff.resolve()
    arguments.build = (arguments.build or arguments.handoff.parent).resolve()
    arguments.database = arguments.build / "final.odb"
    arguments.final_netlist = arguments.build / "final.v"
    report = arguments.report or arguments.build / "reports" / "check_views.rpt"
    work = (arguments.work or arguments.build / "views").resolve()
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, BUILD_DIR=str(arguments.build))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    verdicts = Verdicts()
    verdicts.note(f"hand-off views in {arguments.handoff}, final database {arguments.database}")

    # files
    needed = {"lef": [f"{DESIGN}.lef"], "netlist": [], "liberty": [f"{DESIGN}.func.sdc"]}
    needed["liberty"] += [f"{DESIGN}.{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    files = [f"{DESIGN}.v"] + [name for part in arguments.parts for name in needed[part]]
    files += [f"{DESIGN}.shift.sdc", f"{DESIGN}.gds"] if set(arguments.parts) == set(PARTS) else []
    absent = [name for name in files if not (arguments.handoff / name).is_file()]
    absent += [str(path) for path in (arguments.database, arguments.final_netlist) if not path.is_file()]
    for name in absent:
        verdicts.failed(f"no {name}")
    if not absent:
        verdicts.passed(f"hand-off files: {len(files)} present")

    ports = cells = layout = None
    try:
        ports, cells = read_netlist(arguments.handoff / f"{DESIGN}.v")
    except (Failure, OSError) as error:
        verdicts.failed(f"netlist: {error}")
    if ports is not None and {"lef", "netlist"} & set(arguments.parts):
        try:
            layout = read_layout(arguments, work, environment)
        except Failure as error:
            verdicts.failed(f"layout: {error}")

    for part in arguments.parts:
        try:
            if ports is None or (layout is None and part != "liberty"):
                raise Failure("cannot run without the netlist's ports and the layout")
            if part == "lef":
                check_lef(arguments.handoff / f"{DESIGN}.lef", layout, ports, verdicts)
            elif part == "netlist":
                check_netlist(arguments, layout, cells, verdicts)
            else:
                for corner in arguments.corners:
                    try:
                        check_liberty_ports(arguments.handoff / f"{DESIGN}.{corner}.lib", ports, verdicts)
                        block_slacks, model_slacks = timing_sessions(arguments, corner, ports, work, environment, verdicts)
                        compare(corner, ports, block_slacks, model_slacks, verdicts)
                    except (Failure, OSError) as error:
                        verdicts.failed(f"{corner} Liberty: {error}")
        except (Failure, OSError) as error:
            verdicts.failed(f"{part}: {error}")

    minutes, seconds = divmod(int(time.monotonic() - started), 60)
    verdicts.note(f"run time {minutes} min {seconds} s")
    if verdicts.failures:
        verdicts.note(f"view check: {verdicts.failures} failures")
    else:
        verdicts.note("view check: passed")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(verdicts.lines) + "\n")
    print(f"report: {report}")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
