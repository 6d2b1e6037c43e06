.. ===========================================================================
.. clock_1.rst
.. Clock tree trials on the placed database
.. ===========================================================================

=============================================
Run clock 1: clock tree structure
=============================================

1. Runs
=======

The clock stage was tried on the placed database of run place 6 before the
first routed run. Each trial built the tree, read the constraints again
over it and read the arrival at every register clock pin at SS with
placement parasitics, set_wire_rc -clock on M5 and the 5% late derate, as
the clock report does. The limits are 350 ps of insertion and 80 ps of skew.
The trials are listed below with the arrivals of the clk registers.

=====  ===============================================  ============  ================  ======
Trial  Tree                                             Delay bufs    Arrival (ps)      Skew
=====  ===============================================  ============  ================  ======
c1     tool's tree, RTL gates ICGx1 RVT                 66 to 73      335 to 469        134
C      as c1, gates swapped to ICGx4 SLVT               66            314 to 454        140
D, E   as C, leaf clusters of 30 and 50 sinks           62, 65        no better, E      
                                                                      worse tails
c2     gates split into copies of at most 16 sinks,     135           291 to 462,       171
       tool's tree on every gated net                                 bulk 360 to 400
c3     split gates, tree on the two root nets only      0             240 to 462,       222
                                                                      19,232 of 21,420
                                                                      in 280 to 320
=====  ===============================================  ============  ================  ======

2. Cause
========

The tool builds a separate tree under each clock gate, so the registers of
a gate sit a whole subtree below the gate, which is itself a leaf sink of
the main tree. It then delays every other branch to match, with chains of
up to ten delay buffers at the root. The trace of the latest register of
trial c1 shows it.

::

    clkbuf_3_5__f_u_sequencer.g_entry[3].entry_clk/Y   BUFx16f_ASAP7_75t_SL  468.3
    clkbuf_0_u_sequencer.g_entry[3].entry_clk/Y        BUFx16f_ASAP7_75t_SL  442.3
    u_sequencer.g_entry[3].u_entry_gate.u_icg/GCLK     ICGx1_ASAP7_75t_R     412.4
    clkbuf_leaf_12_clk/Y                               BUFx8_ASAP7_75t_SL    373.8
    delaybuf_56_clk/Y ... delaybuf_61_clk/Y            BUFx16f_ASAP7_75t_SL  342.4 ... 192.5
    clkbuf_1_0_0_clk/Y                                 BUFx12_ASAP7_75t_SL   161.4
    delaybuf_62_clk/Y ... delaybuf_64_clk/Y            BUFx16f_ASAP7_75t_SL  136.0 ... 100.2
    clkbuf_0_clk/Y                                     BUFx16f_ASAP7_75t_SL   79.0

Because the gates are clocked about 250 ps before their registers, the
enable paths lost that much: the worst setup endpoint before repair was
u_regs.g_set[1].u_set_gate.u_icg/ENA at -216 ps. At FF, 10,479 hold
checks failed, most of them between a gated register and an ungated one.

Moving each gate to an earlier tree net (a trial not in the table) made
the mean 23 ps later, because the long wire to the gate loaded the trunk.

3. Fix
======

Each gate is split into copies that drive at most 16 registers of one
placement cluster directly, and the tool builds trees only for the clk and
pclk root nets. Every register then sits one cell below a leaf of one
tree, either a leaf buffer or a gate copy, and no delay buffer is needed
(trial c3). The macros join the tree net that comes nearest 30 ps before
the registers' mean, since their write pins need about 50 ps of hold.

Trial c3 left two tails. The edge strips' leaf buffers were legalized
outside their fences, one of them with 196 ps from input to output, so the
buffers that serve only a fenced group now join it before legalization.
A gate copy with 16 spread sinks took 63 ps. Both remain for the routed
runs to measure.
