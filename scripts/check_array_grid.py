#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict
from fractions import Fraction

COPIES = 4
DIRECTIONS = {  # ASAP7 preferred routing directions
    "M1": "vertical", "M3": "vertical", "M5": "vertical", "M7": "vertical", "M9": "vertical",
    "M2": "horizontal", "M4": "horizontal", "M6": "horizontal", "M8": "horizontal",
}
EDGE_DIRECTIONS = {"north": "vertical", "south": "vertical", "west": "horizontal", "east": "horizontal"}
SUPPLY_USES = {"POWER", "GROUND"}
IGNORED_STATEMENTS = {
    "CLASS", "FOREIGN", "SYMMETRY", "SITE", "DIRECTION", "SHAPE", "PORT", "PROPERTY", "MUSTJOIN",
    "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "EEQ", "FIXEDMASK", "DENSITY",
}
LISTED_FAULTS = 20
NAMES_PER_FAULT = 6


class Unparsed(Exception):
    pass


def number(word, where):
    try:
        return Fraction(word)
    except (ValueError, ZeroDivisionError):
        raise Unparsed(f"{where}: '{word}' is not a number") from None


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def um(value):
    text = f"{float(value):.4f}"
    return text[:-1] if text.endswith("0") else text


# KIT TRACKS
def read_tracks(path):
    tracks = defaultdict(lambda: {"x": [], "y": []})
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            if words[0] != "make_tracks" or len(words) != 10:
                raise Unparsed(f"{where}: not a make_tracks line with x and y offset and pitch")
            options = dict(zip(words[2::2], words[3::2]))
            if set(options) != {"-x_offset", "-x_pitch", "-y_offset", "-y_pitch"}:
                raise Unparsed(f"{where}: options {' '.join(sorted(options))}")
            for axis in ("x", "y"):
                offset = number(options[f"-{axis}_offset"], where)
                pitch = number(options[f"-{axis}_pitch"], where)
                if pitch <= 0:
                    raise Unparsed(f"{where}: {axis} pitch {options[f'-{axis}_pitch']}")
                if (offset, pitch) not in tracks[words[1]][axis]:
                    tracks[words[1]][axis].append((offset, pitch))
    if not tracks:
        raise Unparsed(f"{path}: no make_tracks line")
    return tracks


def residual(value, patterns):
    remainders = [(value - offset) % pitch for offset, pitch in patterns]
    return 0 if 0 in remainders else remainders[0]


# LEF ABSTRACT
def read_macro(path, name):
    size = None
    pins = {}
    obstructions = []
    inside = False
    found = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            keyword = words[0]
            if keyword == "MACRO" and len(words) > 1:
                inside = words[1] == name
                found = found or inside
                continue
            if not inside:
                continue
            if keyword == "END" and len(words) > 1:
                if words[1] == name:
                    inside = False
                elif pin is not None and words[1] == pin:
                    pin = None
                    section = None
                continue
            if keyword == "END":
                if section == "obs":
                    section = None
                continue
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{where}: SIZE")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "ORIGIN":
                if len(words) < 3 or number(words[1], where) != 0 or number(words[2], where) != 0:
                    raise Unparsed(f"{where}: only ORIGIN 0 0 is read")
            elif keyword == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                section = "pin"
                layer = None
            elif keyword == "USE" and pin is not None and len(words) > 1:
                pins[pin]["use"] = words[1]
            elif keyword == "OBS":
                pin = None
                section = "obs"
                layer = None
            elif keyword == "LAYER" and len(words) > 1:
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None or section is None:
                    raise Unparsed(f"{where}: RECT outside a layer or without four corners")
                x0, y0, x1, y1 = (number(value, where) for value in values)
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if section == "pin":
                    pins[pin]["shapes"].append(shape)
                else:
                    obstructions.append(shape)
            elif keyword in {"POLYGON", "VIA"} and section is not None:
                raise Unparsed(f"{where}: {keyword} shapes are not read")
            elif keyword not in IGNORED_STATEMENTS and not keyword.startswith("ANTENNA"):
                raise Unparsed(f"{where}: statement {keyword}")
    if not found:
        raise Unparsed(f"{path}: no macro {name}")
    if size is None:
        raise Unparsed(f"{path}: macro {name} has no SIZE")
    for pin_name, pin_data in pins.items():
        if not pin_data["shapes"]:
            raise Unparsed(f"{path}: pin {pin_name} has no rectangle")
    return size, pins, obstructions


