.. ===========================================================================
.. integration.rst
.. Notes for placing Blackbuck-MD in the encoder chip
.. ===========================================================================

==============================
Blackbuck-MD integration notes
==============================

1. Block
========

Blackbuck-MD is a flat hard block in ASAP7, 332.64 um wide and 166.32 um
tall (55,325 um2), with its 18 SRAM macros inside. The chip carries two
instances, one for each encoding pipe. Signals use M1 to M7, and the supply
uses an M8 and M9 mesh whose M9 straps are the block's supply pins. Ports
and registers are given in the Blackbuck-MD interface specification, and
sizes and budgets are derived in the Blackbuck-MD specification. Every
figure below names the run that made it, and the run records are in
``runs/``.

Release 1.3 (commit 464af9a, RTL frozen at adb8e1f) is the delivered,
signed-off database. Its record run, ``make signoff`` from a clean checkout
into an empty build folder (``runs/release_1_3.rst``, section 6), ended
SIGNOFF PASS with 29 checks passed, and every own check of the project
passed. Every figure below is from that run unless a section names
another.

Release 1.2 (commit 6c6a664), the previous delivery, was signed off as
well but has three faults that release 1.3 mends. Its APB bridge can lose
``apb_pready`` for every access after a core reset, or repeat the previous
write after an APB reset (section 6). A read after an APB reset waits
behind a held write that the reset abandoned. It takes up to 260 cycles a
macroblock at the longest round trip that section 8 allows, over the 256
of the interface specification. Its port budgets, pins and clocks are
those below.

2. Hand-off views
=================

``make views`` builds every view from a clean checkout with the installed
tools, into ``build/flow/views``, from the database that sign-off judges
(``build/flow/final.odb`` and ``build/flow/final.gds``). The views are
listed in the following table.

==========  ===========================  ==============================================
View        File                         Content
==========  ===========================  ==============================================
GDS         ``blackbuck_md.gds``         layout with the kit's cells, the macros as
                                         empty cells (the kit ships no layout of them)
LEF         ``blackbuck_md.lef``         abstract with the signal pins, obstructions
                                         over the occupied routing and cut layers,
                                         and the M9 supply straps as pins
Liberty     ``blackbuck_md_SS.lib``,     timing model of the ports in ``func`` at the
            ``blackbuck_md_FF.lib``      slow and the fast corner, each written in a
                                         session of its own
Netlist     ``blackbuck_md.v``           scan-inserted gate-level netlist without tap
                                         and fill cells
SPEF        ``blackbuck_md.spef``        parasitics extracted with the kit's rules
SDC         ``blackbuck_md.func.sdc``,   constraints of the two modes
            ``blackbuck_md.shift.sdc``
==========  ===========================  ==============================================

The timing models are written from the functional constraints without the
driving cell of the clock ports, so that the chip's own clock drive is not
counted twice. Each model holds the clock pins' insertion delay of its
corner. With several corners loaded in one session, the fast model would
take the slow clock-to-output delays and hide hold misses at the chip level,
so each corner has its own session.

The model writer gives the cell the area of its instances (29,538.1 um2
in release 1.0), but a floorplan reads a block's area as its outline. The
views step therefore writes the die area, 55,324.685 um2, into both models,
and the read-back checks it against the size of the LEF view. The abstract
writer also obstructs the six threshold implant layers (LVTN to SLVTP) over
the whole outline. A router reads only routing and cut layers, cells next
to the block are kept off it by its outline and the chip's halo, and the
chip's rule check reads the implants from the GDS, so the abstract leaves
those obstructions out, and the read-back fails on any obstruction that is
not on a routing or cut layer.

The views of release 1.3 were written by ``make views`` on the database
of its record run and read back in fresh OpenROAD sessions, the abstract with both timing models and the netlist
against the kit's and the macros' abstracts. What they hold is given in the
following table.

===========  ===============================================================
View         Read back
===========  ===============================================================
LEF          ``blackbuck_md``, 332.640 x 166.320 um, 1,795 signal pins (1,026
             shapes on M4, 769 on M5), VDD and VSS with 61 shapes on M9 and
             41 on M8, obstructions on M1 to M9 and no other layer
Liberty SS   ``blackbuck_md_SS``, 55,324.7 um2 (the outline), 1,810 pins;
             ``clk`` to ``dec_valid`` on the rising edge, 494.2 ps at the
             smallest load
