# Layout picture (klayout -zz)
import pya

boxes_path = boxes  # noqa: F821 (klayout -rd)
png_path = png  # noqa: F821
width_px = 1200

# kind: (layer, fill colour, frame colour, dither pattern)
styles = {
    "core": (1, 0xffffff, 0x808080, 1),
    "macro": (2, 0x9a9a9a, 0x303030, 0),
    "frontend": (3, 0x2e7d32, 0x2e7d32, 0),
    "lane0": (4, 0x1565c0, 0x1565c0, 0),
    "lane1": (5, 0xef6c00, 0xef6c00, 0),
    "lane2": (6, 0x6a1b9a, 0x6a1b9a, 0),
    "lane3": (7, 0x00838f, 0x00838f, 0),
    "events": (8, 0xc62828, 0xc62828, 0),
    "other": (9, 0x000000, 0x000000, 0),
    "tap": (10, 0xbdbdbd, 0xbdbdbd, 0),
    "pin": (11, 0xd50000, 0xd50000, 0),
    "die": (12, 0xffffff, 0x000000, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spd_engine")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(boxes_path) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            raise SystemExit(f"picture: unknown kind {kind}")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("spd_engine")
for kind, (layer, fill, frame, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height_px = int(width_px * bbox.height() / bbox.width())
view.save_image(png_path, width_px, height_px)
print(f"picture: {png_path} {width_px} x {height_px}")
