#!/usr/bin/env python3
"""Puts the gate and diffusion area that each port reaches in the layout on the pins of a block's abstract LEF."""

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_cells(paths):
    """Direction, class and OXIDE1 gate and diffusion areas of every cell pin."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read cell LEF {path}: {error.strerror}")
        cell = pin = None
        model = "OXIDE1"
        found = 0
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell = words[1]
                cells[cell] = {"class": "", "pins": {}}
                found += 1
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[cell]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                model = "OXIDE1"
                cells[cell]["pins"][pin] = {"direction": "", "gate": [], "diffusion": []}
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "DIRECTION":
                cells[cell]["pins"][pin]["direction"] = words[1]
            elif words[0] == "ANTENNAMODEL":
                model = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                try:
                    area = float(words[1])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: no area in '{line.strip()}'")
                if words[0] == "ANTENNADIFFAREA":
                    cells[cell]["pins"][pin]["diffusion"].append(area)
                elif model == "OXIDE1":
                    cells[cell]["pins"][pin]["gate"].append(area)
        if not found:
            raise Failure(f"cell LEF {path} holds no MACRO")
    return cells


def read_technology(path):
    """Routing layers from the bottom up, and the routing layers of every via."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read technology LEF {path}: {error.strerror}")
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)
    if not layers:
        raise Failure(f"technology LEF {path} holds no routing layer")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        vias[name] = {layer for layer in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M) if layer in layers}
    return layers, vias


def read_ports(path, layers, vias):
    """Instance masters and, for every net with a port, the cell pins on it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise Failure(f"{path} has no {name} section")
        return match.group(1)

    vias = dict(vias)
    for statement in section("VIAS").split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            vias[words[1]] = {word for word in words if word in layers}

    masters = {}
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]

    ports = {}
    for statement in section("NETS").split(";"):
        head, _, wiring = statement.partition("+")
        if "( PIN " not in head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        cells = [(inst, pin) for inst, pin in pins if inst != "PIN"]
        used = set()
        for word in wiring.split():
            if word in layers:
                used.add(word)
            elif word in vias:
                used |= vias[word]
        for name in [pin for inst, pin in pins if inst == "PIN"]:
            ports[name] = (cells, used)
    return masters, ports


def read_abstract(path):
    """The lines of the abstract, and per pin its line range, direction, use and layers."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read abstract {path}: {error.strerror}")
    pins = {}
    pin = None
    in_port = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1 and pin is None:
            pin = words[1]
            pins[pin] = {"first": number, "direction": "", "use": "SIGNAL", "layers": set()}
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:] == [pin]:
            pins[pin]["last"] = number
            pin = None
        elif words[0] == "END":
            in_port = False
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and in_port:
            pins[pin]["layers"].add(words[1])
    if pin is not None:
        raise Failure(f"pin {pin} in {path} has no END")
    if not pins:
        raise Failure(f"{path} holds no PIN")
    return lines, pins


