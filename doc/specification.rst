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
the Blackbuck-MD interface specification.

The block is built flat in ASAP7 as the level ``blackbuck_md``.

2. Pipeline
===========

2.1 Units in order
------------------

A macroblock passes through the units in the order of the following table,
from the prediction port at the north edge to the decision port at the south
edge. The direct request of the next macroblock leaves again at the north
edge. ``bbmd_sequencer``, ``bbmd_regs`` and ``bbmd_apb_bridge`` stand beside
the chain.

====  ====================================  =====================  ==============
Step  Units                                 Memories               Port
====  ====================================  =====================  ==============
1     ``bbmd_pred_in``                      cur, l0 (write)        ``pred_``
2     ``bbmd_bi_average``                   l0 (read)
3     ``bbmd_satd_lane``, LANES instances
4     ``bbmd_cost_writer``, ``bbmd_mv_in``  cost_l0, cost_l1,      ``mv_``
                                            cost_bi (write)
5     ``bbmd_stage_load``                   cost_l0, cost_l1,
                                            cost_bi (read)
6     ``bbmd_decision``, ``bbmd_mv_cost``
7     ``bbmd_dec_out``                                             ``dec_``
8     ``bbmd_direct``, ``bbmd_neighbor``,   above, col             ``dreq_``,
      ``bbmd_col_fifo``                                            ``col_``
====  ====================================  =====================  ==============

2.2 Work and throughput
-----------------------

A B-slice macroblock brings 136 beats on ``pred_``. Its shape stream has 120
(the original and 14 passes of 8 beats) and its direct stream 16. It needs 19
SATD passes of 16 blocks (section 4.3), which is 304 block transforms. Every
4x4 block is transformed once, and the cost of a larger partition is a sum
over the 4x4 grid, as in the SAD reuse of *Motion estimation on
multicomponent platforms*, section 2.4.1.4. A lane transforms one block a
cycle, so a macroblock takes 304/LANES lane cycles, 152 at two lanes. A
P-slice macroblock brings 72 beats and needs 128 transforms.

The requirements give each macroblock 512/LANES cycles, 256 at two lanes. At
1.1 GHz this is 4.30 million macroblocks a second. 2160p120 needs 240 x 136
macroblocks 120 times a second, 3.92 million, so the margin is 9.7%. The
lanes are busy for 152 of the 256 cycles (59%), and the rest absorbs gaps in
the streams from upstream.

The occupancy of each port at two lanes, for one B-slice macroblock, is given
in the following table.

==========  ========  ===========  ============
Port        Beats     Port cycles  Share of 256
==========  ========  ===========  ============
``pred_``   136       168          66%
``mv_``     82        82           32%
``dreq_``   4         4            2%
``dec_``    2 to 5    5            2%
``col_``    1         1            0.4%
==========  ========  ===========  ============

``bbmd_pred_in`` accepts a beat when the lanes can take its blocks. Each of
the 32 list-1 beats of shapes 0 to 3 carries four transforms, two for its own
pass and two bi-predictive blocks formed with the stored list-0 beat, so it
holds the port for two cycles. The 8 original beats and the 8 direct list-0
beats are only stored. This gives 136 + 32 = 168 port cycles and
168 - 16 = 152 lane cycles. In every period the port carries the shape
stream of macroblock n+2 and the direct stream of n+1, which is the same 168
cycles.

The dispatch takes one beat at a time, so a beat of four transforms holds
the port for two cycles at any lane count, and a third lane would leave the
period at the two-lane figure. The engine is therefore built with two lanes
only, and elaboration stops for any other ``LANES``.

2.3 Decision loop
-----------------

Spatial direct for macroblock n+1 needs the final motion of macroblock n,
its left neighbour. The path from the last direct cost of n to the request of
n+1 is therefore serial, and the requirements bound it at 36 cycles, SRAM
reads and registered ports included. Everything that the loop does not need
is done while the direct prediction of n is outstanding. ``bbmd_stage_load``
reads the shape costs and vectors of n and forms every partition sum.
``bbmd_decision`` then finds the best of 16x16, 16x8 and 8x16, and the vector
cost of every partition whose neighbours lie outside the macroblock or inside
its own candidate. ``bbmd_neighbor`` and ``bbmd_col_fifo`` fetch the
above-row and colocated motion of n+1. A temporal request does not depend on
n and may leave before the loop ends.

The steps of the loop, as built, are given in the following table.

======  =================  ===================================================
Cycles  Unit               Step after the last direct cost
======  =================  ===================================================
1       ``bbmd_decision``  Direct costs into the entry registers
1       ``bbmd_decision``  Direct 8x8 sums of the quadrants
2       ``bbmd_decision``  Quadrant 0 choice (its other candidates are
                           precomputed) and its decision cycle
24      ``bbmd_decision``  Quadrants 1 to 3 in order, 8 cycles each
                           (registered neighbour frame, difference to the
                           predictor, code length, lambda product and sum for list 0
                           and then list 1 on shared units, minimum of the ten
                           candidates as two stages of 4-way compares)
1       ``bbmd_decision``  Macroblock-level compare and motion write-back
                           (``wb_valid``)
4       ``bbmd_direct``    Spatial direct derivation for macroblock n+1
1       ``bbmd_direct``    Request register
34                         Total, of 36 allowed
======  =================  ===================================================

The decision steps end at ``wb_valid`` after 28 cycles, within the 29 of
section 3.4, and the last two take 5 of the 7 cycles allowed from
``wb_valid`` to ``dreq_valid``. A direct beat reaches its cost in at most 7
cycles, so the request of n+1 is valid at most 7 + 36 = 43 cycles after the
edge that transfers the last direct beat of n. The workload run of the
testbench measures the loop at the ports on every macroblock, 38 cycles at
most.

2.4 Round trip
--------------

The round trip R runs from the edge that transfers the first request beat of
a macroblock to the edge that transfers its first direct beat. The decision
takes both costs of a direct beat in one cycle, so ``bbmd_pred_in`` can take
the costed direct beats as fast as it can fetch their original and list-0
words. The length of D(n) with its beats offered back to back, given in
section 5 of the interface specification, follows from three rules of
``bbmd_pred_in``:

* The port closes after the beat before the last costed one. It opens again
  in the cycle in which that beat goes to the lanes with the words of the
  last one held or being read, so the last costed beat goes to the lanes at
  the edge after its transfer and reaches its cost within 7 cycles.
* With two lists the list-0 memory is read for its second word only after
  the last list-0 store, so the second averaged beat waits one cycle in the
  hold register and the later ones follow it there.
* With three beats in the four-beat shape queue the port opens only every
  other cycle, because two beats can still arrive after each decision. Every
  access to the cur or list-0 bank of n for a shape beat spoils the word that
  the memory output holds ahead for D(n).

