.. ===========================================================================
.. route_10.rst
.. Runs route 10 and 11: the one-level leaf tree routed and signed off
.. ===========================================================================

==================================================
Runs route 10 and 11: the leaf tree, routed
==================================================

1. Run route 10
===============

Run route 10 is ``make signoff`` at commit 78f3c0c, the clock tree of run
clock 3 (``clock_3.rst``, trial C1), from a clean clone into an empty build
folder with an empty HOME and only ``PATH`` and ``FLOW_HOME`` set, on 8
threads and 12 in detailed routing. It was meant as the record run of
release 1.2. The clone lay where no ``../shared/lock`` exists, so
sign-off's lock check was not applicable and compared nothing; the limits
file is the locked one, unchanged. The stage times are given in the
following table.

==============  ==========  ==============================================
Stage           Time (s)    Note
==============  ==========  ==============================================
synth           82
floorplan       93
gplace          575
resize          59
place           15          byte-identical to the main build's
clock           547         figures equal to trial C1
groute          2,613       setup -10.9 ps and hold +6.8 ps after repair,
                            global-route parasitics; 2,289 hold buffers
route           2,518       0 violations
eco             2,343       8 repeaters on 4 bus nets, routed three times
final           48
gds             17
sign-off and    2,988       the routing check last, at 2,590 s
own checks
==============  ==========  ==============================================

The tree closes both clock targets on the routed, extracted database. The
own clock report gives the following figures (``route_10/clock_SS.txt``
and ``route_10/clock_FF.txt``).

======  =========  =========  =========  =========  ==============
Corner  Earliest   Latest     Skew       Reg. mean  Limits
======  =========  =========  =========  =========  ==============
SS      249.6 ps   323.4 ps   73.8 ps    299.6 ps   80 ps, 350 ps
FF      163.3 ps   211.3 ps   48.0 ps    194.7 ps   80 ps, 350 ps
======  =========  =========  =========  =========  ==============

Against release 1.1 (86.4 ps, 273.9 to 360.3 ps, mean 310.1 ps at SS),
the latest sink is 36.9 ps earlier and the mean 10.5 ps earlier. Routing
added 6.5 ps to the skew of the clock stage (67.3 ps). The earliest sink
is a SATD lane register (``g_lane[0].u_lane.g_row[2].sum23[5]_reg``), and
the latest a column FIFO register (``u_col_fifo.mem_wdata[52]_reg``). The
port registers lie within 33.9 ps of the mean, against 45.5 ps, and the
macros 5.2 to 42.2 ps before it. Check-final passes 17 of 17, with 6,341
hold buffers, 462.3 um2 or 2.71% of the cell area (6,777 and 2.88% in
release 1.1), SLVT at 5.9% and 55.29% utilization routed. Scan shift and
the four-state check pass.

Sign-off ended as follows (``route_10/signoff.txt``).

