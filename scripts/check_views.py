#!/usr/bin/env python3
"""Check of the hand-off views: abstract, pin order, memory list and timing models"""
import argparse
import concurrent.futures
import csv
import math
import os
import re
import subprocess
import sys

# Layers of the abstract
# The block obstructs Metal1 to TopMetal1 and leaves TopMetal2 to the chip.
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER = "TopMetal2"

# Rules
# Pins and outline are compared to 5 nm, each model's port slacks to 10 ps of the block's.
POSITION_UM = 0.005
SLACK_PS = 10.0
CORNER_CHECKS = {"slow": ["setup"], "typ": ["setup", "hold"], "fast": ["hold"]}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Netlist
def read_netlist(path):
    text = read_text(path)
    module = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not module:
        raise Unreadable(f"{path}: no module")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: no ports")
    memories = {}
    for shape in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S", text, re.M):
        memories[shape] = memories.get(shape, 0) + 1
    return module.group(1), ports, memories


# Database outline
# The die is the DEF's DIEAREA and the core the rows' extent.
def read_outline(path):
    text = []
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    break
                text.append(line)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = "".join(text)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                      text, re.M)
    if not units or not die or not rows:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    heights = sorted({int(row[1]) for row in rows})
    pitches = [high - low for low, high in zip(heights, heights[1:])]
    if not pitches:
        raise Unreadable(f"{path}: a single row gives no row height")
    core = (min(int(row[0]) for row in rows) / scale,
            heights[0] / scale,
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale,
            (heights[-1] + min(pitches)) / scale)
    return die, core


# Abstract
def read_lef(path, macro_name):
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", read_text(path)))
    macro = None
    pins = {}
    obstructions = []
    index = 0

    def statement():
        nonlocal index
        words = []
        while index < len(tokens) and tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    def rect(words):
        if len(words) != 5 or words[0] != "RECT":
            raise Unreadable(f"{path}: unread shape {' '.join(words)}")
        try:
            return tuple(float(value) for value in words[1:])
        except ValueError:
            raise Unreadable(f"{path}: unread shape {' '.join(words)}")

    def shapes(end):
        nonlocal index
        found = []
        layer = None
        while index < len(tokens) and tokens[index] != end:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif layer is None:
                raise Unreadable(f"{path}: shape before any LAYER")
            else:
                found.append((layer, rect(words)))
        index += 1
        return found

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO" and tokens[index + 1] == macro_name:
            macro = {"size": None}
            index += 2
            while index < len(tokens) and tokens[index] != "END":
                word = tokens[index]
                if word == "PIN":
                    name = tokens[index + 1]
                    index += 2
                    pin = {"use": "SIGNAL", "shapes": []}
                    while not (tokens[index] == "END" and tokens[index + 1] == name):
                        if tokens[index] == "PORT":
                            index += 1
                            pin["shapes"] += shapes("END")
                        else:
                            words = statement()
                            if words[0] == "USE":
                                pin["use"] = words[1]
                    index += 2
                    pins[name] = pin
                elif word == "OBS":
                    index += 1
                    obstructions += shapes("END")
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise Unreadable(f"{path}: unread SIZE")
                        macro["size"] = (float(words[1]), float(words[3]))
            break
        index += 1
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO {macro_name} with a SIZE")
    return macro["size"], pins, obstructions


def covered_area(rects, window):
    """Area of the window that the union of the rectangles covers"""
    left, bottom, right, top = window
    clipped = [(max(a, left), max(b, bottom), min(c, right), min(d, top))
               for a, b, c, d in rects]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for low, high in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= low and box[2] >= high)
        length = 0.0
        start = end = None
        for a, b in spans:
            if end is None or a > end:
                if end is not None:
                    length += end - start
                start, end = a, b
            else:
                end = max(end, b)
        if end is not None:
            length += end - start
        area += length * (high - low)
    return area


