#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
COUNT = 10


class ReportError(Exception):
    pass


def read_slacks(path):
    """Endpoint slacks of one mode and corner, as the timing run lists them."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    rows = {"max": [], "min": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in rows:
                raise ReportError(f"{path}:{number}: unexpected slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: slack is not a number") from None
            rows[fields[1]].append((slack, fields[2], fields[5], fields[6]))
    for delay, found in rows.items():
        if not found:
            raise ReportError(f"{path}: no {delay} slack")
        found.sort()
    return rows


def worst_path(path):
    """The whole path with the least slack in a path report."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    paths = re.findall(r"^Startpoint:.*?^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$", text, re.M | re.S)
    blocks = re.findall(r"(^Startpoint:.*?^\s+-?[0-9.]+\s+slack \((?:MET|VIOLATED)\)$)", text, re.M | re.S)
    if not blocks or len(blocks) != len(paths):
        raise ReportError(f"{path}: no whole path found")
    slack, block = min(zip((float(value) for value in paths), blocks), key=lambda pair: pair[0])
    return slack, block


def table(title, rows):
    lines = [title, f"{'slack ns':>10}  {'check':<7}  endpoint  <-  startpoint"]
    for slack, check, endpoint, startpoint in rows[:COUNT]:
        lines.append(f"{slack:10.4f}  {check:<7}  {endpoint}  <-  {startpoint}")
    return "\n".join(lines)


def scan_enable(rows):
    """Worst slack of scan_en at a clock gate's test enable and at a flop's SE pin."""
    found = {}
    for delay in ("max", "min"):
        for slack, _, endpoint, startpoint in rows[delay]:
            if startpoint != "scan_en":
                continue
            kind = "clock_gate" if endpoint.endswith("u_icg/SE") else "flop" if endpoint.endswith("/SE") else None
            if kind and (delay, kind) not in found:
                found[delay, kind] = (slack, endpoint)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    args = parser.parse_args()
    folder = Path(args.timing)

    try:
        slacks = {(mode, corner): read_slacks(folder / mode / corner / "sta.tsv") for mode in MODES for corner in CORNERS}
        paths = {}
        for mode in MODES:
            paths[mode, "setup"] = worst_path(folder / mode / "SS" / "setup.rpt")
            paths[mode, "hold"] = worst_path(folder / mode / "FF" / "hold.rpt")
    except ReportError as error:
        print(f"timing-excerpts: {error}")
        return 1

    failed = 0
    for mode in MODES:
        print(table(f"== {mode}: ten worst setup endpoints at SS", slacks[mode, "SS"]["max"]))
        print()
        print(table(f"== {mode}: ten worst hold endpoints at FF", slacks[mode, "FF"]["min"]))
        print()
        for check in ("setup", "hold"):
            corner = "SS" if check == "setup" else "FF"
            slack, block = paths[mode, check]
            print(f"== {mode}: worst {check} path at {corner}")
            print(block)
            print()

    print("== shift: scan_en at the clock gates' test enables and the flops' SE pins")
    for corner in CORNERS:
        found = scan_enable(slacks["shift", corner])
        for delay, check in (("max", "setup"), ("min", "hold")):
            for kind in ("clock_gate", "flop"):
                if (delay, kind) not in found:
                    print(f"FAIL shift {corner}: no {check} slack from scan_en to a {kind.replace('_', ' ')}")
                    failed = 1
                    continue
                slack, endpoint = found[delay, kind]
                print(f"FIGURE scan_en_{check}_slack_ns_{kind}_{corner} {slack:.4f} {endpoint}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
