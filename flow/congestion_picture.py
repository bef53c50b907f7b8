# Congestion map from a global route's congestion report, run as
# klayout -zz -r flow/congestion_picture.py -rd report=R.rpt -rd rects=R.rects -rd png=R.png
# Overflow is summed in squares of 6 um and drawn in five shades, darkest
# above 400. Macros are outlined in blue.

import re
import sys

import klayout.db as db
import klayout.lay as lay

square = 6.0
levels = [1, 25, 100, 200, 400]
shades = [0xfff0b0, 0xffd060, 0xff9030, 0xe04020, 0x900000]

layout = db.Layout()
top = layout.create_cell("congestion")
boxes = {"die": [], "macro": []}
with open(rects) as listing:
    for line in listing:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / float(values[0])
        else:
            boxes[kind].append(db.Box(*map(int, values)))
if not boxes["die"]:
    sys.exit("congestion picture: no die in " + rects)

pattern = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ "
    r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
bins = {}
with open(report) as text:
    found = 0
    for match in pattern.finditer(text.read()):
        found += 1
        overflow = int(match.group(2))
        x = (float(match.group(3)) + float(match.group(5))) / 2
        y = (float(match.group(4)) + float(match.group(6))) / 2
        key = (int(x // square), int(y // square))
        bins[key] = bins.get(key, 0) + overflow
if found == 0 and "violation" in open(report).read():
    sys.exit("congestion picture: no entry of " + report + " could be read")

die_layer = layout.layer(0, 0, "die")
macro_layer = layout.layer(1, 0, "macro")
shade_layers = [layout.layer(10 + index, 0, "overflow %d" % level) for index, level in enumerate(levels)]
for box in boxes["die"]:
    top.shapes(die_layer).insert(box)
for box in boxes["macro"]:
    top.shapes(macro_layer).insert(box)
step = int(round(square / layout.dbu))
for (i, j), overflow in bins.items():
    index = max(k for k, level in enumerate(levels) if overflow >= level) if overflow >= levels[0] else None
    if index is not None:
        top.shapes(shade_layers[index]).insert(db.Box(i * step, j * step, (i + 1) * step, (j + 1) * step))

view = lay.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    name = layer.source_name
    if name == "die":
        layer.fill_color = 0xffffff
        layer.frame_color = 0x000000
        layer.dither_pattern = 1
    elif name == "macro":
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x3060c0
        layer.dither_pattern = 1
    else:
        colour = shades[[("overflow %d" % level) for level in levels].index(name)]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 2000, 1000)
print("congestion picture: %d report entries, %d overflow in %d squares, written to %s"
      % (found, sum(bins.values()), len(bins), png))
