import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: spare_picture.py MARKS PNG WIDTH, the marks written by spare_report.tcl
marks_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

marks = []
source = ""
clocks = {}
with open(marks_path) as stream:
    for line in stream:
        kind, name, *rest = line.split()
        if kind == "source":
            source = " ".join(rest)
        elif kind == "clock":
            clocks[name] = rest[0]
        else:
            marks.append((kind, name, db.DBox(*map(float, rest[:4])), rest[4] if len(rest) > 4 else ""))
dies = [(name, box) for kind, name, box, _ in marks if kind == "die"]
if len(dies) != 1 or not any(kind == "group" for kind, _, _, _ in marks):
    sys.exit(f"{marks_path}: expected one die and at least one group")
level, die = dies[0]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "block": (0xb0b0b0, 0),
    "ram": (0xd0d0d0, 0),
    "register": (0xf5c89a, 0),
    "core_group": (0x1f5fbf, 0),
    "clock_group": (0xe07000, 0),
    "sync_group": (0xc00000, 0),
    "label": (0x000000, 1),
}
layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, 1)}

# sizes in pixels: groups are a few um across, so each is drawn at least
# eight pixels wide, and names move off their neighbours
pixel = die.width() / width
text_size = 11 * pixel
least = 8 * pixel
labels = []


def label(text, options):
    for x, y in options:
        box = db.DBox(x, y, x + 0.62 * text_size * len(text), y + text_size)
        if not any(box.overlaps(other) for other in labels):
            break
    labels.append(box)
    top.shapes(layers["label"]).insert(db.DText(text, db.DTrans(x, y)))


groups = []
for kind, name, box, flops in marks:
    if kind in ("die", "core", "ram"):
        top.shapes(layers[kind]).insert(box)
    elif kind == "register":
        top.shapes(layers["register"]).insert(box.enlarged(pixel, pixel))
    elif kind == "block":
        top.shapes(layers["block"]).insert(box)
        label(name, [(box.left + text_size / 2, box.top - 1.5 * text_size)])
    elif kind == "group":
        names = {re.sub(r"\d+$", "", flop) for flop in flops.split(",") if flop}
        style = "sync_group" if name.startswith("sync") else "clock_group" if names - {"core"} else "core_group"
        centre = box.center()
        half_x, half_y = max(box.width(), least) / 2, max(box.height(), least) / 2
        shape = db.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y)
        top.shapes(layers[style]).insert(shape)
        groups.append((name, shape))
labels += [shape for _, shape in groups]
for name, shape in groups:
    step = 1.2 * text_size
    label(name, [(shape.right + text_size / 4, shape.center().y - text_size / 2)]
          + [(shape.left, shape.bottom - step * line) for line in range(1, 4)]
          + [(shape.left, shape.top + step * (line - 1) + text_size / 4) for line in range(1, 4)])

core = clocks.get("core", "core")
others = " or ".join(sorted(root for name, root in clocks.items() if name != "core")) or "another clock"
legend = [("label", f"spare groups of {level}, {source}"), ("core_group", f"{core} flip-flops"),
          ("clock_group", f"{core} and {others} flip-flops"), ("sync_group", "beside the reset synchronizers"),
          ("register", f"registers on {others}")]
y = die.bottom - 2.5 * text_size
for style, text in legend:
    x = die.left
    if style != "label":
        top.shapes(layers[style]).insert(db.DBox(x, y, x + text_size, y + text_size))
        x += 1.5 * text_size
    top.shapes(layers["label"]).insert(db.DText(text, db.DTrans(x, y)))
    y -= 1.6 * text_size

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(text_size))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, (colour, hollow)) in enumerate(styles.items(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

box = view.cellview(index).layout().top_cell().dbbox().enlarged(text_size, text_size)
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)