# Pin order
def read_pins(path):
    rows = []
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            if reader.fieldnames != ["port", "edge", "layer", "position_um", "x_um", "y_um"]:
                raise Unreadable(f"{path}: unexpected header {reader.fieldnames}")
            for row in reader:
                for key in ("position_um", "x_um", "y_um"):
                    row[key] = float(row[key])
                rows.append(row)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except (ValueError, TypeError):
        raise Unreadable(f"{path}: a row that is not port,edge,layer and three numbers")
    return rows


# Memory list
def read_memories(path):
    text = read_text(path)
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != "shape,used,instances":
        raise Unreadable(f"{path}: no header shape,used,instances")
    rows = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 3 or fields[1] not in ("yes", "no", "withdrawn") or not fields[2].isdigit():
            raise Unreadable(f"{path}: unread row {line}")
        rows[fields[0]] = (fields[1], int(fields[2]))
    return text, rows


def withdrawn_patterns(path):
    patterns = []
    for shape in read_text(path).split():
        patterns.append(shape)
        bare = re.match(r"RM_IHPSG13_\dP_(\d+x\d+)", shape)
        if bare:
            patterns.append(bare.group(1))
    if not patterns:
        raise Unreadable(f"{path}: no withdrawn shape")
    return patterns


# Timing
# The block's own session reads the netlist and SPEF views and the functional constraints
# as sign-off does, and gives each port's worst slacks. It also gives, for each clock, the
# latency of the register that the port budgets count from, without the driving cell's
# delay at the clock pin, since the model's arcs start at the pins.
BLOCK_SESSION = r"""
read_liberty $::env(CELL_LIBRARY)
foreach lib $::env(MACRO_LIBRARIES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set wires {}
foreach port [all_inputs] {
  set load [lindex [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] 0]
  if {$load ne ""} {
    set edge [get_timing_edges -from $port -to $load]
    dict set wires [get_full_name $port] [list $load [get_property $edge delay_max_rise]]
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::worst_slack_cmd max
set result [open $::env(RESULT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  set reference [lindex [at_mean_arrival $name] end]
  lassign [dict get $wires $port] load wire
  set latency {}
  foreach side {min max} {
    set at_register [[sta::vertex_worst_arrival_path_rf [lindex [$reference vertices] 0] rise $side] arrival]
    set at_load [[sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise $side] arrival]
    lappend latency [expr {($at_register - $at_load) * 1e9 + $wire}]
  }
  puts $result "clock $name $port [join $latency]"
}
"""

MODEL_SESSION = r"""
read_liberty $::env(CELL_LIBRARY)
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design wrapper
array set latency $::env(LATENCY)
array set clock_pin $::env(CLOCK_PINS)

# Port budgets
# The constraints set each budget against the register nearest the mean clock arrival.
# The model has no registers, so each budget is set against its clock pin and moved by
# that register's latency, which the block's own session measured.
rename set_input_delay budget_input_delay
rename set_output_delay budget_output_delay
proc budget {command sign arguments} {
  set clock ""
  set sides {}
  set words {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock { incr i; set clock [lindex $arguments $i] }
      -reference_pin { incr i }
      -max - -min { lappend sides [string range $word 1 end] }
      default { lappend words $word }
    }
  }
  if {![llength $sides]} { set sides {max min} }
  lassign [lrange $words end-1 end] delay objects
  foreach side $sides {
    set value [expr {$delay + $sign * $::latency($clock,$side)}]
    $command {*}[lrange $words 0 end-2] -clock $clock -reference_pin [get_pins u_block/$::clock_pin($clock)] \
      -$side -add_delay $value $objects
  }
}
proc set_input_delay {args} { budget budget_input_delay 1 $args }
proc set_output_delay {args} { budget budget_output_delay -1 $args }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set result [open $::env(RESULT) w]
"""

PORT_SLACKS = r"""
foreach port [get_ports *] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  puts $result "port [get_full_name $port] $value [get_property $port slack_max_rise] [get_property $port slack_max_fall] [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}
puts $result done
close $result
"""


