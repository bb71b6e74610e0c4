# usage: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r scripts/gds_image.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
