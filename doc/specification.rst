.. ===========================================================================
.. specification.rst
.. Function, units, memories and physical plan of Blackbuck-MD
.. ===========================================================================

===============================
Blackbuck-MD specification
===============================

1. Design
=========

Blackbuck-MD is the macroblock inter-partition and direct-mode decision
engine of an H.264 High-profile broadcast encoder. One engine serves one
encoding pipe and decides one macroblock every 256 cycles of a 1.1 GHz clock
(4.3 million macroblocks a second, which covers 2160p120). For each
macroblock it computes the 4x4 Hadamard SATD of every partition shape in
list 0, list 1 and bi-prediction, derives the spatial or temporal direct
vectors, adds the lambda-weighted cost of every vector against its median
predictor, and chooses the macroblock type, the sub-type of each 8x8 quadrant
and the prediction list of each partition. Ports and registers are given in
``interface.rst``.

The block is built flat in ASAP7 as the level ``blackbuck_md``.

2. Pipeline
===========

(Derived in the sections that follow.)

3. Units
========

3.1 Unit list
-------------

The engine is a chain of units from the north edge to the south edge. The
top module ``blackbuck_md`` (parameter ``LANES``, 2 or 3, default 2) holds
the units, the 18 memory wrappers and the reset logic, and nothing else.

=====================  ==============================================================
Module                 Job
=====================  ==============================================================
``bbmd_ref_stage``     one register stage of the reference bus (``u_ref_west``,
                       ``u_ref_east``)
``bbmd_pred_in``       prediction port register, tag check, stream positions,
                       original and list-0 stores, block dispatch to the lanes
``bbmd_bi_average``    (P0 + P1 + 1) >> 1 of two blocks, or one list by the flags
``bbmd_satd_lane``     difference, 4x4 Hadamard and absolute sum of one block a cycle
``bbmd_cost_writer``   packs block costs into cost-memory words, serves cost reads
``bbmd_mv_in``         vector port register, parity check, vector writes
``bbmd_stage_load``    reads one macroblock's costs and vectors, forms partition sums
``bbmd_decision``      precompute, quadrant chain, macroblock-level compare, write-back
``bbmd_mv_pred``       predictor of section 4.5 (combinational)
``bbmd_mv_cost``       vector difference, code length and lambda product
``bbmd_dec_out``       decision beats on ``dec_``
``bbmd_direct``        spatial, temporal and P_Skip derivation, request beats on ``dreq_``
``bbmd_neighbor``      above-row memory, left-neighbour register, forwarding
``bbmd_col_fifo``      colocated port register and 256-entry buffer
``bbmd_sequencer``     macroblock sequence numbers, picture positions, set selection
``bbmd_regs``          registers, both parameter sets, status
``bbmd_apb_bridge``    APB slave in ``pclk``, request and acknowledgement crossing
``bbmd_sram_*``        one wrapper for each of the four memory types
``bbmd_clock_gate``    integrated clock gate, test enable from ``scan_en``
``bbmd_sync``          two-flop synchronizer of one bit
``bbmd_reset_sync``    reset synchronizer, asynchronous assertion, synchronous release
=====================  ==============================================================

3.2 Resets inside the engine
----------------------------

The top derives two synchronous, active-high resets from ``rst_n`` as
``interface.rst`` section 9.1 gives: ``hs_reset`` for the registers that
drive handshake outputs, and ``core_reset`` for all other logic. With the two
plain stages ``hold0`` and ``hold1`` after the synchronizer, ``hs_reset`` is
the inverse of (hold0 and hold1) and ``core_reset`` the inverse of (hold0 or
hold1), both registered once more. ``hs_reset`` therefore rises one edge
before ``core_reset`` and falls one edge after it. No flop other than the
synchronizers has an asynchronous reset, since ASAP7's scan flops have no
reset pin. Data registers that need no reset have none.

3.3 Memory wrappers
-------------------

Every wrapper has the same ports: ``clk``, ``ce``, ``we``, ``addr``,
``wdata`` and ``rdata``. A cycle with ``ce`` high and ``we`` low reads the
word at ``addr``, which appears on ``rdata`` after the next rising edge and
stays there until the next access. A cycle with ``ce`` and ``we`` high writes
``wdata`` to ``addr`` and also returns the old word on ``rdata``. The
behavioural model of each type does exactly this. The kit's own models of
the 256x34 and 256x64 types OR new data into the old word, and the 64x256
and 128x64 types ship no model, so the project's models are used in every
simulation.

