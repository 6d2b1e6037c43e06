.. ===========================================================================
.. route_8.rst
.. The ECO stage's repeater step without reordered wires
.. ===========================================================================

==============================================================
Run route 8: repeaters for slew, the router's wires left as is
==============================================================

1. Run
======

Run route 8 is the flow of commit 81a6624, built by ``make gds`` in the
build folder of runs route 5 to 7. Its inputs up to detailed routing are
those of run route 5, so ``make`` reran the ECO stage, fill and the GDS.
It corrects the fault of run route 7 (its record, section 5): the pins
over the slew limit now come from the last swap pass, and the repeater
step extracts only after it has saved its database.

2. ECO stage
============

The swap passes gave the 83 swaps of run route 6 and wrote the two pins
over the slew limit. The repeater step placed the three repeaters of run
route 7 and routed the five changed nets in the scratch copy; the copy's
DEF now holds the router's patch rectangles of the other nets, and each
stands as a box around its point::

    eco route: 2 pins over the slew limit: wire21509/A place19816/A
    eco route: wire21509/A, 267.1 um from wire21510, takes 2 BUFx16f_ASAP7_75t_R
    eco route: place19816/A, 211.3 um from wire21548, takes 1 BUFx12f_ASAP7_75t_R
    eco route: 3 repeaters placed, 5 nets to route: net21547 net21509 eco_repeater_net31256 eco_repeater_net31257 eco_repeater_net31258
    eco route: scratch copy holds 586826 shapes of 31801 nets as special wires and drops the wires of 76503 nets after 1.5 min
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    eco route: wires of 5 nets written after 9.2 min
    eco route: wires of 5 nets spliced, every signal net has wires
    eco route: the DEF of every spliced net equals the scratch copy's
    eco route: 0 pins over the slew limit after the repeaters:

The router peaked at 10.2 GB. The stage took 1,325 s, 9.2 minutes of them in the
scratch session, which shared the machine with a first route. The final
DEF holds 187,077 patch rectangles in its nets, and KLayout streamed it
without joining any path (32 joins in run route 7).

3. Sign-off, partial
====================

``signoff run signoff/blackbuck_md.toml --only routing,drc,lvs,electrical,slack -j 6 --out build/signoff_route8``
reported the following before it was stopped, when the complete sign-off
of release 1.0 began on a database byte-identical to this one
(``runs/release_1_0.rst``).

==========  ======  ==========================================================
Check       Result  Figures
==========  ======  ==========================================================
lvs         pass    7 of 7 items
electrical  pass    13 of 13 items: no pin over the slew or capacitance limit
slack       pass    42 of 42 items
==========  ======  ==========================================================

The layout picture ``final.png`` was of this database until run route 11
replaced it.
