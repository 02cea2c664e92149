# ============================================================================
# picture_render.py
# Layout picture: cells coloured by unit, macros outlined
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x404040,
    "u_lane_0": 0xd62728,
    "u_lane_1": 0xff7f0e,
    "u_lane_2": 0xbcbd22,
    "u_state_unit": 0x1f77b4,
    "u_round_sequencer": 0x17becf,
    "u_leaf_ingress": 0x2ca02c,
    "u_digest_egress": 0x9467bd,
    "u_control_regs": 0x8c564b,
    "u_bist_controller": 0xe377c2,
    "other": 0xa0a0a0,
}

boxes_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("poseidon_engine")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
outline = layout.layer(100, 0)

with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        box = db.Box(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(outline).insert(box)
        else:
            top.shapes(layers.get(kind, layers["other"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for kind, colour in COLOURS.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(COLOURS).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind != "macro" else 5
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerProperties()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.fill_color = 0xffffff
properties.dither_pattern = 1
properties.transparent = True
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, int(width * 0.8))
