.. ===========================================================================
.. route_13.rst
.. Release 1.3 with the ECO stage's clock step
.. ===========================================================================

===============================================
Run route 13: clock step in the ECO stage
===============================================

1. Run
======

Run route 13 is the flow at commit ce36e72 on the RTL frozen at 14acc9e,
built by ``make gds`` into an empty build folder of the main checkout on 8
threads, 12 in detailed routing. It differs from run route 12 only in the
ECO stage, so every stage up to the routed database repeats run route 12:
setup -36.7 ps (TNS -0.054 ns) and hold -0.6 ps after repair at global
route, and zero violations after detailed routing. With no other job on
the machine the stages took the times in the following table.

==========  ========
Stage       Time (s)
==========  ========
synth       93
floorplan   114
gplace      574
resize      65
place       17
clock       654
groute      2,366
route       2,632
==========  ========

2. Clock step
=============

Run route 12's own clock report failed skew at SS by 24.7 ps on the routed
database. The clock stage aims its taps with placement parasitics, and
routed, a branch can come out earlier against the register mean than
aimed. The first swap pass of the ECO stage reads every ``clk`` sink on
extracted parasitics and found 748 sinks more than 72 ps before the
latest register, among them a branch of 616 registers of the first SATD
lane and three macros:

::

    eco: clock sinks 232.2 to 336.9 ps, register mean 300.6 ps, 748 sinks before 264.9 ps
    eco: 144 clock cells one flavour slower
    eco: clock sinks 245.4 to 336.8 ps, register mean 301.4 ps, 74 sinks before 264.8 ps
    eco: 32 clock cells one flavour slower
    eco: clock sinks 264.6 to 336.8 ps, register mean 301.4 ps, 4 sinks before 264.8 ps
    eco: 1 clock cells one flavour slower

Each line pair is one pass, which measures afresh the swaps of the pass
before. Over three passes 177 tree cells took a slower flavour (the
macro buffers and feed buffers of the three early macros, leaf buffers,
split clock gates and two branch buffers), and the sinks moved from a
spread of 104.7 ps to 72.2 ps at SS, with the latest register unchanged.
Setup and hold repair in the same passes then ended at +10.2 ps of setup
at SS and +0.2 ps of hold at FF, from -47.1 ps and -13.7 ps at the start
of the first pass.

3. Repeaters
============

The repeater step found the same 67 pins over the slew limit as run route
12, 45 of them loads of one ``BUFx3`` net (``net21290``, 53 pins, 375.6 ps
at its worst load) and 7 of one ``BUFx6f`` net. Two attempts of the
step were run and stopped:

==================================  ==========  ========  ===============================
Repeaters                            Cells       Nets      Scratch route
==================================  ==========  ========  ===============================
one a load (run route 12)            84          117       24 violations after 16 passes
one shared by a net's loads          30          59        19 after 16 passes, then 38
                                                           after 10 in the second attempt
net's loads left on their wire       28          55        see below
==================================  ==========  ========  ===============================

Every violation of the first attempt that was not at a single-load
repeater lay among the load pins of the two shared nets, and the second
attempt's keep-outs there made the count worse. The step therefore
leaves the loads of such a net on their wire, and sign-off lists them.

The first attempt with the loads left on their wire ended at 8
violations, one at the pin of a repeater, which the second attempt
placed four rows away, and seven at the load pins of three repeater
nets, which became keep-outs. The second attempt ended at 6 and the
third stood at 10 after ten passes, when the run was stopped. The six
violations of the second attempt, from its report, are these:

::

    Metal Spacing  obstruction, eco_repeater_net30225       (108.306, 31.716) M2
    Metal Spacing  _037736_, eco_repeater_net30226          (107.879, 33.588) M2
    Metal Spacing  obstruction, eco_repeater_net30231       (106.290, 28.791) M2
    Short          _037717_, eco_repeater_net30225          (108.315, 31.698) M2
    Short          _037692_, eco_repeater_net30231          (106.299, 28.800) M2
    Lef58EolKeepOut obstruction, eco_repeater_net30231      (106.313, 28.791) M2