=====================  ================  =====  ======  =========================
Wrapper                Kit macro         Words  Bits    Instances
=====================  ================  =====  ======  =========================
``bbmd_sram_64x256``   fakeram7_64x256   64     256     ``u_cur_mem0/1``, ``u_l0_mem0/1``
``bbmd_sram_128x64``   fakeram7_128x64   128    64      ``u_cost_l0_mem0/1``,
                                                        ``u_cost_l1_mem0/1``,
                                                        ``u_cost_bi_mem0/1``
``bbmd_sram_256x34``   fakeram7_256x34   256    34      ``u_col_mem0`` to ``u_col_mem3``
``bbmd_sram_256x64``   fakeram_256x64    256    64      ``u_above_mem0`` to ``u_above_mem3``
=====================  ================  =====  ======  =========================

Memory maps, bank b being the macroblock's sequence number mod 2:

=====================  ==========  ==================================================
Memory                 Words       Content
=====================  ==========  ==================================================
cur, bank b            0 to 7      original beat k at word k
l0, bank b             8s+k        list-0 beat k of shape s, s = 0 to 3
l0, bank b             32+k        direct list-0 beat k
cost_l0, cost_l1       4s+q        costs of blocks 4q to 4q+3 of shape s, block 4q in
                                   ``[15:0]``, s = 0 to 6
cost_l0, cost_l1       32+v        vector v: ``[13:0]`` x, ``[25:14]`` y,
                                   ``[29:26]`` reference index, ``[30]`` written
cost_bi                4s+q        bi-predictive costs of shape s, s = 0 to 3
col, entry e           e           record of quadrant m in ``u_col_mem<m>``
above, column c        c           motion of block (m, 3) in ``u_above_mem<m>``
=====================  ==========  ==================================================

Vector v of a list counts the partitions of shapes 0 to 6 in order: shape 0
is v = 0, shape 1 is 1 and 2, shape 2 is 3 and 4, shape 3 is 5 to 8,
shape 4 is 9 to 16, shape 5 is 17 to 24, shape 6 is 25 to 40. The written
bit is cleared for all 41 words when the bank is released.

A block's motion (section 4.4) is packed in 62 bits, used in the above memory
(bits 63:62 zero) and on every internal bus:

==========  ===============================
Bits        Content
==========  ===============================
``[13:0]``  list-0 x
``[25:14]`` list-0 y
``[29:26]`` list-0 reference index
``[30]``    list-0 used
``[44:31]`` list-1 x
``[56:45]`` list-1 y
``[60:57]`` list-1 reference index
``[61]``    list-1 used
==========  ===============================

3.4 Signals between units
-------------------------

All signals are in the ``clk`` domain. A pulse is high for one cycle.

Sequencer to prediction input. ``next_b_slice`` gives the slice type of the
macroblock whose original comes next. It is stable until ``orig_start``, a
pulse from ``bbmd_pred_in`` on the cycle that it accepts beat 0 of an
original, at which the sequencer assigns the macroblock its descriptor:
sequence number, set index, slice type, spatial flag, lambda, width, col, row,
picture index and first-in-picture flag. The descriptor enters a four-entry
queue that ``bbmd_direct`` reads in order.

Front to decision.

=========================  ===  =================================================
Signal                     Bits Meaning
=========================  ===  =================================================
``shape_done``             1    pulse: costs of S(n) and all vectors of n are in
                                bank ``shape_bank``; the bank now belongs to the
                                decision
``shape_bank``             1    bank of that macroblock
``shape_b_slice``          1    its slice type
``bank_release``           1    pulse from the decision: bank ``release_bank``
                                is read and free for macroblock n+2
``release_bank``           1    that bank
``load_en``                1    the decision reads word ``load_addr`` of bank
                                ``load_bank`` of cost_l0, cost_l1 and cost_bi
``load_bank``              1
``load_addr``              7
``load_l0_data``           64   data of that read, one cycle after ``load_en``
``load_l1_data``           64
``load_bi_data``           64
``dcost_valid``            1    pulse: direct cost of block ``dcost_block``
``dcost_block``            4    ``luma4x4BlkIdx``
``dcost``                  16   satd of the direct prediction
=========================  ===  =================================================

The front never writes a bank between ``shape_done`` and ``bank_release`` for
it, and the decision never reads a bank outside that window. The 16 direct
costs of a macroblock arrive in any order, the last one at most 7 cycles after
the port edge that transfers the last direct beat.

Direct unit to front. ``dreq_open`` pulses on the transfer of the first
request beat of a macroblock, with ``dreq_pred_l0``, ``dreq_pred_l1`` and
``dreq_b_slice`` valid in the same cycle. The front then expects that
macroblock's direct stream.

