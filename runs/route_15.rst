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

4. Not run
==========

The ECO stage did not finish, so no final database, GDS, sign-off run or
own check of the layout exists for this freeze.
