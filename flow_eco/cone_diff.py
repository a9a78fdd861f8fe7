#!/usr/bin/env python3
"""Compare the register cones of two flat netlists and write the cone edits of a functional ECO."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


PATTERN_BLOCKS = ((2048, 1), (512, 2), (512, -2), (512, 5), (512, -5))
PATTERN_WIDTH = sum(width for width, _ in PATTERN_BLOCKS)
MASK = (1 << PATTERN_WIDTH) - 1


def leaf_pattern(leaf):
    """Fixed random patterns of one leaf, the same in both netlists, with blocks biased towards 0 and 1."""
    if leaf[0] == "constant":
        return MASK if leaf[1] == "H" else 0
    draw = random.Random("|".join(leaf))
    pattern = 0
    offset = 0
    for width, depth in PATTERN_BLOCKS:
        bits = draw.getrandbits(width)
        for _ in range(abs(depth) - 1):
            bits = bits | draw.getrandbits(width) if depth > 0 else bits & draw.getrandbits(width)
        pattern |= bits << offset
        offset += width
    return pattern


def read_functions(paths):
    """Output functions of the library cells as Python expressions over their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = (compile(expression, f"{cell}.{pin}", "eval"), expression)
    return functions


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)

        body = text.split(");", 1)[1]
        for block in re.split(r"\n\s*\);\n", body):
            lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
            lines = [line for line in lines if not line.startswith(("wire", "input", "output", "/*", "endmodule"))]
            if not lines:
                continue
            match = INSTANCE.match(lines[0])
            if not match:
                raise SystemExit(f"cone_diff: cannot read {lines[0]!r} in {path}")
            master, name = match.group(1), plain(match.group(2))
            pins = {}
            for line in lines[1:]:
                connection = CONNECTION.match(line.rstrip(","))
                if not connection:
                    raise SystemExit(f"cone_diff: cannot read {line!r} in {path}")
                pin, value = connection.groups()
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(net.strip()) for net in value[1:-1].split(",")]
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                elif value:
                    pins[pin] = plain(value)
            self.cells[name] = (master, pins)

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("TIE"):
            return "constant"
        return "logic"

    def registers(self):
        return sorted(name for name in self.cells if self.kind(name) == "register")


class Cones:
    """Functions of nets over their leaves (registers, clock gates, macros, constants and ports), compared by
    simulating both netlists on the same patterns; a resynthesized cone keeps its function, not its gates."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("open", net)
        cell, pin = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "logic":
            return None
        if kind == "constant":
            return ("constant", pin)
        return (kind, cell, pin)

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf_pattern(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {name: value for name, value in pins.items() if name.split("[")[0] not in OUTPUT_PINS}
            waiting = [value for value in inputs.values() if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"cone_diff: no function for {master} {pin}")
            values = {name: self.memo[value] for name, value in inputs.items()}
            self.memo[current] = eval(function[0], {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """Logic cells between this net and its leaves."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            cell, _ = self.netlist.driver[current]
            if cell in seen:
                continue
            seen.add(cell)
            cells.append(cell)
            for pin, value in self.netlist.cells[cell][1].items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    stack.append(value)
        return cells


def cone_assigns(cones, nets, prefix, leaves):
    """One netlist's logic as assigns from the shared leaves to the given nets."""
    netlist = cones.netlist
    identifiers = {}

    def identifier(net):
        leaf = cones.leaf(net)
        if leaf is not None:
            return leaves.setdefault("|".join(leaf), f"leaf{len(leaves)}")
        return identifiers.setdefault(net, f"{prefix}{len(identifiers)}")

    body = []
    done = set()
    roots = []
    for net in nets:
        for cell in cones.cone(net):
            if cell in done:
                continue
            done.add(cell)
            master, pins = netlist.cells[cell]
            for pin, output in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    continue
                expression = cones.functions[(master, pin)][1]
                expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: identifier(pins[match.group(1)]), expression)
                body.append(f"  assign {identifier(output)} = {expression};")
        roots.append(identifier(net))
    return body, list(identifiers.values()), roots


def prove_equal(old_cones, new_cones, old_nets, new_nets, work):
    """Indices of the point pairs that a SAT sweep of their miter does not prove equal."""
    leaves = {}
    old_body, old_wires, old_roots = cone_assigns(old_cones, old_nets, "old", leaves)
    new_body, new_wires, new_roots = cone_assigns(new_cones, new_nets, "new", leaves)
    outputs = [f"differ{index:06d}" for index in range(len(old_nets))]
    path = os.path.join(work, "cones.v")
    with open(path, "w") as out:
        out.write(f"module cones({', '.join(sorted(leaves.values()) + outputs)});\n")
        out.writelines(f"  input {leaf};\n" for leaf in sorted(leaves.values()))
        out.writelines(f"  output {output};\n" for output in outputs)
        out.writelines(f"  wire {wire};\n" for wire in old_wires + new_wires)
        out.write("\n".join(old_body + new_body) + "\n")
        for output, old_root, new_root in zip(outputs, old_roots, new_roots):
            out.write(f"  assign {output} = {old_root} ^ {new_root};\n")
        out.write("endmodule\n")

    miter = os.path.join(work, "cones.aig")
    swept = os.path.join(work, "cones_swept.aig")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cones.log"), "-p",
                    f"read_verilog {path}; hierarchy -top cones; proc; techmap; opt_clean; aigmap; "
                    f"write_aiger -map {miter}.map {miter}"], check=True, capture_output=True)
    subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; strash; fraig -C 100000; write_aiger {swept}"],
                   check=True, capture_output=True)

    # outputs keep their order; the map names them, and a literal of 0 is a proven constant zero
    order = {}
    with open(f"{miter}.map") as handle:
        for line in handle:
            words = line.split()
            if words[0] == "output":
                order[int(words[1])] = int(words[-1][len("differ"):])
    order = [order[position] for position in range(len(order))]
    with open(swept, "rb") as handle:
        header = handle.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline().split()[0]) for _ in range(count)]
    if count != len(order):
        raise SystemExit(f"cone_diff: the swept miter has {count} outputs, not {len(order)}")
    return {index for index, literal in zip(order, literals) if literal != 0}


