# Layout picture of the placed design

import re
import struct
import sys
import zlib

definition, image = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]
width_px = 900

# Read cell sizes from the abstracts
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed components
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)
print("layout_image: %d placed components" % len(placed))

# Bin the cell area into pixels and draw the SRAMs
scale = width_px / (die[2] - die[0])
height_px = int((die[3] - die[1]) * scale) + 1
density = [[0.0] * width_px for _ in range(height_px)]
macros = []
for master, x, y, orient in placed:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = float(x) / units - die[0]
    y0 = float(y) / units - die[1]
    if w * h > 10000:
        macros.append((x0, y0, w, h))
        continue
    col = min(width_px - 1, int((x0 + w / 2) * scale))
    row = min(height_px - 1, int((y0 + h / 2) * scale))
    density[row][col] += w * h * scale * scale

pixels = []
for row in range(height_px - 1, -1, -1):
    line = bytearray([0])
    y = row / scale
    for col in range(width_px):
        x = col / scale
        inside = [m for m in macros if m[0] <= x <= m[0] + m[2] and m[1] <= y <= m[1] + m[3]]
        if inside:
            edge = any(min(x - m[0], m[0] + m[2] - x, y - m[1], m[1] + m[3] - y) < 2 / scale for m in inside)
            line += bytes((40, 40, 40) if edge else (150, 150, 150))
        else:
            fill = min(1.0, density[row][col])
            line += bytes((int(255 - 200 * fill), int(255 - 150 * fill), 255))
    pixels.append(bytes(line))

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    handle.write(chunk(b"IEND", b""))
print("layout_image: wrote %s, %d x %d pixels, %d SRAMs" % (image, width_px, height_px, len(macros)))
