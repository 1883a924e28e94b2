# Layout picture of a placed or routed block

import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

tsv_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# group, fill, frame and legend text, drawn in this order from the bottom up
styles = [
    ("buffers", "#d4d4d4", None, "hold and repair buffers"),
    ("other", "#d4d4d4", None, None),
    ("lane0", "#1f77b4", None, "lane 0"),
    ("lane1", "#17becf", None, "lane 1"),
    ("lane2", "#9467bd", None, "lane 2"),
    ("merge", "#2ca02c", None, "reorder merge"),
    ("strip", "#bcbd22", None, "strip and align"),
    ("sdp", "#ff7f0e", None, "SDP reassembly"),
    ("audio", "#d62728", None, "audio"),
    ("egress", "#e377c2", None, "egress stages"),
    ("regs", "#8c564b", None, "registers"),
    ("bist", "#17307a", None, "BIST"),
    ("wrappers", "#c9a66b", None, "memory wrappers"),
    ("clock", "#000000", None, "clock tree"),
    ("macro", "#f4f1ea", "#404040", None),
    ("macro_pins", "#404040", None, None),
    ("pins", "#505050", None, None),
    ("core", None, "#808080", None),
    ("die", None, "#202020", None),
    ("labels", None, None, None),
]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
for index, (group, fill, frame, text) in enumerate(styles):
    layers[group] = layout.layer(index + 1, 0)

# read the boxes
print(f"layout_png: reading {tsv_file}")
die = None
macros = []
with open(tsv_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        try:
            group, label = fields[0], fields[5]
            box = kdb.DBox(*[float(value) for value in fields[1:5]])
        except (IndexError, ValueError):
            group = None
        if group not in layers or len(fields) != 6:
            sys.exit(f"layout_png: {tsv_file}:{number}: cannot read: {line.rstrip()}")
        top.shapes(layers[group]).insert(box)
        if group == "die":
            die = box
            source = label
        if group == "macro":
            macros.append((box, label))
if die is None or len(macros) != 18:
    sys.exit(f"layout_png: {tsv_file} has no die or {len(macros)} macros, 18 expected")

# label the macros, along the long side of tall ones
labels = layers["labels"]
text_size = 2.8
for box, label in macros:
    angle = 1 if box.height() > 1.5 * box.width() else 0
    text = kdb.DText(label, kdb.DTrans(angle, False, box.center().x, box.center().y))
    text.size = text_size
    text.halign = kdb.HAlign.HAlignCenter
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(labels).insert(text)

# legend in three columns under the die
entries = [(group, text) for group, fill, frame, text in styles if text]
rows = -(-len(entries) // 3)
for index, (group, text) in enumerate(entries):
    x = die.left + 64.0 * (index // rows)
    y = die.bottom - 6.0 - 6.5 * (index % rows)
    top.shapes(layers[group]).insert(kdb.DBox(x, y - 4.0, x + 4.0, y))
    item = kdb.DText(text, kdb.DTrans(x + 6.0, y - 2.0))
    item.size = text_size
    item.valign = kdb.VAlign.VAlignCenter
    top.shapes(labels).insert(item)

view = klay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("bitmap-oversampling", "3")
view.clear_layers()
for index, (group, fill, frame, text) in enumerate(styles):
    node = klay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.dither_pattern = 0 if fill else 1
    node.fill_color = int((fill or "#ffffff")[1:], 16)
    node.frame_color = int((frame or fill or "#000000")[1:], 16)
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# fit the view to the drawing with a small margin
extent = top.dbbox().enlarged(3.0, 3.0)
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
print(f"layout_png: writing {png_file}, {width} x {height} pixels")
view.save_image(png_file, width, height)

# name the generator and the database in text chunks after the PNG header
with open(png_file, "rb") as handle:
    data = handle.read()
chunks = b""
for key, value in (("Software", "scripts/layout_dump.tcl, scripts/layout_png.py"), ("Source", source)):
    body = b"tEXt" + key.encode() + b"\0" + value.encode()
    chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
with open(png_file, "wb") as handle:
    handle.write(data[:33] + chunks + data[33:])