Without shape beats in the unit, a P macroblock or a one-list request loses
one cycle to the first rule (9 and 17 cycles), and a two-list request two,
since its beat before last leaves from the hold register (18 cycles). The
fetch holds the words of the first costed beat 3 cycles after D(n) opens,
which is at its request or, when the request left during D(n-1), at the last
beat of D(n-1). A stream that begins 1 or 2 cycles after that beat can lose
up to two more cycles in a P slice and with list 0 alone. Shape beats still
in the unit when D(n) begins cost at most one more cycle with two lists and
two more otherwise, once S(n) has ended. A stream of more than 19 cycles
needs a list-1 beat of shapes 0 to 3 of n, which also reads the list-0 bank,
in the shape queue or stage when D(n) begins. With two lists the list-0
stores of D(n), and the new reads of the list-0 word that each store spoils,
then take that bank in every cycle of the list-0 pass, so the beat cannot
leave. At worst the queue stays at three, the 8 list-0 beats take 15 cycles,
and one closed cycle and 11 cycles for the averaged beats follow, 27 in all.
With list 0 alone the shape stage reads its original word again between the
costed beats and so spoils the next word fetched ahead. The stage does not
finish, and at worst the costed pass takes 15 cycles and the stream 24.

The last direct beat is therefore transferred at most R + 26 cycles after the
request, R + 10 in a P slice. The loop sets the period only when the decision
has the shape costs of n before the last direct cost. They come more than 69
cycles after the last shape beat of n, through the cost writer and the 69
reads of ``bbmd_stage_load``, which is longer than the 33 cycles from the
first direct beat to the last direct cost. S(n) has then ended before D(n),
as at the steady rate of a long round trip, and the last direct beat comes at
most R + 18 cycles after the request (R + 10 in a P slice). Its cost is ready
at most 7 cycles later and the next request at most 34 cycles after that
(section 2.3), so the loop alone gives a period of at most R + 59 cycles,
R + 51 in a P slice. At shorter round trips the shape traffic of the port sets
the period instead, as the table below shows.

The specification requires of motion compensation that R be at most
512/LANES - 60 cycles, which is 196 cycles at two lanes. A period is then
at most 256 cycles for every R up to 196, and at most R + 60 cycles above.
The round-trip check (``make round-trip``) measures the period at R = 4, 98 and 196 in B slices
with spatial and with temporal direct and in P slices. Its figures are
given in the following table, in cycles a macroblock at two lanes.

==========  ======  ======  =======
Slice       R = 4   R = 98  R = 196
==========  ======  ======  =======
B spatial   173     205     251
B temporal  173     206     252
P           74      145     243
==========  ======  ======  =======

At R = 196 this is R + 55 and R + 56 cycles in B slices and R + 47 in P
slices. A shorter round trip does not always give a shorter period. In a
sweep outside the check (run record ``runs/round_trip_1.rst``) the B-slice
period stays at about 205 cycles from R = 80 to 128 and is 191 cycles at
R = 136. The largest period of that sweep is at R = 196.

3. Units
========

3.1 Unit list
-------------

The engine is a chain of units from the north edge to the south edge. The
top module ``blackbuck_md`` (parameter ``LANES``, 2 only) holds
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
``bbmd_mv_cost``       predictor rules, vector difference, code length and
                       lambda product, three stages, in ``bbmd_decision``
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
section 9.1 of the interface specification gives: ``hs_reset`` for the registers that
drive handshake outputs, and ``core_reset`` for all other logic. The
synchronizer's output falls asynchronously, so it first passes one plain
stage (``rst_n_stage``) that lets a metastable sample settle, and then two
more (``hold0`` and ``hold1``). ``hs_reset`` is the inverse of (hold0 and
hold1) and ``core_reset`` the inverse of (hold0 or hold1), both registered
once more. No synchronous logic sees a signal that can change between
edges. ``hs_reset`` therefore rises one edge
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

The written bits are held in registers of ``bbmd_cost_writer``
(``written_l0`` and ``written_l1``, one bit for each vector word of each
bank), and their only load is bit 30 of a vector word as it is read.
``bbmd_stage_load`` keeps only bits 29:0 of a vector word, and its cost sums
take only words 0 to 27, which never carry the bit. The written bit therefore
reaches no port. A fault in these registers, in their writes or in their
reset, cannot be seen at the ports, and no test can detect it. A write that
sets the bit of the other bank and a bit that stays cleared are examples.

A block's motion (section 4.4) is packed in 62 bits, used in the above memory
(bits 63:62 zero) and on every internal bus:

===========  ===============================
Bits         Content
===========  ===============================
``[13:0]``   list-0 x
``[25:14]``  list-0 y
``[29:26]``  list-0 reference index
``[30]``     list-0 used
``[44:31]``  list-1 x
``[56:45]``  list-1 y
``[60:57]``  list-1 reference index
``[61]``     list-1 used
===========  ===============================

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

=========================  ====  =================================================
Signal                     Bits  Meaning
=========================  ====  =================================================
``shape_done``             1     pulse: costs of S(n) and all vectors of n are in
                                 bank ``shape_bank``; the bank now belongs to the
                                 decision
``shape_bank``             1     bank of that macroblock
``shape_b_slice``          1     its slice type
``bank_release``           1     pulse from the decision: bank ``release_bank``
                                 is read and free for macroblock n+2
``release_bank``           1     that bank
``load_en``                1     the decision reads word ``load_addr`` of bank
                                 ``load_bank`` of cost_l0, cost_l1 and cost_bi
``load_bank``              1
``load_addr``              7
``load_l0_data``           64    data of that read, one cycle after ``load_en``
``load_l1_data``           64
``load_bi_data``           64
``dcost_valid``            2     pulse for each lane: direct cost of block
                                 ``dcost_block`` in that lane's field
``dcost_block``            8     ``luma4x4BlkIdx``, lane 0 in bits [3:0] and
                                 lane 1 in bits [7:4]
``dcost``                  32    satd of the direct prediction, lane 0 in bits
                                 [15:0] and lane 1 in bits [31:16]
=========================  ====  =================================================

The front never writes a bank between ``shape_done`` and ``bank_release`` for
it, and the decision never reads a bank outside that window. The 16 direct
costs of a macroblock arrive in any order, two a cycle at most, the last one
at most 7 cycles after the port edge that transfers the last direct beat. Both
costs of a direct beat come from lanes 0 and 1 in the same cycle.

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
(1 -1 -1 1), (1 -1 1 -1). The cost is ::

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

==========================  ==========================================  ===========================
Position                    Block                                       Available when
==========================  ==========================================  ===========================
0 <= x <= 3, 0 <= y <= 3    block (x, y) of the current macroblock      b(x, y) < b(x0, y0)
x < 0, 0 <= y <= 3          block (3, y) of the left macroblock         col > 0
0 <= x <= 3, y < 0          block (x, 3) of the above macroblock        row > 0
x > 3, y < 0                block (0, 3) of the above-right macroblock  row > 0, col < width-1
x < 0, y < 0                block (3, 3) of the above-left macroblock   row > 0, col > 0
x > 3, 0 <= y <= 3          none                                        never
==========================  ==========================================  ===========================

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

