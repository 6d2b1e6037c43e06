.. ===========================================================================
.. route_4.rst
.. Routed run on the frozen outline, with the ECO stage and sign-off
.. ===========================================================================

====================================================
Run route 4: routed to convergence, ECO and sign-off
====================================================

1. Run
======

Run route 4 is the flow of commit 7432446 built by ``make gds`` from an
empty build folder on a new machine, on 8 threads up to global routing and
12 in detailed routing, with a 24 GB swap file. The stages up to detailed
routing ran from commit 554bfe8, whose inputs to them are the same, so
``make`` found them up to date at the later commits. The ECO stage ran
five times (section 5). The run repeats run route 3 with the strip
fences' members in name order, and goes on to the ECO stage and sign-off,
which run route 3 did not reach.

2. Placement and clock tree
===========================

The stages up to the clock tree gave the figures of run route 3 (its record,
section 2): setup -227.7 ps after global placement and +20.1 ps after
repair, 51.56% utilization at placement, 79 TIELO and 9 TIEHI cells, 12
``pclk`` delay stages, 18,885 scan inputs moved, 4,878 hold buffers, and
+3.7 ps of setup and +2.8 ps of hold at the clock stage. The floorplan
check passed all 17 items on the placed database. The stage times were
137 s for synthesis, 143 s for the floorplan, 817 s for global placement,
101 s for repair, 24 s for detailed placement and 840 s for the clock tree.

3. Global route
===============

Global routing ended with no overflow at 35.35% of the tracks and
1,510,926 um of wire, about 0.04% off run route 3. The layers' usage is
given below, from the router's report.

::

    M2              702273        350005           49.84%             0 /  0 /  0
    M3             1086555        532523           49.01%             0 /  0 /  0
    M4             1130573        530161           46.89%             0 /  0 /  0
    M5             1161956        319427           27.49%             0 /  0 /  0
    M6             1320836        480547           36.38%             0 /  0 /  0
    M7             1010290         53908            5.34%             0 /  0 /  0
    Total          6412483       2266571           35.35%             0 /  0 /  0

Repair with global-route parasitics fixed 533 slew violations with 1,093
buffers, repaired 295 setup endpoints and inserted 153 hold buffers. The
detailed placer then moved cells by 2,965 um in all and by 21.5 um at most.

==========================  ===========  ===========  ===========  ============
Step                        WNS (ps)     TNS (ps)     Hold (ps)    Hold buffers
==========================  ===========  ===========  ===========  ============
route 3, after repair       -23.6        -93.2        -5.6         143
route 4, before repair      -56.4        -2,052.6     -6.8
route 4, after repair       -29.8        -217.4       -2.4         153
==========================  ===========  ===========  ===========  ============

The figures before repair differ from run route 3, since the fences' new
member order moved a few cells at detailed placement.

4. Detailed route
=================

The router ran on 12 threads to zero violations in seven passes and 52.0
minutes, at a peak of 44.4 GB, without touching swap. Its passes are given
in the following table, beside the first two of run route 3.

======  ===========  ============  ===========  ================
Pass    Violations   Route 3       Time (min)   Memory (GB)
======  ===========  ============  ===========  ================
1       28,731       28,158        18.2         41.0 peak
2       3,120        3,308         20.1         44.4 peak
3       1,623                      9.0          39.0
4       64                         4.2          38.8
5       1                          0.3          38.8
6       1                          0.0          38.8
7       0                          0.3          38.8
======  ===========  ============  ===========  ================

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 09:15:31, elapsed time = 00:51:57, memory = 38768.56 (MB), peak = 44423.51 (MB)

The first pass left three quarters of its violations on M2 (eolKeepOut
8,712, recheck 5,084, short 2,336), as in run route 2, but the third pass
brought them below 100. The spread placement and the layer adjustments of
run route 3 therefore let the router converge, where run route 2 stopped
at 6,615 after its second pass. The first pass's markers were not kept, so
their share in the spine was not measured.

5. ECO stage
============

The ECO stage extracted the routed database with the kit's rules (2.6
minutes), read the SPEF at both corners and repaired by threshold-flavour
swaps only, which keep every cell's footprint and pins. The first attempt
stopped on the stage's own check, since ``repair_timing -sequence
"vt_swap"`` had sized one buffer up (``place20937``, ``BUFx5`` to
``BUFx6f``). From commit ee38311 such a cell goes back to its footprint in
the new flavour, and the stage also swaps the endpoint register where no
path cell can slow further, and drivers of nets over the slew limit. The
steps of the second attempt are listed below.

