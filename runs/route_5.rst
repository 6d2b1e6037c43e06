.. ===========================================================================
.. route_5.rst
.. Routed run with the late leaves tapped again and repair margins
.. ===========================================================================

================================================================
Run route 5: late leaves tapped again, both modes in hold repair
================================================================

1. Run
======

Run route 5 is the flow of commit 47f29ba, built by ``make gds`` on 8
threads up to global routing and 12 in detailed routing. It acts on the
causes that run route 4 left open (its record, section 8). Since the
block's settings changed, every stage ran again. The databases up to
detailed placement are byte-identical to those of run route 4, and the
stages took 83 s for synthesis, 86 s for the floorplan, 575 s for global
placement, 59 s for repair and 17 s for detailed placement on this
machine.

The changes and the figures of run route 4 that led to them are given in
the following table.

====================================  ==============================================
Change                                Reason in run route 4
====================================  ==============================================
Late leaves of the two main trees     The branch buffer ``clkbuf_5_31__f_clk_regs``
tapped again, like the macros         drove eight leaves up to 100 um apart across
                                      the east macro columns. Their input slew was
                                      150 to 175 ps at SS, and their registers came
                                      45 to 70 ps after the mean, up to 377.4 ps.
Delay stages ahead of macro buffers   ``u_col_mem0`` and ``u_col_mem2`` arrived
still 10 ps early                     63 ps before the register mean, since no tap
                                      near them was later.
Hold between ``clk`` and ``pclk``     The ``shift`` hold misses at SS and TT lay on
timed in every repair session         paths between ``u_regs`` and the APB bridge,
                                      which the ``func`` constraints do not time for
                                      hold, so no repair saw them.
Slew margin of 20% at global route    The extracted slews passed the 320 ps limit by
                                      up to 19% on nets that repair at global route
                                      had left alone.
Hold margin of 12 ps at global route  Hold at FF fell by up to 19 ps from the
                                      global-route estimate to extraction, and the
                                      input paths are timed from another reference
                                      register in sign-off's single-corner sessions.
====================================  ==============================================

2. Clock tree
=============

Eight leaves were more than 25 ps after the register mean with placement
parasitics: ``clkbuf_leaf_97`` to ``clkbuf_leaf_103`` of the ungated
tree, all on the branch of ``clkbuf_5_31__f_clk_regs``, and
``clkbuf_leaf_329_clk`` of the gated tree. After the tap passes each was
within 5 ps of the mean. The seven leaves of the branch now hang on
nearby leaves of the gated tree, 4 to 33 um away, where the branch buffer
lay up to 130 um away.

::

    clock: 8 leaves more than 25.0 ps after the register mean become taps
    clock: clkbuf_leaf_101_clk_regs/A   on clknet_leaf_314_clk   4.2 um,   +3.4 ps from the aim
    clock: 6 delay stages ahead of macro buffers

The delay stages brought every macro to between 6.7 and 29.5 ps before
the register mean, ``u_col_mem0`` to -27.1 ps and ``u_col_mem2`` to -25.7
ps. The clock report of the placed tree, with placement parasitics at SS,
is compared with run route 4's in the following table.

============================  ==============  ==============
Figure, clock stage, SS       Route 4         Route 5
============================  ==============  ==============
Earliest sink (ps)            257.7           284.4
Latest sink (ps)              366.5           362.0
Skew over all sinks (ps)      108.8           77.5
Register mean (ps)            313.3           314.5
Setup repair buffers          137             158
Hold endpoints, buffers       1,870, 4,878    1,842, 4,840
Setup, hold after repair      +3.7, +2.8      +20.2, +2.8
============================  ==============  ==============

The earliest sink is now the macro ``u_cost_l1_mem0`` and the latest the
registers behind gate copies of ``u_direct.u_record_gate``, whose leaves
are not late on average. A trial that also tapped late gate copies
moved two of them to a worse driver, 47 ps after the mean, and gave a
skew of 87.4 ps and a latest sink of 366.5 ps, so it was not kept.

3. Global route
===============

Global routing ended with no overflow at 35.34% of the tracks. The
repairs with global-route parasitics are given in the following table.

==============================  ==================  ==================
Step                            Route 4             Route 5
==============================  ==================  ==================
Before repair, setup and TNS    -56.4, -2,052.6 ps  -35.9, -1,946.4 ps
Before repair, hold             -6.8 ps             -6.6 ps
Slew repair                     533 nets, 1,093     822 nets, 1,588
                                buffers             buffers
Setup repair                    295 endpoints       231 endpoints, 44
                                                    buffers
Hold repair                     153 buffers (5 ps)  1,909 endpoints,
                                                    1,937 buffers (12 ps)
