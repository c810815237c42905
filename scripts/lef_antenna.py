#!/usr/bin/env python3
"""Puts the gate and diffusion area that each port reaches in the layout on the pins of a block's abstract LEF."""

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_cells(paths):
    """Direction, class, OXIDE1 gate and diffusion areas and shapes of every cell pin."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read cell LEF {path}: {error.strerror}")
        cell = pin = layer = None
        in_port = False
        model = "OXIDE1"
        found = 0
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell = words[1]
                cells[cell] = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
                found += 1
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[cell]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] in ("SIZE", "ORIGIN") and pin is None:
                try:
                    pair = (float(words[1]), float(words[3] if words[0] == "SIZE" else words[2]))
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                cells[cell]["size" if words[0] == "SIZE" else "origin"] = pair
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                model = "OXIDE1"
                in_port = False
                cells[cell]["pins"][pin] = {"direction": "", "gate": [], "diffusion": [], "shapes": [],
                                            "unread": []}
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "PORT":
                in_port = True
                layer = None
            elif words[0] == "END" and in_port:
                in_port = False
            elif in_port:
                shapes = cells[cell]["pins"][pin]
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer is not None:
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        shapes["shapes"].append((layer, tuple(float(value) for value in values[:4])))
                    except ValueError:
                        raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                else:
                    shapes["unread"].append(f"{path}:{number}")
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


# DEF orientations, turning a point about the origin
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def turned_box(orient, box, dx=0, dy=0):
    """A box turned by a DEF orientation and then moved by (dx, dy)."""
    corners = [TURNS[orient](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = sorted(x for x, _ in corners)
    ys = sorted(y for _, y in corners)
    return (xs[0] + dx, ys[0] + dy, xs[1] + dx, ys[1] + dy)


def parse_wiring(net, words, layers, vias):
    """Shapes of a net's ROUTED, FIXED and COVER wiring as (level, [(layer, box), ...]) pieces."""
    pieces = []
    layer = point = None
    index = 0

    def coordinates(count):
        nonlocal index
        if words[index] != "(":
            raise Failure(f"net {net}: cannot read its wiring at '{' '.join(words[index:index + 8])}'")
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (count, count + 1) or not all(re.fullmatch(r"-?\d+|\*", v) for v in values):
            raise Failure(f"net {net}: cannot read the point '{' '.join(words[index:end + 1])}'")
        index = end + 1
        return values[:count]

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            if index + 1 >= len(words) or words[index + 1] not in layers:
                raise Failure(f"net {net}: {word} is not followed by a routing layer")
            layer = words[index + 1]
            point = None
            index += 2
        elif layer is None:
            raise Failure(f"net {net}: cannot read its wiring at '{' '.join(words[index:index + 8])}'")
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            x, y = coordinates(2)
            if point is None and "*" in (x, y):
                raise Failure(f"net {net}: a path on {layer} starts with '*'")
            new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            if point is None:
                pieces.append((layers.index(layer), [(layer, new + new)]))
            else:
                if new[0] != point[0] and new[1] != point[1]:
                    raise Failure(f"net {net}: a diagonal wire on {layer} at {point}")
                box = (min(point[0], new[0]), min(point[1], new[1]), max(point[0], new[0]), max(point[1], new[1]))
                pieces.append((layers.index(layer), [(layer, box)]))
            point = new
        elif word == "VIRTUAL":
            index += 1
            x, y = coordinates(2)
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
        elif word == "RECT":
            index += 1
            offsets = [int(value) for value in coordinates(4) if value != "*"]
            if point is None or len(offsets) != 4:
                raise Failure(f"net {net}: a RECT on {layer} without a point")
            box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
            pieces.append((layers.index(layer), [(layer, box)]))
        elif word in vias:
            ends = sorted(vias[word], key=layers.index)
            if point is None or len(ends) != 2 or layer not in ends:
                raise Failure(f"net {net}: via {word} on {layer} joins {' '.join(ends) or 'no routing layer'}")
            pieces.append((layers.index(ends[1]), [(end, point + point) for end in ends]))
            layer = ends[1] if layer == ends[0] else ends[0]
            index += 1
            if index < len(words) and words[index] in TURNS:
                index += 1
        else:
            raise Failure(f"net {net}: cannot read its wiring at '{' '.join(words[index:index + 8])}'")
    return pieces


