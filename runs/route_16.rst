.. ===========================================================================
.. route_16.rst
.. Second slew repair at global route
.. ===========================================================================

================================================
Run route 16: second slew repair at global route
================================================

1. Run
======

Run route 16 is ``make route`` at commit 51585ea in the main build folder,
on 8 threads and 12 in detailed routing. Every stage up to ``clock`` was up
to date by content and is run route 15's, so the run starts from the same
clock-tree database as both record runs of release 1.3.

2. Cause
========

The four clock-gate enables that no ECO attempt could mend
(``release_1_3.rst``) were over the slew limit before detailed routing. On
the global-route database of run route 15, with the parasitics of its own
global routes, 32 pins are over the 320 ps limit at SS, 30 of them
clock-gate enables of ``u_decision.u_copy_gate``:

::

    Pin                                        Limit   Slew  Slack
    wire22084/A                                320.0  600.1 -280.1 (VIOLATED)
    u_decision.u_copy_gate.u_icg_split275/ENA  320.0  333.1  -13.1 (VIOLATED)
    u_decision.u_copy_gate.u_icg_split274/ENA  320.0  333.0  -13.0 (VIOLATED)

``fanout27996`` (``BUFx2``) is a buffer that repair inserted for the fanout
limit of 32. Repair fixed slew and fanout on the first global routes,
placed its new cells and routed their nets again, but never timed the new
routes, and the routed database had 100 pins over the limit.

3. Fix
======

The global-route stage now places the repair cells and routes their nets
by one procedure, estimates the parasitics of the new global routes,
repairs the slew once more with the same 20% margin, and places and
routes again. The stage's log gives:

::

    groute: 32 pins over the slew limit after repair
    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 68 buffers in 36 nets.
    groute: 0 pins over the slew limit after the second repair
    worst slack max 1.0
    tns max 0.0
    worst slack min 3.8
    groute: done in 54.6 min

The figures before and after, with global-route parasitics and the flow's
own timing, are given in the following table.

==============================  ==============  ==============
Figure                          Run route 15    Run route 16
==============================  ==============  ==============
Pins over the slew limit        32              0
Setup slack, SS                 -31.9 ps        +1.0 ps
Setup TNS, SS                   -45.3 ps        0
Hold slack, FF                  +3.8 ps         +3.8 ps
Global-route overflow           0               0
Stage time                      54.3 min        54.6 min
==============================  ==============  ==============

The second legalization moved cells by 69.2 um in all, 10.3 um at most.

4. Detailed route
=================

The detailed route of the repaired design ended with no violation after
15 passes in 79.3 minutes, at a peak of 44.5 GB, against 98.9 minutes for
run route 15 (whose time includes a 6-minute hold):

::

    [INFO DRT-0199]   Number of violations = 28781.
    [INFO DRT-0199]   Number of violations = 3450.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    route: done in 79.3 min

5. ECO stage
============

``make signoff`` at commit 679f994 then ran the ECO stage on this routed
database in the same folder, in 5,587 s. The three swap passes wrote 80
swaps. Two pins remained over the slew limit on the extracted parasitics,
both at the far end of a bus repeater's wire (``place19731/A`` at
335.2 ps, 218.4 um from its driver), and eight more within 5% of the limit
took repeaters as well. Seven hold endpoints of ``u_pred_in`` under 3 ps
took ``HB1xp67`` delay cells. The first scratch route ended at 7
violations. Two of its repeaters were placed again at shorts, a held net
with a spacing marker was routed again with the changed nets, and one
load kept its old wire. The second scratch route ended with none, and the splice check found 8
corner-spacing and end-of-line markers on M3 at the changed nets. The
third route, with those markers as keep-outs, spliced 31 nets with none.
The stage's own timing then gave (``route_16/signoff.txt``):

::

    eco route: 0 pins over the slew limit after the repeaters:
    worst slack max 9.1
    worst slack min 3.2
    eco: done in 5587 s

No scratch route used M8: the wire files of the second and third routes
hold paths on M1 to M7 only, so commit 69ba2e5 keeps the scratch route
within the signal layers. The 160 markers that the splice check left alone
touch no changed net, and sign-off's routing check of the whole die found
no violation.

6. Sign-off
===========

With the electrical row removed from ``signoff/pending`` once the stage
reported no pin over the limit (commit 802982a), the sign-off command
(12 jobs) ended in 4,652 s:

::

    PASS  electrical   13 of 13 items passed, 1489 s
    PASS  slack        42 of 42 items passed, 1498 s
    PASS  clocks       16 of 16 items passed, 3920 s
    PASS  routing      6 of 6 items passed, 4652 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing figures are given in the following table.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +9.1 ps     +170.9 ps   +230.7 ps   +21.0 ps    +12.2 ps    +3.2 ps
shift      +4,696 ps   +4,763 ps   +4,801 ps   +11.8 ps    +8.0 ps     +3.2 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off also reported 104,420 placed cells, 16,912 um2 of cell area,
55.06% utilization, 0.78% static IR drop (5.45 mV), 123.7 mW, 64.5 ps of
clock skew and 26.5 ps of port skew. The record check passed against
``runs/signoff.csv`` as committed, without a new record.

7. Own checks and views
=======================

The own-check step of ``make signoff`` was stopped after its first check,
the four-state check, which passed, to give the machine's memory to the
clean-checkout record run's detailed route. Every own check was then run
by its own make target on the same database, and every one passed: the
four-state check, the round-trip check (251, 252 and 243 cycles at
R = 196, loop 38), the APB reset bench (22 tests) and the elaboration check
(``route_16/rtl_checks.txt``, ``route_16/round_trip.txt``), scan shift
through 8 chains of 2,658 or 2,659 flops (``route_16/scan_chains.txt``),
the clock report (skew 70.4 ps and latest sink 331.9 ps at SS, 52.4 ps and
221.2 ps at FF, ``route_16/clock_SS.txt`` and ``clock_FF.txt``) and the
final-database check (5.6% SLVT, hold buffers 2.55% of cell area,
``route_16/check_final.txt``). ``make views`` wrote the views and read them
back (``route_16/views.txt``).

This folder is not a clean checkout, so the run does not sign off the
release.