For 4x4 block 1 of a quadrant, A is block 0 of the same candidate, always
available and in the same list. The candidate is legal only when both blocks
carry one reference index (section 4.7), so A matches r and rule 3 selects A
or the median and never C. In the unit that costs this block (``g_own[6]`` in
``bbmd_decision``) the single-C term is ``~a_match & ~b_match & c_match``,
which is 0 for every legal candidate whatever B and C are. A fault in its B
or C operand, or the term stuck at 0, therefore changes only the cost of a
removed candidate. The unit's cost is not used in the macroblock pass.

A removed candidate can be chosen in a quadrant only when every candidate
of the quadrant is removed. The vector limit keeps one vector for each
quadrant still to be chosen, so 8x8 with list 0 stays legal in every
quadrant while the budget is 4 or more. Below 4 the 8x8 macroblock candidate
is removed and the quadrant choices are dropped, so no port shows such a
fault. A fault in the A operand, or the term stuck at 1, changes the cost of
legal candidates too.

4.6 Vector cost and candidate cost
----------------------------------

The length of a signed Exp-Golomb code (H.264, section 9.1.1) of a value v
is len(v) = 2*floor(log2(k+1)) + 1, with k = 2v-1 for v > 0 and k = -2v
otherwise. The cost of a vector is bits = len(mvx - mvpx) + len(mvy - mvpy).

The cost of a candidate is the sum of the SATD costs of its partitions, in
its prediction (list 0, list 1 or bi-predictive), plus lambda times the sum of
the bits of all its vectors. A bi-predictive partition has a list-0 and a
list-1 vector, the vectors of the list-0 and list-1 passes of its shape. Direct
partitions and P_Skip have no vector cost. lambda is the unsigned 8-bit value of the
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
colocated record q: if the record is intra, refIdxL0 = 0, refIdxL1 = 0 and
both vectors are 0; otherwise entry e = SCALE[refIdxCol] gives refIdxL0 =
e.refIdxL0. refIdxL1 = 0 and both lists are used. When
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

5. Memories
===========

5.1 Macros
----------

The 18 macros are single-port. They are listed below with the sizes of the
kit's LEF views.

================  ========  ==============  =======  =========================================
Kit macro         Words x   Width x         Area     Instances
                  bits      height (um)     (um2)
================  ========  ==============  =======  =========================================
fakeram7_64x256   64 x 256  33.25 x 46.80   1,556.1  ``u_cur_mem0``, ``u_cur_mem1``,
                                                     ``u_l0_mem0``, ``u_l0_mem1``
fakeram7_128x64   128 x 64  16.72 x 21.60   361.2    ``u_cost_l0_mem0/1``, ``u_cost_l1_mem0/1``,
                                                     ``u_cost_bi_mem0/1``
fakeram7_256x34   256 x 34  8.93 x 42.00    375.1    ``u_col_mem0`` to ``u_col_mem3``
fakeram_256x64    256 x 64  16.72 x 42.00   702.2    ``u_above_mem0`` to ``u_above_mem3``
================  ========  ==============  =======  =========================================

Together they take 4 x 1,556.1 + 6 x 361.2 + 4 x 375.1 + 4 x 702.2 =
12,700 um2. A halo of 2 um on every side adds 4 um to each dimension
(1,892.3, 530.4, 594.8 and 953.1 um2), so the macros and their halos take
16,943 um2. Every macro has its signal pins on M4 along its west edge, as
drawn (R0), and obstructs M1 to M4 over its whole area.

The figures of the kit's Liberty views, the same for all four types, are
given below. The views are typical only (0.7 V, 25 C) and give one value for
every corner, so every result in this document that rests on them is an
estimate.

==============================  ==============
Figure                          Value
==============================  ==============
Clock to read data              218 ps
Setup and hold of every input   50 ps
Clock pin capacitance           25 fF
Clock pin internal energy       1.345 pJ an edge
Leakage                         128.9 uW
==============================  ==============

5.2 Contents
------------

The use of each memory for one macroblock is given in the following table.
Bank b of the cur, l0 and cost memories belongs to the macroblocks whose
sequence number is b modulo 2. The word maps are in section 3.3.

=====================  =============================================  ===============
Memory                 Content                                        Used
=====================  =============================================  ===============
cur, each bank         original luma                                  8 of 64 words
l0, each bank          list-0 beats of shapes 0 to 3 and the direct   40 of 64 words
                       list-0 pass
cost_l0, cost_l1,      costs of shapes 0 to 6 (28 words) and 41       69 of 128 words
each bank              vectors
cost_bi, each bank     bi-predictive costs of shapes 0 to 3           16 of 128 words
col, four macros       one record a quadrant for each macroblock,     240 of 256
                       as a FIFO                                      entries
above, four macros     motion of block (m, 3) of the last             240 of 256
                       macroblock decided in each column              columns
=====================  =============================================  ===============

The colocated buffer needs one row of a 3840-wide picture, 3840 / 16 = 240
macroblocks, and holds 16 more. The 64x256 type is the kit's smallest macro
with a 256-bit word, so the cur banks are mostly empty.

5.3 Bank reuse
--------------

The memories are shared between macroblocks by the following rules. Section
11 of the interface specification gives the outcome at the ports.

1. Macroblocks n and n+1 use different banks of cur, l0 and the cost
   memories, so the shape stream of n+1 is written while n is read.
2. The lanes read the cur and l0 banks of n until the last direct beat of n.
   Macroblock n+2 writes them from its first shape beat on, which follows
   that beat by the order rule (interface specification, section 3.2).
3. The cost and vector words of n are written until ``shape_done`` and read
   by ``bbmd_stage_load`` until ``bank_release``. ``pred_ready`` and
   ``mv_ready`` are held low for n+2 until then, and the written bits of the
   vector words are cleared at the release.
4. A cost write and a vector write to one bank in the same cycle are done in
   that order, the vector one cycle later.
5. Direct costs go to the staging registers of the decision and never to a
   memory.
6. The colocated buffer is written at the port and read when the request
   that needs the record is derived. A write and a read in the same cycle are
   done in that order.
7. Word c of the above memories holds the bottom row of the last macroblock
   decided in column c. When n+1 follows n in the same row, its above-left
   neighbour is the old content of word col(n). The above, above-right and
   above-left words of n+1 are therefore read before the write-back of n.
   When a neighbour of n+1 is n itself (pictures one or two macroblocks wide)
   the write-back register is forwarded.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has two clocks, which are listed below. Both have 27 ps of setup
and 10 ps of hold uncertainty.

========  ======================  ==================  =====================================
Clock     Period                  Pin                 Reaches
========  ======================  ==================  =====================================
``clk``   909 ps (1.1 GHz)        middle of south     every flop and macro outside the APB
                                  edge                bridge, both reference stages
