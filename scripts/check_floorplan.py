#!/usr/bin/env python3
"""Holds the placed rau and the layout settings to the floorplan and scan targets of the specification."""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
# outline frozen at RTL freeze, in um; the width is a whole number of this step, which every routing pitch and the site divide
DIE_SIZE = (216.000, 153.900)
OUTLINE_GRID = 8.64
SRAM_HALO = 2.0
CHANNEL_RANGE = {"side by side": (13.0, 20.0), "stacked": (13.0, 25.0)}
REGISTER_COLUMN_RANGE = (4.0, 6.0)
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
ABUTMENT_SUPPLY_LAYER = "M8"
DATA_SRAM = "fakeram_256x128"
TAG_SRAM = "fakeram7_256x34"
ORIENTATION = {
    "side by side": {DATA_SRAM: "FN", TAG_SRAM: "N"},
    "stacked": {DATA_SRAM: "FN", TAG_SRAM: "FN"},
}
PIN_SIDE = {
    "side by side": {DATA_SRAM: "east", TAG_SRAM: "west"},
    "stacked": {DATA_SRAM: "east", TAG_SRAM: "east"},
}
BUFFER_LIKE = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")

faults = []


def fault(message):
    faults.append(message)
    print("FAIL: " + message)


def read_settings(paths):
    """Settings as the flow reads them, each file over the one before, so a derivative's file follows the release's."""
    global DIE_SIZE
    settings = {}
    for number, path in enumerate(paths):
        own = {}
        for line in open(path):
            match = re.match(r"^set (\w+) (.*)$", line.strip())
            if match:
                own[match.group(1)] = match.group(2).strip("{}\"")
        # a derivative fixes an outline of its own before its first placement, and that outline is then held
        if number > 0 and "die_width" in own:
            DIE_SIZE = (float(own["die_width"]), float(own["die_height"]))
        settings.update(own)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_edges(path):
    """Edge of an unrotated macro (west or east) that holds all its signal pins."""
    width = None
    edges = set()
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width = float(words[1])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "RECT" and pin:
            x_low, x_high = float(words[1]), float(words[3])
            edges.add("west" if x_low < 0.001 else "east" if abs(x_high - width) < 0.001 else "inside")
    return edges


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.upper_wires = []
        section = None
        body = defaultdict(list)
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                self.die = numbers
            elif words[0] == "ROW":
                self.rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                body[section].append(line)
        scale = 1.0 / self.dbu
        self.die = [value * scale for value in self.die]
        for statement in statements(body["COMPONENTS"]):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x) * scale, int(y) * scale, orient)
            else:
                name, master = statement.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.supply_pins = {}
        for statement in statements(body["PINS"]):
            name = statement.split()[1]
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                shapes = []
                for port in statement.split("+ PORT")[1:]:
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
                    for layer, *corners in re.findall(
                            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                        x, y = int(place.group(1)), int(place.group(2))
                        x0, y0, x1, y1 = (int(value) for value in corners)
                        shapes.append((layer, [value * scale for value in (x + x0, y + y0, x + x1, y + y1)]))
                self.supply_pins[name] = shapes
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5))]
                self.pins[name] = (layer.group(1), [value * scale for value in box])
            else:
                self.pins[name] = (None, None)
        for statement in statements(body["NETS"]):
            name = statement.split()[1]
            # connections come before the first attribute; routed points follow it
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                if int(layer[1:]) > TOP_SIGNAL_LAYER:
                    self.upper_wires.append((name, layer))
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def core(self):
        scale = 1.0 / self.dbu
        x_low = min(float(row[3]) for row in self.rows) * scale
        y_low = min(float(row[4]) for row in self.rows) * scale
        x_high = max((float(row[3]) + int(row[7]) * float(row[11])) for row in self.rows) * scale
        heights = sorted({float(row[4]) for row in self.rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        y_high = (heights[-1] + row_height) * scale
        return x_low, y_low, x_high, y_high


def cell_box(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(layout):
    """Returns a fault if the die is not the frozen outline at the origin, else an empty string."""
    die = tuple(round(value, 4) for value in layout.die)
    if die != (0.0, 0.0) + DIE_SIZE:
        return "die is %s, the frozen outline is 0 0 %.3f %.3f um" % (" ".join("%.3f" % value for value in die), *DIE_SIZE)
    steps = DIE_SIZE[0] / OUTLINE_GRID
    if abs(steps - round(steps)) > 1e-9:
        return "die width %.3f um is not a whole number of %.2f um" % (DIE_SIZE[0], OUTLINE_GRID)
    return ""


def check_settings(settings):
    size = (float(settings["die_width"]), float(settings["die_height"]))
    if size != DIE_SIZE:
        fault("settings: the die is %.3f x %.3f um, the frozen outline %.3f x %.3f um" % (size + DIE_SIZE))
    if float(settings["sram_halo"]) < SRAM_HALO:
        fault("settings: sram_halo is %s um, under %.1f um" % (settings["sram_halo"], SRAM_HALO))
    width = float(settings["register_column_width"])
    if not REGISTER_COLUMN_RANGE[0] <= width <= REGISTER_COLUMN_RANGE[1]:
        fault("settings: register_column_width is %.1f um" % width)
    if int(settings["scan_chain_count"]) != CHAIN_COUNT:
        fault("settings: scan_chain_count is %s, the target is %d" % (settings["scan_chain_count"], CHAIN_COUNT))
    for key in ("signal_layers", "clock_layers", "edge_pin_layers", "south_pin_layers", "clock_pin_layer"):
        for layer in re.findall(r"M(\d+)", settings[key]):
            if not 1 <= int(layer) <= TOP_SIGNAL_LAYER:
                fault("settings: %s uses M%s, signals stay on M1 to M%d" % (key, layer, TOP_SIGNAL_LAYER))


def utilization(layout, sizes):
    x_low, y_low, x_high, y_high = layout.core()
    area = 0.0
    for master, *_ in layout.components.values():
        if not master.startswith(("TAPCELL", "FILLER")):
            width, height = sizes[master]
            area += width * height
    return area / ((x_high - x_low) * (y_high - y_low))


def facing(edges, orient):
    if orient in ("FN", "S"):
        return {{"west": "east", "east": "west"}.get(edge, edge) for edge in edges}
    return edges


def check_macros(layout, sizes, settings, pin_edges):
    x_low, y_low, x_high, y_high = layout.core()
    data = sorted((x, name) for name, (master, x, y, orient) in layout.components.items() if master == DATA_SRAM)
    tags = sorted((x, name) for name, (master, x, y, orient) in layout.components.items() if master == TAG_SRAM)
    banks = len(data)
    if banks == 0 or len(tags) != banks:
        fault("%d data and %d tag SRAMs, expected one of each per bank" % (banks, len(tags)))
        return None
    style = "stacked" if str(banks) in settings["stacked_bank_counts"].split() else "side by side"
    halo = float(settings["sram_halo"])
    print("macros: %d banks, %s" % (banks, style))

    for _, name in data + tags:
        master, x, y, orient = layout.components[name]
        if orient != ORIENTATION[style][master]:
            fault("macro %s has orientation %s, expected %s" % (name, orient, ORIENTATION[style][master]))
        sides = facing(pin_edges[master], orient)
        if sides != {PIN_SIDE[style][master]}:
            fault("macro %s pins face %s, not the %s side of its channel" % (
                name, " and ".join(sorted(sides)), PIN_SIDE[style][master]))

    # channels run from the pin edge of one column to the next macro or the east register column
    channels = []
    if style == "stacked":
        for bank, ((_, data_name), (_, tag_name)) in enumerate(zip(data, tags)):
            data_box = cell_box(layout, sizes, data_name)
            tag_box = cell_box(layout, sizes, tag_name)
            if abs(data_box[3] - y_high) > 0.1:
                fault("data SRAM %s ends at y %.3f, not against the north edge at %.3f" % (data_name, data_box[3], y_high))
            if abs(tag_box[0] - data_box[0]) > 0.05:
                fault("tag SRAM %s starts at x %.3f, not under the west edge of %s at %.3f" % (
                    tag_name, tag_box[0], data_name, data_box[0]))
            gap = data_box[1] - tag_box[3]
            if not halo - 0.1 <= gap <= halo + 0.1:
                fault("tag SRAM %s stands %.3f um under its data SRAM, not one halo of %.1f um" % (tag_name, gap, halo))
            end = cell_box(layout, sizes, data[bank + 1][1])[0] if bank + 1 < banks else \
                x_high - float(settings["register_column_width"])
            channels.append(end - data_box[2])
    else:
        for (_, data_name), (_, tag_name) in zip(data, tags):
            data_box = cell_box(layout, sizes, data_name)
            tag_box = cell_box(layout, sizes, tag_name)
            for name, box in ((data_name, data_box), (tag_name, tag_box)):
                if abs(box[3] - y_high) > 0.1:
                    fault("macro %s ends at y %.3f, not against the north edge at %.3f" % (name, box[3], y_high))
            channels.append(tag_box[0] - data_box[2])
        columns = sorted(data + tags)
        if [layout.components[name][0] for _, name in columns] != [DATA_SRAM, TAG_SRAM] * banks:
            fault("macros do not stand as data and tag SRAM pairs from west to east")
    low, high = CHANNEL_RANGE[style]
    for bank, channel in enumerate(channels):
        if not low <= channel <= high:
            fault("bank %d channel is %.2f um wide, outside %.0f to %.0f um" % (bank, channel, low, high))
    print("macros: channels %s um" % ", ".join("%.2f" % channel for channel in channels))

    boxes = [cell_box(layout, sizes, name) for _, name in data + tags]
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if master in (DATA_SRAM, TAG_SRAM) or x is None:
            continue
        box = cell_box(layout, sizes, name)
        for macro_box in boxes:
            if box[0] < macro_box[2] + halo - 0.001 and macro_box[0] - halo + 0.001 < box[2] and \
               box[1] < macro_box[3] + halo - 0.001 and macro_box[1] - halo + 0.001 < box[3]:
                intruders.append(name)
    if intruders:
        fault("%d cells lie within the SRAM halo, such as %s" % (len(intruders), intruders[:5]))
    return min(box[1] for box in boxes), y_high


def pin_side(layout, box):
    tolerance = 0.05
    die_width, die_height = layout.die[2], layout.die[3]
    if box[0] <= tolerance:
        return "west"
    if box[2] >= die_width - tolerance:
        return "east"
    if box[1] <= tolerance:
        return "south"
    if box[3] >= die_height - tolerance:
        return "north"
    return "inside"


def check_pins(layout, band):
    for name, (layer, box) in sorted(layout.pins.items()):
        if layer is None:
            fault("pin %s is not placed" % name)
            continue
        side = pin_side(layout, box)
        expected = "west" if name.startswith("thru_w_") else "east" if name.startswith("thru_e_") else "south"
        if side != expected:
            fault("pin %s is on the %s side, expected %s" % (name, side, expected))
        if not 1 <= int(layer[1:]) <= TOP_SIGNAL_LAYER:
            fault("pin %s is on %s" % (name, layer))
    for name, shapes in sorted(layout.supply_pins.items()):
        if SUPPLY_PIN_LAYER not in {layer for layer, box in shapes}:
            fault("supply pin %s has no shape on %s" % (name, SUPPLY_PIN_LAYER))
        edges = {"west": set(), "east": set()}
        for layer, box in shapes:
            side = pin_side(layout, box)
            if layer == ABUTMENT_SUPPLY_LAYER and side in edges:
                edges[side].add((round(box[1], 3), round(box[3], 3)))
            elif layer != SUPPLY_PIN_LAYER:
                fault("supply pin %s has a shape on %s %s of the die" % (name, layer, side))
        if edges["west"] != edges["east"] or not edges["west"]:
            fault("supply pin %s has %s straps at %d west and %d east offsets, not the same" % (
                name, ABUTMENT_SUPPLY_LAYER, len(edges["west"]), len(edges["east"])))
    bits = 0
    for name, (layer, box) in sorted(layout.pins.items()):
        if not name.startswith("thru_w_") or layer is None:
            continue
        partner = "thru_e_" + name[len("thru_w_"):]
        partner_layer, partner_box = layout.pins.get(partner, (None, None))
        if partner_layer is None:
            fault("pin %s has no placed partner %s" % (name, partner))
            continue
        centre = (box[1] + box[3]) / 2
        partner_centre = (partner_box[1] + partner_box[3]) / 2
        if partner_layer != layer or abs(centre - partner_centre) > 0.0005:
            fault("pin %s on %s at y %.3f differs from %s on %s at y %.3f" % (
                partner, partner_layer, partner_centre, name, layer, centre))
        if band and not band[0] <= centre <= band[1]:
            fault("pin %s at y %.3f is outside the SRAM band" % (name, centre))
        bits += 1
    print("pins: %d through-bus bits checked on west and east" % bits)


class Netlist:
    def __init__(self, layout):
        self.layout = layout

    def master(self, inst):
        return self.layout.components[inst][0]

    def forward(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with the inversions on the way."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        reached.append(("PIN", pin, inversions))
                    continue
                master = self.master(inst)
                if pin == "SI":
                    reached.append((inst, pin, inversions))
                elif pin == "A" and BUFFER_LIKE.match(master):
                    following = self.layout.pin_net.get((inst, "Y"))
                    if following:
                        stack.append((following, inversions + (1 if INVERTING.match(master) else 0)))
        return reached

    def source_port(self, net, depth=0):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                return pin
            if pin == "Y" and BUFFER_LIKE.match(self.master(inst)) and depth < 32:
                return self.source_port(self.layout.pin_net.get((inst, "A")), depth + 1)
        return None


def read_chain_file(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, inst = line.split()
        chains[int(chain)].append(inst)
    return chains


def check_scan(layout, chain_path):
    netlist = Netlist(layout)
    flops = {name for name, (master, *_) in layout.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_) in layout.components.items() if re.match(r"^DFF", master)]
    if plain:
        fault("%d flops have no scan, such as %s" % (len(plain), plain[:3]))
    recorded = read_chain_file(chain_path)
    escaped = {name.replace("\\", ""): name for name in flops}
    in_chains = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = layout.pin_net.get(("PIN", "scan_in[%d]" % chain))
        order = []
        while net is not None:
            reached = netlist.forward(net)
            if len(reached) != 1:
                fault("chain %d breaks after %d flops: the scan path reaches %s" % (chain, len(order), reached[:4]))
                break
            inst, pin, inversions = reached[0]
            if inversions % 2:
                fault("chain %d has an odd number of inverters before position %d" % (chain, len(order)))
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    fault("chain %d ends at %s" % (chain, pin))
                break
            if inst in in_chains or len(order) > len(flops):
                fault("chain %d runs into flop %s a second time" % (chain, inst))
                break
            order.append(inst)
            in_chains.add(inst)
            net = layout.pin_net.get((inst, "QN"))
        else:
            fault("chain %d has no scan_in port net" % chain)
        lengths.append(len(order))
        expected = [escaped.get(name, name) for name in recorded.get(chain, [])]
        if order != expected:
            fault("chain %d differs from the chain file (%d flops traced, %d recorded)" % (chain, len(order), len(expected)))
    missing = flops - in_chains
    if missing:
        fault("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    if lengths and max(lengths) - min(lengths) > 1:
        fault("chain lengths range from %d to %d" % (min(lengths), max(lengths)))
    for flop in sorted(flops):
        net = layout.pin_net.get((flop, "SE"))
        if netlist.source_port(net) != "scan_en":
            fault("scan enable of %s does not come from scan_en" % flop)
            break
    print("scan: %d chains of %s flops" % (len(lengths), "-".join(str(n) for n in sorted(set(lengths)))))


def check_register_columns(layout, sizes, settings):
    netlist = Netlist(layout)
    x_low, y_low, x_high, y_high = layout.core()
    width = float(settings["register_column_width"]) + 0.5
    counts = {"west": 0, "east": 0}
    for name in layout.pins:
        if not name.startswith("thru_"):
            continue
        net = layout.pin_net.get(("PIN", name))
        register = None
        for _ in range(16):
            step = None
            for inst, pin in layout.nets.get(net, []):
                if inst == "PIN":
                    continue
                master = netlist.master(inst)
                if name.startswith("thru_w_") and pin == "D":
                    register = inst
                elif name.startswith("thru_w_") and pin == "A" and BUFFER_LIKE.match(master):
                    step = layout.pin_net.get((inst, "Y"))
                elif name.startswith("thru_e_") and pin == "QN":
                    register = inst
                elif name.startswith("thru_e_") and pin == "Y" and BUFFER_LIKE.match(master):
                    step = layout.pin_net.get((inst, "A"))
            if register or step is None:
                break
            net = step
        if register is None:
            fault("pin %s reaches no register through buffers" % name)
            continue
        box = cell_box(layout, sizes, register)
        side = "west" if name.startswith("thru_w_") else "east"
        inside = box[0] >= x_low and box[2] <= x_low + width if side == "west" else \
            box[2] <= x_high and box[0] >= x_high - width
        if not inside:
            fault("through-bus register %s of %s lies outside the %s column" % (register, name, side))
        counts[side] += 1
    print("through bus: %d west and %d east registers in their columns" % (counts["west"], counts["east"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="the release's settings, then a derivative's")
    parser.add_argument("--start", required=True, help="DEF of the netlist entering global placement")
    parser.add_argument("--placed", required=True, help="DEF after placement and repair")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in settings["vt_flavors"].split()]
    lefs += [os.path.join(platform, name + ".lef") for name in (DATA_SRAM, TAG_SRAM)]
    sizes = read_lef_sizes(lefs)
    pin_edges = {name: read_pin_edges(os.path.join(platform, name + ".lef")) for name in (DATA_SRAM, TAG_SRAM)}
    check_settings(settings)

    start = Def(args.start)
    start_utilization = utilization(start, sizes)
    print("utilization entering global placement: %.2f%%" % (100 * start_utilization))
    if abs(start_utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fault("utilization entering global placement is %.2f%%, the target %.0f%%" % (
            100 * start_utilization, 100 * TARGET_UTILIZATION))

    layout = Def(args.placed)
    ratio = layout.die[2] / layout.die[3]
    print("die: %.3f x %.3f um, ratio %.3f, utilization of this layout %.2f%%" % (
        layout.die[2], layout.die[3], ratio, 100 * utilization(layout, sizes)))
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        fault("die ratio is %.3f, the target %.1f" % (ratio, ASPECT_RATIO))
    outline_fault = check_outline(layout)
    if outline_fault:
        fault(outline_fault)
    unplaced = [name for name, (master, x, *_) in layout.components.items() if x is None]
    if unplaced:
        fault("%d cells are not placed, such as %s" % (len(unplaced), unplaced[:3]))
    for net, layer in layout.upper_wires[:10]:
        fault("net %s is routed on %s" % (net, layer))

    band = check_macros(layout, sizes, settings, pin_edges)
    check_pins(layout, band)
    check_register_columns(layout, sizes, settings)
    check_scan(layout, args.chains)

    print("floorplan check: %s, %d faults" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
