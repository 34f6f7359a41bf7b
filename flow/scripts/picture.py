# Layout picture
import os
import re
import struct
import sys
import zlib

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

# Read die, components, blockages and power straps, skipping the signal wiring
congestion = os.environ.get("CONGESTION")
design = "?"
units = 1000
die = None
cells = 0
fill_cells = 0
macros = []
blockages = []
straps = {}
strap_nets = set()
skipped = (b"PROPERTYDEFINITIONS", b"NONDEFAULTRULES", b"VIAS", b"PINS", b"FILLS", b"NETS")
if congestion:
    skipped += (b"SPECIALNETS",)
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
            die_left, die_bottom = min(xs), min(ys)
            die = db.Box(die_left, die_bottom, max(xs), max(ys))

            # Bin the cell area into square tiles
            tile = max(die.width(), die.height()) / 90
            columns = int(die.width() // tile) + 1
            rows = int(die.height() // tile) + 1
            area = [[0.0] * columns for _ in range(rows)]
            fill_area = [[0.0] * columns for _ in range(rows)]
        elif keyword == b"COMPONENTS":
            if die is None:
                sys.exit("picture: no DIEAREA ahead of the COMPONENTS in the DEF")
            kinds = {}
            for name, (width, height, kind) in masters.items():
                kind = kind or ""
                if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
                    kind = "fill"
                else:
                    kind = "logic" if kind.startswith("CORE") else "macro"
                kinds[name.encode()] = (round(width * units), round(height * units), kind)
            statement = []
            for line in text:
                if line.startswith(b"END COMPONENTS"):
                    break
                statement += line.split()
                if not statement or statement[-1] != b";":
                    continue
                words, statement = statement, []
                master = kinds.get(words[2])
                if master is None:
                    sys.exit(f"picture: no LEF macro for {words[2].decode()}")
                for status in (b"PLACED", b"FIXED", b"COVER"):
                    if status in words:
                        at = words.index(status)
                        break
                else:
                    continue
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                width, height, kind = master
                if orientation in (b"W", b"E", b"FW", b"FE"):
                    width, height = height, width
                if kind != "macro":
                    row = min(max(int((y + height / 2 - die_bottom) // tile), 0), rows - 1)
                    column = min(max(int((x + width / 2 - die_left) // tile), 0), columns - 1)
                    if kind == "fill":
                        fill_area[row][column] += width * height
                        fill_cells += 1
                    else:
                        area[row][column] += width * height
                        cells += 1
                else:
                    box = db.Box(x, y, x + width, y + height)
                    orientation = orientation.decode()
                    macros.append((words[1].decode(), words[2].decode(), orientations[orientation], box))
        elif keyword == b"SPECIALNETS":
            # Keep the stripes and rings, and leave out the followpin rails, vias and patches
            for line in text:
                if line.startswith(b"END SPECIALNETS"):
                    break
                words = line.split()
                if words[:1] == [b"-"]:
                    net = words[1].decode()
                    continue
                if words[:1] == [b"NEW"]:
                    words = words[1:]
                elif words[:2] in ([b"+", b"ROUTED"], [b"+", b"FIXED"], [b"+", b"COVER"]):
                    words = words[2:]
                else:
                    continue
                if len(words) < 2 or not words[1].isdigit() or words[1] == b"0":
                    continue
                if b"FOLLOWPIN" in words or b"DRCFILL" in words:
                    continue
                layer, half = words[0].decode(), int(words[1]) // 2
                points = []
                for at, word in enumerate(words):
                    if word == b"(":
                        x, y = words[at + 1], words[at + 2]
                        points.append((int(x) if x != b"*" else points[-1][0], int(y) if y != b"*" else points[-1][1]))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    straps.setdefault(layer, []).append(box)
                    strap_nets.add(net)
        elif keyword == b"BLOCKAGES":
            for line in text:
                if line.startswith(b"END BLOCKAGES"):
                    break
                if b"RECT" in line:
                    points = [int(word) for word in line.split() if word.lstrip(b"-").isdigit()]
                    blockages.append(db.Box(*points[-4:]))
if die is None:
    sys.exit("picture: no DIEAREA in the DEF")
print(f"picture: {design}, {cells} cells, {fill_cells} fill cells, {len(macros)} macros, {len(blockages)} blockages")
strap_layers = sorted(straps, key=lambda name: int(re.sub(r"\D", "", name) or 0))
if straps:
    print("picture: straps " + ", ".join(f"{name} {len(straps[name])}" for name in strap_layers))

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


# Shade each tile by its logic area, or tint it when fill covers it
levels = [(0.05, "density1"), (0.25, "density2"), (0.50, "density3"), (0.75, "density4")]
fill_level = 0.25
fill_tiles = 0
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
            else:
                if fill_area[row][column] / tile_box.area() >= fill_level:
                    shapes("fill").insert(tile_box)
                    fill_tiles += 1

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

# Draw each strap as a line one pixel wide at most, because wide straps at a fine pitch
# would otherwise tint the whole die
for name in strap_layers:
    for box in straps[name]:
        if box.width() > pitch and box.height() > pitch:
            shapes("straps").insert(box)
        elif box.width() < box.height():
            shapes("straps").insert(db.Box(box.center().x, box.bottom, box.center().x, box.top))
        else:
            shapes("straps").insert(db.Box(box.left, box.center().y, box.right, box.center().y))

# Write the title and the legend
stage = os.path.splitext(os.path.basename(os.environ["DEF"]))[0]
title = f"{design} {stage}: die {die.width() / units:.1f} x {die.height() / units:.1f} um, {cells:,} cells"
top_line = frame.top - 12 * pitch
label(title, frame.left + border * pitch, top_line, db.Text.HAlignLeft)
if congestion:
    subtitle = f"routing usage per {gcell / units:.2f} um gcell, global route estimate"
    key = [("busy", "usage >= 70%"), ("full", ">= 90%"), ("over", "> 100%")]
else:
    subtitle = f"logic area per {tile / units:.1f} um tile, signal wires not drawn"
    key = [(name, f">= {limit:.0%}") for limit, name in levels] + [("fill", "fill")][:1 if fill_tiles else 0]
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
key = [("macros", "macro")] + [("blockages", "keep-out")][:1 if blockages else 0]
if straps and not congestion:
    key.append(("straps", f"{'/'.join(sorted(strap_nets))} straps {strap_layers[0]}-{strap_layers[-1]}"))
for name, text in key:
    if name == "straps":
        for step in (-4, 0, 4):
            line_x, line_y = round(x + (5 + step) * pitch), round(y + step * pitch)
            shapes(name).insert(db.Box(line_x, round(y - 5 * pitch), line_x, round(y + 5 * pitch)))
            shapes(name).insert(db.Box(round(x), line_y, round(x + 10 * pitch), line_y))
    else:
        shapes(name).insert(db.Box(round(x), round(y - 5 * pitch), round(x + 10 * pitch), round(y + 5 * pitch)))
    label(text, x + 13 * pitch, y, db.Text.HAlignLeft)
    x += 13 * pitch + (len(text) + 2) * character
if congestion or not straps:
    label("power grid and wires not drawn" if congestion else "power grid not drawn", x, y, db.Text.HAlignLeft)

# Draw the tiles warm, fill grey-green, macros blue, blockages hatched and text over white plates
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.max_hier()
# Draw text in the view's text colour and keep the text layer white, because the
# view marks each text origin with a dot in the layer colour
styles = {"fill": ("#dcebd2", "#dcebd2", 0, 0),
          "density1": ("#fbe7c6", "#fbe7c6", 0, 0), "density2": ("#f6c27a", "#f6c27a", 0, 0),
          "density3": ("#e88a3c", "#e88a3c", 0, 0), "density4": ("#b8501c", "#b8501c", 0, 0),
          "busy": ("#f0e040", "#f0e040", 0, 0), "full": ("#f09020", "#f09020", 0, 0),
          "over": ("#d00000", "#d00000", 0, 0), "straps": ("#6a3d9a", "#6a3d9a", 0, 0),
          "macros": ("#dbe5f3", "#24529a", 0, 2), "blockages": ("#606060", "#303030", 5, 1),
          "die": ("#000000", "#000000", 1, 1), "plates": ("#ffffff", "#ffffff", 0, 0),
          "text": ("#ffffff", "#ffffff", 1, 1)}
strap_alpha = 0.16


def render(names, background, text_color):
    view.set_config("background-color", background)
    view.set_config("text-color", text_color)
    view.clear_layers()
    for name in names:
        if name not in layers:
            continue
        fill, outline, dither, width = names[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layers[name]).layer}/0"
        node.fill_color = 0xff000000 | int(fill[1:], 16)
        node.frame_color = 0xff000000 | int(outline[1:], 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    return view.get_pixels_with_options(picture_width, picture_height, 0, 1, 0, frame * picture.dbu)


image = render({name: style for name, style in styles.items() if name != "straps"}, "#ffffff", "#000000")
data = bytearray(image.to_bytes())
pixels = memoryview(data)[8:].cast("I")

# Blend the straps in where no outline, hatch or label lies over them, which a second
# picture marks with the straps white and everything drawn after them black
if "straps" in layers:
    mask = {}
    for name in list(styles)[list(styles).index("straps"):]:
        fill, outline, dither, width = styles[name]
        if name == "straps":
            mask[name] = ("#ffffff", "#ffffff", dither, width)
        else:
            mask[name] = ("#000000", "#000000", 1 if name == "macros" else dither, width)
    covered = memoryview(render(mask, "#000000", "#000000").to_bytes()[8:]).cast("I")
    strap = [int(styles["straps"][0][at:at + 2], 16) for at in (1, 3, 5)]
    blended = {}
    for at, mark in enumerate(covered):
        if mark & 0xffffff != 0xffffff:
            continue
        base = pixels[at]
        if base not in blended:
            mixed = [round(((base >> shift) & 0xff) * (1 - strap_alpha) + channel * strap_alpha)
                     for shift, channel in zip((16, 8, 0), strap)]
            blended[base] = 0xff000000 | (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]
        pixels[at] = blended[base]


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


# Write the few flat colours as an indexed PNG to keep the file small
palette = list(dict.fromkeys(pixels))
if len(palette) > 256:
    pixels.release()
    lay.PixelBuffer.from_bytes(bytes(data)).write_png(os.environ["PICTURE"])
else:
    index = {color: at for at, color in enumerate(palette)}
    scanlines = b"".join(b"\0" + bytes(index[color] for color in pixels[row * picture_width:(row + 1) * picture_width])
                         for row in range(picture_height))
    with open(os.environ["PICTURE"], "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", picture_width, picture_height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(struct.pack(">I", color)[1:] for color in palette)))
        png.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
        png.write(chunk(b"IEND", b""))
print(f"picture: {os.environ['PICTURE']}, {len(palette)} colours")
