#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py : engine pin table and its check on the top
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rules"))
from layout import Lef, place_rect  # noqa: E402
from tnr_rules import reserved_positions  # noqa: E402

# Interfaces of the engine by port prefix (interface datasheet, section 2)
INTERFACES = (
    ("clock", ("clk_",)),
    ("reset", ("rst_",)),
    ("request", ("req_",)),
    ("window", ("win_",)),
    ("output", ("out_",)),
    ("seam", ("seam_",)),
    ("control", ("ctl_",)),
    ("ring", ("ring_",)),
    ("scan and test", ("scan_", "test_mode")),
)
SPINE_SIDE = "south"
EDGE_UM = 0.2
OUTWARD_UM = 1.0


def interface_of(name):
    for interface, prefixes in INTERFACES:
        if name.startswith(prefixes):
            return interface
    return None


def bus_key(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


# ============================================================================
# Engine pins from the LEF
# ============================================================================

def side_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    distances = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


def engine_pins(lef_path, failures):
    lef = Lef().read(lef_path)
    if "tnr_engine" not in lef.masters:
        sys.exit(f"pin order: {lef_path} has no macro tnr_engine")
    master = lef.masters["tnr_engine"]
    pins = []
    supplies = []
    for pin in master.pins.values():
        if not pin.shapes:
            failures.append(f"pin {pin.name} has no shape in the LEF")
            continue
        if pin.use in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin.shapes) != 1:
            failures.append(f"pin {pin.name} has {len(pin.shapes)} shapes, not one")
        shape = pin.shapes[0]
        side = side_of(shape, master.width, master.height)
        interface = interface_of(pin.name)
        if interface is None:
            failures.append(f"pin {pin.name} has no interface by its prefix")
        if side != SPINE_SIDE:
            failures.append(f"pin {pin.name} lies on the {side} edge, not the {SPINE_SIDE} (spine) edge")
        pins.append({
            "name": pin.name, "interface": interface or "none", "direction": pin.direction.lower(),
            "layer": shape[0], "side": side, "shape": shape,
            "offset": round((shape[1] + shape[3]) / 2, 4),
        })
    pins.sort(key=lambda pin: (pin["offset"], bus_key(pin["name"])))
    return master, pins, supplies


def check_engine(master, pins, engine_tracks, rules, failures):
    """Pins off the reserved tracks and clk_core at the middle; the runs of
    each interface along the edge."""
    for entry in rules["reserved"]:
        axis, _, positions, _ = reserved_positions(engine_tracks, entry)
        clearance = entry["width"] / 2 + entry["spacing"] - 1e-6
        for pin in pins:
            if pin["layer"] != entry["layer"]:
                continue
            _, x1, y1, x2, y2 = pin["shape"]
            low, high = (x1, x2) if axis == "X" else (y1, y2)
            if any(low < position + clearance and high > position - clearance for position in positions):
                failures.append(f"pin {pin['name']} on {pin['layer']} reaches a reserved track")

    clock = next((pin for pin in pins if pin["name"] == "clk_core"), None)
    middle = master.width / 2
    if clock is None or not clock["shape"][1] <= middle <= clock["shape"][3]:
        failures.append(f"clk_core does not span the middle of the spine edge ({middle:.3f} um)")

    runs = defaultdict(int)
    previous = None
    for pin in pins:
        if pin["interface"] != previous:
            runs[pin["interface"]] += 1
            previous = pin["interface"]
    return runs


# ============================================================================
# Top floorplan from its DEF
# ============================================================================

class TopDef:
    """Die, tracks and block instances of a DEF, read up to its components."""

    def __init__(self, path, masters):
        self.units = 1000.0
        self.die = None
        self.tracks = []
        self.blocks = {}
        inside = False
        statement = ""
        with open(path) as handle:
            for line in handle:
                if not inside:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "TRACKS":
                        layers = words[words.index("LAYER") + 1:-1]
                        self.tracks.append((words[1], float(words[2]) / self.units, int(words[4]),
                                            float(words[6]) / self.units, layers))
                    elif words[0] == "COMPONENTS":
                        if not masters:
                            break
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement, re.S)
                if found and found.group(2) in masters:
                    name, master, x, y, orient = found.groups()
                    self.blocks[name] = (master, float(x) / self.units, float(y) / self.units, orient)
                statement = ""
        if self.die is None:
            sys.exit(f"pin order: {path} has no DIEAREA")


