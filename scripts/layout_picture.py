import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

# UNITS
# Top-level instance name, legend text and colour. Cells of the flattened
# netlist that carry no unit name take the unit of the cells they connect
# to (see assign_units).
UNITS = [
    ("u_datapath_a", "datapath A", 0x3b6fb6),
    ("u_datapath_b", "datapath B", 0x8fc1e8),
    ("u_swap", "swap", 0xf28e2b),
    ("u_capture", "capture", 0x59a14f),
    ("u_correlator", "correlator", 0xe15759),
    ("u_solver", "solver", 0xb07aa1),
    ("u_apb", "APB", 0xedc948),
    ("u_clocks", "clocks and resets", 0xff9da7),
]
CLOCK_TREE = ("clock tree", 0x7f5f3f)
SCAN = ("scan buffers", 0x303030)
UNASSIGNED = ("no unit found", 0x17becf)

CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clkload|clkbal_|clkroot_|delaybuf_)")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Clock nets and wide fanout would join unrelated logic, so units do not
# spread over them. A scan pin counts as a load of the scan buffers, so the
# scan enable tree and the hold buffers on the chains join that group.
SCAN_PINS = {"SE", "SI"}
FANOUT_LIMIT = 32

# DRAWING
# M2 to M4 carry the local wiring and the M5 to M8 straps are dense, and
# either would hide the units. The picture shows the longer signal wires
# and only the M9 straps, where the chip grid lands.
SIGNAL_LAYERS = ["M5", "M6", "M7"]
SIGNAL_COLOUR = 0xe0e0e0
STRAP_LAYERS = ["M9"]
STRAP_COLOUR = 0x8090d0
LEGEND_WIDTH = 50.0
CHARACTER_PX = 8  # fixed text font of the view
LABEL_PX = 14


def read_lef(lef_files):
    sizes = {}
    blocks = set()
    outputs = collections.defaultdict(set)
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return sizes, blocks, outputs


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    components = {}
    nets = []
    die = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                for text in statements(design):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if not found:
                        raise SystemExit(f"layout_picture: no placement in '{text.strip()[:80]}'")
                    name, master, x, y = found.groups()
                    components[name] = (master, float(x) / dbu, float(y) / dbu)
            elif line.startswith("NETS"):
                for text in statements(design):
                    head = text.split("+", 1)[0]
                    found = re.match(r"\s*-\s+(\S+)", head)
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets.append((found.group(1), [(instance, pin) for instance, pin in pins if instance != "PIN"]))
    if die is None:
        raise SystemExit(f"layout_picture: no DIEAREA in {path}")
    return die, components, nets


def seed_unit(name):
    if CLOCK_TREE_NAMES.match(name):
        return CLOCK_TREE[0]
    prefix = name.split(".", 1)[0]
    for unit, legend, colour in UNITS:
        if prefix == unit:
            return legend
    return None


# UNIT ASSIGNMENT
# Synthesis flattens the design, so only registers and a few named cells keep
# their unit's prefix. A cell belongs to the unit whose registers it feeds,
# so every other cell takes, round by round, the unit that most of its
# assigned loads have. Cells left then (port buffers, cells that feed only
# ports) take the unit of most of their assigned neighbours.
def vote(unit, names, votes):
    for other in names:
        if unit[other] is not None and unit[other] != CLOCK_TREE[0]:
            votes[unit[other]] += 1


def spread(unit, cells, links):
    rounds = 0
    while True:
        updates = {}
        for name in cells:
            if unit[name] is None:
                votes = collections.Counter()
                for names in links[name]:
                    vote(unit, names, votes)
                if votes:
                    updates[name] = votes.most_common(1)[0][0]
        if not updates:
            return rounds
        unit.update(updates)
        rounds += 1


def assign_units(cells, nets, outputs):
    loads = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for net, pins in nets:
        if net.startswith("clk"):
            continue
        pins = [(instance, pin) for instance, pin in pins if instance in cells]
        drivers = [instance for instance, pin in pins if pin in outputs[cells[instance][0]]]
        sinks = [SCAN[0] if pin in SCAN_PINS else instance
                 for instance, pin in pins if pin not in outputs[cells[instance][0]]]
        pins = [(instance, pin) for instance, pin in pins if pin not in SCAN_PINS]
        for instance in drivers:
            loads[instance].append(sinks)
        members = sorted({instance for instance, pin in pins})
        if len(members) <= FANOUT_LIMIT:
            for instance in members:
                neighbours[instance].append(members)

    unit = {name: seed_unit(name) for name in cells}
    unit[SCAN[0]] = SCAN[0]
    seeded = sum(1 for name in cells if unit[name] is not None)
    forward = spread(unit, cells, loads)
    by_loads = sum(1 for name in cells if unit[name] is not None) - seeded
    spread(unit, cells, neighbours)
    left = sum(1 for name in cells if unit[name] is None)
    print(f"layout_picture: {len(cells)} cells, {seeded} named, {by_loads} by their loads "
          f"({forward} rounds), {len(cells) - seeded - by_loads - left} by their neighbours, {left} without a unit")
    return {name: (unit[name] or UNASSIGNED[0]) for name in cells}


