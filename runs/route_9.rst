.. ===========================================================================
.. route_9.rst
.. The ECO stage's repeater step with a rule check on the spliced nets
.. ===========================================================================

=====================================================================
Run route 9: the repeater nets checked against their real neighbours
=====================================================================

1. Run
======

Run route 9 is the flow of commit 07b90be, built by ``make gds`` in the
build folder of runs route 5 to 8 and judged by ``make signoff``. Its
inputs up to detailed routing are those of run route 5, so ``make`` reran
the ECO stage, fill and the GDS. It addresses the two corner-spacing
markers on M3 that sign-off's routing check found in release 1.0
(``runs/release_1_0.rst``).

2. Cause
========

The router's own rule check (``drt::check_drc``) was run over a 2.5 um box
around each marker, once on the ECO database of run route 8 and once on
the DEF of the scratch copy in which the step had routed the new nets.
On the database it reports both markers::

    violation type: Corner Spacing
        srcs: net:_013307_ net:eco_repeater_net31256
        bbox = (282.1500, 12.6590) - (282.1680, 12.6620) on Layer M3

In the scratch copy, where ``_013307_`` and ``_056691_`` stood as special
wires of the same shapes, it reports nothing. The router applies no corner
spacing between its own shapes and special wires, so the scratch copy
cannot show this rule.

3. Fix
======

The splice session now runs the router's rule check over each changed
net's guides and 2 um around them, on the spliced database. A marker that
touches a changed net is written to a keep-out file and the session exits
with status 3. The stage then routes the changed nets again in a new
scratch copy, with each keep-out as an obstruction widened by half the
layer's width, and splices them anew, three routes at most. The lines of
the stage log (``runs/route_9/eco.txt``)::

    eco route: Corner Spacing on M3 at (270.1980, 12.7180) (270.2160, 12.7210) between _056691_ eco_repeater_net31256
    eco route: Corner Spacing on M3 at (282.1500, 12.6590) (282.1680, 12.6620) between _013307_ eco_repeater_net31256
    eco route: rule check left alone 44 markers that touch no changed net
    eco route: 2 markers at the changed nets, routed again around them
    eco route: keep-out on M3 at (270198 12718) (270216 12721)
    eco route: keep-out on M3 at (282150 12659) (282168 12662)
    eco route: wires of 5 nets spliced, every signal net has wires
    eco route: the DEF of every spliced net equals the scratch copy's
    eco route: rule check left alone 44 markers that touch no changed net

The second route moved two patches of ``eco_repeater_net31256`` 72 and
144 nm along the wire. The 44 markers left alone touch only other nets and
lie at the edges of the checked boxes, where the check cuts their shapes;
sign-off's check of the whole die found none of them. The stage took
1,865 s, of which the second route and splice took 11 minutes.

4. Sign-off
===========

``make signoff`` ended as follows (``runs/route_9/signoff.txt``)::

    FAIL  routing      6 of 7 items passed, 2811 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row blackbuck_md:routing:rules/Corner_Spacing/M3: remove the row
    SIGNOFF FAIL blackbuck_md (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The routing check found 0 rule violations, no open and no short. Its only
failure is the pending row of the two markers, which the next commit
removes. Every other check passed, with the slack figures of release 1.0
(setup +5.2 ps and hold +3.1 ps worst). The own checks gave the figures
of release 1.0: scan shift, four-state reset and the floorplan check pass,
and the clock report fails at SS with skew 86.4 ps and latest sink 360.3
ps, as the clock tree is unchanged.

=================  ==================  ==================
Item               Release 1.0         Run route 9
=================  ==================  ==================
Routing markers    2 (Corner Spacing)  0
Verdict            FAIL (routing)      FAIL (stale row)
Setup, hold worst  +5.2, +3.1 ps       +5.2, +3.1 ps
=================  ==================  ==================