``pclk``  10 ns, asynchronous to  south edge          ``bbmd_apb_bridge`` and its
          ``clk``                                     synchronizers
========  ======================  ==================  =====================================

6.2 Resets
----------

The reset synchronizers of the top level are listed in the following table.
Each asserts at once and releases two edges after its input rises.

=======================  ========  ===========  ================================================
Instance                 Clock     Input        Drives
=======================  ========  ===========  ================================================
``u_core_reset_sync``    ``clk``   ``rst_n``    ``rst_n_stage``, ``hold0``, ``hold1``, then ``hs_reset`` and
                                                ``core_reset`` (section 3.2)
``u_core_reset_pclk``    ``pclk``  ``rst_n``    ``core_rst_n_stage`` in the bridge, its copy of
                                                the core reset
``u_apb_reset_sync``     ``pclk``  ``presetn``  ``bridge_rst_n_stage`` in the bridge
=======================  ========  ===========  ================================================

Both synchronizer outputs in ``pclk`` fall between edges, so the bridge
passes each through one plain flop before any synchronous use, as the core
does with ``rst_n_stage``. Every control flop of the bridge then takes a
reset at the same edge. Counted from the first ``pclk`` edge at which its
input is low, a reset clears the bridge's control flops at edge 2. Counted
from the first edge at which its input is high, the stage is high from edge
3, and the bridge acts on the APB inputs again from edge 4.

The kit's scan flops have no reset pin, so the six flops of these
synchronizers are the kit's flops with asynchronous reset. They and the four
flops of the two ``bbmd_sync`` instances of the APB crossing are the only
flops outside the scan chains, because the first stage of a synchronizer
must not carry scan data. What a reset of one domain alone does is
given in section 9 of the interface specification.

6.3 APB crossing
----------------

An APB access crosses into ``clk`` as a request and returns as an
acknowledgement, each through a ``bbmd_sync`` of two flops. The address,
the write data and the read data are held stable while the request or
acknowledgement that qualifies them crosses. Every path between the two
clocks is bounded to 909 ps, one ``clk`` period, with no hold check, so that
each bit has settled before its qualifier is seen.

6.4 Modes and scan
------------------

The two modes are given in the following table.

=========  ==========  ===================  ===========  =============  ======================
Mode       ``clk``     ``pclk``             ``scan_en``  ``test_mode``  ``rst_n``, ``presetn``
=========  ==========  ===================  ===========  =============  ======================
``func``   909 ps      10 ns, asynchronous  0            0              driven by the system
``shift``  10 ns       10 ns, in phase      1            1              held high
                       with ``clk``
=========  ==========  ===================  ===========  =============  ======================

There are eight chains, stitched by placement and balanced within 2% in
length. With 21,373 scan flops after the clock stage each chain holds 2,671
or 2,672, and a load takes 2,672 cycles or 26.7 us in ``shift``.

Chain 7 ends with the ``pclk`` flops. One lockup latch
(``DLLx1_ASAP7_75t_R``, transparent while ``clk`` is low) is placed between
its last ``clk`` flop and its first ``pclk`` flop. The ``pclk`` flop then
sees the data half a cycle later, so a skew between the two clock trees
cannot break hold. No chain ends on the first stage of a synchronizer,
because the wire to ``scan_out`` would load a node that must resolve.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``bbmd_clock_gate``, with
``SE`` driven by ``scan_en``, so every gate is open in ``shift``. There is
one gate for each register group of 32 flops or more that shares a load
enable. The clock stage splits each gate into copies (section 8), which keep
the gate's enable and ``SE``.

7. Floorplan
============

7.1 Outline
-----------

The core is a rectangle twice as wide as tall. Its utilization counts
standard cells, taps and macros over the core area and is 52%. The first
estimate of the cell area is 6,800 um2. About 10,000 scan flops
(``SDFHx1``, 0.3645 um2) take 3,650 um2, and about 38,000 other cells at an
average of 0.083 um2 take 3,150 um2. Taps and end caps add about 300 um2 and
the macros 12,700 um2, 19,800 um2 in all. The core is therefore
19,800 / 0.52 = 38,080 um2, and with a width of twice the height it is
138 um tall and 276 um wide (38,088 um2). The outline is derived again from
the first placed area and is frozen with the RTL.

The RTL is frozen at commit 9068e11. Its placement (run place 6, rebuilt
from it as the start of run route 1) holds 15,169.8 um2 of cells, 257.6 um2 of taps and
12,700.5 um2 of macros, 28,127.9 um2 in all. At 52% this needs a core of
54,092 um2, which with 608 rows of 0.27 um and a width of twice the die
height gives the frozen outline in the following table.

=================  ========================  =======================
Outline            Width x height (um)       Area (um2)
=================  ========================  =======================
Die                332.64 x 166.32           55,325
Core               330.48 x 164.16           54,252
=================  ========================  =======================

The core margin is 1.08 um on every side. At that placed area the core is
51.85% full. Utilization belongs to the floorplan, so it is judged on the
placed design before the clock tree. The clock tree and hold repair add
about 3.5 points by the routed database, since run route 1 reached 54.4% on
the earlier outline of 335.88 x 167.94 um, which the estimate from the
netlist had set. The flow builds the frozen outline from run route 3 on.

7.2 Columns
-----------

The logic forms a spine down the middle, from the north pins to the south
pins. Six macro columns flank it, three on each side, and each faces the
spine. The columns are listed below.

===============  ======================================================  =========  ===========
Column           Macros, north to south                                  Pins face  Orientation
===============  ======================================================  =========  ===========
L3 (outer west)  ``u_col_mem2``, ``u_col_mem3``, ``u_cost_bi_mem0``      east       MY
L2               ``u_col_mem0``, ``u_col_mem1``, ``u_cost_l0_mem1``      east       MY
L1 (inner west)  ``u_cur_mem0``, ``u_cur_mem1``, ``u_cost_l0_mem0``      east       MY
R1 (inner east)  ``u_l0_mem0``, ``u_l0_mem1``, ``u_cost_l1_mem0``        west       R0
R2               ``u_above_mem0``, ``u_above_mem1``, ``u_cost_l1_mem1``  west       R0
R3 (outer east)  ``u_above_mem2``, ``u_above_mem3``, ``u_cost_bi_mem1``  west       R0
===============  ======================================================  =========  ===========

Macros are never rotated by 90 degrees. The controller of each group is
placed in front of its pins, and the 256-bit memories of L1 and R1 face the
lanes directly.

7.3 Widths and rows
-------------------

The widths across the core, from west to east, are given in the following
table for the frozen outline (core 330.48 x 164.16 um). A column is as wide
as its widest macro and two halos, and the spine takes the rest.

