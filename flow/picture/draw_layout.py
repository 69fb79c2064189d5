import sys

import pya

dump = globals()["dump"]
png = globals()["png"]
width = int(globals().get("width", "700"))
height = int(globals().get("height", "700"))

PALETTE = [0x1F77B4, 0x2CA02C, 0xFF7F0E, 0x9467BD, 0xD62728, 0x17BECF, 0xBCBD22, 0x8C564B, 0x7F7F7F, 0x393B79]
FIXED = {"die": 0x000000, "core": 0x808080, "logic": 0xC8C8C8, "clock": 0xE377C2, "hold": 0xF7B6D2,
         "tap": 0xEEEEEE, "macro": 0x404040, "pin": 0x000000, "spare": 0x000000}

# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Spare cells are drawn with a margin of 0.4 % of the die's width, so that a group shows on a large top.
instances = 0
margin = 0
with open(dump) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("die", "core"):
            x1, y1, x2, y2 = map(int, fields[1:5])
            outline = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
            top.shapes(layer(kind)).insert(pya.Path(outline, 200))
            if kind == "die":
                margin = (x2 - x1) // 250
        elif kind == "inst":
            x1, y1, x2, y2 = map(int, fields[2:6])
            grow = margin if fields[1] == "spare" else 0
            top.shapes(layer(fields[1])).insert(pya.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
            instances += 1
        elif kind == "pin":
            x1, y1, x2, y2 = map(int, fields[1:5])
            top.shapes(layer("pin")).insert(pya.Box(x1 - 100, y1 - 100, x2 + 100, y2 + 100))
        else:
            sys.exit(f"unparsed line in {dump}: {line.strip()}")

if instances == 0:
    sys.exit(f"{dump} holds no instances")

# VIEW
gds = png[:-4] + ".gds"
layout.write(gds)
view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
units = sorted(name for name in layers if name not in FIXED)
colors = dict(FIXED)
colors.update({name: PALETTE[index % len(PALETTE)] for index, name in enumerate(units)})
for name, index in sorted(layers.items(), key=lambda item: item[1]):
    props = pya.LayerPropertiesNode()
    props.source = f"{index + 1}/0@1"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"{png}: " + ", ".join(f"{name} #{colors[name]:06x}" for name in units))
