"""Draw a routed level for the run records and the README.

Run as: klayout -zz -r flow/floorplan/layout_image.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG [-rd width=PIXELS]
  [-rd channel_def=DEF -rd channel_lefs="LEF ..."] [-rd small_png=PNG -rd small_width=PIXELS]
"""

import re
import struct
import zlib

import pya

CHANNEL_UNITS = [("u_input", 0x4e79a7), ("u_delay", 0xa0cbe8), ("u_fracfilter", 0x59a14f),
                 ("u_txdelay", 0x8cd17d), ("u_magnitude", 0x76b7b2), ("u_correlator", 0xf1ce63),
                 ("u_capture", 0xb07aa1), ("u_readout", 0xd4a6c8), ("u_control", 0x9d7660),
                 ("others", 0xbab0ac)]
TOP_LOGIC_COLOR = 0x7f7f7f
CLOCK_COLOR = 0xff0000
LEAF_COLOR = 0xff9090
TRUNK_COLOR = 0xff00ff
VDD_COLOR = 0xe07070
VSS_COLOR = 0x7090e0
SRAM_COLOR = 0xeeeeee
KEEPOUT_COLOR = 0x909090
BLACK = 0x000000
WHITE = 0xffffff

# sample clock from the mode mux to the channels' smp_clk pins
TRUNK_SOURCE = "u_clocking/u_smp_scan_mux/u_cell"
TRUNK_BUFFER = "channel_trunk_"

FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
DRIVER_PINS = {"X", "Y", "GCLK"}

# character width and height in pixels of KLayout's raster font, by its size setting
FONTS = {1: (9, 10), 2: (11, 12)}

picture = pya.Layout()
picture.dbu = 0.001
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def read_def(path, lef_files):
    options = pya.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (10000/0)"
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_via_geometry = False
    config.produce_labels = False
    config.special_routing_suffix = ".SPNET"
    config.instance_property_name = "instance"
    config.net_property_name = "net"
    layout = pya.Layout()
    layout.read(path, options)
    return layout


# KLayout keeps neither the USE of a net nor its pins, so both are read from the DEF text
def scan_nets(path):
    clock_pins = {}
    supplies = set()
    section = None
    name = None
    pins = []
    in_header = False
    with open(path) as deck:
        for line in deck:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue

            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                pins = []
                in_header = True
                words = words[2:]
            if in_header:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        in_header = False
                        break
                    if word == "(" and index + 2 < len(words):
                        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            if "+ USE CLOCK" in line and section == "NETS":
                clock_pins[name] = pins
            elif "+ USE POWER" in line or "+ USE GROUND" in line:
                supplies.add(name)
    return clock_pins, supplies


