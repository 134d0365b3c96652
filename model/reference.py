#!/usr/bin/env python3
import math
import os
import subprocess
import sys

COST_MAX = (1 << 24) - 1
BANDS = [0, 1, 2, 3, 6, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 7]
BRANCH = [0] + [math.floor(0.5 - 256 * math.log2(p / 256.0)) for p in range(1, 256)]

# Token tree as (node, bit) steps from node 0
TREE = {
    "EOB": "0:0", "ZERO": "0:1 1:0", "ONE": "0:1 1:1 2:0",
    "TWO": "0:1 1:1 2:1 3:0 4:0", "THREE": "0:1 1:1 2:1 3:0 4:1 5:0",
    "FOUR": "0:1 1:1 2:1 3:0 4:1 5:1", "CAT1": "0:1 1:1 2:1 3:1 6:0 7:0",
    "CAT2": "0:1 1:1 2:1 3:1 6:0 7:1", "CAT3": "0:1 1:1 2:1 3:1 6:1 8:0 9:0",
    "CAT4": "0:1 1:1 2:1 3:1 6:1 8:0 9:1", "CAT5": "0:1 1:1 2:1 3:1 6:1 8:1 10:0",
    "CAT6": "0:1 1:1 2:1 3:1 6:1 8:1 10:1",
}
TOKENS = ["EOB", "ZERO", "ONE", "TWO", "THREE", "FOUR", "CAT1", "CAT2", "CAT3", "CAT4", "CAT5", "CAT6"]
CATEGORIES = {
    "CAT1": (5, [159]), "CAT2": (7, [165, 145]), "CAT3": (11, [173, 148, 140]),
    "CAT4": (19, [176, 155, 140, 135]), "CAT5": (35, [180, 157, 141, 134, 130]),
    "CAT6": (67, [254, 254, 243, 230, 196, 177, 153, 140, 133, 130, 129]),
}


def bit_cost(prob, bit):
    prob = max(prob, 1)
    return BRANCH[256 - prob] if bit else BRANCH[prob]


def token_of(level):
    names = ["ZERO", "ONE", "TWO", "THREE", "FOUR"]
    if level < 5:
        return names[level]
    for name in ("CAT1", "CAT2", "CAT3", "CAT4", "CAT5"):
        base, probs = CATEGORIES[name]
        if level < base + (1 << len(probs)):
            return name
    return "CAT6"


def extra_bits(level):
    name = token_of(level)
    if name not in CATEGORIES:
        return 0
    base, probs = CATEGORIES[name]
    value = level - base
    width = len(probs)
    return sum(bit_cost(p, (value >> (width - 1 - k)) & 1) for k, p in enumerate(probs))


def tree_cost(probs, name, below_eob):
    steps = [tuple(map(int, s.split(":"))) for s in TREE[name].split()]
    if below_eob:
        steps = steps[1:]
    return min(8191, sum(bit_cost(probs[node], bit) for node, bit in steps))


def rate_table(prob):
    """prob[p][b][s] is a list of 11; returns rate[p][b][s][token index]"""
    table = []
    for plane in range(4):
        first_band = 1 if plane == 0 else 0
        rows = []
        for band in range(8):
            row = []
            for ctx in range(3):
                below = ctx == 0 and band != first_band
                row.append([0 if (below and t == "EOB") else tree_cost(prob[plane][band][ctx], t, below)
                            for t in TOKENS])
            rows.append(row)
        table.append(rows)
    return table


def rate_row_hex(rate, plane, band):
    value = 0
    for ctx in range(3):
        for t in range(12):
            value |= rate[plane][band][ctx][t] << ((12 * ctx + t) * 13)
    return "%0117x" % value


def distortion(a, c, q, m):
    e = a - c * q
    return min(COST_MAX, (e * e * m + (1 << 15)) >> 16)


def label(choice, rounded):
    if choice == "EOB" or choice == 0:
        return str(choice)
    return "L" if choice == rounded else "L-1"


def recursion(rate, plane, q, recip, rnd, m, coef):
    """Returns the metric table J[i][s] = (metric, track, choice, tied labels) and the rounded levels"""
    first = 1 if plane == 0 else 0
    a = [abs(x) for x in coef]
    dc_ac = [0] + [1] * 15
    L = [min(2047, ((a[i] + rnd[dc_ac[i]]) * recip[dc_ac[i]]) >> 16) for i in range(16)]
    d0 = [distortion(a[i], 0, q[dc_ac[i]], m) for i in range(16)]

    J = {16: [(0, 16, None, "")] * 3}
    for i in range(15, first - 1, -1):
        band = BANDS[i]
        cands = list(range(L[i] + 1)) if L[i] <= 2 else [L[i] - 1, L[i]]
        z = sum(d0[i:])
        small = all(L[j] <= 2 for j in range(i, 16))
        states = []
        for s in range(3):
            options = []
            if small and (i == first or s != 0):
                options.append((rate[plane][band][s][0] + z, i, "EOB"))
            for c in cands:
                r = rate[plane][band][s][TOKENS.index(token_of(c))] + (256 if c else 0) + extra_bits(c)
                step = min(COST_MAX, r + distortion(a[i], c, q[dc_ac[i]], m))
                nxt = J[i + 1][min(c, 2)]
                options.append((nxt[0] + step, nxt[1], c))
            best = min(o[0] for o in options)
            tied = [o for o in options if o[0] == best]
            kinds = "/".join(label(o[2], L[i]) for o in tied) if len(tied) > 1 else ""
            states.append((best, tied[0][1], tied[0][2], kinds))
        J[i] = states
    return J, L


