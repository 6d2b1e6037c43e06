.. ===========================================================================
.. route_7.rst
.. First run of the ECO stage's repeater step, on run route 5's routing
.. ===========================================================================

==========================================================
Run route 7: repeaters for slew, with a database reordered
==========================================================

1. Run
======

Run route 7 is the flow of commit 434ee4b, built by ``make gds``. Its
inputs up to detailed routing are those of run route 5, so ``make`` found
those stages up to date and reran the ECO stage, fill and the GDS. It adds
the ECO stage's repeater step (``flow/lib/eco_route.tcl``) for the two
pins that runs route 5 and 6 left over the slew limit. A partial sign-off
run judged it:
``signoff run signoff/blackbuck_md.toml --only electrical,routing,drc,lvs,slack -j 6 --out build/signoff_route7``.
It was stopped once electrical, slack, DRC and LVS had reported, since the
fault it had found was known by then.

2. Why the router works on a scratch copy
=========================================

Two trials on run route 6's ECO database came first, with a watchdog that
stops a session when less than 3 GB of memory is left.

* ``detailed_route`` on the database with the three repeaters placed and
  the changed nets planned: track assignment took 507,703 vertical wires,
  as many as in a first route, and the session held 23.7 GB a tenth of the
  way through the first pass and 46 GB twenty seconds later, when the
  watchdog stopped it.
* The same with the guides of every unchanged net cleared: track
  assignment took 49 wires, but the first pass still held 19.5 GB a tenth
  of the way through and 33.6 GB soon after, and was stopped.
* A scratch copy that keeps only the wires near the changed nets, as
  regular wires: 635,824 violations after 30% of the first pass, since the
  router took those wires up again without guides. Stopped.

The step therefore holds the nearby wires as special wires, which the
router does not take up, in a copy read from DEF. Read from the database
instead, the router finished (0 violations, 10.2 GB) and then crashed
while writing its pin access points back into the database.

3. ECO stage
============

The swap passes gave the 83 swaps of run route 6. The stage's own log was
overwritten by run route 8, so the lines below come from a trial of the
same step of commit b6ae034 on the ECO database of run route 6, which
those swaps reproduce. The step found the two pins, placed three
repeaters and routed five nets::

    eco route: wire21509/A, 267.1 um from wire21510, takes 2 BUFx16f_ASAP7_75t_R
    eco route: place19816/A, 211.3 um from wire21548, takes 1 BUFx12f_ASAP7_75t_R
    eco route: eco_repeater31257 BUFx16f_ASAP7_75t_R at (232.74, 12.96)
    eco route: eco_repeater31258 BUFx16f_ASAP7_75t_R at (143.75, 12.42)
    eco route: eco_repeater31259 BUFx12f_ASAP7_75t_R at (216.65, 124.20)
    eco route: scratch copy holds 551385 shapes of 31765 nets as special wires and drops the wires of 76539 nets after 0.8 min
    eco route: wires of 5 nets written after 5.4 min
    eco route: the DEF of every spliced net equals the scratch copy's
    eco route: 0 pins over the slew limit after the repeaters:

The router's first pass left 33 violations and the second none, at a
peak of 10.2 GB.

4. Sign-off, partial
====================

=============  ======  ============================================================
Check          Result  Figures
=============  ======  ============================================================
electrical     pass    13 of 13 items: no pin over the slew or capacitance limit
slack          pass    42 of 42 items
lvs            fail    28 wires, vias or pins of the database missing from the GDS,
                       the first on M2 at (200.634, 1.737) um
drc            fail    26,112 V1.M2.EN.2, 1,746 M3.S.6, 229 M2.S.6, 17 V1.S.3 and
                       2 M4.S.2 markers, and the 28 missing shapes
=============  ======  ============================================================

5. Cause
========

The first session of the repeater step extracted parasitics to find the
pins, and then saved the database. Extraction orders the wires of the
database it runs on: each net's wire becomes one path with junctions, the
detailed router's patch rectangles are dropped (the DEF of run route 6
holds 187,060 of them, the DEF of this database none outside the five new
nets) and short segments are joined. KLayout then merged 32 paths with
short-edged end segments while streaming the GDS, which lost the 28
shapes, and the missing patches left the enclosure and corner-spacing
markers.

Commit 81a6624 moves the search to the last swap pass, which writes the
pins to a file, so that the repeater step extracts only after its
database is saved. Run route 8 is that flow.
