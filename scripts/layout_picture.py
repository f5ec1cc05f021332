import os
import pya

# cell outlines and pins of a placed DEF, with the power grid hidden
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
shown = ("OUTLINE", "met2", "met3")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = any(name in node.source for name in shown) and "met4" not in node.source
    layer.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "500")),
                int(os.environ.get("PICTURE_HEIGHT", "800")))
