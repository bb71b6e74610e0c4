# usage: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd box=LEFT,BOTTOM,RIGHT,TOP]
#   [-rd layers=LAYER/DATATYPE,...] [-rd marks=LEFT,BOTTOM,RIGHT,TOP;...] -r scripts/gds_image.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

shown = globals().get("layers")
if shown:
    wanted = {tuple(int(number) for number in item.split("/")) for item in shown.split(",")}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in wanted
        view.set_layer_properties(layer, properties)
        layer.next()

for mark in (globals().get("marks") or "").split(";"):
    if mark:
        left, bottom, right, top = (float(value) for value in mark.split(","))
        annotation = pya.Annotation()
        annotation.p1 = pya.DPoint(left, bottom)
        annotation.p2 = pya.DPoint(right, top)
        annotation.style = pya.Annotation.StyleLine
        annotation.outline = pya.Annotation.OutlineBox
        annotation.fmt = ""
        annotation.fmt_x = ""
        annotation.fmt_y = ""
        view.insert_annotation(annotation)

window = globals().get("box")
if window:
    left, bottom, right, top = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(left, bottom, right, top))
else:
    view.zoom_fit()
view.save_image(png, 900, 600)
