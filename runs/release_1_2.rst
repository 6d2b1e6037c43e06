.. ===========================================================================
.. release_1_2.rst
.. Release 1.2: make signoff and make views from a clean checkout
.. ===========================================================================

=======================================================
Release 1.2: the clean-checkout sign-off run
=======================================================

1. Run
======

Release 1.2 is commit 6c6a664. Its record run is ``make signoff`` from a
clean clone of the repository into an empty build folder, with an empty
HOME and only ``PATH`` and ``FLOW_HOME`` set, on 8 threads and 12 in
detailed routing, followed by ``make views`` on the same database. The
commits after 6c6a664 change only the documents, the run records and the
layout picture.

``make signoff`` took 14,389 s (4.0 hours), with the sign-off command
at 12 jobs, and ``make views`` 311 s after it. The stage times are given in the following table.

==============  ==========  ==============================================
Stage           Time (s)    Note
==============  ==========  ==============================================
synth           96
floorplan       90
gplace          572
resize          72
place           17
clock           551
groute          2,803
route           2,809       0 violations
eco             4,167       20 new cells, 4 attempts
final           49
gds             17
sign-off and    3,146
own checks
==============  ==========  ==============================================

The ECO stage placed 12 repeaters and 8 delay cells and ran 4
attempts of its route loop. The first route left violations at the pins of
two repeaters, which were placed again four rows up; the splices' rule
checks then found 17 and then 1 corner-spacing markers, which became
keep-outs, and the last splice was clean. The routed, ECO and final
databases are byte-identical to those of run route 11 (``route_10.rst``, section 2),
made in the main build folder.

2. Sign-off
===========

The run ended with this line. The console output is in
``release_1_2/signoff.txt`` and the worst path of each mode, corner and
check in ``release_1_2/paths.txt``.

::

    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slack of each mode and corner is given in the following table.

=====  ======  ===============  ===============
Mode   Corner  Setup (ps)       Hold (ps)
=====  ======  ===============  ===============
func   SS      +8.1             +31.4
func   TT      +158.0           +14.1
func   FF      +223.6           +4.6
shift  SS      +4,739.0         +23.9
shift  TT      +4,800.5         +14.1
shift  FF      +4,834.9         +4.6
=====  ======  ===============  ===============

The power on the workload is 124.89 mW, the cell area
17,039 um2, the utilization 55.29% and the
routed wire 1,305 mm. The static IR drop is 0.53% on VDD and 0.72% on
VSS (``release_1_2/ir.txt``), and the worst slew 318.7 ps at SS against
320 ps.

3. Own checks
=============

The own checks ran after sign-off in the same ``make signoff``. Their
excerpts are in ``release_1_2/``.

==================  ======  ===========================================================
Check               Result  Figures
==================  ======  ===========================================================
four-state          pass    every control output known by the fourth clk edge of reset
scan-shift          pass    8 chains of 2,671 or 2,672 flops shifted in 5,408 cycles
clock-report        pass    skew 73.8 ps at SS (249.6 to 323.4 ps), register
                            mean 299.6 ps; 48.0 ps at FF (163.3 to 211.3 ps),
                            mean 194.7 ps
check-final         pass    17 of 17 items; utilization 51.56% placed and 55.29%
                            routed, SLVT 5.9% (6,165 cells), 6,341 hold buffers,
                            462.3 um2, 2.71% of the cell area
==================  ======  ===========================================================

The clock tree has eight cells from the ``clk`` pin to 19,541 of the
21,294 registers and five to seven to the branches fed again
(specification, section 8).

4. Views
========

``make views`` wrote every view of the signed-off database and read each
back in a fresh session. Its read-back lines are the following.

::

    views: LEF blackbuck_md, 332.640 x 166.320 um, 1795 signal pins, 2 supply pins, pin shapes by layer M5 769 M4 1026 M9 61 M8 41
    views: LEF obstructions by layer M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 1 M9 1
    views: Liberty blackbuck_md_SS, 55324.684 um2 (the outline), 1810 pins
    views: Liberty blackbuck_md_FF, 55324.684 um2 (the outline), 1810 pins
    views: SS arc clk to dec_valid, rising_edge, cell_rise first row 449.27914,454.73389,464.54181,483.28323,520.17175,593.98181,741.47937
    views: FF arc clk to dec_valid, rising_edge, cell_rise first row 266.28177,268.64188,272.74750,280.57278,295.84042,326.22095,386.93256
    views: netlist blackbuck_md links, 104852 instances, 1795 ports
    views: the 1795 signal pins of blackbuck_md.lef match the netlist's ports
