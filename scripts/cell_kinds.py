#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

KINDS = ("logic", "hold", "repair", "clock_tree", "clock_gate", "spare", "port_buffer", "tap")
UNPLACED = ("fill", "macro")
ENDPOINTS = ("macro_input", "scan_input", "functional_input", "output_port")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
BUFFERS = ("BUF", "INV", "HB")
CLOCK_GATES = ("ICG",)
TAPS = ("TAPCELL",)
FILL = ("DECAP", "FILLER")
TIES = ("TIEHI", "TIELO")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)\Z")
HOLD_NAME = re.compile(r"hold\d+\Z")
SPARE_NAME = re.compile(r"spare_[a-z]+\d*_\d+(_tie)?\Z")
PORT_NAME = re.compile(r"(.+)_port\d+\Z")
# Repair buffers carry the router's base name and a serial number; remap<N> is rebuilt logic, not a buffer
REPAIR_NAME = re.compile(r"(?!remap\d)[a-z_]+\d+\Z")


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_master(master):
    return VT_SUFFIX.sub("", master)


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


# LEF
def read_lef(path, masters):
    macro = None
    pin = None
    definitions = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        raise Unparsed(f"{path}:{number}: MACRO line without one name")
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}, "lef": path}
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                continue
            if words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{path}:{number}: SIZE line not of the form SIZE W BY H")
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                if macro["size"] is None or macro["class"] is None:
                    raise Unparsed(f"{path}:{number}: MACRO {macro['name']} has no SIZE or CLASS")
                for name, entry in macro["pins"].items():
                    if entry["direction"] is None and entry["use"] not in ("POWER", "GROUND"):
                        raise Unparsed(f"{path}: MACRO {macro['name']} pin {name} has no DIRECTION")
                if macro["name"] in masters and masters[macro["name"]]["lef"] != path:
                    raise Unparsed(f"{path}: MACRO {macro['name']} is also in {masters[macro['name']]['lef']}")
                masters[macro["name"]] = macro
                macro = None
    if macro is not None:
        raise Unparsed(f"{path}: MACRO {macro['name']} has no END")


# DEF
def read_def(path, masters):
    components = {}
    ports = {}
    nets = []
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    section = None
    words = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                fields = line.split()
                if fields and fields[0] in ("COMPONENTS", "PINS", "NETS") and len(fields) == 3:
                    section = fields[0]
                    counts[section] = int(fields[1])
                elif fields and fields[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                continue
            if not words and line.lstrip().startswith("END " + section):
                section = None
                continue

            # Routing lines of a net need no parsing once its connections are read
            if section in ("NETS", "SPECIALNETS") and words and words[0] == "skip":
                if line.rstrip().endswith(";"):
                    words = []
                continue
            if section == "SPECIALNETS":
                if not line.rstrip().endswith(";"):
                    words = ["skip"]
                continue

            if not words:
                start = number
            words.extend(line.split())
            if section == "NETS" and "+" in words and words[-1] != ";":
                add_net(path, start, words[:words.index("+")], nets)
                words = ["skip"]
                continue
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(path, start, words, masters, components)
            elif section == "PINS":
                if words[0] != "-" or "DIRECTION" not in words:
                    raise Unparsed(f"{path}:{start}: pin statement without a DIRECTION")
                ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]
            else:
                add_net(path, start, words[:words.index("+")] if "+" in words else words[:-1], nets)
            words = []
    if section is not None:
        raise Unparsed(f"{path}: section {section} has no END")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in counts:
            raise Unparsed(f"{path}: no {section} section")
    found = {"COMPONENTS": len(components), "PINS": len(ports), "NETS": len(nets)}
    for section, count in counts.items():
        if found[section] != count:
            raise Unparsed(f"{path}: {section} states {count} entries and {found[section]} were read")
    return components, ports, nets


