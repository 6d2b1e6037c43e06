.. ===========================================================================
.. runs.rst
.. Table of the flow runs of Blackbuck-MD
.. ===========================================================================

=====================
Blackbuck-MD runs
=====================

1. Runs
=======

Every run of the flow that decided something is listed below, with the
stage that it reached. Up to placement, slack is setup slack at the slow
corner with placement parasitics and ideal clocks, and hold is the worst
hold slack with ideal clocks. For a routed run the figures are sign-off's,
with extracted parasitics, the worst over both modes and corners.

=========  ========  ========  ==========  ==========  ==========  ========  ===========  ==========
Run        Commit    Stage     WNS (ps)    TNS (ns)    Hold (ps)   Overflow  DRC          Cell area
=========  ========  ========  ==========  ==========  ==========  ========  ===========  ==========
place 1    75e5e05*  placed    -565.5      -418.7      +10.7       not run   not run      14,257 um2
place 2    3b3d428*  placed    -570.6      -520.2      +12.6       not run   not run      14,233 um2
place 3    988c411*  placed    -387.5      -117.2      +15.5       not run   not run      14,101 um2
place 4    69447f7*  placed    -353.3      -52.5       +13.8       not run   not run      14,435 um2
place 5    16a4fec   placed    +16.6       0           +15.5       not run   not run      14,525 um2
place 6    3cac427*  placed    +10.8       0           +15.5       not run   not run      15,170 um2
clock 1    091a7b9   clock     +13.0 (1)   0 (1)       -8.9 (1)    not run   not run      16,711 um2
route 1    cfe63e4   GDS       -35.6 (2)   -0.85 (2)   -20.2 (2)   0         6,637 (3)    not read
route 2    cfe63e4   sign-off  -72.9       -3.40       -172.9 (5)  0         727 (4)      17,149 um2
route 3a   e411b4a   groute    -227.1 (2)  not read    not read    not read  not run      not read
route 3    e411b4a+  droute    -23.6 (2)   -0.09 (2)   -5.6 (2)    0         2,667 (6)    not read
route 4    7432446   sign-off  +5.8        0           -10.7 (7)   0         0 (8)        16,975 um2
route 5    a85bdf3   sign-off  -17.6 (9)   -0.02       +3.1        0         0 (8)        17,182 um2
route 6    0cdeddf+  sign-off  +5.2        0           +3.1        0         0 (8)        17,182 um2
route 7    434ee4b+  partial   +5.2        0           +3.1        0         28,106 (10)  not read
route 8    81a6624+  partial   +5.2        0           +3.1        0         not run      not read
1.0        81a6624   sign-off  +5.2        0           +3.1        0         0 (11)       17,183 um2
route 9    07b90be+  sign-off  +5.2        0           +3.1        0         0 (12)       17,183 um2
1.1        3391cbe   sign-off  +5.2        0           +3.1        0         0 (13)       17,183 um2
clock 3    78f3c0c   clock     +17.8 (1)   0 (1)       +2.8 (1)    not run   not run      not read
route 10   78f3c0c   sign-off  -0.3 (14)   -0.0003     +4.5        0         0 (15)       17,038 um2
route 11   6c6a664+  sign-off  +8.1 (16)   0           +4.6        0         0 (15)       17,039 um2
1.2        6c6a664   sign-off  +8.1        0           +4.6        0         0 (15)       17,039 um2
place 7    14acc9e   placed    +20.3       0           not read    not run   not run      not read
route 12   14acc9e   droute    -36.7 (2)   -0.05 (2)   -0.6 (2)    0         0 (17)       not read
route 13   ce36e72   ECO       +10.2 (18)  0 (18)      +0.2 (18)   0         6 (19)       not read
route 14   d9587f2   ECO       +10.2 (18)  0 (18)      +0.2 (18)   0         26 (20)      not read
route 15   adb8e1f   droute    -31.9 (2)   -0.05 (2)   +3.8 (2)    0         0 (21)       not read
route 15b  6bd85a5+  sign-off  +10.0 (22)  0 (22)      -1.7        0         0 (21)       not read
route 15c  7c4080f   ECO       not read    not read    not read    0         not run      not read
1.3        72e3638   partial   +10.1       0           +3.0        0         not read     not read
1.3b       69ba2e5   ECO       not read    not read    not read    0         17 (24)      not read
route 16   679f994   sign-off  +9.1        0           +3.2        0 (25)    0 (25)       16,912 um2
1.3c       802982a   GDS       +9.1 (26)   0 (26)      +3.2 (26)   0         0            not read
1.3d       464af9a   sign-off  +9.1        0           +3.2        0         0 (27)       16,912 um2
=========  ========  ========  ==========  ==========  ==========  ========  ===========  ==========

(1) Clock stage with placement parasitics and propagated clocks, setup at
SS and hold at FF, from the flow's own timing.

(2) After repair at global route, with global-route parasitics, from the
flow's own timing. No sign-off run of route 1 finished.

