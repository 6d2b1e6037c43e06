.. ===========================================================================
.. interface.rst
.. Ports, registers and port rules of Blackbuck-MD
.. ===========================================================================

=====================================
Blackbuck-MD interface specification
=====================================

1. Overview
===========

Blackbuck-MD receives, for every macroblock, the original luma and the
prediction of every partition shape in each list on its north prediction
port, and the motion vectors of those shapes on its north vector port. It
sends one direct-mode request per macroblock to motion compensation, receives
the direct prediction on the prediction port, and sends the decision to
reconstruction on its south port. Colocated motion arrives on the south
colocated port. Slice parameters are written over APB. A 513-bit reference
bus passes from west to east through two register stages.

This document gives everything that is seen at the ports and registers. The
function that computes the decision is given in section 4 of the
Blackbuck-MD specification, which the reference model implements.

2. Ports
========

All ports except ``apb_*`` and ``pclk`` belong to the ``clk`` domain. Every
handshake is valid/ready, and a transfer takes place on a rising ``clk`` edge
at which both are high. A source may withdraw or change a beat that has not
been transferred. Bit 0 is the least significant bit of every field.

The ports are listed in the following table.

=================  ====  =====  ======  ==================================================
Port               Dir   Width  Edge    Function
=================  ====  =====  ======  ==================================================
``clk``            in    1      south   Core clock, 909 ps
``rst_n``          in    1      south   Core reset, asynchronous, active low
``pclk``           in    1      south   APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in    1      south   APB reset, asynchronous, active low
``pred_data``      in    256    north   Prediction or original beat, 32 pixels
``pred_tag``       in    8      north   Pass and beat index of ``pred_data``
``pred_valid``     in    1      north   Beat valid
``pred_ready``     out   1      north   Engine accepts a beat
``mv_data``        in    64     north   One motion vector
``mv_valid``       in    1      north   Vector valid
``mv_ready``       out   1      north   Engine accepts a vector
``dreq_data``      out   64     north   Direct request beat, one 8x8 quadrant
``dreq_valid``     out   1      north   Request beat valid
``dreq_ready``     in    1      north   Motion compensation accepts the beat
``dec_data``       out   128    south   Decision beat
``dec_valid``      out   1      south   Decision beat valid
``dec_ready``      in    1      south   Reconstruction accepts the beat
``col_data``       in    136    south   Colocated motion of one macroblock
``col_valid``      in    1      south   Colocated record valid
``col_ready``      out   1      south   Engine accepts the record
``apb_psel``       in    1      south   APB select
``apb_penable``    in    1      south   APB enable
``apb_pwrite``     in    1      south   APB write
``apb_paddr``      in    12     south   APB byte address
``apb_pwdata``     in    32     south   APB write data
``apb_prdata``     out   32     south   APB read data
``apb_pready``     out   1      south   APB ready
``apb_pslverr``    out   1      south   APB error
``ref_in``         in    513    west    Reference-pixel bus from the integer search
``ref_out``        out   513    east    The same bus, two ``clk`` cycles later
``scan_en``        in    1      south   Scan shift enable
``test_mode``      in    1      south   Test mode, clock gates open
``scan_in``        in    8      south   Scan chain inputs
``scan_out``       out   8      south   Scan chain outputs
=================  ====  =====  ======  ==================================================

Every data and valid input is captured in a register at the port with no
logic in front of it, and every output comes from a register. The two ready
inputs ``dreq_ready`` and ``dec_ready`` are the exception. They control the
load enables of their output registers directly, because a registered ready
cannot tell the output stage in time whether the beat in flight was taken.
No output depends combinationally on an input.

3. Prediction port (``pred_``)
==============================

3.1 Beat format
---------------

A beat carries two 4x4 luma blocks. Beat ``k`` (0 to 7) of a pass carries the
blocks with ``luma4x4BlkIdx`` 2k and 2k+1 (H.264, section 6.4.3), so beats
2q and 2q+1 carry 8x8 quadrant q. Pixels are unsigned 8-bit.

