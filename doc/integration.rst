.. ===========================================================================
.. integration.rst
.. Notes for placing Blackbuck-MD in the encoder chip
.. ===========================================================================

==============================
Blackbuck-MD integration notes
==============================

1. Block
========

Blackbuck-MD is a flat hard block in ASAP7, 335.88 um wide and 167.94 um
tall in run route 1, with its 18 SRAM macros inside. The outline derived at
the RTL freeze, 332.64 x 166.32 um, replaces it in the next routed run. The chip carries two instances, one
for each encoding pipe. Signals use M1 to M7 and the supply uses an M8 and
M9 mesh, whose straps are the block's supply pins. The figures below that
are not yet measured on the routed block say so. Ports and registers are
given in the Blackbuck-MD interface specification, and sizes and budgets are
derived in the Blackbuck-MD specification.

2. Hand-off views
=================

``make views`` builds every view from a clean checkout with the installed
tools, into ``build/flow/views``. The views are listed in the following
table.

==========  ===========================  ==============================================
View        File                         Content
==========  ===========================  ==============================================
GDS         ``blackbuck_md.gds``         layout with the kit's cells, the macros as
                                         empty cells (the kit ships no layout of them)
LEF         ``blackbuck_md.lef``         abstract with the signal pins, obstructions
                                         over the occupied layers, and the M9 supply
                                         straps as pins
Liberty     ``blackbuck_md_SS.lib``,     timing model of the ports at the slow and the
            ``blackbuck_md_FF.lib``      fast corner, each written in a session of its
                                         own
Netlist     ``blackbuck_md.v``           scan-inserted gate-level netlist without tap
                                         and fill cells
SPEF        ``blackbuck_md.spef``        parasitics extracted with the kit's rules
SDC         ``blackbuck_md.*.sdc``       constraints of the ``func`` and ``shift``
                                         modes
==========  ===========================  ==============================================

The timing models are written from the functional constraints without the
driving cell of the clock ports, so that the chip's own clock drive is not
counted twice. The kit's SRAM views are typical only. Every port of the block is
registered, so no port-to-port path runs through a macro, but the Liberty
model inherits the estimate wherever a macro lies on a path that it
describes. A clock report is delivered for each macro and each edge register
group.

3. Pins
=======

The pins of each edge are given in the following table, in the team's pin
order. The exact pin coordinates are those of the LEF view.

=======  =====  ======  =============================================================
Edge     Pins   Layer   Order, west to east or south to north
=======  =====  ======  =============================================================
North    398    M5      ``mv_``, ``pred_`` (data and tag bits interleaved),
                        ``dreq_``, from x = 110.8 to 225.1 um
South    371    M5      ``col_``, scan and test pins, ``rst_n``, ``clk``, ``pclk``,
                        ``presetn``, ``apb_``, ``dec_``, from x = 122.7 to
                        229.3 um, with ``clk`` at the middle of the edge
West     513    M4      ``ref_in[0]`` to ``ref_in[512]`` from y = 10.24 to 157.69 um
East     513    M4      ``ref_out[i]`` at the height of ``ref_in[i]``
=======  =====  ======  =============================================================

The reference bus follows the neighbours' order, one bit every 0.288 um, so
the integer search to the west and its neighbour to the east abut the block
with straight wires.

The external delays that the block assumes at its ports are given in the
following table. They count from the mean clock arrival at the block's port
registers, and the minimum delay is 0 at every port.

==============================  ========  ===================  ====================
Ports                           Clock     Input delay (ps)     Output delay (ps)
==============================  ========  ===================  ====================
``pred_``, ``mv_``, ``dreq_``   ``clk``   364                  364
``dec_``                        ``clk``   410                  410
``col_``                        ``clk``   455                  455
``ref_in``, ``ref_out``         ``clk``   500                  500
``apb_``                        ``pclk``  4,000                4,000
==============================  ========  ===================  ====================

``dreq_ready`` and ``dec_ready`` drive the load enables of their output
registers inside the block, so they must arrive within the same 364 and
410 ps as every other input of their interface.

4. Clocks and resets
====================

``clk`` (909 ps) enters at the middle of the south edge and ``pclk`` (10 ns,
asynchronous to ``clk``) beside it. The insertion delay of ``clk`` is at
most 350 ps by target. ``make clock-report`` gives the arrival of each
macro and each edge register group at both corners. The chip tree must deliver
``clk`` to the block so that the block's port registers and those of its
neighbours meet the delays of section 3, and the measured insertion delay is
to be taken from the clock report.

``rst_n`` and ``presetn`` are asynchronous and active low, and a pulse of any
length is seen. The block needs no reset order between them. A core reset
keeps the reference bus passing, and every handshake output of the block is
low during it. In ``shift`` both clocks run at 10 ns in phase from the
tester, ``scan_en`` and ``test_mode`` are 1, and ``rst_n`` and ``presetn``
are held high. The eight scan chains run from ``scan_in[k]`` to
``scan_out[k]``.

5. Reference bus
================

``ref_out[i]`` equals ``ref_in[i]`` of exactly two ``clk`` cycles earlier,
on every cycle and in every mode of the block, reset included. The integer
search must count those two cycles in its own pipeline. The two register
stages sit in 10 um strips at the west and east edges, and their clock is
balanced to the block's mean arrival within 45 ps.

6. Motion compensation
======================

Motion compensation must offer the first direct beat of a macroblock within
196 cycles of the edge that transfers its first request beat, and send the
16 direct beats back to back. The bound is 110 cycles if the block is built
with three lanes (specification, section 11). Each cycle
beyond that adds a cycle to the macroblock period, which is then R + 58
cycles at most. It must also keep the order rule of the prediction port,
under which every beat of macroblock n+2 follows the last direct beat of n.
In a P slice it returns 8 direct beats of list 0, the prediction of the
P_Skip request.

7. Power
========

VDD and VSS are the M9 straps, 1.6 um wide with a pitch of 10.8 um for each
net, over the full height of the block. The chip grid must reach every strap
along its length. The block's own budget is a static drop of 2% on each
rail (14 mV at 0.7 V) from its M9 pins down, so the drop of the chip grid
above them adds to it and must be budgeted at the chip level. The power of
one block is 126 mW by sign-off's power check on the workload of run route
2, with the macros' power as estimates.

8. Open items
=============

The block is not yet signed off. The figures that matter at the chip level,
from the complete sign-off run on run route 2 (``runs/route_2.rst``), are
listed in the following table, and each miss stands in ``signoff/pending``.

=======================================  ==========================  =========
Figure                                   Run route 2                 Target
=======================================  ==========================  =========
Setup slack, ``func``, SS                -72.9 ps                    0
Hold slack, ``func``, FF                 -19.6 ps                    0
Hold slack, ``shift``, SS                -172.9 ps                   0
``clk`` insertion at SS, earliest to     250.9 to 406.4 ps           350 ps
latest sink
``clk`` insertion at FF                  167.3 to 280.5 ps           350 ps
Skew at SS and FF                        155.5 and 113.1 ps          80 ps
Port registers from the mean at SS       up to 65.7 ps (east strip)  45.5 ps
Static drop, VDD and VSS                 0.56% and 1.60%             2%
Power, workload                          126 mW (estimate)
DRC markers and LVS shorts               727 and 358                 none
=======================================  ==========================  =========

The mean arrival of ``clk`` over all its sinks is 296.8 ps at SS and
194.0 ps at FF by ``make clock-report``. The chip tree must allow for it
until the block's tree meets its insertion target.