===========  ==========  ============================================
Region       Width (um)  Content
===========  ==========  ============================================
West strip   10.00       ``u_ref_west``
L3           20.72       16.72 + 2 x 2
Channel      6.00
L2           20.72       16.72 + 2 x 2
Channel      6.00
L1           37.25       33.25 + 2 x 2
Spine        129.10      the rest
R1           37.25       33.25 + 2 x 2
Channel      6.00
R2           20.72       16.72 + 2 x 2
Channel      6.00
R3           20.72       16.72 + 2 x 2
East strip   10.00       ``u_ref_east``
Total        330.48
===========  ==========  ============================================

The strips take 20 um, the columns 157.38 um and the channels 24 um. The
plan's first estimate, a core 276 um wide, left 74.62 um for the spine. The
placed netlist is about twice the estimate's cell area (section 11), so the
outline grew and the whole of the growth went to the spine. The L1 and R1
stacks are 46.8 + 46.8 + 21.6 = 115.2 um tall, 127.2 um with halos, and the
other stacks 42 + 42 + 21.6 = 105.6 um, 117.6 um with halos. With halos
the L1 and R1 stacks stand from y = 19.6 to 146.8 um and the others from
24.4 to 142.0 um, which leaves rows above and below them. In L2 and L3 the rows beside the
256x34 macros are 7.79 um wide. ASAP7's tap cell is also the end cap of
every row segment, so these short rows are tapped at both ends and stay
usable.

Each strip has 10 x 164.16 = 1,642 um2 of rows. It holds 513 scan flops
(0.3645 um2) and 513 port buffers (``BUFx2``, 0.0729 um2), 224 um2 or 14%,
with one bit to a row beside its pin. The rest of the strip takes the hold
buffers of the input stage and the strip's clock buffers.

The channels carry the pins of the outer columns from M4 up to M6, with the
repeaters for the run across the next column, and are sized by that routing
at about 6 um each.

7.4 Tracks across the columns
-----------------------------

Macros obstruct M1 to M4, M5 and M7 run north to south, and M8 carries the
supply mesh, so M6 is the only layer that crosses a macro from west to east.
The kit's M6 pitch is 0.064 um. The via stacks of the grid take 16 of every
135 M6 tracks (11.9%, section 9.4). The 513 bits of the reference bus are
spread evenly over the edges and run straight across, so the bits that pass
over a column's macros are 513 times the height of the macros over the
span of the bus. The table was derived for the plan's outline, 138 um tall.
On the outline of run route 1 the bus spans 147.5 um, so fewer bits cross
each column than the table gives. The signals of the outer columns cross the inner ones and are
counted in full, with every signal pin of their macros: 520 for a 64x256,
137 for a 128x64, 78 for a 256x34 and 138 for a 256x64. The demand and
capacity of each column are given in the following table.

======  ======  ======  ==========  ========  =======  =====
Column  Macro   M6      Free of     Bus bits  Outer    Use
        height  tracks  the grid              signals
        (um)
======  ======  ======  ==========  ========  =======  =====
L3      105.6   1,650   1,454       393       0        27%
L2      105.6   1,650   1,454       393       293      47%
L1      115.2   1,800   1,587       428       586      64%
R1      115.2   1,800   1,587       428       826      79%
R2      105.6   1,650   1,454       393       413      55%
R3      105.6   1,650   1,454       393       0        27%
======  ======  ======  ==========  ========  =======  =====

R1 is the busiest column, because the above-row memories of R2 and R3 have
full 64-bit read and write ports. Signals that do not fit over the macros
cross in the gaps between them and in the rows above and below, where M4 is
free as well. Over the full height of R1, M6 has 1,901 free tracks and M4
adds 475 in the 22.8 um without macros, so the crossing takes 1,254 of 2,376
tracks (53%).

7.5 Pins
--------

The pins of each edge are given in the following table. Pins lie on M5 on
the north and south edges and on M4 on the west and east edges.

=======  ================================================  ====  ==================================
Edge     Ports, west to east or south to north             Pins  Placement
=======  ================================================  ====  ==================================
North    ``mv_``, ``pred_``, ``dreq_``                     398   over the spine, ``pred_`` in the
                                                                 middle
South    ``col_``, ``apb_``, ``pclk``, ``presetn``,        371   over the spine, ``clk`` at the
         ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,         middle
         ``scan_in``, ``scan_out``, ``dec_``
West     ``ref_in[0]`` to ``ref_in[512]``                  513   spread evenly over the height
East     ``ref_out[0]`` to ``ref_out[512]``                513   bit i at the height of
                                                                 ``ref_in[i]``
=======  ================================================  ====  ==================================

North and south pins are at least three M5 tracks (0.144 um) apart, and
they skip the M5 straps. The 398 north pins span 114.3 um and the 371 south
pins 106.6 um of the spine's 129.10 um. The reference bus follows the
neighbours' order, ascending from the south, one bit every 0.288 um from
y = 9.47 to 156.92 um. The supply pins are the M9 straps of section 9. The
position and order of every pin are given in the pin order document,
which ``scripts/pin_order.tcl`` generates from the routed database, and
the floorplan check holds each placed database to it.

7.6 Placement
-------------

The global placer pads every cell by one site on each side and aims at a
density of 0.56, just above the padded cells' share of the free rows
(51.6%). The cells therefore spread over the whole free core, between and
below the columns too, rather than packing the spine, where the router met
most of its violations in run route 2. The detailed placer takes no
padding, since it crashes in its group placement once a cell is padded.
Every constant load gets a tie cell of its own beside it after global
placement.

8. Clock tree
=============

The targets of the tree are given in the following table.

==================================================  =========================
Target                                              Value
==================================================  =========================
Skew over every flop and SRAM clock pin             at most 80 ps
Insertion delay at every sink                       at most 350 ps
Port registers, both reference stages included      within 45 ps (5% of the
                                                    period) of the mean
                                                    arrival
Clock slew at register clock pins, typical corner   at most 60 ps
==================================================  =========================

``clk`` enters at the middle of the south edge. The tree reaches 21,294
registers, the lockup latches of the scan chains and the 18 macro clock
pins. The Liberty views of the macros give no internal clock latency, so a
macro clock pin is a sink like a flop (estimate).

The tree has one leaf level, and every sink hangs exactly one cell below
it, as given in the following table.

=====================  =====================================================
Sinks                  Leaf cell
=====================  =====================================================
Gated registers        a copy of their clock gate, ``ICGx4_ASAP7_75t_SL``,
                       driving at most 16 registers within 20 um in x plus y
Ungated registers and  a ``BUFx4_ASAP7_75t_SL`` leaf buffer at the centre of
lockup latches         a cluster of the same size, inside the strip's fence
                       for the edge strips
Macro clock pins       one ``BUFx4_ASAP7_75t_SL`` each, just outside the halo
                       in front of the pin
``pclk`` registers     the tree builder's ``pclk`` tree, behind a chain of
                       ``BUFx2_ASAP7_75t_SL`` stages at the ``pclk`` pin
=====================  =====================================================

