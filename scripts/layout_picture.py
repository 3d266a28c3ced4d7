import re

import pya

MACRO_KINDS = {"GB": ("group buffer", 0x6fa8dc), "WS": ("word stack", 0xf6b26b), "AT": ("alias table", 0x93c47d),
               "LB": ("line buffer", 0xc27ba0)}
INTERFACES = [("pixel input", 0x1565c0, r"s_axis_"), ("codestream output", 0xc62828, r"m_axis_"),
              ("scan", 0x2e7d32, r"scan_|test_mode$"), ("TAP", 0x6a1b9a, r"(tck|tms|tdi|tdo|trst_n)$"),
              ("clocks and resets", 0xef6c00, r"(clk|pclk|rst_n|presetn)$"), ("APB", 0x00838f, r"p|irq$")]

# LEF SIZES
sizes = {}
blocks = set()
for lef in lefs.split(","):
    name = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes.setdefault(name, (float(words[1]), float(words[3])))
            elif name and words == ["END", name]:
                name = None


# DEF
def points(words):
    return [pya.Point(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]


def placement(words):
    index = min(words.index(word) for word in ("PLACED", "FIXED", "COVER") if word in words)
    return pya.Point(int(words[index + 2]), int(words[index + 3])), words[index + 5]


units = 1000
die = pya.Region()
rows = pya.Region()
blockages = []
macros = []
pins = []
section = None
with open(in_def) as source:
    statements = source.read().split(";")
for statement in statements:
    words = statement.split()
    while words[:1] == ["END"]:
        words, section = words[2:], None
    if not words:
        continue
    if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
        section = words[0]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[0] == "DIEAREA":
        corners = points(words)
        die.insert(pya.Box(*corners) if len(corners) == 2 else pya.Polygon(corners))
    elif words[0] == "ROW":
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        width, height = (round(value * units) for value in sizes[words[2]])
        rows.insert(pya.Box(x, y, x + (count - 1) * step + width, y + height))
    elif words[0] != "-":
        continue
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "RECT" in words:
        blockages.append(pya.Box(*points(words[words.index("RECT"):])[:2]))
    elif section == "COMPONENTS" and words[2] in blocks and set(words) & {"PLACED", "FIXED"}:
        macros.append((words[1], words[2], *placement(words)))
    elif section == "PINS" and "SPECIAL" not in words and set(words) & {"PLACED", "FIXED", "COVER"}:
        pins.append((words[1], placement(words)[0]))

# A rectangular die carries its notch as a placement blockage on one of its corners.
outline = die.bbox()
for box in blockages:
    if any(box.contains(corner) for corner in (outline.p1, outline.p2, pya.Point(outline.left, outline.top),
                                                pya.Point(outline.right, outline.bottom))):
        die -= pya.Region(box)
die.merge()

# LAYOUT
layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("picture")
layers = {}
styles = {}
texts = []


def layer(name, colour=0, frame=None, pattern=0, width=1):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
        styles[name] = (colour, colour if frame is None else frame, pattern, width)
    return layers[name]


# The default font's capitals are 0.7 um high at magnification 1.
def text(string, height):
    return pya.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)


top.shapes(layer("die", 0x000000, pattern=1, width=2)).insert(die)
top.shapes(layer("rows", 0xe8e8e8, 0xa0a0a0)).insert(rows.merged())

# MACROS
for instance, master, origin, orientation in macros:
    width, height = (round(value * units) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(origin.x, origin.y, origin.x + width, origin.y + height)
    match = re.match(r"u_([a-z]+)(\d*)", instance)
    kind = match.group(1).upper() if match else master
    top.shapes(layer("macro " + kind, MACRO_KINDS.get(kind, (kind, 0x999999))[1], 0x404040)).insert(box)
    region = text(kind + match.group(2) if match else instance, 6)
    if region.bbox().width() > 0.9 * box.width():
        region.transform(pya.Trans.R90)
    texts.append(region.moved(box.center() - region.bbox().center()))

# PINS
# Each interface on a side gets its own lane outside the edge, since the pins of several interfaces are
# interleaved within a few microns on one edge.
edges = [edge for polygon in die.each() for edge in polygon.each_edge()]
lanes = {}
for name, point in pins:
    interface = next((entry for entry in INTERFACES if re.match(entry[2], name)), ("other", 0x808080, ""))
    edge = min(edges, key=lambda edge: edge.euclidian_distance(point))
    outward = pya.Vector(-edge.dy(), edge.dx()) * (units / edge.length())
    along = pya.Vector(edge.dx(), edge.dy()) * (units / edge.length())
    side = lanes.setdefault(str(edge), [])
    if interface not in side:
        side.append(interface)
    foot = edge.cut_point(pya.Edge(point, point + outward)) + outward * (1 + 8 * side.index(interface))
    top.shapes(layer("pin " + interface[0], interface[1])).insert(pya.Box(foot - along * 0.8,
                                                                          foot + outward * 7 + along * 0.8))

# LEGEND
notch = (pya.Region(outline) - die).bbox()
legend = notch if not notch.empty() else outline.moved(outline.width(), 0)
x = legend.left + 40 * units
y = legend.top - 20 * units
entries = [("macro " + kind, kind + " " + description) for kind, (description, _) in MACRO_KINDS.items()]
entries += [("rows", "standard-cell rows")] + [("pin " + entry[0], entry[0] + " pins") for entry in INTERFACES]
for name, description in entries:
    if name in layers:
        top.shapes(layers[name]).insert(pya.Box(x, y, x + 8 * units, y + 6 * units))
        texts.append(text(description, 5).moved(x + 12 * units, y + units // 2))
        y -= 11 * units
for region in texts:
    top.shapes(layer("text")).insert(region)

# DRAWING
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame, pattern, width = styles[layout.get_info(properties.layer_index()).name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    node.next()
view.zoom_box(top.dbbox().enlarged(10, 10))
view.save_image(image, 900, 900)
print(f"layout_picture: {image}")
