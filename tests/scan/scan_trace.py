#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_trace.py : chain lengths and polarity traced through a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Reader, pin_bits  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")


class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, reader):
        self.reader = reader
        self.chains = {}

    def direction(self, master, pin_bit):
        module = self.reader.modules.get(master)
        if module is None:
            raise TraceError(f"no model or netlist for {master}")
        port = module.ports.get(pin_bit.split("[")[0])
        return port[0] if port else None

    def drivers(self, module):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)

        drivers = {}
        connections = []
        for name, (kind, _, _) in module.ports.items():
            if kind == "input":
                for bit in module.bits(name):
                    drivers[find(bit)] = ("port", bit)
        for master, name, pins in module.instances:
            bits = pin_bits(self.reader, module, master, pins)
            connections.append(bits)
            for pin_bit, net in bits.items():
                if self.direction(master, pin_bit) == "output":
                    if find(net) in drivers:
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    drivers[find(net)] = (len(connections) - 1, pin_bit)
        return find, drivers, connections

    def clock_port(self, module, find, drivers, connections, net):
        """The input port that clocks a net, back through buffers, inverters
        and clock gates."""
        for _ in range(64):
            driver = drivers.get(find(net))
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            position, _ = driver
            master = module.instances[position][0]
            pins = connections[position]
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                return None
            if net is None:
                return None
        return None

    def trace(self, name, count):
        """Each chain of module name, traced back from scan_out to scan_in:
        {index: (flops, inverting, engine chains, clock ports)}."""
        if name in self.chains:
            return self.chains[name]
        module = self.reader.modules.get(name)
        if module is None:
            raise TraceError(f"module {name} not found in the netlists")
        find, drivers, connections = self.drivers(module)
        result = {}
        for index in range(count):
            net = find(f"scan_out[{index}]")
            flops = inversions = blocks = 0
            clocks = set()
            seen = set()
            while True:
                if net in seen:
                    raise TraceError(f"{name} chain {index}: loop at net {net}")
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    raise TraceError(f"{name} chain {index}: net {net} has no driver "
                                     f"after {flops} flops")
                if driver[0] == "port":
                    if driver[1] != f"scan_in[{index}]":
                        raise TraceError(f"{name} chain {index}: reaches input {driver[1]}, not scan_in[{index}]")
                    break
                position, pin = driver
                master, instance, _ = module.instances[position]
                pins = connections[position]
                if SCAN_FLOP.match(master) and pin in ("QN", "Q"):
                    flops += 1
                    inversions += pin == "QN"
                    clocks.add(self.clock_port(module, find, drivers, connections, pins.get("CLK", "")))
                    net = pins.get("SI")
                elif INVERTER.match(master):
                    inversions += 1
                    net = pins.get("A")
                elif BUFFER.match(master):
                    net = pins.get("A")
                elif master in self.reader.modules and re.fullmatch(r"scan_out\[\d+\]", pin) \
                        and "scan_in" in self.reader.modules[master].ports:
                    inner = int(pin[9:-1])
                    sub_count = self.reader.modules[master].ports["scan_out"][1] + 1
                    sub = self.trace(master, sub_count)[inner]
                    flops += sub[0]
                    inversions += sub[1]
                    blocks += 1
                    for port in sub[3]:
                        inner_net = pins.get(port) if port else None
                        clocks.add(self.clock_port(module, find, drivers, connections, inner_net)
                                   if inner_net else None)
                    net = pins.get(f"scan_in[{inner}]")
                else:
                    raise TraceError(f"{name} chain {index}: driven by {instance} ({master}.{pin}) "
                                     f"after {flops} flops")
                if net is None:
                    raise TraceError(f"{name} chain {index}: {instance} has no scan input connected")
                net = find(net)
            result[index] = (flops, inversions % 2, blocks, sorted(clocks, key=str))
        self.chains[name] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, traced from each scan_out")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--ring-chains", type=int, nargs="*", default=[],
                        help="chains on clk_ring; the others must be on clk_core")
    parser.add_argument("--hex", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    reader = Reader()
    for path in args.models + args.netlist:
        if not os.path.exists(path):
            sys.exit(f"scan_trace: {path} is missing")
        reader.read(path)

    lines = [f"scan chains of {args.top} traced in {' '.join(args.netlist)}"]
    try:
        chains = Tracer(reader).trace(args.top, args.chains)
    except TraceError as error:
        lines.append(f"FAIL  {error}")
        chains = None
    failed = chains is None
    if chains is not None:
        lines.append(f"{'chain':>5}  {'flops':>6}  {'inverting':>9}  {'engine chains':>13}  clock")
        for index, (flops, inverting, blocks, clocks) in sorted(chains.items()):
            expected = "clk_ring" if index in args.ring_chains else "clk_core"
            wrong = clocks != [expected]
            failed |= wrong
            lines.append(f"{index:>5}  {flops:>6}  {inverting:>9}  {blocks:>13}  {' '.join(map(str, clocks))}"
                         + (f"  FAIL  expected {expected} alone" if wrong else ""))
        lines.append(f"total  {sum(chain[0] for chain in chains.values()):>6}")
        with open(args.hex, "w") as handle:
            for index, (flops, inverting, _, _) in sorted(chains.items()):
                handle.write(f"{(inverting << 31) | flops:08x}\n")
    lines.append("TRACE FAIL" if failed else "TRACE PASS")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