Liberty FF   ``blackbuck_md_FF``, the same area and pins; ``clk`` to
             ``dec_valid`` 287.8 ps at the smallest load
Netlist      links against the kit's and the macros' abstracts, 104,438
             instances, 1,795 ports, each a pin of the LEF view
===========  ===============================================================

3. Pins
=======

The pins of each edge are summarized in the following table. The position
and order of every pin are given in the Blackbuck-MD pin order
(``doc/pin_order.rst``), which ``scripts/pin_order.tcl`` generates from the
routed database. The floorplan check holds the database to it.

=======  =====  ======  =============================================================
Edge     Pins   Layer   Order, west to east or south to north
=======  =====  ======  =============================================================
North    398    M5      ``mv_``, ``pred_`` (data and tag bits interleaved),
                        ``dreq_``
South    371    M5      ``col_``, scan and test pins, ``rst_n``, ``clk``, ``pclk``,
                        ``presetn``, ``apb_``, ``dec_``, with ``clk`` at the
                        middle of the edge
West     513    M4      ``ref_in[0]`` to ``ref_in[512]``, south to north
East     513    M4      ``ref_out[i]`` at the height of ``ref_in[i]``
=======  =====  ======  =============================================================

The reference bus follows the neighbours' order, one bit every 0.288 um, so
the integer search to the west and its neighbour to the east abut the block
with straight wires.

4. Port budgets
===============

The external delays that the block assumes in ``func`` are given in the
following table. They count from the mean clock arrival at the block's
registers, and the minimum delay is 0 at every port. A neighbour meets them
when its own launch or capture, through its wire to the pin, stays within
the complementary share of the 909 ps period.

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

In ``shift`` both clocks run at 10 ns, and every data port, scan ports
included, has 4,000 ps of input and output delay against the mean arrival of
its clock. ``rst_n`` and ``presetn`` have no hold check and must settle
within one period in both modes.

5. Clocks
=========

``clk`` (909 ps) enters at the middle of the south edge and ``pclk`` (10 ns,
asynchronous to ``clk``) beside it. The insertion delay at the sinks,
measured by ``make clock-report`` on the routed and extracted database, is
given in the following table. The chip tree must deliver ``clk`` so that
the block's port registers and those of its neighbours meet the budgets of
section 4 with this insertion counted.

=======  ======  =======  ===========  ===========  ===========  ===========
Corner   Clock   Sinks    Earliest     Register     Latest       Worst slew
                          (ps)         mean (ps)    (ps)         (ps)
=======  ======  =======  ===========  ===========  ===========  ===========
SS       clk     21,207   261.5        296.5        331.9        43.9
SS       pclk    91       309.7        312.8        321.0        31.9
FF       clk     21,207   168.7        192.9        221.2        28.9
FF       pclk    91       189.1        192.0        198.8        26.7
=======  ======  =======  ===========  ===========  ===========  ===========

The figures are those of the record run (``runs/release_1_3/record_4/``). Release 1.2
gave ``clk`` 249.6 to 323.4 ps with a mean of 299.6 ps at SS. The arrival
of each edge register group at SS is given in the following table, as
``make clock-report`` prints it, with the skew counted from the register
mean of its clock.

============  ======  ======  ==========  ========  ==========  ===========
Group         Clock   Flops   Earliest    Mean      Latest      Skew to the
                              (ps)        (ps)      (ps)        mean (ps)
============  ======  ======  ==========  ========  ==========  ===========
``pred_``     clk     259     286.4       294.9     304.5       -10.0 to +8.1
``mv_``       clk     66      284.3       291.8     300.6       -12.1 to +4.2
``dreq_``     clk     65      280.1       295.6     306.8       -16.4 to +10.3
``dec_``      clk     126     286.9       303.4     313.9       -9.5 to +17.4
``col_``      clk     138     267.0       295.1     311.1       -29.5 to +14.7
``ref_in``    clk     513     282.0       298.3     312.2       -14.4 to +15.7
``ref_out``   clk     513     271.3       305.8     323.2       -25.1 to +26.7
``apb_``      pclk    50      311.2       313.7     321.0       -1.6 to +8.2
============  ======  ======  ==========  ========  ==========  ===========