All lie within 2 um of the ``A2`` pins of ``_084517_``, ``_084551_`` and
``_084473_``, the loads of the repeaters that split three 190 um wires
from ``place21221``, ``place21204`` and ``place21242``. Those wires were
at 323.6 and 322.3 ps of slew, and the third at 304 to 320 ps, which the
step treats as near the limit. The step moves a new cell at whose pin the
router leaves a violation, but a violation at an old cell's pin becomes a
keep-out, and a keep-out next to the only access of that pin makes the
next attempt worse. The ECO stage therefore did not finish, and run route
13 has no final database. The step now leaves such a load on its own
wire in the next attempt, and lists it.

Run route 14 is the ECO stage of commit d9587f2 on the same routed
database, with that rule. Its swap passes repeat run route 13's. The
first attempt ended at 8 violations, left the three loads on their
wires and placed two repeaters again. The second placed 25 repeaters,
routed 49 nets to zero violations in the scratch copy (475, 5, 0 in its
first three passes) and spliced them, and the router's rule check on the
spliced database then found 26 markers at the changed nets, so the stage
began a third attempt around them. That attempt was running when the
session ended, which stopped it.

4. Clock reports
================

The own clock report ran at both corners on the ECO stage's swapped
database (``eco.odb``, the routed database with the 231 flavour swaps of
the three passes, before the repeater step), which carries every change
that the stage makes to the clock tree. It passes at both. The following
lines are from it, and both reports are in ``route_13/``.

::

    corner clock    sinks  earliest    latest      skew     limit
    SS     clk      21179     267.0     336.8      69.8      80.0
    FF     clk      21179     174.7     222.8      48.2      80.0
    SS clk: 21161 registers, mean arrival 303.0 ps, worst clock slew 43.1 ps
    FF clk: 21161 registers, mean arrival 196.8 ps, worst clock slew 27.4 ps

The figures against run route 12 are given in the following table.

=============================  ===============  ==============
Figure, routed                 Run route 12     Run route 13
=============================  ===============  ==============
Skew at SS                     **104.7 ps**     69.8 ps
Skew at FF                     78.3 ps          48.2 ps
Latest sink at SS              336.9 ps         336.8 ps
Register mean at SS            300.5 ps         303.0 ps
Macros against the mean, SS    -68.4 to -26.1   -27.4 to +24.9
``col_`` registers, earliest   -54.1 ps         -12.2 ps
``ref_in`` registers, earliest -42.2 ps         -26.1 ps
Worst macro clock slew, SS     57.4 ps          78.8 ps
=============================  ===============  ==============

``u_above_mem3`` moved by 95.6 ps, from 232.2 to 327.8 ps, more than
the bound of 25 ps a step allows for two steps of its two cells. The
bound counts a cell's own delay, not the slower edge that a slower feed
buffer passes on to the macro buffer behind its 100 um wire, which is
the likely cause (the path was not traced). The three macros
whose buffers reached the regular flavour have 78 to 79 ps of clock slew
at SS. No limit of the specification applies to a macro's clock slew,
and the Liberty tables of the 256x34 and 256x64 models are flat in clock
slew.

5. Not checked
==============

The ECO stage finished in neither run, so fill, the GDS, sign-off,
four-state, scan shift and check-final did not run on a database of
either. The
52 load pins that the repeater step now leaves over the limit (375.6 ps
at worst) would fail sign-off's electrical check, and they are listed
in ``signoff/pending``. Setup and hold figures are the ECO stage's own,
on extracted parasitics: +10.2 ps of setup at SS and +0.2 ps of hold at
FF after the third pass, before the two delay cells of the repeater
step. Power and IR drop were not run.
