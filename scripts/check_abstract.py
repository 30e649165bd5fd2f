#!/usr/bin/env python3
# Abstract LEF check

import argparse
import bisect
import re
import sys


def fail_early(message):
    print(f"check_abstract: FAIL {message}")
    print("check_abstract: FAIL (cannot check further)")
    sys.exit(1)


# Read the options
parser = argparse.ArgumentParser(description="Check the L outline, obstructions and pins of the abstract LEF.")
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True, help="Verilog netlist whose top module gives the ports")
parser.add_argument("--macro", default="cieza_ce")
parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                    help="lower left corner of the notch, which reaches the northeast corner of the box")
parser.add_argument("--blocked", default="", help="layers that must be obstructed over the whole L")
parser.add_argument("--free", default="", help="layers that must carry no obstruction")
parser.add_argument("--supplies", default="VDD:POWER,VSS:GROUND")
parser.add_argument("--reference", help="abstract whose pins and obstructions this one must repeat exactly")
options = parser.parse_args()


# Parse the macro of one LEF
# Every line of the macro must be understood, because a skipped shape could
# hide an obstruction or a pin in the notch.
NUMBER = r"-?\d+(?:\.\d+)?"


def parse_lef(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail_early(f"parse: {error}")
    print(f"check_abstract: reading {path}")
    lef = {"dbu": 1000, "size": None, "pins": {}, "obstructions": [], "layers": []}
    context = "library"
    other = None
    pin = None
    layer = None
    found = False

    def unparsed():
        fail_early(f"parse: {path} line {index} not understood in {context}: {raw.strip()}")

    def read_shape():
        values = [word for word in words[1:] if word != ";"]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if not values or len(values) % 2 or not all(re.fullmatch(NUMBER, value) for value in values):
            unparsed()
        points = [(round(float(values[i]) * lef["dbu"]), round(float(values[i + 1]) * lef["dbu"]))
                  for i in range(0, len(values), 2)]
        if keyword == "RECT" and len(points) == 2:
            return ("rect", points)
        if keyword == "POLYGON" and len(points) >= 4:
            return ("polygon", points)
        unparsed()

    for index, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        keyword = words[0]

        if context == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                context = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if words[1] == options.macro:
                    context = "macro"
                    found = True
                else:
                    context = "other macro"
                    other = words[1]
            elif words == ["END", "LIBRARY"]:
                context = "end"
            else:
                unparsed()
        elif context == "units":
            if words == ["END", "UNITS"]:
                context = "library"
            elif keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                lef["dbu"] = int(words[2])
        elif context == "other macro":
            if words == ["END", other]:
                context = "library"
        elif context == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or not re.fullmatch(NUMBER, words[1]) \
                        or not re.fullmatch(NUMBER, words[3]):
                    unparsed()
                lef["size"] = (round(float(words[1]) * lef["dbu"]), round(float(words[3]) * lef["dbu"]))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in lef["pins"]:
                    fail_early(f"parse: {path} has pin {words[1]} twice")
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                lef["pins"][words[1]] = pin
                pin_name = words[1]
                context = "pin"
            elif words == ["OBS"]:
                context = "obstruction"
                layer = None
            elif words == ["END", options.macro]:
                context = "library"
            else:
                unparsed()
        elif context == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                             "MUSTJOIN") or keyword.startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                context = "port"
                layer = None
            elif words == ["END", pin_name]:
                context = "macro"
            else:
                unparsed()
        elif context == "port":
            if keyword == "LAYER" and len(words) >= 3:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                pin["shapes"].append((layer, read_shape()))
            elif keyword == "CLASS":
                continue
            elif words == ["END"]:
                context = "pin"
            else:
                unparsed()
        elif context == "obstruction":
            if keyword == "LAYER" and len(words) >= 3:
                layer = words[1]
                lef["layers"].append(layer)
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                lef["obstructions"].append((layer, read_shape()))
            elif words == ["END"]:
                context = "macro"
            else:
                unparsed()
        else:
            unparsed()

    if not found:
        fail_early(f"parse: no MACRO {options.macro} in {path}")
    if context not in ("library", "end"):
        fail_early(f"parse: {path} ends inside {context}")
    return lef


