.. ===========================================================================
.. clock_3.rst
.. Clock-stage trials of the one-level leaf tree
.. ===========================================================================

=============================================
Run clock 3: one tree with one leaf level
=============================================

1. Aim
======

The tree of releases 1.0 and 1.1 misses skew and insertion at SS after
routing (86.4 ps, latest sink 360.3 ps). Three causes were read from the
records of release 1.1 and checked on the database before these trials.

1. The clk net carried the ungated registers beside the gate copies. The
   tree builder (``TritonCTS::separateMacroRegSinks``) then treats the gate
   copies as macro sinks, moves the registers to a net of their own
   (``clk_regs``, driven by ``clkbuf_regs_0_``) and pads that tree with
   delay buffers (``delaybuf_0_``) to the depth of the gate tree. Trial A1
   shows the same step: with one lockup latch left on clk, the builder
   reported ``Clock net "clk_regs" for registers has 1 sinks`` and
   inserted 15 delay buffers.
2. Every stage of the trunk runs near its intrinsic delay, so the register
   mean is set by the number of stages.
3. The taps of the macro buffers and strip roots hung their wires on trunk
   nets that also fed registers.

Each trial ran the clock stage on the placed database of commit ac022be
(``make place`` of this flow, whose stages up to placement are those of
release 1.1), with the trial's ``flow/blackbuck_md/clock.tcl``. Figures
are from ``scripts/clock_report.tcl`` with ``SPEF=placement`` at SS, on
the tree as built ("tree") and after the stage's setup and hold repair and
legalization ("stage").

2. Trials
=========

All trials put every ungated register and lockup latch of clk on a leaf
buffer of its own cluster (at most 16 sinks within 20 um in x plus y, the
rule of the gate copies), so that every clk register sits one cell below a
leaf cell: a gate copy or a leaf buffer. The trials are compared in the
following table.

=====  ============================================  =======  ===========  ===========  ========  =======
Trial  Tree                                          Depth    Skew, tree   Skew, stage  Reg.      Hold
                                                     (cells)  (ps)         (ps)         mean      buffers
=====  ============================================  =======  ===========  ===========  ========  =======
A1     Leaf buffers ``BUFx4``, macro buffers as      9        not read     106.1        339.6     5,594
       sinks of the tree, one lockup latch still                           (312.1 to
       on clk                                                              418.2)
A2     As A1 with ``BUFx6f`` leaf buffers            9        not read     107.5        337.9     5,451
A3     As A1, builder's clusters of 10 within 60 um  8        101.9        100.8        317.8     5,768
                                                              (291.9 to    (290.7 to
                                                              393.9)       391.5)
B1     Lockup latches on leaf buffers too, so the    9        104.8        not run      332.1
       clk net carries leaf cells only                        (283.4 to
                                                              388.3)
C3     As B1, macro buffers and late subtrees fed    9        73.4         72.2         331.8     3,909
       again through feed buffers                             (287.4 to    (285.9 to
                                                              360.8)       358.1)
C2     As C3, builder's clusters of 16 within 80 um  7        68.3         68.7         308.0     4,466
                                                              (278.8 to    (278.0 to
                                                              347.1)       346.7)
C1     As C3, builder's clusters of 10 within 60 um  8        67.7         67.3         308.7     4,052
                                                              (267.2 to    (266.9 to
                                                              334.8)       334.2)
=====  ============================================  =======  ===========  ===========  ========  =======

Trials B2 to B4 passed the macro-cluster options of A3 to the B1 tree and
gave B1's tree exactly, since with no register on the clk net the builder
clusters the leaf cells as registers, by load (952 clusters), and reads
only the sink-cluster options. C1 and C2 use those.

In trials A1 to A3 the macros hung on the tree as sinks and arrived 14 to
84 ps after the register mean, since each ``BUFx4`` drives a 25 fF clock
pin from the end of a cluster that spans up to 94 um. Fed through a tap
chosen by arrival, as in C1, they arrive 5 to 26 ps before the mean, and
every one but three within 10 ps of its aim of 20 ps early.

With the builder's own clustering the arrivals over the core are uneven:
in A3 the registers within 80 um of the west edge, north of the middle,
came on average 35 to 55 ps after those of the centre. In C1 six subtrees whose registers all came
after the mean, and on average 20 ps after it, were fed again from an
earlier driver through a ``BUFx8`` at that driver: three branch buffers
(``clkbuf_5_8__f_clk``, ``clkbuf_5_10__f_clk``, ``clkbuf_5_29__f_clk``) and
three leaf buffers of the west strip. After five passes every tap lay
within 15 ps of its aim. Arrivals by sink class in C1, tree as built:

===============  ======  ========  ========  ========
Sinks            Count   Earliest  Mean      Latest
===============  ======  ========  ========  ========
Gated registers  18,099  267.2     308.7     325.6
Ungated, core     2,170  285.8     315.2     334.1
West strip          513  301.6     322.3     334.8
East strip          513  299.7     318.7     334.8
Macros               18  283.0     293.1     304.1
===============  ======  ========  ========  ========

The port registers of both strips lie within 25.5 ps of the mean after the
stage, against 45.5 ps. The stage's own timing after repair reads setup
+17.8 ps and hold +2.8 ps, with 4,052 hold buffers, 2,725 fewer than the
6,777 of release 1.1's final database.

3. Outcome
==========

C1 is the flow from commit 78f3c0c. Its skew and latest sink with
placement parasitics are under the aim of 70 and 340 ps that leaves room
for the 9 ps that routing added to the skew in run route 5. The early tail
was left alone: 94 registers arrive before 280 ps, on leaves of the
decision, direct and neighbour units near the middle of the core, the
earliest at 266.9 ps. Release 1.2 routes this tree
(``runs/release_1_2.rst``).