def read_design(path, layers, vias):
    """Units, placed instances, port shapes and, for every net with a port, its cell pins and wiring."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise Failure(f"{path} has no {name} section")
        return match.group(1)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path} gives no distance units")

    vias = dict(vias)
    for statement in section("VIAS").split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            vias[words[1]] = {word for word in words if word in layers}

    instances = {}
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        spot = None
        if place is not None and len(words) > place + 5:
            spot = (int(words[place + 2]), int(words[place + 3]), words[place + 5])
        instances[words[1]] = (words[2], spot)

    # Port shapes in DEF units, with the pin's orientation applied
    port_shapes = {}
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = []
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER":
                start = words.index("(", index)
                corners = [value for value in words[start:start + 8] if value not in "()"]
                if len(corners) != 4 or not all(re.fullmatch(r"-?\d+", value) for value in corners):
                    raise Failure(f"pin {words[1]}: cannot read its shape on {words[index + 1]}")
                pending.append((words[index + 1], tuple(int(value) for value in corners)))
            elif word in ("POLYGON", "VIA"):
                pending.append((None, word))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in TURNS:
                    raise Failure(f"pin {words[1]} is placed with the unknown orientation {orient}")
                for layer, box in pending:
                    shapes.append((layer, box if layer is None else turned_box(orient, box, x, y)))
                pending = []
        port_shapes[words[1]] = shapes

    ports = {}
    for statement in section("NETS").split(";"):
        if "( PIN " not in statement:
            continue
        words = statement.split()
        head = words[:words.index("+")] if "+" in words else words
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
        cells = [(inst, pin) for inst, pin in pins if inst != "PIN"]
        wiring = []
        attribute = None
        for word in words[len(head):]:
            if word == "+":
                attribute = None
            elif attribute is None:
                attribute = word
                if attribute not in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ROUTED", "FIXED", "COVER"):
                    raise Failure(f"net {head[1]}: cannot read its attribute {word}")
                if attribute in ("ROUTED", "FIXED", "COVER"):
                    wiring.append(word)
            elif attribute in ("ROUTED", "FIXED", "COVER"):
                wiring.append(word)
        pieces = parse_wiring(head[1], wiring, layers, vias)
        for name in [pin for inst, pin in pins if inst == "PIN"]:
            ports[name] = (cells, pieces)
    return int(units.group(1)), instances, port_shapes, ports


def cell_pin_shapes(port, inst, pin, instances, cells, units):
    """Shapes of an instance's pin in DEF units, from its placement and its cell's LEF."""
    master, spot = instances[inst]
    cell = cells[master]
    shapes = cell["pins"][pin]
    if spot is None:
        raise Failure(f"port {port} reaches {inst}, which is not placed")
    if shapes["unread"] or not shapes["shapes"]:
        raise Failure(f"port {port} reaches {master}/{pin} ({inst}), whose pin shapes are not all RECTs "
                      f"({' '.join(shapes['unread'][:3]) or 'none'})")
    if cell["size"] is None:
        raise Failure(f"port {port} reaches {inst}, a {master}, which has no SIZE")

    # A cell turns about its origin, and its placement is the lower left of
    # the turned outline.
    x, y, orient = spot
    if orient not in TURNS:
        raise Failure(f"port {port} reaches {inst}, placed with the unknown orientation {orient}")
    width, height = (round(value * units) for value in cell["size"])
    outline = turned_box(orient, (0, 0, width, height))
    result = []
    for layer, box in shapes["shapes"]:
        box = tuple(round((value + cell["origin"][index % 2]) * units) for index, value in enumerate(box))
        result.append((layer, turned_box(orient, box, x - outline[0], y - outline[1])))
    return result


def join_levels(port_shapes, pieces, cell_shapes, layers):
    """For each cell pin, the lowest layer up to which a wire path joins it to the port.

    Pieces are taken in order of their highest layer and merged where they
    touch. A cell joins at the layer whose pieces first bring it into the
    port's group, which is the lowest highest layer over all paths.
    """
    items = [(max(layers.index(layer) for layer, _ in port_shapes), port_shapes)]
    items += [(min(layers.index(layer) for layer, _ in shapes), shapes) for shapes in cell_shapes]
    items += pieces
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def touch(first, second):
        return any(layer == other and box[0] <= edge[2] and edge[0] <= box[2]
                   and box[1] <= edge[3] and edge[1] <= box[3]
                   for layer, box in first for other, edge in second)

    joined = {}
    placed = []
    for level in sorted({item[0] for item in items}):
        for index, (item_level, shapes) in enumerate(items):
            if item_level != level:
                continue
            for other in placed:
                if touch(shapes, items[other][1]):
                    parent[root(index)] = root(other)
            placed.append(index)
        for cell in range(1, len(cell_shapes) + 1):
            if cell not in joined and cell in placed and 0 in placed and root(cell) == root(0):
                joined[cell] = level
    return [joined.get(cell) for cell in range(1, len(cell_shapes) + 1)]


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


def contributions(port, cells, masters, connections):
    """Kind ("gate" or "diffusion"), area and diode flag of every cell pin on a port's net."""
    result = []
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
            result.append(("diffusion", min(cell_pin["diffusion"]), cell_pin["direction"] != "OUTPUT"))
        else:
            if not cell_pin["gate"]:
                raise Failure(f"port {port} reaches {master}/{pin} ({inst}), which has no ANTENNAGATEAREA")
            result.append(("gate", min(cell_pin["gate"]), False))
    return result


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
    units, instances, port_shapes, ports = read_design(args.def_file, layers, vias)
    masters = {inst: master for inst, (master, _spot) in instances.items()}
    lines, pins = read_abstract(args.abstract)

    # A cell joins the port once the highest layer on its wire path is made,
    # and where the net branches we take the path whose highest layer is
    # lowest. The figure on a layer is all the area joined by then, as the
    # chip's antenna check reads a pin's figures by layer.
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    results = {}
    for name, pin in signal_pins.items():
        if name not in ports:
            raise Failure(f"pin {name} of the abstract matches no port net in the DEF")
        if len(pin["layers"]) != 1 or not pin["layers"] <= set(layers):
            raise Failure(f"pin {name} has shapes on {' '.join(sorted(pin['layers'])) or 'no layer'}, "
                          f"and one routing layer is expected")
        connections, pieces = ports[name]
        shapes = port_shapes.get(name, [])
        if not shapes or any(layer is None for layer, _box in shapes):
            raise Failure(f"port {name} has no shape in the DEF's pins, or one that is not a rectangle")
        if {layer for layer, _box in shapes} != pin["layers"]:
            raise Failure(f"port {name} lies on {' '.join(sorted({layer for layer, _box in shapes}))} in the DEF "
                          f"and on {' '.join(pin['layers'])} in the abstract")
        areas = contributions(name, cells, masters, connections)
        cell_shapes = [cell_pin_shapes(name, inst, cell_pin, instances, cells, units)
                       for inst, cell_pin in connections]
        levels = join_levels(shapes, pieces, cell_shapes, layers)
        for (inst, cell_pin), level in zip(connections, levels):
            if level is None:
                raise Failure(f"port {name}: the wiring does not reach pin {cell_pin} of {inst} ({masters[inst]})")

        figures = {"gate": {}, "diffusion": {}}
        for (kind, area, _diode), level in sorted(zip(areas, levels), key=lambda pair: pair[1]):
            joined = figures[kind]
            joined[layers[level]] = (list(joined.values())[-1] if joined else 0.0) + area
        diodes = sum(diode for _kind, _area, diode in areas)
        if pin["direction"] == "OUTPUT" and not figures["diffusion"]:
            raise Failure(f"output {name} reaches no cell pin with a diffusion area")
        if pin["direction"] == "INPUT" and connections and not figures["gate"]:
            raise Failure(f"input {name} reaches no cell pin with a gate area")
        results[name] = (figures, diodes)

    missing = sorted(set(ports) - set(pins))
    if missing:
        raise Failure(f"ports of the DEF without a pin in the abstract: {' '.join(missing[:10])}")

    # Figures that the abstract carries already must be ours, on the same layer.
    agreed = 0
    for name, (figures, _diodes) in results.items():
        pin = pins[name]
        for line in lines[pin["first"]:pin["last"]]:
            words = line.split()
            if words[:1] not in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                continue
            ours = figures["gate" if words[0] == "ANTENNAGATEAREA" else "diffusion"]
            theirs = words[3] if words[2:3] == ["LAYER"] else "no layer"
            if theirs not in ours or abs(float(words[1]) - ours[theirs]) > 1e-5 + 1e-6 * ours[theirs]:
                given = ", ".join(f"{area:.6f} on {layer}" for layer, area in ours.items()) or "none"
                raise Failure(f"pin {name} has {words[0]} {words[1]} on {theirs} in the abstract, "
                              f"and the layout gives {given}")
            agreed += 1

    # Each pin gets its diffusion areas ahead of its antenna model and its gate
    # areas right after it, where the model is OXIDE1, from the lowest layer up.
    starts = {pin["first"]: name for name, pin in pins.items() if name in results}
    output = []
    number = 0
    while number < len(lines):
        if number not in starts:
            output.append(lines[number])
            number += 1
            continue
        name = starts[number]
        figures, _diodes = results[name]
        block = [line for line in lines[number:pins[name]["last"] + 1]
                 if line.split()[:1] not in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"])]
        indent = re.match(r"\s*", block[1]).group(0)
        keywords = [line.split()[:1] for line in block]
        port = keywords.index(["PORT"])
        model = next((index for index, words in enumerate(keywords) if words == ["ANTENNAMODEL"]), None)
        if model is not None and block[model].split()[1] != "OXIDE1":
            raise Failure(f"pin {name} starts its antenna figures with model {block[model].split()[1]}, not OXIDE1")
        gates = [f"{indent}ANTENNAGATEAREA {area:.6f} LAYER {layer} ;" for layer, area in figures["gate"].items()]
        if gates:
            if model is None:
                block[port:port] = [f"{indent}ANTENNAMODEL OXIDE1 ;"] + gates
            else:
                block[model + 1:model + 1] = gates
        diffusions = [f"{indent}ANTENNADIFFAREA {area:.6f} LAYER {layer} ;"
                      for layer, area in figures["diffusion"].items()]
        at = port if model is None else model
        block[at:at] = diffusions
        output.extend(block)
        number = pins[name]["last"] + 1

    with open(args.out, "w") as out:
        out.write("\n".join(output) + "\n")

    inputs = [name for name in results if pins[name]["direction"] == "INPUT"]
    outputs = [name for name in results if pins[name]["direction"] == "OUTPUT"]
    open_inputs = sorted(name for name in inputs if not ports[name][0])
    gates = [list(results[name][0]["gate"].values())[-1] for name in inputs if results[name][0]["gate"]]
    drivers = [list(results[name][0]["diffusion"].values())[-1] for name in outputs]
    stepped = sorted(name for name, (figures, _diodes) in results.items()
                     if any(len(joined) > 1 for joined in figures.values()))
    shared = sorted(name for name in results if len(ports[name][0]) > 1)
    summary = (f"lef antenna: gate area on {len(gates)} of {len(inputs)} inputs "
               f"({min(gates):.4f} to {max(gates):.4f} um2), diffusion area on {len(drivers)} outputs "
               f"({min(drivers):.4f} to {max(drivers):.4f} um2), "
               f"{sum(result[1] for result in results.values())} antenna diodes on port nets, "
               f"ports reaching several cells: {' '.join(shared) or 'none'}, "
               f"pins with figures on several layers: {' '.join(stepped) or 'none'}, "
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