def check_top(master, pins, top, failures):
    """Every engine's pins face the spine, mirrored ones included, and match
    the table's offsets."""
    engines = {}
    for name, (master_name, x, y, orient) in top.blocks.items():
        found = re.fullmatch(r"u_engine_(\d)", name)
        if master_name != "tnr_engine" or not found:
            failures.append(f"block {name} ({master_name}) is no engine")
            continue
        engines[int(found.group(1))] = (name, x, y, orient)
    if sorted(engines) != list(range(8)):
        failures.append(f"the top holds engines {sorted(engines)}, not 0 to 7")
        return None

    width, height = master.width, master.height
    rows = sorted({round(y, 3) for _, _, y, _ in engines.values()})
    if len(rows) != 2:
        failures.append(f"the engines stand in {len(rows)} rows, not 2")
        return None
    spine = (rows[0] + height, rows[1])
    if spine[1] <= spine[0]:
        failures.append("the engine rows overlap, so there is no spine between them")
        return None

    results = []
    for number in range(8):
        name, x, y, orient = engines[number]
        row = "north" if round(y, 3) == rows[1] else "south"
        column = sorted({round(ex, 3) for _, ex, _, _ in engines.values()}).index(round(x, 3))
        wrong = []
        if (column, row) != (number // 2, "north" if number % 2 == 0 else "south"):
            wrong.append(f"stands in column {column} {row}, not column {number // 2} "
                         f"{'north' if number % 2 == 0 else 'south'}")
        facing = 0
        shifted = 0
        for pin in pins:
            layer, x1, y1, x2, y2 = place_rect(pin["shape"], (x, y), orient, width, height)
            # a point just outside the pin's edge of the engine must lie in the spine
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            gaps = {(0, -1): y1 - y, (0, 1): y + height - y2, (-1, 0): x1 - x, (1, 0): x + width - x2}
            (step_x, step_y), _ = min(gaps.items(), key=lambda item: item[1])
            outside_x, outside_y = middle_x + step_x * OUTWARD_UM, middle_y + step_y * OUTWARD_UM
            if spine[0] <= outside_y <= spine[1] and top.die[0] <= outside_x <= top.die[2]:
                facing += 1
            if abs(middle_x - x - pin["offset"]) > 1e-3:
                shifted += 1
        if facing != len(pins):
            wrong.append(f"{len(pins) - facing} of {len(pins)} pins do not face the spine")
        if shifted:
            wrong.append(f"{shifted} pins are not at the table's offset from the engine's west edge")
        for problem in wrong:
            failures.append(f"{name} ({orient} at {x:.3f} {y:.3f}): {problem}")
        results.append({"name": name, "column": column, "row": row, "orient": orient, "x": x, "y": y,
                        "facing": facing, "result": "fails" if wrong else "passes"})
    return results, spine


# ============================================================================
# Table
# ============================================================================

def table(columns, rows):
    widths = [max(len(str(value)) for value in [title] + [row[number] for row in rows])
              for number, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{title:<{width}}" for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, args, master, pins, supplies, runs, reserved_rows, engines, spine):
    title = "Tawny-TNR engine pin order"
    source = (f"Generated by flow/handoff/pin_order.py (make engine-pin-order) from the engine's "
              f"abstract LEF and the top's final DEF of run {args.run}.")
    lines = [
        ".. " + "-" * 76,
        ".. engine_pins.rst : engine pins along the spine edge",
        ".. " + "-" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Engine edge",
        "=============",
        "",
        f"{source} It must not be edited by hand.",
        "",
        f"The engine is {master.width:.3f} x {master.height:.3f} um. Every signal pin lies on its "
        f"{SPINE_SIDE} edge, which faces the spine in every placement of the top. An offset is the "
        "distance in um from the engine's west corner to the middle of the pin, along that edge. The "
        "south row's engines are mirrored about the x axis (MX), which keeps the offsets, so the two "
        "engines of a column meet the spine with their pins at the same x.",
        "",
        "The table below gives each interface with the offsets of its first and last pins, in order of "
        "offset.",
        "",
    ]

    summary = []
    for interface, _ in sorted(INTERFACES, key=lambda item: min(
            [pin["offset"] for pin in pins if pin["interface"] == item[0]] or [0.0])):
        members = [pin for pin in pins if pin["interface"] == interface]
        if not members:
            continue
        layers = " ".join(sorted({pin["layer"] for pin in members}))
        summary.append((interface, len(members), f"{members[0]['offset']:.3f}", f"{members[-1]['offset']:.3f}",
                        layers, runs[interface]))
    lines += [table(("interface", "pins", "first", "last", "layers", "runs"), summary), ""]
    lines += [f"A run is a stretch of the edge that holds one interface alone. {len(pins)} signal pins "
              "are listed.", ""]

    lines += ["2 Clock pins", "============", "", "The clock pins are given below.", ""]
    clocks = [(pin["name"], pin["direction"], pin["layer"], f"{pin['offset']:.3f}",
               f"{pin['shape'][3] - pin['shape'][1]:.3f} x {pin['shape'][4] - pin['shape'][2]:.3f}")
              for pin in pins if pin["interface"] == "clock"]
    lines += [table(("pin", "direction", "layer", "offset", "size (um)"), clocks), ""]
    lines += [f"clk_core spans the middle of the edge ({master.width / 2:.3f} um).", ""]

    lines += ["3 Supply pins", "=============", "", "The supply pins are given below.", ""]
    supply_rows = []
    for pin in sorted(supplies, key=lambda pin: pin.name):
        layers = " ".join(sorted({shape[0] for shape in pin.shapes}))
        lows = [shape[2] for shape in pin.shapes]
        supply_rows.append((pin.name, pin.use.lower(), layers, len(pin.shapes),
                            f"{min(lows):.3f}", f"{max(lows):.3f}",
                            f"{min(shape[1] for shape in pin.shapes):.3f} to "
                            f"{max(shape[3] for shape in pin.shapes):.3f}"))
    lines += [table(("pin", "use", "layer", "straps", "lowest y", "highest y", "x span"), supply_rows), ""]

    lines += ["4 Reserved SoC tracks", "=====================", "",
              "The SoC's reserved tracks are given below, one row for each layer of each level. A track "
              "is given by its centre in um from the level's lower left corner, and no engine signal pin "
              "reaches one.", ""]
    lines += [table(("level", "layer", "direction", "pitch", "index", "first", "every", "tracks"), reserved_rows), ""]

    lines += ["5 Engines on the top", "====================", "",
              f"The spine lies between y = {spine[0]:.3f} and {spine[1]:.3f} um of the top. The engines of "
              "the top's final DEF are given below, each with its lower left corner in um and the count of its pins "
              "that face the spine.", ""]
    lines += [table(("engine", "column", "row", "orientation", "x", "y", "pins facing the spine", "check"),
                    [(engine["name"], engine["column"], engine["row"], engine["orient"], f"{engine['x']:.3f}",
                      f"{engine['y']:.3f}", engine["facing"], engine["result"]) for engine in engines]), ""]

    lines += ["6 Pins", "======", "", "The engine's signal pins are given below in order of offset.", ""]
    pin_rows = [(f"{pin['offset']:.3f}", pin["name"], pin["interface"], pin["direction"], pin["layer"], pin["side"])
                for pin in pins]
    lines += [table(("offset", "pin", "interface", "direction", "layer", "side"), pin_rows), ""]
    text = []
    for line in lines:
        text.append(line if line.startswith(("..", "=")) or "  " in line else textwrap.fill(line, 78))
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Engine pin table from its LEF, checked on the top's floorplan")
    parser.add_argument("--lef", required=True, help="the engine's abstract LEF")
    parser.add_argument("--engine-def", required=True, help="the engine's final DEF, for its track grid")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--rules", nargs=2, required=True, metavar=("ENGINE", "TOP"),
                        help="the generated rules of both levels (JSON)")
    parser.add_argument("--run", required=True, help="the run that made the LEF and DEF")
    parser.add_argument("--rst", required=True, help="the table to write")
    args = parser.parse_args()

    for path in [args.lef, args.engine_def, args.top_def] + args.rules:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"pin order: missing or empty: {path}; run make signoff first")

    failures = []
    master, pins, supplies = engine_pins(args.lef, failures)
    if not supplies:
        failures.append("the LEF has no supply pins")
    engine_layout = TopDef(args.engine_def, set())
    top = TopDef(args.top_def, {"tnr_engine"})
    with open(args.rules[0]) as handle:
        engine_rules = json.load(handle)
    with open(args.rules[1]) as handle:
        top_rules = json.load(handle)
    runs = check_engine(master, pins, engine_layout, engine_rules, failures)

    reserved_rows = []
    for level, layout, rules in (("engine", engine_layout, engine_rules), ("top", top, top_rules)):
        for entry in rules["reserved"]:
            axis, first, positions, _ = reserved_positions(layout, entry)
            if not positions:
                failures.append(f"no reserved {entry['layer']} track on the {level}")
                continue
            reserved_rows.append((level, entry["layer"], entry["direction"].lower(), f"{entry['pitch']:.3f}",
                                  f"{entry['index']} of {entry['period']}", f"{positions[0]:.3f}",
                                  f"{entry['pitch'] * entry['period']:.3f}", len(positions)))

    checked = check_top(master, pins, top, failures)
    engines, spine = checked if checked else ([], (0.0, 0.0))

    for interface, count in runs.items():
        print(f"pin order: {interface:<14} {count} runs")
    for engine in engines:
        print(f"pin order: {engine['name']} {engine['orient']:<2} column {engine['column']} {engine['row']:<5} "
              f"{engine['facing']} of {len(pins)} pins face the spine, {engine['result']}")
    if failures:
        for failure in failures[:40]:
            print(f"pin order: FAIL {failure}")
        sys.exit(f"pin order: {len(failures)} failures; {args.rst} not written")
    write_rst(args.rst, args, master, pins, supplies, runs, reserved_rows, engines, spine)
    print(f"pin order: {len(pins)} signal pins of {len(engines)} engines face the spine; table in {args.rst}")


if __name__ == "__main__":
    main()