After repair, setup and TNS     -29.8, -217.4 ps    -15.4, -58.1 ps
After repair, hold              -2.4 ps             +0.7 ps
Stage time                      1,530 s             2,509 s
==============================  ==================  ==================

The hold repair now covers the ``clk``-to-``pclk`` paths, and its 12 ps
margin took most of the stage's extra time. The detailed placer moved
cells by 4,023 um in all and 20.0 um at most.

4. Detailed route
=================

The router ran on 12 threads to zero violations in seven passes and 36.5
minutes, at a peak of 44.5 GB, without touching swap. Its passes are
given in the following table, beside those of run route 4.

======  ===========  ============  ===========
Pass    Violations   Route 4       Time (min)
======  ===========  ============  ===========
1       28,430       28,731        12.6
2       3,279        3,120         14.3
3       1,617        1,623         6.0
4       67           64            2.2
5       9            1             0.2
6       9            1             0.1
7       0            0             1.0
======  ===========  ============  ===========

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:32:02, elapsed time = 00:36:28, memory = 39497.32 (MB), peak = 44546.75 (MB)

The 3,600 cells that the margins added at global route changed neither
the router's first pass nor its convergence.

5. ECO stage
============

The ECO stage extracted the routed database and repaired by threshold
flavour swaps, with the hold check between ``clk`` and ``pclk`` now
timed. It wrote and applied 82 swaps (277 in run route 4), 43 of them
for hold and 14 for slew.

::

    eco: hold pass 0, 46 endpoints under 3 ps, 43 cells slower
    eco: slew pass 0, 11 drivers of nets over the limit, 11 faster
    eco: 82 swaps applied, every routed net kept its wires, in 0.1 min

The flow's own timing before and after the stage, with the extracted
parasitics, is given in the following table.

=====================  ==============  ==============  ==============
Figure                 Route 4 before  Route 5 before  Route 5 after
=====================  ==============  ==============  ==============
Setup, SS (ps)         -39.3           -42.9           +5.8
Setup TNS, SS (ps)     -394.0          -374.9          0
Hold, SS (ps)          +6.3            +10.9           +19.0
Hold, FF (ps)          -21.2           -3.6            +3.1
Worst slew, SS (ps)    421.3           381.8           370.4
=====================  ==============  ==============  ==============

Two pins stay over the slew limit at SS. The worst, ``wire21509/A`` at
370.4 ps, is a ``BUFx16f`` that repair placed 268 um east of the
``BUFx16f`` that drives it, on one net along the south edge, so the
routed wire is too long for any driver. Repair at global route needs a
bound on the wire length between repeaters for such a net.

6. Own checks
=============

The project's own checks on the final database gave the following
results.

==================  ======  ===========================================================
Check               Result  Figures
==================  ======  ===========================================================
check-final         pass    17 of 17 items; utilization 51.56% placed and 55.55% routed,
                            SLVT 6.3%, 6,777 hold buffers, 494.0 um2, 2.88% of the cell
                            area
clock-report        fail    skew 86.4 ps at SS and 65.6 ps at FF, latest sink 360.3 ps
                            at SS and 240.6 ps at FF
scan-shift          pass    8 chains of 2,671 or 2,672 flops shifted in 5,408 cycles,
                            after the fix below
four-state          pass
views               pass    every view written and read back
==================  ======  ===========================================================

The first scan-shift run failed, since its simulator did not compile the
final netlist. The delay stages of the clock stage had output nets named
like the stages themselves, and Verilog keeps one name space for the nets
and instances of a module.

::

    %Error: build/scan/netlist.v:364034:8: Found definition of 'u_col_mem0_clock_buffer_delay_1' as a CELL but expected a variable

From commit a85bdf3 the ECO stage gives such a net a suffix (6 nets here),
and the sign-off run below started after that fix. The clock stage itself
still names them so, since a change there would rebuild the tree.

The clock report's figures against run route 4 are given in the
following table, for the routed and extracted tree at SS.

============================  ==============  ==============
Figure, routed, SS            Route 4         Route 5
============================  ==============  ==============
Earliest sink (ps)            244.2           273.9
Latest sink (ps)              377.4           360.3
Skew (ps)                     133.1           86.4
Register mean (ps)            307.9           310.1
Macros to the mean (ps)       -63.6 to +18.3  -32.8 to -3.2
Edge groups to the mean (ps)  -39.2 to +33.0  -33.0 to +11.0
Skew at FF (ps)               109.8           65.6
============================  ==============  ==============

The latest register, ``u_direct.record[62]_reg``, sits behind a gate copy
of ``u_direct.u_record_gate``, as the placed tree showed. The earliest is
``g_lane[1].u_lane.out_satd[6]_reg``, a register of the SATD lanes 36 ps
before the mean. Skew and insertion pass at FF and miss at SS by 6.4 and
10.3 ps.

