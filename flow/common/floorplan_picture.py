# Floorplan picture from a DEF

import argparse
import glob
import os
import re
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import lef_sizes  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Density shades, empty to full, and the other fills
SHADES = [0xFFFFFF, 0xDCE6F2, 0xB4C8E4, 0x8AA9D4, 0x5F87C0, 0x3A63A6, 0x1F3F7A]
MACRO_FILL = 0xE8E0C8
MACRO_FRAME = 0x5A4A20
PARTITION_FRAME = 0x202020
KEEPOUT_FILL = 0xD0413A
CHANNEL_FILL = 0xF0A030
TEXT = 0x101010
OUTLINE = 0x000000

LAYER_TEXT = 50
LAYER_OUTLINE = 51
LAYER_MACRO = 52
LAYER_MACRO_FRAME = 53
LAYER_PARTITION = 54
LAYER_KEEPOUT = 55
LAYER_CHANNEL = 56
LAYER_LABEL = 57

# Bitmap font cell and key line, in pixels
CHAR_PIXELS = 8
TEXT_PIXELS = 10
KEY_LINE = 15


def read_def(path):
    units = 1000.0
    die = None
    components = []
    placement = []
    routing = set()
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # Stop before the wiring, which is most of a routed DEF
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                pending += line
                if line.rstrip().endswith(";"):
                    match = COMPONENT.search(pending.replace("\n", " "))
                    if match:
                        components.append((match.group(1).replace("\\", ""), match.group(2),
                                           int(match.group(3)) / units, int(match.group(4)) / units,
                                           match.group(5)))
                    pending = ""
            elif section == "BLOCKAGES":
                match = RECT.search(line)
                if match:
                    box = tuple(int(value) / units for value in match.groups())
                    if words[1] == "PLACEMENT":
                        placement.append(box)
                    elif words[1] == "LAYER":
                        routing.add(box)
    if die is None:
        sys.exit(f"floorplan_picture: FAIL {path} has no DIEAREA")
    return die, components, placement, routing


def label_of(name):
    parts = name.split(".")
    if len(parts) > 1 and parts[-1] == "u_ram":
        parts = parts[:-1]
    return parts[-1]


def add_box(cell, layer, box, dbu):
    cell.shapes(layer).insert(db.Box(*(int(round(value / dbu)) for value in box)))


def add_frame(cell, layer, box, width, dbu):
    left, bottom, right, top = box
    for edge in ((left, bottom, right, bottom + width), (left, top - width, right, top),
                 (left, bottom, left + width, top), (right - width, bottom, right, top)):
        add_box(cell, layer, edge, dbu)


