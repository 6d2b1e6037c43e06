.. ===========================================================================
.. place_4.rst
.. Placement after the second timing round, synthesis target
.. ===========================================================================

=======================================================
Run place 4: second round, and the synthesis target
=======================================================

1. Run
======

The flow of run place 3 on the working tree at commit 69447f7, which holds the
control units' second round and the first part of the decision's.

2. Result
=========

::

    cells        91191, 14434.9 um2
    utilization  51.16 %
    SLVT         1906, 2.1 %
    worst slack max -353.3
    tns max -52529.8

The worst paths were ripple-carry adders in the vector cost units and in
stage load, though the same RTL synthesized alone had +85 ps.

3. Diagnosis and fix
====================

ABC was given the full period, 909 ps, as its delay target. It then spends
all slack that it sees on area, and rebuilds prefix adders and tree
compares as ripple chains until its own estimate reaches the target. The
register overhead, the scan multiplexer, the wires and the uncertainty are
left as negative slack. The delay target was set to 700 ps, and setup repair
was added after repair_design with a 20 ps margin. SLVT cells were 2.1% of
the cells, far below the 25% limit, so the repair may use them.
