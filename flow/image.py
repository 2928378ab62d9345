# Picture of the placed design, drawn by KLayout from the DEF
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology's LEF paths count from the DEF's folder, so every LEF is named here.
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.001
with open(os.environ["PICTURE_LEFS"]) as lef_list:
    options.lefdef_config.lef_files = lef_list.read().split()

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
view.save_image(os.environ["PICTURE"], width, int(width * outline.height() / outline.width()))
if not os.path.exists(os.environ["PICTURE"]):
    raise SystemExit("no picture written")
