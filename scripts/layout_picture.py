#!/usr/bin/env python3
"""Floorplan picture of the routed block: macros, placement by unit, clock trunk and pins."""

import argparse
import pathlib
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Top-level instance, legend name and colour of each unit
UNITS = [
    ("u_ingress", "ingress", 0xF28E2B),
    ("u_state", "state", 0x4E79A7),
    ("u_arb", "arbiter", 0xB07AA1),
    ("u_regs", "core registers", 0x9C755F),
    ("u_cfg_if", "register port", 0xBCBD22),
    ("u_egress", "egress", 0x59A14F),
    ("g_bank[0]", "bank 0", 0x76B7B2),
    ("g_bank[1]", "bank 1", 0xEDC948),
    ("g_bank[2]", "bank 2", 0xE377A0),
    ("g_bank[3]", "bank 3", 0xA0CBE8),
]
OTHER = 0xC4C4C4
SPARE = 0xE41A1C
TAKEN = 0x1F78B4
CLOCK_CELLS = 0x3C3C3C
ROWS = 0xF0F0F0
MACRO = 0xDCE3EA
MACRO_EDGE = 0x52606E
TRUNK = 0xD62728
INK = 0x202020
WHITE = 0xFFFFFF

# Pin name prefix, edge label and colour, first match wins
PIN_GROUPS = [
    ("ig_xoff", "XOFF", 0xF28E2B),
    ("ig_", "ingress", 0xF28E2B),
    ("eg_credit", "credit", 0x59A14F),
    ("eg_", "egress", 0x59A14F),
    ("reg_", "register port", 0xBCBD22),
    ("cfg_", None, 0xBCBD22),
    ("core_clk", "core_clk", TRUNK),
    ("core_rst", None, TRUNK),
    ("", None, 0x707070),
]

# Sizes in um
TEXT = 5.0
MACRO_TEXT = 7.0
PIN_STUB = 3.5
MARGIN = 13.0

# Nets this large are resets, enables and scan controls, which say nothing about where a cell belongs.
VOTE_FANOUT = 32


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "clocks": set()}
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif key == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        masters[macro]["size"] = size
                    else:
                        sites[site] = size
                elif key == "CLASS" and macro and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN" and macro:
                    pin = words[1]
                elif key == "DIRECTION" and pin and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif key == "USE" and pin and words[1] == "CLOCK":
                    masters[macro]["clocks"].add(pin)
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return masters, sites


def def_statements(path, sections):
    """Tokens of each statement in the given DEF sections, and of the header lines."""
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA", "ROW"):
                    yield words[0], words
            elif words[0] == "END" and words[1:] == [section]:
                section = None
            else:
                tokens.extend(words)
                if words[-1] == ";":
                    yield section, tokens
                    tokens = []