7. Sign-off
===========

The complete run, ``signoff run signoff/blackbuck_md.toml -j 12 --record``,
ran on the final database of commit a85bdf3 and ended with this line.

::

    SIGNOFF FAIL blackbuck_md (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The result of each check is given in the following table, with the tool's
console output in ``route_5/signoff.txt`` and the worst path of each mode,
corner and check in ``route_5/paths.txt``.

===========  ==========  ==================================================
Check        Result      Figures
===========  ==========  ==================================================
lock         pass
design       pass
bench        pass        12 runs, 213 cycles a macroblock
coverage     pass        lines 99.7%, branches 99.1%
mutants      pass        28 of 30, 19 of 20 in control, the same three
                         survivors as in run route 4
gatesim      pass        24 runs on the synthesised and the final netlist
size         pass
equiv        pass        with ``scan_en`` and ``test_mode`` at 0
rtl          pass
structure    pass
crossings    pass
placement    pass
macros       pass
grid         pass
routing      pass        no violation, open or short on 108,343 nets
antenna      n/a         the kit has no antenna rules
power        pass        129.7 mW, activity of the workload run
ir           pass        VDD 0.78% (5.49 mV), VSS 0.69% (4.80 mV)
drc          pass
lvs          pass
corners      pass
parasitics   pass
slack        fail        setup in ``func`` at SS -17.6 ps on one endpoint;
                         the pending rows for hold in ``func`` and ``shift``
                         fail too, since nothing fails under them
clocks       pass        port registers within 29.7 ps of the mean at SS
                         (at most 45.5), clock slew 45.3 ps at TT (at most
                         60)
electrical   open        2 pins over the slew limit at SS and TT, 1 at FF;
                         capacitance met
sdc          pass
constrained  pass
exceptions   pass
levels       n/a         no hardened block
goals        pass        213 cycles a macroblock, die 55,325 um2
faults       n/a         no planted fault is listed
record       n/a         16 figures written to ``runs/signoff.csv``
rebuilt      n/a         no committed view is listed
frozen       n/a         nothing is frozen
===========  ==========  ==================================================

The worst slack of each mode and corner is given in the following table,
beside run route 4.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, route 4   Setup, route 5   Hold, route 4    Hold, route 5
=====  ======  ===============  ===============  ===============  ===============
func   SS      +5.8             **-17.6** (1)    +18.6            +19.0
func   TT      +161.6           +169.3           +5.5             +10.6
func   FF      +219.8           +227.8           -8.8 (19)        +3.1
shift  SS      +4,729.3         +4,717.9         -10.7 (1)        +11.3
shift  TT      +4,780.2         +4,778.7         -9.4 (4)         +9.1
shift  FF      +4,807.8         +4,812.3         -8.8 (38)        +3.1
=====  ======  ===============  ===============  ===============  ===============

Hold is met in both modes at every corner, and the slew misses fell from
120 pins to 2. The input paths and the scan link that failed hold at FF
in run route 4 now pass, as do the paths between ``u_regs`` and the APB
bridge in ``shift``.

The one setup miss runs from ``u_decision.load1_sel[4]_reg`` through a
select fan-out tree to ``u_decision.own[6][12]_reg``. The ECO stage
reported +5.8 ps at SS for its result, yet a fresh session on the same
database and SPEF finds -17.6 ps, as sign-off does. The difference lies
on the nets of swapped cells: on the net of ``place20663``, which the slew
pass had swapped, the stage's session gave 53.3 ps from ``place20663/Y``
through ``_093191_``, against 130.4 ps in a fresh session. A swap leaves
its nets timed with estimated parasitics for the rest of the session, and
reading the SPEF again did not restore them. From commit 0cdeddf the
stage runs three passes, each a fresh session that reads the swaps of the
pass before. On this routed database the second pass saw -17.6 ps at once
and repaired it with one more swap, and the third pass, again a fresh
session, found +5.2 ps at SS and +3.1 ps of hold at FF and swapped nothing
more. No sign-off run has judged that database yet.

The two pins over the slew limit are ``wire21509/A``, the input of a
repeater that repair at global route placed 268 um from its driver along
the south edge, and ``place19816/A`` at 329.4 ps.

8. Next steps
=============

* Setup: sign-off on the database of the three-pass ECO stage.
* Slew: a bound on the wire length between repeaters in repair at global
  route, for the net of ``wire21509``.
* Skew and insertion at SS: the gate copies of ``u_direct.u_record_gate``
  and the early registers of the SATD lanes. A trial that tapped late gate
  copies again made two of them worse, so a tap must keep its driver
  unless the new one measures better at the end.
* The clock stage names the output nets of its delay stages like the
  stages, which the ECO stage now repairs. The names belong fixed at the
  clock stage when the tree is next rebuilt.
