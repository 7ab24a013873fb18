# ============================================================================
# congestion_image.py
# PNG map of global routing overflow over the floorplan
# ============================================================================
#
# klayout -zz -r flow/congestion_image.py -rd report=CONGESTION_RPT -rd floorplan=DEF -rd image=PNG
#
# Each gcell edge that the global router reports over its derated capacity
# is drawn in one of three shades by its overflow (1 to 2, 3 to 5, over 5
# tracks), over the die and the outlines of the partitions.

import re
import pya

# Die and partition outlines from the DEF
text = open(floorplan).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
partitions = re.findall(r"^\s*- (u_part\d) trm_part .*?\( (\S+) (\S+) \) (\S+)", components, re.M)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
shades = [layout.layer(10, 0), layout.layer(11, 0), layout.layer(12, 0)]

def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)

top.shapes(outline).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                      pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                      pya.DPoint(die[0], die[1])], 4.0))
part_width, part_height = 1619.04, 941.22
for name, x, y, orient in partitions:
    x, y = int(x) / units, int(y) / units
    corners = [(x, y), (x + part_width, y), (x + part_width, y + part_height), (x, y + part_height), (x, y)]
    top.shapes(outline).insert(pya.DPath([pya.DPoint(*c) for c in corners], 4.0))

# Overflowing gcell edges
report_text = open(report).read()
count = 0
for overflow, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report_text):
    level = 0 if int(overflow) <= 2 else 1 if int(overflow) <= 5 else 2
    top.shapes(shades[level]).insert(box(float(x0), float(y0), float(x1), float(y1)))
    count += 1
if count == 0:
    print(f"congestion_image: no overflow in {report}")

# Picture
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
for layer, colour in [((1, 0), 0x000000), ((10, 0), 0xf2c200), ((11, 0), 0xf07800), ((12, 0), 0xd00000)]:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer[0]}/{layer[1]}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(image, 1000, 580)
print(f"congestion_image: {count} gcell edges over capacity drawn into {image}")