def figures(port, cells, masters, connections):
    """Gate area on the port's net, and diffusion area of its drivers and antenna diodes."""
    gate = diffusion = 0.0
    diodes = 0
    for inst, pin in connections:
        if inst not in masters:
            raise Failure(f"port {port} reaches instance {inst}, which is not in the DEF's components")
        master = masters[inst]
        if master not in cells:
            raise Failure(f"port {port} reaches {inst}, a {master}, which no cell LEF holds")
        if pin not in cells[master]["pins"]:
            raise Failure(f"port {port} reaches pin {pin} of {inst}, which {master} does not have")
        cell_pin = cells[master]["pins"][pin]

        # A pin with figures on several layers counts with its smallest,
        # which is the cautious side for the gate and the diffusion alike.
        if "ANTENNACELL" in cells[master]["class"].split() or cell_pin["direction"] == "OUTPUT":
            if not cell_pin["diffusion"]:
                raise Failure(f"port {port} reaches {master}/{pin} ({inst}), which has no ANTENNADIFFAREA")
            diffusion += min(cell_pin["diffusion"])
            diodes += cell_pin["direction"] != "OUTPUT"
        else:
            if not cell_pin["gate"]:
                raise Failure(f"port {port} reaches {master}/{pin} ({inst}), which has no ANTENNAGATEAREA")
            gate += min(cell_pin["gate"])
    return gate, diffusion, diodes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract LEF of the block, as the router wrote it")
    parser.add_argument("def_file", metavar="def", help="final DEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--out", required=True, help="abstract with the figures")
    parser.add_argument("--report", help="file to which a summary line is added")
    args = parser.parse_args()

    layers, vias = read_technology(args.tech)
    cells = read_cells(args.lef)
    masters, ports = read_ports(args.def_file, layers, vias)
    lines, pins = read_abstract(args.abstract)

    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    # A cell joins the port at the highest layer on the wire between them, and
    # the figure names that layer. With one cell on the net that is the
    # highest layer of the whole net, which holds here because the flow
    # buffers every port.
    results = {}
    for name, pin in signal_pins.items():
        if name not in ports:
            raise Failure(f"pin {name} of the abstract matches no port net in the DEF")
        if len(pin["layers"]) != 1 or not pin["layers"] <= set(layers):
            raise Failure(f"pin {name} has shapes on {' '.join(sorted(pin['layers'])) or 'no layer'}, "
                          f"and one routing layer is expected")
        connections, used = ports[name]
        if len(connections) > 1:
            raise Failure(f"port {name} reaches {len(connections)} cell pins, and the layer at which each "
                          f"joins is only known for one")
        gate, diffusion, diodes = figures(name, cells, masters, connections)
        if pin["direction"] == "OUTPUT" and diffusion <= 0:
            raise Failure(f"output {name} reaches no cell pin with a diffusion area")
        if pin["direction"] == "INPUT" and connections and gate <= 0:
            raise Failure(f"input {name} reaches no cell pin with a gate area")
        layer = max(used | pin["layers"], key=layers.index)
        results[name] = (gate, diffusion, diodes, layer)

    missing = sorted(set(ports) - set(pins))
    if missing:
        raise Failure(f"ports of the DEF without a pin in the abstract: {' '.join(missing[:10])}")

    # Figures that the abstract carries already must be ours.
    agreed = 0
    for name, (gate, diffusion, _diodes, layer) in results.items():
        pin = pins[name]
        for line in lines[pin["first"]:pin["last"]]:
            words = line.split()
            if words[:1] not in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                continue
            ours = gate if words[0] == "ANTENNAGATEAREA" else diffusion
            theirs = words[3] if words[2:3] == ["LAYER"] else "no layer"
            if abs(float(words[1]) - ours) > 1e-5 + 1e-6 * ours or theirs != layer:
                raise Failure(f"pin {name} has {words[0]} {words[1]} on {theirs} in the abstract, "
                              f"and the layout gives {ours:.6f} on {layer}")
            agreed += 1

    # Each pin gets the diffusion area ahead of its antenna model and the gate
    # area right after it, where the model is OXIDE1.
    starts = {pin["first"]: name for name, pin in pins.items() if name in results}
    output = []
    number = 0
    while number < len(lines):
        if number not in starts:
            output.append(lines[number])
            number += 1
            continue
        name = starts[number]
        gate, diffusion, _diodes, layer = results[name]
        block = [line for line in lines[number:pins[name]["last"] + 1]
                 if line.split()[:1] not in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"])]
        indent = re.match(r"\s*", block[1]).group(0)
        keywords = [line.split()[:1] for line in block]
        port = keywords.index(["PORT"])
        model = next((index for index, words in enumerate(keywords) if words == ["ANTENNAMODEL"]), None)
        if model is not None and block[model].split()[1] != "OXIDE1":
            raise Failure(f"pin {name} starts its antenna figures with model {block[model].split()[1]}, not OXIDE1")
        if gate > 0:
            line = f"{indent}ANTENNAGATEAREA {gate:.6f} LAYER {layer} ;"
            if model is None:
                block[port:port] = [f"{indent}ANTENNAMODEL OXIDE1 ;", line]
            else:
                block.insert(model + 1, line)
        if diffusion > 0:
            block.insert(port if model is None else model, f"{indent}ANTENNADIFFAREA {diffusion:.6f} LAYER {layer} ;")
        output.extend(block)
        number = pins[name]["last"] + 1

    with open(args.out, "w") as out:
        out.write("\n".join(output) + "\n")

    inputs = [name for name in results if pins[name]["direction"] == "INPUT"]
    outputs = [name for name in results if pins[name]["direction"] == "OUTPUT"]
    open_inputs = sorted(name for name in inputs if not ports[name][0])
    gates = [results[name][0] for name in inputs if results[name][0] > 0]
    drivers = [results[name][1] for name in outputs]
    summary = (f"lef antenna: gate area on {len(gates)} of {len(inputs)} inputs "
               f"({min(gates):.4f} to {max(gates):.4f} um2), diffusion area on {len(drivers)} outputs "
               f"({min(drivers):.4f} to {max(drivers):.4f} um2), "
               f"{sum(result[2] for result in results.values())} antenna diodes on port nets, "
               f"{agreed} figures of the abstract's own agree, inputs that reach no cell: {' '.join(open_inputs)}")
    print(summary)
    if args.report:
        with open(args.report, "a") as report:
            report.write(summary + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"lef_antenna: {failure}")
