# Layout picture
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Read cell sizes and classes from the LEF views
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["SRAM_LEFS"].split()
partition_lefs = os.environ.get("EXTRA_LEFS", "").split()
masters = {}
partitions = set()
for lef in lefs + partition_lefs:
    with open(lef) as text:
        name = None
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, None]
                if lef in partition_lefs:
                    partitions.add(name)
            elif name and words[0] == "CLASS" and masters[name][2] is None:
                masters[name][2] = " ".join(words[1:-1] if words[-1] == ";" else words[1:])
            elif name and words[0] == "SIZE":
                masters[name][0:2] = float(words[1]), float(words[3])
            elif name and words[:2] == ["END", name]:
                masters[name][2] = masters[name][2] or "CORE"
                name = None
print(f"picture: {len(masters)} LEF macros")

# Read die, components and blockages, skipping the wiring sections
design = "?"
units = 1000
die = None
cells = []
macros = []
blockages = []
skipped = (b"PROPERTYDEFINITIONS", b"NONDEFAULTRULES", b"VIAS", b"PINS", b"FILLS", b"SPECIALNETS", b"NETS")
orientations = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
with open(os.environ["DEF"], "rb") as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in skipped:
            for line in text:
                if line.lstrip().startswith(b"END " + keyword):
                    break
        elif keyword == b"DESIGN":
            design = words[1].decode()
        elif keyword == b"UNITS":
            units = int(words[3])
        elif keyword == b"DIEAREA":
            points = [int(word) for word in words if word.lstrip(b"-").isdigit()]
            xs, ys = points[0::2], points[1::2]
            die = db.Box(min(xs), min(ys), max(xs), max(ys))
        elif keyword == b"COMPONENTS":
            statement = []
            for line in text:
                if line.startswith(b"END COMPONENTS"):
                    break
                statement += line.split()
                if not statement or statement[-1] != b";":
                    continue
                words, statement = statement, []
                master = masters.get(words[2].decode())
                if master is None:
                    sys.exit(f"picture: no LEF macro for {words[2].decode()}")
                if master[2] in ("CORE SPACER", "CORE WELLTAP") or master[2].startswith("ENDCAP"):
                    continue
                for status in (b"PLACED", b"FIXED", b"COVER"):
                    if status in words:
                        at = words.index(status)
                        break
                else:
                    continue
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5].decode()
                width, height = round(master[0] * units), round(master[1] * units)
                if orientation in ("W", "E", "FW", "FE"):
                    width, height = height, width
                box = db.Box(x, y, x + width, y + height)
                if master[2].startswith("CORE"):
                    cells.append(box)
                else:
                    macros.append((words[1].decode(), words[2].decode(), orientations[orientation], box))
        elif keyword == b"BLOCKAGES":
            for line in text:
                if line.startswith(b"END BLOCKAGES"):
                    break
                if b"RECT" in line:
                    points = [int(word) for word in line.split() if word.lstrip(b"-").isdigit()]
                    blockages.append(db.Box(*points[-4:]))
if die is None:
    sys.exit("picture: no DIEAREA in the DEF")
print(f"picture: {design}, {len(cells)} cells, {len(macros)} macros, {len(blockages)} blockages")

# Fix the scale so that the bitmap font keeps its size in pixels
picture_width = int(os.environ["PICTURE_WIDTH"])
picture_height = int(os.environ["PICTURE_HEIGHT"])
border, head, foot = 6, 40, 44
pitch = max(die.width() / (picture_width - 2 * border),
            die.height() / (picture_height - 2 * border - head - foot))
left = die.left - (picture_width * pitch - die.width()) / 2
bottom = die.bottom - foot * pitch - (picture_height * pitch - die.height() - (head + foot) * pitch) / 2
frame = db.DBox(left, bottom, left + picture_width * pitch, bottom + picture_height * pitch)
character = 8 * pitch
line_height = 17 * pitch

picture = db.Layout()
picture.dbu = 1.0 / units
sheet = picture.create_cell("picture")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0)
    return sheet.shapes(layers[name])


def label(text, x, y, align=db.Text.HAlignCenter):
    # Put a white plate under the text so that it reads over the heat map
    width = len(text) * character + 2 * pitch
    x0 = x - width / 2 if align == db.Text.HAlignCenter else x - pitch
    shapes("plates").insert(db.Box(round(x0), round(y - 8 * pitch), round(x0 + width), round(y + 8 * pitch)))
    marker = db.Text(text, db.Trans(db.Vector(round(x), round(y))))
    marker.halign = align
    marker.valign = db.Text.VAlignCenter
    shapes("text").insert(marker)


