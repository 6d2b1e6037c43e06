.. ===========================================================================
.. route_2.rst
.. Routed run from an empty build folder, and complete sign-off
.. ===========================================================================

=================================================
Run route 2: rebuilt route and complete sign-off
=================================================

1. Run
======

Run route 2 is the flow of commit cfe63e4 (the frozen RTL of commit 9068e11
and the flow scripts of run route 1) rebuilt by ``make gds`` from an empty
build folder on a new machine, with 8 threads up to global routing and 12
in detailed routing. The complete sign-off run followed on its final
database. A 24 GB swap file was on the machine, since the router's second
pass needs about 48 GB at 12 threads.

2. Clock stage and global route
===============================

The stages up to the clock tree repeated run route 1 exactly: 70 clock gates
split into 1,568 copies, 580 setup endpoints and 149 buffers, 5,345 hold
endpoints and 6,620 hold buffers, +13.0 ps of setup and -8.9 ps of hold with
placement parasitics. Global routing then differed slightly from run route 1
(1,502,630 um of wire against 1,502,323 um) and again ended with no
overflow.

::

    M6             1311482        367689           28.04%             0 /  0 /  0
    Total          7209455       2249614           31.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1502630 um

Repair with routing parasitics found fewer hold endpoints than in run route
1 and ended further from zero in setup, as the following table shows. The
cause of the difference between the two runs was not found. Both started
from equal clock-stage figures, but the databases themselves were not
compared.

==========================  ===========  ===========  ===========  ============
Step                        WNS (ps)     TNS (ps)     Hold (ps)    Hold buffers
==========================  ===========  ===========  ===========  ============
route 1, after repair       -35.6        -846.1       -20.2        1,158
route 2, before repair      -75.1        -3,128.6     -52.2
route 2, after repair       -59.6        -1,786.0     -14.1        224
==========================  ===========  ===========  ===========  ============

3. Detailed route
=================

The router ran its first two passes on 12 threads, as in run route 1, in
77.9 minutes at a peak of 47.7 GB. The first pass left 42,977 violations
and the second 6,615, against 6,637 in run route 1. The classes after the
second pass are given in the following table, from the router's own table
(``route_2/detailed_route.txt``).

======================  ======  ======  ======  ======  =======
Class                   M2      M3      M4      Other   Total
======================  ======  ======  ======  ======  =======
End-of-line keepout     2,037   487     519     27      3,070
Metal spacing           123     857     80      63      1,123
Recheck                 496     404     56      9       965
End of line             457     145     104     10      716
Short                   301     81      70      13      465
Cut spacing table       0       0       0       276     276
Total                   3,414   1,974   829     398     6,615
======================  ======  ======  ======  ======  =======

Nearly all of them lie on M2 to M4. By the router's report, 5,330 lie in
the spine between x = 90 and 240 um, 3,357 of them from x = 180 to 240 um,
in front of column R1. The
router was stopped after its second pass because a third did not fit the
machine's memory at this thread count (section 4 of ``route_1.rst``), so
these are left to a routing ECO. Fill placed the filler cells of all three
flavours (736,158 cells), and the GDS was streamed in 31 s.

4. Sign-off
===========

The complete run, ``signoff run signoff/blackbuck_md.toml -j 12 --record``,
took 102 minutes and ended with this line.

