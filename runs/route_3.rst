.. ===========================================================================
.. route_3.rst
.. Run on the frozen outline, cut off in detailed routing
.. ===========================================================================

==============================================
Run route 3: frozen outline and new clock tree
==============================================

1. Run
======

Run route 3 is the flow of commit e411b4a with the global-route rule of
commit 554bfe8, built by ``make gds`` on 8 threads up to global routing and
12 in detailed routing. It was the first run on the frozen outline of
332.64 x 166.32 um, with the placement spread at a density of 0.56, a tie
cell per load, M6 pads of 0.52 um in the grid's via stacks, per-layer
global-route adjustments and the clock tree of specification section 8. Its
machine was shut down during the third pass of detailed routing, so the run
has no routed database and no sign-off run. Its first attempt at global
routing (route 3a) failed and is recorded in section 4.

2. Placement and clock tree
===========================

The figures of the placed design and the clock stage are given in the
following table, beside those of run route 2.

==================================  ===============  ===============
Figure                              route 2          route 3
==================================  ===============  ===============
Die (um)                            335.88 x 167.94  332.64 x 166.32
Setup after global placement (ps)   -152.9           -227.7
Setup after repair (ps)             +16.6            +20.1
Utilization at placement            50.84%           51.56%
Tie cells                           1                88
Hold endpoints at the clock stage   5,345            1,870
Hold buffers at the clock stage     6,620            4,878
Setup and hold at the clock stage   +13.0, -8.9      +3.7, +2.8
==================================  ===============  ===============

The placement density of 0.56 brought the cells out of the spine into the
free rows between and below the west columns (``place.png``, which is this
run's placed design). Utilization at placement is 51.56% against the
specification's 52%.

The clock tree gave each macro its own buffer and each edge strip its own
tree, each tapped into the clk tree by measured arrival. With placement
parasitics at SS, every tap was within 36 ps of its target (the worst
``col_mem0`` and ``col_mem2`` at -35 ps), and the ``pclk`` delay chain took
12 stages to reach the clk register mean within 2.1 ps. The tree's spread
over all sinks was 108.8 ps (257.7 ps at ``col_mem0`` to 366.5 ps), with a
register mean of 313.3 ps, ``ref_out`` up to 36.1 ps after the mean and a
worst clock slew of 69.7 ps. Restitching the chains by leaf moved 18,885
scan inputs, and hold repair found 1,870 endpoints in place of 5,345.

3. Global and detailed route
============================

Global routing ended with no overflow at 35.36% of the tracks and
1,511,593 um of wire. Repair with global-route parasitics gave the
following figures.

==========================  ===========  ===========  ===========  ============
Step                        WNS (ps)     TNS (ps)     Hold (ps)    Hold buffers
==========================  ===========  ===========  ===========  ============
route 2, after repair       -59.6        -1,786.0     -14.1        224
route 3, before repair      -31.5        -1,260       -6.7
route 3, after repair       -23.6        -93.2        -5.6         143
==========================  ===========  ===========  ===========  ============

The router's first two passes on 12 threads compare with run route 2 as
follows. Its memory stayed under the machine's 48 GB without touching
swap.

==========  ======================  ==============  ===============
Pass        Violations (route 2)    Time (min)      Peak memory
==========  ======================  ==============  ===============
1           28,158 (42,977)         36.7            41.4 GB
2           3,308 (6,615)           36.1            44.6 GB
==========  ======================  ==============  ===============

Three minutes into the third pass, 30% of the way through, 2,667
violations were left. The machine was then shut down, and no later figure
exists.

4. Route 3a: the east strip scrambled
=====================================

The first attempt at global routing added every new repair cell of a strip
register's net to that strip's fence. Repair had put a bus repeater about
280 um west of the east strip, and once in the fence it was legalized into
the strip, leaving its wire unbuffered. The detailed placer then spread the
east strip's 2,589 cells by 39 um on average (181,936 um of displacement in
all), the strip's registers were clocked at up to 451.7 ps, and setup at
global route fell to -227.1 ps.

From commit 554bfe8 a new cell joins a fence only where repair placed it
inside the fence. The rerun (the figures of section 3) moved cells by
3,043 um in all and no cell by more than 21.6 um.

5. Repeatability
================

Commit e411b4a was built a second time from a clean clone, by CI. The
synthesized netlists were identical, and the floorplan and global
placement databases differed only in the order of the strip fences'
members, which moved 10 cells in detailed placement. From commit 554bfe8
the fences take their members in name order, and two floorplan databases
built from it were byte-identical.

6. Not run
==========

Detailed routing did not finish, so the ECO stage, fill, the GDS, the own
checks on the routed tree and the sign-off run were not run on this
flow. The clock figures above rest on placement parasitics.
