#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(")


def def_masters(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    yield match.group(2)
    raise ValueError(f"{path} has no complete COMPONENTS section")


def verilog_masters(path):
    with open(path) as handle:
        for line in handle:
            match = VERILOG_INSTANCE.match(line)
            if match:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()

    masters = def_masters(args.layout) if args.layout.endswith(".def") else verilog_masters(args.layout)
    flavours = Counter()
    try:
        for master in masters:
            match = CELL.match(master)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] += 1
    except (OSError, ValueError) as error:
        print(f"check-slvt: {error}")
        return 1

    total = sum(flavours.values())
    if total == 0:
        print(f"check-slvt: no standard cells in {args.layout}")
        return 1
    for flavour in ("R", "L", "SL"):
        print(f"{flavour:3s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.1f}%")
    share = 100.0 * flavours["SL"] / total
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if share > args.limit_pct:
        print(f"FAIL SLVT cells are {share:.1f}% of {total} standard cells, above {args.limit_pct:g}%")
        return 1
    print(f"PASS SLVT cells are {share:.1f}% of {total} standard cells in {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