=======================================  =========================================
Bits of ``pred_data``                    Content
=======================================  =========================================
``[8*(4*y+x)+7 : 8*(4*y+x)]``            block 2k, pixel at column x, row y
``[128+8*(4*y+x)+7 : 128+8*(4*y+x)]``    block 2k+1, pixel at column x, row y
=======================================  =========================================

The tag is split as follows.

======================  ==========================================
Bits of ``pred_tag``    Content
======================  ==========================================
``[2:0]``               beat index k within the pass
``[7:3]``               pass code
======================  ==========================================

The pass codes are given in the following table. Shape codes are used in
every field that names a shape.

=========  ====================================  ==========  =============
Pass code  Pass                                  Shape code  Shape
=========  ====================================  ==========  =============
0          original luma                         0           16x16
1 to 7     list 0 of shape 0 to 6                1           16x8
8 to 14    list 1 of shape 0 to 6                2           8x16
15         direct, list 0                        3           8x8
16         direct, list 1                        4           8x4
17 to 31   reserved                              5           4x8
\                                                6           4x4
=========  ====================================  ==========  =============

For a shape pass, each block holds the prediction of that block by the vector
of the partition that covers it, in the pass's list.

3.2 Order of beats
------------------

The beats of one macroblock form two streams on the same port.

* The shape stream S(n) of macroblock n is the original, then the list-0
  passes of shapes 0 to 6, then, in a B slice, the list-1 passes of shapes
  0 to 6. Each pass is sent as beats 0 to 7 in order. S(n) has 120 beats in a
  B slice and 64 in a P slice.
* The direct stream D(n) is pass 15, beats 0 to 7, then, in a B slice,
  pass 16, beats 0 to 7. D(n) is sent after the engine has sent the direct
  request of macroblock n (section 5). D(n) has 16 beats in a B slice and 8
  in a P slice. All 16 beats are sent in a B slice even when the request
  uses one list only. The engine then ignores the data of the unused list.
  When the request uses list 0 alone, the decision of n may leave after the
  8 list-0 beats, before the list-1 beats that it ignores. The direct stream
  of n+1 still opens only after the last beat of D(n).

Beats of D(n) may be interleaved with beats of S(n+1) in any way. The first
beat of S(n+1) must follow the last beat of S(n), and the first beat of
S(n+2) must follow the last beat of D(n). The first beat of D(n) must follow
the last original beat of n, because direct costs are taken against the
stored original. A direct beat that comes earlier is costed against the
original words present at the time, and nothing hangs.

The engine keeps the position that it expects next in each stream. A beat
that breaks one of the rules below is accepted, dropped, and sets
``STATUS.ORDER``. The expected position does not move, so the port never
hangs.

* A shape-class beat (pass 0 to 14) whose pass and beat index are not the next
  position of the shape stream, including a list-1 pass in a P slice.
* The first beat of S(n+2) while D(n) is incomplete.
* A direct-class beat (pass 15 or 16) whose pass and beat index are not the
  next position of the direct stream, or that arrives with no direct request
  outstanding.
* A beat with a reserved pass code.

``pred_ready`` may be low for any number of cycles. It is low while the
engine's input buffer is nearly full, while the banks of macroblock n are
still being read when S(n+2) is due, and during reset (section 9).

4. Vector port (``mv_``)
========================

Each beat carries one motion vector of one partition of one shape and list.

===================  ==========================================================
Bits of ``mv_data``  Content
===================  ==========================================================
``[13:0]``           horizontal component, quarter samples, two's complement
``[25:14]``          vertical component, quarter samples, two's complement
``[29:26]``          reference index, 0 to 15
``[30]``             list, 0 or 1
``[33:31]``          shape code
``[37:34]``          partition index within the shape (below)
``[38]``             macroblock parity, bit 0 of the macroblock's sequence number
``[39]``             last, set on the final vector of the macroblock
``[63:40]``          reserved, must be 0
===================  ==========================================================