(3) The router's violations after its second pass.

(4) Markers of the kit's DRC deck in the 116 windows that sign-off ran,
over 11 rules. The router left 6,615 violations, and LVS found 358
shorts.

(5) Shift mode at SS, on paths from ``pclk`` to ``clk`` registers. The
worst hold in ``func`` is -19.6 ps at FF.

(6) The router's violations 30% of the way through its third pass, when
the machine was shut down.

(7) Shift mode at SS, on one path into the acknowledgement synchronizer.
The worst hold in ``func`` is -8.8 ps at FF.

(8) No marker of the kit's DRC deck in the windows that sign-off ran. The
router left no violation, and LVS passed.

(9) Setup in ``func`` at SS on one endpoint, which the ECO stage's own
timing did not show. Hold is met in both modes at every corner.

(10) Markers of the kit's DRC deck in the windows that sign-off ran, over
five rules, and 28 shapes of the database missing from the GDS, since the
ECO stage's repeater step saved a database whose wires extraction had
reordered. LVS failed on the same 28 shapes.

(11) No marker of the kit's DRC deck in the windows that sign-off ran, and
LVS passed. Sign-off's routing check found 2 corner-spacing markers on M3
next to the one net that the ECO stage routed in its scratch copy.

(12) No marker of the kit's DRC deck in the windows that sign-off ran, LVS
passed, and sign-off's routing check found no violation. The routing check
failed only on the pending row of release 1.0's two markers.

(13) No marker of the kit's DRC deck in the windows that sign-off ran, LVS
passed, and sign-off's routing check found no violation: SIGNOFF PASS.

(14) Setup in ``func`` at SS on one endpoint. Sign-off also failed on one
pin at 325 ps of slew and on the power recorded from run route 6.

(15) No marker of the kit's DRC deck in the windows that sign-off ran, LVS
passed, and sign-off's routing check found no violation.

(16) SIGNOFF PASS, from ``signoff run`` by hand on the main build folder
after the ECO stage's route steps ran by hand on run route 10's routed
database.

(17) The router's violations after its last pass. The ECO stage did not
finish, and its own clock report on the routed database fails skew at SS
(104.7 ps, ``route_12.rst``).

(18) The ECO stage's own timing on extracted parasitics after its third
swap pass, setup at SS and hold at FF. Its clock step takes the skew at
SS from 104.7 to 69.8 ps (``route_13.rst``).

(19) The scratch route's violations after the second attempt of the ECO
stage's repeater step, all at the load pins of three repeater nets. The
stage did not finish.

(20) Markers of the router's rule check at the changed nets on the
spliced database of the second attempt, whose scratch route ended at
zero violations. The third attempt was stopped with the session.

(21) The router's violations after its last pass. The ECO stage stopped
at a hold endpoint on a port in its first pass and was started again
(``route_15.rst``).

(22) The fourth start of run route 15's ECO stage, from the ECO stage's
own timing at SS; sign-off's setup figure was not reported before the
session ended. Hold is sign-off's, at FF.

(23) Release 1.3's record run (``release_1_3.rst``): ``make route`` at
2509295 and ``make signoff`` at c59f915 in one clean clone, whose
``runs/signoff.csv`` was renewed to 72e3638 during its ECO stage, from
three ``signoff run --only ... --record`` runs on run route 15's final
database (bench, size and placement; power, constrained and exceptions;
routing). Run route 15c is the fifth start of run route 15's ECO stage,
stopped in its second repeater attempt (``route_15.rst``, section 8).

(24) The second record run of release 1.3, in the same clone as the first
(``release_1_3.rst``, section 4): the router's violations after the third
repeater attempt's route, when the run was stopped. Its first start, at
d7391fc, stopped at the first scratch route (DRT-0510).

(25) Run route 16 reruns the global-route and detailed-route stages of
run route 15 in the main build folder with a second slew repair on the
global routes (``route_16.rst``), at commit 51585ea. ``make signoff`` at
679f994 then ran the ECO stage and sign-off in the same folder: SIGNOFF
PASS with 29 checks passed, no marker of the kit's DRC deck in the windows
that sign-off ran, LVS passed, and sign-off's routing check found no
violation. The folder is not a clean checkout.

(26) The third record run of release 1.3 (``release_1_3.rst``, section 5),
a fresh clone with an empty build folder: the ECO stage's own timing, setup
at SS and hold at FF, and the router's count after the last pass of the
detailed route. The run was stopped in the sign-off command before any
check had reported.

(27) The fourth record run of release 1.3 (``release_1_3.rst``, section 6),
a fresh clone of 464af9a with an empty build folder: ``make gds``, then
``make signoff``, which ended SIGNOFF PASS with 29 checks passed, no
marker of the kit's DRC deck in the windows that sign-off ran, LVS passed
and no routing violation. Every own check passed. This is the signed-off
database of release 1.3.

