# Placement picture of the top, one colour a region, from placement_boxes.tcl's boxes
import os
import klayout.db as db
import klayout.lay as lay

width = int(os.environ.get("PICTURE_WIDTH", "1000"))

# Region colours
# Colours that stay apart for the common colour-vision deficiencies. A partition's
# cells take its copy's colour, the top's cells the colour of the region they lie in.
regions = [
    ("ingress", "ingress", "#0072b2"),
    ("u_stage0", "stage 0", "#e69f00"),
    ("u_stage1", "stage 1", "#009e73"),
    ("u_stage2", "stage 2", "#cc79a7"),
    ("u_stage3", "stage 3", "#56b4e9"),
    ("output", "output", "#d55e00"),
    ("channel", "south channel", "#7f7f7f"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, name in enumerate([region for region, _, _ in regions] + ["partition", "macro", "die", "text"]):
    layers[name] = layout.layer(number + 1, 0)

# Boxes
partitions = {}
die = None
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, name, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if group == "cell":
            top.shapes(layers[name]).insert(box)
        elif group == "macro":
            top.shapes(layers["macro"]).insert(box)
        elif group == "partition":
            top.shapes(layers["partition"]).insert(box)
            partitions[name] = box
        elif group == "die":
            top.shapes(layers["die"]).insert(box)
            die = box
if die is None or len(partitions) != 4:
    raise SystemExit(f"boxes give {'a' if die else 'no'} die and {len(partitions)} partitions, not 4")

# Labels
# Glyphs are drawn as polygons, so that they scale with the picture. Each region's name
# stands above it, centred over the partition or over the top's region beside them.
generator = db.TextGenerator.default_generator()
text_height = 0.045 * die.height()


def label(text, x, y, height=text_height, centred=True):
    glyphs = generator.text(text, layout.dbu, height / generator.dheight())
    box = glyphs.bbox()
    left = x / layout.dbu - (box.center().x if centred else box.left)
    top.shapes(layers["text"]).insert(glyphs.transformed(db.Trans(int(round(left)), int(round(y / layout.dbu)))))


west = min(box.left for box in partitions.values())
east = max(box.right for box in partitions.values())
above = die.top + 0.4 * text_height
label("ingress", (die.left + west) / 2, above)
for name, box in partitions.items():
    label(name.replace("u_stage", "stage "), box.center().x, above)
label("output", (east + die.right) / 2, above)

# Legend
# Swatches under the die for what the labels leave unsaid: the south channel's cells and
# the memories, which are drawn as outlines.
swatch = text_height
y = die.bottom - 1.8 * text_height
for layer, text, x in [("channel", "top cells in the south channel", die.left),
                       ("macro", "memory macro", die.left + die.width() / 2)]:
    top.shapes(layers[layer]).insert(db.DBox(x, y, x + swatch, y + swatch))
    label(text, x + 1.6 * swatch, y, swatch, centred=False)

# Drawing
# Solid fill for cells, hollow outlines for partitions and the die, white memories with
# a black frame.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)


def style(layer, fill, frame, width=0, hollow=False):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for region, _, colour in regions:
    style(layers[region], colour, colour)
style(layers["partition"], "#000000", "#404040", 1, hollow=True)
style(layers["die"], "#000000", "#000000", 1, hollow=True)
style(layers["macro"], "#ffffff", "#000000", 2)
style(layers["text"], "#000000", "#000000")
view.max_hier()

extent = top.dbbox().enlarged(0.01 * die.width(), 0.01 * die.width())
height = int(width * extent.height() / extent.width())
view.save_image_with_options(os.environ["PICTURE"], width, height, 0, 2, 0, extent, False)
if not os.path.exists(os.environ["PICTURE"]):
    raise SystemExit("no picture written")
