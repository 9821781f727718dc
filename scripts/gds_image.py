# Picture of a GDS: routing layers M2 to M7, from klayout -zz
# klayout -zz -r scripts/gds_image.py -rd gds_file=GDS -rd png_file=PNG [-rd size=1600]
import pya

size = int(globals().get("size", "1600"))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()

# ASAP7 stream numbers of M2 to M7
colours = {
    (20, 0): 0x4060ff,
    (30, 0): 0x20b040,
    (40, 0): 0xe03030,
    (50, 0): 0xc0a000,
    (60, 0): 0xa040c0,
    (70, 0): 0x00a0a0,
}
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    if key in colours:
        properties.visible = True
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        shown += 1
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()
if shown < 6:
    raise RuntimeError(f"only {shown} of the expected layers are in {gds_file}")

view.zoom_fit()
view.save_image(png_file, size, size)
print(f"wrote {png_file}")
