"""Small PNG of a level's final GDS, drawn by KLayout with the kit's layer colours.

Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds OUT.png WIDTH_PX [DEPTH]

DEPTH is the number of hierarchy levels drawn below the layout's top cell
(default 0): at 0 the picture shows the level's own shapes, its routing and
supply grid, and every cell, SRAM and partition as an outline only.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
depth = int(sys.argv[4]) if len(sys.argv) > 4 else 0
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.exists(gds):
    sys.exit(f"gds_picture: FAIL (no layout {gds})")
if not os.path.exists(lyp):
    sys.exit(f"gds_picture: FAIL (no layer properties {lyp})")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier_levels = depth + 1
view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, width, height)
print(f"gds_picture: {png} {width}x{height} from {gds} ({box.width():.1f} x {box.height():.1f} um)")