The RTL has 70 clock gates, and some of them gate over a thousand
registers. A gate built as it stands becomes a leaf sink with a subtree of
its own below it, and the builder pads every other branch to match. That
tree reached 335 to 469 ps at the slow corner on the placed design
(``runs/clock_1.rst``). Each gate is therefore split into copies, and a
group is split again while its registers spread more than 20 um, because a
copy that reached across the die gave clock slews of up to 211 ps at the
slow corner in run route 2.

The ungated registers get leaf buffers of their own for the same reason.
With registers and gates on one net, the builder treats the gates as macro
sinks, builds the registers a separate tree on a net of its own and pads
that tree with delay buffers to the depth of the gate tree. In release 1.1
these two stages (``delaybuf_0_`` and ``clkbuf_regs_0_``) put about 52 ps
ahead of every ungated register. With the leaf buffers the ``clk`` net
carries only leaf cells, and the builder makes one tree over all of them.

The builder clusters the 2,844 leaf cells of ``clk`` (2,430 gate copies and
414 leaf buffers) in groups of at most ten within 60 um, which gives 285
cluster buffers, and joins these by an H-tree of five levels
below a ``BUFx16f_ASAP7_75t_SL`` root. A register therefore sits eight
cells below the ``clk`` pin: the root, five H-tree levels, the cluster
buffer and its leaf cell. That holds for 19,541 of the 21,294 registers in
release 1.2; the registers of the six branches that are fed again (below)
sit five to seven cells below it, since their feed buffer hangs on a
higher level. Each stage costs 25 to 35 ps at the slow corner,
so the depth sets the register mean of about 310 ps. The builder's own
clustering by load gave 952 clusters and nine cells, with a mean 23 ps
later, and clusters of 16 within 80 um gave seven cells but a wider spread
of the wire to the cluster buffers (``runs/clock_3.rst``).

The builder balances the H-tree by wire, not by the delay of the uneven
clusters below it, and leaves some branches late. After the tree is built,
a branch whose registers all arrive after the register mean, and on
average at least 20 ps after it, is fed again from an earlier buffer of
the tree. The search runs from the root down, so that a whole late branch
moves as one and no tap lies below another. The macro buffers are fed the
same way, aimed 20 ps before the register mean, since a macro's write pins
need about 50 ps of hold at every corner (section 10.3). Each tap hangs on
its driver through a ``BUFx8_ASAP7_75t_SL`` feed buffer placed at the
driver, so that the driver sees one input pin and not the tap's wire. The
driver is chosen by its arrival, the feed's delay, the wire to the tap and
the delay from the tap to its sinks. Five passes measure these with
placement parasitics and correct the next choice, and each tap keeps the
driver that measured nearest its aim. A macro still more than 10 ps
before its aim gets ``BUFx2`` delay stages ahead of its buffer.

Placement parasitics do not predict the routed arrivals well enough for
the 80 ps window. On the routed database of run route 12 the macros sat
26 to 68 ps before the register mean, against 8 to 28.5 ps at the clock
stage, and the three macros with the longest feed wires (85 to 111 um)
moved most. The ECO stage therefore measures every sink on extracted
parasitics and slows the tree cells above the early ones by flavour swaps,
which keep the routing (section 12).

In ``shift`` both clocks come from the tester in phase. The ``pclk`` tree
alone reaches its registers about 90 ps after the pin, 200 ps before
``clk``, so every path between the domains in ``shift`` failed hold by up
to 173 ps at the slow corner (run route 2). The chain puts the ``pclk``
registers at the ``clk`` register mean. In ``func`` the clocks are
asynchronous and the chain only moves the APB port budgets, which count
from the ``pclk`` mean arrival.

After the tree, the scan chains are reordered so that the flops of one
leaf follow each other, since a link inside a leaf sees no skew.

Clock wires use M5 to M7, and the root nets take the non-default rule of
double spacing. The tree buffers are ``BUFx4``, ``BUFx8`` and ``BUFx12`` in
SLVT. The farthest sinks, at the north corners of the strips, lie about
170 + 165 = 335 um from the root.

9. Power grid and IR drop
=========================

9.1 Grid
--------

The layers of the grid are listed below. VDD and VSS straps alternate at half
the pitch.

======  ==========  ==========  ==========  ==============================================
Layer   Direction   Width (um)  Pitch of a  Use
                                net (um)
======  ==========  ==========  ==========  ==============================================
M1, M2  horizontal  0.018       0.54        rails on every cell row
M5      vertical    0.216       5.40        straps over cells and macros, which reach the
                                            macros' M4 pins
M6, M7                                      via stacks between M5 and M8 only, seven
                                            cut rows each
M8      horizontal  1.60        8.10        mesh
M9      vertical    1.60        10.80       mesh, and the block's supply pins over their
                                            full length
======  ==========  ==========  ==========  ==============================================

The stack from M5 to M8 takes its M6 and M7 pads from its cut array. A full
array under the 1.6 um M8 strap made M6 pads 1.5 um tall, against the
rule's maximum of 0.64 um (M6.W.2, 582 markers in run route 2). Seven rows
at the 0.078 um cut pitch give pads of 0.52 um.

9.2 Load
--------

Sign-off loads each macro with its own Liberty power plus the requirements'
figure. The Liberty clock pin takes 1.345 pJ on each edge, which is
2 x 1.345 pJ x 1.1 GHz = 2.96 mW, and the leakage adds 0.13 mW, so a macro
draws 3.09 mW (estimate) before the figure is added. The figures are 2.0 mW
for each 64x256 or 256x64 macro and 1.2 mW for each smaller one,
8 x 2.0 + 10 x 1.2 = 28 mW. The macros then take 18 x 3.09 + 28 = 83.6 mW.
A 64x256 or 256x64 macro draws 5.09 mW (7.27 mA at 0.7 V), and a 128x64 or
256x34 macro 4.29 mW (6.13 mA). The logic is taken as 30 mW until the
workload run measures it (estimate). The grid is sized for about 114 mW,
162 mA on each rail.

9.3 Drop budget
---------------

The limit is a static drop of 2% on each rail, 14 mV at 0.7 V, from the
block's M9 pins down. The technology LEF gives no sheet resistance, so the
kit's resistance per micron of a minimum-width wire is used, as sign-off
does. Per square it is 1.268 ohm on M1, 0.832 on M2, 0.463 on M5 and 0.401
on M7. The kit gives no figure for M8 and M9, which are taken as M7. A via cut is 17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, and 6.3 on V8.

The M5 pitch of 5.40 um (20 rows) puts at least one strap of each net over
the narrowest macro, a 256x34 of 8.93 um, at any offset, and two over most
of them. A single strap then carries the macro's 6.13 mA over its 42 um,
146 uA/um. Fed from M8 every 8.10 um, a strap of 0.216 um (2.14 ohm/um)
drops 146 uA/um x 2.14 ohm/um x 8.10^2 / 8 = 2.6 mV. The wide M8 and M9
straps keep the mesh's own share small.

Sign-off measured the drop on the routed database of run route 2, at 126 mW
with the workload's activity and the macros' power as estimates. The
results are given in the following table.

