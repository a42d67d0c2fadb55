# Layout picture

import os
import re
import pya

# Take each cell's size from its LEF, since the reader draws no outline of
# a standard cell.
sizes = {}
for lef in lefs.split():
    with open(lef) as handle:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
            sizes[name] = pya.DBox(0, 0, float(width), float(height))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.instance_property_name = "name"
config.produce_cell_outlines = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = False
design = pya.Layout()
design.read(def_path, options)
design_top = design.top_cell()

# Macro placements as the DEF gives them. KLayout 0.30.8 places a mirrored
# macro about its DEF point instead of within the box that starts there,
# which drew the bottom row below the die and bank 3 over bank 2.
with open(def_path) as handle:
    text = handle.read()
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
placements = {}
for name, x, y, orient in re.findall(
        r"-\s+(\S+)\s+sky130_sram\S*\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    placements[name] = (float(x) / def_units, float(y) / def_units, orient)

# Copy instance outlines, met5 straps and pins onto the picture's own layers.
picture = pya.Layout()
picture.dbu = design.dbu
top = picture.create_cell(design_top.name)
layers = {
    "met5": (picture.layer(3, 0), 0xe8b98a, 1),
    "cells": (picture.layer(1, 0), 0x9aa5b1, 0),
    "macros": (picture.layer(2, 0), 0x1f4e79, 0),
    "pins": (picture.layer(4, 0), 0xc0392b, 0),
    "port0": (picture.layer(7, 0), 0x7fb2e5, 0),
    "address1": (picture.layer(8, 0), 0xf39c12, 0),
    "labels": (picture.layer(6, 0), 0xffffff, 1),
}
for instance in design_top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    trans = instance.trans
    box = sizes[name].to_itype(design.dbu).transformed(trans)
    if name.startswith("sky130_sram"):
        x, y, orient = placements[str(instance.property("name"))]
        shift = pya.Vector(round(x / design.dbu) - box.left, round(y / design.dbu) - box.bottom)
        trans = pya.Trans(shift) * trans
        box = box.moved(shift)
        top.shapes(layers["macros"][0]).insert(box)
        owner = str(instance.property("name")).split("/")[0]
        # Mark the port-0 edge (the LEF's south edge) and the port-1
        # address pins on the east side near it.
        width = box.width() if trans.angle % 2 == 0 else box.height()
        edge = pya.Box(0, 0, width, 12000)
        address = pya.Box(width - 30000, 60000, width, 110000)
        top.shapes(layers["port0"][0]).insert(edge.transformed(trans))
        top.shapes(layers["address1"][0]).insert(address.transformed(trans))
        label = pya.Text(owner, pya.Trans(box.left + 40000, box.center().y))
        top.shapes(layers["labels"][0]).insert(label)
    elif name.startswith("sky130_fd_sc_hd") and "tapvpwrvgnd" not in name and "__fill_" not in name:
        top.shapes(layers["cells"][0]).insert(box)
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name == "met5":
        top.shapes(layers["met5"][0]).insert(design_top.shapes(index))
    elif info.name in ("met2.PIN", "met3.PIN"):
        for shape in design_top.shapes(index).each():
            top.shapes(layers["pins"][0]).insert(shape.bbox().enlarged(6000, 6000))
top.shapes(picture.layer(5, 0)).insert(design_top.bbox())

work_file = os.path.splitext(png)[0] + ".oas"
picture.write(work_file)

view = pya.LayoutView()
view.load_layout(work_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "40")
view.set_config("text-font", "0")
view.clear_layers()
for name, (index, color, pattern) in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(index).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
outline = pya.LayerPropertiesNode()
outline.source = "5/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.max_hier()
box = top.dbbox()
view.zoom_box(box)
width = int(pixels)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
os.remove(work_file)
print("picture: wrote %s, %d x %d" % (png, width, height))
