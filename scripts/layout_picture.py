# Small PNG of a level from the dump of layout_picture.tcl: macros, cell density by module, bus wires
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py BOXES PNG WIDTH")
boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Module groups of each level, in legend order
GROUPS = {
    "sic_demod": [
        ("pass_seq", r"u_pass_seq$", (230, 159, 0)),
        ("rank", r"u_rank$", (150, 90, 170)),
        ("fe_in", r"u_fe_in$", (0, 158, 115)),
        ("rb_bank", r"u_bank_", (60, 170, 180)),
        ("trunk repeaters", r"u_rep\d+$", (150, 150, 40)),
        ("sym_merge", r"u_sym_merge$", (204, 121, 167)),
        ("reg_if/csr/cfg_bus/bist_ctrl", r"u_(reg_if|csr|cfg_bus|bist_ctrl)$", (140, 90, 50)),
    ],
    "user_demod": [
        ("fingers", r"g_finger\[\d+\]\.u_finger$", (60, 170, 180)),
        ("regen", r"u_regen$", (230, 159, 0)),
        ("decision_buf", r"u_decision_buf$", (150, 90, 170)),
        ("combiner", r"u_combiner$", (0, 158, 115)),
        ("pass_ctrl", r"u_pass_ctrl$", (204, 121, 167)),
        ("sym_fifo", r"u_sym_fifo$", (150, 150, 40)),
        ("ctx/code_gen/bc_in", r"u_(ctx|code_gen|bc_in)$", (140, 90, 50)),
    ],
}
OTHER = ("buffers/clock tree/resets", (165, 165, 165))
BUSES = {"broadcast": (0, 60, 200), "regeneration": (200, 0, 40)}
INK = np.array((30, 30, 30), dtype=float)

# Dump
records = [line.split() for line in open(boxes_file)]
if not records or records[0][0] != "die":
    sys.exit(f"layout_picture: FAIL (no die line in {boxes_file})")
_, dx0, dy0, dx1, dy1, dbu, level = records[0]
dx0, dy0, dx1, dy1, dbu = (int(value) for value in (dx0, dy0, dx1, dy1, dbu))
if level not in GROUPS:
    sys.exit(f"layout_picture: FAIL (no module groups for {level})")
groups = GROUPS[level]
group_of = {}
cells = {name: db.Region() for name, _, _ in groups}
cells[OTHER[0]] = db.Region()
macros = []
wires = {name: db.Region() for name in BUSES}
for record in records[1:]:
    kind = record[0]
    if kind == "macro":
        macros.append((record[1], record[2], *(int(value) for value in record[3:7])))
    elif kind == "cell":
        module = record[1]
        if module not in group_of:
            group_of[module] = next((name for name, pattern, _ in groups if re.match(pattern, module)), OTHER[0])
        cells[group_of[module]].insert(db.Box(*(int(value) for value in record[2:6])))
    elif kind == "wire":
        if record[1] not in wires:
            sys.exit(f"layout_picture: FAIL (unknown bus {record[1]})")
        wires[record[1]].insert(db.Box(*(int(value) for value in record[2:6])))
    else:
        sys.exit(f"layout_picture: FAIL (unparsed line: {' '.join(record)})")

# Raster at twice the width, averaged down at the end
# The legend sits under the die, in as many lines as it needs.
factor = 2
pitch = -(-(dx1 - dx0) // (width * factor))
columns = width * factor
die_rows = factor * -(-(dy1 - dy0) // (pitch * factor))
entries = [(name, color) for name, _, color in groups] + [OTHER]
entries += [(f"{name} bus", color) for name, color in BUSES.items() if not wires[name].is_empty()]
legend_height = 9 * factor
lines = [[]]
used = 8 * factor
for name, color in entries:
    box = db.TextGenerator.default_generator().text(name, 0.001, 1.0).bbox()
    span = 36 * factor + int(legend_height * box.width() / box.height())
    if used + span > columns and lines[-1]:
        lines.append([])
        used = 8 * factor
    lines[-1].append((name, color))
    used += span
legend_rows = factor * (4 + 12 * len(lines))
rows = die_rows + legend_rows
image = np.full((rows, columns, 3), 255.0)


def coverage(region, x0=dx0, y0=dy0, nx=columns, ny=die_rows, step=pitch):
    """Covered share of each pixel, top row first."""
    grid = region.rasterize(db.Point(x0, y0), db.Vector(step, step), db.Vector(step, step), nx, ny)
    return np.flipud(np.array(grid)) / float(step * step)


def paint(target, share, color):
    share = np.clip(share, 0.0, 1.0)[..., None]
    target[:] = target * (1.0 - share) + np.array(color, dtype=float) * share


def smooth(values, radius):
    kernel = np.convolve(np.ones(radius + 1), np.ones(radius + 1))
    kernel /= kernel.sum()
    values = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), 0, values)
    return np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), 1, values)


