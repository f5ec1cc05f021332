import csv
import os
import pya

# units in the order they are drawn, each with its fill colour
colours = {
    "macro": 0x9e9e9e,
    "u_prefetch": 0x1f77b4,
    "u_ctrl": 0xd62728,
    "u_cond_tree": 0x2ca02c,
    "u_pin_match": 0x98df8a,
    "u_loader": 0xff7f0e,
    "u_vout": 0x9467bd,
    "u_vmem": 0x8c564b,
    "u_regs": 0xe377c2,
    "u_events": 0xbcbd22,
    "u_adc_front": 0x17becf,
    "u_flag_cdc": 0x7f7f7f,
    "u_adc_regs": 0xaec7e8,
    "u_apb_bridge": 0xffbb78,
    "top": 0xd9d9d9,
    "clock": 0x000000,
    "pin": 0xff00ff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cbu")
layers = {}
die = None
with open(os.environ["PICTURE_CSV"]) as stream:
    for row in csv.reader(stream):
        unit = row[0]
        box = pya.Box(*(int(value) for value in row[1:5]))
        if unit == "die":
            die = box
            continue
        if unit not in colours:
            unit = "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for unit, number in [(name, layout.get_info(layers[name]).layer) for name in layers] + [("die", 100)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    colour = colours.get(unit, 0xc0c0c0)
    node.fill_color = colour
    node.frame_color = colour if unit != "die" else 0x000000
    node.dither_pattern = 0 if unit not in ("macro", "die") else (5 if unit == "macro" else 1)
    node.width = 1
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "500")),
                int(os.environ.get("PICTURE_HEIGHT", "800")))