::

    SIGNOFF FAIL blackbuck_md (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The result of each check is
given in the following table, with the tool's own summary lines in
``route_2/signoff.txt``.

===========  ==========  ==================================================
Check        Result      Figures
===========  ==========  ==================================================
lock         pass
design       pass
bench        pass        12 runs, 213 cycles a macroblock
coverage     pass        lines 99.7%, branches 99.1%
mutants      pass        28 of 30, 19 of 20 in control
gatesim      pass        24 runs on the synthesised and the final netlist
size         pass
equiv        pass        with ``scan_en`` and ``test_mode`` at 0
rtl          pass        6 of 67,320 points by 20,000 random cycles
structure    pass        the listed latch, constant outputs, unread inputs
crossings    pass
placement    pass
macros       pass
grid         pass
routing      open        5,634 markers in 30 rules and 431 shorts, no
                         open net, nothing above M7 or M9
antenna      n/a         the kit has no antenna rules
power        pass        126 mW, activity of the workload run
ir           pass        VDD 0.56% (3.94 mV), VSS 1.60% (11.2 mV)
drc          open        727 markers in 11 rules, on 116 of 578 windows
lvs          open        358 shorts
corners      pass        SS, TT and FF, one set of RC rules
parasitics   pass
slack        open        9 of 42 items miss, table below
clocks       open        port registers 65.7 ps from the mean at SS, clock
                         slew 181 ps at TT
electrical   open        548 pins over the slew limit at SS, one over the
                         capacitance limit
sdc          pass
constrained  pass
exceptions   pass
levels       n/a         no hardened block
goals        pass        213 cycles a macroblock, at most 256
faults       n/a         no planted fault is listed
record       n/a         16 figures written to ``runs/signoff.csv``
rebuilt      n/a         no committed view is listed
frozen       n/a         nothing is frozen
===========  ==========  ==================================================

The ir item failed only because the pending row written before the run
expected a miss. With that row removed, ``signoff run --only ir`` on the
same database passed, 2 of 2 items.

The worst slack of each mode and corner is given in the following table,
with the worst paths in ``route_2/paths.txt``.

=====  ======  ==================  ==================
Mode   Corner  Setup (ps)          Hold (ps)
=====  ======  ==================  ==================
func   SS      -72.9 (217 ends)    +5.6
func   TT      +148.9              -11.5 (5 ends)
func   FF      +221.2              -19.6 (148 ends)
shift  SS      +4,641.7            -172.9 (29 ends)
shift  TT      +4,727.1            -144.1 (34 ends)
shift  FF      +4,774.6            -129.0 (177 ends)
=====  ======  ==================  ==================

5. Diagnosis
============

Setup at SS misses on 217 endpoints by 3.40 ns in all, the worst from
``u_decision.load_quadrant[1]_reg`` to ``u_decision.key_sum[0][16]_reg``.
The repair at global route had left -59.6 ps, and no repair ran on the
routed parasitics, so the run ends 13 ps further from zero.

Hold in ``func`` misses by at most 19.6 ps at FF, on scan paths such as
``u_decision.vectors[258]_reg`` to the SI pin of
``u_decision.g_own[2].nb_b[15]_reg``. In ``shift`` the worst holds are on
paths from the ``pclk`` registers of the APB bridge to the ``clk``
registers of the register block (``req_wdata`` to ``access_wdata``). The
two clocks are asynchronous in ``func``, so the flow's hold repair, which
reads the ``func`` constraints, never saw these paths. In ``shift`` both
clocks come in phase from the tester, and ``clk`` reaches these registers
about 225 ps after ``pclk`` reaches the bridge's. The output hold of ``scan_out[7]``, the last
``pclk`` flop of chain 7, is the same case.

The worst slew, 2.965 ns, is on the net of one ``TIELOx1`` cell that feeds
the 13 buffers of the constant outputs and unused write-data bits of the
macros across the die. Synthesis maps every constant 0 to this one cell
(``hilomap -singleton``), and no stage splits it per load. The other
547 pins at SS reach at most 0.79 ns, on nets whose routed parasitics no
repair has seen.

The clock report on the routed tree gives 250.9 to 406.4 ps at SS, a skew
of 155.5 ps, and 167.3 to 280.5 ps at FF (113.1 ps). The latest sinks are
the macros of the inner columns (``u_cur_mem0`` 363.5 ps) and the east
reference stage (``ref_out`` up to 366.1 ps), which also set sign-off's
port-register miss. The placed tree with estimated wires had given 268.5 to
431.2 ps at SS. A first reading of the routed tree gave 142.6 to 216.1 ps
because the script's extraction had not reached the timer (the script
was corrected and run again).

The router's violations lie on M2 to M4 in the spine, most densely in front
of column R1, and the DRC markers and LVS shorts are expected to come from
them. M6.W.2, the largest DRC rule, flags M6 wider than 640 nm in the
vertical direction, with its first markers at x = 218 to 224 um. Its cause
was not read yet.

6. Next
=======

* A routing ECO stage on the routed database: more router passes on fewer
  threads, then repair of slew, capacitance, setup and hold on the
  extracted parasitics, with the changed nets routed again.
* Hold repair that also reads the ``shift`` constraints, so that the
  ``pclk`` to ``clk`` paths and ``scan_out[7]`` are repaired.
* One tie cell for each load of the constant nets.
* The tree: the inner-column macros and the east strip are the late sinks.
* The frozen outline of the specification, 332.64 x 166.32 um.