def run_session(script, environment, log):
    environment = {**os.environ, **environment}
    if os.path.exists(environment["RESULT"]):
        os.remove(environment["RESULT"])
    with open(log, "w") as output:
        try:
            subprocess.run(["sta", "-no_splash", "-exit", script], env=environment, stdout=output,
                           stderr=subprocess.STDOUT, timeout=1800, check=False)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"sta failed: {error}")
    lines = read_text(environment["RESULT"]).splitlines()
    if not lines or lines[-1] != "done":
        raise Unreadable(f"sta session did not finish, see {log}")
    clocks = {}
    ports = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "clock":
            clocks[words[1]] = {"port": words[2], "min": float(words[3]), "max": float(words[4])}
        elif words[0] == "port" and len(words) == 7:
            slacks = [math.inf if value == "INF" else float(value) for value in words[3:]]
            ports[words[1]] = {"constant": words[2] != "X",
                               "setup": min(slacks[0:2]), "hold": min(slacks[2:4])}
        else:
            raise Unreadable(f"{environment['RESULT']}: unread line {line}")
    return clocks, ports


def write_wrapper(path, top, ports):
    buses = {}
    for bit, direction in ports.items():
        name, _, index = bit.partition("[")
        buses.setdefault(name, [direction, []])
        if index:
            buses[name][1].append(int(index.rstrip("]")))
    lines = [f"module wrapper ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in buses)
    lines += [f"  {top} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def corner_file(folder, pattern, corner):
    found = sorted(name for name in os.listdir(folder)
                   if re.fullmatch(pattern.format(corner=corner), name))
    if len(found) != 1:
        raise Unreadable(f"{folder}: {len(found)} files match {pattern.format(corner=corner)}")
    return os.path.join(folder, found[0])


def time_corner(corner, arguments, top, ports, work):
    kit_lib = os.path.join(arguments.kit, "lib")
    cell_library = corner_file(kit_lib, r"sg13g2_stdcell_{corner}_\w+\.lib", corner)
    macro_libraries = sorted(os.path.join(kit_lib, name) for name in os.listdir(kit_lib)
                             if re.fullmatch(rf"RM_\w+_{corner}_\w+\.lib", name))
    model = corner_file(arguments.views, r"\w+_{corner}_\w+\.lib", corner)
    spef = corner_file(arguments.views, r"\w+_{corner}_\w+\.spef", corner)
    block_script = os.path.join(work, "block.tcl")
    model_script = os.path.join(work, "model.tcl")
    clocks, block = run_session(block_script, {
        "CELL_LIBRARY": cell_library, "MACRO_LIBRARIES": " ".join(macro_libraries),
        "NETLIST": arguments.netlist, "TOP": top, "SPEF": spef, "SDC": arguments.sdc,
        "RESULT": os.path.join(work, f"block_{corner}.txt")},
        os.path.join(work, f"block_{corner}.log"))
    latency = " ".join(f"{name},{side} {clocks[name][side]}"
                       for name in clocks for side in ("min", "max"))
    _, model_ports = run_session(model_script, {
        "CELL_LIBRARY": cell_library, "MODEL": model, "WRAPPER": os.path.join(work, "wrapper.v"),
        "LATENCY": latency,
        "CLOCK_PINS": " ".join(f"{name} {clock['port']}" for name, clock in clocks.items()),
        "SDC": arguments.sdc,
        "RESULT": os.path.join(work, f"model_{corner}.txt")},
        os.path.join(work, f"model_{corner}.log"))
    clock_ports = {clock["port"] for clock in clocks.values()}
    rows = []
    for port in ports:
        if port in clock_ports:
            continue
        if port not in block or port not in model_ports:
            raise Unreadable(f"{corner}: no slack of {port}")
        if block[port]["constant"]:
            continue
        for check in CORNER_CHECKS[corner]:
            rows.append((corner, check, port, block[port][check], model_ports[port][check]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder with views/ and eco.def")
    parser.add_argument("--kit", default="build/kit", help="kit set-up folder")
    parser.add_argument("--views", help="views folder (default BUILD/views)")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--pins")
    parser.add_argument("--memories")
    parser.add_argument("--def", dest="def_file", help="database DEF (default BUILD/eco.def)")
    parser.add_argument("--kit-memories", help="default KIT/memories.txt")
    parser.add_argument("--withdrawn", default="flow/withdrawn_memories.txt")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", help="folder for the timing sessions (default BUILD/check_views)")
    parser.add_argument("--whole-outline", action="store_true",
                        help="hold the abstract's obstructions to the whole die, not only the core")
    parser.add_argument("--only", help="comma-separated groups: lef, pins, memories, liberty")
    parser.add_argument("--corners", default=",".join(CORNER_CHECKS),
                        help="comma-separated corners for the timing models")
    arguments = parser.parse_args()

    views = arguments.views or (arguments.build and os.path.join(arguments.build, "views"))
    defaults = {
        "views": views,
        "lef": views and os.path.join(views, "pulse_compressor.lef"),
        "netlist": views and os.path.join(views, "pulse_compressor.v"),
        "pins": views and os.path.join(views, "pulse_compressor_pins.csv"),
        "memories": views and os.path.join(views, "memories.txt"),
        "def_file": arguments.build and os.path.join(arguments.build, "eco.def"),
        "kit_memories": os.path.join(arguments.kit, "memories.txt"),
        "work": arguments.build and os.path.join(arguments.build, "check_views"),
    }
    for key, value in defaults.items():
        if getattr(arguments, key) is None:
            setattr(arguments, key, value)
    groups = ["lef", "pins", "memories", "liberty"]
    if arguments.only:
        groups = arguments.only.split(",")
    unknown = set(arguments.corners.split(",")) - set(CORNER_CHECKS)
    if unknown:
        parser.error(f"unknown corners {' '.join(sorted(unknown))}")
    results = []

    def report(passed, item, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    def attempt(item, work):
        try:
            work()
        except Unreadable as error:
            report(False, item, str(error))
        except (OSError, ValueError, KeyError, IndexError) as error:
            report(False, item, f"{type(error).__name__}: {error}")

    def need(*keys):
        for key in keys:
            if not getattr(arguments, key):
                raise Unreadable(f"no {key.replace('_file', '')} given")

    parsed = {}

    def netlist():
        if "netlist" not in parsed:
            need("netlist")
            parsed["netlist"] = read_netlist(arguments.netlist)
        return parsed["netlist"]

    # Abstract
    def check_lef():
        need("lef", "def_file")
        top, ports, _ = netlist()
        size, pins, obstructions = read_lef(arguments.lef, top)
        die, core = read_outline(arguments.def_file)
        outline = (die[2] - die[0], die[3] - die[1])
        report(all(abs(a - b) <= POSITION_UM for a, b in zip(size, outline)), "lef size",
               f"SIZE {size[0]:.2f} x {size[1]:.2f} um, die {outline[0]:.2f} x {outline[1]:.2f} um")

        signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        missing = sorted(set(ports) - signals)
        extra = sorted(signals - set(ports))
        report(not missing and not extra, "lef ports",
               f"{len(ports)} netlist ports, {len(signals)} signal pins"
               + (f", missing {' '.join(missing[:10])}" if missing else "")
               + (f", not in the netlist {' '.join(extra[:10])}" if extra else ""))

        on_free = [name for name, pin in pins.items()
                   for layer, _ in pin["shapes"] if layer == FREE_LAYER]
        on_free += ["OBS"] * sum(1 for layer, _ in obstructions if layer == FREE_LAYER)
        report(not on_free, f"lef {FREE_LAYER}",
               f"shapes on {FREE_LAYER}: {len(on_free)}"
               + (f" ({' '.join(sorted(set(on_free))[:10])})" if on_free else ""))

        # Obstructions
        # Each layer from Metal1 to TopMetal1 must be obstructed over the whole core, or with
        # --whole-outline over the whole die, the union of its OBS rectangles leaving no part
        # of that rectangle open.
        region = die if arguments.whole_outline else core
        region_name = "die" if arguments.whole_outline else "core"
        region_area = (region[2] - region[0]) * (region[3] - region[1])
        open_layers = []
        coverage = []
        for layer in OBSTRUCTED_LAYERS:
            rects = [box for name, box in obstructions if name == layer]
            share = covered_area(rects, region) / region_area
            coverage.append(f"{layer} {100 * share:.3f}%")
            if region_area - share * region_area > 1e-6:
                open_layers.append(layer)
        report(not open_layers, "lef obstructions",
               f"{region_name} {region[2] - region[0]:.2f} x {region[3] - region[1]:.2f} um covered: "
               + ", ".join(coverage))

    # Pin order
    def check_pins():
        need("pins", "lef")
        top, ports, _ = netlist()
        rows = read_pins(arguments.pins)
        names = [row["port"] for row in rows]
        doubled = sorted({name for name in names if names.count(name) > 1})
        missing = sorted(set(ports) - set(names))
        extra = sorted(set(names) - set(ports))
        unordered = []
        for edge in ("north", "south", "west", "east"):
            positions = [row["position_um"] for row in rows if row["edge"] == edge]
            if positions != sorted(positions):
                unordered.append(edge)
        strange = sorted({row["edge"] for row in rows} - {"north", "south", "west", "east"})
        report(not (doubled or missing or extra or unordered or strange), "pin order file",
               f"{len(rows)} rows for {len(ports)} ports"
               + (f", twice {' '.join(doubled[:10])}" if doubled else "")
               + (f", missing {' '.join(missing[:10])}" if missing else "")
               + (f", not in the netlist {' '.join(extra[:10])}" if extra else "")
               + (f", out of order on {' '.join(unordered)}" if unordered else "")
               + (f", unknown edges {' '.join(strange)}" if strange else ""))

        size, pins, _ = read_lef(arguments.lef, top)
        width, height = size
        wrong = []
        for row in rows:
            pin = pins.get(row["port"])
            if pin is None:
                wrong.append(f"{row['port']} (no PIN)")
                continue
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                along = (x0 + x1) / 2 if row["edge"] in ("north", "south") else (y0 + y1) / 2
                touches = {"north": abs(y1 - height), "south": abs(y0),
                           "west": abs(x0), "east": abs(x1 - width)}.get(row["edge"], math.inf)
                if (layer != row["layer"] or touches > POSITION_UM
                        or abs(along - row["position_um"]) > POSITION_UM):
                    wrong.append(f"{row['port']} ({layer} at {along:.3f} um, file "
                                 f"{row['layer']} {row['edge']} {row['position_um']:.3f} um)")
                    break
        report(not wrong, "lef pin placement",
               f"{len(rows) - len(wrong)} of {len(rows)} pins on the pin order file's edge, "
               f"layer and position" + (f"; wrong: {'; '.join(wrong[:10])}" if wrong else ""))

    # Memory list
    def check_memories():
        need("memories", "kit_memories", "withdrawn")
        _, _, used = netlist()
        text, rows = read_memories(arguments.memories)
        shapes = set(read_text(arguments.withdrawn).split())
        left_out = {shape for shape, (flag, _) in rows.items() if flag == "withdrawn"}
        rest = "\n".join(line for line in text.splitlines()
                         if not re.fullmatch(r"[^,]+,withdrawn,0", line))
        wrong = [f"names {pattern} outside a withdrawn row"
                 for pattern in withdrawn_patterns(arguments.withdrawn)
                 if pattern.lower() in rest.lower()]
        wrong += [f"{shape} has no withdrawn row" for shape in sorted(shapes - left_out)]
        wrong += [f"{shape} is marked withdrawn but is not" for shape in sorted(left_out - shapes)]
        wrong += [f"{shape} is withdrawn and used {used[shape]} times"
                  for shape in sorted(shapes & set(used))]
        report(not wrong, "memory list withdrawn shapes",
               f"left out as withdrawn: {' '.join(sorted(left_out))}" if not wrong
               else "; ".join(wrong))
        rows = {shape: row for shape, row in rows.items() if shape not in left_out}
        kit = set(read_text(arguments.kit_memories).split())
        if not kit:
            raise Unreadable(f"{arguments.kit_memories}: no shape")
        wrong = []
        wrong += [f"{shape} not in the list" for shape in sorted(kit - set(rows))]
        wrong += [f"{shape} not in the kit's list" for shape in sorted(set(rows) - kit)]
        for shape in sorted(set(used) | set(rows)):
            flag, count = rows.get(shape, ("no", 0))
            if count != used.get(shape, 0) or (flag == "yes") != (count > 0):
                wrong.append(f"{shape} listed {flag} {count}, netlist {used.get(shape, 0)}")
        report(not wrong, "memory list shapes",
               f"{len(rows)} shapes, used " + ", ".join(f"{shape} x {count}"
                                                        for shape, count in sorted(used.items()))
               + (f"; {'; '.join(wrong[:10])}" if wrong else ""))

    # Timing models
    def check_liberty():
        need("views", "netlist", "work")
        top, ports, _ = netlist()
        os.makedirs(arguments.work, exist_ok=True)
        with open(os.path.join(arguments.work, "block.tcl"), "w") as target:
            target.write(BLOCK_SESSION + PORT_SLACKS)
        with open(os.path.join(arguments.work, "model.tcl"), "w") as target:
            target.write(MODEL_SESSION + PORT_SLACKS)
        write_wrapper(os.path.join(arguments.work, "wrapper.v"), top, ports)
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            futures = {corner: pool.submit(time_corner, corner, arguments, top, ports,
                                           arguments.work)
                       for corner in arguments.corners.split(",")}
        table = os.path.join(arguments.work, "port_slacks.csv")
        with open(table, "w") as target:
            target.write("corner,check,port,block_ns,model_ns,difference_ps\n")
            for corner, future in futures.items():
                item = f"liberty {corner}"
                try:
                    rows = future.result()
                except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
                    report(False, item, str(error))
                    continue
                for check in CORNER_CHECKS[corner]:
                    compared = []
                    over = []
                    for _, _, port, block, model in (row for row in rows if row[1] == check):
                        if math.isinf(block) and math.isinf(model):
                            target.write(f"{corner},{check},{port},none,none,\n")
                            continue
                        difference = (model - block) * 1000
                        target.write(f"{corner},{check},{port},{block:.4f},{model:.4f},"
                                     f"{difference:.1f}\n")
                        compared.append((abs(difference), difference, port, block, model))
                        if not abs(difference) <= SLACK_PS:
                            over.append(f"{port} {block:.3f}/{model:.3f} ns")
                    if not compared:
                        report(False, f"{item} {check}", "no port compared")
                        continue
                    _, difference, port, block, model = max(compared)
                    report(not over, f"{item} {check}",
                           f"{len(compared)} ports, worst {difference:+.1f} ps at {port} "
                           f"(block {block:.3f} ns, model {model:.3f} ns)"
                           + (f"; over {SLACK_PS:.0f} ps: {'; '.join(over[:20])}" if over else ""))
        print(f"port slacks: {table}")

    checks = {"lef": check_lef, "pins": check_pins, "memories": check_memories,
              "liberty": check_liberty}
    for group in groups:
        if group not in checks:
            report(False, group, "no such group")
            continue
        attempt(group, checks[group])

    passed = bool(results) and all(results)
    scope = "" if groups == list(checks) else f" (only {', '.join(groups)})"
    if "liberty" in groups and arguments.corners != ",".join(CORNER_CHECKS):
        scope += f" (corners {arguments.corners})"
    print(f"views check: {'PASS' if passed else 'FAIL'}{scope}, "
          f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