# SIGNAL PINS
def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    return None


def check_pins(pins, width, height, tracks, faults):
    signal = {name: data for name, data in pins.items() if data["use"] not in SUPPLY_USES}
    off = defaultdict(list)
    off_count = 0
    for name in sorted(signal):
        failed_copies = set()
        for shape in signal[name]["shapes"]:
            layer = shape[0]
            direction = DIRECTIONS.get(layer)
            if direction is None or layer not in tracks:
                faults.append((f"pin {name} is on {layer}, which has no track pattern in the kit", 1))
                failed_copies.update(range(COPIES))
                continue
            edge = edge_of(shape, width, height)
            if edge is not None and EDGE_DIRECTIONS[edge] != direction:
                faults.append((f"pin {name} at the {edge} edge is on {layer}, a {direction} layer", 1))
            axis = "x" if direction == "vertical" else "y"
            centre = (shape[1] + shape[3]) / 2 if axis == "x" else (shape[2] + shape[4]) / 2
            for copy in range(COPIES):
                position = centre + copy * width if axis == "x" else centre
                distance = residual(position, tracks[layer][axis])
                if distance and copy not in failed_copies:
                    off[(layer, copy, distance)].append(name)
                    failed_copies.add(copy)
        off_count += len(failed_copies)
    for (layer, copy, distance), names in sorted(off.items()):
        axis = "x" if DIRECTIONS[layer] == "vertical" else "y"
        offset, pitch = tracks[layer][axis][0]
        listed = ", ".join(names[:NAMES_PER_FAULT]) + (", ..." if len(names) > NAMES_PER_FAULT else "")
        faults.append((f"copy {copy}: {counted(len(names), layer + ' pin')} {um(distance)} um off the {layer} tracks "
                       f"({axis} = {um(offset)} + k x {um(pitch)} um from the array's origin): {listed}", len(names)))
    return len(signal) * COPIES, off_count


# M8 STRAPS
def merged_straps(rectangles):
    spans = defaultdict(list)
    for x0, y0, x1, y1 in rectangles:
        spans[(y0, y1)].append([x0, x1])
    straps = []
    for (y0, y1), pieces in spans.items():
        pieces.sort()
        current = pieces[0]
        for piece in pieces[1:]:
            if piece[0] <= current[1]:
                current[1] = max(current[1], piece[1])
            else:
                straps.append((y0, y1, *current))
                current = piece
        straps.append((y0, y1, *current))
    return sorted(straps)


def check_m8(supplies, width, faults):
    straps = {net: merged_straps([shape[1:] for shape in data["shapes"] if shape[0] == "M8"])
              for net, data in supplies.items()}
    straps = {net: found for net, found in straps.items() if found}
    count = sum(len(found) for found in straps.values())
    if not straps:
        faults.append(("the abstract has no M8 supply strap", 1))
        return 0, COPIES - 1

    short = [f"{net} y {um(y0)}-{um(y1)} x {um(x0)}-{um(x1)}"
             for net, found in straps.items() for y0, y1, x0, x1 in found if x0 != 0 or x1 != width]
    if short:
        faults.append((f"{counted(len(short), 'M8 strap')} short of a side edge: " + ", ".join(short[:NAMES_PER_FAULT])
                       + (", ..." if len(short) > NAMES_PER_FAULT else ""), len(short)))

    # Every copy is the same abstract, so a strap that reaches both side
    # edges meets its own copy at each seam
    east = {(net, y0, y1) for net, found in straps.items() for y0, y1, _, x1 in found if x1 == width}
    west = {(net, y0, y1) for net, found in straps.items() for y0, y1, x0, _ in found if x0 == 0}
    unmet = sum(1 for net, found in straps.items() for y0, y1, _, _ in found
                if (net, y0, y1) not in east or (net, y0, y1) not in west)
    shorts = [(net, y0, y1) for net, y0, y1 in east for other, w0, w1 in west if other != net and w0 < y1 and y0 < w1]
    broken = 0
    for seam in range(1, COPIES):
        if unmet or shorts:
            broken += 1
            text = (f"seam {seam}, copy {seam - 1} to copy {seam}: "
                    f"{counted(unmet, 'M8 strap')} without a strap of the same net and span across it")
            if shorts:
                text += f", {counted(len(shorts), 'strap')} against one of another net"
            faults.append((text, unmet + len(shorts)))
    return count, broken


