import struct
import sys
import zlib

# python3 scripts/lane_picture.py LIST PNG [TITLE]: draws the list that scripts/lane_picture.tcl writes

COLOURS = {
    "rows": (120, 170, 230),
    "adder": (220, 30, 30),
    "operand": (20, 150, 40),
    "update": (240, 150, 20),
    "coef": (140, 60, 180),
    "bank": (130, 80, 30),
    "relay": (230, 0, 200),
    "acc": (90, 90, 90),
    "other": (190, 190, 150),
}
SCALE = 0.4


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    lines = [line.split() for line in open(sys.argv[1]) if line.strip()]
    die = [line for line in lines if line[0] == "die"]
    if len(die) != 1:
        sys.exit("lane_picture: no die line in " + sys.argv[1])
    x0, y0, x1, y1 = map(float, die[0][1:5])
    legend = 16 * len(COLOURS)
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1 + legend
    pixels = bytearray([255] * width * height * 3)

    def dot(x, y, colour, size):
        px = int((x - x0) * SCALE)
        py = height - legend - 1 - int((y - y0) * SCALE)
        for dx in range(size):
            for dy in range(size):
                if 0 <= px + dx < width and 0 <= py - dy < height:
                    index = ((py - dy) * width + px + dx) * 3
                    pixels[index:index + 3] = bytes(colour)

    def outline(box, colour, fill=None):
        bx0, by0, bx1, by1 = box
        steps = int(max(bx1 - bx0, by1 - by0) * SCALE * 2) + 2
        if fill is not None:
            y = by0
            while y <= by1:
                x = bx0
                while x <= bx1:
                    dot(x, y, fill, 1)
                    x += 1 / SCALE
                y += 1 / SCALE
        for i in range(steps + 1):
            t = i / steps
            for x, y in ((bx0 + t * (bx1 - bx0), by0), (bx0 + t * (bx1 - bx0), by1),
                         (bx0, by0 + t * (by1 - by0)), (bx1, by0 + t * (by1 - by0))):
                dot(x, y, colour, 1)

    counts = {}
    for line in lines:
        if line[0] == "memory":
            outline(list(map(float, line[1:5])), (100, 100, 100), (225, 225, 225))
    for line in lines:
        if line[0] == "region":
            outline(list(map(float, line[1:5])), (0, 0, 0))
    for kind in ("cell", "register"):
        for line in lines:
            if line[0] != kind:
                continue
            unit = line[1]
            if unit not in COLOURS:
                sys.exit("lane_picture: unknown unit " + unit)
            counts[unit] = counts.get(unit, 0) + 1
            dot(float(line[2]), float(line[3]), COLOURS[unit], 2 if kind == "cell" else 3)
    outline((x0, y0, x1, y1), (0, 0, 0))
    # legend: one swatch per unit, its length the unit's cell count over 40
    for row, (unit, colour) in enumerate(COLOURS.items()):
        top = height - legend + row * 16 + 4
        length = min(width - 10, counts.get(unit, 0) // 40 + 2)
        for dy in range(8):
            for dx in range(length):
                index = ((top + dy) * width + 5 + dx) * 3
                pixels[index:index + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    for unit in COLOURS:
        print(f"{unit} {counts.get(unit, 0)}")


main()
