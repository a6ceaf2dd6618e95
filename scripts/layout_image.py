# ============================================================================
# layout_image.py : PNG picture of a placement from its shape list
# ============================================================================

import struct
import sys
import zlib

COLOURS = {
    "die":    (255, 255, 255),
    "cell":   (120, 150, 200),
    "tap":    (200, 200, 200),
    "halo":   (250, 225, 180),
    "macro":  (90, 90, 90),
    "strip":  (220, 60, 60),
    "pin":    (0, 140, 0),
}
ORDER = ["die", "halo", "tap", "cell", "macro", "strip", "pin"]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(shapes_path, png_path, width=1600):
    shapes = []
    with open(shapes_path) as shapes_file:
        for line in shapes_file:
            kind, *numbers = line.split()
            shapes.append((kind, [float(value) for value in numbers]))
    die = next(box for kind, box in shapes if kind == "die")
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = [bytearray(3 * width) for _ in range(height)]

    # Strips are drawn hatched so that the placement under them shows.
    for layer in ORDER:
        colour = bytes(COLOURS[layer])
        for kind, (x0, y0, x1, y1) in shapes:
            if kind != layer:
                continue
            if kind == "pin":
                middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                reach = 2.0 / scale
                x0, x1 = middle_x - reach, middle_x + reach
                y0, y1 = middle_y - reach, middle_y + reach
            left = max(0, int(x0 * scale))
            right = min(width, max(left + 1, int(x1 * scale)))
            top = max(0, height - max(int(y0 * scale) + 1, int(y1 * scale)))
            bottom = min(height, height - int(y0 * scale))
            for row in range(top, bottom):
                if kind == "strip" and row % 6:
                    continue
                pixels[row][3 * left:3 * right] = colour * (right - left)
    write_png(png_path, width, height, pixels)
    print(f"layout image: {png_path} ({width} x {height} pixels, {len(shapes)} shapes)")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
