.. ===========================================================================
.. place_5.rst
.. Placement with the 700 ps synthesis target and setup repair
.. ===========================================================================

=====================================================
Run place 5: synthesis target and setup repair
=====================================================

1. Run
======

The flow of commit 16a4fec, from a clean checkout as CI runs it (``make
ci``): synthesis with the ABC delay target at 700 ps, floorplan, global
placement, repair_design and setup repair with a 20 ps margin, detailed
placement. Timing is read at the slow corner with placement parasitics, 5%
derate, 27 ps of uncertainty and ideal clocks.

2. Result
=========

Global placement ended with -256 ps of worst slack, and setup repair found
339 failing endpoints. The repair log and the report gave these lines.

::

    [INFO RSZ-0094] Found 339 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 63 buffers.
    [INFO RSZ-0051] Resized 412 instances: 59 up, 0 up match, 0 down, 353 VT
    die          331.560 x 165.780 um
    cells        90701, 14525.0 um2
    utilization  50.99 %
    flops        20266, 20256 of them scan
    SLVT         2348, 2.6 %
    worst slack max 16.6
    tns max 0.0

The stage times were 223 s for synthesis, 213 s for the floorplan, 1,116 s
for global placement, 170 s for the repair and 46 s for detailed placement.
The early sign-off run on this database passed its lock, placement, sdc,
constrained and exceptions checks, and the floorplan check passed every item.

3. Before and after
===================

The table compares the runs that decided the timing work.

=========  ==========  ===========  ======  ======
Run        WNS (ps)    TNS (ns)     Cells   SLVT
=========  ==========  ===========  ======  ======
place 1    -565.5      -418.7       92,713  4.1%
place 3    -387.5      -117.2       90,178  2.8%
place 4    -353.3      -52.5        91,191  2.1%
place 5    +16.6       0            90,701  2.6%
=========  ==========  ===========  ======  ======

4. Not checked
==============

The clock tree, routing and hold repair have not been run. The slack is
read with ideal clocks and estimated wires, and the later commits of the
front units (the prediction input's prefetch and the five-stage lane) were
not in this run.
