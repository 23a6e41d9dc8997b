import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

database, picture, width_pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
markers = sys.argv[4] if len(sys.argv) > 4 else None

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()

scale = width_pixels / (die.xMax() - die.xMin())
width = int((die.xMax() - die.xMin()) * scale) + 1
height = int((die.yMax() - die.yMin()) * scale) + 1

# one colour per top-level instance
colors = {
    "u_step": (220, 80, 60), "u_random": (60, 140, 220), "u_paths": (80, 180, 90),
    "u_payoff": (220, 80, 60), "u_axil_regs": (60, 140, 220), "u_job_dispatch": (80, 180, 90),
    "u_res_out": (200, 160, 40),
}
other = (150, 100, 190)
macro = (110, 110, 110)
physical = (200, 200, 200)

image = np.full((height, width, 3), 255, dtype=np.uint8)
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    bottom = int((box.yMin() - die.yMin()) * scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) * scale))
    if master.isBlock():
        color = macro
    elif master.getType() == "CORE_SPACER":
        continue
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        color = physical
    else:
        unit = inst.getName().replace("\\", "").split("/")[0].split(".")[0]
        color = colors.get(unit, other)
    image[height - top:height - bottom, left:right] = color

# detailed-route violations, as black squares of five pixels
if markers:
    found = 0
    with open(markers) as report:
        for line in report:
            if "bbox = (" in line:
                x0, y0 = (float(value) for value in line.split("(")[1].split(")")[0].split(","))
                column = int((x0 * block.getDbUnitsPerMicron() - die.xMin()) * scale)
                row = height - 1 - int((y0 * block.getDbUnitsPerMicron() - die.yMin()) * scale)
                image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (0, 0, 0)
                found += 1
    if found == 0:
        sys.exit(f"no violation read from {markers}")

# plain png writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