abstract = parse_lef(options.lef)
dbu = abstract["dbu"]
size = abstract["size"]
pins = abstract["pins"]
obstructions = abstract["obstructions"]
obstruction_layers = abstract["layers"]
print(f"check_abstract: PASS parse: MACRO {options.macro}, {len(pins)} pins, "
      f"{len(obstructions)} obstruction shapes on {len(set(obstruction_layers))} layers")


# Geometry on integer database units
def to_rects(item):
    kind, points = item
    if kind == "rect":
        (x0, y0), (x1, y1) = points
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]

    # Cut a rectilinear polygon into cells of its own coordinates
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            inside = False
            for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
                if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
                    inside = not inside
            if inside:
                rects.append((left, bottom, right, top))
    return rects


def overlap(a, b):
    return max(a[0], b[0]) < min(a[2], b[2]) and max(a[1], b[1]) < min(a[3], b[3])


def compare_cover(rects, region_test, extra_xs, extra_ys):
    # Return the area of the region left uncovered and the area covered outside it
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects} | set(extra_xs))
    ys = sorted({r[1] for r in rects} | {r[3] for r in rects} | set(extra_ys))
    covered = set()
    for left, bottom, right, top in rects:
        for i in range(bisect.bisect_left(xs, left), bisect.bisect_left(xs, right)):
            for j in range(bisect.bisect_left(ys, bottom), bisect.bisect_left(ys, top)):
                covered.add((i, j))
    missing = 0
    extra = 0
    for i, (left, right) in enumerate(zip(xs, xs[1:])):
        for j, (bottom, top) in enumerate(zip(ys, ys[1:])):
            wanted = region_test((left, bottom, right, top))
            area = (right - left) * (top - bottom)
            if wanted and (i, j) not in covered:
                missing += area
            elif (i, j) in covered and not wanted:
                extra += area
    return missing, extra


width, height = (round(value * dbu) for value in options.size)
notch_x, notch_y = (round(value * dbu) for value in options.notch)
box = (0, 0, width, height)
notch = (notch_x, notch_y, width, height)


def in_outline(cell):
    return overlap(cell, box) and not overlap(cell, notch)


def um(value):
    return f"{value / dbu:.3f}"


def um2(value):
    return f"{value / dbu / dbu:.3f}"


failures = 0


