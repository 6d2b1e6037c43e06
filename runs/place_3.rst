.. ===========================================================================
.. place_3.rst
.. Placement after the first timing round
.. ===========================================================================

=================================================
Run place 3: placement after the first round
=================================================

1. Run
======

The same flow as run place 1, on the working tree at commit 988c411, with the first
pipelining of the decision units, the prediction input fix and the carry-save
SATD lane.

2. Result
=========

::

    cells        90178, 14100.7 um2
    utilization  51.36 %
    worst slack max -387.5
    tns max -117201.0

======================  =========  ===========
Group                   Endpoints  Worst (ps)
======================  =========  ===========
decision, internal      547        -328
neighbour to direct     58         -388
direct to registers     16         -247
direct, internal        145        -232
stage load, internal    33         -191
list-0 memory to input  66         -121
======================  =========  ===========

3. Diagnosis and fix
====================

The decision's worst path was now the vector difference, its code length
and the sum in one cycle. The direct unit's worst ran from the forwarding
select through the predictor, and its scale-table read fed the APB read
multiplexer in the same cycle. A second round registered the direct unit's
neighbour frame, gave the scale table its own index register, formed the
code length from a thermometer code beside the median compares, and split
the stage-load sums into byte halves. The loop kept its 28 cycles.