# Bin the placed cell area into square tiles
tile = max(die.width(), die.height()) / 90
columns = int(die.width() // tile) + 1
rows = int(die.height() // tile) + 1
area = [[0.0] * columns for _ in range(rows)]
for box in cells:
    center = box.center()
    row = min(max(int((center.y - die.bottom) // tile), 0), rows - 1)
    column = min(max(int((center.x - die.left) // tile), 0), columns - 1)
    area[row][column] += box.area()
levels = [(0.05, "density1"), (0.25, "density2"), (0.50, "density3"), (0.75, "density4")]
congestion = os.environ.get("CONGESTION")
if not congestion:
    for row in range(rows):
        for column in range(columns):
            tile_box = db.Box(round(die.left + column * tile), round(die.bottom + row * tile),
                              round(die.left + (column + 1) * tile), round(die.bottom + (row + 1) * tile))
            tile_box &= die
            if tile_box.empty() or tile_box.area() == 0:
                continue
            share = area[row][column] / tile_box.area()
            for limit, name in reversed(levels):
                if share >= limit:
                    shapes(name).insert(tile_box)
                    break

# Mark the busy, full and overflowing gcells of a global route instead
if congestion:
    regions = {name: db.Region() for name in ("busy", "full", "over")}
    gcell = 0
    with open(congestion) as report:
        next(report)
        for row in report:
            x1, y1, x2, y2, usage = row.split(",")
            gcell = gcell or int(x2) - int(x1)
            usage = float(usage)
            level = "over" if usage > 1.0 else "full" if usage >= 0.9 else "busy" if usage >= 0.7 else None
            if level:
                regions[level].insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
    for name, region in regions.items():
        shapes(name).insert(region.merged())
        print(f"picture: {name} area {region.area() / units ** 2:.0f} um2")

# Outline the macros, the partitions by instance and orientation, the SRAMs by their use
for instance, master, orientation, box in sorted(macros):
    shapes("macros").insert(box)
    if master in partitions:
        text = f"{instance} {orientation}"
    else:
        text = re.sub(r"^u_", "", re.split(r"[./]", instance)[0])
        text = re.sub(r"_?ram(\d*)$", r" \1", text).replace("_", " ").strip()
    center = box.center()
    if len(text) * character < 1.2 * box.width():
        label(text, center.x, center.y)
    else:
        label(text, box.right + 2 * pitch, center.y, align=db.Text.HAlignLeft)

# Hatch the blockages
keepout = db.Region()
for box in blockages:
    keepout.insert(box)
for polygon in keepout.merged().each():
    shapes("blockages").insert(polygon)
    box = polygon.bbox()
    label("keep-out", box.right + 2 * pitch, box.center().y, align=db.Text.HAlignLeft)
shapes("die").insert(die)

# Write the title and the legend
stage = os.path.splitext(os.path.basename(os.environ["DEF"]))[0]
title = f"{design} {stage}: die {die.width() / units:.1f} x {die.height() / units:.1f} um, {len(cells):,} cells"
top_line = frame.top - 12 * pitch
label(title, frame.left + border * pitch, top_line, db.Text.HAlignLeft)
if congestion:
    subtitle = f"routing usage per {gcell / units:.2f} um gcell, global route estimate"
    key = [("busy", "usage >= 70%"), ("full", ">= 90%"), ("over", "> 100%")]
else:
    subtitle = f"cell area per {tile / units:.1f} um tile, fill and taps left out"
    key = [(name, f">= {limit:.0%}") for limit, name in levels]
label(subtitle, frame.left + border * pitch, top_line - line_height, db.Text.HAlignLeft)
x = frame.left + border * pitch
y = frame.bottom + (foot - 12) * pitch
heading = "gcells:" if congestion else "cell area:"
label(heading, x, y, db.Text.HAlignLeft)
x += (len(heading) + 1) * character
for name, text in key:
    shapes(name).insert(db.Box(round(x), round(y - 5 * pitch), round(x + 10 * pitch), round(y + 5 * pitch)))
    label(text, x + 13 * pitch, y, db.Text.HAlignLeft)
    x += 13 * pitch + (len(text) + 2) * character
x = frame.left + border * pitch
y -= line_height
for name, text in [("macros", "macro"), ("blockages", "keep-out")][:2 if blockages else 1]:
    shapes(name).insert(db.Box(round(x), round(y - 5 * pitch), round(x + 10 * pitch), round(y + 5 * pitch)))
    label(text, x + 13 * pitch, y, db.Text.HAlignLeft)
    x += 13 * pitch + (len(text) + 2) * character
label("power grid and wires not drawn", x, y, db.Text.HAlignLeft)

# Draw the tiles warm, macros blue, blockages hatched and text over white plates
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
# Draw text in the view's text colour and keep the text layer white, because the
# view marks each text origin with a dot in the layer colour
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {"density1": ("#fbe7c6", "#fbe7c6", 0, 0), "density2": ("#f6c27a", "#f6c27a", 0, 0),
          "density3": ("#e88a3c", "#e88a3c", 0, 0), "density4": ("#b8501c", "#b8501c", 0, 0),
          "busy": ("#f0e040", "#f0e040", 0, 0), "full": ("#f09020", "#f09020", 0, 0),
          "over": ("#d00000", "#d00000", 0, 0),
          "macros": ("#dbe5f3", "#24529a", 0, 2), "blockages": ("#606060", "#303030", 5, 1),
          "die": ("#000000", "#000000", 1, 1), "plates": ("#ffffff", "#ffffff", 0, 0),
          "text": ("#ffffff", "#ffffff", 1, 1)}
for name in styles:
    if name not in layers:
        continue
    fill, outline, dither, width = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = 0xff000000 | int(fill[1:], 16)
    node.frame_color = 0xff000000 | int(outline[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(os.environ["PICTURE"], picture_width, picture_height, 0, 1, 0, frame * picture.dbu, False)
print(f"picture: {os.environ['PICTURE']}")
