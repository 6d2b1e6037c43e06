.. ===========================================================================
.. release_1_0.rst
.. Release 1.0: make signoff from a clean checkout into an empty build folder
.. ===========================================================================

=======================================================
Release 1.0: the clean-checkout sign-off run
=======================================================

1. Run
======

Release 1.0 is commit 81a6624. Its record run is ``make signoff`` from a
clean clone of the repository into an empty build folder, with an empty
HOME and only ``PATH`` and ``FLOW_HOME`` set, on 8 threads and 12 in
detailed routing. The clone was made at commit 434ee4b. While global
routing ran, and before the ECO stage began, the checkout was moved to
commit 81a6624, which changes only ``flow/lib/eco.tcl``,
``flow/lib/eco_route.tcl`` and ``flow/lib/swaps.tcl``, the inputs of the
ECO stage, after run route 7 had shown the fault that it corrects. Every
stage before the ECO stage has the same inputs in both commits, and every
stage from the ECO stage on ran from commit 81a6624. The Makefile is the
same in both.

The run took 11,547 s (3.2 hours) and ended with exit status 2, since
sign-off and the own clock report fail. The stage times are given in the
following table.

==============  ==============  ==============================================
Stage           Time (s)        Note
==============  ==============  ==============================================
synth           85
floorplan       83
gplace          531
resize          65
place           16
clock           573
groute          2,417
route           2,884           zero violations after 7 passes, 44.6 GB peak
eco             1,147           83 swaps, 3 repeaters, 5 nets routed
final           56
gds             20
sign-off        about 3,130     the routing check last, at 3,119 s
own checks      about 545       four-state, scan shift, clock report, final
==============  ==============  ==============================================

The flow repeats exactly: the routed database ``route.odb`` is
byte-identical to that of run route 5, made in the main build folder from
commit 47f29ba, and the ECO database ``eco.odb`` to that of run route 8.
The router's violations after each pass were those of run route 5 (28,430,
3,279, 1,617, 67, 9, 9, 0).

2. Sign-off
===========

The run ended with this line. The console output is in
``release_1_0/signoff.txt`` and the worst path of each mode, corner and
check in ``release_1_0/paths.txt``.

::

    SIGNOFF FAIL blackbuck_md (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack of each mode and corner is given in the following table.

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

Every other check passed. The electrical check, open in run route 6, passes
all 13 items: no pin is over the slew limit at any corner (the worst is
``wire21507/A`` at 319.3 ps at SS, against 320 ps) and the capacitance
limit is met. DRC and LVS pass, with no shape of the database missing from
the GDS. The static drop is 0.78% on VDD (5.49 mV) and 0.69% on VSS (4.80
mV) at 129.7 mW. The port registers lie within 29.7 ps of the mean at SS,
and the clock slew is at most 45.3 ps at TT. The cell area is 17,183 um2.

The routing check fails on one rule::

    FAIL  routing      5 of 6 items passed, 3119 s
            fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _013307_ and eco_repeater_net31256 at 282.159 12.661 um, _056691_ and eco_repeater_net31256 at 270.207 12.720 um

Both markers lie on ``eco_repeater_net31256``, the net from the first
repeater to ``wire21509`` that the ECO stage routed in its scratch copy.
At each, a patch rectangle that the router added to the end of an M3 wire
of the new net meets the corner of an M3 wire of another net: at 282.159
um the patch reaches down to 12.662 um, and the marker spans 18 nm across
and 3 nm up between it and the end of the M3 wire of ``_013307_``, and the same holds at 270.207 um for
``_056691_``. Those wires stood in the scratch copy as special wires. The
router reported zero violations there, so it did not hold its patches at
corner spacing from special wires, and the step checks the spliced wires
against the copy's DEF but runs no rule check of its own. The item stands
in ``signoff/pending``.

3. Own checks
=============

The own checks ran after sign-off in the same ``make signoff``. Their
excerpts are in ``release_1_0/``.

==================  ======  ===========================================================
Check               Result  Figures
==================  ======  ===========================================================
four-state          pass    5 handshake outputs and ``scan_out`` on 477 ``clk`` edges,
                            ``apb_pready`` and ``apb_pslverr`` on 44 ``pclk`` edges
scan-shift          pass    8 chains of 2,671 or 2,672 flops shifted in 5,408 cycles
clock-report        fail    skew 86.4 ps at SS (273.9 to 360.3 ps) and 65.5 ps at FF
                            (175.2 to 240.6 ps); latest sink 360.3 ps at SS
check-final         pass    17 of 17 items; utilization 51.56% placed and 55.56%
                            routed, SLVT 6.3% (6,641 cells), 6,777 hold buffers,
                            494.0 um2, 2.88% of the cell area
==================  ======  ===========================================================

4. Against the README
=====================

Every figure of the README's targets table before this release, which came
from run route 6, was compared with this run. Setup, hold, the clock
checks, the IR drop, the power, utilization, SLVT share, hold buffers,
scan and the clock report are unchanged, except for setup at TT (+169.4
against +169.3 ps), setup at FF (+227.7 against +227.8 ps), the earliest
sink at FF (175.2 against 175.1 ps) and the routed utilization (55.56
against 55.55%), which the three repeaters move. Slew now passes, routing
now fails, and the cell counts grow by the three repeaters.

5. Views
========

``make views`` ran after the record run in the same checkout and build
folder, on the database that sign-off judged. Each view was written in a
session of its own corner and read back in a fresh session
(``release_1_0/views.txt``). Their sizes are given in the following table.

=============================  ============  ================================================
File                           Bytes         Read back
=============================  ============  ================================================
``blackbuck_md.gds``           195,858,606   the GDS that sign-off's DRC and LVS passed
``blackbuck_md.lef``           278,507       332.640 x 166.320 um, 1,795 signal pins (1,026
                                             shapes on M4, 769 on M5), VDD and VSS (61
                                             shapes on M9, 41 on M8), obstructions on M1 to M9
``blackbuck_md_SS.lib``        1,386,256     29,538.1 um2, 1,810 pins; ``clk`` to
                                             ``dec_valid`` 427.1 ps at the smallest load
``blackbuck_md_FF.lib``        1,384,152     the same area and pins; 254.5 ps
``blackbuck_md.v``             13,485,989    links, 105,877 instances, 1,795 ports equal
                                             to the LEF pins
``blackbuck_md.spef``          206,741,522   read by the timing model sessions
``blackbuck_md.func.sdc``      762,276       written back resolved by OpenSTA
``blackbuck_md.shift.sdc``     760,492       written back resolved by OpenSTA
=============================  ============  ================================================
