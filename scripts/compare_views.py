#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, direction, check, slack = line.split()
            key = (port, direction, check)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("block", help="port slacks of the routed block")
    parser.add_argument("model", help="port slacks of the Liberty view")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()

    try:
        block = read_table(args.block)
        model = read_table(args.model)
    except (OSError, ValueError) as error:
        print(f"check-views: {error}")
        return 1
    if not block:
        print(f"FAIL {args.corner}: the block has no timed port")
        return 1

    failures = []
    worst = 0.0
    for key in sorted(set(block) | set(model)):
        port, direction, check = key
        if check == "async_setup":
            label = f"{port} setup (asynchronous input, clock latency counted)"
        else:
            label = f"{port} {check} ({'input' if direction == 'input' else 'clock to output'})"
        if key not in model:
            failures.append(f"{label}: timed in the block, missing from the view")
            continue
        if key not in block:
            failures.append(f"{label}: in the view, not timed in the block")
            continue
        difference = model[key] - block[key]
        worst = max(worst, abs(difference))
        if abs(difference) > args.limit_ps:
            failures.append(f"{label}: view slack {model[key]:.1f} ps, block {block[key]:.1f} ps")

    print(f"INFO {args.corner}: {len(block)} port checks in the block, {len(model)} in the view")
    async_inputs = sorted({port for port, _, check in block if check == "async_setup"})
    if async_inputs:
        print(f"INFO {args.corner}: {', '.join(async_inputs)} are compared as setup against the clock pin "
              "with the synchronizers' clock latency counted on both sides, since a view cannot "
              "ignore the latency inside it as the block's bound does")
    print(f"FIGURE views_port_difference_ps_{args.corner} {worst:.1f}")
    for line in failures[:30]:
        print(f"FAIL {args.corner}: {line}")
    if len(failures) > 30:
        print(f"FAIL {args.corner}: {len(failures) - 30} more")
    if failures:
        return 1
    print(f"PASS {args.corner}: every port of the view is within {args.limit_ps:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
