# Layout crops around the clock gates of one reorder and one jitter macro

import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

start_def, eco_def, png_stem = sys.argv[1:4]
macros = sys.argv[4:] or ["u_reorder_mem_l1_hi", "u_jitter_mem_s1_a"]
margin = 8.0
width = 500


def read_def(path):
    """Cells (master, lower-left corner in um) and die box of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"crop: {path} has no COMPONENTS")
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for name, master, x, y in pattern.findall(section.group(1)):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return cells, kdb.DBox(*(int(v) / units for v in die.groups()))


# cell and macro sizes from the kit's LEFs
sizes = {}
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    for macro, w, h in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (float(w), float(h))


def box(cell):
    master, x, y = cell
    w, h = sizes[master]
    return kdb.DBox(x, y, x + w, y + h)


print(f"crop: reading {start_def} and {eco_def}")
before, _ = read_def(start_def)
after, die = read_def(eco_def)
styles = [("kept", "#a8a8a8", "#606060"), ("fill", "#f4f4f4", "#e4e4e4"), ("macro", "#c8d8f0", "#1f3fb4"),
          ("added", "#d62728", "#7f0000"), ("removed", None, "#1f3fb4"), ("frame", None, "#000000")]

for wrapper in macros:
    # the wrapper's new gates and its removed clock buffer
    tag = re.sub(r"[^A-Za-z0-9]+", "_", f"{wrapper}.u_macro")
    added = [name for name in after if name not in before and name.startswith(f"{wrapper}.")]
    removed = [name for name in before if name not in after and name == f"clkbuf_macro_{tag}"]
    if not added or not removed:
        sys.exit(f"crop: no gate or no removed buffer at {wrapper}")
    print(f"crop: {wrapper}: {len(added)} gates added, {removed[0]} removed")
    window = kdb.DBox()
    for name in added:
        window += box(after[name])
    for name in removed:
        window += box(before[name])
    window = window.enlarged(margin, margin) & die

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("crop")
    layers = {group: layout.layer(index + 1, 0) for index, (group, fill, frame) in enumerate(styles)}
    for name, cell in after.items():
        shape = box(cell)
        if not shape.overlaps(window):
            continue
        if name in added:
            group = "added"
        elif cell[0].startswith("fake"):
            group = "macro"
        else:
            group = "fill" if cell[0].startswith(("FILLER", "DECAP", "TAPCELL")) else "kept"
        top.shapes(layers[group]).insert(shape & window)
    for name in removed:
        top.shapes(layers["removed"]).insert(box(before[name]))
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
    png_file = f"{png_stem}_{wrapper.replace('u_', '', 1)}.png"
    print(f"crop: window {window}, writing {png_file}, {width} x {height} pixels")
    view.save_image(png_file, width, height)

    # name the generator and the sources in text chunks after the PNG header
    with open(png_file, "rb") as handle:
        data = handle.read()
    chunks = b""
    for key, value in (("Software", "eco/sram_clock_gate/crop.py"), ("Source", f"{start_def} {eco_def}")):
        body = b"tEXt" + key.encode() + b"\0" + value.encode()
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(png_file, "wb") as handle:
        handle.write(data[:33] + chunks + data[33:])