# M9 STRAPS
def check_m9(supplies, width, faults):
    figures = []
    nets_with_straps = 0
    for net in sorted(supplies):
        centres = sorted({(shape[1] + shape[3]) / 2 for shape in supplies[net]["shapes"] if shape[0] == "M9"})
        if not centres:
            continue
        nets_with_straps += 1
        inside = {b - a for a, b in zip(centres, centres[1:])}
        pitch = inside.pop() if len(inside) == 1 else None
        if len(centres) == 1:
            pitch = width
        whole = sorted(centre + copy * width for copy in range(COPIES) for centre in centres)
        steps = {b - a for a, b in zip(whole, whole[1:])}
        divides = pitch is not None and width % pitch == 0
        figures.append((net, pitch, divides))
        if pitch is None:
            faults.append((f"{net} M9 straps are unevenly spaced inside a copy "
                           f"(steps {', '.join(um(step) for step in sorted(inside))} um)", 1))
        elif len(steps) != 1:
            gap = width - (centres[-1] - centres[0])
            text = (f"{net} M9 straps do not repeat across the seams: {um(pitch)} um inside a copy, "
                    f"{um(gap)} um from the last strap of a copy to the first of the next")
            if not divides:
                text += f" ({um(width)} um is not a whole number of {um(pitch)} um)"
            faults.append((text, COPIES - 1))
    if nets_with_straps == 0:
        faults.append(("the abstract has no M9 supply strap", 1))
    for net in sorted(set(supplies) - {net for net, _, _ in figures}):
        faults.append((f"{net} has no M9 strap", 1))
    return figures


def check_m9_tracks(supplies, tracks, faults):
    if "M9" not in tracks:
        faults.append(("the kit has no M9 tracks", 1))
        return 0, 0
    off = defaultdict(list)
    checked = 0
    for net in sorted(supplies):
        centres = sorted({(shape[1] + shape[3]) / 2 for shape in supplies[net]["shapes"] if shape[0] == "M9"})
        checked += len(centres)
        for centre in centres:
            distance = residual(centre, tracks["M9"]["x"])
            if distance:
                off[(net, distance)].append(centre)
    offset, pitch = tracks["M9"]["x"][0]
    for (net, distance), centres in sorted(off.items()):
        listed = ", ".join(um(centre) for centre in centres[:NAMES_PER_FAULT])
        faults.append((f"{counted(len(centres), net + ' M9 strap')} {um(distance)} um off the M9 tracks "
                       f"(x = {um(offset)} + k x {um(pitch)} um from the die's origin): centres at x {listed}"
                       + (", ..." if len(centres) > NAMES_PER_FAULT else ""), len(centres)))
    return checked, sum(len(centres) for centres in off.values())


# M7 LANDINGS
def check_m7(obstructions, width, tracks, faults):
    landings = [shape for shape in obstructions if shape[0] == "M7"]
    if "M7" not in tracks:
        faults.append(("the kit has no M7 tracks", 1))
        return 0, []
    if not landings:
        faults.append(("the abstract has no M7 landings to place against the M7 tracks", 1))
        return 0, []
    offset, pitch = tracks["M7"]["x"][0]
    phases = []
    for copy in range(COPIES):
        phases.append(sorted({((x0 + x1) / 2 + copy * width - offset) % pitch for _, x0, _, x1, _ in landings}))
    for copy in range(1, COPIES):
        if phases[copy] != phases[0]:
            shift = (copy * width) % pitch
            faults.append((f"M7 landings of copy {copy} sit {um(shift)} um further along the M7 tracks than "
                           f"those of copy 0 (pitch {um(pitch)} um)", len(landings)))
    return len(landings), phases


