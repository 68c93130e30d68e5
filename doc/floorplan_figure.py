# Lichen floorplan figure

import math
import re
import sys

import odb

SCALE = 4.0
BORDER = 40.0
LEGEND = 210.0

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit doc/floorplan_figure.py DATABASE RUN OUTPUT.svg")
database_path, run_name, output_path = sys.argv[1:]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()
die_width = die.dx() / units
die_height = die.dy() / units
print(f"figure: read {database_path}, die {die_width:.3f} x {die_height:.3f} um", flush=True)


def um(value):
    return value / units


def px(x):
    return BORDER + SCALE * x


def py(y):
    return BORDER + SCALE * (die_height - y)


shapes = []


def rectangle(x0, y0, x1, y1, style):
    shapes.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{SCALE * (x1 - x0):.1f}" '
                  f'height="{SCALE * (y1 - y0):.1f}" {style}/>')


def text(x, y, label, size=11, anchor="middle", style=""):
    shapes.append(f'<text x="{px(x):.1f}" y="{py(y):.1f}" font-size="{size}" text-anchor="{anchor}" {style}>{label}</text>')


def arrow(points, color):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        shapes.append(f'<line x1="{px(x0):.1f}" y1="{py(y0):.1f}" x2="{px(x1):.1f}" y2="{py(y1):.1f}" '
                      f'stroke="{color}" stroke-width="2"/>')

    # Draw the head along the last leg
    (x0, y0), (x1, y1) = points[-2:]
    length = math.hypot(x1 - x0, y1 - y0)
    along_x, along_y = (x1 - x0) / length, (y1 - y0) / length
    back = 2.0
    side = 1.0
    head = [(x1 + along_x * 0.5, y1 + along_y * 0.5),
            (x1 - along_x * back + along_y * side, y1 - along_y * back - along_x * side),
            (x1 - along_x * back - along_y * side, y1 - along_y * back + along_x * side)]
    corners = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in head)
    shapes.append(f'<polygon points="{corners}" fill="{color}"/>')


# Find the macros and the side of each that carries its signal pins
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    pin_x = [inst_term.getAvgXY()[1] for inst_term in inst.getITerms()
             if inst_term.getSigType() not in ("POWER", "GROUND") and inst_term.getAvgXY()[0]]
    west_side = sum(pin_x) / len(pin_x) < (box.xMin() + box.xMax()) / 2
    macros[inst.getName()] = (master.getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()),
                              inst.getOrient(), west_side)
if len(macros) != 10:
    sys.exit(f"figure: expected 10 macros, found {len(macros)}")
print(f"figure: {len(macros)} macros", flush=True)


def macro_label(name):
    found = re.search(r"g_bank\\?\[(\d)\\?\]", name)
    if found:
        return f"bank {found.group(1)}"
    found = re.search(r"u_buffer(\d)", name)
    if found:
        return f"regfile {found.group(1)}"
    if "link_ram" in name:
        return "link"
    if "time_ram" in name:
        return "time"
    sys.exit(f"figure: no label for macro {name}")


labels = {macro_label(name): shape for name, shape in macros.items()}

# Derive the column and the tiles from the macro places
column_west = labels["link"][1]
column_east = labels["time"][3]
bank_foot = labels["bank 0"][2]
regfile_top = labels["regfile 0"][4]
core_west = um(core.xMin())
core_east = um(core.xMax())
core_north = um(core.yMax())
core_south = um(core.yMin())
tile_edges = [core_west, (core_west + column_west) / 2, column_west,
              column_east, (column_east + core_east) / 2, core_east]

# Outline and core
rectangle(0, 0, die_width, die_height, 'fill="#ffffff" stroke="#000000" stroke-width="1.5"')
rectangle(core_west, core_south, core_east, core_north, 'fill="none" stroke="#888888" stroke-dasharray="4,3"')

# Unit regions, as placement is meant to fill them
middle = (column_west + column_east) / 2
mesh_low = regfile_top + 1.0
mesh_high = bank_foot - 1.0
rectangle(column_west, core_south, column_east, core_north, 'fill="#eef4fb" stroke="none"')
tiles = [tile_edges[0:2], tile_edges[1:3], tile_edges[3:5], tile_edges[4:6]]
for west, east in tiles:
    rectangle(west, core_south, east, bank_foot, 'fill="#f4f9ee" stroke="#9bbf7a" stroke-dasharray="3,3"')
