import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
clock_port = "core_clk"
partition_master = "dfea_part"


def fail(message):
    print(f"clock image: FAIL {message}")
    sys.exit(1)


# LIBRARY
# Pin directions, classes and sizes of every macro in the LEFs.
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
directions = {}
classes = {}
sizes = {}
pin_boxes = {}
sites = {}
for lef in lef_files:
    if not os.path.isfile(lef):
        fail(f"no LEF '{lef}'")
    macro = pin = site = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE":
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site:
                sites[site] = float(words[3])
                site = None
            elif words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "RECT" and pin and (macro, pin) not in pin_boxes:
                pin_boxes[(macro, pin)] = db.DBox(*map(float, words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

# DESIGN
# Placements, rows and the pins of every net, from the DEF's text.
masters = {}
placements = {}
rows = []
net_pins = {}
pin_nets = {}
port_nets = {}
section = None
statement = []
units = 1000.0
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            if words[0] == "-":
                statement = words
            else:
                statement += words
            if statement and statement[-1] == ";":
                name, master = statement[1], statement[2]
                masters[name] = master
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement))
                if match:
                    placements[name] = (int(match[1]) / units, int(match[2]) / units, match[3])
                statement = []
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                net_pins[net] = []
                statement = words[2:]
            elif statement is None:
                continue
            else:
                statement = statement + words
            if "+" in statement or ";" in statement:
                end = min(statement.index(mark) for mark in ("+", ";") if mark in statement)
                statement = statement[:end]
                for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(statement)):
                    instance, pin = match[1], match[2]
                    if instance == "PIN":
                        port_nets[pin] = net
                    else:
                        net_pins[net].append((instance, pin))
                        pin_nets[(instance, pin)] = net
                statement = None

if clock_port not in port_nets:
    fail(f"no net on the port {clock_port}")


def direction(instance, pin):
    return directions.get(masters.get(instance), {}).get(pin)


def passes(instance):
    # Clock buffers, inverters and the mux gates pass the clock, registers and blocks stop it.
    master = masters.get(instance)
    pins = directions.get(master, {})
    return classes.get(master) == "CORE" and "CLK" not in pins and not master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


# CLOCK TREE
# The nets that the clock port reaches through buffers and gates, and that
# reach a partition's clock pin, are the trunk and the H-tree.
forward = set()
queue = [port_nets[clock_port]]
while queue:
    net = queue.pop()
    if net in forward:
        continue
    forward.add(net)
    for instance, pin in net_pins[net]:
        if direction(instance, pin) == "INPUT" and passes(instance):
            for output, kind in directions[masters[instance]].items():
                if kind == "OUTPUT" and (instance, output) in pin_nets:
                    queue.append(pin_nets[(instance, output)])

partitions = sorted(name for name, master in masters.items() if master == partition_master)
clock_pins = [(part, clock_port) for part in partitions if pin_nets.get((part, clock_port)) in forward]
if not clock_pins:
    fail(f"no {partition_master} clock pin reached from the port {clock_port}")
if len(clock_pins) != len(partitions):
    fail(f"{len(clock_pins)} of {len(partitions)} partition clock pins reached from the port {clock_port}")

backward = set()
queue = [pin_nets[pin] for pin in clock_pins]
while queue:
    net = queue.pop()
    if net in backward or net not in forward:
        continue
    backward.add(net)
    for instance, pin in net_pins[net]:
        if direction(instance, pin) == "OUTPUT" and passes(instance):
            for input_pin, kind in directions[masters[instance]].items():
                if kind == "INPUT" and (instance, input_pin) in pin_nets:
                    queue.append(pin_nets[(instance, input_pin)])
tree_nets = backward
tree_cells = sorted({instance for net in tree_nets for instance, pin in net_pins[net]
                     if direction(instance, pin) == "OUTPUT"})

# The trunk runs from the port to the first net that feeds two tree cells or
# partitions, where the H-tree begins.
trunk = []
net = port_nets[clock_port]
while True:
    trunk.append(net)
    loads = [instance for instance, pin in net_pins[net] if direction(instance, pin) == "INPUT"
             and (masters[instance] == partition_master or any(
                 pin_nets.get((instance, output)) in tree_nets
                 for output, kind in directions[masters[instance]].items() if kind == "OUTPUT"))]
    if len(loads) != 1 or masters[loads[0]] == partition_master:
        break
    net = next(pin_nets[(loads[0], output)] for output, kind in directions[masters[loads[0]]].items()
               if kind == "OUTPUT" and pin_nets.get((loads[0], output)) in tree_nets)
trunk = trunk[:-1]
print(f"trunk nets: {len(trunk)} ({', '.join(trunk)})")
print(f"H-tree nets: {len(tree_nets) - len(trunk)} ({', '.join(sorted(tree_nets - set(trunk)))})")
print(f"tree cells: {len(tree_cells)}, partition clock pins: {len(clock_pins)}")


