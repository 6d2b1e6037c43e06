.. ===========================================================================
.. route_6.rst
.. Run route 5's routed database with the three-pass ECO stage
.. ===========================================================================

==================================================
Run route 6: the ECO stage in three fresh passes
==================================================

1. Run
======

Run route 6 is the flow of commit 0cdeddf, built by ``make gds``. Its inputs
up to detailed routing are those of run route 5, so ``make`` found those
stages up to date and reran the ECO stage, fill and the GDS. It answers the
one setup miss of run route 5 (its record, section 7), which the ECO
stage's own timing had not shown.

2. ECO stage
============

The stage now runs three passes. Each pass is a fresh session that loads
the routed database, applies the swaps of the pass before, reads the
extracted parasitics and repairs from there, so that no swap is judged on
estimated parasitics of an earlier swap in the same session. The first
pass gave the 82 swaps of run route 5. The second pass started from them
and at once saw the miss that sign-off had found.

::

    eco: pass 1 from 82 swaps of the pass before
    clk                                   -17.6
    eco: 83 swaps written after 1.8 min
    eco: pass 2 from 83 swaps of the pass before
    clk                                     5.2

The one added swap is ``_097816_``, a ``NOR2x1`` on the failing path,
from RVT to SLVT. The third pass found setup +5.2 ps at SS and hold +3.1
ps at FF, and swapped nothing more. The stage took 7 minutes.

3. Sign-off
===========

The complete run, ``signoff run signoff/blackbuck_md.toml -j 12 --record``,
ran on the final database of commit 0cdeddf, with the pending row of the
setup miss removed. The worst slack of each mode and corner is given in
the following table, from ``route_6/paths.txt``.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, route 5   Setup, route 6   Hold, route 5    Hold, route 6
=====  ======  ===============  ===============  ===============  ===============
func   SS      -17.6 (1)        +5.2             +19.0            +19.0
func   TT      +169.3           +169.3           +10.6            +10.6
func   FF      +227.8           +227.8           +3.1             +3.1
shift  SS      +4,717.9         +4,717.9         +11.3            +11.3
shift  TT      +4,778.7         +4,778.7         +9.1             +9.1
shift  FF      +4,812.3         +4,812.3         +3.1             +3.1
=====  ======  ===============  ===============  ===============  ===============

Sign-off's slack check passes all 42 items. The electrical check stays
open on the two pins over the slew limit of run route 5, under its
pending row.

The run ended with this line, and the console output is in
``route_6/signoff.txt``.

::

    SIGNOFF OPEN blackbuck_md (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure of sign-off equals run route 5's: routing, DRC and LVS
pass, the static drop is 0.78% on VDD and 0.69% on VSS at 129.7 mW, the
port registers lie within 29.7 ps of the mean at SS and the clock slew is
at most 45.3 ps at TT.

4. Own checks
=============

The own checks on the final database gave the figures of run route 5,
except for one more SLVT cell (6,641) and the earliest sink at FF (175.1
ps, skew 65.5 ps). Their excerpts are in ``route_6/``.

==================  ======  ===========================================================
Check               Result  Figures
==================  ======  ===========================================================
check-final         pass    17 of 17 items; utilization 51.56% placed and 55.55% routed,
                            SLVT 6.3%, 6,777 hold buffers, 2.88% of the cell area
clock-report        fail    skew 86.4 ps at SS and 65.5 ps at FF, latest sink 360.3 ps
                            at SS and 240.6 ps at FF
scan-shift          pass    8 chains shifted in 5,408 cycles
views               pass    every view written and read back, with the figures of run
                            route 5
==================  ======  ===========================================================

5. What stays open
==================

Two pins stay over the slew limit, the repeater input ``wire21509/A`` at
370.4 ps and ``place19816/A`` at 329.4 ps at SS, and the own clock report
misses skew by 6.4 ps and insertion by 10.3 ps at SS. The next steps are
those of run route 5's record, section 8. A bound on the wire between
repeaters at global route needs the routing stages run again.
