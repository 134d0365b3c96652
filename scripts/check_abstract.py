#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True  # keeps scripts/ free of a cache folder
from check_m7 import statements_from

LANDING = "M7"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


class Unparsed(Exception):
    pass


# TECH LEF
class Layer:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.pitch = None
        self.width = None
        self.offset = None
        self.spacing = None
        self.table_lengths = []
        self.table_rows = []

    def min_spacing(self):
        values = [value for value in [self.spacing] if value is not None]
        values += [row[1][0] for row in self.table_rows]
        if not values:
            raise Unparsed(f"layer {self.name} has no spacing rule")
        return min(values)

    def spacing_for(self, width, run_length):
        """Spacing of the table for a shape this wide beside a wire this long, and the plain rule."""
        spacing = self.spacing or 0.0
        if self.table_rows:
            column = 0
            for index, length in enumerate(self.table_lengths):
                if run_length > length or index == 0:
                    column = index
            row = self.table_rows[0][1]
            for row_width, values in self.table_rows:
                if width > row_width:
                    row = values
            spacing = max(spacing, row[column])
        return spacing


def read_tech(path):
    layers = {}
    vias = {}
    block = None
    words = []
    with open(path) as handle:
        for line in handle:
            line_words = line.split("#", 1)[0].replace(";", " ; ").split()
            if block is None:
                if line_words[:1] == ["PROPERTYDEFINITIONS"]:
                    block = ("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
                elif len(line_words) >= 2 and line_words[0] in {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}:
                    block = (line_words[0], line_words[1])
                    words = line_words[2:]
                continue
            if line_words[:2] == ["END", block[1]]:
                kind, name = block
                if kind == "LAYER":
                    layers[name] = tech_layer(name, words)
                elif kind == "VIA":
                    vias[name] = lef_via_shapes(words)
                block = None
                continue
            words += line_words
    if block is not None:
        raise Unparsed(f"{path}: {block[0]} {block[1]} has no END")
    return layers, vias


def tech_layer(name, words):
    layer = Layer(name)
    if "ROUTING" not in words[:4]:
        return layer
    # Rules in PROPERTY strings are quoted and skipped
    plain = []
    quoted = False
    for word in words:
        if word.count('"') % 2:
            quoted = not quoted
            continue
        if not quoted:
            plain.append(word)
    index = 0
    while index < len(plain):
        statement = []
        while index < len(plain) and plain[index] != ";":
            statement.append(plain[index])
            index += 1
        index += 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "DIRECTION":
            layer.direction = statement[1]
        elif keyword == "PITCH":
            layer.pitch = float(statement[1])
        elif keyword == "WIDTH":
            layer.width = float(statement[1])
        elif keyword == "OFFSET":
            layer.offset = float(statement[1])
        elif keyword == "SPACING" and len(statement) == 2:
            layer.spacing = float(statement[1])
        elif keyword == "SPACINGTABLE" and len(statement) > 2 and statement[1] == "PARALLELRUNLENGTH":
            position = 2
            while position < len(statement) and statement[position] != "WIDTH":
                layer.table_lengths.append(float(statement[position]))
                position += 1
            columns = len(layer.table_lengths)
            while position < len(statement):
                if statement[position] != "WIDTH":
                    raise Unparsed(f"layer {name}: spacing table word {statement[position]}")
                values = [float(value) for value in statement[position + 1:position + 2 + columns]]
                layer.table_rows.append((values[0], values[1:]))
                position += 2 + columns
    return layer


def lef_via_shapes(words):
    shapes = []
    layer = None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT" and layer:
            values = [float(value) for value in words[index + 1:index + 5]]
            shapes.append((layer, values))
    return shapes


# LEF ABSTRACT
def read_abstract(path, macro):
    size = None
    pins = {}
    obstructions = []
    inside = False
    section = None
    pin = None
    layer = None
    rule_width = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif keyword == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                rule_width = float(words[words.index("DESIGNRULEWIDTH") + 1]) if "DESIGNRULEWIDTH" in words else None
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if len(values) not in (4, 5):
                    raise Unparsed(f"{path}:{number}: RECT {' '.join(words[1:])}")
                x0, y0, x1, y1 = (float(value) for value in values[-4:])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if section == "pin":
                    pins[pin]["shapes"].append((layer, rect))
                elif section == "obs":
                    obstructions.append((layer, rect, rule_width))
            elif keyword in {"POLYGON", "PATH", "VIA"} and section in {"pin", "obs"}:
                raise Unparsed(f"{path}:{number}: {keyword} is not read by this check")
            elif keyword == "END" and len(words) == 2:
                if section == "pin" and words[1] == pin:
                    section = None
                elif words[1] == macro:
                    break
            elif keyword == "END" and section == "obs":
                section = None
    return size, pins, obstructions


# ROUTED DEF
def transform(rect, origin, orientation):
    x, y = origin
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    moved = []
    for px, py in corners:
        if orientation in {"FN", "FE"}:
            px = -px
        elif orientation in {"FS", "FW"}:
            py = -py
        turn = {"N": 0, "FN": 0, "FS": 0, "W": 1, "FE": 1, "FW": 1, "S": 2, "E": 3}[orientation]
        for _ in range(turn):
            px, py = -py, px
        moved.append((px + x, py + y))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def def_via_shapes(words):
    """Metal and cut shapes of one via of the VIAS section, around its origin."""
    options = {}
    rects = []
    index = 2
    while index < len(words):
        if words[index] == "+":
            keyword = words[index + 1]
            if keyword in {"RECT", "POLYGON"}:
                if keyword == "POLYGON":
                    raise Unparsed(f"via {words[1]} has a polygon")
                layer = words[index + 2]
                numbers = [float(word) for word in words[index + 3:index + 11] if word not in ("(", ")")]
                rects.append((layer, tuple(numbers[:4])))
                index += 10
                continue
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            options[keyword] = words[index + 2:end]
            index = end
        else:
            index += 1
    if "VIARULE" not in options:
        return [(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))) for layer, (x0, y0, x1, y1) in rects]
    if "PATTERN" in options:
        raise Unparsed(f"via {words[1]} has a cut pattern")
    cut_width, cut_height = (float(value) for value in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (float(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
            (top, top_x, top_y, offsets[2], offsets[3])):
        center_x = origin_x + shift_x
        center_y = origin_y + shift_y
        shapes.append((layer, (center_x - half_width - enclosure_x, center_y - half_height - enclosure_y,
                               center_x + half_width + enclosure_x, center_y + half_height + enclosure_y)))
    shapes.append((cut, (origin_x - half_width, origin_y - half_height, origin_x + half_width, origin_y + half_height)))
    return shapes


def def_pin(words):
    name = words[1]
    use = "SIGNAL"
    direction = None
    ports = [{"shapes": [], "origin": None, "orientation": "N"}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                use = words[index + 2]
            elif keyword == "DIRECTION":
                direction = words[index + 2]
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["origin"]:
                    ports.append({"shapes": [], "origin": None, "orientation": "N"})
            elif keyword == "LAYER":
                layer = words[index + 2]
                first = words.index("(", index)
                numbers = [float(value) for value in words[first:first + 8] if value not in ("(", ")")]
                ports[-1]["shapes"].append((layer, tuple(numbers[:4])))
                index = first + 8
                continue
            elif keyword in {"POLYGON", "VIA"}:
                raise Unparsed(f"pin {name} has a {keyword}")
            elif keyword in {"PLACED", "FIXED", "COVER"}:
                ports[-1]["origin"] = (float(words[index + 3]), float(words[index + 4]))
                ports[-1]["orientation"] = words[index + 6]
            index += 2
            continue
        index += 1
    shapes = []
    for port in ports:
        if port["shapes"] and port["origin"] is None:
            raise Unparsed(f"pin {name} has shapes without a placement")
        for layer, rect in port["shapes"]:
            x0, y0, x1, y1 = rect
            shapes.append((layer, transform((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
                                            port["origin"], port["orientation"])))
    return name, use, direction, shapes


def special_shapes(words, vias, wanted):
    """Shapes of one special net on the wanted layers."""
    shapes = []
    layer = None
    wire_width = 0.0
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ROUTE_STARTS and index + 1 < len(words) and words[index + 1] != "(":
            layer = words[index + 1]
            index += 2
            if index < len(words) and re.match(r"^-?\d+$", words[index]):
                wire_width = float(words[index])
                index += 1
            point = None
            continue
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in {"SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "PROPERTY"}:
                index += 3
            elif keyword == "RECT":
                numbers = [float(value) for value in words[index + 3:index + 11] if value not in ("(", ")")]
                x0, y0, x1, y1 = numbers[:4]
                if words[index + 2] in wanted:
                    shapes.append((words[index + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index += 11
            elif keyword == "POLYGON":
                if words[index + 2] in wanted:
                    raise Unparsed(f"special net {words[1]} has a polygon on {words[index + 2]}")
                index += 3
            else:
                index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            if layer is None:
                index = end + 1
                continue
            values = words[index + 1:end]
            previous = point
            x = float(values[0]) if values[0] != "*" else previous[0]
            y = float(values[1]) if values[1] != "*" else previous[1]
            point = (x, y)
            if previous is not None and layer in wanted:
                half = wire_width / 2
                if previous[1] == y:
                    shapes.append((layer, (min(previous[0], x), y - half, max(previous[0], x), y + half)))
                elif previous[0] == x:
                    shapes.append((layer, (x - half, min(previous[1], y), x + half, max(previous[1], y))))
                else:
                    raise Unparsed(f"special net {words[1]} has a diagonal wire on {layer}")
            index = end + 1
            continue
        if word in vias and point is not None:
            orientation = "N"
            columns = rows = 1
            step_x = step_y = 0.0
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            if index + 6 < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = float(words[index + 5]), float(words[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    origin = (point[0] + column * step_x, point[1] + row * step_y)
                    for via_layer, rect in vias[word]:
                        if via_layer in wanted:
                            shapes.append((via_layer, transform(rect, origin, orientation)))
            continue
        index += 1
    return shapes


def read_def(path, tech_vias, wanted):
    die = None
    units = None
    tracks = defaultdict(list)
    vias = {name: [(layer, tuple(value * 1.0 for value in rect)) for layer, rect in shapes]
            for name, shapes in tech_vias.items()}
    pins = {}
    shapes = []
    signal_hits = []
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                vias = {name: [(layer, tuple(value * units for value in rect)) for layer, rect in shapes]
                        for name, shapes in tech_vias.items()}
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in line.split() if re.match(r"^-?\d+$", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                layer_names = words[words.index("LAYER") + 1:-1]
                for layer in layer_names:
                    tracks[(layer, words[1])].append((float(words[2]), int(words[4]), float(words[6])))
            elif line.startswith("VIAS "):
                sections.add("VIAS")
                for words in statements_from(line, handle, "VIAS"):
                    vias[words[1]] = def_via_shapes(words)
            elif line.startswith("PINS "):
                sections.add("PINS")
                for words in statements_from(line, handle, "PINS"):
                    name, use, direction, pin_shapes = def_pin(words)
                    pins[name] = {"use": use, "direction": direction, "shapes": pin_shapes}
            elif line.startswith("SPECIALNETS "):
                sections.add("SPECIALNETS")
                for words in statements_from(line, handle, "SPECIALNETS"):
                    shapes += special_shapes(words, vias, wanted)
            elif line.startswith("NETS "):
                sections.add("NETS")
                # Only a scan for names: check-m7 reads the signal routes in full
                high_vias = {name for name, via_shapes in vias.items()
                             if any(layer in wanted for layer, _ in via_shapes)}
                names = set(wanted) | high_vias
                net = None
                for net_line in handle:
                    if net_line.startswith("END NETS"):
                        break
                    words = net_line.split()
                    if words[:1] == ["-"]:
                        net = words[1]
                    if names.intersection(words) and len(signal_hits) < 10:
                        signal_hits.append(f"{net}: {net_line.strip()}")
    for section in ("PINS", "SPECIALNETS", "NETS"):
        if section not in sections:
            raise Unparsed(f"{path} has no {section} section")
    if die is None or units is None:
        raise Unparsed(f"{path} has no DIEAREA or UNITS")
    return units, die, tracks, pins, shapes, signal_hits


# GEOMETRY
def union_area(rects):
    """Area of the union of rectangles, by bands between their y edges."""
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for y0, y1 in zip(ys, ys[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= y0 and rect[3] >= y1)
        covered = 0.0
        reach = None
        for x0, x1 in spans:
            if reach is None or x0 > reach:
                covered += x1 - x0
                reach = x1
            elif x1 > reach:
                covered += x1 - reach
                reach = x1
        area += covered * (y1 - y0)
    return area


def clip(rect, frame):
    x0, y0 = max(rect[0], frame[0]), max(rect[1], frame[1])
    x1, y1 = min(rect[2], frame[2]), min(rect[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def uncovered_area(rect, cover):
    pieces = [piece for piece in (clip(other, rect) for other in cover) if piece]
    return (rect[2] - rect[0]) * (rect[3] - rect[1]) - union_area(pieces)


def to_dbu(rect, units):
    return tuple(round(value * units) for value in rect)


def microns(rect, units):
    return " ".join(f"{value / units:.3f}" for value in rect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="trellis_optimizer")
    args = parser.parse_args()
    landing = LANDING

    try:
        layers, tech_vias = read_tech(args.tech_lef)
        size, lef_pins, obstructions = read_abstract(args.lef, args.macro)
        units, die, tracks, def_pins, def_shapes, signal_hits = read_def(args.def_file, tech_vias, {landing})
        spacing = {name: round(layer.min_spacing() * units) for name, layer in layers.items()
                   if layer.direction and (layer.spacing is not None or layer.table_rows)}
    except (OSError, ValueError, IndexError, KeyError, Unparsed) as error:
        print(f"check-abstract: {error}")
        return 1
    if size is None:
        print(f"check-abstract: {args.lef} has no macro {args.macro} with a SIZE")
        return 1
    if landing not in layers or layers[landing].pitch is None:
        print(f"check-abstract: the tech LEF has no pitch for {landing}")
        return 1
    unknown = sorted({layer for layer, _, _ in obstructions} - set(layers))
    if unknown:
        print(f"check-abstract: obstructions on layers the tech LEF does not define: {unknown}")
        return 1

    width, height = round(size[0] * units), round(size[1] * units)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"INFO {args.macro} is {size[0]:.3f} x {size[1]:.3f} um, the routed die {die_width / units:.3f} x "
          f"{die_height / units:.3f} um")
    failures = []
    if (width, height) != (die_width, die_height) or die[:2] != (0, 0):
        failures.append(f"the abstract's size differs from the routed die {die}")
    obstructions = [(layer, to_dbu(rect, units), rule_width) for layer, rect, rule_width in obstructions]

    # M7 LANDINGS
    landing_spacing = spacing[landing]
    allowed = [grow(rect, landing_spacing) for layer, rect in def_shapes if layer == landing]
    landing_obstructions = [(rect, rule_width) for layer, rect, rule_width in obstructions if layer == landing]
    excess = []
    for rect, _ in landing_obstructions:
        extra = uncovered_area(rect, allowed)
        if extra > 0:
            excess.append((rect, extra))
    # Every landing must be obstructed too, or the chip would route into it
    landing_rects = [rect for rect, _ in landing_obstructions]
    bare = [rect for layer, rect in def_shapes if layer == landing and uncovered_area(rect, landing_rects) > 0]
    for rect in bare[:10]:
        failures.append(f"routed {landing} shape {microns(rect, units)} is not obstructed in the abstract")
    for net_line in signal_hits:
        failures.append(f"signal routing on {landing}, which the abstract cannot hold: {net_line[:120]}")
    print(f"INFO {len(allowed)} {landing} shapes in the routed supply wiring, "
          f"{len(landing_obstructions)} {landing} obstructions in the abstract")
    for rect, extra in excess[:10]:
        failures.append(f"{landing} obstruction {microns(rect, units)} reaches {extra / units ** 2:.3f} um2 "
                        f"beyond the routed {landing} shapes grown by {landing_spacing / units:.3f} um")

    # OBSTRUCTIONS AROUND PINS
    # An obstruction is spaced from a pin by the spacing that the tech LEF
    # asks of the obstruction's width, because the kit sets USEMINSPACING
    # OBS OFF and the router treats the obstruction as metal that wide.
    pin_shapes = defaultdict(list)
    for name, pin in lef_pins.items():
        for layer, rect in pin["shapes"]:
            pin_shapes[layer].append((name, to_dbu(rect, units)))
    conflicts = []
    conflict_layers = defaultdict(int)
    for layer, rect, rule_width in obstructions:
        for name, pin_rect in pin_shapes.get(layer, []):
            if layer not in spacing:
                failures.append(f"no spacing rule for {layer}, which holds pin {name}")
                continue
            shape_width = rule_width * units if rule_width else min(rect[2] - rect[0], rect[3] - rect[1])
            run = max(min(rect[2], pin_rect[2]) - max(rect[0], pin_rect[0]),
                      min(rect[3], pin_rect[3]) - max(rect[1], pin_rect[1]), 0)
            required = max(spacing[layer], round(layers[layer].spacing_for(shape_width / units, run / units) * units))
            if clip(rect, grow(pin_rect, required)):
                conflict_layers[layer] += 1
                relation = "overlaps" if clip(rect, pin_rect) else f"is within {required / units:.3f} um of"
                conflicts.append(f"{layer} obstruction {microns(rect, units)} {relation} pin {name} at "
                                 f"{microns(pin_rect, units)}")
    if conflicts:
        print("INFO pins too close to an obstruction: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(conflict_layers.items())))

    # PINS
    pin_faults = []
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            pin_faults.append(f"pin {name} of the routed DEF is missing from the abstract")
            continue
        lef_pin = lef_pins[name]
        if pin["direction"] and lef_pin["direction"] != pin["direction"]:
            pin_faults.append(f"pin {name} is {lef_pin['direction']} in the abstract, {pin['direction']} in the DEF")
        if lef_pin["use"] != pin["use"]:
            pin_faults.append(f"pin {name} is USE {lef_pin['use']} in the abstract, {pin['use']} in the DEF")
        lef_layers = {layer for layer, _ in lef_pin["shapes"]}
        def_layers = {layer for layer, _ in pin["shapes"]}
        if not def_layers:
            pin_faults.append(f"pin {name} has no shapes in the DEF")
        if lef_layers != def_layers:
            pin_faults.append(f"pin {name} lies on {sorted(lef_layers)} in the abstract, {sorted(def_layers)} in the DEF")
            continue
        for layer in sorted(def_layers):
            lef_rects = [to_dbu(rect, units) for shape_layer, rect in lef_pin["shapes"] if shape_layer == layer]
            def_rects = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            both = union_area(lef_rects + def_rects)
            if not (union_area(lef_rects) == union_area(def_rects) == both):
                pin_faults.append(f"pin {name} on {layer} lies elsewhere in the abstract "
                                  f"({microns(lef_rects[0], units)} against {microns(def_rects[0], units)} in the DEF)")
    for name in sorted(set(lef_pins) - set(def_pins)):
        pin_faults.append(f"pin {name} of the abstract is not in the DEF")

    # M7 TRACKS
    # A track is free when a minimum-width wire on it keeps, over the whole
    # height, the spacing that the tech LEF asks of each obstruction's width.
    layer = layers[landing]
    pitch = round(layer.pitch * units)
    axis = "X" if layer.direction == "VERTICAL" else "Y"
    extent = width if axis == "X" else height
    if tracks.get((landing, axis)):
        grids = tracks[(landing, axis)]
        for _, _, step in grids:
            if round(step) != pitch:
                failures.append(f"{landing} tracks step {step / units:.3f} um, the tech LEF's pitch is {layer.pitch:.3f} um")
        source = "the DEF's TRACKS"
    else:
        offset = round((layer.offset if layer.offset is not None else layer.pitch / 2) * units)
        grids = [(offset, (extent - offset) // pitch + 1, pitch)]
        source = "the tech LEF's pitch and offset"
    positions = sorted({round(start + number * step) for start, count, step in grids for number in range(count)
                        if 0 <= start + number * step <= extent})
    half_wire = layer.width * units / 2
    blocked = {"table": [], "minimum": []}
    for rect, rule_width in landing_obstructions:
        low, high = (rect[0], rect[2]) if axis == "X" else (rect[1], rect[3])
        run = (rect[3] - rect[1]) if axis == "X" else (rect[2] - rect[0])
        shape_width = rule_width * units if rule_width else min(rect[2] - rect[0], rect[3] - rect[1])
        table = layer.spacing_for(shape_width / units, run / units) * units
        blocked["table"].append((low - table - half_wire, high + table + half_wire))
        blocked["minimum"].append((low - landing_spacing - half_wire, high + landing_spacing + half_wire))
    free = {}
    for rule, spans in blocked.items():
        free[rule] = sum(1 for position in positions if not any(low < position < high for low, high in spans))
    print(f"INFO {landing} tracks from {source}, wire {layer.width:.3f} um, spaced by the width table "
          f"({free['minimum']} free at the minimum spacing of {landing_spacing / units:.3f} um)")

    print(f"FIGURE m7_tracks_total {len(positions)}")
    print(f"FIGURE m7_tracks_free {free['table']}")
    print(f"FIGURE abstract_m7_excess {len(excess)}")
    print(f"FIGURE abstract_m7_bare {len(bare)}")
    print(f"FIGURE abstract_pin_conflicts {len(conflicts)}")
    print(f"FIGURE abstract_pin_faults {len(pin_faults)}")
    for line in failures + conflicts[:10] + pin_faults[:10]:
        print(f"FAIL {line}")
    if failures or excess or conflicts or pin_faults:
        return 1
    print(f"PASS {len(lef_pins)} pins match the routed DEF, no obstruction comes within spacing of a pin, "
          f"and {landing} is obstructed only at the {len(landing_obstructions)} routed landings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