def read_routing(path, lef_files, layers):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.routing_suffix = ""
    config.special_routing_suffix = ".SPECIAL"
    config.routing_datatype = 0
    config.special_routing_datatype = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    # The reader warns of every purpose switched off above. Missing masters
    # and layers are found by this script instead.
    tl.Logger.set_verbosity(-10)
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        region.insert(top.begin_shapes_rec(index))
        regions[(info.name.split(".")[0], info.datatype)] = region
    missing = [layer for layer, datatype in layers if (layer, datatype) not in regions]
    if missing:
        raise SystemExit(f"layout_picture: no routing on {missing} in {path}")
    return layout.dbu, {key: regions[key] for key in layers}


# PICTURE
class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, style):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append(style)
        return index

    def box(self, index, left, bottom, right, top):
        self.top.shapes(index).insert(db.DBox(left, bottom, right, top))

    def text(self, index, string, x, y):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(index).insert(text)

    def save(self, png, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "true")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        view.set_config("apply-text-trans", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, style in enumerate(self.styles, start=1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = style.get("fill", 0xffffff)
            node.frame_color = style.get("frame", style.get("fill", 0x000000))
            node.dither_pattern = style.get("pattern", 0)
            node.width = style.get("width", 1)
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(png, width, height, 1, 1, 0, box, False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes, blocks, outputs = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)
    unknown = sorted({master for master, x, y in components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"layout_picture: no LEF size for {unknown[:5]}")

    macros = {name: place for name, place in components.items() if place[0] in blocks}
    cells = {name: place for name, place in components.items()
             if name not in macros and not PHYSICAL_MASTERS.match(place[0])}
    if not macros or not cells:
        raise SystemExit(f"layout_picture: {len(macros)} macros and {len(cells)} cells in {args.def_file}")
    unit_of = assign_units(cells, nets, outputs)

    layers = [(layer, 1) for layer in STRAP_LAYERS] + [(layer, 0) for layer in SIGNAL_LAYERS]
    dbu, routing = read_routing(args.def_file, args.lef, layers)
    picture = Picture(dbu)

    # CELLS BY UNIT
    entries = [(legend, colour) for unit, legend, colour in UNITS] + [CLOCK_TREE, SCAN, UNASSIGNED]
    unit_layers = {legend: picture.layer({"fill": colour}) for legend, colour in entries}
    for name, (master, x, y) in cells.items():
        width, height = sizes[master]
        picture.box(unit_layers[unit_of[name]], x, y, x + width, y + height)

    # MACROS
    macro_layer = picture.layer({"fill": 0xf0f0f0, "frame": 0xf0f0f0})
    for name, (master, x, y) in macros.items():
        width, height = sizes[master]
        picture.box(macro_layer, x, y, x + width, y + height)

    # ROUTING AND STRAPS
    signal = picture.layer({"frame": SIGNAL_COLOUR, "pattern": 1})
    straps = picture.layer({"fill": STRAP_COLOUR, "pattern": 5})
    for (layer, datatype), region in routing.items():
        picture.top.shapes(straps if datatype == 1 else signal).insert(region)

    # OUTLINE AND NAMES
    # The names stand on a white ground. Where two macros abut, each name
    # goes on the free side of its macro.
    die_left, die_bottom, die_right, die_top = die
    box = db.DBox(die_left - 6.0, die_bottom - 3.0, die_right + 6.0 + LEGEND_WIDTH, die_top + 3.0)
    scale = args.width / box.width()
    outline = picture.layer({"frame": 0x000000, "pattern": 1, "width": 2})
    macro_frames = picture.layer({"frame": 0x000000, "pattern": 1, "width": 2})
    grounds = picture.layer({"fill": 0xffffff, "frame": 0xffffff})
    labels = picture.layer({"frame": 0xffffff, "pattern": 1})
    picture.box(outline, *die)
    edges = [(x, x + sizes[master][0]) for master, x, y in macros.values()]
    for name, (master, x, y) in macros.items():
        width, height = sizes[master]
        picture.box(macro_frames, x, y, x + width, y + height)
        label = name.split(".")[0]
        label_width = (len(label) * CHARACTER_PX + 6) / scale
        if any(abs(left - (x + width)) < 1.0 for left, right in edges):
            left = x - label_width - 0.5
        elif any(abs(right - x) < 1.0 for left, right in edges):
            left = x + width + 0.5
        else:
            left = x + (width - label_width) / 2
        middle = y + height / 2
        picture.box(grounds, left, middle - LABEL_PX / 2 / scale, left + label_width, middle + LABEL_PX / 2 / scale)
        picture.text(labels, label, left + 3 / scale, middle)

    # LEGEND
    swatch = 4.0
    items = [(unit_layers[legend], legend) for legend, colour in entries]
    items += [(macro_frames, "macro"), (signal, f"signal wires {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"),
              (straps, "supply straps " + ", ".join(STRAP_LAYERS))]
    step = (die_top - die_bottom) / (len(items) + 2)
    column = die_right + 6.0
    row = die_top - step / 2
    if args.title:
        picture.text(labels, args.title, column, row)
        row -= 1.5 * step
    for index, legend in items:
        picture.box(index, column, row - swatch / 2, column + swatch, row + swatch / 2)
        picture.text(labels, legend, column + swatch + 2, row)
        row -= step

    height = picture.save(args.png, box, args.width)
    print(f"layout_picture: {len(macros)} macros, {args.width} x {height} px, {args.png}")


if __name__ == "__main__":
    main()
