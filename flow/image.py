# Lichen layout picture

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_256x34.lef",
)]

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show cells, macros and pins
colors = {
    "OUTLINE": 0x2f6fc4,
    "M4.OBS": 0x8a8a8a,
    "M4.PIN": 0xc0392b,
    "M5.PIN": 0xc0392b,
    "M6.PIN": 0xc0392b,
}
# On a routed design show the signal layers M4 and M5 instead of the cell outlines, which
# the fill makes one solid area. M2 and M3 cover the rows almost solidly and hide the
# macros, and the supply straps fill most of M6 and M7.
if globals().get("layers", "placed") == "spares":
    del colors["OUTLINE"]
    colors["M5"] = 0xe3eedf
elif globals().get("layers", "placed") == "routed":
    del colors["OUTLINE"]
    colors.update({
        "M4": 0xf2c6a0,
        "M5": 0x7fbf6f,
    })
for layer in view.each_layer():
    color = colors.get(layer.source.split(" ")[0])
    layer.visible = color is not None
    if color is not None:
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 1 if layer.source.startswith("OUTLINE") else 0
# Mark the spare groups from a spare list: a square at each group's center, red where the
# group holds only core_clk flops and blue where it also holds lane flops
if globals().get("spares"):
    import csv
    from collections import defaultdict

    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    members = defaultdict(list)
    with open(spares) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            members[row["group"]].append(row)
    marks = {"core": layout.layer(pya.LayerInfo(1000, 0, "SPARES")), "lane": layout.layer(pya.LayerInfo(1001, 0, "SPARES_LANE"))}
    half = 2.5 / layout.dbu
    for group, rows in members.items():
        x = sum(float(row["x_um"]) for row in rows) / len(rows) / layout.dbu
        y = sum(float(row["y_um"]) for row in rows) / len(rows) / layout.dbu
        lane = any(row["clock"].startswith("rx") for row in rows)
        top.shapes(marks["lane" if lane else "core"]).insert(pya.Box(x - half, y - half, x + half, y + half))
    view.add_missing_layers()
    colors.update({"SPARES": 0xd62728, "SPARES_LANE": 0x1f4fd6})
    for layer in view.each_layer():
        name = layer.source.split(" ")[0].split("@")[0]
        if name in ("SPARES", "SPARES_LANE"):
            layer.visible = True
            layer.fill_color = colors[name]
            layer.frame_color = colors[name]
            layer.dither_pattern = 0
    print(f"image: marked {len(members)} spare groups from {spares}")
view.zoom_fit()
view.save_image(image_file, int(width), int(height))
print(f"image: wrote {image_file}")