def add_text(cell, layer, text, x, y, dbu, centred=True):
    shape = db.Text(text, db.Trans(db.Vector(int(round(x / dbu)), int(round(y / dbu)))))
    shape.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(shape)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--height", type=int, default=480, help="picture height in pixels")
    parser.add_argument("--bins", type=int, default=96, help="density bins along the die's longer side")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or partition outside the kit")
    parser.add_argument("--partition", help="master whose instances are drawn as partitions with channels")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read cell sizes and the placement
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes, classes = lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef)
    die, components, placement, routing = read_def(args.def_file)
    print(f"floorplan_picture: {len(components)} components, {len(placement)} placement blockages in {args.def_file}")
    die_left, die_bottom, die_right, die_top = die
    die_width = die_right - die_left
    die_height = die_top - die_bottom

    # Sort the components into logic, physical-only cells, macros and partitions
    bin_size = max(die_width, die_height) / args.bins
    columns = int(die_width / bin_size + 0.999)
    rows = int(die_height / bin_size + 0.999)
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    partitions = []
    logic = 0
    physical = 0
    unknown = set()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master == args.partition:
            partitions.append((name, box))
            continue
        if classes.get(master) == "BLOCK":
            macros.append((name, master, box))
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        logic += 1

        # Share the cell's area among the bins that it overlaps
        first_column = int((box[0] - die_left) / bin_size)
        last_column = int((box[2] - die_left) / bin_size)
        first_row = int((box[1] - die_bottom) / bin_size)
        last_row = int((box[3] - die_bottom) / bin_size)
        for row in range(max(0, first_row), min(rows, last_row + 1)):
            low = die_bottom + row * bin_size
            overlap_y = min(box[3], low + bin_size) - max(box[1], low)
            for column in range(max(0, first_column), min(columns, last_column + 1)):
                left = die_left + column * bin_size
                overlap_x = min(box[2], left + bin_size) - max(box[0], left)
                if overlap_x > 0 and overlap_y > 0:
                    area[row][column] += overlap_x * overlap_y
    if unknown:
        sys.exit(f"floorplan_picture: FAIL no LEF size for {', '.join(sorted(unknown)[:5])}")
    if args.partition and not partitions:
        sys.exit(f"floorplan_picture: FAIL no instance of {args.partition} in {args.def_file}")
    print(f"floorplan_picture: {logic} logic cells in {columns} x {rows} bins of {bin_size:.2f} um, "
          f"{physical} fill, tap and decap cells left out, {len(macros)} macros, {len(partitions)} partitions")

    # A placement blockage that also blocks routing is a keep-out
    keepouts = [box for box in placement if box in routing]

    # Channels lie between partitions that face each other in a row
    channels = []
    ordered = sorted(partitions, key=lambda entry: entry[1][0])
    for (_, west), (_, east) in zip(ordered, ordered[1:]):
        bottom = max(west[1], east[1])
        top = min(west[3], east[3])
        if top > bottom and east[0] > west[2]:
            channels.append((west[2], bottom, east[0], top))
    for box in channels:
        print(f"floorplan_picture: channel {box[2] - box[0]:.3f} um wide at x {box[0]:.3f} um")
    for box in keepouts:
        print(f"floorplan_picture: keep-out {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um "
              f"at ({box[0]:.1f}, {box[1]:.1f})")

    # Fix the scale from the picture height, leaving room for the title and the key
    portrait = die_height > die_width
    pad = 6
    title_pixels = 18 if args.title else 0
    key_pixels = 0 if portrait else 2 * KEY_LINE + pad
    scale = (args.height - 2 * pad - title_pixels - key_pixels) / die_height
    pixel = 1.0 / scale

    # Draw into a layout, one layer for each fill
    dbu = 0.001
    layout = db.Layout()
    layout.dbu = dbu
    top_cell = layout.create_cell("picture")
    layers = {index: layout.layer(index, 0) for index in range(len(SHADES))}
    for index in (LAYER_TEXT, LAYER_OUTLINE, LAYER_MACRO, LAYER_MACRO_FRAME, LAYER_PARTITION,
                  LAYER_KEEPOUT, LAYER_CHANNEL, LAYER_LABEL):
        layers[index] = layout.layer(index, 0)
    steps = len(SHADES) - 1
    for row in range(rows):
        low = die_bottom + row * bin_size
        for column in range(columns):
            share = area[row][column] / (bin_size * bin_size)
            if share <= 0:
                continue
            shade = min(steps, 1 + int(share * steps))
            left = die_left + column * bin_size
            add_box(top_cell, layers[shade], (left, low, min(die_right, left + bin_size),
                                              min(die_top, low + bin_size)), dbu)

    # Outline the die, the macros and the partitions, and label them
    def label(text, x, y):
        half_width = (CHAR_PIXELS * len(text) / 2 + 2) * pixel
        half_height = (TEXT_PIXELS / 2 + 1) * pixel
        add_box(top_cell, layers[LAYER_LABEL], (x - half_width, y - half_height, x + half_width, y + half_height), dbu)
        add_text(top_cell, layers[LAYER_TEXT], text, x, y, dbu)

    add_frame(top_cell, layers[LAYER_OUTLINE], die, pixel, dbu)
    for box in channels:
        add_box(top_cell, layers[LAYER_CHANNEL], box, dbu)
    for name, master, box in macros:
        add_box(top_cell, layers[LAYER_MACRO], box, dbu)
        add_frame(top_cell, layers[LAYER_MACRO_FRAME], box, pixel, dbu)
    for name, box in partitions:
        add_frame(top_cell, layers[LAYER_PARTITION], box, 2 * pixel, dbu)
    for box in keepouts:
        add_box(top_cell, layers[LAYER_KEEPOUT], box, dbu)

    # Put a macro's label inside it where it fits, else just east of its edge
    for name, master, box in macros:
        text = label_of(name)
        width = (CHAR_PIXELS * len(text) + 4) * pixel
        if width <= box[2] - box[0]:
            label(text, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        else:
            label(text, box[2] + width / 2 + 2 * pixel, (box[1] + box[3]) / 2)
    for name, box in partitions:
        label(label_of(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for box in keepouts:
        width = (CHAR_PIXELS * len("keep-out") + 4) * pixel
        if width <= box[2] - box[0]:
            label("keep-out", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        else:
            label("keep-out", box[0] + width / 2 + pixel, box[3] + (TEXT_PIXELS / 2 + 3) * pixel)
    if args.title:
        add_text(top_cell, layers[LAYER_TEXT], args.title, (die_left + die_right) / 2,
                 die_top + (pad + title_pixels / 2) * pixel, dbu)

    # Add a key beside a portrait die, or under a landscape one
    caption = [(f"{round(100 * (index - 1) / steps)}-{round(100 * index / steps)}% cells", index)
               for index in range(1, len(SHADES))]
    if macros:
        caption.append(("SRAM macro", LAYER_MACRO))
    if keepouts:
        caption.append(("keep-out", LAYER_KEEPOUT))
    if channels:
        widths = sorted({round(box[2] - box[0], 2) for box in channels})
        caption.append((f"channel {' and '.join(f'{width:.2f}' for width in widths)} um", LAYER_CHANNEL))
    column_pixels = 16 + CHAR_PIXELS * max(len(text) for text, _ in caption)
    if portrait:
        origin = (die_right + 3 * pad * pixel, die_top)
        per_column = len(caption)
        key_width = column_pixels * pixel
    else:
        origin = (die_left, die_bottom - pad * pixel)
        per_column = 2
        key_width = 0
    for position, (text, layer) in enumerate(caption):
        left = origin[0] + (position // per_column) * column_pixels * pixel
        top = origin[1] - (position % per_column) * KEY_LINE * pixel
        swatch = (left, top - 10 * pixel, left + 10 * pixel, top)
        add_box(top_cell, layers[layer], swatch, dbu)
        add_frame(top_cell, layers[LAYER_OUTLINE], swatch, pixel, dbu)
        add_text(top_cell, layers[LAYER_TEXT], text, left + 14 * pixel, top - 5 * pixel, dbu, centred=False)
    if not portrait:
        key_width = ((len(caption) + 1) // 2) * column_pixels * pixel - die_width

    # Render through a layout view with solid fills and the bitmap font. The
    # layout goes through GDS, because OASIS drops the text alignment.
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.gds")
        layout.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("text-color", "#101010")
        view.load_layout(path, True)
        view.clear_layers()
        colours = {index: colour for index, colour in enumerate(SHADES)}
        colours.update({LAYER_MACRO: MACRO_FILL, LAYER_MACRO_FRAME: MACRO_FRAME, LAYER_PARTITION: PARTITION_FRAME,
                        LAYER_KEEPOUT: KEEPOUT_FILL, LAYER_CHANNEL: CHANNEL_FILL, LAYER_OUTLINE: OUTLINE,
                        LAYER_LABEL: 0xFFFFFF, LAYER_TEXT: TEXT})
        for index in list(range(len(SHADES))) + [LAYER_CHANNEL, LAYER_KEEPOUT, LAYER_MACRO, LAYER_MACRO_FRAME,
                                                 LAYER_PARTITION, LAYER_OUTLINE, LAYER_LABEL, LAYER_TEXT]:
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = colours[index]
            node.frame_color = colours[index]
            node.dither_pattern = 0

            # Draw no frame on the text layer, which would mark each text's origin
            if index == LAYER_TEXT:
                node.width = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        frame = db.DBox(die_left - pad * pixel, die_bottom - (pad + key_pixels) * pixel,
                        die_right + (pad * pixel + max(0.0, key_width) + (3 * pad * pixel if portrait else 0)),
                        die_top + (pad + title_pixels) * pixel)
        width = int(round(frame.width() * scale))
        view.zoom_box(frame)
        view.save_image(args.png, width, args.height)

    # Record the generator and the source in a text chunk after the header
    with open(args.png, "rb") as handle:
        image = handle.read()
    note = b"Comment\x00Generated by flow/common/floorplan_picture.py from " + os.path.basename(args.def_file).encode()
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
    header_end = 8 + 8 + struct.unpack(">I", image[8:12])[0] + 4
    with open(args.png, "wb") as handle:
        handle.write(image[:header_end] + chunk + image[header_end:])
    print(f"floorplan_picture: wrote {args.png} ({width} x {args.height} px)")


if __name__ == "__main__":
    main()