rectangle(core_west, mesh_low, core_east, mesh_high, 'fill="#fbefe6" fill-opacity="0.85" stroke="none"')
rectangle(core_west, bank_foot, labels["bank 0"][1], core_north, 'fill="#fbefe6" stroke="none"')
rectangle(labels["bank 3"][3], bank_foot, core_east, core_north, 'fill="#fbefe6" stroke="none"')
text(middle, 20, "deskew", 12, style='font-weight="bold"')
text(middle, 74, "allocator", 12, style='font-weight="bold"')
text(middle, 120, "readout", 12, style='font-weight="bold"')
text(middle, 108, "command", 12, style='font-weight="bold"')

# Macros, with a dark edge on the side of their signal pins
for label, (master, x0, y0, x1, y1, orient, west_side) in sorted(labels.items()):
    rectangle(x0, y0, x1, y1, 'fill="#c8c8c8" stroke="#555555"')
    pin_x = x0 if west_side else x1 - 0.8
    rectangle(pin_x, y0, pin_x + 0.8, y1, 'fill="#333333" stroke="none"')
    shapes.append(f'<text transform="translate({px((x0 + x1) / 2) + 4:.1f},{py((y0 + y1) / 2):.1f}) rotate(-90)" '
                  f'font-size="10" text-anchor="middle">{label} ({orient})</text>')

