#!/usr/bin/env python3
"""Finds what a functional change alters in the synthesized netlist, and writes the
cones to copy into the routed database as a Tcl list file for eco/functional.tcl."""

import argparse
import fnmatch
import hashlib
import random
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")

FUNCTION_TEXT = {}

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        return match.group(1) + (match.group(2) or "")
    return text.replace(" ", "")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s(?:\[\d+\])?|[^\s,{}]+", expression[1:-1])
        return [net_name(part) for part in parts]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        cell = None
        for line in open(path):
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                names = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(names)
                continue
            match = INSTANCE.match(line)
            if match and not line.strip().startswith("module"):
                cell = {"type": match.group(1), "pins": {}}
                self.cells[net_name(match.group(2))] = cell
                continue
            match = CONNECTION.match(line)
            if match and cell is not None:
                cell["pins"][match.group(1)] = bits(match.group(2))
                continue
            if line.strip() == ");":
                cell = None

        # Registers are known by the RTL name that synthesis gives them, without the
        # suffix of the inferred flip-flop kind, which can differ between two runs
        self.base = {name: re.sub(r"\$_[A-Z0-9_]+_$", "", name) if "CLK" in cell["pins"] else name
                     for name, cell in self.cells.items()}
        self.by_base = {base: name for name, base in self.base.items()}

        self.driver = {}
        for name, cell in self.cells.items():
            for pin, nets in cell["pins"].items():
                if self.is_output(cell, pin):
                    for net in nets:
                        self.driver[net] = (name, pin)

    @staticmethod
    def is_register(cell):
        return "CLK" in cell["pins"] and "D" in cell["pins"]

    @staticmethod
    def is_gate(cell):
        return cell["type"].startswith("sg13g2_slgcp") or cell["type"].startswith("sg13g2_lgcp")

    @staticmethod
    def is_macro(cell):
        return cell["type"].startswith("RM_")

    @staticmethod
    def is_tie(cell):
        return cell["type"].startswith("sg13g2_tie")

    def is_output(self, cell, pin):
        if self.is_macro(cell):
            return "DOUT" in pin
        return pin in OUTPUT_PINS

    def is_combinational(self, cell):
        return not (self.is_register(cell) or self.is_gate(cell) or self.is_macro(cell) or self.is_tie(cell))

    def leaf(self, net):
        """The named source of a net that a cone stops at, or None for a gate output."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"cone_patch: net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.cells[name]
        if self.is_tie(cell):
            return ("const", "1" if "HI" in pin else "0")
        if self.is_combinational(cell):
            return None
        return ("pin", self.base[name], pin)

    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = repr(leaf)
        else:
            name, pin = self.driver[net]
            cell = self.cells[name]
            inputs = sorted((p, n[0]) for p, n in cell["pins"].items() if not self.is_output(cell, p))
            text = repr((cell["type"], pin, [(p, self.signature(n, memo)) for p, n in inputs]))
        memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]

    def cone(self, net, found):
        """Combinational cells behind a net, up to registers, gates, macros, ties and ports."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in found:
                continue
            found.add(name)
            cell = self.cells[name]
            for pin, nets in cell["pins"].items():
                if not self.is_output(cell, pin):
                    stack.extend(nets)

    def endpoints(self):
        """Every sequential, gate or macro input pin, and every output port, by name."""
        points = {}
        for name, cell in self.cells.items():
            if self.is_combinational(cell) or self.is_tie(cell):
                continue
            for pin, nets in cell["pins"].items():
                if self.is_output(cell, pin):
                    continue
                for index, net in enumerate(nets):
                    key = f"{self.base[name]}/{pin}" + (f"[{len(nets) - 1 - index}]" if len(nets) > 1 else "")
                    points[key] = net
        for port in self.outputs:
            points[f"port:{port}"] = port
        return points


