# ============================================================================
# eco_picture.py : picture of the cells that the functional ECO added
# ============================================================================

import argparse
import re
import struct
import zlib

COLOURS = {"fill": (235, 235, 235), "cell": (150, 150, 150), "eco": (220, 30, 30), "wire": (40, 90, 220)}


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\0" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--boxes", required=True, help="changed wire boxes of eco_windows.py")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per um")
    parser.add_argument("--mark", nargs="+", default=["eco_*"],
                        help="cells drawn in red: names, or prefixes ending in *")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\( (\d+) (\d+) \)", body):
        width, height = sizes.get(master, (0.0, 0.0))
        marked = any(name.startswith(mark[:-1]) if mark.endswith("*") else name == mark for mark in arguments.mark)
        kind = "eco" if marked else "fill" if master.startswith(("FILLER", "TAPCELL")) else "cell"
        cells.append((kind, int(x) / units, int(y) / units, width, height))
    eco = [cell for cell in cells if cell[0] == "eco"]
    x0 = min(cell[1] for cell in eco) - 4
    y0 = min(cell[2] for cell in eco) - 4
    x1 = max(cell[1] + cell[3] for cell in eco) + 4
    y1 = max(cell[2] + cell[4] for cell in eco) + 4
    width, height = int((x1 - x0) * arguments.scale), int((y1 - y0) * arguments.scale)
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(kind, left, bottom, right, top, outline=False):
        c0, c1 = max(0, int((left - x0) * arguments.scale)), min(width, int((right - x0) * arguments.scale))
        r0, r1 = max(0, int((y1 - top) * arguments.scale)), min(height, int((y1 - bottom) * arguments.scale))
        for row in range(r0, r1):
            for column in range(c0, c1):
                if outline and r0 < row < r1 - 1 and c0 < column < c1 - 1:
                    continue
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(COLOURS[kind])

    for order in ("fill", "cell"):
        for kind, x, y, w, h in cells:
            if kind == order and x < x1 and x + w > x0 and y < y1 and y + h > y0:
                fill(kind, x + 0.02, y + 0.02, x + w - 0.02, y + h - 0.02)
    for line in open(arguments.boxes):
        words = line.split()
        if len(words) < 5:
            continue
        if words[4] == "nets":
            # The boxes carry a margin, so the segment itself is drawn
            left, bottom, right, top = (float(value) for value in words[:4])
            fill("wire", left + 2.9, bottom + 2.9, right - 2.9, top - 2.9, outline=True)
    # The new cells go on top, grown by half a micron so that they show
    for kind, x, y, w, h in eco:
        fill(kind, x - 0.5, y - 0.5, x + w + 0.5, y + h + 0.5)
    write_png(arguments.png, pixels, width, height)
    print(f"eco_picture: {len(eco)} cells in {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