Direct unit to decision. ``dctx_valid`` pulses once per macroblock, in order,
when its request has been derived. With it come the descriptor (``dctx_lambda``,
``dctx_b_slice``, ``dctx_set``, ``dctx_index``, ``dctx_first``), the
neighbour availability (``dctx_avail_left``, ``_above``, ``_above_right``,
``_above_left``), the neighbour motion in the 62-bit form (``dctx_left`` the
four blocks (3, y) of the left macroblock, ``dctx_above`` the four blocks
(x, 3) of the above one, ``dctx_above_right`` and ``dctx_above_left`` one
block each), the direct motion of each quadrant (``dctx_direct``, four 62-bit
words) and the quadrants whose temporal vectors did not fit
(``dctx_range_fail``, 4 bits). The decision holds its own copy from the start
of the macroblock's decision. The next ``dctx_valid`` comes only after the
write-back.

Decision to direct unit. ``wb_valid`` pulses when the decision of a
macroblock is final, with ``wb_motion``, the 16 blocks in 62-bit form, block
b at bits ``[62*b+61 : 62*b]`` by ``luma4x4BlkIdx``. At most 29 cycles pass
from the last direct cost to ``wb_valid``, and at most 7 from ``wb_valid`` to
``dreq_valid`` of the next macroblock at the port.

Decision to sequencer and registers. ``dec_done`` pulses when the last
decision beat of a macroblock is transferred, with ``dec_set``, the set that
it used.

Status pulses to the registers: ``status_order`` and ``status_mv_order``
from the front, ``status_ref_mismatch`` from the decision and
``status_direct_range`` from the direct unit.

4. Function
===========

This section defines the decision exactly. The reference model
(``model/``) implements it, and the testbench compares the engine with it.

4.1 Grid and notation
---------------------

A macroblock is a 4x4 grid of 4x4 luma blocks. Block (x, y), with x and y
from 0 to 3, has ``luma4x4BlkIdx`` b(x, y) = 8*(y/2) + 4*(x/2) + 2*(y%2) +
(x%2) (H.264, section 6.4.3). Quadrant q holds blocks 4q to 4q+3.

Shapes and their partitions, by shape code:

=====  ======  ==========  =======================================
Code   Shape   Partitions  Partition p covers
=====  ======  ==========  =======================================
0      16x16   1           all 16 blocks
1      16x8    2           p = 0: quadrants 0, 1; p = 1: 2, 3
2      8x16    2           p = 0: quadrants 0, 2; p = 1: 1, 3
3      8x8     4           quadrant p
4      8x4     8           p = 2q+i: blocks 4q+2i, 4q+2i+1
5      4x8     8           p = 2q+i: blocks 4q+i, 4q+i+2
6      4x4     16          block p
=====  ======  ==========  =======================================

Each partition has a top-left block (x0, y0) and a width w in blocks.

4.2 SATD of a block
-------------------

For a block of original pixels O and prediction P, let D = O - P (signed)
and H the 4x4 Hadamard matrix with rows (1 1 1 1), (1 1 -1 -1),
(1 -1 -1 1), (1 -1 1 -1). The cost is

    satd = (sum of |(H D H^T)[i][j]| over all i, j) >> 1

which is at most 32,640 and is kept as 16 bits.

4.3 Costs computed for a macroblock
-----------------------------------

For each shape s and list L in {0, 1} the engine computes satd of all 16
blocks, with P the pass of that shape and list. For shapes 0 to 3 it also
computes the bi-predictive cost, with P = (P0 + P1 + 1) >> 1 per pixel from
the list-0 and list-1 passes of the shape. No bi-predictive cost is formed
for shapes 4 to 6 (MinLumaBiPredSize is 8x8 at level 3.1 and above; H.264,
Annex A, Table A-4).

The direct prediction Pd is formed from the direct passes by the prediction
flags of the macroblock's request: (Pd0 + Pd1 + 1) >> 1 when both lists are
used, otherwise the pass of the one list that is used. The direct cost is
satd of Pd for all 16 blocks.

A B-slice macroblock thus has 19 SATD passes of 16 blocks (7 list-0, 7
list-1, 4 bi-predictive, 1 direct), 304 block transforms. A P-slice
macroblock has 8 (7 list-0 and the P_Skip prediction), 128 transforms.

The SATD cost of a partition is the sum of the block costs that it covers.

4.4 Motion of a block
---------------------

Every 4x4 block of a decided macroblock carries, for each list L, a
prediction flag, a reference index refIdxL (-1 when the flag is 0) and a
vector mvL (0 when the flag is 0). The engine's own decisions are taken as
final: every neighbour that it sees is inter-coded.

