"""Static IR drop map from a voltage table of the sign-off IR check."""

import csv
import struct
import sys
import zlib

import numpy as np

# ARGUMENTS
# ir_map.py VOLTAGE_CSV NET SUPPLY_V WIDTH_UM HEIGHT_UM IMAGE_PNG [PIXELS_WIDE]
if len(sys.argv) < 7:
    sys.exit("usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V WIDTH_UM HEIGHT_UM IMAGE_PNG [PIXELS_WIDE]")
table, net, supply, width, height, image = sys.argv[1:7]
supply, width, height = float(supply), float(width), float(height)
pixels_wide = int(sys.argv[7]) if len(sys.argv) > 7 else 900
pixels_high = max(1, int(round(pixels_wide * height / width)))

# WORST DROP PER PIXEL
drop = np.full((pixels_high, pixels_wide), np.nan)
count = 0
with open(table) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        value = supply - volts if net != "VSS" else volts
        column = min(pixels_wide - 1, max(0, int(float(row["X location"]) / width * pixels_wide)))
        line = min(pixels_high - 1, max(0, int((height - float(row["Y location"])) / height * pixels_high)))
        if np.isnan(drop[line, column]) or value > drop[line, column]:
            drop[line, column] = value
        count += 1
if count == 0:
    sys.exit(f"{table}: no rows")
percent = 100.0 * drop / supply
worst = float(np.nanmax(percent))

# COLOURS
# Blue at no drop through green and yellow to red at the worst drop; white
# where no cell stands. The scale is printed, since it follows the worst pixel.
scale = max(worst, 1e-6)
level = np.clip(np.nan_to_num(percent / scale, nan=-1.0), -1.0, 1.0)
stops = np.array([[40, 70, 200], [40, 170, 90], [240, 220, 40], [220, 40, 40]], dtype=float)
position = np.clip(level, 0.0, 1.0) * (len(stops) - 1)
lower = np.floor(position).astype(int).clip(0, len(stops) - 2)
fraction = (position - lower)[..., None]
rgb = stops[lower] * (1 - fraction) + stops[lower + 1] * fraction
rgb[level < 0] = 255
rgb = rgb.astype(np.uint8)

# PNG
raw = b"".join(b"\x00" + rgb[line].tobytes() for line in range(pixels_high))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels_wide, pixels_high, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{image}: {net} worst drop {worst:.2f}% of {supply} V over {count} pins, red at {scale:.2f}%")
