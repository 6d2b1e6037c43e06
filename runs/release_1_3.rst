.. ===========================================================================
.. release_1_3.rst
.. Release 1.3: make signoff and make views from a clean checkout
.. ===========================================================================

=======================================================
Release 1.3: the clean-checkout sign-off run
=======================================================

1. Run
======

The RTL of release 1.3 is frozen at commit adb8e1f. Its record run was
made in a clean clone of the repository with an empty build folder, on 8
threads and 12 in detailed routing. ``make route`` ran at commit 2509295,
and ``make signoff`` then ran in the same clone, fast-forwarded to commit
c59f915 without local changes. The commits between them change only the
ECO stage's scripts, the four-state check and the documents, so every
stage up to ``route`` was up to date by the content of its inputs. During
the ECO stage the clone was fast-forwarded again, to 72e3638, for the
sign-off figures of ``runs/signoff.csv`` alone (``runs.rst``, footnote
23). ``make views`` and ``make picture`` ran on the same database while
sign-off ran. The detailed route was held for 6 minutes while an ECO trial
used the machine's memory.

The stage times are given in the following table.

==============  ==========  ==============================================
Stage           Time (s)    Note
==============  ==========  ==============================================
synth           286
floorplan       237
gplace          1,301
resize          171
place           35
clock           1,510
groute          3,262
route           5,941       0 violations, 6 minutes held
eco             8,666       105 swaps, 8 repeaters, 1 driver resized, 6
                            delay cells, 4 attempts
final           96
gds             37
views           about 700   read back in fresh sessions
==============  ==========  ==============================================

Every database up to ``route`` is byte-identical to that of run route 15
(the main build folder), except the clock stage's, in which 3 bytes differ;
its log reports 34,807 instances mirrored in detailed placement against
34,808 in run route 15 (and 34,806 in an earlier clean clone). The
global-route and routed databases are byte-identical again, so the ECO
stage of this run started from run route 15's routed database, as the
fifth ECO start of ``route_15.rst`` did.

2. ECO stage
============

The ECO stage ran by make from its first pass to its fourth repeater
attempt, with the constraints read after the extracted parasitics and the
loop rules of commit 7c4080f. It followed the fifth ECO start of
``route_15.rst`` step for step through the second attempt's place step.
The three swap passes wrote 105 swaps, three of them on clock cells, and
six hold endpoints of ``u_pred_in`` and the scan chain took ``HB1xp67``
delay cells. In the second attempt the four held nets beside old loads of
``net17113`` were routed again with the changed nets, and its far loads
came under the limit. ``fanout27996`` (``BUFx3``) kept its input wire, and
the new wire of ``net27995`` met held scan-enable nets of 40 pins at the
clock gates' pins, so ``net27995`` stayed on its wire from the third
attempt on. The third attempt's splice check found 6 markers, and the
fourth spliced 32 nets with none. The stage's own timing then gave:

::

    eco route: 4 pins over the slew limit after the repeaters: u_decision.u_copy_gate.u_icg_split275/ENA
        u_decision.u_copy_gate.u_icg_split274/ENA u_decision.u_copy_gate.u_icg_split277/ENA
        u_decision.u_copy_gate.u_icg_split276/ENA
    worst slack max 10.1
    worst slack min 2.9

The last scratch route reported 4 um of wire on M8, which the guides do
not allow and sign-off's routing check fails; commit 9373613 sets the
scratch route's top layer to M7 and has not been run.

3. Sign-off and own checks
==========================

The sign-off command (12 jobs) was stopped at the session's end, after 25
of its checks had reported (``release_1_3/signoff.txt``). Every check that
reported passed except two:

