#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py : small placement picture of a DEF, by unit
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

# Units of both levels by instance prefix; other cells (repair buffers, ties)
# are grey and macros dark.
UNIT_COLOURS = {
    "u_win_in": (230, 159, 0),
    "u_line_store": (86, 180, 233),
    "u_aligner": (0, 158, 115),
    "u_sad": (240, 228, 66),
    "u_search": (0, 114, 178),
    "u_mstate": (213, 94, 0),
    "u_blend": (204, 121, 167),
    "u_out": (120, 190, 60),
    "u_ring_node": (150, 90, 40),
    "u_ctrl": (200, 30, 30),
    "u_axi_rd": (230, 159, 0),
    "u_axi_wr": (213, 94, 0),
    "u_addr_gen": (200, 30, 30),
    "u_slice_0": (86, 180, 233),
    "u_slice_1": (0, 158, 115),
    "u_slice_2": (0, 114, 178),
    "u_slice_3": (120, 190, 60),
    "u_seam": (204, 121, 167),
    "u_ring_root": (150, 90, 40),
}
OTHER = (150, 150, 150)
MACRO = (45, 55, 72)
BACKGROUND = (255, 255, 255)
FRAME = (0, 0, 0)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(def_path):
    with open(def_path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    return die, placed


def write_png(path, width, height, pixels, note):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    (x0, y0, x1, y1), placed = components(args.def_path)
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        column0 = min(width - 1, max(0, int((left - x0) * scale)))
        column1 = min(width - 1, max(column0, int((right - x0) * scale - 1e-9)))
        row0 = min(height - 1, max(0, int((y1 - top) * scale)))
        row1 = min(height - 1, max(row0, int((y1 - bottom) * scale - 1e-9)))
        for row in range(row0, row1 + 1):
            start = (row * width + column0) * 3
            pixels[start:start + (column1 - column0 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    missing = set()
    macros = []
    for name, master, x, y, orient in placed:
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if master.startswith(("fakeram", "tnr_engine")):
            macros.append((x, y, x + size_x, y + size_y))
            continue
        colour = UNIT_COLOURS.get(re.split(r"[./]", name)[0], OTHER)
        fill(x, y, x + size_x, y + size_y, colour)
    if missing:
        raise SystemExit(f"picture.py: no LEF size for {sorted(missing)[:5]}")

    for left, bottom, right, top in macros:
        fill(left, bottom, right, top, MACRO)
    fill(x0, y0, x1, y0, FRAME)
    fill(x0, y1, x1, y1, FRAME)
    fill(x0, y0, x0, y1, FRAME)
    fill(x1, y0, x1, y1, FRAME)

    write_png(args.png, width, height, pixels, args.note)
    print(f"picture.py: {args.png}, {width} x {height} pixels, {len(placed)} components")


if __name__ == "__main__":
    main()
