import struct
import sys
import zlib

map_file, image_file = sys.argv[1], sys.argv[2]
scale = int(sys.argv[3]) if len(sys.argv) > 3 else 2

macros = []
cells = []
with open(map_file) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "die":
            die = [int(value) for value in words[1:5]]
        elif words[0] == "macro":
            macros.append(([int(value) for value in words[1:5]], words[5]))
        elif words[0] == "layers":
            layers = words[1:]
        elif words[0] == "gcell":
            box = [int(value) for value in words[1:5]]
            numbers = [int(value) for value in words[5:]]
            cells.append((box, numbers[0::2], numbers[1::2]))

xs = sorted({box[0] for box, _, _ in cells})
ys = sorted({box[1] for box, _, _ in cells})
column = {x: index for index, x in enumerate(xs)}
row = {y: index for index, y in enumerate(ys)}

# Capacity held back by the router's layer adjustments counts as used in the
# grid, so each layer's share held back is taken as its least usage in a
# gcell outside the macros. A gcell's figure is then the share of the rest
# that its wires use, in the fuller direction.
keepout = 250 * dbu


def blocked(box):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    if centre_x > die[2] - keepout and centre_y > die[3] - keepout:
        return True
    return any(m[0] <= centre_x <= m[2] and m[1] <= centre_y <= m[3] for m, _ in macros)


held = {}
for box, usage, capacity in cells:
    if blocked(box):
        continue
    for index, (used, tracks) in enumerate(zip(usage, capacity)):
        key = (index, tracks)
        held[key] = min(held.get(key, used), used)

levels = [(0.5, (255, 255, 255)), (0.7, (255, 240, 170)), (0.85, (250, 190, 90)),
          (1.0, (230, 90, 40)), (float("inf"), (120, 0, 0))]
labels = ["under 50%", "50-70%", "70-85%", "85-100%", "full or over"]
ratio = {}
counts = {"vertical": [0] * len(levels), "horizontal": [0] * len(levels)}
worst = []
for box, usage, capacity in cells:
    if blocked(box):
        ratio[(column[box[0]], row[box[1]])] = None
        continue
    fullest = 0.0
    for direction, indexes in (("vertical", (0, 2)), ("horizontal", (1, 3))):
        used = sum(usage[i] - held[(i, capacity[i])] for i in indexes)
        free = sum(capacity[i] - held[(i, capacity[i])] for i in indexes)
        share = used / free if free > 0 else 0.0
        fullest = max(fullest, share)
        counts[direction][next(index for index, (bound, _) in enumerate(levels) if share < bound)] += 1
        worst.append((share, used, free, direction, box))
    ratio[(column[box[0]], row[box[1]])] = fullest

width = len(xs) * scale
height = len(ys) * scale
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for (i, j), share in ratio.items():
    colour = (200, 200, 200) if share is None else next(colour for bound, colour in levels if share < bound)
    for dy in range(scale):
        for dx in range(scale):
            pixels[height - 1 - (j * scale + dy)][i * scale + dx] = colour


def outline(box, colour):
    to_x = lambda value: min(width - 1, max(0, round((value - die[0]) / (die[2] - die[0]) * width)))
    to_y = lambda value: min(height - 1, max(0, height - 1 - round((value - die[1]) / (die[3] - die[1]) * height)))
    left, right = to_x(box[0]), to_x(box[2])
    top, bottom = to_y(box[3]), to_y(box[1])
    for x in range(left, right + 1):
        pixels[top][x] = colour
        pixels[bottom][x] = colour
    for y in range(top, bottom + 1):
        pixels[y][left] = colour
        pixels[y][right] = colour


for box, _ in macros:
    outline(box, (40, 40, 40))
outline([die[2] - keepout, die[3] - keepout, die[2], die[3]], (0, 0, 200))

# an RGB picture, one filtered scanline a row
raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

print(f"congestion map: {len(xs)} x {len(ys)} gcells, {image_file}")
print("gcells outside the macros by the share of their free tracks in use: " + ", ".join(labels))
for direction, numbers in counts.items():
    print(f"  {direction:10s} " + "  ".join(f"{count:6d}" for count in numbers))
print("fullest gcells:")
for share, used, free, direction, box in sorted(worst, key=lambda item: -item[0])[:12]:
    print(f"  {direction:10s} {used:3d} of {free:3d} free tracks ({share:.0%}) at ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) um")