def clock_of(netlist, register):
    net = netlist.cells[register][1].get("CLK")
    if net in netlist.driver:
        return netlist.driver[net][0]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    functions = read_functions(arguments.liberty)
    old_cones = Cones(old, functions)
    new_cones = Cones(new, functions)
    old_registers = set(old.registers())

    taken = {}
    common = []
    for register in new.registers():
        if register not in old_registers:
            taken[register] = "new register"
        elif clock_of(new, register) != clock_of(old, register):
            taken[register] = f"clock moved to {clock_of(new, register)}"
        else:
            common.append(register)
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        raise SystemExit(f"cone_diff: {len(removed)} registers are gone from the new netlist, such as {removed[:5]}")

    gates = sorted(name for name in new.cells if new.kind(name) == "gate")
    missing = [gate for gate in gates if gate not in old.cells]
    if missing:
        raise SystemExit(f"cone_diff: new clock gates, which this edit does not handle: {missing}")
    outputs = sorted(port for port in new.outputs if not port.startswith("scan_out"))

    # points compared: next state of every register, enable of every clock gate, every output port
    points = [(register, new.cells[register][1]["D"], old.cells[register][1]["D"]) for register in common]
    points += [(gate, new.cells[gate][1]["ENA"], old.cells[gate][1]["ENA"]) for gate in gates]
    points += [(port, port, port) for port in outputs]

    # patterns first: a differing pattern proves a change, and the rest go to the proof
    changed = {}
    alike = []
    for point in points:
        name, new_net, old_net = point
        if new_cones.signature(new_net) != old_cones.signature(old_net):
            changed[name] = "differs on simulated patterns"
        else:
            alike.append(point)
    unproven = prove_equal(old_cones, new_cones, [point[2] for point in alike], [point[1] for point in alike],
                           arguments.work)
    for index in sorted(unproven):
        changed[alike[index][0]] = "not proven equal by SAT"

    changed_gates = [gate for gate in gates if gate in changed]
    if changed_gates:
        raise SystemExit(f"cone_diff: clock gate enables changed, which this edit does not handle: {changed_gates}")
    for register in common:
        if register in changed:
            taken[register] = "next state changed, " + changed[register]
    changed_outputs = [port for port in outputs if port in changed]
    print(f"cone_diff: {len(points)} points compared, {len(points) - len(alike)} differ on patterns, "
          f"{len(alike) - len(unproven)} proven equal")

    # logic of the taken cones
    roots = [new.cells[register][1]["D"] for register in taken] + changed_outputs
    cells = []
    seen = set()
    for root in roots:
        for cell in new_cones.cone(root):
            if cell not in seen:
                seen.add(cell)
                cells.append(cell)

    def reference(net):
        leaf = new_cones.leaf(net)
        if leaf is None:
            return ["net", net]
        if leaf[0] == "register" and leaf[1] in taken and leaf[1] not in old_registers:
            return ["net", net]
        if leaf[0] == "open":
            raise SystemExit(f"cone_diff: net {net} has no driver in the new netlist")
        return list(leaf)

    def tcl(words):
        return " ".join("{" + word + "}" for word in words)

    with open(arguments.edits, "w") as out:
        for register in sorted(taken):
            master, pins = new.cells[register]
            clock = clock_of(new, register)
            out.write(tcl(["register", register, master, taken[register], clock,
                           " ".join(reference(pins["D"])), pins["QN"]]) + "\n")
        for cell in cells:
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    connections.append(f"{pin} {{net {net}}}")
                else:
                    connections.append(f"{pin} {{{' '.join(reference(net))}}}")
            out.write(tcl(["cell", cell, master]) + " {" + " ".join(connections) + "}\n")
        for port in changed_outputs:
            out.write(tcl(["output", port]) + " {" + " ".join(reference(port)) + "}\n")

    for register in sorted(taken):
        print(f"cone_diff: take {register}: {taken[register]}")
    for port in changed_outputs:
        print(f"cone_diff: take output {port}: cone changed")
    print(f"cone_diff: {len(taken)} registers ({sum(1 for r in taken if r not in old_registers)} new), "
          f"{len(changed_outputs)} outputs, {len(cells)} cells to copy")


if __name__ == "__main__":
    sys.exit(main())
