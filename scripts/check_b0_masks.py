#!/usr/bin/env python3
"""Check that the B0 GDS matches A0's on every mask through M1.

The specification's B0 section asks that B0's GDS match A0's on every
layer through M1: only V1, M2 and the layers above may change. The check
compares the two streams without flattening them:

* every cell that both define must hold the same shapes on the fixed
  layers (every layer but V1 to V9 and M2 to M9, any datatype);
* the top cell's own shapes on the fixed layers must match;
* every placement of a cell with shapes on the fixed layers must match.

A placement or top shape that is only in one stream (a via whose M1 or
V0 part lands on a cell pin, for instance) stands only if its shapes on
each fixed layer lie inside the other stream's geometry on that layer
there. If every shape added in B0 lies inside A0's geometry and every
shape gone from A0 lies inside B0's, the two masks are the same
geometry, layer by layer.

Exit status 0 when the masks match, 1 when they differ, 2 when the check
cannot run.
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("check_b0_masks: the klayout Python module is missing (run with $PYTHON_EXE)")

# GDS layer numbers that a metal-only change may touch: V1 to V9 and M2 to M9
CHANGEABLE = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def fixed_layers(layout):
    """Layer indices of the fixed layers, keyed by (layer, datatype)."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CHANGEABLE:
            layers[(info.layer, info.datatype)] = index
    return layers


def shape_keys(cell, index):
    """The shapes of one layer of one cell, as comparable strings."""
    return sorted(str(shape) for shape in cell.shapes(index).each())


def fixed_cells(layout, layers):
    """Names of the cells with shapes on a fixed layer, themselves or below."""
    own = set()
    for cell in layout.each_cell():
        if any(not cell.shapes(index).is_empty() for index in layers.values()):
            own.add(cell.cell_index())
    result = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if index in own or any(
            layout.cell(child).name in result for child in cell.each_child_cell()
        ):
            result.add(cell.name)
    return result


def placements(top, names):
    """Top cell placements of the named cells, as strings with their box."""
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name not in names:
            continue
        for array in [inst.cell_inst]:
            for trans in array.each_cplx_trans():
                key = f"{name} {trans}"
                found.setdefault(key, []).append((inst.cell, trans))
    return found


def region_of_inst(cell, trans, index):
    """A placed cell's shapes on one layer, in the top's coordinates."""
    return kdb.Region(cell.begin_shapes_rec(index)).transformed(trans)


def local_region(top, index, box):
    return kdb.Region(top.begin_shapes_rec_touching(index, box))


def covered(extra, other_top, other_index):
    """True when every shape of extra lies inside the other stream's layer."""
    if extra.is_empty():
        return True
    if other_index is None:
        return False
    box = extra.bbox().enlarged(1, 1)
    return (extra - local_region(other_top, other_index, box)).is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("a0", help="A0 GDS")
    parser.add_argument("b0", help="B0 GDS")
    parser.add_argument("--top", default="cieza_ce")
    parser.add_argument("--report", help="write the differences here")
    args = parser.parse_args()

    layouts = []
    for path in (args.a0, args.b0):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"check_b0_masks: cannot read {path}: {error}")
            return 2
        layouts.append(layout)
    a0, b0 = layouts
    if a0.dbu != b0.dbu:
        print(f"check_b0_masks: database units differ ({a0.dbu} and {b0.dbu})")
        return 2
    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        print(f"check_b0_masks: no top cell {args.top}")
        return 2
    a0_top, b0_top = tops

    a0_layers = fixed_layers(a0)
    b0_layers = fixed_layers(b0)
    keys = sorted(set(a0_layers) | set(b0_layers))
    problems = []
    notes = []

    # Cells that both streams define hold the same fixed shapes
    shared = 0
    for cell in a0.each_cell():
        if cell.name == args.top:
            continue
        other = b0.cell(cell.name)
        if other is None:
            continue
        shared += 1
        for key in keys:
            mine = shape_keys(cell, a0_layers[key]) if key in a0_layers else []
            theirs = shape_keys(other, b0_layers[key]) if key in b0_layers else []
            if mine != theirs:
                problems.append(f"cell {cell.name} differs on layer {key[0]}/{key[1]}")
    notes.append(f"{shared} cells defined in both streams compared")

    # The top's own fixed shapes, and the placements of fixed cells
    a0_names = fixed_cells(a0, a0_layers)
    b0_names = fixed_cells(b0, b0_layers)
    a0_places = placements(a0_top, a0_names)
    b0_places = placements(b0_top, b0_names)
    only_a0 = [(key, entry) for key, entries in a0_places.items() for entry in entries[len(b0_places.get(key, [])):]]
    only_b0 = [(key, entry) for key, entries in b0_places.items() for entry in entries[len(a0_places.get(key, [])):]]
    notes.append(
        f"{sum(len(v) for v in a0_places.values())} A0 and {sum(len(v) for v in b0_places.values())} B0 "
        f"placements of cells with fixed shapes; {len(only_a0)} only in A0, {len(only_b0)} only in B0"
    )

    checked = 0
    used_layers = {}
    for side, entries, other_top, other_layers in (
        ("A0", only_a0, b0_top, b0_layers),
        ("B0", only_b0, a0_top, a0_layers),
    ):
        my_layers = a0_layers if side == "A0" else b0_layers
        for key, (cell, trans) in entries:
            cache_key = (side, cell.cell_index())
            if cache_key not in used_layers:
                used_layers[cache_key] = [
                    (layer_key, index) for layer_key, index in my_layers.items()
                    if not cell.begin_shapes_rec(index).at_end()
                ]
            for layer_key, index in used_layers[cache_key]:
                extra = region_of_inst(cell, trans, index)
                if not covered(extra, other_top, other_layers.get(layer_key)):
                    problems.append(
                        f"{key} (only in {side}) changes layer {layer_key[0]}/{layer_key[1]} at {extra.bbox()}"
                    )
            checked += 1
        # The top's own shapes on the fixed layers
        top = a0_top if side == "A0" else b0_top
        twin = b0_top if side == "A0" else a0_top
        for layer_key, index in my_layers.items():
            twin_index = other_layers.get(layer_key)
            theirs = set(shape_keys(twin, twin_index)) if twin_index is not None else set()
            for shape in top.shapes(index).each():
                if str(shape) in theirs:
                    continue
                if shape.is_text() or shape.polygon is None:
                    problems.append(f"top text or odd shape {shape} on {layer_key[0]}/{layer_key[1]} only in {side}")
                    continue
                extra = kdb.Region(shape.polygon)
                if not covered(extra, other_top, twin_index):
                    problems.append(f"top shape {shape} on {layer_key[0]}/{layer_key[1]} only in {side}")
                checked += 1
    notes.append(f"{checked} placements and top shapes that differ were checked against the other stream's geometry")

    lines = notes + [f"difference: {problem}" for problem in problems]
    verdict = "PASS" if not problems else "FAIL"
    lines.append(
        f"check_b0_masks: {verdict}: {len(problems)} differences on the layers through M1 "
        f"({len(keys)} fixed layer and datatype pairs)"
    )
    text = "\n".join(lines)
    shown = lines if len(lines) <= 41 else lines[:40] + ["..."] + lines[-1:]
    print("\n".join(shown))
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