def placed_box(instance, box):
    x, y, orient = placements[instance]
    w, h = sizes[masters[instance]]
    turns = {"N": db.DTrans(db.DTrans.R0, 0, 0), "S": db.DTrans(db.DTrans.R180, w, h),
             "FN": db.DTrans(db.DTrans.M90, w, 0), "FS": db.DTrans(db.DTrans.M0, 0, h)}
    if orient not in turns:
        fail(f"{instance} in orientation {orient}")
    return db.DTrans(x, y) * turns[orient] * box


# ROUTING
# The DEF read again for its wires, each tagged with its net's name.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
design = db.Layout()
design.read(def_file, options)
top = design.top_cell()
metal = re.compile(r"^M\d$")

picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("clock")
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(
    ["routing", "rows", "partitions", "trunk", "tree", "cells", "pins", "die", "labels"], start=1)}

routed = set()
for index in design.layer_indexes():
    info = design.get_info(index)
    if not metal.match(info.name or ""):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in tree_nets:
            canvas.shapes(layers["trunk" if net in trunk else "tree"]).insert(shape)
            routed.add(net)
        elif info.name in ("M2", "M3", "M4", "M5", "M6", "M7"):
            canvas.shapes(layers["routing"]).insert(shape)
unrouted = sorted(tree_nets - routed)
if unrouted:
    fail(f"{len(unrouted)} clock nets without wires, first {unrouted[0]}")

# FLOORPLAN
die = top.dbbox()
row_region = db.Region()
for site, x, y, count, step in rows:
    row_region.insert(db.Box(x, y, x + count * step, y + round(sites[site] / design.dbu)))
row_region.merge()
canvas.shapes(layers["rows"]).insert(row_region)
outline = design.layer("OUTLINE")
for shape in top.shapes(outline).each():
    canvas.shapes(layers["die"]).insert(shape)
for part in partitions:
    box = placed_box(part, db.DBox(0, 0, *sizes[partition_master]))
    canvas.shapes(layers["partitions"]).insert(box)
    label = db.DText(part, box.center().x, box.center().y)
    label.halign = db.HAlign.HAlignCenter
    canvas.shapes(layers["labels"]).insert(label)

# MARKS
# The cells are drawn as squares of 5 um and the pins of 7 um, so that each
# shows at the picture's scale.
for instance in tree_cells:
    x, y, orient = placements[instance]
    w, h = sizes[masters[instance]]
    canvas.shapes(layers["cells"]).insert(db.DBox(x + w / 2, y + h / 2, x + w / 2, y + h / 2).enlarged(2.5, 2.5))
for part, pin in clock_pins:
    center = placed_box(part, pin_boxes[(partition_master, pin)]).center()
    canvas.shapes(layers["pins"]).insert(db.DBox(center, center).enlarged(3.5, 3.5))

# VIEW
colours = {"routing": 0x262626, "rows": 0x9a9a9a, "partitions": 0x4f7fd0, "trunk": 0xff7a00, "tree": 0xffe000,
           "cells": 0x00e0ff, "pins": 0xff40ff, "die": 0xffffff, "labels": 0xffffff}
# The trunk and the H-tree share the strip's south side, so the trunk is
# drawn wider and under the tree.
fills = {"trunk": 0, "tree": 0, "cells": 0, "pins": 0, "partitions": 11}
frame_widths = {"trunk": 8, "tree": 3, "cells": 2, "pins": 2, "partitions": 2, "rows": 2}
box = db.DBox(die.left - die.width() * 0.01, die.bottom - die.height() * 0.22,
              die.right + die.width() * 0.01, die.top + die.height() * 0.05)
height = int(width * box.height() / box.width())
scale = box.width() / width

# LEGEND
# One line under the die, each entry in its layer's colour. The text is the
# viewer's bitmap font, about 8 px a character.
legend = [("trunk", "core_clk trunk"), ("tree", "H-tree"), ("cells", "tree buffers and clock mux"),
          ("pins", "partition clock pins"), ("partitions", "partitions"), ("rows", "rows of the top")]
x = die.left
for name, text in legend:
    layers["legend " + name] = picture.layer(len(layers) + 1, 0)
    colours["legend " + name] = colours[name]
    canvas.shapes(layers["legend " + name]).insert(db.DText(text, x, die.bottom - die.height() * 0.13))
    x += (len(text) + 6) * 8 * scale

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for name, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layers[name]).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = fills.get(name, 1)
    props.width = frame_widths.get(name, 1)
    view.insert_layer(view.end_layers(), props)
view.max_hier()

# IMAGE
view.zoom_box(box)
view.save_image(image, width, height)
print(f"wrote {image}, {width} x {height}")