::

    eco: hold pass 0, 144 endpoints under 3 ps, 155 cells slower
    eco: hold pass 1, 7 endpoints under 3 ps, 4 cells slower
    eco: hold pass 2, 4 endpoints under 3 ps, 1 cells slower
    eco: u_direct.s2_mvp0_y\[0\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, hold -1.3 ps
    eco: slew pass 0, 68 drivers of nets over the limit, 65 faster
    eco: slew pass 1, 23 drivers of nets over the limit, 7 faster
    eco: place20937 back from BUFx6f_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL

``repair_timing`` swapped 52 cells to faster flavours for setup. The
flow's own timing before and after the stage, with the extracted
parasitics, is given in the following table.

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
Setup, SS (ps)         -39.3 (58)      +5.8
Setup TNS, SS (ps)     -394.0          0
Hold, SS (ps)          +6.3            +21.1
Setup, FF (ps)         +202.8          +202.8
Hold, FF (ps)          -21.2 (144)     -8.8
Worst slew, SS (ps)    421.3           379.4
=====================  ==============  ==============

The database of that attempt lost its wires on 865 nets. Sign-off's LVS
check found them as 978 open nets, such as ``net18041``, whose pin on
``place18040`` no longer reached ``_073798_``, and 26 shapes of the
database that were missing from the GDS.

::

    fail opens: 978 of 106103 nets open: net18041 (place18040/A on M1 at 129.421 83.502 um does not reach _073798_/A), ...

Every such net touched a swapped cell. ``global_route -end_incremental``,
which the session needs so that a swap does not crash, reroutes the nets
that a swap marks and drops their detailed wires. The sign-off run was
stopped, and from the next commit the stage writes its swaps to a file and
applies them to the routed database in a second session without the
router, which checks that every routed net keeps its wires. Two other
attempts stopped on faults of the scripts themselves, a variable name that
the block's script shared with the library's and escaped cell names read
back as a Tcl list. The last attempt gave this line:

::

    eco: 277 swaps applied, every routed net kept its wires, in 0.1 min

The worst remaining hold path at FF is a scan link from the east strip's
``u_ref_east.q[295]_reg`` to ``u_decision.g_own[2].u_cost.folded_x[10]_reg``
on a direct wire, whose capture register is clocked 60 ps after the strip's.
No cell on it has a slower flavour, and the capture register's slower
flavour gains 2.8 ps at the cost of setup below its margin. Only a hold
buffer would close it, and a buffer needs the routed database routed again.

6. Own checks
=============

The project's own checks on the final database gave the following
results.

==================  ======  ===========================================================
Check               Result  Figures
==================  ======  ===========================================================
check-final         pass    17 of 17 items; utilization 51.56% placed and 55.17% routed,
                            SLVT 6.3%, 5,031 hold buffers, 366.8 um2, 2.16% of the cell
                            area
clock-report        fail    skew 133.1 ps at SS and 109.8 ps at FF, latest sink 377.4 ps
                            at SS and 266.7 ps at FF
scan-shift          pass    8 chains of 2,671 or 2,672 flops shifted in 5,408 cycles
four-state          pass
views               pass    every view written and read back (integration notes,
                            section 2)
==================  ======  ===========================================================

The clock report's lines for the earliest and the latest sink at SS are
these.

::

    SS     clk      21312     244.2     377.4     133.1      80.0
    SS clk: earliest sink u_col_mem0.u_macro/clk (macro) at 244.2 ps
    SS clk: latest sink u_direct.s2_mvp1_y\[2\]_reg/CLK (register) at 377.4 ps

The latest register sits behind the leaf buffer ``clkbuf_leaf_101_clk_regs``,
whose stage takes 92.7 ps at SS, three times an ordinary leaf, after a
``BUFx16f`` that drives 46.5 fF. Macros ``u_col_mem0`` and ``u_col_mem2``
arrive 63 ps before the register mean, where the tap search aimed at 20 ps
before it and reached only -35 ps with placement parasitics. The two
extremes are thus a macro on its tap and a register behind one slow leaf,
while every edge register group lies within 40 ps of the mean (integration
notes, section 5).

7. Sign-off
===========

The complete run, ``signoff run signoff/blackbuck_md.toml -j 12 --record``,
ran on the final database of commit 7432446 and ended with this line.

::

    SIGNOFF FAIL blackbuck_md (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The result of each check is given in the following table, with the tool's
summary lines in ``route_4/signoff.txt``.

===========  ==========  ==================================================
Check        Result      Figures
===========  ==========  ==================================================
lock         pass
design       pass
bench        pass        12 runs, 213 cycles a macroblock
coverage     pass        lines 99.7%, branches 99.1%
mutants      pass        28 of 30, 19 of 20 in control, the same three
                         survivors as in run route 2
gatesim      pass        24 runs on the synthesised and the final netlist
size         pass
equiv        pass        with ``scan_en`` and ``test_mode`` at 0
rtl          pass
structure    pass        the listed latch, constant outputs, unread inputs
crossings    pass        with the entry for the new last flop of chain 7
placement    pass
macros       pass
grid         pass
routing      pass        no violation, open or short
antenna      n/a         the kit has no antenna rules
power        pass        129.5 mW, activity of the workload run
ir           pass        VDD 0.80% (5.61 mV), VSS 0.83% (5.84 mV)
drc          pass
lvs          pass
corners      pass        SS, TT and FF, one set of RC rules
parasitics   pass
slack        fail        hold in ``func`` at FF -8.8 ps (pending row), hold
                         in ``shift`` -10.7 ps at SS, -9.4 ps at TT and
                         -8.8 ps at FF (no pending row at the run's start)
clocks       pass        port registers within 35.5 ps of the mean at SS
                         (at most 45.5), clock slew 43.7 ps at TT (at most
                         60)
electrical   open        slew over the limit on 120 pins at SS, 85 at TT
                         and 113 at FF; capacitance met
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

The worst slack of each mode and corner is given in the following table.

=====  ======  ================  ==================
Mode   Corner  Setup (ps)        Hold (ps)
=====  ======  ================  ==================
func   SS      +5.8              +18.6
func   TT      +161.6            +5.5
func   FF      +219.8            -8.8 (19 ends)
shift  SS      +4,729.3          -10.7 (1 end)
shift  TT      +4,780.2          -9.4 (4 ends)
shift  FF      +4,807.8          -8.8 (38 ends)
=====  ======  ================  ==================

Against run route 2, setup at SS went from -72.9 to +5.8 ps, hold in
``func`` at FF from -19.6 to -8.8 ps and in ``shift`` at SS from -172.9 to
-10.7 ps. The router left no violation, and DRC and LVS pass. The static
drop is 0.80% on VDD and 0.83% on VSS at 130 mW (0.56% and 1.60% in run
route 2).

In ``func`` at FF, the scan link of section 5 is the worst of 19 misses.
Others are input paths from ``scan_in[7]`` (-4.9 ps) and from ``pred_data``
bits into ``u_pred_in.cur0_wdata`` (up to -2.7 ps), whose input and hold
buffers are RVT already. The input delays count from the reference
register that sign-off's SDC procedure picks near the mean, in the west strip,
whose clock arrives at 171.5 ps at FF, while the two capturing registers'
clocks arrive 20.2 and 28.6 ps later.

The ECO stage did not see these input paths fail. Its session loads SS
and FF together, and the SDC procedure that sets the port budgets then takes
``u_decision.frame[0][3]_reg`` as the reference register of ``clk``, while
a session with FF alone takes ``g_lane[1].u_lane.g_column[0].dif23[4]_reg``
and sign-off's FF timing took a register of the west strip, 16 ps before
the FF mean. Port budgets, and so hold at the inputs, therefore differ
between the stage and sign-off.

The hold misses in ``shift`` are those of ``func`` and paths between
``u_regs`` and the APB bridge, which only ``shift`` times, since the clocks
are asynchronous in ``func``. The worst, at SS, runs from
``u_regs.ack_reg`` through an RVT inverter into
``u_apb_bridge.u_ack_sync.sync_meta_reg``. The ECO stage reads the
``func`` constraints alone, so it never saw these paths, although the
launching register (LVT) has a slower flavour left.

The 120 pins over the slew limit at SS lie mostly on a few high-fanout nets,
such as the net into ``_074783_/C`` and its neighbours at 359 ps, which
repair at global route, on estimated parasitics, did not buffer. The ECO
stage cannot add a buffer.

8. Next steps
=============

Each open item has a cause that the next run can act on:

* Hold in ``shift``: a second pass of the ECO stage on the ``shift``
  constraints, with the ``func`` setup margin held.
* Hold at the inputs: the ECO stage's hold passes run with one corner
  loaded at a time, so that the port budgets count from the reference
  register that sign-off uses.
* Hold in ``func`` on the scan link from the east strip: hold repair at
  global route with a larger margin on scan inputs between the strips and
  the core, or chains that end a strip's registers on a register of the
  strip's own tree.
* Slew: repair at global route with a slew margin, so that the routed
  slews stay under the limit.
* Skew and insertion: a stronger parent or a closer leaf for the slow
  leaf, and taps for ``col_mem0`` and ``col_mem2`` through a delay stage.