def label(text, height, column, row, anchor="centre", color=INK):
    """Writes a label of the given pixel height at a pixel, returns its width."""
    region = db.TextGenerator.default_generator().text(text, 0.001, 1.0)
    region = region.transformed(db.ICplxTrans(height * 1000.0 / region.bbox().height()))
    box = region.bbox()
    left = column - (box.width() / 2000.0 if anchor == "centre" else 0.0)
    x0 = int(np.floor(left)) - 1
    y0 = int(np.floor(row - box.height() / 2000.0)) - 1
    nx = int(np.ceil(box.width() / 1000.0)) + 3
    ny = int(np.ceil(box.height() / 1000.0)) + 3
    # Window coordinates run upwards from its bottom row
    region.move(db.Vector(int((left - x0) * 1000) - box.left, int((y0 + ny - row) * 1000) - box.center().y))
    grid = region.rasterize(db.Point(0, 0), db.Vector(1000, 1000), db.Vector(1000, 1000), nx, ny)
    share = np.flipud(np.array(grid)) / 1e6
    top, bottom = max(y0, 0), min(y0 + ny, image.shape[0])
    first, last = max(x0, 0), min(x0 + nx, image.shape[1])
    if top < bottom and first < last:
        paint(image[top:bottom, first:last], share[top - y0:bottom - y0, first - x0:last - x0], color)
    return box.width() / 1000.0


def to_pixels(x, y):
    return (x - dx0) / pitch, die_rows - (y - dy0) / pitch


die = image[:die_rows]

# Macros
for name, master, x0, y0, x1, y1 in macros:
    box = db.Region(db.Box(x0, y0, x1, y1))
    sram = master.startswith("RM_IHPSG13")
    fill, edge = ((250, 222, 180), (160, 100, 40)) if sram else ((232, 232, 232), (90, 90, 90))
    paint(die, coverage(box), fill)
    paint(die, coverage(box - box.sized(-2 * factor * pitch)), edge)

# Cell density by group
# A group's colour is mixed by its share of the cells within about 15 um
# and shown stronger where the cells stand denser.
radius = max(1, round(15 * dbu / pitch))
shares = {name: smooth(coverage(region), radius) for name, region in cells.items()}
total = sum(shares.values())
mixed = np.zeros(die.shape)
for name, color in [(name, color) for name, _, color in groups] + [OTHER]:
    mixed += shares[name][..., None] * np.array(color, dtype=float)
present = total > 1e-6
mixed[present] /= total[present][..., None]
strength = np.clip(total / 0.3, 0.0, 1.0) * 0.95
die[present] = die[present] * (1.0 - strength[present][..., None]) + mixed[present] * strength[present][..., None]

# Bus wires, widened to a pixel so that they stay visible
for name, color in BUSES.items():
    share = coverage(wires[name])
    paint(die, np.where(share > 0, 0.65, 0.0), color)

# Die edge
die[:factor, :] = die[-factor:, :] = INK
die[:, :factor] = die[:, -factor:] = INK

# Macro labels
# SRAMs are named by window, bank and half (w0 b1 even), the partitions by
# their instance.
for name, master, x0, y0, x1, y1 in macros:
    column, row = to_pixels((x0 + x1) / 2, (y0 + y1) / 2)
    sram = master.startswith("RM_IHPSG13")
    match = re.match(r"u_bank_(w\d)_(b\d)/u_sram_(even|odd)", name)
    if match:
        text = " ".join(match.groups())
    elif sram:
        text = "context SRAM" if level == "user_demod" else name.split("/")[0]
    else:
        text = name
    span = (x1 - x0) / pitch
    height = min(30 * factor, 0.4 * (y1 - y0) / pitch, max(9 * factor, span / (0.75 * len(text) + 2)))
    if sram:
        label(text, height, column, row)
    else:
        label(text, height, column, row - 0.7 * height)
        label(master, 0.5 * height, column, row + 0.6 * height)

# Legend
for line, members in enumerate(lines):
    column = 8 * factor
    middle = die_rows + factor * (10 + 12 * line)
    for name, color in members:
        image[middle - 5 * factor:middle + 5 * factor, column:column + 14 * factor] = color
        column += 18 * factor
        column += int(label(name, legend_height, column, middle, anchor="left")) + 18 * factor

# Average down and write
picture = image.reshape(rows // factor, factor, columns // factor, factor, 3).mean(axis=(1, 3))
# Colours on steps of 4 keep the file small
picture = np.clip(4 * np.rint(picture / 4), 0, 255).astype(np.uint8)


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


height = picture.shape[0]
raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout_picture: {png_file} {width}x{height} of {level}, {len(macros)} macros, "
      + ", ".join(f"{name} {len(region)} cells" for name, region in cells.items()))