def cell_functions(liberty):
    """Output functions of the kit's combinational cells, as Python expressions over
    integers used as bit vectors, with MASK for all ones."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1)
            text = text.replace("!", "~")
            text = text.replace("*", " & ").replace("+", " | ")
            text = re.sub(r"(?<![\w])1(?![\w])", "MASK", text)
            functions[(cell, pin)] = compile(text.strip(), f"{cell}/{pin}", "eval")
            FUNCTION_TEXT[(cell, pin)] = (match.group(1).replace("!", "~").replace("*", "&")
                                          .replace("+", "|"))
    return functions


class Simulator:
    """Evaluates every net of a netlist on the same random values of the named sources,
    many vectors at once in the bits of Python integers."""

    def __init__(self, netlist, functions, vectors, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << vectors) - 1
        self.vectors = vectors
        self.seed = seed
        self.values = {}

    def source(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        digest = hashlib.sha256(repr((self.seed, leaf)).encode()).digest()
        return random.Random(digest).getrandbits(self.vectors)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.values[top] = self.source(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[name]
            inputs = {p: n[0] for p, n in cell["pins"].items() if not self.netlist.is_output(cell, p)}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["MASK"] = self.mask
            function = self.functions.get((cell["type"], pin))
            if function is None:
                raise SystemExit(f"cone_patch: no function for {cell['type']}/{pin}")
            self.values[top] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def verilog_name(text):
    return "\\" + text + " "


def cone_assigns(netlist, functions, net, prefix, leaves):
    """Verilog assignments of a net's cone, leaves as named inputs."""
    lines = []
    cone = set()
    netlist.cone(net, cone)
    for name in sorted(cone):
        cell = netlist.cells[name]
        for pin, nets in cell["pins"].items():
            if not netlist.is_output(cell, pin):
                continue
            mapping = {input_pin: signal(netlist, input_nets[0], prefix, leaves)
                       for input_pin, input_nets in cell["pins"].items()
                       if not netlist.is_output(cell, input_pin)}
            expression = re.sub(r"\b[A-Z][A-Z0-9_]*\b", lambda m: mapping.get(m.group(0), m.group(0)),
                                FUNCTION_TEXT[(cell["type"], pin)])
            lines.append(f"  assign {verilog_name(prefix + nets[0])} = {expression};")
    return lines, signal(netlist, net, prefix, leaves)


def signal(netlist, net, prefix, leaves):
    leaf = netlist.leaf(net)
    if leaf is None:
        return verilog_name(prefix + net)
    if leaf[0] == "const":
        return "1'b" + leaf[1]
    name = "leaf:" + ":".join(leaf[1:])
    leaves.add(name)
    return verilog_name(name)