def add_component(path, start, words, masters, components):
    if words[0] != "-" or len(words) < 3:
        raise Unparsed(f"{path}:{start}: component statement not of the form - NAME MASTER")
    name = unescape(words[1])
    if name in components:
        raise Unparsed(f"{path}:{start}: component {name} given twice")
    if words[2] not in masters:
        raise Unparsed(f"{path}:{start}: component {name} has master {words[2]}, which no LEF defines")
    status = "UNPLACED"
    for word in ("PLACED", "FIXED", "COVER"):
        if word in words[3:]:
            status = word
    components[name] = {"master": words[2], "status": status}


def add_net(path, start, words, nets):
    if not words or words[0] != "-" or len(words) < 2:
        raise Unparsed(f"{path}:{start}: net statement not of the form - NAME")
    pins = []
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise Unparsed(f"{path}:{start}: net {words[1]} has a connection not of the form ( INSTANCE PIN )")
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    nets.append((unescape(words[1]), pins))


# CONNECTIVITY
def connect(components, ports, nets, masters):
    """Driver and loads of every net, and the nets on each instance's pins."""
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, pins in nets:
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in ports:
                    raise Unparsed(f"net {net} names port {pin}, which PINS does not list")
                if ports[pin] == "INPUT":
                    drivers.setdefault(net, []).append(("PIN", pin))
                else:
                    loads[net].append(("PIN", pin))
                continue
            if instance not in components:
                raise Unparsed(f"net {net} names instance {instance}, which COMPONENTS does not list")
            master = masters[components[instance]["master"]]
            if pin not in master["pins"]:
                raise Unparsed(f"net {net} names pin {instance}/{pin}, which master {master['name']} does not have")
            pin_net[(instance, pin)] = net
            direction = master["pins"][pin]["direction"]
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
            elif direction == "INPUT":
                loads[net].append((instance, pin))
            else:
                raise Unparsed(f"net {net} connects {instance}/{pin} of direction {direction}, which the trace cannot follow")
    for net, driving in drivers.items():
        if len(driving) > 1:
            raise Unparsed(f"net {net} has {len(driving)} drivers: {driving[0]} and {driving[1]}")
    return {net: driving[0] for net, driving in drivers.items()}, loads, pin_net


def pins_of(masters, master, direction):
    return [name for name, pin in masters[master]["pins"].items() if pin["direction"] == direction]


def is_buffer(master):
    return base_master(master).startswith(BUFFERS)


def is_register(masters, master):
    return any(pin["use"] == "CLOCK" for pin in masters[master]["pins"].values()) and not base_master(master).startswith(CLOCK_GATES)


# CLOCK TREE
def clock_tree(components, masters, drivers, pin_net):
    """Buffers and inverters that lie between a clock port and a register, clock gate or macro clock pin."""
    sinks = []
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            clocks = [pin for pin in master["pins"] if pin in MACRO_CLOCK_PINS]
            if not clocks:
                raise Unparsed(f"macro {name} ({master['name']}) has none of the clock pins {sorted(MACRO_CLOCK_PINS)}")
            sinks.extend((name, pin) for pin in clocks)
        else:
            sinks.extend((name, pin) for pin, entry in master["pins"].items() if entry["use"] == "CLOCK")
    tree = set()
    seen = set()
    pending = [pin_net[sink] for sink in sinks if sink in pin_net]
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        instance, pin = drivers[net]
        if instance == "PIN":
            continue
        master = components[instance]["master"]
        if is_buffer(master):
            tree.add(instance)
            pending.extend(pin_net[(instance, name)] for name in pins_of(masters, master, "INPUT") if (instance, name) in pin_net)
        elif base_master(master).startswith(CLOCK_GATES):
            pending.extend(pin_net[(instance, name)] for name, entry in masters[master]["pins"].items()
                           if entry["use"] == "CLOCK" and (instance, name) in pin_net)
    return tree, seen