A commit marked + is that commit's flow with the global-route rule of
commit 554bfe8, except for runs route 6 to 9, which are the ECO stage of
that commit on the routed database of run route 5, and run route 11,
which is the ECO stage of that commit on the routed database of run
route 10. Runs 1.0, 1.1, 1.2 and 1.3d are
releases 1.0, 1.1, 1.2 and 1.3, each built by ``make signoff`` from a clean checkout
into an empty build folder.

A commit marked * is the working tree at that commit, which also held edits
of other units not yet committed. Run place 5 was made from a clean checkout.

2. Records
==========

* ``place_1.rst``: first placement of the RTL, and the decision's pipelining.
* ``place_3.rst``: the second round of pipelining.
* ``place_4.rst``: the synthesis delay target.
* ``place_5.rst``: setup repair, and the placed design that CI rebuilds.
* ``clock_1.rst``: clock tree trials, and the split clock gates.
* ``clock_2.rst``: clock-stage trials against the late gated leaves, with
  the patch of the last one in ``clock_2/``.
* ``route_1.rst``: the first routed run, whose sign-off run did not finish.
* ``route_2.rst``: the same flow rebuilt from an empty build folder, and the
  complete sign-off run, with excerpts of the reports in ``route_2/``.
* ``route_3.rst``: the frozen outline, the spread placement and the new
  clock tree, cut off in detailed routing, and its failed first global
  route (route 3a).
* ``route_4.rst``: the same flow routed to zero violations, the ECO stage,
  and the complete sign-off run, with excerpts in ``route_4/``.
* ``route_5.rst``: late clock leaves tapped again, hold repair over the
  paths between the clocks, repair margins at global route, and the
  complete sign-off run, with excerpts in ``route_5/``.
* ``route_6.rst``: the ECO stage in three fresh passes on run route 5's
  routed database, and its complete sign-off run, with excerpts in
  ``route_6/``.
* ``route_7.rst``: the ECO stage's repeater step for slew, the router's
  memory on a routed database, and the reordered wires that failed LVS.
* ``route_8.rst``: the repeater step without reordered wires.
* ``release_1_0.rst``: release 1.0, ``make signoff`` from a clean checkout
  into an empty build folder, with excerpts in ``release_1_0/``.
* ``route_9.rst``: the repeater step's rule check on the spliced nets and
  the second route around its markers, with excerpts in ``route_9/``.
* ``release_1_1.rst``: release 1.1, ``make signoff`` from a clean checkout
  into an empty build folder, signed off, with excerpts in
  ``release_1_1/``.
* ``clock_3.rst``: clock-stage trials of one tree with one leaf level,
  leaf buffers for the ungated registers and taps behind feed buffers.
* ``release_1_2.rst``: release 1.2, ``make signoff`` and ``make views``
  from a clean checkout of 6c6a664, with excerpts in ``release_1_2/``.
* ``route_10.rst``: the tree of run clock 3 routed from a clean clone, its
  clock report and complete sign-off run, with excerpts in ``route_10/``,
  and run route 11, the ECO stage's changes on its routed database, signed
  off, with excerpts in ``route_11/``.

* ``round_trip_1.rst``: the round-trip check on release 1.2's RTL, the
  cause of its 259 cycles at R = 196, and the RTL of release 1.3.
* ``route_12.rst``: the flow of release 1.2 on release 1.3's RTL, routed,
  its ECO stage unfinished and its clock tree over the skew limit.
* ``route_13.rst``: the ECO stage's clock step, which brings the routed
  skew within the limit, and its repeater step, which did not converge,
  with both clock reports in ``route_13/``, and run route 14, the repeater
  step that leaves an unreachable load on its wire.
* ``route_15.rst``: the second release 1.3 freeze routed with a fanout
  limit in repair, the gate-enable nets that the limit left over the slew
  limit, the ECO stage's stop at a hold endpoint on a port, the nets named
  like an instance that hid the clock tree's wires from the swap passes,
  the repeater step's larger drivers, and the complete sign-off run of the
  fourth start, with excerpts in ``route_15/``, and the fifth start with
  the constraints read after the parasitics.
* ``release_1_3.rst``: release 1.3, ``make signoff`` and ``make views``
  from a clean checkout, four record runs, the fourth signed off, with
  excerpts in ``release_1_3/`` and ``release_1_3/record_4/``.
* ``route_16.rst``: the second slew repair at global route, which leaves
  no pin over the slew limit on the global routes.

``signoff.csv`` holds the main figures of release 1.3, as ``signoff run
--record`` wrote them on run route 15's final database (footnote 23), and
the record check compares later runs with it.

Run place 6 repeated place 5 with the front units' last pipelining (then
uncommitted, since committed as 5778d50 and 9068e11): 94,875 cells, 50.84%
utilization, 2.3% SLVT, worst slack +10.8 ps. Its picture is
``place.png``.

Run place 2 repeated place 1 on RTL from before the first pipelining landed
and decided nothing new.
