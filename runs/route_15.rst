.. ===========================================================================
.. route_15.rst
.. Release 1.3 freeze adb8e1f, routed, ECO stage open
.. ===========================================================================

==================================================
Run route 15: second freeze of release 1.3, routed
==================================================

1. Run
======

Run route 15 is ``make gds`` at commit adb8e1f (RTL of the second release
1.3 freeze) into an empty build folder of the main checkout, on 8 threads
and 12 in detailed routing. Besides the RTL, the flow differs from run
route 14 in one setting: repair at resize and at global route splits data
nets above 32 loads (``max_fanout``), aimed at the 52-load ``BUFx3`` net of
``u_regs`` that left the slew limit after routing in runs route 12 to 14.

The stages took the times in the following table. Every stage took 1.4 to
2.4 times as long as in run route 13. Coverage, mutants and a testbench run
shared the machine up to global placement, and nothing else ran later.

==========  ========  =====================================================
Stage       Time (s)  Result
==========  ========  =====================================================
synth       273
floorplan   273
gplace      1,251
resize      165       259 fanout violations, 853 buffers in 533 nets,
                      setup +20.1 ps (placement parasitics)
place       36        17 of 17 floorplan checks pass, early sign-off passes
clock       1,143     4,518 hold buffers for 1,670 endpoints, setup +18.2 ps,
                      hold +3.6 ps
groute      3,443     no overflow; after repair setup -31.9 ps (TNS
                      -0.045 ns), hold +3.8 ps
route       5,281     28,589, 3,239, 1,725, 76 ... 0 violations, peak 43.9 GB
==========  ========  =====================================================

2. ECO stage
============

The first swap pass read the routed database on extracted parasitics at
-35.5 ps of setup at SS (123 endpoints, worst ``u_decision.own[6][24]_reg/D``),
and 62 flavour swaps took it to +10.0 ps. Its clock step found the sinks
from 211.8 to 332.1 ps at SS (register mean 295.0 ps, 544 sinks early) and
slowed 108 clock cells.

The pass then stopped in its hold swaps, because a hold endpoint was the
output port ``ref_out[496]``, which the swap loop looked up as a pin:

::

    [WARNING STA-0363] pin 'ref_out[496]' not found.
    [ERROR STA-2200] get_property object is null.
    Error: eco.tcl, 90 STA-2200

The hold loop of ``flow/blackbuck_md/eco.tcl`` now takes a port where the
endpoint is one, and the ECO stage was started again on the same routed
database. Its hold swaps then ran (93 endpoints under 3 ps, 89 cells
slower), and the register flavour step that follows stopped at the same
port, whose instance is NULL (``invalid command name "NULL"``). That step
now skips ports, whose paths the swaps have already worked on, and the
stage was started a third time. Its three swap passes then ran, as the
following table gives, from the stage's own timing on extracted
parasitics, and 309 swaps were applied with every routed net keeping its
wires.

==========================  ===========  ===========  ===========
After pass                  0            1            2
==========================  ===========  ===========  ===========
Clock sinks at SS (ps)      211.8-332.1  230.2-332.0  259.6-332.0
Sinks early, clock cells    544, 108     202          15
Hold swaps                  89           1            0
Slew drivers made faster    17           0            0
==========================  ===========  ===========  ===========

After the third pass setup is +10.2 ps at SS and hold -5.9 ps at FF (31
endpoints under the 3 ps margin, left to the delay-cell step), and 8 pins
are over the slew limit, worst ``place19731/A`` at 334.0 ps, 4 of them
``ENA`` pins of ``u_decision.u_copy_gate``. The clock sinks span 72.4 ps
at SS in that timing. The repeater step then placed 8 repeaters and 26
delay cells for hold and began its first scratch route of 68 nets, which
was running when this record was written.

3. Slew after routing
=====================

Before any swap, the first pass found 100 pins over the 320 ps slew limit. None is in
``u_regs``, so the fanout limit removed the nets that it was aimed at. But
74 of the pins are the ``ENA`` inputs of the split clock gates of
``u_decision.u_copy_gate`` (worst ``u_icg_split275/ENA``, 359.5 ps). The
enable reaches about 280 gate copies, and repair at global route split it
into nets of 32 loads, each driven by a ``BUFx2_ASAP7_75t_L``
(``fanout27996`` drives ``net27995``), whose routed slew is over the limit.
Faster flavours of 17 drivers, these fanout buffers among them, left 8
pins over the limit. The repeater step leaves the loads of a net that are
over the limit together on their wire, so the four ``ENA`` pins of one
such net can stay over it. Sizing the fanout buffers of the gate enables
to their load, or splitting that enable before the clock stage, is the
next fix.

4. Nets with several loads over the limit
=========================================