The macros' clock pins arrive from 265.6 ps (``u_col_mem0``) to 289.5 ps
(``u_above_mem2``) at SS, 7.0 to 30.9 ps before the register mean, and from
168.8 to 185.0 ps at FF. The macro models
have no clock path inside the macro, so a macro's arrival at its pin is its
whole insertion (estimate, typical-only views). The full report, per macro
and per group at both corners, is printed by ``make clock-report``.

In ``func`` the ``pclk`` tree starts with a chain of delay stages, which
brings the ``pclk`` registers near the ``clk`` register mean (16.3 ps after
it at SS). This matters only
in ``shift``, where both clocks come in phase from the tester.

6. Resets
=========

``rst_n`` and ``presetn`` are asynchronous and active low, and a pulse of
any length is seen. The block needs no order between them. ``rst_n`` passes
a synchronizer in each clock domain, with asynchronous assertion and
synchronous release. In the ``clk`` domain it then passes one plain stage
and two more, from which two registered resets are formed. The registers
that drive handshake outputs are cleared one edge before the rest of the
logic and released one edge after it, so no port accepts a transfer while
the logic behind it is in reset. Every handshake output is cleared at the
fourth ``clk`` edge after ``rst_n`` falls, and the edges of release are
given in section 9.1 of the interface specification. A core reset keeps the reference bus
passing. ``presetn`` resets the APB bridge alone, and a write whose request
reached the core before it takes effect while the master sees the transfer
aborted. In the APB bridge the outputs of both ``pclk`` reset synchronizers
pass one plain ``pclk`` stage before any synchronous use (interface,
sections 9.2 and 9.3).

These are the resets of release 1.3. The APB bridge of release 1.2 uses
its two ``pclk`` reset synchronizers' outputs directly in synchronous
logic. When
``rst_n`` alone falls inside the capture window of the edge after an
access's setup phase, the access ends with ``apb_pslverr`` high but no
later access gets ``apb_pready`` until ``presetn`` is pulsed. When
``presetn`` alone falls inside the capture window of the edge that
launches an access, the core may perform the previous write a second
time. After an APB reset, a read in release 1.2 also waits behind a held
write that the reset abandoned, until its parameter set is free.

7. Reference bus
================

``ref_out[i]`` equals ``ref_in[i]`` of exactly two ``clk`` cycles earlier,
on every cycle and in every mode of the block, reset included. The integer
search must count those two cycles in its own pipeline. The two register
stages sit in 10 um strips at the west and east edges, each strip on a clock
tree of its own that is tapped into the ``clk`` tree at the register mean.

8. Motion compensation
======================

Motion compensation must offer the first direct beat of a macroblock within
196 cycles of the edge that transfers its first request beat, and send the
16 direct beats back to back. The block is built with two lanes only. Each
cycle beyond 196 adds a cycle to the macroblock period, which is R + 60
cycles at most above R = 196 (interface, section 5). Release 1.2 takes 259
cycles a macroblock at R = 196 in B slices with spatial direct, 260 with
temporal direct and 250 in P slices (``runs/round_trip_1.rst``), over the
256 cycles of the requirements. The RTL of release 1.3 takes 251, 252 and
243 cycles there (``make round-trip``). Motion compensation must
also keep the order rule of the prediction port, under which every beat of
macroblock n+2 follows the last direct beat of n. In a P slice it returns 8
direct beats of list 0, the prediction of the P_Skip request.

9. Scan
=======

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``, of
2,658 or 2,659 flops each in release 1.3. In ``shift`` both clocks run at 100 MHz in phase,
``scan_en`` and ``test_mode`` are 1, and ``rst_n`` and ``presetn`` are held
high. A load takes 2,659 cycles, 26.6 us. Every scan flop is an ``SDFHx1``,
whose only output is inverted, so each flop inverts the chain. A chain of
odd length therefore delivers its input inverted at ``scan_out``, and the
tester must expect that. Chain 7 ends with the 85 ``pclk`` flops, behind a
lockup latch that is transparent while ``clk`` is low. Every clock gate is
open while ``scan_en`` or ``test_mode`` is 1.

The chains of release 1.3, as ``make scan-shift`` traced them in the
routed netlist of the record run and shifted them in a Verilator simulation
of that netlist, are given in the following table. The order inside a
chain follows the clock leaves, so it changes from one layout to the next,
and the tester's patterns must be generated from the delivered netlist.
Release 1.2's chains have 2,671 or 2,672 flops (``runs/release_1_2/``).

