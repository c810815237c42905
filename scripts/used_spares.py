#!/usr/bin/env python3
"""Lists the spare flops of a netlist that are in use, as a plusarg for the x-check bench."""

import argparse
import fnmatch
import sys

from scan_chains import SPARE_PATTERN, read_directions, read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances = read_netlist(args.netlist)

    loaded = set()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "INPUT":
                loaded.add(net)

    # A spare flop is in use once its output drives a load.
    used = []
    for name, (cell, pins) in sorted(instances.items()):
        if not fnmatch.fnmatchcase(name, SPARE_PATTERN) or cell not in directions:
            continue
        if "CLK" not in directions[cell] or "GCLK" in directions[cell]:
            continue
        if any(directions[cell].get(pin) == "OUTPUT" and net in loaded for pin, net in pins.items()):
            used.append(name)
    print("+used_spares=" + ",".join(used))
    print(f"{len(used)} spare flops in use: {' '.join(used) or 'none'}", file=sys.stderr)


if __name__ == "__main__":
    main()
