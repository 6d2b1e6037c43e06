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

5. Not run
==========

The ECO stage, sign-off and the own checks have not run on this database,
so the slew on its extracted parasitics is not known yet.