::

    SIGNOFF FAIL blackbuck_md (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Three checks failed.

* slack: setup at SS in ``func`` missed by 0.33 ps on one endpoint,
  ``u_decision.frame[1][3]_reg/D``, which the ECO stage's own timing had
  met with its margin of 5 ps.
* electrical: ``wire21505/A`` reached 325 ps of slew at SS against 320 ps.
  The ECO stage had put repeaters on four nets of the reference bus over
  the limit, and their wires pushed this fifth bus net, under the limit
  before, over it.
* record: the power on the workload, 124.89 mW, lies 3.7% under the
  figure recorded from run route 6 (129.69 mW, 2% allowed). The tree of
  one leaf level spends 14.4 mW in the clock network.

Every other check passed: routing with 0 violations, DRC and LVS, hold in
both modes at every corner, IR drop (VDD 0.53%, VSS 0.72%) and the clock
checks. The worst slack of each mode and corner is given in the following
table (``route_10/paths.txt``).

=====  ======  ===============  ===============
Mode   Corner  Setup (ps)       Hold (ps)
=====  ======  ===============  ===============
func   SS      -0.3             +31.4
func   TT      +157.7           +14.1
func   FF      +223.6           +4.5
shift  SS      +4,739.0         +23.9
shift  TT      +4,800.5         +14.1
shift  FF      +4,834.9         +4.5
=====  ======  ===============  ===============

The ECO stage's own timing also left seven scan inputs of the SATD lanes,
the column FIFO and the prediction input up to 10.1 ps under hold at FF
with no cell left to swap. Sign-off, whose modes hold the scan enable by
case analysis, found hold met.

2. Run route 11
===============

Run route 11 is the ECO stage of the current flow on run route 10's
routed database, in the main build folder, into which the databases and
stamps of run route 10 up to the routed stage were copied; their inputs
are the same. The stage gained three changes against the three failures
of run route 10 (specification, section 12): a setup margin of 10 ps,
repeaters on the one load of a buffer's net over 304 ps as well as over
the limit, and a delay cell ahead of each hold endpoint that no flavour
swap mends.

The three repair passes end with the stage's own worst setup at +5.2 ps
at SS, on the enable of a gate copy
(``u_pred_in.g_lane[1].u_lane_gate.u_icg_split17/ENA``) and one more
endpoint that no faster flavour mends, so the margin of 10 ps is not
reached there; sign-off had read that enable as met in run route 10.
Hold at FF in the stage's own timing, whose constraints leave the scan
enable free, ends at -6.9 ps on scan inputs. The repeater step then
takes the 4 bus wires over the limit and 8 more single loads over
304 ps, of which 3 are fed by buffers and get repeaters (``wire21505/A``,
``wire21450/A`` and ``place19331/A``), and puts delay cells ahead of 8
scan inputs (``HB1xp67`` or ``HB2xp67``, each ending at 6.3 to 12.3 ps of
hold with more than 680 ps of setup).

Two earlier forms of the near-limit rule were stopped: repeaters on every
buffer-fed pin over 304 ps took 71 pins, many of them loads of one
multi-load net, and a list that kept output pins stopped the step. The
first route of the 20 new cells left three spacing violations on M2
between new repeater pins and held wires of other nets, which stopped the
stage, since only the splice's markers were routed again. Such a
violation now becomes a keep-out as well. In the stage's fourth run the
first route left the same three violations, they became keep-outs, and
the second route left two shorts on M2 at the same two repeater pins
(``eco_repeater_net30747`` at 236.6 by 13.9 um and
``eco_repeater_net30748`` at 215.2 by 64.3 um), so keep-outs do not mend
them: the pins of those two repeaters have no clean access where they were
legalized. The third route was stopped with the session.

The repeater step was then run again by hand on the swapped database of
run route 11, one session a step, in two more forms (commits aeb500a and
6c6a664). Routing again every net with an M1 or M2 shape within 0.1 um of
a new pin took 111 more nets, and its route still had 68 to 101 violations on M2
after 20 passes, at a peak of 43 GB, when it was stopped. Moving a cell instead, at whose pin
the router leaves a violation, gave the following attempts.

=======  ===============================  ==================================
Attempt  Route                            Splice's rule check
=======  ===============================  ==================================
1        2 violations on M2, at the pins  not run
         of ``eco_repeater30747`` and
         ``eco_repeater30749``, which
         move four rows up
2        0 violations; the two repeaters  17 corner-spacing markers on M3,
         at 15.12 and 65.88 um            which become keep-outs
3        0 violations                     1 corner-spacing marker on M3
4        started before the third         the same marker
         splice had written its keep-out
5        0 violations                     clean; stage database saved
=======  ===============================  ==================================

Attempt 4 ran by hand before the third splice had finished, so its route
did not see the last keep-out; the stage's own loop runs the steps in
order. After the fifth attempt no pin is over the slew limit on the
extracted parasitics, and the stage's own worst slack is +8.1 ps of setup
and +4.6 ps of hold. Each scratch route took 6.8 to 8.4 minutes of 16
passes.

The final and GDS stages and ``signoff run signoff/blackbuck_md.toml -j 6``
then ran by hand on this database in the main build folder, followed by
the four own checks, since the stage stamps of the hand-run ECO steps do
not exist. Sign-off ended with this line (``route_11/signoff.txt``).

::

    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slack of each mode and corner is given in the following table
(``route_11/paths.txt``). The worst setup path at SS runs from
``u_decision.decide_sel[0]_reg`` to ``u_decision.g_own[4].nb_a[2]_reg``.

=====  ======  ===============  ===============
Mode   Corner  Setup (ps)       Hold (ps)
=====  ======  ===============  ===============
func   SS      +8.1             +31.4
func   TT      +158.0           +14.1
func   FF      +223.6           +4.6
shift  SS      +4,739.0         +23.9
shift  TT      +4,800.5         +14.1
shift  FF      +4,834.9         +4.6
=====  ======  ===============  ===============

The worst slew is 318.7 ps at SS against 320 ps (``_100417_/A2``), the
power 124.89 mW, the IR drop 0.53% on VDD and 0.72% on VSS
(``route_11/ir.txt``), and the routing check passed with 0 violations.
The own clock report gives the figures of run route 10 to the digit
(``route_11/clock_SS.txt``, ``route_11/clock_FF.txt``), check-final
passes 17 of 17 (``route_11/check_final.txt``), and scan shift and the
four-state check pass. The commits of the flow are those of the main
build's ECO steps, 6c6a664 for the route loop, whose steps by hand differ
from the stage's loop only in attempt 4.
The layout picture ``final.png`` is of this database, made by the steps
of ``make picture`` run by hand.

``make signoff`` from a clean clone of 6c6a664 into an empty build folder
then rebuilt ``route.odb``, ``eco.odb`` and ``final.odb`` byte-identical to
this run's. Its ECO stage took 4,167 s and four attempts of the stage's
own loop: the first moved the same two repeaters, the second's splice
found the same 17 markers, the third's the same one, and the fourth was
clean, with +8.1 ps of setup and +4.6 ps of hold in the stage's own
timing.
