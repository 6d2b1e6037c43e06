.. ===========================================================================
.. clock_2.rst
.. Clock-stage trials against the late gated leaves at the west edge
.. ===========================================================================

=============================================================
Clock trials 10 to 14: late leaves and the load of long taps
=============================================================

1. Aim
======

Release 1.0 misses the skew and insertion limits at SS (86.4 ps, latest
sink 360.3 ps at ``u_direct.record[62]_reg``). With placement parasitics,
the clock stage of run route 5 leaves seven leaves of gated registers near
the west edge (``clkbuf_leaf_16``, ``17`` and ``76`` to ``80``) 28 to 42
ps after the register mean, and its latest sink at 362.0 ps. These leaves
hang on ``clkbuf_6_16_0_clk``, below ``clkbuf_4_4_0_clk`` and
``clkbuf_3_2_0_clk``, whose nets also carry the 112 um tap of
``u_col_mem3_clock_buffer`` and the 121 um tap of the west strip's root.
The 28 taps of the clock stage hang about 1.7 mm of wire on the tree.

Each trial ran the clock stage alone (``flow/lib/clock.tcl`` with
``FLOW_BUILD`` set) on run route 5's placed database, and was judged with
placement parasitics at SS. None went further than the clock stage.

2. Trials
=========

=======  ================================================  ======================================
Trial    Change to the clock stage of commit 07b90be       Result
=======  ================================================  ======================================
10       Late leaves looked for again after the taps, in   Round 1 found 28 late leaves and round
         up to three rounds of tap passes                  2 found 30 more; worst tap 77.5 ps from
                                                           its aim; setup -229.7 ps after repair
11       Every tap hangs on a BUFx8 feed buffer placed at  Worst tap 17.9 ps from its aim (47.9
         its driver                                        before); latest sink 352.0 ps, skew
                                                           74.3 ps; register mean 320.8 ps (314.5
                                                           before); setup +19.2, hold -0.3 ps
12       As 11, and the fence join leaves feeds out of     The 124 um wire from a BUFx8 feed to
         the strips (``flow/lib/init.tcl``)                the east strip's root reaches 295 ps
                                                           of slew; setup -245.3 ps after repair
13       As 12, with a BUFx16f feed for each strip root    197 ps of slew at the root; setup
                                                           -230.1 ps after repair
14       As 11, and the strip roots tapped directly, as    Setup -214.7 ps, hold -48.2 ps after
         before (``clock_2/feeds.patch``)                  repair
=======  ================================================  ======================================

In trial 11 the fence join drew the two strip-root feeds into the strips,
so their 118 and 124 um wires hung on the level-1 nets again, and every
leaf of the spine came 6.6 ps later on average. That raised the register
mean although the latest sink came 10 ps earlier.

In trials 12 to 14 the worst path runs from ``u_ref_east.q[257]_reg`` to
``ref_out[257]``. The east strip's clock reaches that register at 441 to
472 ps, after a leaf wire with 146.7 ps of slew, and the final legalization
moved twice as much as in run route 5 (203,639 against 107,887 um in
trial 12). Hold repair inserted 3,946 to 4,407 buffers, and the worst
hold before it lay on an input path of the reference bus into the west
strip (``u_ref_west.q[174]_reg``, -45.2 ps). The cause of the strip
leaf's long wire was not found.

3. Outcome
==========

Feed buffers isolate the taps' wire from the tree and bring the tap passes
to convergence, and trial 11 cut the latest sink by 10 ps with placement
parasitics. But the strips, whose roots need the earliest drivers, broke
in every variant that kept their feeds out of the strips, and trial 11
itself leaves the register mean and the insertion no better. No trial is
in the flow. The next attempt should bring each strip a buffered trunk of
its own from the clock root rather than a tap, so that the feeds of the
macro and leaf taps can be kept.
