#!/usr/bin/env python3
# ============================================================================
# decision_check.py
# Stage load, decision and decision output against the model
# ============================================================================

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "decision", "decision_unit")
sys.path.insert(0, os.path.join(ROOT, "model"))

import blackbuck_md as model  # noqa: E402

MACROBLOCKS = 400


# ============================================================================
# Field packing
# ============================================================================

def list_field(motion):
    ref, x, y = motion
    if ref < 0:
        return 0
    return (model.to_field(x, 14) | model.to_field(y, 12) << 14
            | ref << 26 | 1 << 30)


def motion_word(motion):
    return list_field(motion[0]) | list_field(motion[1]) << 31


def vector_word(vector):
    ref, x, y = vector
    return (model.to_field(x, 14) | model.to_field(y, 12) << 14
            | ref << 26 | 1 << 30)


# ============================================================================
# Random macroblocks
# ============================================================================

def near(rng, centre, spread, bits):
    value = centre + rng.randint(-spread, spread)
    if rng.random() < 0.05:
        value = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def random_motion(rng, centre, b_slice, spread=8):
    lists = []
    for lst in (0, 1):
        if lst == 1 and not b_slice:
            lists.append(model.UNUSED)
            continue
        if rng.random() < 0.35:
            lists.append(model.UNUSED)
            continue
        ref = rng.choice([0, 0, 0, 1, 2])
        lists.append((ref, near(rng, centre[0], spread, 14),
                      near(rng, centre[1], spread, 12)))
    return tuple(lists)


def random_macroblock(rng, b_slice):
    centre = (rng.randint(-40, 40), rng.randint(-20, 20))
    spread = rng.choice([0, 2, 8, 64])
    lam = rng.choice([0, 1, 4, 16, 40, 100, 255, rng.randint(0, 255)])

    # Vectors, one reference index per quadrant and sub-shape, sometimes not
    vectors = [[None] * 41 for _ in range(2)]
    for lst in (0, 1):
        for shape in range(7):
            for p in range(model.PARTITION_COUNT[shape]):
                vectors[lst][model.VECTOR_BASE[shape] + p] = None
        for shape in range(7):
            refs = {}
            for p in range(model.PARTITION_COUNT[shape]):
                group = p // 2 if shape in (4, 5) else (p // 4 if shape == 6 else p)
                if group not in refs:
                    refs[group] = rng.choice([0, 0, 0, 1, 3])
                ref = refs[group]
                if shape >= 4 and rng.random() < 0.04:
                    ref = rng.choice([0, 1, 2])
                vectors[lst][model.VECTOR_BASE[shape] + p] = (
                    ref, near(rng, centre[0], spread, 14),
                    near(rng, centre[1], spread, 12))
        if lst == 1 and not b_slice:
            vectors[1] = [(0, 0, 0)] * 41

    # SATD costs with a level per shape and list
    costs = {model.PRED_L0: {}, model.PRED_L1: {}, model.PRED_BI: {}}
    level = rng.choice([50, 300, 1500, 6000])
    for pred in (model.PRED_L0, model.PRED_L1, model.PRED_BI):
        for shape in range(7 if pred != model.PRED_BI else 4):
            shape_level = level * rng.uniform(0.6, 1.4)
            costs[pred][shape] = [
                min(32640, int(shape_level * rng.uniform(0.5, 1.5)))
                for _ in range(16)]
    if not b_slice:
        costs[model.PRED_L1] = {}
        costs[model.PRED_BI] = {}
    dcosts = [min(32640, int(level * rng.uniform(0.3, 1.8)))
              for _ in range(16)]

    # Neighbours
    def neighbour():
        if rng.random() < 0.25:
            return None
        return [random_motion(rng, centre, b_slice, spread + 4)
                for _ in range(16)]

    hood = model.Neighbourhood(neighbour(), neighbour(), neighbour(),
                               neighbour())

    # Direct motion
    if b_slice:
        motion = []
        for q in range(4):
            m = random_motion(rng, centre, True, spread + 4)
            if m[0][0] < 0 and m[1][0] < 0:
                m = ((0, 0, 0), m[1])
            motion.append(m)
        range_fail = [rng.random() < 0.06 for _ in range(4)]
    else:
        m = ((0, near(rng, centre[0], 4, 14), near(rng, centre[1], 4, 12)),
             model.UNUSED)
        motion = [m] * 4
        range_fail = [False] * 4
    direct = model.Direct(motion, motion, range_fail)
    return lam, vectors, costs, dcosts, direct, hood


# ============================================================================
# Case files
# ============================================================================