4.5 Neighbours and predictor
----------------------------

The neighbours of a partition with top-left block (x0, y0) and width w are
A = (x0-1, y0), B = (x0, y0-1), C = (x0+w, y0-1) and D = (x0-1, y0-1), in
block units of the current macroblock. A position (x, y) resolves as follows,
with ``col`` and ``row`` the macroblock's position in the picture.

==========================  =========================================  ===========================
Position                    Block                                      Available when
==========================  =========================================  ===========================
0 <= x <= 3, 0 <= y <= 3    block (x, y) of the current macroblock     b(x, y) < b(x0, y0)
x < 0, 0 <= y <= 3          block (3, y) of the left macroblock        col > 0
0 <= x <= 3, y < 0          block (x, 3) of the above macroblock       row > 0
x > 3, y < 0                block (0, 3) of the above-right macroblock row > 0, col < width-1
x < 0, y < 0                block (3, 3) of the above-left macroblock  row > 0, col > 0
x > 3, 0 <= y <= 3          none                                       never
==========================  =========================================  ===========================

Inside the current macroblock, the motion of a block is that of the
candidate being costed for blocks of its own partition set (the same
candidate's other partitions), and that of the chosen candidate for blocks of
quadrants already decided.

When C is not available, D takes its place. For list L and reference index
r of the current partition, an unavailable neighbour has refIdx -1 and vector
0, and an available one that does not use list L has refIdx -1 and vector 0
too. The predictor mvp is then (H.264, section 8.4.1.3):

1. For 16x8 partition 0: if refIdxB = r, mvp = mvB. For 16x8 partition 1:
   if refIdxA = r, mvp = mvA. For 8x16 partition 0: if refIdxA = r,
   mvp = mvA. For 8x16 partition 1: if refIdxC = r, mvp = mvC. Otherwise,
   and for every other shape, the median rule below applies.
2. If B and C are both not available and A is available, mvB and mvC take
   the value of mvA, and refIdxB and refIdxC that of refIdxA.
3. If exactly one of refIdxA, refIdxB and refIdxC equals r, mvp is the vector
   of that neighbour. Otherwise mvp is the median of mvA, mvB and mvC,
   component by component.

4.6 Vector cost and candidate cost
----------------------------------

The length of a signed Exp-Golomb code (H.264, section 9.1.1) of a value v
is len(v) = 2*floor(log2(k+1)) + 1, with k = 2v-1 for v > 0 and k = -2v
otherwise. The cost of a vector is bits = len(mvx - mvpx) + len(mvy - mvpy).

The cost of a candidate is the sum of the SATD costs of its partitions, in
its prediction (list 0, list 1 or bi-predictive), plus lambda times the sum of
the bits of all its vectors. A bi-predictive partition has a list-0 and a
list-1 vector, the vectors of the list-0 and list-1 passes of its shape. Direct
partitions have no vector cost. lambda is the unsigned 8-bit value of the
macroblock's parameter set. Costs are 20-bit unsigned numbers and cannot
overflow.

This is the encoder's estimate of the coding cost (the mode decision of the
reference thesis, *Motion estimation on multicomponent platforms*,
section 2.3.1, equation 2.7, with the SATD as distortion). It leaves out
the macroblock type and reference index bits.

4.7 Candidates and order of choice
----------------------------------

The B_8x8 candidate is chosen quadrant by quadrant, 0 to 3, because each
quadrant's predictors depend on the choice of the quadrants before it. Each
quadrant has these candidates, in tie-break order (the lowest cost wins, and
the lower index on equal cost):

=====  =================================  =========
Index  Candidate                          Vectors
=====  =================================  =========
0      8x8, list 0                        1
1      8x4, list 0                        2
2      4x8, list 0                        2
3      4x4, list 0                        4
4      8x8, list 1                        1
5      8x4, list 1                        2
6      4x8, list 1                        2
7      4x4, list 1                        4
8      8x8, bi-predictive                 2
9      direct 8x8                         1 or 2
=====  =================================  =========

A P slice has candidates 0 to 3 only. The macroblock-level candidates are:

=====  =========================================  ===========================
Index  Candidate                                  Vectors
=====  =========================================  ===========================
0      direct 16x16 (B slice), P_Skip (P slice)   4 to 8 (B), 1 (P)
1      16x16, list 0                              1
2      16x16, list 1                              1
3      16x16, bi-predictive                       2
4      16x8, list 0 (both partitions)             2
5      16x8, list 1                               2
6      16x8, bi-predictive                        4
7      8x16, list 0                               2
8      8x16, list 1                               2
9      8x16, bi-predictive                        4
10     8x8, the four quadrant choices             4 to 15
=====  =========================================  ===========================

