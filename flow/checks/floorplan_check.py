#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rules"))
from layout import Def, Lef  # noqa: E402

# ============================================================================
# Targets (Tawny-TNR architecture, sections 7 and 8)
# ============================================================================

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_UM = 8.0
SIGNAL_LAYERS = {"engine": "M2-M6", "top": "M2-M7"}
CLOCK_LAYERS = {"engine": ["M5", "M6"], "top": ["M6", "M7"]}

# DEF orientation names of the plan's orientations
R0, MX, MY, R180 = "N", "FS", "FN", "S"


class Findings:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, passed, text):
        self.lines.append(f"  {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failed += 1

    def note(self, text):
        self.lines.append(f"  note  {text}")

    def title(self, text):
        self.lines.append("")
        self.lines.append(text)


def setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^\s*set\s+{name}\s+(\S+)", handle.read(), re.M)
    if not match:
        raise SystemExit(f"error: {path} sets no {name}")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, layout, rules):
        self.layout = layout
        self.registers = set(rules["registers"])
        self.pin_net = {}
        self.drivers = {}
        for net in layout.nets.values():
            if net.special:
                continue
            for owner, pin in net.connections:
                self.pin_net[(owner, pin)] = net.name
                if owner == "PIN":
                    port = layout.ports.get(pin)
                    if port and port.direction == "INPUT":
                        self.drivers[net.name] = (owner, pin)
                    continue
                master = layout.master(owner)
                if pin in master.pins and master.pins[pin].direction == "OUTPUT":
                    self.drivers[net.name] = (owner, pin)

    def root(self, net):
        """The driver of a net, looking back through buffers and inverters."""
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None
            owner, pin = self.drivers[net]
            if owner == "PIN":
                return owner, pin
            master = self.layout.master(owner)
            inputs = [name for name, lef_pin in master.pins.items()
                      if lef_pin.direction == "INPUT" and lef_pin.use not in ("POWER", "GROUND")]
            if not re.match(r"(CK)?(BUF|INV|HB)", master.name) or len(inputs) != 1:
                return owner, pin
            net = self.pin_net.get((owner, inputs[0]))
        return None

    def clock_of(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in self.drivers:
                return ""
            owner, pin = self.drivers[net]
            if owner == "PIN":
                return pin
            master = self.layout.master(owner)
            step = "CLK" if "CLK" in master.pins else "A"
            net = self.pin_net.get((owner, step))
        return ""

    def first_stage(self, component, clock):
        net = self.pin_net.get((component, "D"))
        if net is None or net not in self.drivers:
            return False
        owner, pin = self.drivers[net]
        if owner == "PIN":
            return True
        if self.layout.components[owner].master in self.registers:
            return self.clock_of(owner) != clock
        return False


# ============================================================================
# Engine
# ============================================================================

def engine_checks(args, layout, floorplan, rules, findings):
    lef = layout.lef
    die = layout.die
    width = die[2] - die[0]
    halo = float(setting(args.setup, "macro_halo"))
    utilization = float(setting(args.setup, "utilization"))

    findings.title("settings")
    findings.check(abs(utilization * 100 - UTILIZATION_PCT) < 1e-6,
                   f"starting utilization set to {utilization * 100:.1f}% (target {UTILIZATION_PCT:.0f}%)")
    layers = setting(args.setup, "signal_layers")
    findings.check(layers == SIGNAL_LAYERS["engine"], f"signal layers {layers} (engine M1-M6)")
    findings.check(rules["clock_layers"] == CLOCK_LAYERS["engine"],
                   f"clock layers {'-'.join(rules['clock_layers'])} for nets that drive buffers or gates")

    findings.title("utilization")
    margin = float(setting(args.setup, "core_margin"))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in floorplan.components.values():
        master = lef.masters[component.master]
        area = master.width * master.height
        if master.cls.startswith("BLOCK"):
            macros += area
        elif master.cls == "CORE":
            cells += area
    share = 100.0 * (cells + macros) / core_area
    findings.check(abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                   f"scan netlist cells {cells:.0f} um2 and macros {macros:.0f} um2 over a core of "
                   f"{core_area:.0f} um2: {share:.1f}%")

    findings.title("macros")
    found = {}
    for component in layout.components.values():
        name = unescape(component.name)
        match = re.fullmatch(r"u_line_store\.g_pair\[(\d)\]\.u_(even|odd)\.u_macro", name)
        if match:
            found[(int(match.group(1)), match.group(2))] = component
        match = re.fullmatch(r"u_mstate\..*u_bank_(\d)\.u_macro", name)
        if match:
            found[("state", int(match.group(1)))] = component
    findings.check(len(found) == 14, f"{len(found)} of 14 macros found by instance path")
    bank = 3 * (lef.masters["fakeram_256x128"].width + 10.0)
    for pair in range(6):
        west = pair < 3
        column = pair if west else pair - 3
        for word, expected in (("even", MY if west else R0), ("odd", R180 if west else MX)):
            component = found.get((pair, word))
            if component is None:
                findings.check(False, f"pair {pair} {word} macro missing")
                continue
            master = lef.masters[component.master]
            if west:
                place = core[0] + column * (master.width + 10.0)
            else:
                place = core[2] - master.width - column * (master.width + 10.0)
            findings.check(component.orient == expected and abs(component.x - place) < 0.1,
                           f"pair {pair} {word}: {component.orient} at x {component.x:.2f} "
                           f"(expected {expected} at {place:.2f}, pins towards the centre)")
        even, odd = found.get((pair, "even")), found.get((pair, "odd"))
        if even and odd:
            findings.check(even.y > odd.y, f"pair {pair}: even macro above the odd one")
            findings.check(odd.y >= core[1] + 10.0 - 0.3, f"pair {pair}: south strip of {odd.y - core[1]:.2f} um kept")
    for bank_index, expected in ((0, MY), (1, R0)):
        component = found.get(("state", bank_index))
        if component is None:
            findings.check(False, f"motion-state bank {bank_index} missing")
            continue
        master = lef.masters[component.master]
        top = component.y + master.height
        in_centre = core[0] + bank <= component.x and component.x + master.width <= core[2] - bank
        findings.check(component.orient == expected and in_centre and core[3] - top < 1.0,
                       f"motion-state bank {bank_index}: {component.orient} at the north end of the centre "
                       f"(top {top:.2f}, core top {core[3]:.2f})")

    findings.title("keep-outs")
    for key, component in sorted(found.items(), key=lambda item: str(item[0])):
        master = lef.masters[component.master]
        box = (component.x - halo, component.y - halo, component.x + master.width + halo,
               component.y + master.height + halo)
        inside = [row for row in layout.rows
                  if row[2] + 0.27 > box[1] + 1e-3 and row[2] < box[3] - 1e-3
                  and row[1] + row[4] * row[5] > box[0] + 1e-3 and row[1] < box[2] - 1e-3]
        cells = [other.name for other in layout.components.values()
                 if other is not component and lef.masters[other.master].cls.startswith("CORE")
                 and other.x + lef.masters[other.master].width > box[0] + 1e-3 and other.x < box[2] - 1e-3
                 and other.y + lef.masters[other.master].height > box[1] + 1e-3 and other.y < box[3] - 1e-3]
        findings.check(not inside and not cells,
                       f"{unescape(component.name)}: halo of {halo} um holds {len(inside)} rows and {len(cells)} cells")

    findings.title("pins")
    clocks = ("clk_core", "clk_ring")
    centre = (die[0] + die[2]) / 2
    south = []
    for port in layout.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if not port.shapes:
            findings.check(False, f"{port.name} has no placed shape")
            continue
        layer, x1, y1, x2, y2 = port.shapes[0]
        on_south = y1 <= die[1] + 0.2
        wanted = ("M6",) if port.name in clocks else ("M5", "M3")
        if not on_south or layer not in wanted:
            findings.check(False, f"{port.name} on {layer} at ({x1:.2f} {y1:.2f}): expected the south edge on {'/'.join(wanted)}")
        south.append((port.name, (x1 + x2) / 2))
    findings.check(len(south) == sum(1 for port in layout.ports.values() if port.use not in ("POWER", "GROUND")),
                   f"{len(south)} signal pins read on the south edge")
    position = dict(south)
    if "clk_core" in position:
        findings.check(abs(position["clk_core"] - centre) < 2.0,
                       f"clk_core at x {position['clk_core']:.2f}, die centre {centre:.2f}")
    window = [x for name, x in south if name.startswith("win_")]
    output = [x for name, x in south if name.startswith("out_")]
    if window and output and "clk_core" in position:
        findings.check(max(window) < position["clk_core"] < min(output),
                       "window pins west of clk_core, output pins east of it")
    power = [port for port in layout.ports.values() if port.use in ("POWER", "GROUND")]
    findings.check(power and all(shape[0] == "M6" for port in power for shape in port.shapes),
                   f"{sum(len(port.shapes) for port in power)} supply pin shapes, all on M6")

    return 16, {chain: ("clk_ring" if chain == 15 else "clk_core") for chain in range(16)}


# ============================================================================
# Top
# ============================================================================

def top_checks(args, layout, floorplan, rules, findings):
    lef = layout.lef
    die = layout.die
    findings.title("settings")
    layers = setting(args.setup, "signal_layers")
    findings.check(layers == SIGNAL_LAYERS["top"], f"signal layers {layers} (top M1-M7)")
    findings.check(rules["clock_layers"] == CLOCK_LAYERS["top"],
                   f"clock layers {'-'.join(rules['clock_layers'])} for nets that drive buffers or gates")

    findings.title("engines")
    engines = {}
    for component in layout.components.values():
        match = re.fullmatch(r"u_engine_(\d)", unescape(component.name))
        if match:
            engines[int(match.group(1))] = component
    findings.check(len(engines) == 8, f"{len(engines)} of 8 engines")
    if len(engines) == 8:
        master = lef.masters[engines[0].master]
        for column in range(4):
            north, south = engines[2 * column], engines[2 * column + 1]
            findings.check(north.orient == R0 and south.orient == MX and abs(north.x - south.x) < 0.1
                           and north.y > south.y,
                           f"column {column}: u_engine_{2 * column} {north.orient} north, "
                           f"u_engine_{2 * column + 1} {south.orient} south")
            if column:
                gap = north.x - (engines[2 * column - 2].x + master.width)
                findings.check(0 <= gap <= CHANNEL_UM + 1e-3, f"channel west of column {column}: {gap:.2f} um")
        spine = engines[0].y - (engines[1].y + master.height)
        findings.check(30.0 <= spine <= 50.0, f"spine {spine:.2f} um between the rows")
        strip = die[3] - (engines[0].y + master.height)
        findings.check(strip >= 12.0 - 0.3, f"north strip {strip:.2f} um")

    findings.title("pins")
    width = die[2] - die[0]
    for port in layout.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if not port.shapes:
            findings.check(False, f"{port.name} has no placed shape")
            continue
        layer, x1, y1, x2, y2 = port.shapes[0]
        north = y2 >= die[3] - 1e-3
        west = x1 <= die[0] + 1e-3
        if port.name.startswith("axi_") or port.name == "clk_core":
            middle = abs((x1 + x2) / 2 - (die[0] + die[2]) / 2) < width / 4
            if not (north and middle) or (port.name == "clk_core" and layer != "M7"):
                findings.check(False, f"{port.name} on {layer} at ({x1:.2f} {y2:.2f}): expected north centre")
        elif not west:
            findings.check(False, f"{port.name} at ({x1:.2f} {y1:.2f}): expected the west edge")
    findings.check(True, "AXI and clk_core pins north centre, the others west, where no line above says otherwise")
    return 32, {chain: ("clk_ring" if chain >= 30 else "clk_core") for chain in range(32)}


# ============================================================================
# Scan chains
# ============================================================================

def chain_checks(args, layout, rules, count, clocks, findings):
    findings.title("scan chains")
    netlist = Netlist(layout, rules)
    with open(args.chains) as handle:
        chains = [line.split() for line in handle if line.startswith("chain ")]
    findings.check(len(chains) == count, f"{len(chains)} chains written, {count} expected")
    # Falling-edge flops stay out of the chains, which shift on one edge
    unscanned = [name for name, component in layout.components.items()
                 if re.match(r"DFFHQNx", component.master)]
    findings.check(not unscanned, f"{len(unscanned)} rising-edge flops left unscanned")
    lengths = []
    for words in chains:
        index, clock, length, elements = int(words[1]), words[2], int(words[3]), words[4:]
        lengths.append(length)
        findings.check(clocks.get(index) == clock, f"chain {index} on {clock} (expected {clocks.get(index)})")
        previous = ("PIN", f"scan_in[{index}]")
        broken = []
        mixed = []
        blocks = 0
        last = None
        for element in elements:
            instance, _, pins = element.partition(":")
            component = layout.components.get(instance)
            if component is None:
                broken.append(f"{instance} missing")
                break
            master = layout.lef.masters[component.master]
            if master.cls.startswith("BLOCK"):
                blocks += 1
                in_pin, out_pin = pins.split(":")
            else:
                in_pin, out_pin = "SI", "QN"
                element_clock = netlist.clock_of(component.name)
                if element_clock != clock:
                    mixed.append(f"{instance} on {element_clock}")
                last = component.name
            if netlist.root(netlist.pin_net.get((component.name, in_pin))) != previous:
                broken.append(f"{instance} {in_pin}")
            previous = (component.name, out_pin)
        if netlist.root(netlist.pin_net.get(("PIN", f"scan_out[{index}]"))) != previous:
            broken.append("scan_out")
        if last is not None and previous == (last, "QN") and netlist.first_stage(last, clock):
            broken.append(f"ends on the synchronizer first stage {last}")
        findings.check(not broken and not mixed,
                       f"chain {index}: {length} elements{', ' + str(blocks) + ' engine chains' if blocks else ''}"
                       + (f"; broken at {', '.join(broken[:3])}" if broken else "")
                       + (f"; other clocks {', '.join(mixed[:3])}" if mixed else ""))
        if args.level == "top":
            findings.check(blocks == 4, f"chain {index} joins {blocks} engine chains (4 expected)")
    if args.level == "engine" and lengths:
        core = lengths[:15]
        findings.check(max(core) - min(core) <= 1, f"clk_core chains of {min(core)} to {max(core)} flops")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    layout = Def(lef).read(args.def_file)
    floorplan = Def(lef).read(args.floorplan_def)
    with open(args.rules) as handle:
        rules = json.load(handle)

    findings = Findings()
    findings.lines.append(f"floorplan check of {args.def_file} ({layout.design}), {args.level} targets")
    findings.lines.append(f"read: {args.floorplan_def}, {args.chains}, {args.setup}, {args.rules}")
    if args.level == "engine":
        count, clocks = engine_checks(args, layout, floorplan, rules, findings)
    else:
        count, clocks = top_checks(args, layout, floorplan, rules, findings)
    chain_checks(args, layout, rules, count, clocks, findings)

    findings.lines.append("")
    findings.lines.append(f"{findings.failed} targets missed")
    findings.lines.append("FLOORPLAN PASS" if findings.failed == 0 else "FLOORPLAN FAIL")
    text = "\n".join(findings.lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if findings.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
