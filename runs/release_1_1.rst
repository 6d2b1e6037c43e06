.. ===========================================================================
.. release_1_1.rst
.. Release 1.1: make signoff from a clean checkout into an empty build folder
.. ===========================================================================

=======================================================
Release 1.1: the clean-checkout sign-off run
=======================================================

1. Run
======

Release 1.1 is commit 3391cbe. Its record run is ``make signoff`` from a
clean clone of the repository into an empty build folder, with an empty
HOME and only ``PATH`` and ``FLOW_HOME`` set, on 8 threads and 12 in
detailed routing. The clone was made at commit 07b90be, the flow of run
route 9 (``route_9.rst``), and moved to commit b1582e6 and then to 3391cbe
before the sign-off command began. Those two commits change only
``signoff/pending`` (the routing row leaves), the documents and the run
records, so every flow stage ran from the same inputs as at 07b90be, and
sign-off and the own checks ran from commit 3391cbe. CI, ``.ci/run`` on
another clean clone of 3391cbe with an empty HOME, ran beside it for its
first 991 s and passed.

The run took 12,292 s (3.4 hours) and ended with exit status 2, since the
own clock report fails. The stage times are given in the following table.

==============  ==========  ==============================================
Stage           Time (s)    Note
==============  ==========  ==============================================
synth           129
floorplan       104
gplace          779
resize          86
place           27
clock           807
groute          2,940
route           2,759
eco             1,554       swaps, 3 repeaters, 5 nets routed twice
final           52
gds             19
sign-off and    3,036       the routing check last, at 2,549 s of
own checks                  sign-off
==============  ==========  ==============================================

The flow repeats exactly: ``place.odb``, ``route.odb``, ``eco.odb`` and
``final.odb`` are byte-identical to those of run route 9, made in the main
build folder.

The machine of this run was replaced before the worst-path excerpt of
each mode and corner was written, so this record has none; the slack
figures below are the sign-off command's summary figures and those of
release 1.0, which it equals to the last digit printed. ``make views`` was
not run for this release (section 5).

2. Sign-off
===========

The run ended with this line. The console output is in
``release_1_1/signoff.txt``.

::

    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the routing check with 6 of 6 items: the two
corner-spacing markers of release 1.0 are gone, since the ECO stage's
repeater step found them with the router's rule check on the spliced
database and routed the net again around them
(``release_1_1/eco.txt``). The figures line gives setup slack +5.2 ps,
hold slack +3.1 ps, 95,670 timed endpoints, 129.69 mW and 17,183 um2 of
cell area, as in release 1.0. The slack of each mode and corner, as in
release 1.0, is given in the following table.

=====  ======  ===============  ===============
Mode   Corner  Setup (ps)       Hold (ps)
=====  ======  ===============  ===============
func   SS      +5.2             +19.0
func   TT      +169.4           +10.6
func   FF      +227.7           +3.1
shift  SS      +4,717.9         +11.3
shift  TT      +4,778.7         +9.1
shift  FF      +4,812.3         +3.1
=====  ======  ===============  ===============

The electrical, DRC, LVS, IR-drop, power and clock checks passed, as in
release 1.0. The per-rail drop of this run was not excerpted; the figures
of release 1.0 are 0.78% on VDD and 0.69% on VSS.

3. Own checks
=============

The own checks ran after sign-off in the same ``make signoff``. Their
excerpts are in ``release_1_1/``.

==================  ======  ===========================================================
Check               Result  Figures
==================  ======  ===========================================================
four-state          pass    no excerpt of this run was kept
scan-shift          pass    8 chains of 2,671 or 2,672 flops shifted in 5,408 cycles
clock-report        fail    skew 86.4 ps at SS (273.9 to 360.3 ps) and 65.5 ps at FF
                            (175.2 to 240.6 ps); latest sink 360.3 ps at SS
check-final         pass    17 of 17 items; utilization 51.56% placed and 55.56%
                            routed, SLVT 6.3% (6,641 cells), 6,777 hold buffers,
                            494.0 um2, 2.88% of the cell area
==================  ======  ===========================================================

The clock report's and check-final's lines equal those of release 1.0
(``release_1_0/``) line for line. The skew and insertion misses stand in
``signoff/pending`` with their cause and the attempts made
(``clock_2.rst``).

4. Against the README
=====================

Every figure of the README's targets table of release 1.0 was compared
with this run. Setup, hold, power, cell area, the clock report,
utilization, the SLVT share, the hold buffers and scan are unchanged.
Routing changes from 2 markers to none.

5. Views
========

``make views`` was not run on the database of this release: the machine
was replaced before it, and rebuilding the database takes about 2.6 hours.
The views of release 1.0 (``release_1_0.rst``, section 5) are of a database
that differs from this one in the wires of the five nets that the ECO
stage's repeater step routed.
``make views`` writes the views of release 1.1 from a checkout of
3391cbe or later; each corner's timing model is written in a session of its
own, from constraints without the clock ports' driving cell.
