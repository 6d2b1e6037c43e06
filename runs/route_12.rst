.. ===========================================================================
.. route_12.rst
.. The flow of release 1.2 on the RTL of release 1.3
.. ===========================================================================

=======================================================
Run route 12: release 1.3's RTL on the frozen outline
=======================================================

1. Run
======

Run route 12 is the flow of release 1.2, unchanged, on the RTL frozen at
commit 14acc9e, built by ``make place`` and ``make gds`` into an empty
build folder of the main checkout on 8 threads, 12 in detailed routing.
Its placed database is byte-identical to the one that CI built from a
clean clone of 14acc9e. The run reached a routed database with no
violation. The ECO stage was still in its second route attempt when the
record was written, so fill, the GDS, sign-off and the own checks on the
final database did not run.

The stages took the times given in the following table.

==========  ========  ==================================================
Stage       Time (s)  Note
==========  ========  ==================================================
synth       170       beside the function checks of sign-off
floorplan   141
gplace      829       beside CI's function checks
resize      107       setup +20.3 ps at SS, placement parasitics
place       25        92,253 cells, 51.45% utilization, SLVT 2.4%
clock       888       setup +19.7 ps and hold +3.5 ps after repair,
                      4,168 hold buffers
groute      2,801     no overflow; setup -36.7 ps (TNS -0.054 ns) and
                      hold -0.6 ps after repair, 1,588 hold buffers
route       4,983     0 violations after the 0th pass's 28,761
eco         not done  first scratch route left 24 violations after
                      16 passes, second attempt running
==========  ========  ==================================================

Against run route 10, the release 1.2 flow on the old RTL, global route
ends 25.8 ps worse in setup (-10.9 ps) and 7.4 ps worse in hold (+6.8 ps),
and detailed routing took twice as long (2,518 s).

2. ECO stage
============

The first swap pass found the routed database at -47.1 ps of setup at SS
on extracted parasitics, worst at ``u_stage_load.l1_half[6]_reg/D``, 54
endpoints in all, and swaps took it to +6.0 ps. Six scan-input hold
endpoints stayed under 3 ps and took a delay cell each. The repeater step
then found 67 pins over the slew limit, against 4 nets in run route 10, and
placed 84 repeaters, so 117 nets went to the scratch route (35 in run
route 11). The worst slew is on single-load wire buffers of the bus of
``u_regs`` (``wire21716/A`` at 522.3 ps), and a ``BUFx3`` drives a net of
52 loads into the parameter-set registers (``net21290``). Those nets are
not in the units that release 1.3 changed. They arise from the new
placement. The first scratch route ended at 24 violations after its 16
passes, and the stage began its second attempt, with the repeaters at
violations aimed four rows away and keep-outs at the others. That attempt
was still running when the record was written.

3. Clock tree
=============

The own clock report was run on the routed database at SS, before the
ECO stage, which changes no clock net. It fails. The following lines are
from it.

::

    corner clock    sinks  earliest    latest      skew     limit
    SS     clk      21179     232.2     336.9     104.7      80.0
    SS clk: earliest sink u_above_mem3.u_macro/clk (macro) at 232.2 ps
    SS clk: latest sink u_pred_in.fetch_orig\[26\]_reg/CLK (register) at 336.9 ps
    SS clk: 21161 registers, mean arrival 300.5 ps, worst clock slew 43.0 ps

At FF the same report passes, with 78.3 ps of skew (144.6 ps at
``u_above_mem3``, 222.9 ps at the same latest register). Both reports are
in ``route_12/clock_SS.txt`` and ``route_12/clock_FF.txt``, and the routed
layout is ``route_12/route.png``.

The figures against run route 10 are given in the following table.

=============================  ===============  ==============
Figure at SS, routed           Run route 10     Run route 12
=============================  ===============  ==============
Skew                           73.8 ps          **104.7 ps**
Earliest sink                  249.6 ps         232.2 ps
Latest sink                    323.4 ps         336.9 ps
Register mean                  299.6 ps         300.5 ps
Macros before the mean         5.2 to 42.2 ps   26.1 to 68.4 ps
``col_`` registers, earliest   not read         -54.1 ps
=============================  ===============  ==============

At the clock stage, with placement parasitics, the macro buffers ended
within 22.1 ps of their aim (20 ps ahead of the register mean), and the
macros arrived 8.0 to 28.5 ps before the mean. Routed, ``u_col_mem2`` and
``u_col_mem3`` in the outer west column and ``u_above_mem3`` in the outer
east column arrive 63 to 68 ps before it. Their feed wires from the tap
drivers are among the longest of the macro buffers (85 to 111 um). The earliest ``col_``
register, 54.1 ps before the mean, is also over the 45.5 ps that
sign-off's clocks check allows at the port registers. The tree of release
1.2 therefore does not carry over to this placement, and the clock stage
has to aim the outer macros and the ``col_`` group again before the run
can close.

4. Not checked
==============

The ECO stage did not finish, so no sign-off run, fill, GDS, four-state,
scan-shift or check-final ran on this run's final database, and no
timing figure of sign-off exists for it. Setup and hold after the ECO
stage, power and IR drop are unknown.