A P slice has candidates 0, 1, 4, 7 and 10. The 16x8 and 8x16 candidates
use one prediction for both partitions, so the predictor of each partition
depends only on the candidate itself. A direct quadrant counts one vector
for each list it uses, and the direct 16x16 candidate counts those of its
four quadrants. P_Skip counts one.

Candidates are removed as follows.

* A sub-shape and list whose vectors in the quadrant carry different
  reference indices (``STATUS.REF_MISMATCH``).
* By the vector limit. Let prev be the vector count of the previous
  macroblock of the same picture (0 for the first), and budget =
  min(15, 16 - prev), so that two consecutive macroblocks never carry more
  than MaxMvsPer2Mb = 16 vectors (H.264, Annex A, Table A-1, level 3.1 and
  above) and 16x16 with one list always stays legal for the next one. A
  macroblock-level candidate is legal when its vectors fit the budget. In the
  quadrant chain, with used the vectors of the quadrants already chosen, a
  candidate of quadrant q is legal when used + its vectors + (3 - q) fits the
  budget, which keeps one vector for each quadrant still to be chosen. When
  the budget is below 4, the 8x8 candidate is removed.
* Direct 16x16 and every direct 8x8 quadrant whose derived vectors did not
  fit their fields (section 4.8, ``STATUS.DIRECT_RANGE``). Only that
  quadrant's direct 8x8 is removed, and direct 16x16.

16x16 with list 0 is never removed, so every macroblock has a decision. The
chosen candidate's vectors, and for direct quadrants their derived vectors,
become the motion of the macroblock's blocks (section 4.4).

4.8 Direct and skip vectors
---------------------------

The direct vectors of a macroblock are derived once, before its decision, and
sent as the request. direct_8x8_inference_flag is 1, as High profile
requires at these levels.

**Spatial direct** (H.264, section 8.4.1.2.2). The neighbours A, B and C (or
D) of the whole macroblock, as for a 16x16 partition, give refIdxL0 =
MinPositive(refIdxL0A, MinPositive(refIdxL0B, refIdxL0C)) and likewise
refIdxL1, with MinPositive(a, b) = min(a, b) when both are 0 or more, and
max(a, b) otherwise. When both are below 0, refIdxL0 = refIdxL1 = 0 and both
vectors are 0. Otherwise, for each list with refIdxLX of 0 or more, mvpLX is
the 16x16 predictor of section 4.5 with r = refIdxLX, and predFlagLX = 1;
the other list has predFlagLX = 0. In quadrant q, colZeroFlag is 1 when
``SLICE[2]`` is 0, colocated record q is not intra, refIdxCol = 0 and both
components of mvCol lie in -1 to 1. A list with refIdxLX = 0 and colZeroFlag
set gets vector 0 in that quadrant. Otherwise it gets mvpLX.

**Temporal direct** (H.264, section 8.4.1.2.3). For quadrant q with
colocated record q: if the record is intra, refIdxL0 = 0 and mvCol = 0, and
entry 0 of the scale table applies; otherwise entry e = SCALE[refIdxCol]
gives refIdxL0 = e.refIdxL0. refIdxL1 = 0 and both lists are used. When
e is long-term, mvL0 = mvCol and mvL1 = 0. Otherwise
mvL0 = (e.DistScaleFactor * mvCol + 128) >> 8 and mvL1 = mvL0 - mvCol, with
an arithmetic shift. Both are computed at full width. A component outside
-8192 to 8191 (horizontal) or -2048 to 2047 (vertical) is clamped to that
range in the request. The quadrant's direct 8x8 and the macroblock's direct
16x16 are then removed and ``STATUS.DIRECT_RANGE`` is set.

**P_Skip** (H.264, section 8.4.1.1). refIdxL0 = 0. The vector is 0 when the
left or the above macroblock is not available, or when refIdxL0A = 0 and
mvL0A = 0, or when refIdxL0B = 0 and mvL0B = 0, with A and B as for a 16x16
partition. Otherwise it is the 16x16 predictor with r = 0. All four request
beats carry it, with predFlagL0 = 1 and predFlagL1 = 0.

4.9 Pictures
------------

A picture is the run of ``COUNT`` macroblocks of one parameter set
(interface, section 10.1), in raster order with ``WIDTH`` macroblocks a row.
Macroblock i of a picture has col = i mod WIDTH and row = i / WIDTH. Motion
of macroblocks of an earlier picture is never a neighbour, and prev starts at
0 in each picture.
