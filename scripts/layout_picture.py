# ============================================================================
# layout_picture.py : draw a placed level as a small PNG
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
kinds = ["die", "macro", "std", "flop", "slvt", "tap", "pin"]
colors = {
    "die": 0xffffff,
    "macro": 0x3060c0,
    "std": 0xa0a0a0,
    "flop": 0xd04040,
    "slvt": 0x40a040,
    "tap": 0x808000,
    "pin": 0xff00ff,
}

# boxes into a scratch layout, one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
scratch = picture + ".gds"
layout.write(scratch)

# one fill colour per kind
view = lay.LayoutView()
view.load_layout(scratch, True)
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current()
    kind = kinds[properties.source_layer]
    properties.fill_color = colors[kind]
    properties.frame_color = 0x000000 if kind == "die" else colors[kind]
    properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(sys.argv[3]) if len(sys.argv) > 3 else 600, int(sys.argv[4]) if len(sys.argv) > 4 else 700)
