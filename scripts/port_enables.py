#!/usr/bin/env python3
import argparse
import re
import sys

# Each port enable is sampled on its own clock pin
ENABLE_CLOCKS = {"ce_in": "clk", "ren_in": "rclk", "wen_in": "wclk"}
WRITE_ENABLES = ("we_in",)
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+)(?: (\S+))?\}\s*\Z')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")


# MACRO LEF
def read_macro_lef(path, macros):
    name = None
    found = 0
    with open_file(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "pins": set()}
                found += 1
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = words[1]
            elif name and words[:1] == ["PIN"]:
                macros[name]["pins"].add(words[1])
            elif name and words == ["END", name]:
                name = None
    if not found:
        raise Unparsed(f"{path}: no MACRO")


# DEF COMPONENTS
def read_macro_instances(path, macros):
    """Instances of the given macro masters; the DEF is read up to END COMPONENTS."""
    instances = {}
    inside = False
    with open_file(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return instances
            if len(words) < 3 or words[0] != "-":
                raise Unparsed(f"{path}:{number}: component line not of the form - NAME MASTER")
            if words[2] in macros:
                instances[unescape(words[1])] = words[2]
    raise Unparsed(f"{path}: no COMPONENTS section with an END")


# ACTIVITY
def read_activity(path):
    """Density (transitions per second) and duty (fraction of time high) of each pin."""
    pins = {}
    other = 0
    with open_file(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                other += 1
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Unparsed(f"{path}:{number}: activity line not of the form set \"::so::activity(PIN)\" {{DENSITY DUTY}}")
            try:
                density = float(match.group(2))
                duty = float(match.group(3)) if match.group(3) is not None else None
            except ValueError:
                raise Unparsed(f"{path}:{number}: density or duty is not a number")
            pins[unescape(match.group(1))] = (density, duty)
    if not pins:
        raise Unparsed(f"{path}: no activity lines")
    return pins, other


# MACRO LIBERTY
def block(text, start):
    """Text between the brace at start and its match."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise Unparsed("unbalanced braces")


def read_clock_energy(path):
    """Energy per transition (pJ) of each clock pin of the cell in a macro's Liberty."""
    with open_file(path) as handle:
        text = handle.read()
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise Unparsed(f"{path}: units are not 1 pF and 1 V, so energies are not in pJ")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    if not cell:
        raise Unparsed(f"{path}: no cell")
    energies = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in ENABLE_CLOCKS.values():
            continue
        try:
            body = block(text, match.end() - 1)
        except Unparsed:
            raise Unparsed(f"{path}: pin {match.group(1)} has unbalanced braces")
        models = [block(body, found.end() - 1) for found in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body)]
        if len(models) != 1 or "when" in models[0]:
            raise Unparsed(f"{path}: clock pin {match.group(1)} has {len(models)} internal power models or a state condition")
        edges = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{(.*?)\}", models[0], re.S)
            values = re.search(r"values\s*\((.*?)\)\s*;?", table.group(1), re.S) if table else None
            if not values:
                raise Unparsed(f"{path}: clock pin {match.group(1)} has no {edge} values")
            numbers = {float(number) for number in NUMBER.findall(values.group(1))}
            # A flat table needs no slew; a table that varies would need the pin's slew, which is not read here
            if len(numbers) != 1:
                raise Unparsed(f"{path}: clock pin {match.group(1)} {edge} varies with slew")
            edges.append(numbers.pop())
        energies[match.group(1)] = sum(edges) / 2
    return cell.group(1), energies


def read_internal(path, instances):
    internal = {}
    with open_file(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise Unparsed(f"{path}:1: header does not begin with instance, cell, internal_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in instances:
                if fields[1] != instances[fields[0]]:
                    raise Unparsed(f"{path}:{number}: {fields[0]} is {fields[1]} here and {instances[fields[0]]} in the DEF")
                internal[fields[0]] = float(fields[2])
    missing = sorted(set(instances) - set(internal))
    if missing:
        raise Unparsed(f"{path}: no row for macro {missing[0]}")
    return internal


def main():
    parser = argparse.ArgumentParser(description="How often each macro port is enabled, from the power check's activity.")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, once a file")
    parser.add_argument("--liberty", action="append", default=[], help="macro Liberty the power check read, once a file")
    parser.add_argument("--instances", help="per-instance power table of the same power check")
    args = parser.parse_args()
    if bool(args.liberty) != bool(args.instances):
        parser.error("--liberty and --instances go together")

    try:
        macros = {}
        for path in args.lef:
            read_macro_lef(path, macros)
        for master, entry in macros.items():
            if entry["class"] != "BLOCK" or not entry["pins"] & set(ENABLE_CLOCKS):
                raise Unparsed(f"{master} is not a BLOCK with a port enable ({', '.join(ENABLE_CLOCKS)})")
        instances = read_macro_instances(args.def_file, macros)
        if not instances:
            raise Unparsed(f"{args.def_file}: no instance of {', '.join(sorted(macros))}")
        activity, other = read_activity(args.activity)
        energies = dict(read_clock_energy(path) for path in args.liberty)
        internal = read_internal(args.instances, instances) if args.instances else {}
    except Unparsed as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    print(f"FIGURE activity_pins {len(activity)}")
    print(f"FIGURE activity_other_lines {other}")
    failed = False
    clock_power = {}
    for instance in sorted(instances):
        master = instances[instance]
        pins = sorted(macros[master]["pins"] & (set(ENABLE_CLOCKS) | set(WRITE_ENABLES)))
        for pin in pins:
            clock = ENABLE_CLOCKS.get(pin, "clk")
            enable = activity.get(f"{instance}.{pin}")
            tick = activity.get(f"{instance}.{clock}")
            if enable is None or tick is None:
                print(f"ERROR no activity for {instance}.{pin if enable is None else clock}", file=sys.stderr)
                failed = True
                continue
            if not tick[0]:
                # A gated macro clock that never toggles in the run has no cycles to count the enable against
                duty = "not_stated" if enable[1] is None else f"{enable[1]:.6f}"
                print(f"TABLE enable {instance} pin {pin} master {master} duty {duty} clock_idle")
                continue
            if enable[1] is None:
                # The rate alone bounds the enabled time only from below, so no fraction is given
                print(f"TABLE enable {instance} pin {pin} master {master} duty not_stated "
                      f"rises_per_1000_cycles {1000 * enable[0] / tick[0]:.3f}")
                continue
            # Two transitions make one run of enabled cycles
            cycles = f"{enable[1] / (enable[0] / tick[0]):.2f}" if enable[0] else "-"
            print(f"TABLE enable {instance} pin {pin} master {master} duty {enable[1]:.6f} "
                  f"rises_per_1000_cycles {1000 * enable[0] / tick[0]:.3f} mean_run_cycles {cycles}")

        if master in energies:
            for clock, energy in sorted(energies[master].items()):
                tick = activity.get(f"{instance}.{clock}")
                if tick is None:
                    print(f"ERROR no activity for {instance}.{clock}", file=sys.stderr)
                    failed = True
                    continue
                watts = energy * 1e-12 * tick[0]
                clock_power[instance] = clock_power.get(instance, 0.0) + watts
                print(f"TABLE clock_pin {instance} pin {clock} energy_pj {energy:.4f} transitions_per_s {tick[0]:.6g} power_mw {watts * 1e3:.6f}")
        elif args.liberty:
            print(f"ERROR no Liberty given for {master}", file=sys.stderr)
            failed = True

    if internal:
        for instance in sorted(internal):
            share = clock_power.get(instance, 0.0) / internal[instance] if internal[instance] else float("nan")
            print(f"TABLE macro_internal {instance} internal_mw {internal[instance] * 1e3:.6f} "
                  f"clock_pins_mw {clock_power.get(instance, 0.0) * 1e3:.6f} share {share:.5f}")
        print(f"FIGURE macro_internal_mw {sum(internal.values()) * 1e3:.6f}")
        print(f"FIGURE macro_clock_pins_mw {sum(clock_power.values()) * 1e3:.6f}")
        print(f"FIGURE macro_clock_pins_share {sum(clock_power.values()) / sum(internal.values()):.5f}")
    print("RULE duty is the fraction of the run that the pin is high; an enable that settles once a cycle after its "
          "clock's rising edge is therefore high at that edge in the same fraction of the cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
