# Picture of the routed design from its GDS, with the routing layers alone
import os
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# GDS layers of M2 to M7 drawing; fill and implants would cover the wires.
routing_layers = {20, 30, 40, 50, 60, 70}

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in routing_layers and node.source_datatype == 0
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
view.save_image(os.environ["PICTURE"], width, int(width * outline.height() / outline.width()))
if not os.path.exists(os.environ["PICTURE"]):
    raise SystemExit("no picture written")