# KINDS
def classify(components, masters, tree):
    kinds = {}
    for name, component in components.items():
        master = component["master"]
        base = base_master(master)
        if masters[master]["class"] == "BLOCK":
            kind = "macro"
        elif base.startswith(FILL):
            kind = "fill"
        elif base.startswith(TAPS):
            kind = "tap"
        elif SPARE_NAME.match(name):
            kind = "spare"
        elif HOLD_NAME.match(name):
            kind = "hold"
        elif PORT_NAME.match(name) and is_buffer(master):
            kind = "port_buffer"
        elif base.startswith(CLOCK_GATES):
            kind = "clock_gate"
        elif name in tree:
            kind = "clock_tree"
        elif is_buffer(master) and REPAIR_NAME.match(name):
            kind = "repair"
        else:
            kind = "logic"
        kinds[name] = kind
    return kinds


# HOLD ENDPOINTS
def hold_endpoints(components, masters, kinds, loads, pin_net):
    served = {}
    for name, kind in kinds.items():
        if kind != "hold":
            continue
        master = components[name]["master"]
        if not is_buffer(master):
            raise Unparsed(f"hold buffer {name} has master {master}, which is not a buffer or inverter")
        found = set()
        seen = set()
        pending = [pin_net[(name, pin)] for pin in pins_of(masters, master, "OUTPUT") if (name, pin) in pin_net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    found.add("output_port")
                    continue
                load_master = components[instance]["master"]
                if masters[load_master]["class"] == "BLOCK":
                    found.add("macro_input")
                elif is_buffer(load_master):
                    pending.extend(pin_net[(instance, out)] for out in pins_of(masters, load_master, "OUTPUT")
                                   if (instance, out) in pin_net)
                elif pin == "SE" or (pin == "SI" and is_register(masters, load_master)):
                    found.add("scan_input")
                else:
                    found.add("functional_input")
        served[name] = found
    return served


# POWER TABLE
def read_instances(path, components):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unparsed(f"{path}:1: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unparsed(f"{path}:{number}: {len(fields)} fields where 6 are expected")
            name, cell = fields[0], fields[1]
            if name not in components:
                raise Unparsed(f"{path}:{number}: instance {name} is not in the DEF")
            if cell != components[name]["master"]:
                raise Unparsed(f"{path}:{number}: instance {name} is {cell} here and {components[name]['master']} in the DEF")
            if name in power:
                raise Unparsed(f"{path}:{number}: instance {name} given twice")
            try:
                power[name] = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise Unparsed(f"{path}:{number}: a power field is not a number")
    missing = [name for name in components if name not in power]
    if missing:
        raise Unparsed(f"{path}: {len(missing)} DEF instances have no row, first {missing[0]}")
    return power


def main():
    parser = argparse.ArgumentParser(description="Placed cells, area and leakage of a layout by kind of cell.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("--instances", help="per-instance power table of the sign-off power check")
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        components, ports, nets = read_def(args.def_file, masters)
        drivers, loads, pin_net = connect(components, ports, nets, masters)
        tree, clock_nets = clock_tree(components, masters, drivers, pin_net)
        kinds = classify(components, masters, tree)
        served = hold_endpoints(components, masters, kinds, loads, pin_net)
        power = read_instances(args.instances, components) if args.instances else None
    except Unparsed as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    # Cells and area by kind
    area = defaultdict(int)
    cells = defaultdict(int)
    leakage = defaultdict(float)
    total = defaultdict(float)
    for name, kind in kinds.items():
        area[kind] += cell_area(masters, components[name]["master"])
        cells[kind] += 1
        if power:
            leakage[kind] += power[name][2]
            total[kind] += power[name][3]

    def row(label, kind_list):
        text = f"cells {sum(cells[k] for k in kind_list)} area_um2 {sum(area[k] for k in kind_list) / 1e6:.5f}"
        if power:
            text += f" leakage_mw {sum(leakage[k] for k in kind_list) * 1e3:.6f} power_mw {sum(total[k] for k in kind_list) * 1e3:.6f}"
        print(f"TABLE kind {label} {text}")

    placed = [kind for kind in KINDS if kind != "tap"]
    for kind in KINDS + UNPLACED:
        row(kind, [kind])
    row("placed", placed)
    row("all", list(KINDS + UNPLACED))
    print("RULE placed counts every standard cell but taps and end caps (TAPCELL), fill and decap (FILLER, DECAP) and macros")

    # Standard cells by threshold voltage
    by_vt = defaultdict(lambda: [0, 0, 0.0])
    for name, kind in kinds.items():
        if kind not in placed:
            continue
        match = VT_SUFFIX.search(components[name]["master"])
        entry = by_vt[match.group(1) if match else "none"]
        entry[0] += 1
        entry[1] += cell_area(masters, components[name]["master"])
        if power:
            entry[2] += power[name][2]
    for vt in sorted(by_vt):
        count, vt_area, vt_leakage = by_vt[vt]
        text = f"TABLE vt {vt} cells {count} area_um2 {vt_area / 1e6:.5f}"
        if power:
            text += f" leakage_mw {vt_leakage * 1e3:.6f}"
        print(text)

    # Cross-checks of the name rules
    registers = sum(1 for name, kind in kinds.items() if kind == "logic" and is_register(masters, components[name]["master"]))
    ties = sum(1 for name, kind in kinds.items() if kind == "logic" and base_master(components[name]["master"]).startswith(TIES))
    print(f"FIGURE unplaced_components {sum(1 for component in components.values() if component['status'] == 'UNPLACED')}")
    print(f"FIGURE logic_registers {registers}")
    print(f"FIGURE logic_ties {ties}")
    print(f"FIGURE clock_nets {len(clock_nets)}")
    print(f"FIGURE clock_tree_not_clkbuf {sum(1 for name in tree if not name.startswith('clkbuf') and kinds[name] == 'clock_tree')}")
    print(f"FIGURE clock_tree_named_elsewhere {sum(1 for name in tree if kinds[name] != 'clock_tree')}")

    # Hold buffers by endpoint
    for endpoint in ENDPOINTS:
        buffers = [name for name, found in served.items() if endpoint in found]
        endpoint_area = sum(cell_area(masters, components[name]["master"]) for name in buffers)
        print(f"TABLE hold_endpoint {endpoint} buffers {len(buffers)} area_um2 {endpoint_area / 1e6:.5f}")
    print(f"TABLE hold_endpoint none buffers {sum(1 for found in served.values() if not found)}")
    print(f"FIGURE hold_buffers_distinct {len(served)}")
    print(f"FIGURE hold_buffers_several_kinds {sum(1 for found in served.values() if len(found) > 1)}")
    combinations = defaultdict(int)
    for found in served.values():
        combinations["+".join(sorted(found)) or "none"] += 1
    for combination, count in sorted(combinations.items()):
        print(f"TABLE hold_combination {combination} buffers {count}")
    print("RULE a hold buffer is traced forward through buffers and inverters, hold buffers among them, to the pins it "
          "finally drives, and is counted once under each kind of pin it reaches: macro_input (any macro pin), "
          "scan_input (SI of a register, or any SE pin), output_port, functional_input (any other pin); the distinct "
          "total counts each buffer once")

    # Leakage
    if power:
        macros = [name for name, kind in kinds.items() if kind == "macro"]
        print(f"FIGURE leakage_all_mw {sum(entry[2] for entry in power.values()) * 1e3:.6f}")
        print(f"FIGURE leakage_standard_cells_mw {sum(entry[2] for name, entry in power.items() if kinds[name] != 'macro') * 1e3:.6f}")
        print(f"FIGURE leakage_macros_mw {sum(power[name][2] for name in macros) * 1e3:.6f}")
        print(f"FIGURE internal_macros_mw {sum(power[name][0] for name in macros) * 1e3:.6f}")
        print(f"FIGURE power_macros_mw {sum(power[name][3] for name in macros) * 1e3:.6f}")
        for name in sorted(macros):
            internal, switching, leak, whole = power[name]
            print(f"TABLE macro {name} master {components[name]['master']} internal_mw {internal * 1e3:.6f} "
                  f"switching_mw {switching * 1e3:.6f} leakage_mw {leak * 1e3:.6f} power_mw {whole * 1e3:.6f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
