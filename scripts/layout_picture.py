# ======================================================================
# layout_picture.py        Renders a placed or routed DEF to a PNG
# ======================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, png_path = sys.argv[1], sys.argv[2]
# KLayout reads relative LEF paths from the DEF's folder, so the
# partition's LEF is given absolute: with a relative path the partitions
# came out as empty boxes.
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]

# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
      if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeregfile")],
    *extra_lefs,
]
layout = db.Layout()
layout.read(def_path, options)

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_path, 1600, 560)
print(f"wrote {png_path}")
