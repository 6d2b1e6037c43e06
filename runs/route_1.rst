.. ===========================================================================
.. route_1.rst
.. First routed run and complete sign-off
.. ===========================================================================

=================================================
Run route 1: clock tree, routing and sign-off
=================================================

1. Run
======

The flow of the frozen RTL (commit 9068e11) from the placed database of run
place 6 through the clock stage (split clock gates, section 8 of the
specification), global route with repair, detailed route on 14 threads,
fill and the GDS. The flow scripts are those of commit cfe63e4. The
complete sign-off run on its final database was cut off when the machine
was replaced, and the databases were lost with it. Run route 2 rebuilt the
same flow from an empty build folder and carries the sign-off run.

2. Clock stage
==============

Splitting the 70 clock gates gave 1,568 copies. Before repair the worst
setup endpoint was again a gate's enable, now 196 ps short, since the gates
still sit one cell ahead of their registers. Repair with placement
parasitics gave these lines.

::

    [INFO RSZ-0094] Found 580 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 149 buffers.
    [INFO RSZ-0046] Found 5345 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6620 hold buffers.
    worst slack max 13.0
    worst slack min -8.9

A first attempt with the tool's own tree under each gate (the main build
of the same session, stopped in global route) had found 11,735 hold
endpoints and inserted 9,502 hold buffers, and still ended at -49.1 ps of
hold.

3. Global route
===============

With the platform's 0.25 capacity adjustment on every layer, global routing
overflowed on M6 alone, in a band beside and over column R1, where the
reference bus, the interfaces of columns R2 and R3 and the 256-bit pins of
the list-0 memories all cross. M6 is the only horizontal layer over the
macro columns, and there it carries only the grid's via stacks, so it now
keeps 90% of its tracks. A probe of two iterations went from 690 to 272
overflowing gcells, and the run ended with none after ten.

::

    M6             1311482        367061           27.99%             0 /  0 /  0
    Total          7209455       2248780           31.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1502323 um

Repair with routing parasitics then gave these figures. Hold repair on 1,475
endpoints took 35 of the stage's 52 minutes.

==========================  ===========  ===========  ===========
Step                        WNS (ps)     TNS (ps)     Hold (ps)
==========================  ===========  ===========  ===========
after global route          -92.0        -3,374.7     -60.4
after repair and reroute    -35.6        -846.1       -20.2
==========================  ===========  ===========  ===========

4. Detailed route
=================

The first attempt ran the router on 14 threads. Its first pass ended with
43,771 violations at a peak of 43.5 GB, and the kernel stopped it at 90% of
the second pass, at 47.1 GB of the machine's 48 GB.

::

    [INFO DRT-0199]   Number of violations = 43771.
    [INFO DRT-0267] cpu time = 06:37:27, elapsed time = 00:30:53, memory = 41643.41 (MB), peak = 43492.50 (MB)
        Completing 90% with 13789 violations.
        elapsed time = 00:29:41, memory = 47101.68 (MB).
    Out of memory: Killed process 27516 (openroad.bin) total-vm:49979548kB, anon-rss:48991376kB

The first pass's violations by layer were mostly on M2 and M3, as the
router's table shows (eolKeepOut 12,489 and shorts 4,827 on M2).

The second attempt ran on 12 threads with the router's end iteration set
to 1, which still ran the second pass. A 16 GB swap file was added to the
machine while it ran, so that the second pass could finish. At this
thread count the router needs it on a machine of 48 GB. The second pass ended with 6,637
violations after 94.3 minutes, at a peak of 47.6 GB. The largest classes
are given in the following table.

========================  ==========
Class                     Violations
========================  ==========
M2 end-of-line keepout    2,235
M3 metal spacing          794
other                     3,608
Total                     6,637
========================  ==========

Fill then placed 736,764 filler cells, and the GDS was streamed.

5. Sign-off
===========

No sign-off run of route 1 finished. The figures above are the flow's own,
with global-route parasitics.