def check(item, ok, detail):
    global failures
    print(f"check_abstract: {'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


# Check the box
check("size", size == (width, height),
      f"SIZE {um(size[0])} x {um(size[1])} um, box {um(width)} x {um(height)} um" if size else "no SIZE statement")

# Check the outline
overlap_rects = [rect for layer, item in obstructions if layer == "OVERLAP" for rect in to_rects(item)]
if overlap_rects:
    missing, extra = compare_cover(overlap_rects, in_outline, (0, notch_x, width), (0, notch_y, height))
    check("outline", missing == 0 and extra == 0,
          f"OVERLAP {len(overlap_rects)} pieces, L left uncovered {um2(missing)} um2, "
          f"covered outside the L {um2(extra)} um2")
else:
    check("outline", False, "no OVERLAP obstruction, so the outline reads as the box")
check("overlap_last", bool(obstruction_layers) and obstruction_layers[-1] == "OVERLAP"
      and obstruction_layers.count("OVERLAP") == 1,
      f"obstruction layers in order {' '.join(obstruction_layers) or 'none'}; a reader without OVERLAP "
      "drops what follows it")

# Check the notch is free of obstructions
closing = sorted({layer for layer, item in obstructions if layer != "OVERLAP"
                  and any(overlap(rect, notch) for rect in to_rects(item))})
check("notch_obstructions", not closing,
      f"layers obstructed in the notch: {' '.join(closing)}" if closing else
      f"no obstruction overlaps the notch from ({um(notch_x)} {um(notch_y)})")

# Check the signal layers are closed over the L
blocked = [layer for layer in options.blocked.split(",") if layer]
open_layers = []
for name in blocked:
    rects = [rect for layer, item in obstructions if layer == name for rect in to_rects(item)]
    missing, _ = compare_cover(rects, in_outline, (0, notch_x, width), (0, notch_y, height))
    if missing:
        open_layers.append(f"{name} ({um2(missing)} um2 open)")
check("blocked", not open_layers,
      f"not obstructed over the whole L: {', '.join(open_layers)}" if open_layers else
      f"{' '.join(blocked) or 'no layer'} obstructed over the whole L")
free = [layer for layer in options.free.split(",") if layer]
used = sorted({layer for layer, _ in obstructions if layer in free})
check("free", not used, f"obstructed: {' '.join(used)}" if used else f"{' '.join(free) or 'no layer'} left free")

# Check the pins lie in the L
in_notch = sorted({name for name, pin in pins.items() for _, item in pin["shapes"]
                   if any(overlap(rect, notch) for rect in to_rects(item))})
check("notch_pins", not in_notch,
      f"{len(in_notch)} pins reach into the notch: {' '.join(in_notch[:8])}" if in_notch else
      "no pin shape overlaps the notch")
outside = sorted({name for name, pin in pins.items() for _, item in pin["shapes"]
                  for rect in to_rects(item) if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height})
check("pins_in_box", not outside,
      f"{len(outside)} pins outside the box: {' '.join(outside[:8])}" if outside else "every pin shape lies in the box")

# Read the ports of the netlist
try:
    with open(options.netlist) as source:
        netlist = source.read()
except OSError as error:
    netlist = None
    check("ports", False, str(error))
if netlist is not None:
    ports = {}
    header = re.search(r"\bmodule\s+" + re.escape(options.macro) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", netlist, re.S)
    if header:
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", header.group(2), re.M):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        check("ports", False, f"no port declarations of module {options.macro} in {options.netlist}")
    else:
        # Check every port is a pin with a shape and the same direction
        signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        missing = sorted(set(ports) - set(signal_pins))
        extra = sorted(set(signal_pins) - set(ports))
        bare = sorted(name for name in set(ports) & set(signal_pins) if not signal_pins[name]["shapes"])
        turned = sorted(name for name in set(ports) & set(signal_pins)
                        if (signal_pins[name]["direction"] or "").lower() != ports[name])
        problems = []
        if missing:
            problems.append(f"{len(missing)} ports without a pin: {' '.join(missing[:8])}")
        if extra:
            problems.append(f"{len(extra)} pins without a port: {' '.join(extra[:8])}")
        if bare:
            problems.append(f"{len(bare)} pins without a shape: {' '.join(bare[:8])}")
        if turned:
            problems.append(f"{len(turned)} pins with another direction: {' '.join(turned[:8])}")
        check("ports", not problems, "; ".join(problems) if problems else
              f"{len(ports)} ports of {options.netlist}, each a pin with its direction and a shape")

# Check the supply pins
for entry in options.supplies.split(","):
    name, use = entry.split(":")
    pin = pins.get(name)
    if pin is None:
        check(f"supply {name}", False, "no pin")
        continue
    layers = sorted({layer for layer, _ in pin["shapes"]})
    check(f"supply {name}", pin["use"] == use and bool(pin["shapes"]),
          f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}")

# Compare with the reference abstract
if options.reference:
    reference = parse_lef(options.reference)
    changed = sorted(name for name in set(pins) | set(reference["pins"])
                     if pins.get(name) != reference["pins"].get(name))
    same = not changed and size == reference["size"] and dbu == reference["dbu"] \
        and obstructions == reference["obstructions"]
    check("reference", same,
          f"pins, size and obstructions equal those of {options.reference}" if same else
          f"differs from {options.reference}: {len(changed)} pins ({' '.join(changed[:8])}), size "
          f"{'equal' if size == reference['size'] else 'changed'}, obstructions "
          f"{'equal' if obstructions == reference['obstructions'] else 'changed'}")

if failures:
    print(f"check_abstract: FAIL ({failures})")
    sys.exit(1)
print("check_abstract: PASS")