=======  ==================  ==================
Net      Worst drop (mV)     Share of 0.7 V
=======  ==================  ==================
VDD      3.94                0.56%
VSS      11.2                1.60%
=======  ==================  ==================

Both rails are within the 2% limit. The margin on VSS is 2.8 mV, and it
covers the macro power only as far as the typical-only views are right.

9.4 Cost in tracks
------------------

The track costs below were derived for the plan's pitches of 4.32 um on M5
and 8.64 um on M8 and M9. The built pitches are wider, so the costs are
lower. Where the via stacks land, the grid takes 16 of every 135 M6 tracks (11.9%)
under the M8 straps and 10 of every 67.5 M7 tracks (15%) along the M5
straps. The M5 straps themselves take 12 of every 90 M5 tracks (13%).

10. Timing budget
=================

10.1 Ports
----------

Port budgets count from the mean clock arrival at the registers. At the slow
corner (SS, 0.63 V, 100 C), with a 5% derate on cells and nets, the part of
the period that is left inside the block after the external delay and the
27 ps of setup uncertainty is given in the following table.

===================================  ========  ===============  ==============
Interface                            Clock     External delay   Budget inside
                                               (ps)             (ps)
===================================  ========  ===============  ==============
``pred_``, ``mv_``, ``dreq_``        ``clk``   364              518
``dec_``                             ``clk``   410              472
``col_``                             ``clk``   455              427
``ref_in``, ``ref_out``              ``clk``   500              382
``apb_``                             ``pclk``  4,000            5,973
===================================  ========  ===============  ==============

A port register may lie 45 ps from the mean arrival (section 8), and the
early derate of its clock costs at most 18 ps of a 350 ps latency. For the
tightest interface, ``ref_``, this leaves 382 - 45 - 18 = 319 ps for the
input buffer, the wire and the setup of the strip flop (about 35 ps), or for
its clock to output (about 100 ps) and the output buffer. ``dreq_ready`` and
``dec_ready`` drive the load enables of 65 and 129 output flops directly. A
buffer tree of three levels at about 50 ps and the enable multiplexer fit in
472 - 63 = 409 ps with more than 150 ps to spare.

10.2 Reference bus
------------------

The middle stage of the reference bus runs from ``u_ref_west`` to
``u_ref_east``, about 276 - 2 x 10 = 256 um, and has 909 - 27 = 882 ps.
Clock to output takes about 100 ps, three ``BUFx12f`` repeaters on M6 about
45 ps each and setup about 35 ps, 270 ps in all or 285 ps with the derate
(estimate). The stage has about 600 ps of slack, and its flops are there for
the fixed latency of two cycles. The outer stages are where hold matters,
because ``ref_in`` and ``ref_out`` have a minimum external delay of 0. The
input stage needs about 40 ps of hold buffers on every bit when its flops
are clocked later than the mean.

10.3 Memory paths
-----------------

The figures of this section are estimates, because the macros' timing is
typical only. Their delays take a 10% derate. A read has
882 - 1.10 x 218 - 35 = 607 ps from the macro to the next flop. A write,
address or enable has 882 - 50 - 1.05 x 100 = 727 ps from its flop. At the
fast corner the macro's 50 ps hold and the 10 ps of hold uncertainty exceed
a flop's clock to output (about 41 ps with the early derate), so each of the
1,966 macro input pins needs about 20 ps of hold buffering, plus any skew
against the macro clock pin. Three ``HB1xp67`` (0.058 um2) a pin would take
about 350 um2, 5% of the cell area.

10.4 Long paths
---------------

The long paths are listed below. Each is broken by registers in the RTL
until every path has 45 ps (5% of the period) of slack after placement at
the slow corner, with scan flops, clock gates, derate and uncertainty, so
that routing does not take the design below zero.

==================================================  ====================
Path                                                Unit
==================================================  ====================
Hadamard butterflies and the absolute sum of 16     ``bbmd_satd_lane``
coefficients
One step of the quadrant chain (section 2.3)        ``bbmd_decision``
Temporal scaling, an 11-bit DistScaleFactor times   ``bbmd_direct``
a 14-bit mvCol, Booth terms in carry-save form
Memory read data into the partition sums            ``bbmd_stage_load``
==================================================  ====================

Hold is repaired at the fast corner, with hold buffers under 10% of the cell
area, and SLVT cells stay at most 25% of the cells.

11. Size
========

``LANES`` sets the size of the engine. The planned value is 2, the
requirements accept 2 or 3, and only 2 is built (section 2.2). The plan's estimate was 44,500 cells at two lanes, and 48,000
with the buffers that placement adds, with a lane of about 7,500 cells.
Synthesis counts the cells at its first run, and ``LANES`` is then set to the
value whose placed count comes nearest 48,000.

The first synthesis of the complete RTL at two lanes gave 76,313 cells, of
which 19,384 were flops, and its first placement 92,713 cells. Two lanes are
therefore the value nearest the plan, and ``LANES`` stays at 2.

The counts are given in the following table. The placed count of run place
5 includes scan flops, port buffers and timing repair, and no clock tree.

===============================  =================  ===================
Count                            Plan, LANES = 2    Built, LANES = 2
===============================  =================  ===================
Cells before placement           44,500             76,313
Flops                            about 10,000       19,384
Cells placed                     48,000             90,701 (place 5)
===============================  =================  ===================

The excess over the plan is mostly registers. The decision keeps its own
copy of the staged macroblock (about 3,300 flops) so that stage load can read
macroblock n+1 while n is decided, the direct unit and the neighbour unit
keep the decision context and the write-back motion, the prediction input
queues shape beats, and each timing round added pipeline registers. The
count stays within the specification's ceiling of 96,000 cells.

12. ECO stage
=============

