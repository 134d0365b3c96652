#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

METAL = re.compile(r"^M(\d+)$")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
LANDING = "M7"


def metal_layers(names):
    return tuple(sorted({name for name in names if METAL.match(name)}, key=lambda name: int(name[1:])))


def lef_vias(path):
    vias = {}
    name = None
    layers = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name, layers = words[1], []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers.append(words[1])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                vias[name] = metal_layers(layers)
                name = None
    return vias


def statements(handle, section):
    inside = False
    words = []
    for line in handle:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def read_def(path, vias):
    sections = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                for words in statements_from(line, handle, "VIAS"):
                    vias[words[1]] = metal_layers(words)
            elif line.startswith(("PINS ", "SPECIALNETS ", "NETS ")):
                section = line.split()[0]
                sections[section] = list(walk_section(line, handle, section, vias))
    return sections


def statements_from(first_line, handle, section):
    def lines():
        yield first_line
        for line in handle:
            yield line
    yield from statements(lines(), section)


def walk_section(first_line, handle, section, vias):
    for words in statements_from(first_line, handle, section):
        if section == "PINS":
            yield pin_shapes(words)
        else:
            yield route_shapes(words, vias, special=section == "SPECIALNETS")


def pin_shapes(words):
    use = "SIGNAL"
    shapes = []
    for index, word in enumerate(words[:-1]):
        if words[index - 1] == "+" and word == "USE":
            use = words[index + 1]
        elif word == "LAYER":
            shapes.append(("pin", (words[index + 1],), None))
    return words[1], use, shapes


def route_shapes(words, vias, special):
    """Each shape as (kind, metal layers, point) for one net of NETS or SPECIALNETS."""
    use = "SIGNAL"
    shapes = []
    layer = None
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ROUTE_STARTS and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            if special and index < len(words) and re.match(r"^-?\d+$", words[index]):
                index += 1
            point = None
            continue
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                use = words[index + 2]
                index += 3
            elif keyword in {"SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "PROPERTY"}:
                index += 3
            elif keyword in {"RECT", "POLYGON"} and index + 2 < len(words):
                shapes.append(("rect", (words[index + 2],), None))
                index += 3
            else:
                index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            previous = point
            x = values[0] if values[0] != "*" else previous[0]
            y = values[1] if values[1] != "*" else previous[1]
            point = (x, y)
            if previous is not None and layer:
                shapes.append(("wire", (layer,), point))
            index = end + 1
            continue
        if word == "RECT" and layer:
            shapes.append(("rect", (layer,), point))
            index = words.index(")", index) + 1
            continue
        if word in vias and point is not None:
            layers = vias[word]
            shapes.append(("via", layers, point))
            if not special and layer in layers and len(layers) == 2:
                layer = layers[1] if layer == layers[0] else layers[0]
            index += 1
            continue
        index += 1
    return words[1], use, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        vias = lef_vias(args.tech_lef)
        sections = read_def(args.def_file, vias)
    except OSError as error:
        print(f"check-m7: {error}")
        return 1
    for section in ("PINS", "SPECIALNETS", "NETS"):
        if section not in sections:
            print(f"check-m7: {args.def_file} has no {section} section")
            return 1

    # SIGNAL AND CLOCK NETS
    signal_wires = 0
    signal_on_m7 = Counter()
    first_offenders = []
    for name, use, shapes in sections["NETS"] + sections["PINS"] + sections["SPECIALNETS"]:
        if use in {"POWER", "GROUND"}:
            continue
        for kind, layers, point in shapes:
            if kind == "wire":
                signal_wires += 1
            if LANDING in layers:
                signal_on_m7[kind] += 1
                if len(first_offenders) < 10:
                    first_offenders.append(f"{name} {kind} {'-'.join(layers)} at {point}")
    if signal_wires == 0:
        print(f"FAIL {args.def_file} holds no routed signal wire, so it is not a routed layout")
        return 1

    # POWER NETS
    # A landing is an M6-M7 via and an M7-M8 via at one point of one net.
    power_wires = []
    stacks = defaultdict(set)
    for name, use, shapes in sections["SPECIALNETS"]:
        if use not in {"POWER", "GROUND"}:
            continue
        for kind, layers, point in shapes:
            if LANDING not in layers:
                continue
            if kind == "via":
                stacks[(name, point)].add(layers)
            else:
                power_wires.append(f"{name} {kind} on M7 at {point}")
    landings = sum(1 for layers in stacks.values() if layers == {("M6", "M7"), ("M7", "M8")})
    loose = [f"{name} via {sorted(layers)} at {point}" for (name, point), layers in stacks.items()
             if layers != {("M6", "M7"), ("M7", "M8")}]

    signal_count = sum(signal_on_m7.values())
    print(f"INFO {signal_wires} signal wire segments, {landings} power landings on M7")
    print(f"FIGURE m7_signal_shapes {signal_count}")
    print(f"FIGURE m7_power_wires {len(power_wires)}")
    print(f"FIGURE m7_loose_power_vias {len(loose)}")
    for line in first_offenders:
        print(f"FAIL signal on M7: {line}")
    for line in power_wires[:10] + loose[:10]:
        print(f"FAIL power on M7 beyond a landing: {line}")
    if signal_count or power_wires or loose:
        return 1
    print(f"PASS M7 holds only the {landings} power landings of the M6 to M8 stacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
