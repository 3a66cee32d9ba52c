"""Draw the dump of layout_dump.tcl as a PNG: macros grey, channels orange, cells coloured by unit."""

import struct
import sys
import zlib

UNITS = [
    ("u_engine0.u_acs", (0, 0, 200)),
    ("u_engine0", (90, 140, 255)),
    ("u_engine1.u_acs", (0, 130, 0)),
    ("u_engine1", (110, 210, 110)),
    ("u_reg", (170, 0, 170)),
    ("u_ingest", (0, 190, 190)),
    ("u_output", (230, 120, 0)),
]
OTHER = (150, 150, 150)


def colour(name):
    return next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)


def main(dump_path, png_path, dbu_per_pixel):
    rows = [line.split() for line in open(dump_path)]
    die = [int(value) for value in rows[0][1:5]]
    width = (die[2] - die[0]) // dbu_per_pixel + 1
    height = (die[3] - die[1]) // dbu_per_pixel + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def draw(box, rgb, fill=True, alpha=1.0):
        x0 = max(0, (box[0] - die[0]) // dbu_per_pixel)
        x1 = min(width - 1, (box[2] - die[0]) // dbu_per_pixel)
        y0 = max(0, (box[1] - die[1]) // dbu_per_pixel)
        y1 = min(height - 1, (box[3] - die[1]) // dbu_per_pixel)
        for y in range(y0, y1 + 1):
            row = image[height - 1 - y]
            for x in range(x0, x1 + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    old = row[x]
                    row[x] = tuple(int(old[i] * (1 - alpha) + rgb[i] * alpha) for i in range(3))

    draw([int(value) for value in rows[1][1:5]], (0, 0, 0), fill=False)
    for kind, *fields in rows:
        if kind == "blockage":
            partial = 0 < float(fields[0]) < 100
            draw([int(value) for value in fields[1:5]], (255, 170, 80) if partial else (255, 90, 90), alpha=0.5)
    for kind, *fields in rows:
        if kind == "macro":
            box = [int(value) for value in fields[1:5]]
            draw(box, (120, 120, 120))
            draw(box, (40, 40, 40), fill=False)
    for kind, *fields in rows:
        if kind == "cell":
            draw([int(value) for value in fields[1:5]], colour(fields[0]))
    for kind, *fields in rows:
        if kind == "pin":
            box = [int(value) for value in fields[1:5]]
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            half = 3 * dbu_per_pixel
            draw([x - half, y - half, x + half, y + half], (200, 0, 0))

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 4000)