def draw_level(path, lef_files, units, partition=None, clock=True):
    source = read_def(path, lef_files)
    clock_pins, supplies = scan_nets(path)
    top = source.top_cell()
    cell = picture.create_cell(top.name)
    labels = []

    outline = source.layer(pya.LayerInfo(10000, 0))
    die = top.bbox_per_layer(outline)
    cell.shapes(layer("die")).insert(die)

    # clock tree by connection
    if not clock:
        clock_pins = {}
    drivers = {instance for pins in clock_pins.values() for instance, pin in pins if pin in DRIVER_PINS}
    trunk = {net for net, pins in clock_pins.items()
             if any(pin == "X" and (instance == TRUNK_SOURCE or instance.startswith(TRUNK_BUFFER))
                    for instance, pin in pins)}
    partitions = set()
    if partition is not None:
        partitions = {instance.property("instance") for instance in top.each_inst()
                      if instance.cell.name == partition.name}
    branches = {net for net, pins in clock_pins.items()
                if any(instance in drivers or instance in partitions or instance == "PIN"
                       for instance, pin in pins if pin not in DRIVER_PINS)}

    # cells
    for instance in top.each_inst():
        name = instance.property("instance")
        if name is None:
            continue
        master = instance.cell.name
        box = instance.bbox_per_layer(outline)
        if name in partitions:
            cell.insert(pya.CellInstArray(partition.cell_index(), instance.trans))
            cell.shapes(layer("edge")).insert(box)
            labels.append((name, box, "partition"))
        elif master.startswith("RM_IHPSG13"):
            cell.shapes(layer("sram")).insert(box)
            cell.shapes(layer("edge")).insert(box)
            labels.append((name.removesuffix("/u_macro"), box, "sram"))
        elif FILL_MASTER.match(master):
            continue
        elif clock and name in drivers:
            cell.shapes(layer("clock")).insert(box)
        elif units:
            unit = name.split("/")[0]
            cell.shapes(layer(unit if unit in units else "others")).insert(box)
        else:
            cell.shapes(layer("top logic")).insert(box)

    # clock wires and the top straps
    for index in source.layer_indexes():
        metal = source.get_info(index).name
        if not metal.startswith(("Metal", "TopMetal")):
            continue
        strap = None
        if partition is not None and ".SPNET" in metal and metal.startswith("TopMetal"):
            strap = metal.split(".")[0]
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in trunk:
                cell.shapes(layer("trunk")).insert(shape)
            elif net in branches:
                cell.shapes(layer("clock")).insert(shape)
            elif net in clock_pins:
                cell.shapes(layer("clock leaf")).insert(shape)
            elif strap and net in supplies:
                cell.shapes(layer(f"{net} {strap}")).insert(shape)

    # the macro keep-out is the only large placement blockage
    blockages = source.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
    if blockages is not None:
        for shape in top.shapes(blockages).each():
            box = shape.bbox()
            if box.width() > die.width() / 8 and box.height() > die.height() / 8:
                cell.shapes(layer("keep-out")).insert(box)
                labels.append(("PLL keep-out", box, "keep-out"))

    if partition is not None and not (partitions and trunk):
        raise RuntimeError(f"{path}: no {partition.name} instance or no clock net driven by {TRUNK_SOURCE}")
    if clock:
        print(f"{top.name}: {len(clock_pins)} clock nets, {len(branches)} of them branches, {len(trunk)} trunk nets")
    return cell, die, labels


def text(cell, string, point, centred):
    label = pya.Text(string, pya.Trans(point))
    label.valign = pya.VAlign.VAlignCenter
    if centred:
        label.halign = pya.HAlign.HAlignCenter
    cell.shapes(layer("label")).insert(label)