def write_cases(rng, count):
    files = {name: open(os.path.join(BUILD, name + ".hex"), "w")
             for name in ("cost_l0", "cost_l1", "cost_bi", "vec_l0", "vec_l1",
                          "ctx", "dcost", "motion", "beats", "shape")}
    prev = 0
    index = 0
    b_slice = True
    set_index = 0
    for n in range(count):
        first = n == 0 or rng.random() < 0.08
        if first:
            b_slice = rng.random() < 0.7
            set_index ^= 1
            index = 0
            prev = 0
        lam, vectors, costs, dcosts, direct, hood = random_macroblock(rng, b_slice)
        decision = model.decide(b_slice, lam, vectors, costs, dcosts, direct,
                                hood, prev)
        beats = model.decision_beats(decision, index, b_slice, set_index)

        for shape in range(7):
            for q in range(4):
                for name, pred in (("cost_l0", model.PRED_L0),
                                   ("cost_l1", model.PRED_L1),
                                   ("cost_bi", model.PRED_BI)):
                    word = 0
                    if pred in costs and shape in costs[pred]:
                        for i in range(4):
                            word |= costs[pred][shape][4 * q + i] << (16 * i)
                    elif name != "cost_l0":
                        # Unwritten words of a P slice or of shapes 4 to 6
                        word = rng.getrandbits(64) & 0x7fff7fff7fff7fff
                    if name != "cost_bi" or shape < 4:
                        files[name].write("%016x\n" % word)
        for lst, name in ((0, "vec_l0"), (1, "vec_l1")):
            for v in range(41):
                files[name].write("%016x\n" % vector_word(vectors[lst][v]))

        def block(hood_mb, x, y):
            return 0 if hood_mb is None else motion_word(hood_mb[model.block_index(x, y)])

        ctx = lam | int(b_slice) << 8 | set_index << 9 | index << 10 | int(first) << 26
        ctx |= (int(hood.left is not None) << 27 | int(hood.above is not None) << 28
                | int(hood.above_right is not None) << 29
                | int(hood.above_left is not None) << 30)
        position = 31
        for y in range(4):
            ctx |= block(hood.left, 3, y) << position
            position += 62
        for x in range(4):
            ctx |= block(hood.above, x, 3) << position
            position += 62
        ctx |= block(hood.above_right, 0, 3) << position
        position += 62
        ctx |= block(hood.above_left, 3, 3) << position
        position += 62
        for q in range(4):
            ctx |= motion_word(direct.motion[q]) << position
            position += 62
        for q in range(4):
            ctx |= int(direct.range_fail[q]) << (position + q)
        files["ctx"].write("%0256x\n" % ctx)

        # Direct beats in any order, blocks 2k and 2k+1 together
        order = list(range(8))
        rng.shuffle(order)
        for k in order:
            for b in (2 * k, 2 * k + 1):
                files["dcost"].write("%05x\n" % (b << 16 | dcosts[b]))

        word = 0
        for b in range(16):
            word |= motion_word(decision.motion[b]) << (62 * b)
        files["motion"].write("%0248x\n" % word)
        for i in range(6):
            files["beats"].write("%032x\n" % (beats[i] if i < len(beats) else 0))
        files["shape"].write("%x\n" % (len(beats) | int(b_slice) << 3))

        prev = decision.vector_count
        index += 1
    for handle in files.values():
        handle.close()


# ============================================================================
# Build and run
# ============================================================================

def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    os.makedirs(BUILD, exist_ok=True)
    write_cases(rng, MACROBLOCKS)

    sources = [os.path.join(ROOT, "rtl", name) for name in (
        "bbmd_stage_load.v", "bbmd_decision.v", "bbmd_dec_out.v",
        "bbmd_mv_cost.v", "bbmd_clock_gate.v")]
    sources += [os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.v"),
                os.path.join(ROOT, "tb", "unit", "bbmd_decision_unit_tb.sv")]
    subprocess.run(["verilator", "--binary", "-j", "4", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "--top-module",
                    "bbmd_decision_unit_tb", "-GMACROBLOCKS=%d" % MACROBLOCKS,
                    "-Mdir", os.path.join(BUILD, "obj")] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    passed = True
    for mode in ("+stalls", "+ready"):
        result = subprocess.run([os.path.join(BUILD, "obj", "Vbbmd_decision_unit_tb"),
                                 "+seed=%d" % seed, mode],
                                cwd=BUILD, capture_output=True, text=True)
        print(mode[1:] + ": " + " ".join(line for line in result.stdout.splitlines()
                                         if not line.startswith("-")))
        passed = passed and result.returncode == 0 and "PASS" in result.stdout
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