def prove_equal(old, new, functions, points, old_points, new_points, work):
    """Points whose old and new cones a SAT proof in Yosys finds equal."""
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    verdicts = {}
    for index, point in enumerate(points):
        leaves = set()
        old_lines, old_out = cone_assigns(old, functions, old_points[point], "old:", leaves)
        new_lines, new_out = cone_assigns(new, functions, new_points[point], "new:", leaves)
        wires = set()
        for line in old_lines + new_lines:
            wires.add(line.split("=")[0].replace("assign", "").strip())
        with open(f"{work}/miter_{index}.v", "w") as miter:
            miter.write(f"module miter_{index} (" + ", ".join(verilog_name(l) for l in sorted(leaves)
                                                        + ["difference"]) + ");\n")
            for leaf in sorted(leaves):
                miter.write(f"  input {verilog_name(leaf)};\n")
            miter.write("  output difference;\n")
            for wire in sorted(wires):
                miter.write(f"  wire {wire} ;\n")
            miter.write("\n".join(old_lines + new_lines) + "\n")
            miter.write(f"  assign difference = {old_out} ^ {new_out};\nendmodule\n")
        result = subprocess.run(["yosys", "-p", f"read_verilog {work}/miter_{index}.v; "
                                 f"sat -prove difference 0 miter_{index}"], capture_output=True, text=True)
        if "SUCCESS!" in result.stdout:
            verdicts[index] = "EQUAL"
        elif "FAIL!" in result.stdout:
            verdicts[index] = "DIFFERENT"
    missing = [points[i] for i in range(len(points)) if i not in verdicts]
    if missing:
        raise SystemExit(f"cone_patch: the proof gave no verdict for {' '.join(missing)}")
    return {points[i] for i, verdict in verdicts.items() if verdict == "EQUAL"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist that the routed database was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("patch", help="Tcl list file to write")
    parser.add_argument("--candidates", help="write the registers whose cones differ in structure, and stop")
    parser.add_argument("--liberty", required=True, help="cell library whose functions simulate the cones")
    parser.add_argument("--vectors", type=int, default=16384, help="random vectors for each cone")
    parser.add_argument("--declared", help="registers that the change alters, one name or pattern a line")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_memo, new_memo = {}, {}

    # Endpoints whose cones differ in structure, and new registers
    candidates = []
    for point, net in sorted(new_points.items()):
        if point in old_points and old.signature(old_points[point], old_memo) == new.signature(net, new_memo):
            continue
        candidates.append(point)
    removed = sorted(set(old_points) - set(new_points))
    new_registers = sorted(base for name, base in new.base.items()
                           if not new.is_combinational(new.cells[name]) and not new.is_tie(new.cells[name])
                           and base not in old.by_base)
    if arguments.candidates:
        with open(arguments.candidates, "w") as listing:
            for point in candidates:
                listing.write(point + "\n")
        print(f"cone_patch: {len(candidates)} endpoints differ in structure or are new")
        return 0

    # Two syntheses of the same RTL differ in structure well beyond a change, so a
    # candidate keeps its start cone unless random simulation of both cones, on the same
    # values of the named sources, tells them apart. Equivalence at sign-off proves the
    # result, so a cone kept here in error fails there.
    functions = cell_functions(arguments.liberty)
    old_simulation = Simulator(old, functions, arguments.vectors, 1)
    new_simulation = Simulator(new, functions, arguments.vectors, 1)
    declared = []
    if arguments.declared:
        declared = [line.split("#")[0].strip() for line in open(arguments.declared)]
        declared = [pattern for pattern in declared if pattern]
    unmatched = [pattern for pattern in declared
                 if not any(fnmatch.fnmatchcase(point.split("/", 1)[0], pattern) for point in candidates)]
    if unmatched:
        print(f"cone_patch: declared registers match no candidate: {' '.join(unmatched)}")
        return 1

    # A difference that random values rarely reach, such as a sum of exactly -1 in a
    # butterfly, hides from simulation. So a cone that reads a new register counts as
    # changed too, and the registers that the change declares are compared by a proof.
    changed = []
    to_prove = []
    reasons = {"new": 0, "simulation": 0, "new register": 0}
    for point in candidates:
        base = point.split("/", 1)[0]
        cone = set()
        if point in new_points:
            new.cone(new_points[point], cone)
        reads_new = any(new.leaf(nets[0]) and new.leaf(nets[0])[0] == "pin" and new.leaf(nets[0])[1] in new_registers
                        for gate in cone for nets in new.cells[gate]["pins"].values())
        if base in new_registers or point not in old_points:
            reasons["new"] += 1
        elif old_simulation.value(old_points[point]) != new_simulation.value(new_points[point]):
            reasons["simulation"] += 1
        elif reads_new:
            reasons["new register"] += 1
        elif any(fnmatch.fnmatchcase(base, pattern) for pattern in declared):
            to_prove.append(point)
            continue
        else:
            continue
        changed.append(point)
    if to_prove:
        equal = prove_equal(old, new, functions, to_prove, old_points, new_points, arguments.patch + ".proofs")
        reasons["declared and proved different"] = len(to_prove) - len(equal)
        changed += [point for point in to_prove if point not in equal]
        changed.sort()
    print("cone_patch: changed endpoints, " + ", ".join(f"{count} by {reason}" for reason, count in reasons.items()))

    problems = []
    for point in changed:
        if point.startswith("port:"):
            problems.append(f"output port {point[5:]} changes")
            continue
        base, pin = point.split("/", 1)
        cell = new.cells[new.by_base[base]]
        if base in new_registers:
            if not new.is_register(cell):
                problems.append(f"new cell {base} ({cell['type']}) is not a register")
            continue
        if not new.is_register(cell) or pin != "D":
            problems.append(f"{point} ({cell['type']}) changes, and only register data inputs may")
    for point in removed:
        problems.append(f"{point} is gone from the new netlist")
    for problem in problems:
        print(f"cone_patch: {problem}")
    if problems:
        return 1

    # Cones to copy, each cell with the registers whose cones hold it, where it is placed
    cone = set()
    anchors = {}
    for point in changed:
        base, pin = point.split("/", 1)
        # A new register's clock, reset and scan pins join the nets of a start register
        # nearby in the layout, so only its data cone is copied
        if base in new_registers and pin != "D":
            continue
        own = set()
        new.cone(new_points[point], own)
        cone |= own
        if base in old.by_base:
            for name in own:
                anchors.setdefault(name, []).append(old.by_base[base])

    internal = {}

    def reference(net):
        if net in internal:
            return ["net", internal[net]]
        leaf = new.leaf(net)
        if leaf is None or (leaf[0] == "pin" and leaf[1] in new_registers):
            internal[net] = f"{arguments.prefix}net_{len(internal)}"
            return ["net", internal[net]]
        if leaf[0] == "pin":
            if leaf[1] not in old.by_base:
                raise SystemExit(f"cone_patch: leaf {leaf[1]} is in neither the database nor the patch")
            return ["pin", tcl_word(old.by_base[leaf[1]]), leaf[2]]
        return list(leaf)

    cell_lines = []
    for index, name in enumerate(sorted(cone)):
        cell = new.cells[name]
        connections = [" ".join([pin] + reference(nets[0])) for pin, nets in sorted(cell["pins"].items())]
        near = sorted(anchors.get(name, []))
        near = near[::max(1, len(near) // 16)][:16]
        cell_lines.append(f"  {{{arguments.prefix}cell_{index} {cell['type']} "
                          f"{{{' '.join(tcl_word(c) for c in connections)}}} "
                          f"{{{' '.join(tcl_word(n) for n in near)}}}}}")

    register_lines = []
    for base in new_registers:
        name = new.by_base[base]
        cell = new.cells[name]
        connections = [" ".join(["Q"] + reference(cell["pins"]["Q"][0])),
                       " ".join(["D"] + reference(cell["pins"]["D"][0]))]
        # A register of the database on the same clock and reset, preferably one that
        # feeds the new one's data, whose clock, reset and scan nets the new one joins
        siblings = [new.base[other] for other, o in new.cells.items()
                    if new.is_register(o) and new.base[other] in old.by_base
                    and o["pins"]["CLK"] == cell["pins"]["CLK"]
                    and o["pins"].get("RESET_B") == cell["pins"].get("RESET_B")]
        if not siblings:
            raise SystemExit(f"cone_patch: no register of the database shares the clock and reset of {base}")
        inputs = set()
        new.cone(cell["pins"]["D"][0], inputs)
        leaves = {new.leaf(nets[0])[1] for gate in inputs for nets in new.cells[gate]["pins"].values()
                  if new.leaf(nets[0]) and new.leaf(nets[0])[0] == "pin"}
        unit = base.split(".")[0]
        near = (sorted(set(siblings) & leaves) or sorted(s for s in siblings if s.split(".")[0] == unit)
                or sorted(siblings))
        register_lines.append(f"  {{{tcl_word(name)} {cell['type']} {tcl_word(old.by_base[near[0]])} "
                              f"{{{' '.join(tcl_word(c) for c in connections)}}}}}")

    endpoint_lines = []
    for point in changed:
        base, pin = point.split("/", 1)
        if base in new_registers:
            continue
        endpoint_lines.append(f"  {{{tcl_word(old.by_base[base])} {pin} "
                              f"{' '.join(reference(new_points[point]))}}}")

    with open(arguments.patch, "w") as patch:
        patch.write(f"# generated by eco/cone_patch.py from {arguments.old} and {arguments.new}\n")
        patch.write("set eco_nets {\n" + "\n".join(f"  {name}" for name in internal.values()) + "\n}\n")
        patch.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        patch.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
        patch.write("set eco_endpoints {\n" + "\n".join(endpoint_lines) + "\n}\n")

    print(f"cone_patch: {len(candidates)} endpoints differ in structure or are new, {len(changed)} in function; "
          f"{len(new_registers)} new registers, {len(cone)} cells and {len(internal)} nets to copy")
    for point in changed:
        print(f"cone_patch: endpoint {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
