#!/usr/bin/env python3
# ============================================================================
# mv_unit_check.py
# Vector cost unit check in Verilator
# ============================================================================

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "decision", "mv_unit")
COST_CASES = 20000


# ============================================================================
# Predictor as written in the specification
# ============================================================================

def median(a, b, c):
    return sorted([a, b, c])[1]


def predictor(neighbours, ref_idx, mode):
    a, b, c, d = neighbours

    # C missing: D takes its place
    if not c["avail"]:
        c = d

    # Effective reference index and vector of each neighbour
    def effective(n):
        if n["avail"] and n["used"]:
            return n["ref"], n["x"], n["y"]
        return -1, 0, 0

    ref_a, ax, ay = effective(a)
    ref_b, bx, by = effective(b)
    ref_c, cx, cy = effective(c)

    # Rule 1, directional partitions
    if mode == 1 and ref_b == ref_idx:
        return bx, by
    if mode == 2 and ref_a == ref_idx:
        return ax, ay
    if mode == 3 and ref_a == ref_idx:
        return ax, ay
    if mode == 4 and ref_c == ref_idx:
        return cx, cy

    # Rule 2, only A present
    if not b["avail"] and not c["avail"] and a["avail"]:
        ref_b, bx, by = ref_a, ax, ay
        ref_c, cx, cy = ref_a, ax, ay

    # Rule 3, single match or median
    matches = [ref_a == ref_idx, ref_b == ref_idx, ref_c == ref_idx]
    if matches.count(True) == 1:
        return [(ax, ay), (bx, by), (cx, cy)][matches.index(True)]
    return median(ax, bx, cx), median(ay, by, cy)


# ============================================================================
# Vector cost as written in the specification
# ============================================================================

def golomb_length(value):
    k = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((k + 1).bit_length() - 1) + 1


def vector_bits(mv_x, mv_y, mvp_x, mvp_y):
    return golomb_length(mv_x - mvp_x) + golomb_length(mv_y - mvp_y)


# ============================================================================
# Random cases
# ============================================================================

def signed_value(rng, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    pick = rng.random()
    if pick < 0.3:
        return rng.randint(-4, 4)
    if pick < 0.4:
        return rng.choice([low, high, low + 1, high - 1])
    return rng.randint(low, high)


def field(value, bits):
    return value & ((1 << bits) - 1)


def cost_case(rng):
    neighbours = []
    word = 0
    shared = [signed_value(rng, 14), signed_value(rng, 12)]
    for slot in range(3):
        n = {
            "avail": rng.random() < 0.7,
            "used": rng.random() < 0.8,
            "ref": rng.choice([0, 0, 1, 2, rng.randint(0, 15)]),
            "x": signed_value(rng, 14),
            "y": signed_value(rng, 12),
        }
        if rng.random() < 0.2:
            n["x"], n["y"] = shared
        neighbours.append(n)
        valid = n["avail"] and n["used"]
        packed = (int(n["avail"]) | int(valid) << 1 | n["ref"] << 2
                  | (field(n["x"], 14) << 6 | field(n["y"], 12) << 20
                     if valid else 0))
        word |= packed << (20 + 32 * slot)
    # C stands for D already, so D is never taken here.
    neighbours.append({"avail": False, "used": False, "ref": 0, "x": 0, "y": 0})
    ref_idx = rng.choice([0, 0, 1, 2, rng.randint(0, 15)])
    mode = rng.choice([0, 1, 2, 3, 4, 0, rng.randint(5, 7)])
    mvp_x, mvp_y = predictor(neighbours, ref_idx, mode if mode < 5 else 0)
    if rng.random() < 0.3:
        mv_x = max(-(1 << 13), min((1 << 13) - 1, mvp_x + rng.randint(-9, 9)))
        mv_y = max(-(1 << 11), min((1 << 11) - 1, mvp_y + rng.randint(-9, 9)))
    else:
        mv_x = signed_value(rng, 14)
        mv_y = signed_value(rng, 12)
    lam = rng.choice([0, 1, 255, rng.randint(0, 255)])
    bits = vector_bits(mv_x, mv_y, mvp_x, mvp_y)
    word |= bits | (lam * bits) << 6
    word |= ref_idx << 116 | mode << 120
    word |= field(mv_x, 14) << 123 | field(mv_y, 12) << 137 | lam << 149
    return word


# ============================================================================
# Build and run
# ============================================================================

def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    os.makedirs(BUILD, exist_ok=True)

    with open(os.path.join(BUILD, "mv_cost_cases.hex"), "w") as out:
        for _ in range(COST_CASES):
            out.write("%040x\n" % cost_case(rng))

    sources = [os.path.join(ROOT, "rtl", "bbmd_mv_cost.v"),
               os.path.join(ROOT, "tb", "unit", "bbmd_mv_unit_tb.sv")]
    subprocess.run(["verilator", "--binary", "-j", "4", "-Wno-fatal",
                    "--top-module", "bbmd_mv_unit_tb", "-Mdir",
                    os.path.join(BUILD, "obj")] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(BUILD, "obj", "Vbbmd_mv_unit_tb")],
                            cwd=BUILD, capture_output=True, text=True)
    print(result.stdout, end="")
    passed = result.returncode == 0 and "PASS" in result.stdout
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