The partition index of shape 0 is 0, of shapes 1 and 2 is 0 or 1 (top then
bottom, left then right), of shape 3 is the quadrant, of shapes 4 and 5 is
2q+i (quadrant q, sub-partition i, upper or left first), and of shape 6 is
the ``luma4x4BlkIdx``. A macroblock has 41 vectors per list, 82 in a B slice
and 41 in a P slice. The vectors of one macroblock may arrive in any order,
and a repeated vector replaces the earlier one. The beat with ``last`` set
must be the final one of the macroblock. The vector set is then complete.
Shape code 7, a partition index beyond its shape and a list-1 vector in a P
slice are forbidden.

The sub-partitions of one shape in one quadrant and list must carry one
reference index, because H.264 codes one reference index for each 8x8
(section 7.3.5.2). Where they differ, that shape and list are removed from
the quadrant's candidates and ``STATUS.REF_MISMATCH`` is set.

Macroblocks arrive in sequence, and the parity of each beat must equal the
parity of the macroblock that the port expects. A beat with the wrong parity,
or with a reserved field that is not zero, is accepted and dropped and sets
``STATUS.MV_ORDER``. ``mv_ready`` is held low while the vector bank of the
expected macroblock is still held by macroblock n-2.

5. Direct request port (``dreq_``)
==================================

For each macroblock the engine sends four beats, quadrants 0 to 3 in order.
In a P slice the four beats carry the P_Skip vector.

=====================  ======================================================
Bits of ``dreq_data``  Content
=====================  ======================================================
``[13:0]``             list-0 horizontal component
``[25:14]``            list-0 vertical component
``[29:26]``            list-0 reference index
``[43:30]``            list-1 horizontal component
``[55:44]``            list-1 vertical component
``[59:56]``            list-1 reference index
``[60]``               list 0 used (predFlagL0)
``[61]``               list 1 used (predFlagL1)
``[63:62]``            quadrant
=====================  ======================================================

The fields of a list that is not used are 0. A temporal direct vector that
does not fit its field is sent clamped to the field's range (section 4.8 of
the specification).

The request of macroblock n+1 is derived after the decision of macroblock n.
With ``dreq_ready`` high, the first request beat of macroblock n+1 is valid
at most 43 ``clk`` cycles after the edge that transfers the last direct beat
of macroblock n. Of these, at most 7 take the beat from the port through the
lanes to its cost, and at most 36 take the last cost through the decision and
the derivation to the registered request. The bound holds when the last shape beat and the last vector
of macroblock n, the first original beat of macroblock n+1 and, in a B slice,
its colocated record were transferred at least 120 cycles before that edge.
It also needs every decision beat of macroblock n-1 but its last to have
been transferred by that edge, because the quadrant chain of n starts only
after ``bbmd_dec_out`` has taken the result of n-1. Decision beats held
back by ``dec_ready`` lengthen the loop by that delay.

Motion compensation must return D(n) within 196 cycles of the first request
beat for the engine to reach 256 cycles per macroblock. With the direct beats
offered back to back, D(n) takes the cycles of the following table, counted
from the edge that transfers its first beat to the edge that transfers its
last, both included. S(n) has ended when its last beat was transferred before
the first direct beat of n. The last shape beat is the latest beat of S(n) or
S(n+1) transferred before that direct beat. The request of a B macroblock
uses two lists when its first beat sets both ``dreq_data[60]`` and
``dreq_data[61]``.

=========  ========================  ==========  ==========  =======
S(n)       Last shape beat           B, 2 lists  B, 1 list   P
=========  ========================  ==========  ==========  =======
ended      8 or more cycles earlier  18          17          9
ended      1 to 7 cycles earlier     18 or 19    17 to 19    9 to 11
not ended  any                       18 to 27    17 to 24    9 to 11
=========  ========================  ==========  ==========  =======

