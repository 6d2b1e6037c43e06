# ============================================================================
# blackbuck_md.py
# Reference model of the Blackbuck-MD decision
# ============================================================================

# ============================================================================
# Field formats
# ============================================================================

X_BITS = 14
Y_BITS = 12

STATUS_ORDER = 1 << 0
STATUS_MV_ORDER = 1 << 1
STATUS_REF_MISMATCH = 1 << 2
STATUS_DIRECT_RANGE = 1 << 3


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# ============================================================================
# Grid and shapes (specification 4.1)
# ============================================================================

def block_index(x, y):
    return 8 * (y // 2) + 4 * (x // 2) + 2 * (y % 2) + (x % 2)


BLOCK_XY = [None] * 16
for _y in range(4):
    for _x in range(4):
        BLOCK_XY[block_index(_x, _y)] = (_x, _y)

SHAPE_16X16 = 0
SHAPE_16X8 = 1
SHAPE_8X16 = 2
SHAPE_8X8 = 3
SHAPE_8X4 = 4
SHAPE_4X8 = 5
SHAPE_4X4 = 6

PARTITION_COUNT = (1, 2, 2, 4, 8, 8, 16)

# first vector v of each shape in a list (specification 3.3)
VECTOR_BASE = (0, 1, 3, 5, 9, 17, 25)
VECTORS_PER_LIST = 41


def quadrant_blocks(q):
    return [4 * q, 4 * q + 1, 4 * q + 2, 4 * q + 3]


def partition_blocks(shape, p):
    if shape == SHAPE_16X16:
        return list(range(16))
    if shape == SHAPE_16X8:
        quadrants = (0, 1) if p == 0 else (2, 3)
        return quadrant_blocks(quadrants[0]) + quadrant_blocks(quadrants[1])
    if shape == SHAPE_8X16:
        quadrants = (0, 2) if p == 0 else (1, 3)
        return quadrant_blocks(quadrants[0]) + quadrant_blocks(quadrants[1])
    if shape == SHAPE_8X8:
        return quadrant_blocks(p)
    q = p // 2
    i = p % 2
    if shape == SHAPE_8X4:
        return [4 * q + 2 * i, 4 * q + 2 * i + 1]
    if shape == SHAPE_4X8:
        return [4 * q + i, 4 * q + i + 2]
    return [p]


def partition_geometry(shape, p):
    blocks = partition_blocks(shape, p)
    xs = [BLOCK_XY[b][0] for b in blocks]
    ys = [BLOCK_XY[b][1] for b in blocks]
    return min(xs), min(ys), max(xs) - min(xs) + 1


def quadrant_partitions(shape, q):
    # partitions of a sub-shape inside quadrant q, in bitstream order
    if shape == SHAPE_8X8:
        return [q]
    if shape in (SHAPE_8X4, SHAPE_4X8):
        return [2 * q, 2 * q + 1]
    return quadrant_blocks(q)


# ============================================================================
# SATD of a block (specification 4.2)
# ============================================================================

HADAMARD = ((1, 1, 1, 1),
            (1, 1, -1, -1),
            (1, -1, -1, 1),
            (1, -1, 1, -1))


def satd(original, prediction):
    # blocks are 16 pixels, index 4*y + x
    d = [[original[4 * y + x] - prediction[4 * y + x] for x in range(4)]
         for y in range(4)]

    hd = [[sum(HADAMARD[i][k] * d[k][j] for k in range(4)) for j in range(4)]
          for i in range(4)]
    hdh = [[sum(hd[i][k] * HADAMARD[j][k] for k in range(4)) for j in range(4)]
           for i in range(4)]

    return sum(abs(hdh[i][j]) for i in range(4) for j in range(4)) >> 1


def average(prediction0, prediction1):
    return [(a + b + 1) >> 1 for a, b in zip(prediction0, prediction1)]


# ============================================================================
# Costs computed for a macroblock (specification 4.3)
# ============================================================================

PRED_L0 = 1
PRED_L1 = 2
PRED_BI = 3


def shape_costs(original, passes, b_slice):
    # costs[pred][shape][block]; passes[(list, shape)] holds 16 blocks
    costs = {PRED_L0: {}, PRED_L1: {}, PRED_BI: {}}
    for shape in range(7):
        costs[PRED_L0][shape] = [satd(original[b], passes[(0, shape)][b])
                                 for b in range(16)]
    if not b_slice:
        return costs

    for shape in range(7):
        costs[PRED_L1][shape] = [satd(original[b], passes[(1, shape)][b])
                                 for b in range(16)]
    for shape in range(4):
        costs[PRED_BI][shape] = [
            satd(original[b], average(passes[(0, shape)][b],
                                      passes[(1, shape)][b]))
            for b in range(16)]
    return costs


def direct_costs(original, direct0, direct1, direct_motion):
    # direct_motion[q] gives the prediction flags of quadrant q
    costs = []
    for b in range(16):
        use0, use1 = uses(direct_motion[b // 4])
        if use0 and use1:
            prediction = average(direct0[b], direct1[b])
        elif use1:
            prediction = direct1[b]
        else:
            prediction = direct0[b]
        costs.append(satd(original[b], prediction))
    return costs


# ============================================================================
# Motion of a block (specification 4.4)
# ============================================================================

# A list's motion is (refIdx, mvx, mvy), refIdx -1 when the list is unused.
# A block's motion is a pair (list 0, list 1).

UNUSED = (-1, 0, 0)


def uses(motion):
    return motion[0][0] >= 0, motion[1][0] >= 0


def prediction_code(motion):
    use0, use1 = uses(motion)
    return (1 if use0 else 0) | (2 if use1 else 0)


def list_count(motion):
    use0, use1 = uses(motion)
    return int(use0) + int(use1)


# ============================================================================
# Neighbours and predictor (specification 4.5)
# ============================================================================

class Neighbourhood:
    """Motion of the four macroblocks around the current one.

    Each of left, above, above_right and above_left is a list of 16 block
    motions by luma4x4BlkIdx, or None when that macroblock is not available.
    """

    def __init__(self, left=None, above=None, above_right=None,
                 above_left=None):
        self.left = left
        self.above = above
        self.above_right = above_right
        self.above_left = above_left

    def block(self, x, y, x0, y0, inside):
        # None when the position is not available
        if 0 <= x <= 3 and 0 <= y <= 3:
            if block_index(x, y) >= block_index(x0, y0):
                return None
            motion = inside[block_index(x, y)]
            if motion is None:
                raise ValueError("neighbour block %d has no motion yet"
                                 % block_index(x, y))
            return motion
        if x < 0 and 0 <= y <= 3:
            return None if self.left is None else self.left[block_index(3, y)]
        if 0 <= x <= 3 and y < 0:
            return None if self.above is None else self.above[block_index(x, 3)]
        if x > 3 and y < 0:
            if self.above_right is None:
                return None
            return self.above_right[block_index(0, 3)]
        if x < 0 and y < 0:
            if self.above_left is None:
                return None
            return self.above_left[block_index(3, 3)]
        return None


def neighbours_abc(hood, inside, x0, y0, width):
    a = hood.block(x0 - 1, y0, x0, y0, inside)
    b = hood.block(x0, y0 - 1, x0, y0, inside)
    c = hood.block(x0 + width, y0 - 1, x0, y0, inside)
    if c is None:
        c = hood.block(x0 - 1, y0 - 1, x0, y0, inside)
    return a, b, c


def list_view(motion, lst):
    # (available, refIdx, mv) of one neighbour in list lst
    if motion is None:
        return False, -1, (0, 0)
    ref, mvx, mvy = motion[lst]
    if ref < 0:
        return True, -1, (0, 0)
    return True, ref, (mvx, mvy)


def median(a, b, c):
    return a + b + c - min(a, b, c) - max(a, b, c)


def predictor(a, b, c, lst, ref, shape=SHAPE_16X16, partition=0):
    """mvp of a partition from its neighbours A, B and C (C already
    replaced by D when not available), H.264 section 8.4.1.3."""
    avail_a, ref_a, mv_a = list_view(a, lst)
    avail_b, ref_b, mv_b = list_view(b, lst)
    avail_c, ref_c, mv_c = list_view(c, lst)

    # directional rules of 16x8 and 8x16
    if shape == SHAPE_16X8:
        if partition == 0 and ref_b == ref:
            return mv_b
        if partition == 1 and ref_a == ref:
            return mv_a
    if shape == SHAPE_8X16:
        if partition == 0 and ref_a == ref:
            return mv_a
        if partition == 1 and ref_c == ref:
            return mv_c

    # only A available
    if not avail_b and not avail_c and avail_a:
        mv_b, ref_b = mv_a, ref_a
        mv_c, ref_c = mv_a, ref_a

    # single match, then median
    matches = [mv for mv, r in ((mv_a, ref_a), (mv_b, ref_b), (mv_c, ref_c))
               if r == ref]
    if len(matches) == 1:
        return matches[0]
    return (median(mv_a[0], mv_b[0], mv_c[0]),
            median(mv_a[1], mv_b[1], mv_c[1]))


def partition_predictor(hood, inside, shape, p, lst, ref):
    x0, y0, width = partition_geometry(shape, p)
    a, b, c = neighbours_abc(hood, inside, x0, y0, width)
    return predictor(a, b, c, lst, ref, shape, p)


# ============================================================================
# Vector cost (specification 4.6)
# ============================================================================

def se_length(v):
    k = 2 * v - 1 if v > 0 else -2 * v
    return 2 * ((k + 1).bit_length() - 1) + 1


def vector_bits(mv, mvp):
    return se_length(mv[0] - mvp[0]) + se_length(mv[1] - mvp[1])


# ============================================================================
# Direct and skip vectors (specification 4.8)
# ============================================================================

def min_positive(a, b):
    if a >= 0 and b >= 0:
        return min(a, b)
    return max(a, b)


class ScaleEntry:
    def __init__(self, factor=0, ref_l0=0, long_term=False):
        self.factor = factor
        self.ref_l0 = ref_l0
        self.long_term = long_term

    @classmethod
    def from_register(cls, word):
        return cls(from_field(word, 0, 11), (word >> 12) & 15,
                   bool((word >> 16) & 1))

    def register(self):
        return (to_field(self.factor, 11) | (self.ref_l0 << 12)
                | (int(self.long_term) << 16))


class ColRecord:
    def __init__(self, mvx=0, mvy=0, ref=0, intra=False):
        self.mvx = mvx
        self.mvy = mvy
        self.ref = ref
        self.intra = intra

    @classmethod
    def from_field(cls, word):
        return cls(from_field(word, 0, X_BITS), from_field(word, 14, Y_BITS),
                   (word >> 26) & 15, bool((word >> 30) & 1))

    def field(self):
        return (to_field(self.mvx, X_BITS) | (to_field(self.mvy, Y_BITS) << 14)
                | (self.ref << 26) | (int(self.intra) << 30))


class Direct:
    """Direct motion of one macroblock: the motion of each quadrant as used
    by the decision, the clamped motion that the request carries, and the
    quadrants whose vectors did not fit."""

    def __init__(self, motion, request, range_fail):
        self.motion = motion
        self.request = request
        self.range_fail = range_fail


def spatial_direct(hood, col_records, l1_long_term):
    a, b, c = neighbours_abc(hood, [None] * 16, 0, 0, 4)

    refs = []
    for lst in (0, 1):
        ref_a = list_view(a, lst)[1]
        ref_b = list_view(b, lst)[1]
        ref_c = list_view(c, lst)[1]
        refs.append(min_positive(ref_a, min_positive(ref_b, ref_c)))

    if refs[0] < 0 and refs[1] < 0:
        zero = ((0, 0, 0), (0, 0, 0))
        return Direct([zero] * 4, [zero] * 4, [False] * 4)

    mvp = [None, None]
    for lst in (0, 1):
        if refs[lst] >= 0:
            mvp[lst] = predictor(a, b, c, lst, refs[lst])

    motion = []
    for q in range(4):
        record = col_records[q]
        col_zero = (not l1_long_term and not record.intra and record.ref == 0
                    and -1 <= record.mvx <= 1 and -1 <= record.mvy <= 1)
        lists = []
        for lst in (0, 1):
            if refs[lst] < 0:
                lists.append(UNUSED)
            elif refs[lst] == 0 and col_zero:
                lists.append((0, 0, 0))
            else:
                lists.append((refs[lst], mvp[lst][0], mvp[lst][1]))
        motion.append(tuple(lists))
    return Direct(motion, motion, [False] * 4)


def temporal_direct(col_records, scale):
    motion = []
    request = []
    range_fail = []
    for q in range(4):
        record = col_records[q]
        if record.intra:
            ref_l0 = 0
            mv_col = (0, 0)
            entry = scale[0]
        else:
            entry = scale[record.ref]
            ref_l0 = entry.ref_l0
            mv_col = (record.mvx, record.mvy)

        if entry.long_term:
            mv_l0 = mv_col
            mv_l1 = (0, 0)
        else:
            mv_l0 = tuple((entry.factor * m + 128) >> 8 for m in mv_col)
            mv_l1 = (mv_l0[0] - mv_col[0], mv_l0[1] - mv_col[1])

        fail = not (fits(mv_l0[0], X_BITS) and fits(mv_l0[1], Y_BITS)
                    and fits(mv_l1[0], X_BITS) and fits(mv_l1[1], Y_BITS))
        motion.append(((ref_l0, mv_l0[0], mv_l0[1]), (0, mv_l1[0], mv_l1[1])))
        request.append(((ref_l0, clamp(mv_l0[0], X_BITS),
                         clamp(mv_l0[1], Y_BITS)),
                        (0, clamp(mv_l1[0], X_BITS), clamp(mv_l1[1], Y_BITS))))
        range_fail.append(fail)
    return Direct(motion, request, range_fail)


def p_skip(hood):
    a, b, c = neighbours_abc(hood, [None] * 16, 0, 0, 4)
    avail_a, ref_a, mv_a = list_view(a, 0)
    avail_b, ref_b, mv_b = list_view(b, 0)

    if not avail_a or not avail_b:
        mv = (0, 0)
    elif ref_a == 0 and mv_a == (0, 0):
        mv = (0, 0)
    elif ref_b == 0 and mv_b == (0, 0):
        mv = (0, 0)
    else:
        mv = predictor(a, b, c, 0, 0)

    motion = [((0, mv[0], mv[1]), UNUSED)] * 4
    return Direct(motion, motion, [False] * 4)


# ============================================================================
# Candidates (specification 4.6 and 4.7)
# ============================================================================

class Partition:
    """One partition of a candidate: shape and index, and its motion. A
    direct partition has shape None and covers one quadrant."""

    def __init__(self, shape, index, motion, prediction, blocks):
        self.shape = shape
        self.index = index
        self.motion = motion
        self.prediction = prediction
        self.blocks = blocks


class Choice:
    def __init__(self, index, cost, vectors, inside, partitions):
        self.index = index
        self.cost = cost
        self.vectors = vectors
        self.inside = inside
        self.partitions = partitions


def vector_partition(vectors, shape, p, prediction):
    # vectors[list][v] = (refIdx, mvx, mvy)
    v = VECTOR_BASE[shape] + p
    l0 = vectors[0][v] if prediction & PRED_L0 else UNUSED
    l1 = vectors[1][v] if prediction & PRED_L1 else UNUSED
    return Partition(shape, p, (l0, l1), prediction,
                     partition_blocks(shape, p))


def direct_partition(direct, q):
    motion = direct.motion[q]
    return Partition(None, q, motion, prediction_code(motion),
                     quadrant_blocks(q))


def cost_candidate(partitions, costs, dcosts, hood, inside, lam):
    """SATD of the partitions plus lambda times the bits of their vectors,
    costing the partitions in order so that later ones see earlier ones."""
    inside = list(inside)
    satd_sum = 0
    bits = 0
    vectors = 0
    for part in partitions:
        if part.shape is None:
            satd_sum += sum(dcosts[b] for b in part.blocks)
            vectors += list_count(part.motion)
        else:
            satd_sum += sum(costs[part.prediction][part.shape][b]
                            for b in part.blocks)
            for lst in (0, 1):
                ref, mvx, mvy = part.motion[lst]
                if ref < 0:
                    continue
                mvp = partition_predictor(hood, inside, part.shape,
                                          part.index, lst, ref)
                bits += vector_bits((mvx, mvy), mvp)
                vectors += 1
        for b in part.blocks:
            inside[b] = part.motion
    return satd_sum + lam * bits, vectors, inside


def ref_mismatch(vectors, shape, q, lst):
    refs = set(vectors[lst][VECTOR_BASE[shape] + p][0]
               for p in quadrant_partitions(shape, q))
    return len(refs) > 1


# quadrant candidates in tie-break order: (sub-shape or None for direct, pred)
QUADRANT_CANDIDATES = (
    (SHAPE_8X8, PRED_L0), (SHAPE_8X4, PRED_L0),
    (SHAPE_4X8, PRED_L0), (SHAPE_4X4, PRED_L0),
    (SHAPE_8X8, PRED_L1), (SHAPE_8X4, PRED_L1),
    (SHAPE_4X8, PRED_L1), (SHAPE_4X4, PRED_L1),
    (SHAPE_8X8, PRED_BI),
    (None, None),
)

# macroblock candidates 1 to 9: (shape, pred)
MACROBLOCK_CANDIDATES = {
    1: (SHAPE_16X16, PRED_L0), 2: (SHAPE_16X16, PRED_L1),
    3: (SHAPE_16X16, PRED_BI),
    4: (SHAPE_16X8, PRED_L0), 5: (SHAPE_16X8, PRED_L1),
    6: (SHAPE_16X8, PRED_BI),
    7: (SHAPE_8X16, PRED_L0), 8: (SHAPE_8X16, PRED_L1),
    9: (SHAPE_8X16, PRED_BI),
}

P_SLICE_QUADRANT = (0, 1, 2, 3)
P_SLICE_MACROBLOCK = (0, 1, 4, 7, 10)

MB_DIRECT = 0
MB_16X16 = 1
MB_16X8 = 2
MB_8X16 = 3
MB_8X8 = 4

SUB_DIRECT = 0
SUB_TYPE = {SHAPE_8X8: 1, SHAPE_8X4: 2, SHAPE_4X8: 3, SHAPE_4X4: 4}


# ============================================================================
# Decision (specification 4.7)
# ============================================================================

class Decision:
    def __init__(self):
        self.mb_type = 0
        self.sub_types = [0] * 4
        self.predictions = [0] * 4
        self.vector_count = 0
        self.cost = 0
        self.entries = []
        self.motion = [None] * 16
        self.ref_mismatch = False
        self.candidate = 0
        self.budget = 0
        self.removed = []
        self.costs = {}


def quadrant_chain(b_slice, vectors, costs, dcosts, direct, hood, lam,
                   budget, removed):
    """Chooses the four quadrants in order. Returns the choice of each
    quadrant, the total cost and vectors, and the motion of the blocks.
    Removed candidates are noted in removed as (quadrant, index, reason)."""
    allowed = range(10) if b_slice else P_SLICE_QUADRANT
    inside = [None] * 16
    used = 0
    total = 0
    chosen = []
    for q in range(4):
        best = None
        for index in allowed:
            shape, prediction = QUADRANT_CANDIDATES[index]
            if shape is None:
                if direct.range_fail[q]:
                    removed.append((q, index, "range"))
                    continue
                partitions = [direct_partition(direct, q)]
                count = list_count(direct.motion[q])
            else:
                lst = 0 if prediction == PRED_L0 else 1
                if shape != SHAPE_8X8 and ref_mismatch(vectors, shape, q, lst):
                    removed.append((q, index, "mismatch"))
                    continue
                partitions = [vector_partition(vectors, shape, p, prediction)
                              for p in quadrant_partitions(shape, q)]
                count = len(partitions) * (2 if prediction == PRED_BI else 1)
            if used + count > budget:
                removed.append((q, index, "budget"))
                continue
            if used + count + (3 - q) > budget:
                removed.append((q, index, "reserve"))
                continue
            cost, count, after = cost_candidate(partitions, costs, dcosts,
                                                hood, inside, lam)
            if best is None or cost < best.cost:
                best = Choice(index, cost, count, after, partitions)
        chosen.append(best)
        inside = best.inside
        used += best.vectors
        total += best.cost
    return chosen, total, used, inside


def any_ref_mismatch(b_slice, vectors):
    for q in range(4):
        for shape in (SHAPE_8X4, SHAPE_4X8, SHAPE_4X4):
            for lst in ((0, 1) if b_slice else (0,)):
                if ref_mismatch(vectors, shape, q, lst):
                    return True
    return False


def entry(lst, motion):
    ref, mvx, mvy = motion[lst]
    return (lst, ref, mvx, mvy)


def decide(b_slice, lam, vectors, costs, dcosts, direct, hood, prev):
    """Decision of one macroblock. vectors[list][v] are the input vectors,
    costs and dcosts the SATD costs, direct the derived direct motion."""
    budget = min(15, 16 - prev)
    decision = Decision()
    decision.budget = budget
    decision.ref_mismatch = any_ref_mismatch(b_slice, vectors)

    candidates = []

    # direct 16x16 or P_Skip
    if b_slice:
        count = sum(list_count(m) for m in direct.motion)
        legal = not any(direct.range_fail)
    else:
        count = 1
        legal = True
    if not legal:
        decision.removed.append((None, MB_DIRECT, "range"))
    elif count > budget:
        decision.removed.append((None, MB_DIRECT, "budget"))
    else:
        partitions = [direct_partition(direct, q) for q in range(4)]
        cost, _, inside = cost_candidate(partitions, costs, dcosts, hood,
                                         [None] * 16, lam)
        candidates.append((cost, MB_DIRECT, count, inside, partitions))

    # 16x16, 16x8 and 8x16
    for index in sorted(MACROBLOCK_CANDIDATES):
        if not b_slice and index not in P_SLICE_MACROBLOCK:
            continue
        shape, prediction = MACROBLOCK_CANDIDATES[index]
        partitions = [vector_partition(vectors, shape, p, prediction)
                      for p in range(PARTITION_COUNT[shape])]
        count = len(partitions) * (2 if prediction == PRED_BI else 1)
        if count > budget:
            decision.removed.append((None, index, "budget"))
            continue
        cost, _, inside = cost_candidate(partitions, costs, dcosts, hood,
                                         [None] * 16, lam)
        candidates.append((cost, index, count, inside, partitions))

    # 8x8 by the quadrant chain
    chain = None
    if budget >= 4:
        chain, cost, count, inside = quadrant_chain(
            b_slice, vectors, costs, dcosts, direct, hood, lam, budget,
            decision.removed)
        candidates.append((cost, 10, count, inside, None))
    else:
        decision.removed.append((None, 10, "budget"))

    # lowest cost, lower index on equal cost
    decision.costs = dict((c[1], c[0]) for c in candidates)
    cost, index, count, inside, partitions = min(candidates,
                                                 key=lambda c: (c[0], c[1]))
    decision.candidate = index
    decision.cost = cost
    decision.vector_count = count
    decision.motion = inside

    if index == MB_DIRECT:
        decision.mb_type = MB_DIRECT
        for q in range(4):
            decision.sub_types[q] = SUB_DIRECT
            decision.predictions[q] = prediction_code(direct.motion[q])
        if b_slice:
            for q in range(4):
                for lst in (0, 1):
                    if uses(direct.motion[q])[lst]:
                        decision.entries.append(entry(lst, direct.motion[q]))
        else:
            decision.entries.append(entry(0, direct.motion[0]))

    elif index < 10:
        shape = MACROBLOCK_CANDIDATES[index][0]
        decision.mb_type = {SHAPE_16X16: MB_16X16, SHAPE_16X8: MB_16X8,
                            SHAPE_8X16: MB_8X16}[shape]
        for part in partitions:
            for q in range(4):
                if 4 * q in part.blocks:
                    decision.sub_types[q] = SUB_TYPE[SHAPE_8X8]
                    decision.predictions[q] = part.prediction
            for lst in (0, 1):
                if part.motion[lst][0] >= 0:
                    decision.entries.append(entry(lst, part.motion))

    else:
        decision.mb_type = MB_8X8
        for q, choice in enumerate(chain):
            parts = choice.partitions
            if parts[0].shape is None:
                decision.sub_types[q] = SUB_DIRECT
            else:
                decision.sub_types[q] = SUB_TYPE[parts[0].shape]
            decision.predictions[q] = prediction_code(parts[0].motion)
            for lst in (0, 1):
                for part in parts:
                    if part.motion[lst][0] >= 0:
                        decision.entries.append(entry(lst, part.motion))

    if cost >= 1 << 20:
        raise AssertionError("cost %d needs more than 20 bits" % cost)
    if len(decision.entries) != decision.vector_count:
        raise AssertionError("vector count %d against %d entries"
                             % (decision.vector_count, len(decision.entries)))
    return decision


# ============================================================================
# Port beats (interface 5 and 6)
# ============================================================================

def request_beat(q, motion):
    l0, l1 = motion
    word = q << 62
    if l0[0] >= 0:
        word |= to_field(l0[1], X_BITS)
        word |= to_field(l0[2], Y_BITS) << 14
        word |= l0[0] << 26
        word |= 1 << 60
    if l1[0] >= 0:
        word |= to_field(l1[1], X_BITS) << 30
        word |= to_field(l1[2], Y_BITS) << 44
        word |= l1[0] << 56
        word |= 1 << 61
    return word


def decision_beats(decision, mb_index, b_slice, set_index):
    header = decision.mb_type
    for q in range(4):
        quadrant = decision.sub_types[q] | (decision.predictions[q] << 3)
        header |= quadrant << (8 + 8 * q)
    header |= decision.vector_count << 40
    header |= decision.cost << 48
    header |= mb_index << 72
    header |= int(b_slice) << 88
    header |= set_index << 89

    beats = [header]
    for start in range(0, len(decision.entries), 4):
        word = 0
        for slot, (lst, ref, mvx, mvy) in enumerate(
                decision.entries[start:start + 4]):
            value = (to_field(mvx, X_BITS) | (to_field(mvy, Y_BITS) << 14)
                     | (ref << 26) | (lst << 30))
            word |= value << (32 * slot)
        beats.append(word)
    return beats


# ============================================================================
# Stream formats (interface 3, 4 and 7)
# ============================================================================

PASS_ORIGINAL = 0
PASS_DIRECT_L0 = 15
PASS_DIRECT_L1 = 16


def pass_code(lst, shape):
    return 1 + 7 * lst + shape


def pass_beats(code, blocks):
    # 8 beats of {tag, data}; beat k holds blocks 2k and 2k+1
    beats = []
    for k in range(8):
        data = 0
        for half in range(2):
            block = blocks[2 * k + half]
            for i in range(16):
                data |= block[i] << (128 * half + 8 * i)
        beats.append((((code << 3) | k) << 256) | data)
    return beats


def split_beats(beats, code):
    blocks = []
    for k, beat in enumerate(beats):
        tag = beat >> 256
        if tag != (code << 3) | k:
            raise ValueError("tag 0x%02x where pass %d beat %d is expected"
                             % (tag, code, k))
        for half in range(2):
            blocks.append([(beat >> (128 * half + 8 * i)) & 0xFF
                           for i in range(16)])
    return blocks


def vector_beat(lst, shape, p, motion, parity, last):
    ref, mvx, mvy = motion
    return (to_field(mvx, X_BITS) | (to_field(mvy, Y_BITS) << 14)
            | (ref << 26) | (lst << 30) | (shape << 31) | (p << 34)
            | (parity << 38) | (int(last) << 39))


def collect_vectors(beats, parity, b_slice):
    """vectors[list][v] of one macroblock from its vector beats."""
    vectors = [[None] * VECTORS_PER_LIST for _ in range(2)]
    for i, beat in enumerate(beats):
        if ((beat >> 38) & 1) != parity or beat >> 40:
            raise ValueError("vector beat with wrong parity or reserved bits")
        if bool((beat >> 39) & 1) != (i == len(beats) - 1):
            raise ValueError("last is not on the final vector beat")
        shape = (beat >> 31) & 7
        p = (beat >> 34) & 15
        lst = (beat >> 30) & 1
        if shape > 6 or p >= PARTITION_COUNT[shape]:
            raise ValueError("vector of shape %d partition %d" % (shape, p))
        vectors[lst][VECTOR_BASE[shape] + p] = (
            (beat >> 26) & 15, from_field(beat, 0, X_BITS),
            from_field(beat, 14, Y_BITS))
    for lst in ((0, 1) if b_slice else (0,)):
        if None in vectors[lst]:
            raise ValueError("missing vector in list %d" % lst)
    return vectors


# ============================================================================
# Pictures and parameter sets (specification 4.9, interface 10.1)
# ============================================================================

class Parameters:
    def __init__(self, lam, b_slice, spatial, l1_long_term, width, count,
                 scale):
        self.lam = lam
        self.b_slice = b_slice
        self.spatial = spatial
        self.l1_long_term = l1_long_term
        self.width = width
        self.count = count
        self.scale = scale

    @classmethod
    def from_registers(cls, words):
        return cls(words[0] & 0xFF, bool(words[1] & 1), bool(words[1] & 2),
                   bool(words[1] & 4), words[2] & 0xFF, words[3] & 0xFFFF,
                   [ScaleEntry.from_register(w) for w in words[4:20]])

    def registers(self):
        slice_word = (int(self.b_slice) | (int(self.spatial) << 1)
                      | (int(self.l1_long_term) << 2))
        return ([self.lam, slice_word, self.width, self.count]
                + [entry.register() for entry in self.scale])


class Result:
    """Everything the engine sends for one macroblock."""

    def __init__(self, picture, index, b_slice, request, decision, beats,
                 direct):
        self.picture = picture
        self.index = index
        self.b_slice = b_slice
        self.request = request
        self.decision = decision
        self.beats = beats
        self.direct = direct


def run(pictures, shape_beats, direct_beats, mv_beats, col_words):
    """Runs a whole case from a core reset. pictures holds the parameters
    of each picture, the other arguments the port streams in order.
    Returns the per-macroblock results and the final STATUS."""
    status = 0
    results = []
    shape_at = 0
    direct_at = 0
    mv_at = 0
    col_at = 0
    sequence = 0

    for picture, params in enumerate(pictures):
        # picture p takes the set armed for it, set 1 first
        set_index = (picture + 1) % 2
        width = params.width
        motions = []
        prev = 0

        for i in range(params.count):
            col = i % width
            row = i // width
            b_slice = params.b_slice

            # shape stream
            count = 120 if b_slice else 64
            beats = shape_beats[shape_at:shape_at + count]
            shape_at += count
            original = split_beats(beats[0:8], PASS_ORIGINAL)
            passes = {}
            for lst in ((0, 1) if b_slice else (0,)):
                for shape in range(7):
                    start = 8 + 56 * lst + 8 * shape
                    passes[(lst, shape)] = split_beats(
                        beats[start:start + 8], pass_code(lst, shape))

            # vectors up to last
            end = mv_at
            while not (mv_beats[end] >> 39) & 1:
                end += 1
            vectors = collect_vectors(mv_beats[mv_at:end + 1], sequence & 1,
                                      b_slice)
            mv_at = end + 1

            # neighbours in this picture
            left = motions[i - 1] if col > 0 else None
            above = motions[i - width] if row > 0 else None
            above_right = None
            if row > 0 and col < width - 1:
                above_right = motions[i - width + 1]
            above_left = motions[i - width - 1] if row > 0 and col > 0 else None
            hood = Neighbourhood(left, above, above_right, above_left)

            # direct request
            if b_slice:
                records = [ColRecord.from_field(col_words[col_at] >> (34 * q))
                           for q in range(4)]
                col_at += 1
                if params.spatial:
                    direct = spatial_direct(hood, records, params.l1_long_term)
                else:
                    direct = temporal_direct(records, params.scale)
            else:
                direct = p_skip(hood)
            if any(direct.range_fail):
                status |= STATUS_DIRECT_RANGE
            request = [request_beat(q, direct.request[q]) for q in range(4)]

            # direct stream
            count = 16 if b_slice else 8
            beats = direct_beats[direct_at:direct_at + count]
            direct_at += count
            direct0 = split_beats(beats[0:8], PASS_DIRECT_L0)
            direct1 = None
            if b_slice:
                direct1 = split_beats(beats[8:16], PASS_DIRECT_L1)

            # costs and decision
            costs = shape_costs(original, passes, b_slice)
            dcosts = direct_costs(original, direct0, direct1, direct.motion)
            decision = decide(b_slice, params.lam, vectors, costs, dcosts,
                              direct, hood, prev)
            if decision.ref_mismatch:
                status |= STATUS_REF_MISMATCH

            beats = decision_beats(decision, i, b_slice, set_index)
            results.append(Result(picture, i, b_slice, request, decision,
                                  beats, direct))
            motions.append(decision.motion)
            prev = decision.vector_count
            sequence += 1

    if (shape_at != len(shape_beats) or direct_at != len(direct_beats)
            or mv_at != len(mv_beats) or col_at != len(col_words)):
        raise ValueError("streams are longer than the pictures")
    return results, status
