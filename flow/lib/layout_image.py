# Layout picture from DEF

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Render a placed DEF with its LEFs to a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--width", type=int, default=3000, help="image width in pixels")
parser.add_argument("--show", action="append", default=[], help="layers to draw (default: outlines, macros, straps, pins)")
args = parser.parse_args()

# the options hand out a copy of the LEF/DEF settings, so set them back
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_obstructions = True
config.produce_labels = False
config.produce_lef_labels = False
options.lefdef_config = config

view = lay.LayoutView()
index = view.load_layout(args.def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# draw cell outlines, macro bodies (their M3 blockage), straps and pins; hide the rest
styles = {
    "OUTLINE": (0x9a9a9a, 1),
    "M4.OBS": (0x8fb8de, 0),
    "M5": (0x2e8b57, 0),
    "M6": (0xe08a1e, 0),
    "M3.OBS": (0xd9d9d9, 0),
    "M4": (0xc0392b, 0),
    "M7": (0x1f4e9a, 0),
    "M4.PIN": (0xd62728, 0),
    "M5.PIN": (0xd62728, 0),
}
shown = args.show or ["OUTLINE", "M4.OBS", "M5", "M6", "M4.PIN", "M5.PIN"]
layout = view.cellview(index).layout()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    if name in shown:
        color, pattern = styles.get(name, (0x555555, 1))
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(layers, props)
    layers.next()

box = view.cellview(index).cell.dbbox()
height = max(200, int(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"layout image {args.png} ({args.width} x {height})")
sys.exit(0)
