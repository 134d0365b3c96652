#!/usr/bin/env python3
import argparse
import csv
import json
import sys

MACRO_MASTERS = ("fakeram", "fakeregfile")


class Unparsed(Exception):
    pass


# STANDARD-CELL LEAKAGE
def leakage_mw(path):
    standard = 0.0
    macros = 0.0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or "cell" not in header or "leakage_w" not in header:
            raise Unparsed(f"{path}: no header with the columns cell and leakage_w")
        cell_column = header.index("cell")
        leakage_column = header.index("leakage_w")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise Unparsed(f"{path}:{number}: {len(row)} columns, {len(header)} expected")
            try:
                leakage = float(row[leakage_column])
            except ValueError:
                raise Unparsed(f"{path}:{number}: leakage '{row[leakage_column]}' is not a number")
            if row[cell_column].startswith(MACRO_MASTERS):
                macros += leakage
            else:
                standard += leakage
            rows += 1
    if rows == 0:
        raise Unparsed(f"{path}: no instances")
    return standard * 1e3, macros * 1e3, rows


# WINDOW POWER
def window_power_mw(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Unparsed(f"{path}: no power_mw figure")
    if "power" not in report.get("checks", {}) and "power" in report.get("not_run", []):
        raise Unparsed(f"{path}: the power check did not run")
    return float(figures["power_mw"]), float(figures.get("workload_ns", float("nan")))


# The window run must have read the layout of the whole run
def same_layout(window_path, whole_path):
    reports = []
    for path in (window_path, whole_path):
        with open(path) as handle:
            inputs = json.load(handle).get("inputs", {})
        layouts = {name: digest for name, digest in inputs.items() if name.endswith(("final.def", "final.v"))}
        if not layouts:
            raise Unparsed(f"{path}: no layout among the inputs")
        reports.append(layouts)
    return reports[0] == reports[1], reports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instance power table of the whole workload")
    parser.add_argument("window_report", help="report of the streaming-window power run")
    parser.add_argument("whole_report", help="report of the whole run, whose layout the window run must have read")
    parser.add_argument("--baseline-leakage-mw", type=float, required=True)
    parser.add_argument("--baseline-window-mw", type=float, required=True)
    parser.add_argument("--leakage-share", type=float, default=0.6)
    args = parser.parse_args()

    try:
        standard, macros, rows = leakage_mw(args.instances)
        window, window_ns = window_power_mw(args.window_report)
        matched, layouts = same_layout(args.window_report, args.whole_report)
    except (Unparsed, OSError, json.JSONDecodeError) as error:
        print(f"UNKNOWN {error}")
        return 2

    limit = args.leakage_share * args.baseline_leakage_mw
    print(f"FIGURE standard_cell_leakage_mw {standard:.4f}")
    print(f"FIGURE macro_leakage_mw {macros:.4f}")
    print(f"FIGURE standard_cell_leakage_share {standard / args.baseline_leakage_mw:.3f}")
    print(f"FIGURE window_power_mw {window:.3f}")
    print(f"FIGURE window_ns {window_ns:g}")
    failed = False
    if not matched:
        print(f"FAIL the window run read another layout than the whole run ({layouts[0]} against {layouts[1]})")
        failed = True
    if standard > limit:
        print(f"FAIL standard-cell leakage {standard:.4f} mW is above {limit:.4f} mW "
              f"({args.leakage_share:.0%} of {args.baseline_leakage_mw:.4f} mW)")
        failed = True
    if window >= args.baseline_window_mw:
        print(f"FAIL streaming-window power {window:.3f} mW is not below {args.baseline_window_mw:.3f} mW")
        failed = True
    if failed:
        return 1
    print(f"PASS standard-cell leakage {standard:.4f} mW of {rows} instances, at most {limit:.4f} mW; "
          f"streaming-window power {window:.3f} mW, below {args.baseline_window_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
