#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

REGISTERS = ("DFF", "SDF", "DHL", "DLL")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
TIES = ("TIE",)
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SPARE_PREFIX = "spare_"
ROTATED = {"E", "W", "FE", "FW"}
# The flow writes the database's names for orientations
ORIENTATIONS = {"N": "N", "S": "S", "E": "E", "W": "W", "FN": "FN", "FS": "FS", "FE": "FE", "FW": "FW",
                "R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TRACE_DEPTH = 64


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def glob_regex(patterns):
    """Brackets are literal, as in the instance names, and only * and ? are wild."""
    alternatives = []
    for pattern in patterns:
        parts = []
        index = 0
        while index < len(pattern):
            char = pattern[index]
            if char == "\\" and index + 1 < len(pattern):
                index += 1
                parts.append(re.escape(pattern[index]))
            elif char == "*":
                parts.append(".*")
            elif char == "?":
                parts.append(".")
            else:
                parts.append(re.escape(char))
            index += 1
        alternatives.append("".join(parts))
    return re.compile("(?:" + "|".join(alternatives) + r")\Z")


def is_register(master):
    return master.startswith(REGISTERS)


# SPARE LIST
def read_spare_list(path):
    units = {}
    spares = {}
    ties = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            kind, name = words[0], words[1] if len(words) > 1 else None
            if name in units or name in spares or name in ties:
                raise Unparsed(f"{where}: {name} is listed twice")
            if kind == "unit" and len(words) >= 3:
                units[name] = words[2:]
            elif kind == "spare" and len(words) == 8:
                master, unit, clock = words[2:5]
                if is_register(master) == (clock == "-"):
                    raise Unparsed(f"{where}: spare {name} ({master}) has clock '{clock}'")
                spares[name] = {"name": name, "master": master, "unit": unit, "clock": clock,
                                "place": place(words[5:8], where), "tie": None, "where": where}
            elif kind == "tie" and len(words) == 7:
                ties[name] = {"name": name, "master": words[2], "spare": words[3],
                              "place": place(words[4:7], where), "where": where}
            else:
                raise Unparsed(f"{where}: cannot read '{line.strip()}'")

    for spare in spares.values():
        if spare["unit"] not in units:
            raise Unparsed(f"{spare['where']}: spare {spare['name']} is in unit {spare['unit']}, "
                           f"which no unit line names")
    for tie in ties.values():
        owner = spares.get(tie["spare"])
        if owner is None:
            raise Unparsed(f"{tie['where']}: tie {tie['name']} serves {tie['spare']}, which is not a listed spare")
        if owner["tie"] is not None:
            raise Unparsed(f"{tie['where']}: spare {owner['name']} has a second tie {tie['name']}")
        owner["tie"] = tie["name"]
    return units, spares, ties


def place(words, where):
    try:
        return float(words[0]), float(words[1]), ORIENTATIONS[words[2]]
    except (ValueError, KeyError):
        raise Unparsed(f"{where}: bad place {' '.join(words)}")


# CELL LEFS
def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
    if not masters:
        raise Unparsed("the cell LEFs hold no MACRO")
    return masters


def signal_pins(masters, master, direction):
    pins = masters[master]["pins"]
    return [pin for pin, info in pins.items()
            if info["direction"] == direction and info["use"] not in {"POWER", "GROUND"}]


# ROUTED DEF
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = defaultdict(list)     # net: [(instance or None, pin or port)]
        self.pin_net = {}                 # (instance, pin): net


def read_def(path):
    layout = Layout()
    seen = set()
    section = None
    words = []
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                head = line.split()
                if head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(head[3])
                elif head[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = head[0]
                    seen.add(section)
                continue
            if line.startswith("END " + section):
                if words or net is not None:
                    raise Unparsed(f"{path}:{number}: {section} ends inside an entry")
                section = None
                continue

            if section != "NETS":
                for word in line.split():
                    if word != ";":
                        words.append(word)
                        continue
                    if section == "COMPONENTS":
                        add_component(layout, words, path, number)
                    else:
                        add_port(layout, words, path, number)
                    words = []
                continue

            # Only the connections at the head of a net are read, and its
            # routing is skipped up to the closing semicolon.
            if net is not None and not connecting:
                if line.rstrip().endswith(";"):
                    net = None
                continue
            tokens = line.split()
            if not tokens:
                continue
            if net is None:
                if tokens[0] != "-" or len(tokens) < 2:
                    raise Unparsed(f"{path}:{number}: expected a net, found '{line.strip()[:80]}'")
                net = unescape(tokens[1])
                layout.nets.setdefault(net, [])
                connecting = True
                tokens = tokens[2:]
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    try:
                        end = tokens.index(")", index)
                    except ValueError:
                        raise Unparsed(f"{path}:{number}: connection split over lines")
                    if end - index < 3:
                        raise Unparsed(f"{path}:{number}: bad connection in net {net}")
                    instance, pin = tokens[index + 1], unescape(tokens[index + 2])
                    if instance == "PIN":
                        layout.nets[net].append((None, pin))
                    else:
                        instance = unescape(instance)
                        layout.nets[net].append((instance, pin))
                        layout.pin_net[(instance, pin)] = net
                    index = end + 1
                elif token == "+":
                    connecting = False
                    if tokens[-1] == ";":
                        net = None
                    break
                elif token == ";":
                    net = None
                    connecting = False
                    break
                else:
                    raise Unparsed(f"{path}:{number}: unexpected '{token}' in net {net}")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise Unparsed(f"{path} has no {needed} section")
    if section is not None:
        raise Unparsed(f"{path} ends inside {section}")
    if not layout.units:
        raise Unparsed(f"{path} has no UNITS DISTANCE MICRONS line")
    return layout


def add_component(layout, words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise Unparsed(f"{path}:{number}: cannot read component '{' '.join(words)[:80]}'")
    entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in {"FIXED", "PLACED", "COVER"}:
            try:
                entry["status"] = words[index + 1]
                entry["x"], entry["y"] = int(words[index + 3]), int(words[index + 4])
                entry["orient"] = words[index + 6]
            except (IndexError, ValueError):
                raise Unparsed(f"{path}:{number}: bad placement of {words[1]}")
    layout.components[unescape(words[1])] = entry


def add_port(layout, words, path, number):
    if len(words) < 2 or words[0] != "-":
        raise Unparsed(f"{path}:{number}: cannot read pin '{' '.join(words)[:80]}'")
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "DIRECTION" and index + 2 < len(words):
            direction = words[index + 2]
    layout.ports[unescape(words[1])] = direction


# NETLIST TRACING
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def direction(self, instance, pin):
        component = self.layout.components.get(instance)
        if component is None:
            return None
        master = self.masters.get(component["master"])
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def drivers(self, net):
        """Drivers of a net, and the pins whose direction no LEF gives."""
        drivers = []
        unknown = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance is None:
                if self.layout.ports.get(pin) == "INPUT":
                    drivers.append((None, pin))
                elif self.layout.ports.get(pin) is None:
                    unknown.append(f"port {pin}")
                continue
            direction = self.direction(instance, pin)
            if direction == "OUTPUT":
                drivers.append((instance, pin))
            elif instance not in self.layout.components:
                unknown.append(f"{instance}/{pin} of no component")
            elif direction is None:
                unknown.append(f"{instance}/{pin}")
        return drivers, unknown

    def loads(self, net, source):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if (instance, pin) != source]

    def trace(self, instance, pin):
        """Follow a pin back through buffers, inverters and clock gates to where it starts."""
        result = {"source": None, "cells": 0, "inversions": 0, "problem": None}
        net = self.layout.pin_net.get((instance, pin))
        for _ in range(TRACE_DEPTH):
            if net is None:
                result["problem"] = "is unconnected"
                return result
            drivers, unknown = self.drivers(net)
            if len(drivers) != 1:
                extra = f" ({len(unknown)} pins of unknown direction)" if unknown else ""
                result["problem"] = f"is on net {net} with {len(drivers)} drivers{extra}"
                return result
            driver, driver_pin = drivers[0]
            if driver is None:
                result["source"] = ("port", driver_pin)
                return result
            master = self.layout.components[driver]["master"]
            inputs = signal_pins(self.masters, master, "INPUT")
            if master.startswith(CLOCK_GATES) and "CLK" in inputs:
                through = "CLK"
            elif len(inputs) == 1:
                through = inputs[0]
                if master.startswith(INVERTERS):
                    result["inversions"] += 1
            else:
                result["source"] = ("pin", driver, driver_pin, master)
                return result
            result["cells"] += 1
            net = self.layout.pin_net.get((driver, through))
        result["problem"] = f"passes more than {TRACE_DEPTH} cells"
        return result


def describe(trace):
    if trace["problem"]:
        return trace["problem"]
    kind, *source = trace["source"]
    start = f"port {source[0]}" if kind == "port" else f"{source[0]}/{source[1]}"
    return f"{start} through {trace['cells']} cells, {trace['inversions']} inverting"


def cell_text(trace):
    """One word for the table."""
    if trace["problem"]:
        return "broken"
    kind, *source = trace["source"]
    start = f"port:{source[0]}" if kind == "port" else f"{source[0]}/{source[1]}"
    return f"{start},cells={trace['cells']},inverting={trace['inversions']}"


def centre(component, masters, units):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Unparsed(f"master {component['master']} has no SIZE in the cell LEFs")
    width, height = master["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def mean(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


# PLACEMENT
def placement_faults(kind, entry, layout):
    component = layout.components.get(entry["name"])
    if component is None:
        return None, [f"{kind} {entry['name']} is missing from the layout"]
    faults = []
    if component["master"] != entry["master"]:
        faults.append(f"{kind} {entry['name']} is {component['master']}, listed as {entry['master']}")
    if component["status"] != "FIXED":
        faults.append(f"{kind} {entry['name']} is {component['status']}, not FIXED")
    x, y, orient = entry["place"]
    listed = (round(x * layout.units), round(y * layout.units), orient)
    actual = (component["x"], component["y"], component["orient"])
    if component["x"] is not None and actual != listed:
        units = layout.units
        faults.append(f"{kind} {entry['name']} has moved: at {actual[0] / units:.3f} {actual[1] / units:.3f} "
                      f"{actual[2]}, listed at {x:.3f} {y:.3f} {orient}")
    return component, faults


def chain_faults(name, spare, netlist, connections):
    """SI comes from a scan_in port or from a flop of the same clock, perhaps through buffers."""
    trace = netlist.trace(name, "SI")
    connections.append(f"SI={cell_text(trace)}")
    if trace["problem"]:
        return [f"spare {name} SI is not on a scan chain: it {trace['problem']}"]
    kind, *source = trace["source"]
    if kind == "port":
        if not source[0].startswith(SCAN_IN):
            return [f"spare {name} SI starts at port {source[0]}, not at a scan input"]
        return []
    previous, pin, master = source
    if not is_register(master):
        return [f"spare {name} SI starts at {previous}/{pin} ({master}), not at a flop or a scan input"]
    clock = netlist.trace(previous, "CLK")
    if clock["source"] != ("port", spare["clock"]):
        return [f"spare {name} on {spare['clock']} follows {previous}, which is clocked from {describe(clock)}"]
    return []


# SPARE MAP
ECO_PREFIX = "eco_"
REFERENCE_DEPTH = 16


class SpareMap:
    def __init__(self):
        self.nets = {}                    # release 1.2 net: its driver and line
        self.spares = {}                  # used spare: cluster, cell, signal, pins and line
        self.moves = {}                   # (instance, pin): from, to and line
        self.faults = []
        self.resolved = {}                # (instance, pin): ("net", name) or ("pin", instance, pin)
        self.readers = defaultdict(set)   # spare output: the map's pins on its net
        self.members = defaultdict(set)   # eco net: the map's pins on it
        self.drivers = defaultdict(set)   # eco net: the map's outputs on it


def split_pin(text):
    instance, slash, pin = text.rpartition("/")
    return (instance, pin) if slash and instance and pin else None


def read_spare_map(path):
    table = SpareMap()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            kind = words[0]
            if kind == "net" and len(words) >= 4 and split_pin(words[2]):
                if words[1] in table.nets:
                    table.faults.append(f"{where}: net {words[1]} is listed twice")
                table.nets[words[1]] = {"driver": split_pin(words[2]), "where": where}
            elif kind == "spare" and len(words) >= 6 and all(re.fullmatch(r"[^=]+=[^=]+", word) for word in words[5:]):
                name = words[1]
                if name in table.spares:
                    table.faults.append(f"{where}: spare {name} is listed twice")
                pins = {}
                for word in words[5:]:
                    pin, net = word.split("=")
                    if pin in pins:
                        table.faults.append(f"{where}: pin {pin} of {name} is listed twice")
                    pins[pin] = net
                table.spares[name] = {"cluster": words[2], "cell": words[3], "signal": words[4],
                                      "pins": pins, "where": where}
            elif kind == "move" and len(words) >= 6:
                key = (words[1], words[2])
                if key in table.moves:
                    table.faults.append(f"{where}: pin {words[1]}/{words[2]} is moved twice")
                table.moves[key] = {"from": words[3], "to": words[4], "where": where}
            else:
                table.faults.append(f"{where}: cannot read '{line.strip()}'")
    if not table.spares:
        table.faults.append(f"{path} lists no spare")
    return table


def check_map(table, spares, ties, masters, layout):
    """Faults of the map itself, found against the spare list, the cell LEFs and the layout's cells."""
    faults = table.faults
    wanted = {}

    # Spare lines
    for name, entry in table.spares.items():
        where = entry["where"]
        spare = spares.get(name)
        if spare is None:
            faults.append(f"{where}: spare {name} is not in the spare list")
            continue
        master = spare["master"]
        if entry["cluster"] != spare["unit"]:
            faults.append(f"{where}: spare {name} is in cluster {spare['unit']}, not {entry['cluster']}")
        if master != entry["cell"] and not master.startswith(entry["cell"] + "_"):
            faults.append(f"{where}: spare {name} is {master}, not {entry['cell']}")
        flop = is_register(master)
        outputs = 0
        for pin, net in entry["pins"].items():
            info = masters[master]["pins"].get(pin)
            if info is None or info["use"] in {"POWER", "GROUND"}:
                faults.append(f"{where}: spare {name} ({master}) has no pin {pin}")
                continue
            if flop and pin != "D":
                faults.append(f"{where}: spare flop {name} lists {pin}, but a used flop keeps every pin but D")
                continue
            if info["direction"] == "OUTPUT":
                outputs += 1
                if not net.startswith(ECO_PREFIX):
                    faults.append(f"{where}: spare {name} output {pin} is listed on {net}, "
                                  f"but a spare can drive only a new {ECO_PREFIX}* net")
                    continue
                table.drivers[net].add((name, pin))
            wanted[(name, pin)] = (net, where)
        if not flop and not outputs:
            faults.append(f"{where}: spare gate {name} is listed with no output")

    # Move lines
    for (instance, pin), move in table.moves.items():
        where = move["where"]
        component = layout.components.get(instance)
        if component is None:
            faults.append(f"{where}: {instance} is not in the layout")
            continue
        if instance in spares or instance in ties:
            faults.append(f"{where}: {instance} is a spare cell or tie, which a spare line must list")
            continue
        info = masters.get(component["master"], {"pins": {}})["pins"].get(pin)
        if info is None:
            faults.append(f"{where}: {instance} ({component['master']}) has no pin {pin}")
            continue
        if not move["to"].startswith(ECO_PREFIX) or move["to"] == move["from"]:
            faults.append(f"{where}: {instance}/{pin} moves from {move['from']} to {move['to']}, "
                          f"which is not a new {ECO_PREFIX}* net")
            continue
        if info["direction"] == "OUTPUT":
            table.drivers[move["to"]].add((instance, pin))
        wanted[(instance, pin)] = (move["to"], where)

    # Net references
    for key, (net, where) in wanted.items():
        target, fault = resolve(table, net, spares, masters)
        if fault:
            faults.append(f"{where}: {key[0]}/{key[1]}: {fault}")
            continue
        table.resolved[key] = target
        if target[0] == "pin":
            table.readers[target[1:]].add(key)
        elif target[1].startswith(ECO_PREFIX):
            table.members[target[1]].add(key)
    for net in sorted(table.members):
        if len(table.drivers[net]) != 1:
            faults.append(f"net {net} has {len(table.drivers[net])} drivers in the map")
    return faults


def resolve(table, net, spares, masters):
    for _ in range(REFERENCE_DEPTH):
        if net in table.nets or net.startswith(ECO_PREFIX):
            return ("net", net), None
        reference = split_pin(net)
        if reference is None:
            return None, f"{net} is neither a release 1.2 net of the map, a new {ECO_PREFIX}* net nor INSTANCE/PIN"
        instance, pin = reference
        spare = spares.get(instance)
        if spare is None:
            return None, f"{net} is not a pin of a listed spare"
        info = masters[spare["master"]]["pins"].get(pin)
        if info is None or info["direction"] != "OUTPUT":
            return None, f"{net} is not an output of {instance} ({spare['master']})"
        if instance not in table.spares:
            return None, f"{net} is an output of {instance}, which the map does not list as used"
        following = table.spares[instance]["pins"].get(pin)
        if following is None:
            return ("pin", instance, pin), None
        net = following
    return None, f"the references through {net} go round in a loop"


def map_faults(table, layout, netlist):
    """The map's nets and moved pins against the layout."""
    faults = []

    # Nets read
    for net, entry in table.nets.items():
        if net not in layout.nets:
            faults.append(f"net {net} of the map is not in the layout")
            continue
        drivers, unknown = netlist.drivers(net)
        if drivers != [entry["driver"]] or unknown:
            found = ", ".join([pin_text(driver) for driver in drivers] + unknown)
            faults.append(f"net {net} is driven by {found or 'nothing'}, "
                          f"the map gives {entry['driver'][0]}/{entry['driver'][1]}")

    # New nets
    for net, pins in sorted(table.members.items()):
        if net not in layout.nets:
            faults.append(f"net {net} of the map is not in the layout")
            continue
        extra = sorted(set(layout.nets[net]) - pins, key=pin_text)
        if extra:
            faults.append(f"net {net} also connects {', '.join(pin_text(pin) for pin in extra[:3])}"
                          f"{' and more' if len(extra) > 3 else ''}, which the map does not list")
    stray = sorted(net for net in layout.nets if net.startswith(ECO_PREFIX) and net not in table.members)
    if stray:
        faults.append(f"{len(stray)} {ECO_PREFIX}* nets are not in the map, first {', '.join(stray[:3])}")

    # Moved pins
    for key, move in table.moves.items():
        if key not in table.resolved:
            continue
        actual = layout.pin_net.get(key)
        if actual != move["to"]:
            faults.append(f"{key[0]}/{key[1]} is on {actual or 'no net'}, "
                          f"but the map moves it from {move['from']} to {move['to']}")
    return faults


def pin_text(pin):
    instance, name = pin
    return f"{instance}/{name}" if instance else f"port {name}"


def expected_net(table, key, layout):
    target = table.resolved.get(key)
    if target is None:
        return None
    if target[0] == "net":
        return target[1]
    return layout.pin_net.get(target[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spare_list")
    parser.add_argument("def_file")
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--max-distance", type=float, default=25.0, help="um")
    parser.add_argument("--min-flops", type=int, default=30)
    parser.add_argument("--min-gates", type=int, default=120)
    parser.add_argument("--map", help="spare map of a metal-only change")
    args = parser.parse_args()

    try:
        units, spares, ties = read_spare_list(args.spare_list)
        masters = read_cell_lefs(args.cell_lef)
        layout = read_def(args.def_file)
        table = read_spare_map(args.map) if args.map else None
    except (OSError, ValueError, IndexError, Unparsed) as error:
        print(f"check-spares: {error}")
        return 1
    netlist = Netlist(layout, masters)
    scale = layout.units
    failures = []

    unknown = sorted({entry["master"] for entry in list(spares.values()) + list(ties.values())} - set(masters))
    if unknown:
        print(f"check-spares: masters not in the cell LEFs: {', '.join(unknown)}")
        return 1
    if table:
        failures += check_map(table, spares, ties, masters, layout)

    # SPARES
    print("TABLE spare name master unit clock x_um y_um orient status tie pins")
    flops = 0
    gates = 0
    kinds = Counter()
    for name, spare in spares.items():
        component, faults = placement_faults("spare", spare, layout)
        failures += faults
        flop = is_register(spare["master"])
        flops += flop
        gates += not flop
        kinds[spare["master"]] += 1
        tie = spare["tie"] or "none"
        used = table.spares.get(name) if table else None
        listed_pins = used["pins"] if used else {}
        if spare["tie"] is None:
            failures.append(f"spare {name} has no tie in the list")
        if component is None:
            print(f"TABLE spare {name} {spare['master']} {spare['unit']} {spare['clock']} - - - missing tie {tie}")
            continue

        master = component["master"] if component["master"] in masters else spare["master"]
        inputs = signal_pins(masters, master, "INPUT")
        outputs = signal_pins(masters, master, "OUTPUT")
        tied = ["D"] if flop else inputs
        if flop and not {"D", "SE", "SI", "CLK"} <= set(inputs):
            failures.append(f"spare {name} ({master}) is not a scan flop with D, SE, SI and CLK")
            tied = [pin for pin in tied if pin in inputs]
        tied = [pin for pin in tied if pin not in listed_pins]
        connections = []

        # Listed pins
        for pin, listed_net in listed_pins.items():
            net = layout.pin_net.get((name, pin))
            connections.append(f"{pin}=net:{net}" if net else f"{pin}=open")
            if (name, pin) not in table.resolved:
                continue
            wanted = expected_net(table, (name, pin), layout)
            if wanted is None:
                failures.append(f"spare {name} {pin} is listed on {listed_net}, which is on no net in the layout")
            elif net != wanted:
                failures.append(f"spare {name} {pin} is on {net or 'no net'}, but the map lists {listed_net}"
                                + (f" ({wanted})" if wanted != listed_net else ""))

        # Tied inputs
        for pin in tied:
            net = layout.pin_net.get((name, pin))
            if net is None:
                connections.append(f"{pin}=open")
                failures.append(f"spare {name} input {pin} is unconnected, so it is untied")
                continue
            drivers, strangers = netlist.drivers(net)
            driver_masters = [layout.components[driver]["master"] if driver else f"port {pin_name}"
                              for driver, pin_name in drivers]
            driven = ",".join(f"{driver}/{pin_name}" if driver else f"port:{pin_name}" for driver, pin_name in drivers)
            connections.append(f"{pin}=net:{net},driver={driven or 'none'}")
            if len(drivers) != 1 or not driver_masters[0].startswith(TIES) or strangers:
                held = ", ".join(driver_masters) or "nothing"
                extra = f" and pins of unknown direction ({', '.join(strangers[:3])})" if strangers else ""
                failures.append(f"spare {name} input {pin} is untied: net {net} is driven by {held}{extra}")
            elif used and drivers[0][0] != spare["tie"]:
                failures.append(f"spare {name} input {pin} is on net {net} of {drivers[0][0]}, not of its own tie {tie}")

        # Flop clock, enable and chain
        if flop and "SE" in inputs:
            for pin, port in (("SE", SCAN_ENABLE), ("CLK", spare["clock"])):
                trace = netlist.trace(name, pin)
                connections.append(f"{pin}={cell_text(trace)}")
                if trace["problem"]:
                    failures.append(f"spare {name} {pin} does not reach port {port}: it {trace['problem']}")
                elif trace["source"] != ("port", port):
                    failures.append(f"spare {name} {pin} starts at {describe(trace)}, not at port {port}")
                elif trace["inversions"] % 2:
                    failures.append(f"spare {name} {pin} reaches port {port} inverted ({describe(trace)})")
            failures += chain_faults(name, spare, netlist, connections)
            for pin in outputs:
                net = layout.pin_net.get((name, pin))
                loads = netlist.loads(net, (name, pin)) if net else []
                if used:
                    readers = table.readers.get((name, pin), set())
                    chain = [load for load in loads if load not in readers]
                    connections.append(f"{pin}=net:{net},loads={len(loads)},map={len(loads) - len(chain)}"
                                        if net else f"{pin}=open")
                    if not chain:
                        failures.append(f"spare {name} {pin} drives nothing but the map's pins, "
                                        f"so the flop has left its scan chain")
                    continue
                connections.append(f"{pin}=net:{net},loads={len(loads)}" if net else f"{pin}=open")
                if not loads:
                    failures.append(f"spare {name} {pin} drives nothing, so the flop is not on a scan chain")

        # Gate outputs must stay open
        if not flop:
            for pin in outputs:
                if pin in listed_pins:
                    continue
                net = layout.pin_net.get((name, pin))
                loads = netlist.loads(net, (name, pin)) if net else []
                connections.append(f"{pin}=net:{net},loads={len(loads)}" if loads else f"{pin}=open")
                if loads:
                    first = loads[0][0] or "port"
                    failures.append(f"spare {name} {pin} drives {len(loads)} pins on net {net} (first {first}/"
                                    f"{loads[0][1]}), so the gate is used and no longer a spare")

        if component["x"] is None:
            where = "- - -"
        else:
            where = f"{component['x'] / scale:.3f} {component['y'] / scale:.3f} {component['orient']}"
        if used:
            connections.insert(0, f"used {used['signal']}")
        print(f"TABLE spare {name} {component['master']} {spare['unit']} {spare['clock']} {where} "
              f"{component['status']} tie {tie} " + " ".join(connections))

    # TIES
    for name, tie in ties.items():
        component, faults = placement_faults("tie", tie, layout)
        failures += faults
        if component is not None and not component["master"].startswith(TIES):
            failures.append(f"tie {name} is {component['master']}, which is not a tie cell")

    named_spares = {name for name in layout.components if name.startswith(SPARE_PREFIX)}
    unlisted = sorted(named_spares - set(spares) - set(ties))
    if unlisted:
        failures.append(f"{len(unlisted)} cells named {SPARE_PREFIX}* are not in the list, "
                        f"first {', '.join(unlisted[:3])}")

    # MAP NETS AND MOVES
    if table:
        failures += map_faults(table, layout, netlist)

    # UNIT CENTROIDS
    listed = set(spares) | set(ties)
    registers = [(name, component) for name, component in layout.components.items()
                 if is_register(component["master"]) and component["status"] in {"FIXED", "PLACED"}
                 and name not in listed]
    distances = []
    try:
        for unit, patterns in units.items():
            matcher = glob_regex(patterns)
            points = [centre(component, masters, scale) for name, component in registers if matcher.match(name)]
            cluster = [centre(layout.components[name], masters, scale) for name, spare in spares.items()
                       if spare["unit"] == unit and name in layout.components
                       and layout.components[name]["x"] is not None]
            if not points:
                failures.append(f"unit {unit} ({' '.join(patterns)}) matches no placed register")
            if not cluster:
                failures.append(f"unit {unit} has no placed spare")
            if not points or not cluster:
                print(f"TABLE unit {unit} registers {len(points)} spares {len(cluster)}")
                continue
            registers_at = mean(points)
            cluster_at = mean(cluster)
            distance = math.dist(registers_at, cluster_at)
            distances.append(distance)
            print(f"TABLE unit {unit} registers {len(points)} at {registers_at[0]:.3f} {registers_at[1]:.3f} "
                  f"spares {len(cluster)} at {cluster_at[0]:.3f} {cluster_at[1]:.3f} distance {distance:.3f} um")
            if distance > args.max_distance:
                failures.append(f"unit {unit}: its spare cluster is {distance:.3f} um from the register centroid, "
                                f"more than {args.max_distance:g} um")
    except Unparsed as error:
        print(f"check-spares: {error}")
        return 1

    # TOTALS
    for master, count in sorted(kinds.items()):
        print(f"TABLE kind {master} {count}")
    if not spares:
        failures.append(f"{args.spare_list} lists no spare cell")
    if flops < args.min_flops:
        failures.append(f"{flops} spare flops, fewer than {args.min_flops}")
    if gates < args.min_gates:
        failures.append(f"{gates} spare gates, fewer than {args.min_gates}")

    # Used and left by cluster
    if table:
        in_use = {name for name in table.spares if name in spares}
        for unit in units:
            members = [name for name, spare in spares.items() if spare["unit"] == unit]
            taken = [name for name in members if name in in_use]
            left = [name for name in members if name not in in_use]
            flops_left = sum(is_register(spares[name]["master"]) for name in left)
            print(f"TABLE cluster {unit} spares {len(members)} used {len(taken)} left {len(left)} "
                  f"flops_left {flops_left} gates_left {len(left) - flops_left} used_spares {','.join(taken) or '-'}")
        flops_used = sum(is_register(spares[name]["master"]) for name in in_use)

    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_flops {flops}")
    print(f"FIGURE spare_gates {gates}")
    print(f"FIGURE spare_ties {len(ties)}")
    print(f"FIGURE spare_unit_distance_um_max {max(distances, default=float('nan')):.3f}")
    if table:
        print(f"FIGURE spare_cells_used {len(in_use)}")
        print(f"FIGURE spare_flops_used {flops_used}")
        print(f"FIGURE spare_gates_used {len(in_use) - flops_used}")
        print(f"FIGURE spare_cells_left {len(spares) - len(in_use)}")
        print(f"FIGURE spare_flops_left {flops - flops_used}")
        print(f"FIGURE spare_gates_left {gates - len(in_use) + flops_used}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    if table:
        print(f"PASS {len(in_use)} spares ({flops_used} flops) are connected as {args.map} lists, on their own ties "
              f"elsewhere, with {len(table.moves)} moved pins and {len(table.members)} new nets as listed, and "
              f"{len(spares) - len(in_use)} spares in {len(units)} clusters are fixed where listed, tied, unused and on "
              f"their clocks and chains, each cluster within {args.max_distance:g} um of its unit")
        return 0
    print(f"PASS {flops} spare flops and {gates} spare gates in {len(units)} clusters are fixed where listed, "
          f"tied, unused and on their clocks and chains, each cluster within {args.max_distance:g} um of its unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