# Pin groups on the die edges, M6 just outside M4
pin_colors = {"M4": "#c0392b", "M5": "#1f6fb2", "M6": "#8e44ad"}
groups = {}
for bterm in block.getBTerms():
    name = re.sub(r"\[\d+\]$", "", bterm.getName())
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            groups.setdefault((name, box.getTechLayer().getName()), []).append(box)
pin_centers = {}
for (name, layer), boxes in sorted(groups.items()):
    x0 = um(min(box.xMin() for box in boxes))
    x1 = um(max(box.xMax() for box in boxes))
    y0 = um(min(box.yMin() for box in boxes))
    y1 = um(max(box.yMax() for box in boxes))
    pin_centers[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    offset = 1.2 if layer == "M6" else 0.0
    if y0 <= 0.0 or y1 >= die_height:
        edge_y = -1.5 if y0 <= 0.0 else die_height + 0.5
        rectangle(x0, edge_y, max(x1, x0 + 0.5), edge_y + 1.0, f'fill="{pin_colors[layer]}" stroke="none"')
    else:
        edge_x = -1.5 - offset if x0 <= 0.0 else die_width + 0.5 + offset
        rectangle(edge_x, y0, edge_x + 1.0, max(y1, y0 + 0.5), f'fill="{pin_colors[layer]}" stroke="none"')
print(f"figure: {len(groups)} pin groups", flush=True)

# Pin group labels
for lane in range(4):
    text(pin_centers[f"rx{lane}_data"][0], -6.5, f"lane {lane}", 10)
text(pin_centers["command_data"][0] - 4, die_height + 3.5, "scan, command", 10)
text(pin_centers["readout_data"][0], die_height + 3.5, "readout", 10)
text(pin_centers["core_clk"][0], die_height + 8.0, "core_clk", 10)
shapes.append(f'<text transform="translate({px(-5.5):.1f},{py(pin_centers["mesh_in"][1]):.1f}) rotate(-90)" '
              f'font-size="10" text-anchor="middle">mesh_in, fabric_clk</text>')
shapes.append(f'<text transform="translate({px(die_width + 8.5):.1f},{py(pin_centers["mesh_out"][1]):.1f}) rotate(-90)" '
              f'font-size="10" text-anchor="middle">mesh_out</text>')

# Lanes: pins to the receiver beside the regfile, then into the regfile's pin side
lane_color = "#2e7d32"
record_color = "#1f4e9b"
mesh_color = "#d35400"
for lane, (west, east) in enumerate(tiles):
    shape = labels[f"regfile {lane}"]
    west_side = shape[6]
    pin_side = shape[1] if west_side else shape[3]
    receiver = (west + pin_side) / 2 if west_side else (pin_side + east) / 2
    start = pin_centers[f"rx{lane}_data"][0]
    arrow([(start, 0.5), (start, 7.0), (receiver, 7.0), (receiver, 15.0),
           (pin_side + (-1.5 if west_side else 1.5), 15.0)], lane_color)

# Entries from the regfiles to the deskew
for lane in (0, 3):
    shape = labels[f"regfile {lane}"]
    center = (shape[1] + shape[3]) / 2
    side = -1 if lane == 0 else 1
    arrow([(center, regfile_top + 0.5), (center, regfile_top + 3.0), (middle + side * 14, regfile_top + 3.0),
           (middle + side * 14, 24.0)], record_color)
for lane in (1, 2):
    shape = labels[f"regfile {lane}"]
    side = -1 if lane == 1 else 1
    edge = shape[3] if lane == 1 else shape[1]
    arrow([(edge + side * -0.5, 18.0), (middle + side * 10, 18.0)], record_color)

# Records north across the mesh band, then to the memories and the bank channels
arrow([(middle, 24.0), (middle, 70.0)], record_color)
arrow([(middle - 9, 76.0), (labels["link"][3] + 1.5, 76.0)], record_color)
arrow([(middle + 9, 76.0), (labels["time"][1] - 1.5, 76.0)], record_color)
west_channel = (labels["bank 0"][3] + labels["bank 2"][1]) / 2
east_channel = (labels["bank 1"][3] + labels["bank 3"][1]) / 2
arrow([(middle - 4, 80.0), (middle - 4, 86.0), (west_channel + 2, 86.0)], record_color)
arrow([(middle + 4, 80.0), (middle + 4, 86.0), (east_channel - 2, 86.0)], record_color)
arrow([(west_channel - 2, 100.0), (west_channel - 2, 121.5), (middle - 14, 121.5)], record_color)
arrow([(east_channel + 2, 100.0), (east_channel + 2, 121.5), (middle + 14, 121.5)], record_color)

# Streams at the north edge
readout_x = pin_centers["readout_data"][0]
command_x = pin_centers["command_data"][0]
arrow([(middle + 6, 125.0), (middle + 6, 129.0), (readout_x, 129.0), (readout_x, die_height - 1.0)], record_color)
arrow([(command_x, die_height - 1.0), (command_x, 109.5), (middle - 14, 109.5)], record_color)

# Mesh bus across the band south of the banks
mesh_y = (mesh_low + mesh_high) / 2
arrow([(0.5, mesh_y), (die_width - 1.5, mesh_y)], mesh_color)

# Legend
legend_x = BORDER * 2 + SCALE * die_width
legend = [
    (lane_color, "lane words"),
    (record_color, "records, commands, readout"),
    (mesh_color, "mesh bus"),
    ("#f4f9ee", "lane tile"),
    ("#eef4fb", "center column"),
    ("#fbefe6", "feedthrough registers"),
    ("#c0392b", "pins on M4"),
    ("#1f6fb2", "pins on M5"),
    ("#8e44ad", "pins on M6"),
    ("#333333", "macro pin side"),
]
legend_shapes = []
for row, (color, label) in enumerate(legend):
    top = BORDER + 18 * row
    legend_shapes.append(f'<rect x="{legend_x:.1f}" y="{top:.1f}" width="14" height="10" fill="{color}" stroke="#999999"/>')
    legend_shapes.append(f'<text x="{legend_x + 20:.1f}" y="{top + 9:.1f}" font-size="11">{label}</text>')

width = BORDER * 2 + SCALE * die_width + LEGEND
height = BORDER * 2 + SCALE * die_height
with open(output_path, "w") as output:
    output.write('<?xml version="1.0" encoding="UTF-8"?>\n')
    output.write(f"<!-- Generated by doc/floorplan_figure.py from the floorplan database of run {run_name}. "
                 "Do not edit; run the generator again. -->\n")
    output.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
                 f'viewBox="0 0 {width:.0f} {height:.0f}" font-family="sans-serif">\n')
    for shape in shapes + legend_shapes:
        output.write(shape + "\n")
    output.write("</svg>\n")
print(f"figure: wrote {output_path}", flush=True)
