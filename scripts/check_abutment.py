#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

TOLERANCE = 0.0005  # um, half the manufacturing grid
COPIES = 4


def read_macro(path, name):
    size = None
    pins = defaultdict(list)
    uses = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                uses[pin] = "SIGNAL"
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "USE" and pin:
                uses[pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                x0, y0, x1, y1 = values
                pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    break
    return size, pins, uses


def near(a, b):
    return abs(a - b) <= TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="trellis_optimizer")
    args = parser.parse_args()

    try:
        size, pins, uses = read_macro(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"check-abutment: {error}")
        return 1
    if size is None:
        print(f"check-abutment: {args.lef} has no macro {args.macro} with a SIZE")
        return 1
    width, height = size
    print(f"INFO {args.macro} is {width:.3f} x {height:.3f} um, {COPIES} copies side by side")

    # RING JOINTS
    # Copy n sits at x = n * width, so its east edge is the west edge of copy n + 1.
    outputs = sorted(name for name in pins if name.startswith("ring_out_"))
    inputs = sorted(name for name in pins if name.startswith("ring_in_"))
    failures = []
    joints = 0
    if not outputs or len(outputs) != len(inputs):
        failures.append(f"{len(outputs)} ring_out pins against {len(inputs)} ring_in pins")
    for output in outputs:
        partner = "ring_in_" + output[len("ring_out_"):]
        east = [shape for shape in pins[output] if near(shape[3], width)]
        west = [shape for shape in pins.get(partner, []) if near(shape[1], 0.0)]
        for copy in range(COPIES - 1):
            offset = copy * width
            met = any(
                out_layer == in_layer and near(oy0, iy0) and near(oy1, iy1)
                and near(ox1 + offset, ix0 + offset + width)
                for out_layer, _, oy0, ox1, oy1 in east
                for in_layer, ix0, iy0, _, iy1 in west
            )
            if met:
                joints += 1
            else:
                failures.append(f"{output} of copy {copy} does not meet {partner} of copy {copy + 1} "
                                f"(east {[shape[0] + ' y %.3f-%.3f' % (shape[2], shape[4]) for shape in east]}, "
                                f"west {[shape[0] + ' y %.3f-%.3f' % (shape[2], shape[4]) for shape in west]})")

    # EDGES
    # Supply straps cross the whole block on M8 and M9 and join their
    # neighbours by design, so only signal pins are held to the rule.
    intruders = []
    for name, shapes in pins.items():
        if uses.get(name) in {"POWER", "GROUND"}:
            continue
        for layer, x0, y0, x1, y1 in shapes:
            on_west = x0 <= TOLERANCE
            on_east = x1 >= width - TOLERANCE
            if (on_west and not name.startswith("ring_in_")) or (on_east and not name.startswith("ring_out_")):
                intruders.append(f"{name} on {layer} at x {x0:.3f}-{x1:.3f}, y {y0:.3f}-{y1:.3f}")

    expected = len(outputs) * (COPIES - 1)
    print(f"FIGURE abutment_ring_joints_met {joints}")
    print(f"FIGURE abutment_ring_joints_unmet {expected - joints}")
    print(f"FIGURE abutment_edge_intruders {len(intruders)}")
    for line in failures[:20]:
        print(f"FAIL {line}")
    for line in intruders[:20]:
        print(f"FAIL west or east edge carries {line}")
    if failures or intruders:
        return 1
    print(f"PASS {joints} ring joints meet across {COPIES} abutted copies, and only ring pins reach the west and east edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