A stream of more than 19 cycles therefore needs shape beats of n after the
first direct beat, and the decision of n then waits for their costs rather
than for D(n) (section 2.4 of the specification). A beat of D(n-1) 1 or 2
cycles before the first direct beat of n, which needs the request of n to
leave during D(n-1) (section 3.2), moves a stream of the first row into the
second. The macroblock period is at most 256 cycles for every round trip R
(from the first request beat to the first direct beat) up to 196 cycles, and
at most R + 60 cycles above that. The round-trip check measures 251 cycles
in B slices with spatial direct, 252 with temporal direct and 243 in P
slices at R = 196.

6. Decision port (``dec_``)
===========================

Each decided macroblock gives one header beat, followed by its vectors, four
to a beat. A macroblock has at most 15 vectors (section 4.7 of the
specification), so it gives two to five beats.

===================  ==========================================================
Header bits          Content
===================  ==========================================================
``[3:0]``            macroblock type (below)
``[7:4]``            reserved, 0
``[15:8]``           quadrant 0: ``[2:0]`` sub-type, ``[4:3]`` prediction, ``[7:5]`` 0
``[23:16]``          quadrant 1, as quadrant 0
``[31:24]``          quadrant 2, as quadrant 0
``[39:32]``          quadrant 3, as quadrant 0
``[47:40]``          vector count of the macroblock
``[71:48]``          cost of the chosen candidate
``[87:72]``          macroblock index within the picture
``[88]``             slice type, 1 for B
``[89]``             set index of the slice parameters
``[127:90]``         reserved, 0
===================  ==========================================================

Macroblock types: 0 direct 16x16 (B_Skip or B_Direct_16x16 in a B slice,
P_Skip in a P slice), 1 16x16, 2 16x8, 3 8x16, 4 8x8. Sub-types: 0 direct
8x8, 1 8x8, 2 8x4, 3 4x8, 4 4x4. Prediction: 1 list 0, 2 list 1, 3
bi-predictive. For types 1 to 3 each quadrant carries sub-type 1 and the
prediction of the partition that covers it. For type 0 each quadrant carries
sub-type 0 and its direct prediction flags.

Each vector entry is 32 bits, the first entry of a beat at bits ``[31:0]``.
Unused entries of the last beat are 0.

================  ===================================
Entry bits        Content
================  ===================================
``[13:0]``        horizontal component
``[25:14]``       vertical component
``[29:26]``       reference index
``[30]``          list
``[31]``          0
================  ===================================

Vectors are listed in the order of the bitstream's partitions. For types 1 to
3, partition by partition, list 0 before list 1 within a partition. For type
4, quadrant by quadrant, and within a quadrant the list-0 vectors of its
sub-partitions in order, then the list-1 vectors. Direct quadrants and type 0
list their derived vectors, list 0 then list 1 for each quadrant, because
reconstruction needs them. P_Skip lists its vector once.

7. Colocated port (``col_``)
============================

One beat carries the colocated motion of one macroblock of the current picture,
in macroblock order. Record q, at ``col_data[34*q+33 : 34*q]``, describes the
corner 4x4 block of quadrant q in the colocated picture (H.264, section
8.4.1.2.1 with direct_8x8_inference_flag equal to 1).

==============  ==========================================================
Record bits     Content
==============  ==========================================================
``[13:0]``      mvCol horizontal component
``[25:14]``     mvCol vertical component
``[29:26]``     refIdxCol
``[30]``        colocated block is intra (mvCol and refIdxCol are then unused)
``[33:31]``     reserved, 0
==============  ==========================================================

The engine holds up to 256 records, one macroblock row of a 3840-wide
picture plus 16. Records are taken only in B slices, one for each
macroblock, when its direct request is derived. ``col_ready`` is low while the
buffer is full. A direct request that needs a record waits for it.

8. Reference bus (``ref_``)
===========================

``ref_out[i]`` equals ``ref_in[i]`` of exactly two ``clk`` cycles earlier,
on every cycle, for every i. The two stages have no reset and keep passing
during a core reset, because the bus belongs to the neighbouring blocks.
Pins are spread over the west and east edges with bit i at the same height on
both, ascending from the south.

9. Resets
=========

9.1 Core reset (``rst_n``)
--------------------------