The ECO stage repairs the routed database on parasitics extracted with the
kit's rules, before fill. The detailed router takes up every regular wire
that it meets in each pass, so on the routed database its memory grows as
in a first route (38 GB a fifth of the way through its first pass on 6
threads on run route 2's database, 19.5 GB a tenth of the way through a
pass with five nets to route on run route 6's). Timing repair therefore
changes only the threshold flavour of cells, which keeps every cell's
place, pins and wires, and only the last step adds cells, whose few nets
it routes in a scratch copy of the design. Its steps are given in the
following table.

=====  ============================================================================
Step   Change
=====  ============================================================================
1      Clock: the tree cells above each sink that arrives more than 72 ps before
       the latest register or 40 ps before the register mean at SS take the next
       slower flavour, where every sink below the cell is that early
2      Setup: ``repair_timing`` with the flavour swap alone, to a margin of 10 ps
3      Hold: the cells of each path under 3 ps, from the endpoint back to the
       launching register, take the next slower flavour one at a time while the
       cell's own setup slack stays at 5 ps or more
4      Hold: where no path cell can slow further, the endpoint register takes the
       flavour with the best hold slack that keeps its setup margin
5      Slew: the driver of each net over the limit takes the next faster flavour
       while hold through it stays at 3 ps or more
6      A cell that step 2 sized to another footprint goes back to its footprint,
       in its new flavour
7      Slew on routed wires: each pin still over the limit on the extracted
       parasitics of the swapped database, fed by a buffer, gets repeaters of
       the driver's size in the regular flavour, spaced evenly between driver
       and pin at most 120 um apart, and so does the one load of a
       buffer's net over 304 ps. Where several loads of one net are over
       the limit, the driver takes the smallest larger buffer of its flavour
       that brings every load of its input and output nets under 304 ps on
       the present wire. Where the larger cell, moved by up to four sites
       along its row, covers every point at which the routed wire meets the
       old output pin, the output wire stays and only the input net is
       routed again. Where the input net cannot be routed so, or no such
       place exists, a larger cell whose input pin covers the routed input
       wire keeps that wire, and only the output net is routed again.
       Where no size brings the loads under 304 ps, they share
       one repeater of the driver's size halfway between the driver and
       their centre. A net whose loads the scratch route cannot reach stays
       on its wire, and sign-off lists it
8      Hold: each endpoint still under 3 ps gets a delay cell (``HB1xp67`` to
       ``HB4xp67``) just ahead of its pin, the smallest that brings hold to
       5 ps while setup keeps its margin
=====  ============================================================================

Steps 1 to 6 run once in each of three passes, and each pass reads the
extracted parasitics and the swaps of the pass before afresh. The timer
reads a swapped cell's nets without their extracted parasitics for the
rest of a session, so step 1 takes one flavour step a pass and measures
again in the next. A step slows a clock buffer by 11 to 30 ps at SS and
an ``ICGx4`` by 6 to 15 ps, so a sink that is 72 ps early cannot pass the
latest register in one step, and a chain of cells is cut short where its
steps together could. The limits of 72 and 40 ps leave 8 ps and 5.5 ps of
the specification's 80 ps skew and 5% port-register window. The hold
steps time the scan inputs too, with the scan enable's case analysis
lifted, because a later capture clock costs hold on the chain links into
its registers. Every session reads the constraints after the extracted
parasitics, because the port budgets count from the register whose clock
arrival is nearest the mean when the constraints are read. Read before
the parasitics, they timed ``pred_valid`` in run route 15 from a register
15.9 ps later than sign-off's at FF, so the passes met hold there by
14.6 ps where sign-off missed it by 1.7 ps.

The session needs an incremental global route so that a swap does not
crash, and that route drops the detailed wires of every net that a swap
touches (865 nets in run route 4). The session therefore only writes its
swaps to a file, and a second session without the router applies them to
the routed database and checks that every routed net keeps its wires. The
stage stops with an error if any cell was added or moved, or would change
its footprint. The floorplan check holds the SLVT share to 25%.

Steps 7 and 8 take the pins that the last pass of steps 1 to 6 finds over
the limit, and the single loads over 304 ps and hold endpoints under 3 ps
that its extracted parasitics and swaps give, and run in three sessions of
``flow/lib/eco_route.tcl``. In run route 10 the repeaters of four bus nets
pushed a fifth from under the limit to 325 ps, hence the lower threshold,
and seven scan inputs inside the SATD lanes, the column FIFO and the
prediction input kept up to 10.1 ps of hold miss at FF with no cell left to
swap. The first session inserts the repeaters and delay cells, legalizes
them with every other cell locked, plans the changed nets by incremental
global route, which drops the wires of those nets only, and writes the
database and its DEF. It extracts nothing: extraction orders the wires of
the database it runs on, which drops the router's patch rectangles and
joins short segments, and in run route 7 the saved database so lost
187,060 patches and sign-off's LVS found 28 of its shapes missing from the
GDS. The second reads
the DEF into a scratch session, keeps only the shapes of other nets that
lie within 10 um of the changed nets' guides, as special wires that the
router leaves in place, routes the changed nets and writes their wires to
a text file. A block read from DEF carries no routing layers, so the
scratch session sets M2 to M7 before it routes. Without them the router
drew 4 um of a repeater net on M8 in the first release 1.3 record run. A patch rectangle of a held net stands as a box of 1.5
track pitches around its point, since Tcl cannot read the decoder's
rectangle, and the changed nets' own patches are read from the scratch
copy's DEF. A scratch session read from the database rather than the DEF
crashed while the router wrote its pin access points back. The third
writes the wires into the database, checks that every signal net has
wires and that the DEF of each changed net reads back equal to the
scratch copy's, and reports slew on extracted parasitics again. On run
route 6's database the step added three repeaters on two nets of the
reference bus, routed five nets to zero violations in 5.4 minutes at a
peak of 10.2 GB, and left no pin over the slew limit. The obstacles carry
the default spacing only, so a new wire may pass a clock wire closer than
the tree's non-default rule asks.

The router in the scratch copy does not apply corner spacing against
special wires. Sign-off of release 1.0 found two corner-spacing markers on
M3, each between a patch of one new net and the end of a neighbouring
net's wire, 18 nm across and 3 nm up, against 20 nm. The router's rule
check in the scratch copy finds neither, and on the spliced database it
finds both. The third session therefore runs the router's rule check
(``drt::check_drc``) over each changed net's guides and 2 um around them,
on the spliced database, where the neighbours are regular wires again. A
marker that touches a changed net becomes an obstruction in the next
scratch copy, widened by half the layer's width, and the session exits
with status 3 without saving the stage's database. Markers in the checked
boxes that touch no changed net come from shapes that a box cuts, and are
left to sign-off's check of the whole die.

A violation that the router itself leaves within 1 um of a new cell's pin
means that the pin has no clean access where the cell was legalized. With
the repeaters of two more bus nets and a new repeater in the middle of the
die, the first route after run route 10 left three spacing violations on
M2 between two repeater pins and held wires of other nets. Keep-outs there
only moved the fault to the next held wire, and routing again every net
with an M1 or M2 shape within 0.1 um of a new pin (111 nets) still left 68
violations on M2 after 20 passes. Such a cell is therefore aimed four rows above its first
location, then four below, eight above and eight below, one step an
attempt, and a violation farther from any new pin becomes a keep-out. The
route session then exits with status 3, and the stage places the new cells
again from the swapped database, routes and splices them, six times at
most. A violation within 1 um of an old cell's pin on a changed net means
that the new wire cannot reach that pin among the held wires, and a
keep-out there made the next attempt worse in run route 13. The next
attempt therefore takes the wires of the held nets of that violation too
and routes them with the changed nets, where each is a signal net of at
most eight cell pins, with no port, clock pin or non-default rule, that
no earlier attempt routed again. Otherwise it leaves that load, or the
net of that resized driver, on its own wire. On run route 10's database the second attempt placed the two
repeaters five and six rows up and routed the 35 changed nets to zero
violations. The scratch route stops after 16 passes, since the count
settled within six in every earlier route.
