#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_netlist.py : placed engine netlist with one gate changed
# ----------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main(netlist, out_netlist):
    with open(netlist) as handle:
        text = handle.read()

    # nets that reach the data pin of a flop
    flop_data = set()
    for master, name, pins in INSTANCE.findall(text):
        if master.startswith(("SDF", "DFF")):
            for pin, net in PIN.findall(pins):
                if pin == "D":
                    flop_data.add(net.strip())

    # the first two-input AND straight before a flop becomes an OR
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        kind = re.match(r"AND2x2_ASAP7_75t_(\w+)$", master)
        if not kind:
            continue
        output = dict((pin, net.strip()) for pin, net in PIN.findall(pins)).get("Y")
        if output not in flop_data:
            continue
        start = match.start(1)
        text = text[:start] + f"OR2x2_ASAP7_75t_{kind.group(1)}" + text[start + len(master):]
        print(f"make_bad_netlist: {name} changed from {master} to OR2x2_ASAP7_75t_{kind.group(1)}, "
              f"driving {output}")
        break
    else:
        sys.exit("make_bad_netlist: no AND2 gate drives a flop's data pin")

    with open(out_netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_netlist.py NETLIST OUT_NETLIST")
    main(*sys.argv[1:])