``rst_n`` is asserted asynchronously and is passed through a reset
synchronizer of two flops (asynchronous assertion, synchronous release) and
then three plain flops of ``clk`` (``rst_n_stage``, ``hold0`` and ``hold1``). Counting ``clk``
edges from the first edge at which ``rst_n`` is low:

================================  =======================================
Edge                              Effect
================================  =======================================
before 1                          synchronizer output falls, at once
1                                 ``rst_n_stage`` falls
2                                 ``hold0`` falls, ``hs_reset`` is set at 3
3                                 ``hs_reset`` is high; handshake outputs
                                  (``pred_ready``, ``mv_ready``,
                                  ``col_ready``, ``dreq_valid``,
                                  ``dec_valid``) are cleared at edge 4
4                                 ``core_reset`` is high; all other logic
                                  is cleared at edge 5
================================  =======================================

A transfer on the edges before a handshake output is cleared completes into
logic that is not yet in reset, and is then lost with the rest of the state.
On release the order is reversed. The logic leaves reset one edge before the
handshake outputs may rise again, so every handshake output is low from the
edge that clears it until one edge after the logic has left reset. The
reference bus is not affected.

The release, counted in ``clk`` edges from the first edge at which ``rst_n``
is high, is given in the following table.

================================  =======================================
Edge                              Effect
================================  =======================================
2                                 synchronizer output is high
3                                 ``rst_n_stage`` is high
4                                 ``hold0`` is high
5                                 ``core_reset`` is low; all other logic
                                  runs from this edge
6                                 ``hs_reset`` is low
7                                 handshake outputs may rise
================================  =======================================

A core reset clears every register and status bit, both parameter sets (their
reset values are in section 10), the colocated buffer and the stream
positions. The next beat expected on ``pred_`` is the original of a new
macroblock, whose sequence number is 0.

During a core reset an APB access completes with ``apb_pslverr`` high and
``apb_prdata`` 0, and has no effect. The same holds for an access whose
request was on its way to the core when the core reset came. The core
ignores an APB request that is already pending when it leaves reset.

9.2 APB reset (``presetn``)
---------------------------

``presetn`` resets only the APB bridge, through its own synchronizer in
``pclk`` and one plain ``pclk`` stage. The bridge's control registers are
cleared at the second ``pclk`` edge at which ``presetn`` is low, and all of
them at the same edge. A transfer in progress is abandoned, and the master
sees no ``apb_pready``. A write whose request had reached the core before the
bridge was reset takes effect, and no other write does. A read has no
effect. The core and its registers are unaffected, and the core completes
the abandoned request normally, without a bridge to answer.

An abandoned write that section 10.1 holds waits for its set in the core and
then takes effect. Accesses after the reset are served meanwhile. A later
write to the parameter sets or to ``SET_CTRL`` is held until the abandoned
write has taken effect, so such writes take effect in the order issued.

9.3 Access after a reset
------------------------

The first APB access whose setup phase is in the first ``pclk`` cycle after
``presetn`` rises completes normally. The bridge sees a core reset through
its own ``pclk`` reset synchronizer and one plain ``pclk`` stage. Counted in
``pclk`` edges from the first edge at which ``rst_n`` is high, the
synchronizer output is high from edge 2 and the stage from edge 3. The bridge
registers the APB inputs and acts one edge after it samples them. An access
whose setup phase is sampled at the first or second ``pclk`` edge after
``rst_n`` rises therefore completes with ``apb_pslverr`` high and no effect,
and one sampled at the third edge or later completes normally. The first
beat offered on any input port in the first cycle in which its ready is high
after a core reset is accepted.

10. Registers
=============

Registers are in the ``clk`` domain and are reached through the bridge. Each
access takes about five ``pclk`` cycles, because the request and the
acknowledgement each pass a two-flop synchronizer. Addresses are byte
addresses, and ``apb_paddr[1:0]`` is ignored, so an address that is not
word-aligned reaches the word that holds it. Reserved bits read 0 and ignore
writes. An address that is not in the map reads 0, ignores writes and
completes with ``apb_pslverr`` low.

