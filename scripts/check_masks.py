#!/usr/bin/env python3
"""Check that a metal-only respin matches its base on every mask through M1.

A metal-only respin (B0 of A0, C1 of C0) may change V1, M2 and the layers
above, and no other layer. The check compares the two streams without
flattening them:

* every cell that both define must hold the same shapes on the fixed
  layers (every layer but V1 to V9 and M2 to M9, any datatype);
* the top cell's own shapes on the fixed layers must match;
* every placement of a cell with shapes on the fixed layers must match.

A placement or top shape that is only in one stream (a via whose M1 or
V0 part lands on a cell pin, for instance) stands only if its shapes on
each fixed layer lie inside the other stream's geometry on that layer
there. If every shape added in the respin lies inside the base's geometry
and every shape gone from the base lies inside the respin's, the two
masks are the same geometry, layer by layer.

Exit status 0 when the masks match, 1 when they differ, 2 when the check
cannot run.
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("check_masks: the klayout Python module is missing (run with $PYTHON_EXE)")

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
    parser.add_argument("base", help="GDS of the stepping that the respin is cut from")
    parser.add_argument("respin", help="GDS of the respin")
    parser.add_argument("--names", nargs=2, default=["A0", "B0"], metavar=("BASE", "RESPIN"),
                        help="stepping names for the messages (default A0 B0)")
    parser.add_argument("--top", default="cieza_ce")
    parser.add_argument("--report", help="write the differences here")
    args = parser.parse_args()

    base_name, respin_name = args.names
    if base_name == respin_name:
        print(f"check_masks: the two steppings need different names, not {base_name} twice")
        return 2
    layouts = []
    for path in (args.base, args.respin):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"check_masks: cannot read {path}: {error}")
            return 2
        layouts.append(layout)
    base, respin = layouts
    if base.dbu != respin.dbu:
        print(f"check_masks: database units differ ({base.dbu} and {respin.dbu})")
        return 2
    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        print(f"check_masks: no top cell {args.top}")
        return 2
    base_top, respin_top = tops

    base_layers = fixed_layers(base)
    respin_layers = fixed_layers(respin)
    keys = sorted(set(base_layers) | set(respin_layers))
    problems = []
    notes = []

    # Cells that both streams define hold the same fixed shapes
    shared = 0
    for cell in base.each_cell():
        if cell.name == args.top:
            continue
        other = respin.cell(cell.name)
        if other is None:
            continue
        shared += 1
        for key in keys:
            mine = shape_keys(cell, base_layers[key]) if key in base_layers else []
            theirs = shape_keys(other, respin_layers[key]) if key in respin_layers else []
            if mine != theirs:
                problems.append(f"cell {cell.name} differs on layer {key[0]}/{key[1]}")
    notes.append(f"{shared} cells defined in both streams compared")

    # The top's own fixed shapes, and the placements of fixed cells
    base_names = fixed_cells(base, base_layers)
    respin_names = fixed_cells(respin, respin_layers)
    base_places = placements(base_top, base_names)
    respin_places = placements(respin_top, respin_names)
    only_base = [(key, entry) for key, entries in base_places.items()
                 for entry in entries[len(respin_places.get(key, [])):]]
    only_respin = [(key, entry) for key, entries in respin_places.items()
                   for entry in entries[len(base_places.get(key, [])):]]
    notes.append(
        f"{sum(len(v) for v in base_places.values())} {base_name} and "
        f"{sum(len(v) for v in respin_places.values())} {respin_name} "
        f"placements of cells with fixed shapes; {len(only_base)} only in {base_name}, "
        f"{len(only_respin)} only in {respin_name}"
    )

    checked = 0
    used_layers = {}
    for side, entries, top, my_layers, other_top, other_layers in (
        (base_name, only_base, base_top, base_layers, respin_top, respin_layers),
        (respin_name, only_respin, respin_top, respin_layers, base_top, base_layers),
    ):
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
        for layer_key, index in my_layers.items():
            twin_index = other_layers.get(layer_key)
            theirs = set(shape_keys(other_top, twin_index)) if twin_index is not None else set()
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
        f"check_masks: {verdict}: {len(problems)} differences on the layers through M1 "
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
