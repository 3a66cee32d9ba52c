"""Draw the dump of layout_dump.tcl as a PNG, cells coloured by unit, with a legend below."""

import struct
import sys
import zlib

# Engine units, engine 0 dark and engine 1 light
ENGINE_UNITS = [
    ("u_acs", "ACS", (0, 0, 190), (130, 150, 255)),
    ("u_branch_metric", "branch metric", (0, 120, 0), (120, 215, 120)),
    ("u_traceback", "traceback", (0, 120, 130), (110, 210, 215)),
    ("u_control", "control", (110, 0, 150), (200, 145, 240)),
    ("u_reversal", "reversal", (120, 110, 0), (215, 205, 90)),
    ("u_samples", "sample buffer", (190, 0, 110), (255, 150, 205)),
]
TOP_UNITS = [
    (("u_ingest",), "ingest", (255, 140, 0)),
    (("u_output",), "output", (130, 65, 15)),
    (("u_regbank", "u_reg_bridge", "u_reg_reset", "u_core_reset"), "register bank, bridge, resets", (255, 0, 255)),
    (("none",), "logic driving no register", (200, 200, 200)),
]
FLOW_CELLS = [
    (("tie", "diode", "port"), "tie cells, diodes, port buffers", (160, 160, 160)),
    (("repair",), "repair buffers", (0, 0, 0)),
    (("hold",), "hold buffers", (255, 255, 0)),
    (("clock",), "clock tree", (255, 0, 0)),
]
MACRO = (120, 120, 120)
CHANNEL = (255, 212, 167)
HALO = (255, 172, 172)
PIN = (0, 0, 0)
WHITE = (255, 255, 255)
RULE = "Logic has the unit of the nearest register or SRAM that it drives."

# 5 x 7 capitals, a row of five bits in each byte
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    " ": "00000000000000", ",": "00000000000C04", ".": "00000000000C0C", "-": "0000001F000000",
    "(": "02040808080402", ")": "08040202020408",
}


def colour(label):
    if label.startswith("u_engine"):
        engine, unit = label.split(".")
        return next(rgb[int(engine[-1])] for name, _, *rgb in ENGINE_UNITS if name == unit)
    return next(rgb for labels, _, rgb in TOP_UNITS + FLOW_CELLS if label in labels)


def main(dump_path, png_path, dbu_per_pixel):
    rows = [line.split() for line in open(dump_path)]
    die = [int(value) for value in rows[0][1:5]]
    width = (die[2] - die[0]) // dbu_per_pixel + 1
    height = (die[3] - die[1]) // dbu_per_pixel + 1
    legend = [
        [([dark, light], f"{text} (engine 0, 1)") for _, text, dark, light in ENGINE_UNITS],
        [([rgb], text) for _, text, rgb in TOP_UNITS]
        + [([MACRO], "SRAM macro"), ([CHANNEL], "channel blockage"),
           ([HALO], "halo, joint gap or corridor (placement blockage)")],
        [([rgb], text) for _, text, rgb in FLOW_CELLS] + [([PIN], "pin")],
    ]
    scale = max(1, width // 600)
    line = 10 * scale
    legend_top = height + line
    image = [[WHITE] * width for _ in range(legend_top + (max(map(len, legend)) + 2) * line)]

    def paint(x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(width - 1, x1)
        if x0 > x1:
            return
        for y in range(max(0, y0), min(len(image) - 1, y1) + 1):
            image[y][x0:x1 + 1] = [rgb] * (x1 + 1 - x0)

    def draw(box, rgb, fill=True):
        x0, x1 = ((box[i] - die[0]) // dbu_per_pixel for i in (0, 2))
        y0, y1 = (height - 1 - (box[i] - die[1]) // dbu_per_pixel for i in (3, 1))
        if fill:
            paint(x0, y0, x1, y1, rgb)
        else:
            for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
                paint(*edge, rgb)

    def write(x, y, text):
        for char in text.upper():
            glyph = bytes.fromhex(FONT[char])
            for row in range(7):
                for bit in range(5):
                    if glyph[row] >> (4 - bit) & 1:
                        left, top = x + bit * scale, y + row * scale
                        paint(left, top, left + scale - 1, top + scale - 1, (0, 0, 0))
            x += 6 * scale

    # Layout
    draw([int(value) for value in rows[1][1:5]], (0, 0, 0), fill=False)
    for kind, *fields in rows:
        if kind == "blockage":
            draw([int(value) for value in fields[1:5]], CHANNEL if fields[0] == "channel" else HALO)
    for kind, *fields in rows:
        if kind == "macro":
            box = [int(value) for value in fields[1:5]]
            draw(box, MACRO)
            draw(box, (40, 40, 40), fill=False)

    # Tie cells below the units, buffers and the clock tree above them
    layer = {"tie": 0, "diode": 0, "port": 0, "repair": 2, "hold": 2, "clock": 3}
    cells = sorted((row for row in rows if row[0] == "cell"), key=lambda row: layer.get(row[1], 1))
    for _, label, *box in cells:
        draw([int(value) for value in box], colour(label))
    for kind, *fields in rows:
        if kind == "pin":
            box = [int(value) for value in fields[1:5]]
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            half = 3 * dbu_per_pixel
            draw([x - half, y - half, x + half, y + half], PIN)

    # Legend
    for column, entries in enumerate(legend):
        for row, (swatches, text) in enumerate(entries):
            x, y = 2 * scale + column * width // len(legend), legend_top + row * line
            for index, rgb in enumerate(swatches):
                paint(x + index * 8 * scale, y, x + index * 8 * scale + 6 * scale, y + 6 * scale, rgb)
            write(x + 18 * scale, y, text)
    write(2 * scale, legend_top + max(map(len, legend)) * line, RULE)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, len(image), 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 2000)
