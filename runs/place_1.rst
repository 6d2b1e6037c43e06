.. ===========================================================================
.. place_1.rst
.. First placement of the full RTL
.. ===========================================================================

=========================================
Run place 1: first placement of the RTL
=========================================

1. Run
======

The first synthesis of the complete RTL at ``LANES`` = 2 was placed on the
six-column floorplan with scan flops swapped in and eight chains stitched.
The flow then ran global placement, repair_design and detailed placement,
with no setup repair. Timing was read at the slow corner with placement
parasitics, 5% derate and 27 ps of uncertainty, with ideal clocks.

2. Result
=========

The report gave these lines.

::

    cells        92713, 14256.6 um2
    utilization  53.59 %
    flops        19390, 19380 of them scan
    worst slack max -565.5
    tns max -418738.7

The failing endpoints, grouped by the units at both ends, were these.

======================  =========  ===========
Group                   Endpoints  Worst (ps)
======================  =========  ===========
decision, internal      1551       -565
neighbour to direct     58         -384
stage load, internal    58         -306
lanes, internal         432        -299
decision output         30         -290
direct to registers     16         -251
======================  =========  ===========

3. Diagnosis and fix
====================

The worst path ran from the decision's list select through a 25-fanout
neighbour multiplexer into the predictor's median in one cycle, about 30
gate levels. The synthesis count of 76,313 cells and 19,384 flops at two
lanes is well above the plan's estimate, so ``LANES`` stays at 2, its least
value. The decision registered its neighbour frame ahead of the predictor,
and each quadrant step grew from 7 to 8 cycles, which took the loop from 25
to 28 cycles to the write-back. Stage load and the decision output were
split at their long adders and selects.
