# Draw a placed DEF as a PNG: klayout -zz -r scripts/layout_image.py -rd def_path=IN.def -rd png_path=OUT.png
# Cells are grey, SRAMs blue with their pin edge in red, and ports yellow. Supply wiring is left out.
# -rd picture_width=N sets the width in pixels. With -rd clock=1 each clock net is drawn as straight
# lines from its driver to its loads, in green. With -rd highlight=FILE.csv the cells named in the first
# column of that file (its first line is a header) are drawn in magenta, each 1 um larger on every side so
# that a single cell shows at the picture's scale.
import sys

import pya

sys.path.insert(0, "scripts")
import check_floorplan  # noqa: E402

sizes = check_floorplan.read_sizes()
design = check_floorplan.read_def(def_path)  # noqa: F821
dbu = design["dbu"]

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("douro_iommu")
names = ("die", "cells", "macros", "pin_edges", "ports", "clock", "highlight")
layers = {name: layout.layer(index, 0) for index, name in enumerate(names, 1)}

die = design["die"]
top.shapes(layers["die"]).insert(pya.Box(*die))

for name, (master, status, x, y, orient) in design["components"].items():
    if status == "UNPLACED" or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    if master in check_floorplan.SRAMS:
        top.shapes(layers["macros"]).insert(box)
        edge = round(0.8 * dbu)
        if orient in ("FN", "S"):
            top.shapes(layers["pin_edges"]).insert(pya.Box(box.right - edge, box.bottom, box.right, box.top))
        else:
            top.shapes(layers["pin_edges"]).insert(pya.Box(box.left, box.bottom, box.left + edge, box.top))
    else:
        top.shapes(layers["cells"]).insert(box)

# HIGHLIGHTED CELLS
highlight_path = globals().get("highlight", "")
if highlight_path:
    with open(highlight_path) as handle:
        rows = handle.read().splitlines()[1:]
    wanted = {row.split(",")[0] for row in rows if row}
    missing = [name for name in wanted if name not in design["components"]]
    if missing:
        raise SystemExit("highlight: %d cells not in the DEF, first %s" % (len(missing), missing[0]))
    grow = round(1.0 * dbu)
    for name in wanted:
        master, status, x, y, orient = design["components"][name]
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        top.shapes(layers["highlight"]).insert(
            pya.Box(x - grow, y - grow, x + round(width * dbu) + grow, y + round(height * dbu) + grow))
    print("cells highlighted: %d" % len(wanted))

mark = round(0.6 * dbu)
for name, (layer, position) in design["pins"].items():
    if position:
        x, y = position
        top.shapes(layers["ports"]).insert(pya.Box(x - mark, y - mark, x + mark, y + mark))

# CLOCK NETS
def centre(inst):
    master, status, x, y, orient = design["components"][inst]
    width, height = sizes.get(master, (0, 0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return pya.Point(x + round(width * dbu / 2), y + round(height * dbu / 2))


clock_prefixes = ("clknet_", "clkbal_net_", "sram_clknet_", "core_clk", "cfg_clk", "clk_")
drawn = 0
if globals().get("clock") == "1":
    line_width = round(0.25 * dbu)
    for net, members in design["nets"].items():
        driver = None
        for inst, pin in members:
            if inst == "PIN" and net.startswith(clock_prefixes) and net in design["pins"] and design["pins"][net][1]:
                driver = pya.Point(*design["pins"][net][1])
            elif inst in design["components"] and pin in ("Y", "GCLK"):
                master = design["components"][inst][0]
                if master.startswith(("BUF", "ICG")) and (net.startswith(clock_prefixes) or master.startswith("ICG")):
                    driver = centre(inst)
        if driver is None:
            continue
        for inst, pin in members:
            # An SRAM's clock pin stands beside its own buffer, far from the macro's middle.
            if inst in design["components"] and pin not in ("Y", "GCLK") \
                    and design["components"][inst][0] not in check_floorplan.SRAMS:
                top.shapes(layers["clock"]).insert(pya.Path([driver, centre(inst)], line_width))
        drawn += 1
    print("clock nets drawn: %d" % drawn)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x404040, "cells": 0x9a9a9a, "macros": 0x2f5fd0, "pin_edges": 0xe02020, "ports": 0xf0d000,
           "clock": 0x10a030, "highlight": 0xd020c0}
for name, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(index).layer
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("picture_width", "1600"))
view.save_image(png_path, pixels, round(pixels * 1010 / 1600))  # noqa: F821