def check_m7_tracks(obstructions, tracks, faults):
    if "M7" not in tracks:
        return 0  # check_m7 reports the missing tracks
    off = defaultdict(list)
    for _, x0, y0, x1, y1 in sorted(shape for shape in obstructions if shape[0] == "M7"):
        distance = residual((x0 + x1) / 2, tracks["M7"]["x"])
        if distance:
            off[distance].append(f"x {um((x0 + x1) / 2)} y {um(y0)}-{um(y1)}")
    offset, pitch = tracks["M7"]["x"][0]
    for distance, places in sorted(off.items()):
        listed = ", ".join(places[:NAMES_PER_FAULT]) + (", ..." if len(places) > NAMES_PER_FAULT else "")
        faults.append((f"{counted(len(places), 'M7 landing')} {um(distance)} um off the M7 tracks "
                       f"(x = {um(offset)} + k x {um(pitch)} um from the die's origin): {listed}", len(places)))
    return sum(len(places) for places in off.values())


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tracks", default=None)
    parser.add_argument("--macro", default="trellis_optimizer")
    args = parser.parse_args()

    tracks_path = args.tracks
    if tracks_path is None:
        if not os.environ.get("FLOW_HOME"):
            print("check-grid: neither --tracks nor FLOW_HOME gives the kit's make_tracks.tcl")
            return 1
        tracks_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/openRoad/make_tracks.tcl")
    try:
        tracks = read_tracks(tracks_path)
        (width, height), pins, obstructions = read_macro(args.lef, args.macro)
    except (OSError, Unparsed) as error:
        print(f"check-grid: {error}")
        return 1
    if width <= 0 or height <= 0:
        print(f"check-grid: {args.lef}: size {um(width)} x {um(height)} um")
        return 1
    if not any(data["use"] not in SUPPLY_USES for data in pins.values()):
        print(f"check-grid: {args.lef}: macro {args.macro} has no signal pin")
        return 1

    faults = []
    supplies = {name: data for name, data in pins.items() if data["use"] in SUPPLY_USES}
    checked, off_grid = check_pins(pins, width, height, tracks, faults)
    m8_count, m8_broken = check_m8(supplies, width, faults)
    m9_figures = check_m9(supplies, width, faults)
    m9_checked, m9_off_track = check_m9_tracks(supplies, tracks, faults)
    landing_count, phases = check_m7(obstructions, width, tracks, faults)
    landings_off_track = check_m7_tracks(obstructions, tracks, faults)

    shifts = " ".join(f"{layer} {um(width % tracks[layer]['x'][0][1])}"
                      for layer in sorted(DIRECTIONS, key=lambda name: int(name[1:]))
                      if DIRECTIONS[layer] == "vertical" and layer in tracks)
    print(f"INFO {args.macro} is {um(width)} x {um(height)} um, copy n at x = n x {um(width)} um, "
          f"tracks from {tracks_path}")
    print(f"FIGURE grid_copies {COPIES}")
    print(f"FIGURE grid_copy_shift_um {shifts}")
    print(f"FIGURE grid_pins_checked {checked}")
    print(f"FIGURE grid_pins_off_grid {off_grid}")
    print(f"FIGURE grid_m8_straps {m8_count}")
    print(f"FIGURE grid_m8_seams_broken {m8_broken} of {COPIES - 1}")
    for net, pitch, divides in m9_figures:
        pitch_text = um(pitch) if pitch is not None else "uneven"
        print(f"FIGURE grid_m9_pitch_um {net} {pitch_text} divides_width {'yes' if divides else 'no'}")
    print(f"FIGURE grid_m9_straps_checked {m9_checked}")
    print(f"FIGURE grid_m9_straps_off_track {m9_off_track}")
    print(f"FIGURE grid_m7_landings {landing_count}")
    print(f"FIGURE grid_m7_landings_off_track {landings_off_track}")
    if phases:
        print("FIGURE grid_m7_landing_phases_um " + " ".join(
            f"copy{copy} {'/'.join(um(phase) for phase in copy_phases[:4])}"
            + ("/..." if len(copy_phases) > 4 else "") for copy, copy_phases in enumerate(phases)))

    for text, count in faults[:LISTED_FAULTS]:
        print(f"FAIL {text}")
    if len(faults) > LISTED_FAULTS:
        rest = faults[LISTED_FAULTS:]
        print(f"FAIL {len(rest)} more faults, {sum(count for _, count in rest)} shapes in all")
    if faults:
        return 1
    print(f"PASS {checked} pins of {COPIES} abutted copies lie on the kit's tracks, {m8_count} M8 straps a copy "
          f"continue across {COPIES - 1} seams, the {m9_checked} M9 straps repeat as one pattern on the die's "
          f"M9 tracks, and the {landing_count} M7 landings keep one phase on the die's M7 tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