def search(rate, plane, q, recip, rnd, m, coef, ctx):
    """Returns (cost, eob, levels, ties), ties naming the exact ties met along the chosen path"""
    first = 1 if plane == 0 else 0
    s0 = min(ctx, 2)
    J, _ = recursion(rate, plane, q, recip, rnd, m, coef)

    cost, eob = J[first][s0][0], J[first][s0][1]
    levels = [0] * 16
    ties = set()
    s = s0
    for i in range(first, 16):
        _, _, choice, kinds = J[i][s]
        if kinds:
            ties.add(kinds)
        if i >= eob:
            break
        levels[i] = -choice if coef[i] < 0 else choice
        s = min(choice, 2)
    return min(COST_MAX, cost), eob, levels, ties


def signed16(v):
    v &= 0xffff
    return v - 0x10000 if v & 0x8000 else v


def group_result(rate, beats):
    h0, h1 = beats[0], beats[1]
    q = [h0 & 0x7ff, h1 & 0x7ff]
    recip = [(h0 >> 16) & 0xffff, (h1 >> 16) & 0xffff]
    rnd = [(h0 >> 32) & 0xffff, (h1 >> 32) & 0xffff]
    m = h0 >> 48
    plane = (h1 >> 48) & 3
    out = [0] * 18
    ties = set()
    for lane in range(4):
        coef = [signed16(beats[2 + i] >> (16 * lane)) for i in range(16)]
        ctx = (h1 >> (50 + 2 * lane)) & 3
        cost, eob, levels, tie = search(rate, plane, q, recip, rnd, m, coef, ctx)
        ties |= tie
        out[lane // 2] |= (eob | cost << 5) << (32 * (lane % 2))
        for i in range(16):
            out[2 + i] |= (levels[i] & 0xfff) << (12 * lane)
    return out, ties


def read_hex(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].replace("_", "")
            words += [int(w, 16) for w in line.split()]
    return words


def read_prob(path):
    flat = read_hex(path)
    assert len(flat) == 1056, path
    return [[[flat[((p * 8 + b) * 3 + s) * 11:((p * 8 + b) * 3 + s) * 11 + 11] for s in range(3)]
             for b in range(8)] for p in range(4)]


def compare_case(prob_path, grp_path, exp_path):
    rate = rate_table(read_prob(prob_path))
    groups = read_hex(grp_path)
    expected = read_hex(exp_path)
    count = groups[0]
    if expected[0] != count or len(expected) != 1 + 18 * count:
        return ["%s: length does not match %s" % (exp_path, grp_path)]
    errors = []
    for g in range(count):
        got, _ = group_result(rate, groups[1 + 18 * g:19 + 18 * g])
        want = expected[1 + 18 * g:19 + 18 * g]
        for k in range(18):
            if got[k] != want[k]:
                errors.append("%s group %d beat %d: reference %016x, file %016x" % (exp_path, g, k, got[k], want[k]))
    return errors


def main():
    args = sys.argv[1:]
    model = None
    if len(args) >= 2 and args[0] == "--model":
        model, args = args[1], args[2:]
    folder = args[0] if args else "tests/cases"
    errors = []
    checked = 0
    probs = set()
    with open(os.path.join(folder, "cases.list")) as f:
        for line in f:
            line = line.split("#")[0].split()
            if not line:
                continue
            prob, grp, exp = (os.path.join(folder, name) for name in line[1:4])
            errors += compare_case(prob, grp, exp)
            probs.add(prob)
            checked += 1

    # Rate rows of the compiled model against this one
    if model:
        for prob in sorted(probs):
            rate = rate_table(read_prob(prob))
            rows = subprocess.run([model, "--rate-rows", prob], check=True, capture_output=True,
                                  text=True).stdout.split()
            want = [rate_row_hex(rate, p, b) for p in range(4) for b in range(8)]
            if rows != want:
                errors.append("%s: rate rows differ" % prob)

    for e in errors[:20]:
        print(e)
    if errors or checked == 0:
        print("reference check: %d mismatches in %d cases" % (len(errors), checked))
        sys.exit(1)
    print("reference check: %d cases agree%s" % (checked, ", rate rows too" if model else ""))


if __name__ == "__main__":
    main()
