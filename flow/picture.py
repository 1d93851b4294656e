# ============================================================================
# picture.py   Placement picture with cells coloured by unit
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
legend = sys.argv[3] if len(sys.argv) > 3 else None
used_islands = set(os.environ.get("PICTURE_USED_ISLANDS", "").split())

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(kit, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
)]

technology = db.Technology.create_technology("asap7_picture")
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.macro_resolution_mode = 1
options.lefdef_config = config

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Only flip-flops keep their hierarchical names through flat synthesis, so
# they are coloured by unit (the first level named u_*) and the rest of the
# logic is drawn light grey.
COLOURS = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1,
           0xff9da7, 0x9c755f, 0x86bcb6, 0xd37295, 0x8cd17d, 0xb6992d, 0x499894,
           0x1f3a93, 0xbcbd22]

picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("picture")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = picture_layout.layer(len(layers) + 1, 0)
    return layers[name]


die = top.bbox()
canvas.shapes(layer_for("outline")).insert(db.Box(die))
islands = {}
for inst in top.each_inst():
    name = str(inst.property(1) or "")
    master = inst.cell.name
    if name.startswith("spare_"):
        island = name.split("_")[1]
        islands[island] = islands.get(island, db.Box()) + inst.bbox()
        continue
    if master.startswith("fakeram"):
        unit = "SRAM"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")) or "_ASAP7_75t_" not in master:
        continue
    elif master.startswith("SDFH"):
        unit = next((level for level in name.replace("\\", "").split(".")[:-1] if level.startswith("u_")), "top")
    else:
        unit = "logic"
    canvas.shapes(layer_for(unit)).insert(inst.bbox())

# Spare islands go on top, a micron wider than their cells, and those that a
# metal-only change used in red.
for island, box in islands.items():
    kind = "used spare" if island in used_islands else "spare"
    canvas.shapes(layer_for(kind)).insert(box.enlarged(round(1.0 / placed.dbu)))

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
units = sorted(name for name in layers if name not in ("outline", "SRAM", "logic", "spare", "used spare"))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
for index, (name, layer) in enumerate(layers.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.name = name
    if name == "outline":
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    elif name == "logic":
        node.frame_color = 0xd0d0d0
        node.fill_color = 0xd0d0d0
        node.dither_pattern = 0
    elif name == "spare":
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 0
    elif name == "used spare":
        node.frame_color = 0xe00000
        node.fill_color = 0xe00000
        node.dither_pattern = 0
    elif name == "SRAM":
        node.frame_color = 0x404040
        node.fill_color = 0xa0a0a0
        node.dither_pattern = 0
    else:
        colour = COLOURS[units.index(name) % len(COLOURS)]
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

width = 1100
view.save_image(picture, width, round(width * die.height() / die.width()) + 10)
lines = [f"{name:<20} #{COLOURS[units.index(name) % len(COLOURS)]:06x}" for name in units]
print("\n".join(lines))
if legend:
    with open(legend, "w") as handle:
        handle.write(f"# Unit colours of {os.path.basename(picture)}, written by flow/picture.py\n")
        handle.write("SRAM                 #a0a0a0\nlogic                #d0d0d0\nspare islands        #000000\n")
        if used_islands:
            handle.write("used spare islands   #e00000\n")
        handle.write("\n".join(lines) + "\n")
