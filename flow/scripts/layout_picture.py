# Layout picture
#
# Run with KLayout from the project's root:
#   klayout -zz -rd gds=build/flow/6_final.gds -rd out=build/flow/reports/layout.png -r flow/scripts/layout_picture.py

import os
import pya

gds = globals().get("gds", "build/flow/6_final.gds")
out = globals().get("out", "build/flow/reports/layout.png")
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide the upper power mesh, so that the macros and the cells stay visible
for layer in view.each_layer():
    if layer.source_layer >= 70:
        layer.visible = False
view.zoom_fit()
view.save_image(out, 1200, 800)
print("wrote " + out)
