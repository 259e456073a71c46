# Layout picture from the GDS

import argparse
import os
import sys

import klayout.lay as lay

# GDS layer numbers of the kit's metals, with a colour each
LAYERS = {
    "M2": (20, "#3060d0"),
    "M3": (30, "#30a040"),
    "M4": (40, "#d04040"),
    "M5": (50, "#e09020"),
    "M6": (60, "#9040c0"),
    "M7": (70, "#20a0a0"),
    "M8": (80, "#606060"),
    "M9": (90, "#303030"),
    "BOUNDARY": (100, "#000000"),
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    sys.exit(f"layout_picture: missing {args.gds}")
wanted = args.layers.split(",")
unknown = [name for name in wanted if name not in LAYERS]
if unknown:
    sys.exit(f"layout_picture: unknown layers {unknown}")

# Load the layout without the kit's layer properties
view = lay.LayoutView()
view.load_layout(args.gds, False)
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Draw each wanted layer, lower metals first
for name in wanted:
    number, colour = LAYERS[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if name == "BOUNDARY" else 0
    node.transparent = name != "BOUNDARY"
    view.insert_layer(view.end_layers(), node)

# Draw the whole top cell
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png} {args.width}x{height} px, layers {','.join(wanted)}, "
      f"{box.width():.3f} x {box.height():.3f} um")