::

    OPEN  electrical   11 of 13 items passed, 2411 s
            fail slew/func/SS: 4 pins over; worst u_decision.u_copy_gate.u_icg_split275/ENA 0.3228 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed, 2422 s
            fail pending/*: nothing fails under the pending row blackbuck_md:slack: remove the row

Timing was met in every mode and corner, as the following table gives.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +10.1 ps    +169.4 ps   +230.7 ps   +21.8 ps    +12.3 ps    +3.0 ps
shift      +4,696 ps   +4,763 ps   +4,802 ps   +12.3 ps    +8.2 ps     +3.0 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

Routing, clocks, sdc, constrained, exceptions and record had not reported.
The own checks ran in the same clone beside sign-off (``make own``). The
four-state check, the round-trip check (251, 252 and 243 cycles at
R = 196, loop 38), the APB reset bench (22 tests), the elaboration check,
scan shift (8 chains of 2,658 or 2,659 flops) and the clock report
(69.5 ps of skew and a latest sink at 332.1 ps at SS, 53.2 ps and
221.3 ps at FF) passed. The final-database check had not finished. The
views were written and read back (``release_1_3/views.txt``): 1,795 signal
pins, 104,369 instances, ``clk`` to ``dec_valid`` 498.4 ps at SS and
289.8 ps at FF at the smallest load.

4. Second record run
====================

The second record run used the same clone and build folder, fast-forwarded
to the ECO rules of d7391fc, with every stage up to ``route`` up to date by
content, to mend the two misses of the first. In d7391fc a branch of the
scan enable (every load an SE pin or a buffer input) may lose its wire and
be routed with the changed nets at any size, and commit 9373613 had given
the scratch route a top layer. The first start stopped at its first
scratch route, 32 minutes in:

::

    [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

A block read from DEF has no routing layers (``getMaxRoutingLayer`` gave
-1), which is why the router of the first record run could use M8.
Commit 69ba2e5 sets M2 to M7 by ``set_routing_layers`` in the scratch
session, after which the block reads 7. A trial of the scratch route alone
on the first attempt's files then ran without an error and left the same
markers as the first record run's first attempt.

The second start ran the stage again from its first pass. The swap passes
and the first attempt repeated those of the first record run, and the
first attempt's route met ``net22618`` (40 pins) at a clock gate's enable
pin, so the second attempt routed that scan-enable branch again with the
changed nets. Its route settled at 14 shorts on M2, every one between
``net22618`` and a held enable net at a clock gate's SE pin:

::

    eco route: the router left Short on M2 at (215.5810, 147.3300) (215.5950, 147.3390) between net22547 net22618
    eco route: the router left Short on M2 at (202.6210, 141.0840) (202.6350, 141.1020) between net22618 net27995
    eco route: the router left Short on M2 at (220.6570, 152.6940) (220.6710, 152.7120) between net22618 net22693

The third attempt took those shorts as keep-outs and its route stood at 17
violations after nine passes. The loop has no rule that gives such a net
its old wire back, so it would have ended after six routes with markers,
and the run was stopped. Commit 8e09023 takes the rule back.

The cause lies upstream. On the global-route database that both record
runs share, the stage's own global routes already give 32 pins over the
slew limit, 30 of them clock-gate enables, with 333.1 ps at
``u_icg_split275/ENA`` behind ``fanout27996``, a ``BUFx2`` that repair
inserted for the fanout limit. Repair at global route placed its new cells
and routed them again, but did not measure the slew on the new routes.
Run route 16 (``route_16.rst``) repairs the slew once more on them.

5. Third record run
===================

The third record run is a fresh clone of the repository with an empty
build folder, on 8 threads and 12 in detailed routing. ``make groute`` ran
at commit 679f994, beside run route 16's ECO stage, and ``make route`` and
``make signoff`` at 802982a, whose only change is the empty
``signoff/pending``. The stage times are given in the following table.

==============  ==========  ==============================================
Stage           Time (s)    Note
==============  ==========  ==============================================
synth           165
floorplan       176
gplace          964
resize          132
place           26
clock           911
groute          2,966       beside run route 16's ECO stage
route           5,023       0 violations
eco             5,383       the same swaps, repeaters and three
                            attempts as run route 16
final           84
gds             29
==============  ==========  ==============================================

Every database up to ``route`` is byte-identical to run route 16's, except
the clock stage's, as in the first record run, and the global-route and
routed databases are byte-identical again. The ECO stage therefore starts
from the database on which run route 16 passed sign-off.

The ECO stage repeated run route 16's step for step, with 80 swaps, 15
repeaters and delay cells and three repeater attempts, and ended:

::

    eco route: 0 pins over the slew limit after the repeaters:
    worst slack max 9.1
    worst slack min 3.2

The ECO and final databases and the netlist are byte-identical to run
route 16's. The two GDS files have the same length and differ in 1,188
bytes, the first of them in the library header's date fields; they were
not compared further. The run was stopped in the sign-off command, before
any check had reported, and its build folder was lost with the machine.
It gives no sign-off result and no own check, so release 1.3 was not
signed off from a clean checkout by this run.

6. Fourth record run
====================

The build folders of run route 16 and of the third record run were gone
from the machine, so the fourth record run built release 1.3 again from a
fresh clone of commit 464af9a into an empty build folder, on 8 threads and
12 in detailed routing, on a machine of the same kind. ``make gds`` ran
every stage, and ``make signoff`` followed in the same clone with every
stage up to date. The RTL checks (four-state, round trip, APB reset and
elaboration) ran by their make targets in the same clone during synthesis.
``make views``, scan shift, the clock report and the final-database check
ran by their make targets beside the sign-off command. The stage times are
given in the following table.

==============  ==========  ==============================================
Stage           Time (s)    Note
==============  ==========  ==============================================
synth           196
floorplan       173
gplace          939
resize          130
place           31
clock           1,054       34,807 instances mirrored, as in the first
                            record run
groute          2,662       32 pins over the slew limit after repair, 0
                            after the second repair, setup +1.0 ps,
                            hold +3.8 ps
route           6,279       0 violations
eco             6,328       80 swaps, 15 repeaters and delay cells, three
                            attempts
final           100
gds             30
views           538         read back in fresh sessions
==============  ==========  ==============================================

The stages to the GDS took 17,922 s (5.0 hours). The figures of the
global route, the clock report and the ECO stage repeat run route 16's,
and the ECO stage followed it step for step: 76, 79 and 80 swaps in the three passes, 16 repeaters placed in the
first attempt, 8 markers at the changed nets after the second, 31 nets
spliced with none in the third, and

::

    eco route: 0 pins over the slew limit after the repeaters:
    worst slack max 9.1
    worst slack min 3.2

The sign-off command (12 jobs) ended as follows (``record_4/signoff.txt``).

::

    PASS  electrical   13 of 13 items passed, 1398 s
    PASS  slack        42 of 42 items passed, 1405 s
    PASS  clocks       16 of 16 items passed, 3802 s
    PASS  ir           2 of 2 items passed, 3968 s
    PASS  routing      6 of 6 items passed, 4525 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures read here equal run route 16's: setup +9.1 ps
at SS, +170.9 ps at TT and +230.7 ps at FF, hold +21.0, +12.2 and +3.2 ps,
worst slew 315.9 ps at ``wire22105/A``, 0.78% and 0.59% static drop,
26.5 ps of port skew at SS, 104,420 placed cells, 16,912 um2 of cell area
and 123.74 mW. The record check passed against ``runs/signoff.csv`` as
committed. The own-check step of ``make signoff`` was still running when
this record was written, after every own check had passed by its make
target as given below.

The own checks all passed (``record_4/``). The four-state check passed
with both power-up resets, the round-trip check gave 251, 252 and 243
cycles a macroblock at R = 196 with a loop of 38 cycles, the APB reset
bench passed its 22 tests and the elaboration check refused every
``LANES`` but 2. Scan shift passed through the 8 chains of 2,658 or 2,659
flops in 5,382 cycles. The clock report gave a skew of 70.4 ps and a
latest sink at 331.9 ps at SS, and 52.4 ps and 221.2 ps at FF. The
final-database check gave 5.6% SLVT cells and hold buffers of 2.55% of the
cell area. ``make views`` read back 1,795 signal pins, 104,438 instances,
and ``clk`` to ``dec_valid`` in 494.2 ps at SS and 287.8 ps at FF at the
smallest load. Each of these excerpts equals run route 16's, and
``make picture`` wrote a picture byte-identical to ``runs/final.png``.
