# Small PNG of a placed or routed level, drawn from the dump of layout_picture.tcl
import struct
import sys
import zlib

import numpy as np

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

colors = {
    "cell": (150, 170, 205),
    "gate": (40, 120, 40),
    "macro": (205, 215, 230),
    "sram": (225, 130, 50),
    "pin": (200, 30, 30),
}

records = [line.split() for line in open(boxes_file)]
_, x0, y0, x1, y1, _ = records[0]
x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
scale = (width - 1) / (x1 - x0)
height = int((y1 - y0) * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)

# Blocks and SRAMs first, cells over them, pins last
for kind in ("macro", "sram", "cell", "gate", "pin"):
    for record in records[1:]:
        if record[0] != kind:
            continue
        bx0, by0, bx1, by1 = (int(v) for v in record[1:5])
        c0 = int((bx0 - x0) * scale)
        c1 = max(c0 + 1, int((bx1 - x0) * scale))
        r0 = height - 1 - int((by1 - y0) * scale)
        r1 = max(r0 + 1, height - 1 - int((by0 - y0) * scale))
        if kind == "pin":
            c0, c1, r0, r1 = c0 - 1, c1 + 1, r0 - 1, r1 + 1
        image[max(r0, 0):r1, max(c0, 0):c1] = colors[kind]

# Die edge
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
