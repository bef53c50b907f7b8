# Layout picture from the rectangles that report.tcl lists, run as
# klayout -zz -r flow/picture.py -rd rects=F.rects -rd png=F.png

import klayout.db as db
import klayout.lay as lay

colours = {
    "die": 0x000000,
    "cell": 0xa8a8a8,
    "tap": 0x707070,
    "macro": 0x3060c0,
    "blockage": 0xe04040,
    "pin": 0x20a040,
}

layout = db.Layout()
top = layout.create_cell("ulm")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colours)}
with open(rects) as listing:
    for line in listing:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / float(values[0])
        else:
            top.shapes(layers[kind]).insert(db.Box(*map(int, values)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    kind = layer.source_name
    layer.fill_color = colours[kind]
    layer.frame_color = colours[kind]
    layer.dither_pattern = {"die": 1, "blockage": 5}.get(kind, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 2000, 1000)
