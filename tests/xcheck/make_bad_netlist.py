#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_netlist.py : engine netlist with one output flop never reset
# ----------------------------------------------------------------------------

import re
import sys

# The flop that drives req_valid loads its own output, so from an unknown
# start it stays unknown through and after reset.
VICTIM = r"u_win_in\.req_valid\$\S*"
PIN = re.compile(r"\.(QN|D)\(([^()]*)\)")


def main(netlist, out_netlist):
    with open(netlist) as handle:
        text = handle.read()

    flop = re.compile(r"^\s*DFFHQN\w+\s+\\" + VICTIM + r"\s*\((.*?)\);", re.M | re.S)
    match = flop.search(text)
    if match is None:
        sys.exit(f"make_bad_netlist: no req_valid flop in {netlist}")
    pins = dict(PIN.findall(match.group(1)))
    if "QN" not in pins or "D" not in pins:
        sys.exit("make_bad_netlist: req_valid flop without D or QN")
    body = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", match.group(1))

    with open(out_netlist, "w") as handle:
        handle.write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"make_bad_netlist: req_valid flop holds its own output in {out_netlist}")


if __name__ == "__main__":
    main(*sys.argv[1:])
