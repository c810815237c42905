"""Compare the base layers of two GDS files mask by mask.

A metal-only change may redraw the metal and via layers alone. This script
reads the GDS before and after such a change, flattens every base layer of
the top cell and forms the XOR of the two, tile by tile. It passes only if
every base layer's XOR is empty.

The wiring layers are those that the kit's stream map gives the router
(Metal1 to TopMetal2 and their vias, every datatype). The map's NAME and COMP
rows, the text layer and the placement boundary, are no masks and are left
out by number. Every other layer found in either file is a base layer, the
marker layers that cells carry among them.

    $PYTHON_EXE scripts/base_layers.py START.gds END.gds --top naivasha_ici \
        --map $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
        --report build/naivasha_ici/reports/base_layers.txt

Exit status 0 when the base layers are equal, 1 when they differ, 2 when the
comparison could not be made.
"""

import argparse
import sys

import klayout.db as db


def read_map(path):
    """Return (wiring layer numbers, non-mask layer numbers) of a stream map."""
    wiring, other = set(), set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 4 or not words[-2].isdigit() or not words[-1].isdigit():
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            layer = int(words[-2])
            if words[0] in ("NAME", "COMP"):
                other.add(layer)
            else:
                wiring.add(layer)
    if not wiring:
        raise ValueError(f"{path}: no wiring layer")
    return wiring, other - wiring


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path}: no cell {top}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def placements(layout, top):
    """Number of flat placements of each cell under the top cell."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            array = instance.cell_inst
            size = array.na * array.nb if array.is_regular_array() else 1
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * size
    return count


def flat_count(layout, counts, layer):
    """Number of shapes on a layer once the top cell is flattened."""
    return sum(layout.cell(index).shapes(layer).size() * number
               for index, number in counts.items())


def xor_layer(start, end, key, box, tile_um, threads):
    """Flat XOR of one layer over the box; returns the difference region."""
    processor = db.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.frame = box.to_dtype(start[0].dbu)
    processor.dbu = start[0].dbu
    processor.threads = threads
    for name, (layout, cell, layers) in (("a", start), ("b", end)):
        if key in layers:
            processor.input(name, layout.begin_shapes(cell, layers[key]))
        else:
            processor.input(name, db.Region())
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, (a ^ b) & _tile.bbox)")
    processor.execute(f"base layer {key[0]}/{key[1]}")
    return result.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    lines = [f"Base layers of {args.start} against {args.end}, top cell {args.top}"]
    try:
        wiring, other = read_map(args.map)
        start = load(args.start, args.top)
        end = load(args.end, args.top)
        if abs(start[0].dbu - end[0].dbu) > 1e-12:
            raise ValueError(f"database units differ: {start[0].dbu} and {end[0].dbu}")
        keys = sorted(set(start[2]) | set(end[2]))
        base = [key for key in keys if key[0] not in wiring and key[0] not in other]
        skipped = [key for key in keys if key not in base]
        if not base:
            raise ValueError("neither file holds a base layer")
        box = start[1].bbox() + end[1].bbox()
        placed = {id(layout): placements(layout, cell) for layout, cell, _ in (start, end)}
    except (ValueError, RuntimeError) as error:
        lines.append(f"ERROR: {error}")
        write(args.report, lines)
        return 2

    lines.append("wiring and non-mask layers left out: "
                 + " ".join(f"{layer}/{datatype}" for layer, datatype in skipped))
    lines.append(f"{'layer':>8} {'shapes start':>13} {'shapes end':>11} {'XOR polygons':>13} {'XOR area um2':>13}")
    differing = 0
    for key in base:
        counts = []
        for layout, cell, layers in (start, end):
            counts.append(flat_count(layout, placed[id(layout)], layers[key]) if key in layers else 0)
        difference = xor_layer(start, end, key, box, args.tile, args.threads)
        area = difference.area() * start[0].dbu ** 2
        polygons = difference.count()
        lines.append(f"{key[0]:>5}/{key[1]:<2} {counts[0]:>13} {counts[1]:>11} {polygons:>13} {area:>13.3f}")
        if polygons:
            differing += 1
            for polygon in list(difference.each())[:5]:
                bbox = polygon.bbox().to_dtype(start[0].dbu)
                lines.append(f"         differs at ({bbox.left:.3f}, {bbox.bottom:.3f}) to ({bbox.right:.3f}, {bbox.top:.3f})")
    if differing:
        lines.append(f"FAIL: {differing} of {len(base)} base layers differ")
    else:
        lines.append(f"PASS: {len(base)} base layers equal")
    write(args.report, lines)
    return 1 if differing else 0


def write(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
