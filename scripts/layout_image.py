# ==============================================================================
#  layout_image.py  layout picture of a DEF or GDS
# ==============================================================================
# klayout -zz -rd input=FILE -rd output=PNG [-rd tech=LYT] [-rd layers=LYP]
#         [-rd hide=LAYER,...] [-rd width=PIXELS] -r scripts/layout_image.py
# A DEF needs the technology file that names its LEFs. hide lists GDS layer
# numbers to leave out, such as the top power straps.
import pya

width = int(globals().get("width", "1000"))
options = pya.LoadLayoutOptions()
if globals().get("tech", ""):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

layout = pya.Layout()
layout.read(input, options)
top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
if globals().get("layers", ""):
    view.load_layer_props(layers)
else:
    view.add_missing_layers()
hidden = [int(number) for number in globals().get("hide", "").split(",") if number]
layer = view.begin_layers()
while not layer.at_end():
    index = layer.current().layer_index()
    if index >= 0 and layout.get_info(index).layer in hidden:
        layer.current().visible = False
    layer.next()
view.max_hier()
view.zoom_box(box)
view.save_image(output, width, height)
print("layout_image: %s, %d x %d px" % (output, width, height))
