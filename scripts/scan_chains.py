#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their lengths for the shift bench."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CHAINS = 9
COMPUTE_CHAINS = range(0, 8)
FABRIC_CHAIN = 8
# Spare flops stay off the chains, and only their names set them apart. They
# are plain flops held in reset, clocked or not, so a chain through them
# would test nothing.
SPARE_PATTERN = "spare_*"


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and cell:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1]
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name] = (cell, {pin: net for pin, net in connection.findall(pins) if net})
    # An assign joins two nets like a buffer.
    for number, (target, source) in enumerate(re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body, re.M)):
        instances[f"assign {number}"] = ("assign", {"A": source, "X": target})
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file of +chainN and +invertN for the bench")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    directions["assign"] = {"A": "INPUT", "X": "OUTPUT"}
    instances = read_netlist(args.netlist)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            sys.exit(f"{name} is a {cell}, which no LEF file describes")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    def inputs_of(name):
        cell, pins = instances[name]
        return [pins[pin] for pin in pins if directions[cell].get(pin) == "INPUT"]

    # Nets that carry scan_en, through buffers and pairs of inverters
    polarity = {"scan_en": 1}
    grew = True
    while grew:
        grew = False
        for name, (cell, pins) in instances.items():
            source = pins.get("A")
            target = pins.get("X") or pins.get("Y")
            if source not in polarity or target is None or target in polarity or len(inputs_of(name)) != 1:
                continue
            if re.match(r"assign$|sg13g2_buf_", cell):
                polarity[target] = polarity[source]
            elif re.match(r"sg13g2_inv_", cell):
                polarity[target] = 1 - polarity[source]
            else:
                continue
            grew = True
    enable_nets = {net for net, level in polarity.items() if level}

    def clock_root(net):
        for _ in range(len(instances)):
            if net in ("clk", "hclk"):
                return net
            if net not in drivers:
                return None
            name, _pin = drivers[net]
            cell, pins = instances[name]
            if "GCLK" in pins and "CLK" in pins:
                net = pins["CLK"]
            elif len(inputs_of(name)) == 1:
                net = inputs_of(name)[0]
            else:
                return None
        return None

    all_flops = {name for name, (cell, _pins) in instances.items()
                 if "CLK" in directions[cell] and "GCLK" not in directions[cell]}
    spares = {name for name in all_flops if fnmatch.fnmatchcase(name, SPARE_PATTERN)}
    scan_flops = {name for name in all_flops - spares if "SCD" in instances[name][1]}
    findings = []
    chains = {}
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops = []
        invert = 0
        known = len(findings)
        for _ in range(len(instances) + 1):
            if net == f"scan_in[{index}]":
                break
            if net not in drivers:
                findings.append(f"chain {index} stops at net {net}, which nothing drives")
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            inputs = inputs_of(name)
            if name in scan_flops:
                flops.append(name)
                invert ^= pin == "Q_N"
                net = pins["SCD"]
            elif len(inputs) == 1 and re.match(r"assign$|sg13g2_(buf|dlygate|dlyb)", cell):
                net = inputs[0]
            elif len(inputs) == 1 and re.match(r"sg13g2_inv_", cell):
                invert ^= 1
                net = inputs[0]
            elif re.match(r"sg13g2_and2_", cell) and len(inputs) == 2 and sum(n in enable_nets for n in inputs) == 1:
                net = next(n for n in inputs if n not in enable_nets)
            else:
                findings.append(f"chain {index} passes {name} ({cell}), which is no buffer, inverter, scan flop or scan_en gate")
                break
        else:
            findings.append(f"chain {index} loops without reaching scan_in[{index}]")
        if not flops and len(findings) == known:
            findings.append(f"chain {index} holds no flop")
        chains[index] = (list(reversed(flops)), invert)

    # Every scan flop in exactly one chain, and the chain of its own clock
    seen = defaultdict(list)
    for index, (flops, _invert) in chains.items():
        for flop in flops:
            seen[flop].append(index)
            root = clock_root(instances[flop][1].get("CLK", ""))
            wanted = "hclk" if index == FABRIC_CHAIN else "clk"
            if root != wanted:
                findings.append(f"chain {index} holds {flop}, which is clocked from {root}, not {wanted}")
    for flop, indices in seen.items():
        if len(indices) > 1:
            findings.append(f"{flop} is in chains {indices}")
    missing = sorted(all_flops - spares - set(seen))
    if missing:
        findings.append(f"{len(missing)} flops are in no chain, such as {missing[0]}")

    for index, (flops, invert) in chains.items():
        print(f"chain {index}: {len(flops)} flops{', inverting' if invert else ''}")
    print(f"scan flops: {len(scan_flops)}, in chains: {sum(len(f) for f, _ in chains.values())}")
    print(f"{len(spares)} spare flops left out ({SPARE_PATTERN})")
    for text in findings[:20]:
        print(f"FAIL: {text}")
    if findings:
        sys.exit(f"scan chains: {len(findings)} findings")

    with open(args.plusargs, "w") as out:
        for index, (flops, invert) in chains.items():
            out.write(f"+chain{index}={len(flops)} +invert{index}={invert}\n")


if __name__ == "__main__":
    main()
