# Layout crop around the ECO's cells

import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

start_def, eco_def, png_file = sys.argv[1:4]
margin = 6.0
width = 700


def components(path):
    """Cell name, master and lower-left corner in um, from a DEF's COMPONENTS."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"crop: {path} has no COMPONENTS")
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for name, master, x, y in pattern.findall(section.group(1)):
        cells[name] = (master, int(x) / units, int(y) / units)
    return cells


def pin_box(path, name):
    """First box of a port, in um, from a DEF's PINS."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit(f"crop: port {name} not found in {path}")
    x0, y0, x1, y1, x, y = (int(v) / units for v in match.groups())
    return kdb.DBox(x + x0, y + y0, x + x1, y + y1)


# cell sizes from the kit's LEFs
sizes = {}
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    for macro, w, h in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (float(w), float(h))

print(f"crop: reading {start_def} and {eco_def}")
before = components(start_def)
after = components(eco_def)
added = sorted(name for name in after if name not in before and not after[name][0].startswith(("FILLER", "DECAP")))
removed = sorted(name for name in before if name not in after and not before[name][0].startswith(("FILLER", "DECAP")))
print(f"crop: {len(added)} cells added, {len(removed)} removed")


def box(cell):
    master, x, y = cell
    w, h = sizes[master]
    return kdb.DBox(x, y, x + w, y + h)


window = kdb.DBox()
for name in added:
    window += box(after[name])
for name in removed:
    window += box(before[name])
eco_text = open(eco_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", eco_text).group(1))
die_text = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", eco_text)
die = kdb.DBox(*(int(v) / units for v in die_text.groups()))
window = window.enlarged(margin, margin) & die

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("crop")
styles = [("kept", "#a8a8a8", "#606060"), ("fill", "#f4f4f4", "#e4e4e4"), ("added", "#d62728", "#7f0000"),
          ("flop", "#ff7f0e", "#7f3f00"), ("removed", None, "#1f3fb4"), ("pin", "#2ca02c", "#0f500f"),
          ("frame", None, "#000000")]
layers = {group: layout.layer(index + 1, 0) for index, (group, fill, frame) in enumerate(styles)}
for name, cell in after.items():
    shape = box(cell)
    if not shape.overlaps(window):
        continue
    if name in added:
        group = "flop" if cell[0].startswith("SDF") else "added"
    else:
        group = "fill" if cell[0].startswith(("FILLER", "DECAP", "TAPCELL")) else "kept"
    top.shapes(layers[group]).insert(shape & window)
for name in removed:
    top.shapes(layers["removed"]).insert(box(before[name]))
top.shapes(layers["pin"]).insert(pin_box(eco_def, "hresp"))
top.shapes(layers["frame"]).insert(window)

view = klay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (group, fill, frame) in enumerate(styles):
    node = klay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.dither_pattern = 0 if fill else 1
    node.fill_color = int((fill or "#ffffff")[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.width = 2 if group in ("removed", "frame") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = round(width * window.height() / window.width())
view.zoom_box(window.enlarged(1.0, 1.0))
print(f"crop: window {window}, writing {png_file}, {width} x {height} pixels")
view.save_image(png_file, width, height)

# name the generator and the sources in text chunks after the PNG header
with open(png_file, "rb") as handle:
    data = handle.read()
chunks = b""
for key, value in (("Software", "eco/ahb_error/crop.py"), ("Source", f"{start_def} {eco_def}")):
    body = b"tEXt" + key.encode() + b"\0" + value.encode()
    chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
with open(png_file, "wb") as handle:
    handle.write(data[:33] + chunks + data[33:])