The register map is given below.

=========  ==============  ======  ============================================
Address    Name            Access  Content
=========  ==============  ======  ============================================
0x000      ``ID``          RO      0x424D_4401
0x004      ``STATUS``      W1C     sticky status bits (below)
0x008      ``SET_CTRL``    RW      ``[0]`` ARM (write 1 to arm the next set,
                                   a write of 0 is ignored, reads 1 while
                                   armed); ``[8]`` index of the set in use,
                                   read only
0x00C      ``MB_DONE``     RO      ``[15:0]`` macroblocks whose last decision
                                   beat has been transferred since reset
0x010      ``LAMBDA``      RW      ``[7:0]`` lambda of the next set
0x014      ``SLICE``       RW      ``[0]`` B slice; ``[1]`` spatial direct;
                                   ``[2]`` RefPicList1[0] is long-term
0x018      ``WIDTH``       RW      ``[7:0]`` picture width in macroblocks, 1 to 240
0x01C      ``COUNT``       RW      ``[15:0]`` macroblocks in the picture, 1 or more
0x040+4i   ``SCALE[i]``    RW      temporal direct entry for refIdxCol = i,
                                   i from 0 to 15: ``[10:0]`` DistScaleFactor,
                                   two's complement; ``[15:12]`` refIdxL0;
                                   ``[16]`` the list-0 reference is long-term
=========  ==============  ======  ============================================

Status bits: ``[0]`` ORDER, a beat on ``pred_`` broke an order rule;
``[1]`` MV_ORDER, a beat on ``mv_`` had the wrong parity or a nonzero reserved
field; ``[2]`` REF_MISMATCH, sub-partitions of one quadrant and list carried
different reference indices; ``[3]`` DIRECT_RANGE, a temporal direct vector
did not fit its field.

10.1 Parameter sets
-------------------

There are two parameter sets. The registers from 0x010 to 0x07C address the
next set, the one that is not in use. Software writes the next set, then
writes 1 to ``SET_CTRL.ARM``. A macroblock takes the set in use when its
first original beat is accepted, and keeps it until its decision is sent.
When the set in use has given ``COUNT`` macroblocks, the next macroblock
starts a new picture at index 0: it takes the armed set, which becomes the
set in use and is disarmed, or, with no set armed, the same set again.

After a core reset set 1 is the next set, set 0 is in use with its count
already spent, and both sets hold lambda 0, a P slice, temporal direct, width
1, count 1 and zero scale entries. The first macroblock therefore takes set 1
if it is armed.

A write to the next set, or to ``SET_CTRL``, while a macroblock that uses that
set is still in the engine is held until the last such macroblock has sent
the last beat of its decision, and ``apb_pready`` stays low meanwhile. A
write to 0x020 to 0x03C, which hold no register, is not held. Reads are never
held. A write that an APB reset abandons while it is held is handled as
section 9.2 gives.

A set in use must have ``WIDTH`` from 1 to 240 and ``COUNT`` of 1 or more.
Other values are forbidden.

11. Where requests meet
=======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

======================================  ====================================================
Case                                    Outcome
======================================  ====================================================
S(n+2) due while banks of n are read    ``pred_ready`` is held low until the read ends
Vectors of n+2 while n's are read       ``mv_ready`` is held low until the read ends
Cost write and vector write, same bank  the cost write goes first, the vector a cycle later
Original write and direct read          different banks by parity, never the same macro
List-0 store and list-1 read            one beat a cycle, never in the same cycle
Above-row write and read, same column   the write-back register is forwarded (pictures
                                        one or two macroblocks wide)
Colocated write and read                the write goes first, the read one cycle later
APB write to the next set, in use       held until the set is free (section 10.1)
Held write abandoned by ``presetn``     waits for its set, later accesses are served, a
                                        later write to the sets waits (section 9.2)
APB access during a core reset          ``apb_pslverr`` high, no effect
Two APB accesses                        APB allows one at a time
Status event in a W1C write of its bit  the bit stays set
======================================  ====================================================