def draw_labels(cell, labels, frame, pixel, font):
    cell.shapes(layer("label")).clear()
    cell.shapes(layer("label box")).clear()
    char_width, char_height = FONTS[font]
    half_height = (char_height // 2 + 4) * pixel
    inside = frame.enlarged(-2 * pixel, -2 * pixel)
    for string, box, kind in labels:
        half_width = (len(string) * char_width // 2 + 5) * pixel
        if kind == "partition":
            center = pya.Point(box.left + half_width + 8 * pixel, box.top - half_height - 8 * pixel)
        elif kind == "sram":
            center = pya.Point(box.center().x, box.top - half_height - 6 * pixel)
        else:
            center = box.center()
        x = min(max(center.x, inside.left + half_width), inside.right - half_width)
        y = min(max(center.y, inside.bottom + half_height), inside.top - half_height)
        text(cell, string, pya.Point(x, y), True)
        cell.shapes(layer("label box")).insert(pya.Box(x - half_width, y - half_height, x + half_width, y + half_height))


def draw_legend(cell, entries, frame, pixel, font):
    char_width, char_height = FONTS[font]
    row = (char_height + 12) * pixel
    swatch = (char_height + 2) * pixel
    x = frame.left
    y = frame.bottom - row
    for name, swatch_layer in entries:
        width = swatch + (len(name) * char_width + 24) * pixel
        if x + width > frame.right:
            x = frame.left
            y -= row
        cell.shapes(layer(swatch_layer)).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        text(cell, name, pya.Point(x + swatch + 6 * pixel, y), False)
        x += width
    return pya.Box(frame.left, y - row // 2, frame.right, frame.bottom)


def style(view, name, fill, frame, pattern, width=1, transparent=False):
    if name not in layers:
        return
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


def open_view(cell):
    view = pya.LayoutView()
    view.show_layout(picture, False)
    view.select_cell(cell.cell_index(), 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.clear_layers()

    # later layers are painted over earlier ones
    solid = 0
    hollow = 1
    hatched = 9
    style(view, "die", WHITE, BLACK, hollow, 2)
    style(view, "top logic", TOP_LOGIC_COLOR, TOP_LOGIC_COLOR, solid)
    for name, color in CHANNEL_UNITS:
        style(view, name, color, color, solid)
    style(view, "keep-out", KEEPOUT_COLOR, BLACK, hatched, 2)
    style(view, "sram", SRAM_COLOR, BLACK, solid, 2)
    style(view, "VDD TopMetal1", VDD_COLOR, VDD_COLOR, solid, transparent=True)
    style(view, "VSS TopMetal1", VSS_COLOR, VSS_COLOR, solid, transparent=True)
    style(view, "VDD TopMetal2", VDD_COLOR, VDD_COLOR, solid, transparent=True)
    style(view, "VSS TopMetal2", VSS_COLOR, VSS_COLOR, solid, transparent=True)
    style(view, "edge", WHITE, BLACK, hollow, 2)
    style(view, "clock leaf", LEAF_COLOR, LEAF_COLOR, solid)
    style(view, "clock", CLOCK_COLOR, CLOCK_COLOR, solid)
    style(view, "trunk", TRUNK_COLOR, TRUNK_COLOR, solid, 3)
    style(view, "label box", WHITE, BLACK, solid)
    # a text is drawn in the text-color but its origin dot in the frame colour, which is white to hide the dot
    style(view, "label", WHITE, WHITE, solid)
    view.max_hier()
    return view


def save(view, box, png, width, font):
    height = round(box.height() * width / box.width())
    view.set_config("default-font-size", str(font))
    view.save_image_with_options(png, width, height, 1, 1, 1, pya.DBox.from_ibox(box) * picture.dbu, False)

    # generator note in a tEXt chunk after IHDR
    with open(png, "rb") as image:
        data = image.read()
    chunk = b"Comment\0" + f"generated by flow/floorplan/layout_image.py from {layout_def}".encode()
    record = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
    with open(png, "wb") as image:
        image.write(data[:33] + record + data[33:])
    print(f"{png}: {width} x {height} pixels")


layout_def = globals()["def"]
image_width = int(globals().get("width", 1600))
unit_names = [name for name, _ in CHANNEL_UNITS]
entries = [(name, name) for name in unit_names]

if "channel_def" in globals():
    # the channel's own clock tree is left to the channel picture, so that the top's trunk and tree stand out
    channel, _, _ = draw_level(channel_def, channel_lefs.split(), unit_names, clock=False)
    cell, die, labels = draw_level(layout_def, lefs.split(), [], channel)
    entries += [("top logic", "top logic"), ("SRAM", "sram"), ("clock tree", "clock"),
                ("clock leaf net", "clock leaf"), ("sample clock trunk", "trunk"),
                ("VDD strap", "VDD TopMetal2"), ("VSS strap", "VSS TopMetal2")]
else:
    cell, die, labels = draw_level(layout_def, lefs.split(), unit_names)
    entries += [("SRAM", "sram"), ("clock tree", "clock"), ("clock leaf net", "clock leaf")]

for name in ("label", "label box"):
    layer(name)
view = open_view(cell)

frame = die.enlarged(die.width() // 200, die.width() // 200)
pixel = frame.width() // image_width
draw_labels(cell, labels, frame, pixel, 2)
legend = draw_legend(cell, entries, frame, pixel, 2)
save(view, frame + legend, png, image_width, 2)

if "small_png" in globals():
    small_width = int(globals().get("small_width", 600))
    pixel = frame.width() // small_width
    draw_labels(cell, labels, frame, pixel, 1)
    save(view, frame, small_png, small_width, 1)
