#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density.py : placement density map of a DEF
# ----------------------------------------------------------------------------

import argparse

from picture import components, macro_sizes, write_png

SKIPPED = ("FILLER", "DECAP")
MACRO = (45, 55, 72)


def colour(share):
    # White at 0, blue at half, red at 90% and over
    share = max(0.0, min(share / 0.9, 1.0))
    if share < 0.5:
        level = share / 0.5
        return (round(255 - 200 * level), round(255 - 150 * level), 255)
    level = (share - 0.5) / 0.5
    return (round(55 + 200 * level), round(105 - 105 * level), round(255 - 255 * level))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels a bin")
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    (x0, y0, x1, y1), placed = components(args.def_path)
    columns = int((x1 - x0) / args.bin + 0.999)
    rows = int((y1 - y0) / args.bin + 0.999)
    cells = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    def spread(left, bottom, right, top, grid):
        for row in range(max(0, int((bottom - y0) / args.bin)), min(rows, int((top - y0) / args.bin) + 1)):
            low = y0 + row * args.bin
            height = min(top, low + args.bin) - max(bottom, low)
            if height <= 0:
                continue
            for column in range(max(0, int((left - x0) / args.bin)), min(columns, int((right - x0) / args.bin) + 1)):
                start = x0 + column * args.bin
                width = min(right, start + args.bin) - max(left, start)
                if width > 0:
                    grid[row][column] += width * height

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
            spread(x, y, x + size_x, y + size_y, blocked)
        else:
            spread(x, y, x + size_x, y + size_y, cells)
    if missing:
        raise SystemExit(f"density.py: no LEF size for {sorted(missing)[:5]}")

    shares = []
    width = columns * args.pixels
    height = rows * args.pixels
    pixels = bytearray(b"\xff" * (width * height * 3))
    for row in range(rows):
        for column in range(columns):
            free = args.bin * args.bin - blocked[row][column]
            if free < 0.25 * args.bin * args.bin:
                shade = MACRO
            else:
                share = cells[row][column] / free
                shares.append(share)
                shade = colour(share)
            for line in range((rows - 1 - row) * args.pixels, (rows - row) * args.pixels):
                start = (line * width + column * args.pixels) * 3
                pixels[start:start + args.pixels * 3] = bytes(shade) * args.pixels
    write_png(args.png, width, height, pixels, args.note)

    shares.sort()
    mean = sum(shares) / len(shares)
    lines = [
        f"density map of {args.def_path}, bins of {args.bin:g} um, {len(shares)} bins with free area",
        f"mean {100 * mean:.1f}%, median {100 * shares[len(shares) // 2]:.1f}%, "
        f"95th percentile {100 * shares[len(shares) * 95 // 100]:.1f}%, highest {100 * shares[-1]:.1f}%",
        f"bins over 80%: {sum(share > 0.8 for share in shares)}, over 90%: {sum(share > 0.9 for share in shares)}",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