=====  ======  =======  ==============================================  ==============================================
Chain  Flops   Latches  First flop                                      Last flop
=====  ======  =======  ==============================================  ==============================================
0      2,658   0        ``u_ref_west.q[0]_reg``                         ``u_stage_load.l0_sum[5]_reg``
1      2,659   0        ``u_regs.access_wdata[10]_reg``                 ``u_stage_load.bi_word[35]_reg``
2      2,659   0        ``u_decision.mb_satd[2]_reg``                   ``u_pred_in.cur0_wdata[68]_reg``
3      2,659   0        ``u_pred_in.cur0_wdata[110]_reg``               ``u_decision.vectors[1408]_reg``
4      2,658   0        ``u_decision.vectors[689]_reg``                 ``u_stage_load.stage_vectors[1541]_reg``
5      2,659   0        ``u_decision.vectors[81]_reg``                  ``u_stage_load.stage_vectors[1802]_reg``
6      2,659   0        ``u_decision.vectors[1442]_reg``                ``u_decision.own[6][11]_reg``
7      2,659   1        ``u_stage_load.l1_word[7]_reg``                 ``u_apb_bridge.apb_pready_reg``
=====  ======  =======  ==============================================  ==============================================

Every chain shifted its pattern through unchanged, with the inversions
counted, in 5,382 cycles. No synchronizer flop is on a chain.

10. Power
=========

VDD and VSS are the M9 straps, 1.6 um wide with a pitch of 10.8 um for each
net, over the full height of the block. The chip grid must reach every strap
along its length. The block's own budget is a static drop of 2% on each
rail (14 mV at 0.7 V) from its M9 pins down, so the drop of the chip grid
above them adds to it and must be budgeted at the chip level.

Sign-off's static analysis of the record run, with ideal supplies at the M9
pin shapes (30 of VDD and 31 of VSS) and the activity of the workload run,
gives the figures in the following table. The macros' power is the
estimate of section 11, so the drop is an estimate too.

========  ==========  ==============  ==============
Rail      Power       Worst drop      Share of 2%
========  ==========  ==============  ==============
VDD       124 mW      5.45 mV, 0.78%  39%
VSS       124 mW      4.13 mV, 0.59%  29%
========  ==========  ==============  ==============

The chip grid therefore has 1.22% of the supply, about 8.5 mV on each rail,
for its own drop down to the block's M9 pins, if the chip holds the
specification's 2% from its bumps to the cells.

11. Macro models
================

The 18 macros are the kit's fakeram views (``fakeram7_64x256``,
``fakeram7_128x64``, ``fakeram7_256x34`` and ``fakeram_256x64``). Their
Liberty timing is typical only, so every figure of a path through a macro
is an estimate, and the flow and sign-off derate macro delays by 10% either
way. Their power is estimated as 2.0 mW for each 64x256 or 256x64 macro and
1.2 mW for each smaller one, on top of the Liberty clock pin's own energy.
The kit ships no layout of them, so they are empty cells in the GDS, and
the chip's layout must take the real memories' views. The project's own
behavioural models (``tb/models``) write plainly and define a read during a
write, since the kit's models OR new data into the old word.

12. Open items
==============

The figures that matter at the chip level are listed in the following
table, from the record run of release 1.3 (``runs/release_1_3.rst``,
section 6).

========================================  ==============================  ==========
Figure                                    Release 1.3                     Target
========================================  ==============================  ==========
Setup slack, ``func``, SS                 +9.1 ps                         0
Hold slack, ``func``, FF                  +3.2 ps                         0
Hold slack, ``shift``, SS and FF          +11.8 and +3.2 ps               0
Slew, SS                                  met, worst 315.9 ps             320 ps
``clk`` insertion at SS, earliest to      261.5 to 331.9 ps               350 ps
latest sink
``clk`` insertion at FF                   168.7 to 221.2 ps               350 ps
Skew at SS and FF                         70.4 and 52.4 ps                80 ps
Port registers from the mean at SS        up to 29.5 ps                   45.5 ps
Static drop, VDD and VSS                  0.78% and 0.59%                 2%
Power, workload                           123.7 mW (estimate)
DRC, LVS                                  pass
Routing                                   0 violations                    none
========================================  ==============================  ==========

Setup and hold are met at every port in both modes, so section 4's
budgets hold as stated. Every target of the specification is met. The
chip's tree should allow for the slow corner's spread of 261.5 to
331.9 ps at the block's sinks, and for the macro models' typical-only
timing (section 11).