The repeater step now makes the driver of such a net larger, or splits
off its far loads with one shared repeater where no buffer size mends the
wire (commits 20d4235, 65d52d9, cd629c5). On the swapped database of the
third start its place step took ``fanout27996`` from ``BUFx2`` to
``BUFx3`` (the 32 enables from 322.8 to 254.9 ps on the present wires),
and gave the four far loads of ``net17113`` one ``BUFx10`` repeater, since
no size took them under 304 ps (317.6 ps at best, as ``BUFx24``). Its
first scratch route, run by hand, stood at 21 violations from the sixth of
sixteen passes, and 11 of them lay at old load pins of the rerouted nets:
7 on ``net27995``, 1 on ``net22682`` (the driver's input net) and 3 on
``net17113``, such as

::

    Short on M2 at (207.2430, 142.7040) (207.3110, 142.7220) between net22618 net27995
    Short on M2 at (125.8330, 79.9920) (125.8470, 80.0100) between _055159_ net17113

The resized driver now moves by up to four sites along its row where its
output bar then lies exactly under the routed wire's via, so that the
output net keeps its wire; ``fanout27996`` fits one site to the west, and
only its input net is routed again. A violation at an old pin of a net
that a resized driver or a shared repeater changed leaves that net on its
wire in the next attempt, and each attempt runs ten router passes.

5. Nets named like an instance
==============================

Sign-off's logic checks on the routed database could not read its
netlist, because an instance and a net share a name:

::

    ERROR: Cannot add cell `\clkbuf_5_29__f_clk_A_clock_feed' because a signal
    with the same name was already created

The clock stage names the output net of each leaf, feed and delay buffer
after the buffer. The ECO stage's apply step renamed these 374 nets, so
the stage's database was sound, but its three swap passes timed the routed
database under the old names. In their SPEF each such name stands twice in
the name map, and the timer read the nets without parasitics (4,752
warnings such as ``net clkleaf_340 not found``). The passes therefore saw
the leaf nets without their wires, put sinks below ``clkleaf_338`` to
``clkleaf_341`` at 213 to 219 ps, and slowed 108 tree cells. The own
clock report of that swapped database, extracted with unique names, gave

::

    SS     clk      21207     265.0     360.1      95.1      80.0
    SS clk: latest sink u_ref_east.q\[479\]_reg/CLK (register) at 360.1 ps

against 72.4 ps and 332.0 ps in the stage's own timing. Every ECO session
now renames before it times (commit 7f80057). On the same swapped
database sign-off's checks structure, equiv, gatesim (24 of 24) and rtl
passed, and crossings found the last ``pclk`` flop of scan chain 7 to be
``u_apb_bridge.apb_pready_reg``; the crossing list names it now.

6. ECO stage, fourth start
==========================

The ECO stage was started again on the same routed database with
``make gds``. With the names made unique, its first pass read

==========================  ===========  ===========
Figure, first pass          Before       After
==========================  ===========  ===========
Setup at SS                 -39.0 ps     +10.0 ps
TNS at SS                   -1.44 ns     0
Hold at FF                  -0.1 ps      +3.3 ps
Clock sinks at SS           257.5-332.1  262.5-332.1
Sinks early, clock cells    4            0
==========================  ===========  ===========

with 99 swaps over the three passes, no hold endpoint left under 3 ps, and
the same 8 pins over the slew limit. The routed tree itself was within
the skew limit, and the earlier passes had slowed it on wrong arrivals.

The repeater step then ran the following attempts. Both nets with several
loads over the limit met held wires at old load pins (``net22682``, the
input net of the kept ``fanout27996``, at ``split283/ENA``, and
``net17113`` at two of its loads), so both stay on their wires.

=======  ===============================  ==========  =====================================
Attempt  New cells                        Nets        Scratch route
=======  ===============================  ==========  =====================================
1        9 repeaters, 1 driver resized    19          10 violations after 10 passes
2        7 repeaters                      14          1 (``net22105`` at its old driver)
3        7 repeaters                      14          1 (the same, 0.2 um further on)
4        6 repeaters                      12          0; the splice's rule check found 6
                                                      markers on M3 at changed nets
5        6 repeaters                      12          0; the splice is clean
=======  ===============================  ==========  =====================================

The one violation of attempts 2 and 3 lay at the output pin of
``wire22106``, the old driver of the input net of the repeater on
``wire22105``, whose pin is at 304 to 320 ps and so under the kit's limit.
Each keep-out moved it by 0.1 to 0.2 um. The loop now leaves such a pin on
its wire (commit 6bd85a5). The stage was stopped in its fourth attempt
and continued by hand from there with the state that this rule gives: the
three keep-outs of that violation dropped and ``wire22105/A`` left on its
wire. The stage's stamp was then written for the later stages to follow.

The fifth attempt's splice was clean, and the stage saved its database
with 6 repeaters, 99 flavour swaps and 6 pins over the slew limit on its
extracted parasitics: the four enables of ``net27995`` and two far loads
of ``net17113`` (``_084587_/B``, ``_084591_/A``), at 321.0 to 322.8 ps
before the repeater step. Its own timing gave setup +10.0 ps at SS and
hold +3.3 ps at FF.

7. Sign-off and own checks
==========================

``signoff run --record`` (12 jobs) and ``make own`` ran on the final
database of the fourth start. The session ended before sign-off's routing,
IR, clocks, electrical-at-TT and record checks were reported, so
``runs/signoff.csv`` is not renewed. The lines that it printed are in
``route_15/signoff_partial.txt``:

::

    PASS  gatesim      24 of 24 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2318 s
    FAIL  slack        40 of 42 items passed, 2372 s
            fail hold/func/FF: -0.00171 ns (at least 0), pred_valid to u_pred_in.port_valid_reg/D
    OPEN  electrical   9 of 13 items passed, 2363 s
            fail slew/func/SS: 6 pins over; worst u_decision.u_copy_gate.u_icg_split275/ENA 0.3228 ns

The own checks gave the following results.

==============  ======  ==================================================
Check           Result  Figures
==============  ======  ==================================================
clock-report    pass    skew 69.5 ps at SS (262.5 to 332.1 ps), 53.2 ps
                        at FF (168.0 to 221.3 ps)
check-final     pass    17 of 17; SLVT 5.6%, 5,917 hold buffers (2.55% of
                        the cell area), utilization 55.03% routed
scan-shift      pass    8 chains of 2,658 or 2,659 flops, 5,382 cycles
round-trip      pass    251 cycles at R = 196 in B spatial, loop 38
apb-reset       pass    22 tests
elaboration     pass
four-state      fail    ``apb_pready`` and ``apb_pslverr`` unknown at the
                        first ``pclk`` edge of reset, known from the second
==============  ======  ==================================================

The four-state failure follows from the bridge's plain reset stage of
adb8e1f (review finding 45): its synchronously reset flops see the
APB reset one ``pclk`` edge later than before, while the check still
expects them known from the first edge. The hold miss lies on an input
port path that the ECO stage's own timing put at +3.3 ps.

8. ECO stage, fifth start
=========================

The hold miss of the fourth start came from the order of the ECO sessions.
The port budgets count from the register whose clock arrival is nearest
the mean at the time the SDC is read, and the sessions read it before the
extracted parasitics. On the final database of the fourth start, with
sign-off's SPEF, the same hold path gives the following results.

=======================  ==========================================  ===========
Constraints read         Reference register (FF)                     Hold (ps)
=======================  ==========================================  ===========
before the SPEF          ``u_direct.frame_b[32]_reg/CLK``, 183.2 ps   +14.6
after the SPEF           ``u_stage_load.stage_vectors[1797]_reg``,    -1.3
                         167.3 ps
sign-off                 ``u_pred_in.fetch_orig[95]_reg``, 166.8 ps   -1.7
=======================  ==========================================  ===========

Every ECO session now reads the SDC after the parasitics (commit
7c4080f). The fifth start ran the stage from run route 15's routed
database in the main build folder with that order. Its first swap pass
found 18 hold endpoints under the 3 ps margin, among them the six input
paths into ``u_pred_in``, swapped 8 cells and 6 registers, and 17 drivers
for slew; the three passes wrote 105 swaps. Six hold endpoints stayed
under 3 ps (``u_pred_in.port_valid_reg/D`` at +2.0 ps after its register
took RVT), and the repeater step gave each an ``HB1xp67`` delay cell, at
+11.2 to +12.8 ps of hold in its own timing.

The same commit changes the repeater loop. Its first attempt left 10
violations in the scratch route, of which six lay at old pins among held
wires. Three of them met short nets (two to four pins) next to old loads
of ``net17113``, and one a two-pin net next to a repeater net; those four
nets were marked to be routed again with the changed nets. The load
``wire22105/A`` met a held net of 16 pins and stays on its wire. The short
between the input net of ``fanout27996`` (``net22682``, 5 pins) and a held
scan-enable net of 40 pins cannot be mended that way, so in the second
attempt ``fanout27996`` kept ``net22682``'s wire at its own site (the
input pin of ``BUFx3`` is that of ``BUFx2``), and only ``net27995`` was
routed again. The second attempt's place step placed 8 repeaters and 6
delay cells and handed 33 nets to the router. Its scratch route was
stopped after a few minutes to free the machine for the detailed route of
the release run, which needs 44 GB, so this start has no final database.
