# klayout -zz -r flow/layout_image.py -rd in_def=DEF -rd lefs=LEF,LEF,... -rd image=PNG
# The routed block from above: cell outlines and the signal wires on M2 to M7. The power grid is left out,
# since its rails and straps would cover everything else.
import pya

LAYERS = [("OUTLINE", 0xc0c0c0), ("M2", 0x3060ff), ("M3", 0x20b020), ("M4", 0xd06000), ("M5", 0xc000c0),
          ("M6", 0x00a0a0), ("M7", 0xa0a000)]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
for kind in ("pins", "lef_pins", "obstructions", "blockages", "labels", "via_geometry"):
    setattr(config, "produce_" + kind, False)
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.read(in_def, options)
view.select_cell(layout.top_cell().cell_index(), index)
view.max_hier()
view.clear_layers()
names = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
missing = [name for name, colour in LAYERS if name not in names]
if missing:
    raise SystemExit(f"layout_image: {' '.join(missing)} not in {in_def}")
for name, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(names[name])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1600, 1600)
print(f"layout_image: {image}")