def read_def(path):
    """Die, rows, placed components and signal pins in um, and every net with its pins and routing."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "pin_nets": defaultdict(dict)}
    units = 1000.0
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "UNITS":
            units = float(words[3])
            design["units"] = units
        elif section == "DIEAREA":
            design["die"] = db.DBox(int(words[2]) / units, int(words[3]) / units,
                                    int(words[6]) / units, int(words[7]) / units)
        elif section == "ROW":
            design["rows"].append((words[2], int(words[3]) / units, int(words[4]) / units,
                                   int(words[7]), int(words[11]) / units))
        elif section == "COMPONENTS":
            place = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
            design["components"][unescape(words[1])] = (
                words[2], int(words[place + 2]) / units, int(words[place + 3]) / units, words[place + 5])
        elif section == "PINS" and "SPECIAL" not in words:
            place = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
            design["pins"][words[1]] = db.DPoint(int(words[place + 2]) / units, int(words[place + 3]) / units)
        elif section == "NETS":
            name = unescape(words[1])
            net = {"pins": [], "use": "SIGNAL", "rule": None, "route": []}
            position = 2
            while words[position] == "(":
                net["pins"].append((unescape(words[position + 1]), words[position + 2]))
                design["pin_nets"][net["pins"][-1][0]][words[position + 2]] = name
                position += 4
            for position in range(position, len(words) - 1):
                if words[position] != "+":
                    continue
                keyword, value = words[position + 1], words[position + 2]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    net["route"] = words[position + 1:]
                    break
                if keyword == "USE":
                    net["use"] = value
                elif keyword == "NONDEFAULTRULE":
                    net["rule"] = value
            design["nets"][name] = net
    return design


def route_segments(words, units):
    """Wire centre lines of a routed net in um, patches and vias left out."""
    segments = []
    last = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            last = None
        elif word == "RECT":
            position += 6
        elif word == "(":
            x = last.x if words[position + 1] == "*" else int(words[position + 1]) / units
            y = last.y if words[position + 2] == "*" else int(words[position + 2]) / units
            point = db.DPoint(x, y)
            if last and words[position - 1] != "VIRTUAL":
                segments.append((last, point))
            last = point
            while words[position] != ")":
                position += 1
        position += 1
    return segments


def top_unit(name):
    first = name.split(".")[0]
    return first if any(first == prefix for prefix, _, _ in UNITS) else None


def gate_label(name):
    first = name.split(".")[0]
    if first.startswith("g_bank["):
        return "b" + first[len("g_bank["):-1]
    return first.removeprefix("u_").removesuffix("_gate")


def trace_trunk(design, masters, clock_pin):
    """Nets from the clock pin through the mux and the trunk buffers to the regional clock gates.

    The nets ahead of the trunk driver are on the default rule, so the walk takes any net until it reaches
    the first one on a non-default rule, and only such nets after that. A buffer whose output leaves the
    rule starts a branch of its own (the free-running clock)."""
    nets = design["nets"]
    components = design["components"]
    if clock_pin not in design["pin_nets"]["PIN"]:
        sys.exit(f"layout_picture: no pin {clock_pin} in the DEF")
    trunk, gates, branches, cells = [], [], [], []
    stack = [(design["pin_nets"]["PIN"][clock_pin], False)]
    while stack:
        name, on_rule = stack.pop()
        if name in trunk:
            continue
        trunk.append(name)
        for instance, pin in nets[name]["pins"]:
            master = masters[components[instance][0]] if instance != "PIN" else None
            if master is None or pin in master["outputs"]:
                continue
            if pin in master["clocks"]:
                if components[instance][0].startswith("ICG"):
                    gates.append(instance)
                continue
            cells.append(instance)
            for output in master["outputs"]:
                following = design["pin_nets"][instance].get(output)
                if following and (nets[following]["rule"] or not on_rule):
                    stack.append((following, on_rule or bool(nets[following]["rule"])))
                elif following:
                    branches.append(instance)
    if not any(nets[name]["rule"] for name in trunk) or not gates:
        sys.exit(f"layout_picture: no clock trunk on a non-default rule reaches a clock gate from {clock_pin}")
    return trunk, gates, branches, cells


def assign_units(design, masters, clock_cells):
    """Unit of every logic cell, from its name, or else from the cells it shares small nets with.

    Synthesis and repair leave many cells without a unit in their names, so each takes the unit that most of
    its neighbours have, repeated until chains of such cells are covered."""
    units = {}
    pending = []
    for name, (master, _, _, _) in design["components"].items():
        if masters[master]["class"].split()[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"], ["BLOCK"]):
            continue
        if name in clock_cells:
            units[name] = "clock"
        elif name.startswith("spare_"):
            units[name] = "spare"
        elif top_unit(name):
            units[name] = top_unit(name)
        else:
            pending.append(name)

    nets = design["nets"]
    while pending:
        found = {}
        for name in pending:
            votes = Counter()
            for net in design["pin_nets"][name].values():
                pins = nets[net]["pins"]
                if len(pins) <= VOTE_FANOUT and nets[net]["use"] != "CLOCK":
                    votes.update(units[other] for other, _ in pins if units.get(other) not in (None, "clock"))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        pending = [name for name in pending if name not in found]
    units.update((name, "other") for name in pending)
    return units


def instance_box(masters, master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.font = db.TextGenerator.default_generator()
        self.taken = []

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, width))
        return index

    def add(self, layer, shape, keep_clear=False):
        self.top.shapes(layer).insert(shape)
        if keep_clear:
            self.taken.append(shape.bbox())

    def shaped_text(self, string, x, y, height, align="left", vertical=False):
        """Text of the given cap height, placed by its left, centre or right at (x, y)."""
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        dx = {"left": box.left, "centre": box.center().x, "right": box.right}[align]
        return region.moved(round(x / self.layout.dbu) - dx, round(y / self.layout.dbu) - box.center().y)

    def text(self, layer, string, x, y, height, align="left", vertical=False):
        region = self.shaped_text(string, x, y, height, align, vertical)
        self.top.shapes(layer).insert(region)
        self.taken.append(region.bbox().to_dtype(self.layout.dbu).enlarged(1.5, 1.5))

    def label(self, layer, string, spots, height, backdrop=None):
        """Text at the first spot, (x, y, align), that keeps clear of all text, marks and wires so far."""
        for x, y, align in spots:
            box = self.shaped_text(string, x, y, height, align).bbox().to_dtype(self.layout.dbu)
            if not any(box.overlaps(other) for other in self.taken):
                break
        self.text(layer, string, x, y, height, align)
        if backdrop is not None:
            self.add(backdrop, box.enlarged(0.8, 0.8))

    def width(self, string, height):
        return self.shaped_text(string, 0, 0, height).bbox().width() * self.layout.dbu

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = line
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk", help="clock pin that feeds the trunk")
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", help="report whose second column names the spare cells that a change took")
    parser.add_argument("--touched", help="report whose first column names the cells whose pins a change moved")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    missing = {master for master, _, _, _ in components.values()} - masters.keys()
    if missing:
        sys.exit(f"layout_picture: no LEF for {', '.join(sorted(missing))}")

    trunk, gates, branches, trunk_cells = trace_trunk(design, masters, args.clock)
    clock_cells = set(trunk_cells) | set(gates)
    for net in design["nets"].values():
        if net["use"] == "CLOCK":
            clock_cells.update(instance for instance, pin in net["pins"]
                               if instance != "PIN" and pin in masters[components[instance][0]]["outputs"])
    cell_units = assign_units(design, masters, clock_cells)
    print(", ".join(f"{unit} {count}" for unit, count in Counter(cell_units.values()).most_common()))

    picture = Picture()
    die_layer = picture.layer(WHITE, 0x808080, 2)
    row_layer = picture.layer(ROWS)
    unit_layers = {prefix: picture.layer(colour) for prefix, _, colour in UNITS}
    unit_layers["other"] = picture.layer(OTHER)
    unit_layers["clock"] = picture.layer(CLOCK_CELLS)
    unit_layers["spare"] = picture.layer(SPARE)
    macro_layer = picture.layer(MACRO, MACRO_EDGE, 2)
    backdrop_layer = picture.layer(WHITE)
    halo_layer = picture.layer(WHITE)
    trunk_layer = picture.layer(TRUNK)
    mark_layer = picture.layer(WHITE, INK, 2)
    taken_layer = picture.layer(TAKEN, INK, 1)
    touched_layer = picture.layer(WHITE, TAKEN, 1)
    pin_layers = {colour: picture.layer(colour) for _, _, colour in PIN_GROUPS}
    ink = picture.layer(INK)

    # Die, rows and cells by unit
    die = design["die"]
    picture.add(die_layer, die)
    for site, x, y, count, step in design["rows"]:
        picture.add(row_layer, db.DBox(x, y, x + count * step, y + sites[site][1]))
    for name, unit in cell_units.items():
        picture.add(unit_layers[unit], instance_box(masters, *components[name]))

    # Macros by bank
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            box = instance_box(masters, master, x, y, orient)
            picture.add(macro_layer, box)
            label = f"bank {top_unit(name)[len('g_bank['):-1]}" if top_unit(name) else name.split(".")[0]
            if box.width() > 1.2 * picture.width(label, MACRO_TEXT):
                picture.text(ink, label, box.center().x, box.center().y, MACRO_TEXT, "centre")
            else:
                size = min(MACRO_TEXT, 0.6 * box.width())
                picture.text(ink, label, box.center().x, box.center().y, size, "centre", vertical=True)

    # Clock trunk and regional gates
    for name in trunk:
        for start, end in route_segments(design["nets"][name]["route"], design["units"]):
            picture.add(halo_layer, db.DPath([start, end], 2.8, 1.4, 1.4))
            picture.add(trunk_layer, db.DPath([start, end], 1.4, 0.7, 0.7), keep_clear=True)
    ends = [(name, gate_label(name)) for name in gates] + [(name, "free") for name in branches]
    centres = {name: instance_box(masters, *components[name]).center() for name, _ in ends}
    for name, _ in ends:
        mark = db.DBox(centres[name], centres[name]).enlarged(2.0, 2.0)
        picture.add(mark_layer, db.DPolygon.ellipse(mark, 24), keep_clear=True)
    for name, label in ends:
        x, y = centres[name].x, centres[name].y
        spots = [spot for reach in (3.0, 6.0) for spot in (
            (x + reach, y, "left"), (x - reach, y, "right"), (x, y + reach + 2.0, "centre"),
            (x, y - reach - 2.0, "centre"), (x + reach, y + reach, "left"), (x - reach, y + reach, "right"),
            (x + reach, y - reach, "left"), (x - reach, y - reach, "right"))]
        picture.label(ink, label, spots, TEXT, backdrop_layer)

    # Spares that a change took, each as a dot over its cell
    taken = []
    if args.taken:
        for line in pathlib.Path(args.taken).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name = line.split()[1]
                if name not in components:
                    sys.exit(f"layout_picture: no cell {name} in the DEF")
                taken.append(name)
    for name in taken:
        centre = instance_box(masters, *components[name]).center()
        picture.add(taken_layer, db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(1.2, 1.2), 16))

    # Cells whose pins a change moved, each as a ring over its cell
    touched = []
    if args.touched:
        for line in pathlib.Path(args.touched).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name = line.split()[0]
                if name not in components:
                    sys.exit(f"layout_picture: no cell {name} in the DEF")
                if name not in touched and name not in taken:
                    touched.append(name)
    for name in touched:
        centre = instance_box(masters, *components[name]).center()
        picture.add(touched_layer, db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(0.8, 0.8), 12))

    # Pins on the die edge
    grouped = defaultdict(list)
    for name, point in design["pins"].items():
        _, label, colour = next(group for group in PIN_GROUPS if name.startswith(group[0]))
        edge = min((point.x - die.left, "W"), (die.right - point.x, "E"),
                   (point.y - die.bottom, "S"), (die.top - point.y, "N"))[1]
        stub = {"W": db.DBox(die.left - PIN_STUB, point.y - 0.5, die.left, point.y + 0.5),
                "E": db.DBox(die.right, point.y - 0.5, die.right + PIN_STUB, point.y + 0.5),
                "S": db.DBox(point.x - 0.5, die.bottom - PIN_STUB, point.x + 0.5, die.bottom),
                "N": db.DBox(point.x - 0.5, die.top, point.x + 0.5, die.top + PIN_STUB)}[edge]
        picture.add(pin_layers[colour], stub)
        if label:
            grouped[(label, edge)].append(stub.center())
    for (label, edge), points in sorted(grouped.items(), key=lambda item: -len(item[1])):
        x = sum(point.x for point in points) / len(points)
        y = sum(point.y for point in points) / len(points)
        if edge == "W":
            picture.text(ink, label, die.left - PIN_STUB - 4.0, y, TEXT, "centre", vertical=True)
        elif edge == "E":
            picture.text(ink, label, die.right + PIN_STUB + 4.0, y, TEXT, "centre", vertical=True)
        else:
            y = die.bottom - PIN_STUB - 4.0 if edge == "S" else die.top + PIN_STUB + 4.0
            step = -6.5 if edge == "S" else 6.5
            spots = [(x, y, "centre"), (x + 1.0, y, "left"), (x - 1.0, y, "right"), (x, y + step, "centre")]
            picture.label(ink, label, spots, TEXT, backdrop_layer)

    # Legend under the die, in columns of four
    swatch = db.DBox(0, -2.5, 5.0, 2.5)
    entries = [(unit_layers[prefix], swatch, name) for prefix, name, _ in UNITS[:6]]
    entries += [(unit_layers["other"], swatch, "other logic"), (unit_layers["clock"], swatch, "clock tree")]
    entries += [(unit_layers[prefix], swatch, name) for prefix, name, _ in UNITS[6:]]
    if "spare" in cell_units.values():
        entries += [(unit_layers["spare"], swatch, "spare cells")]
    if taken:
        entries += [(taken_layer, db.DPolygon.ellipse(db.DBox(1.3, -1.2, 3.7, 1.2), 16), "spares taken")]
    if touched:
        entries += [(touched_layer, db.DPolygon.ellipse(db.DBox(1.7, -0.8, 3.3, 0.8), 12), "pins moved")]
    entries += [(trunk_layer, db.DBox(0, -0.7, 5.0, 0.7), "clock trunk"),
                (mark_layer, db.DPolygon.ellipse(db.DBox(0.5, -2.0, 4.5, 2.0), 24), "regional gate"),
                (pin_layers[PIN_GROUPS[-1][2]], db.DBox(2.0, -2.5, 3.0, 2.5), "test pins"),
                (ink, db.DBox(0, -2.4, 30.0, -1.6), "30 um")]
    per_column = 4 if len(entries) <= 15 else 6
    widths = [max(picture.width(name, TEXT) for _, _, name in entries[start:start + per_column]) + 12.0
              for start in range(0, len(entries), per_column)]
    x0 = die.center().x - sum(widths) / 2
    top = die.bottom - PIN_STUB - 21.0
    for position, (layer, shape, name) in enumerate(entries):
        x = x0 + sum(widths[:position // per_column])
        y = top - (position % per_column) * 8.0
        picture.add(layer, shape.moved(x, y))
        if layer == ink:
            picture.text(ink, name, x + 15.0, y + 1.5, TEXT, "centre")
        else:
            picture.text(ink, name, x + 7.0, y, TEXT)

    bottom = top - (per_column - 1) * 8.0 - 6.0
    window = db.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + 6.0)
    picture.save(args.out, window, args.width)


if __name__ == "__main__":
    main()
