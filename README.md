# Blackbuck-MD

Blackbuck-MD is the macroblock inter-partition and direct-mode decision
engine of an H.264 High-profile broadcast encoder. For each macroblock it
computes the 4x4 Hadamard SATD of every partition shape in list 0, list 1
and bi-prediction, derives spatial or temporal direct and skip vectors,
adds the lambda-weighted cost of each vector against its median predictor,
and chooses the macroblock type, the sub-type of each 8x8 quadrant and the
prediction list of each partition. One engine decides one macroblock every
256 cycles of a 1.1 GHz clock, which covers 2160p120 for one encoding pipe.
It is built flat in ASAP7 with 18 SRAM macros.

![Routed layout, release 1.2](runs/final.png)

## Release 1.3, in closure

Release 1.3 keeps the engine at 256 cycles a macroblock at every round trip
that the interface allows. Release 1.2 misses that at the longest one: at
R = 196 cycles from the first request beat to the first direct beat, a B
macroblock takes 259 cycles with spatial direct and 260 with temporal
direct, because its direct stream passes at one costed beat every two
cycles (`runs/round_trip_1.rst`, review finding 43). In release 1.3 the
decision takes both direct costs of a beat in one cycle and the direct
fetch reads ahead, so the 16 direct beats take 17 to 19 cycles once the
macroblock's shape stream has ended, and at most 27 when they begin while
it is still being sent (specification, section 2.4).

The RTL of release 1.3 is frozen at commit adb8e1f. On top of 14acc9e it
takes both APB-side reset synchronizers through a plain `pclk` stage, so
that the bridge's flops see a reset at one edge (finding 45), parks a held
write that an APB reset abandons, so that later accesses are served
(finding 46), builds two lanes only (finding 47) and drops the unused
`bbmd_mv_pred` (finding 48). Each has a test that fails on 14acc9e and
passes on adb8e1f (`make apb-reset`, `make elaboration`). The twelve bench
runs, coverage and mutants pass in sign-off on adb8e1f (three survivors,
the same as release 1.2's), and the round-trip check passes. The
gate-level runs and the equivalence check have not run on its netlists.

Release 1.3 is **not signed off** and not delivered: release 1.2 stays the
delivered database. Run route 15 (`runs/route_15.rst`) built adb8e1f into
an empty build folder and routed it to zero violations. Its ECO stage
first timed the clock tree without the wires of 374 nets named like an
instance, which a SPEF cannot tell apart, and slowed the wrong tree cells
(95.1 ps of skew and a latest sink at 360.1 ps in the own clock report of
that database); every ECO session now renames those nets first. Started
again on the same routed database, the stage met setup (+10.0 ps at SS)
and hold (+3.3 ps at FF) in its own timing with 99 flavour swaps and put 6
repeaters on long wires; it was continued by hand from its fourth
repeater attempt with the state of a loop rule that was added then, so
the committed loop has not run through from its first attempt. Sign-off
on that database (stopped at the session's end after 28 of its checks)
passed lock, design, bench, coverage, mutants, gatesim (24 of 24),
equiv, structure, crossings, placement, LVS, DRC, power, parasitics,
corners and grid, and failed hold at FF by 1.7 ps on one input path
(`pred_valid` to `u_pred_in.port_valid_reg`) and slew on six pins
(`runs/route_15/`). The own clock report gives 69.5 ps of skew and a
latest sink at 332.1 ps at SS (53.2 ps at FF), scan shift and the
final-database check pass, and the four-state check fails: `apb_pready`
and `apb_pslverr` are unknown at the first `pclk` edge of reset, known
from the second, since the bridge's reset now passes a plain stage.
Six pins stay over the 320 ps slew limit: four clock-gate enables of
`u_decision.u_copy_gate` behind a `BUFx2` fanout buffer of 32 loads, and
two far loads of one `BUFx10` net. A larger driver or a shared repeater
mends them on the present wires, but the scratch route of the ECO stage
cannot reach their old load pins among the held wires, so both nets stay
on their wires. Both misses stand in `signoff/pending`, and no release
1.3 database has been built from a clean checkout.

The two releases compare as follows. Release 1.2's figures are from its
record run, release 1.3's from the round-trip check and runs route 13
(RTL of 14acc9e) and 15 (adb8e1f).

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Cycles a macroblock, workload, R = 150 | 213 | 205 |
| Cycles a macroblock at R = 196, B spatial / B temporal / P | **259 / 260** / 250 | 251 / 252 / 243 |
| Decision loop at the ports, worst | 39 | 38 |
| Cells, placed | 92,564 | 93,026 (run route 15) |
| Setup WNS, `func`, SS / TT / FF | +8.1 / +158.0 / +223.6 ps | not run (+10.2 ps at SS in the ECO stage's own timing) |
| Hold WNS, `func`, SS / TT / FF | +31.4 / +14.1 / +4.6 ps | not run (+0.2 ps at FF in the ECO stage's own timing) |
| Setup WNS, `shift`, SS / TT / FF | +4,739.0 / +4,800.5 / +4,834.9 ps | not run |
| Hold WNS, `shift`, SS / TT / FF | +23.9 / +14.1 / +4.6 ps | not run |
| Skew and latest sink at SS | 73.8 ps, 323.4 ps | 69.8 ps, 336.8 ps (ECO stage's swapped database; **104.7 ps** routed, before its clock step) |
| Skew and latest sink at FF | 48.0 ps, 211.3 ps | 48.2 ps, 222.8 ps (same database; 78.3 ps before its clock step) |
| Slew on extracted parasitics | met (318.7 ps worst) | **359.5 ps**, 100 pins over the limit on the routed database of run route 15 (run route 13: **375.6 ps** at 52 load pins of two nets and 2 single loads, left by the ECO stage) |
| Power | 124.89 mW | not run |

## Release 1.2

Release 1.2 is commit 6c6a664 and the delivered database. It is **signed
off**: its record run, `make signoff` from a clean checkout into an empty
build folder, 14,389 s long (`runs/release_1_2.rst`), ended

    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passes: the four-state reset, scan shift, the
final-database check and the clock report, whose skew (73.8 ps) and latest
sink (323.4 ps) at SS meet the specification. `make views` then wrote the
hand-off views of that database and read each back. The clock tree has
one leaf level for every register and taps behind feed buffers
(specification, section 8), and the ECO stage moves a new repeater at
whose pin the router leaves a violation (specification, section 12).
`signoff/pending` is empty.

Release 1.1 (commit 3391cbe, `runs/release_1_1.rst`) was signed off as
well, but its own clock report failed at SS: skew 86.4 ps and the latest
sink at 360.3 ps. Run route 11 (`runs/route_10.rst`, section 2) ran the
flow of release 1.2 in the main build folder first, its ECO steps by hand,
and its routed, ECO and final databases are byte-identical to release
1.2's.

Release 1.0 (commit 81a6624, `runs/release_1_0.rst`) was not signed off:
sign-off's routing check found 2 corner-spacing markers on M3 next to the
one net that the ECO stage had routed in its scratch copy. The ECO stage
of release 1.1 runs the router's rule check on the spliced nets against
their real neighbours and routes them again around its markers
(`runs/route_9.rst`).

## Targets and results

The targets are those of the specification, as locked in
`signoff/blackbuck_md.limits.toml`. Timing figures are sign-off's, with
parasitics extracted from the routed layout, 5% OCV and the
specification's uncertainty. Every figure is from the release 1.2 run
(`runs/release_1_2.rst`, with excerpts in `runs/release_1_2/`), unless
the table names another run. Release 1.1's figures are in
`runs/release_1_1.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per macroblock | at most 256 | 213 | bench `test=workload`, sign-off |
| Throughput at the longest round trip (R = 196) | at most 256 | **259** (B spatial), **260** (B temporal), 250 (P): a miss of release 1.2, met by release 1.3's RTL (251, 252, 243) | `make round-trip` (`runs/round_trip_1.rst`) |
| Decision loop, last direct beat to next request | at most 43 at the ports (36 from the last cost) | 39 | bench `test=workload` |
| Bench runs on RTL, and on both netlists | every run passes | 12 of 12; gate-level 24 of 24 | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% (three survivors, shown equivalent in the specification, sections 3.3 and 4.5) | sign-off |
| Line and branch coverage | 90% | 99.7%, 99.1% | sign-off |
| Cells | ceiling 96,000 (plan 48,000) | 92,564 placed, 104,834 routed | `make check-floorplan` (run route 5), sign-off |
| Setup slack, `func`, SS / TT / FF | at least 0 | +8.1 / +158.0 / +223.6 ps | sign-off |
| Hold slack, `func`, SS / TT / FF | at least 0 | +31.4 / +14.1 / +4.6 ps | sign-off |
| Setup slack, `shift`, SS / TT / FF | at least 0 | +4,739.0 / +4,800.5 / +4,834.9 ps | sign-off |
| Hold slack, `shift`, SS / TT / FF | at least 0 | +23.9 / +14.1 / +4.6 ps | sign-off |
| SLVT share | at most 25% of cells | 5.9% | `make check-final` |
| Skew over flops and SRAM clock pins | at most 80 ps | 73.8 ps at SS, 48.0 ps at FF (release 1.1: **86.4 ps at SS**) | `make clock-report` |
| Insertion delay | at most 350 ps | 323.4 ps at SS (latest sink, a register), 211.3 ps at FF (release 1.1: **360.3 ps at SS**) | `make clock-report` |
| Port registers and clock slew | within 45.5 ps of the mean, 60 ps | 31.0 ps at SS, 36.5 ps at TT | sign-off |
| Hold buffers | under 10% of cell area | 2.71% (6,341 buffers, 462.3 um2) | `make check-final` |
| Static IR drop | within 2% per rail | VDD 0.53% (3.73 mV), VSS 0.72% (5.01 mV) at 125 mW | sign-off |
| Utilization | 52% | 51.56% placed, 55.29% routed | `make check-final` |
| Slew and capacitance | Liberty limits | met at every corner (worst slew 318.7 ps against 320 ps) | sign-off |
| Routing | technology rules, no open or short | 0 violations; no open or short | sign-off |
| DRC | no class beyond a stock block's | pass | sign-off |
| LVS | every pin on its net | pass | sign-off |
| Scan shift | every chain shifts | 8 chains of 2,671 or 2,672 flops | `make scan-shift` |
| Four-state reset | no control output unknown | pass | `make four-state` |

The placed design, with the macros, their halos, the edge strips and the
spine, is shown in `runs/place.png` (run route 4, whose placed database
run route 5 repeats byte for byte).

## Status

The RTL is frozen at commit adb8e1f (release 1.3), which changed the
direct-cost path for review finding 43 and the APB reset and held-write
logic for findings 45 and 46 (`doc/design_review.rst`). Release
1.2's RTL was frozen at 9068e11. Later RTL changes need a reason from a
report, a review row or a failing test. The flow builds the frozen outline
of 332.64 x 166.32 um.

Closed: the specification and the reference model, the full RTL with every
unit of the plan, the self-checking testbench (12 runs, passing from zero,
all-ones and random starts), the mutant and coverage bars, constraints for
both modes, and the flow to a routed, filled GDS with scan, split clock
gates, a clock tree of one leaf level with the macros and late branches
fed again through feed buffers, hold repair at the fast corner over both modes'
paths, and an ECO stage on the routed database: flavour swaps in three
fresh passes, then repeaters on wires still over the slew limit, routed in
a scratch copy, spliced in, checked with the router's rule check against
their real neighbours and routed again around its markers, with a new
cell moved where its pin has no clean access. In releases 1.1 and 1.2
the router reaches zero violations, setup and hold are met in both modes
at every corner, no pin is over the slew or capacitance limit, and every
check of `signoff` passes, routing, DRC, LVS, clocks, IR drop and power
among them. Utilization, the SLVT share, the hold-buffer area, scan shift
and the four-state reset pass the own checks. The hand-off views are
written and read back by `make views` (`doc/integration.rst`).

Open in release 1.3, as `signoff/pending` lists them: the ECO stage has
not finished on a release 1.3 routed database, so release 1.3 has no final
database, and pins stay over the 320 ps slew limit after routing (359.5 ps
at worst in run route 15, `runs/route_15.rst`). The stage's clock step,
new in release 1.3, held the routed skew of run route 13 to 69.8 ps at SS
and 48.2 ps at FF (`runs/route_13.rst`).

Open in release 1.1, and met in release 1.2 (skew 73.8 ps, latest sink
323.4 ps at SS), so `signoff/pending` no longer lists them:

| Item | Figure, release 1.1 | Cause | Attempts |
|---|---|---|---|
| Skew | 86.4 ps at SS (273.9 to 360.3 ps), 65.5 ps at FF | the latest registers sit behind gate copies on seven leaves near the west edge, 28 to 42 ps after the register mean, once the clock stage's taps hang about 1.7 mm of wire on the tree, 112 and 121 um of it on the nets above those leaves; SATD lane registers come 36 ps before the mean | the tree of run route 4; leaf taps and macro delay stages (run route 5); sizing in a what-if on the extracted tree (351.7 ps); repeated leaf taps and feed buffers at the tap drivers in clock-stage trials (`runs/clock_2.rst`), which diverged or broke the strips' timing |
| Insertion | 360.3 ps at SS at `u_direct.record[62]_reg`, register mean 310.1 ps; 240.6 ps at FF | the same leaves | as for skew |

The routing item of release 1.0 is closed: the repeater step's rule check
found both corner-spacing markers on the spliced database, where the
scratch copy, whose neighbours stand as special wires, had shown none, and
the second route around them left no marker (`runs/route_9.rst`). The
detailed router takes up every regular wire it meets again, so on the
routed database it needs the memory of a first route (23.7 GB a tenth of
the way through its first pass with five nets to route, 46 GB twenty
seconds later); the step therefore routes in a scratch copy that holds the
nearby wires as special wires (`runs/route_7.rst`, `runs/route_8.rst`).

The three mutants that the benches leave alive change only logic that no
port can show, as sections 3.3 and 4.5 of the specification explain. Two
of them lie in the written-bit registers of the cost writer, whose only
load is a bit that no reader uses, so those registers serve no function.
The RTL is frozen, so they stay.

## Hand-off

`make views` writes the hand-off views into `build/flow/views` from the
database that sign-off judged. They are build products and are not
committed. In the release 1.2 run it wrote the views of the signed-off
database and read them back in fresh sessions in 311 s, as the
following table gives. `doc/integration.rst` describes their use.

| View | File | Read back |
|---|---|---|
| GDS | `blackbuck_md.gds` | sign-off's DRC and LVS pass on it |
| LEF abstract | `blackbuck_md.lef` | 332.640 x 166.320 um, 1,795 signal pins on M4 and M5, VDD and VSS on M8 and M9, obstructions on M1 to M9 only |
| Liberty, SS and FF | `blackbuck_md_SS.lib`, `blackbuck_md_FF.lib` | 1,810 pins, 55,324.7 um2 (the outline); `clk` to `dec_valid` 449.3 ps at SS and 266.3 ps at FF at the smallest load |
| Netlist | `blackbuck_md.v` | links against the cell and macro abstracts, 104,852 instances, ports equal to the LEF pins |
| SPEF | `blackbuck_md.spef` | read by the timing model sessions |
| SDC | `blackbuck_md.func.sdc`, `blackbuck_md.shift.sdc` | written back resolved by OpenSTA |

The pin order is `doc/pin_order.rst`, generated from the routed database by
`scripts/pin_order.tcl`, and the clock report per macro and per edge
register group is printed by `make clock-report` (excerpts in
`runs/release_1_2/`).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `.ci/run` installs the Debian packages that the flow
needs (make, Tcl and tcllib) when they are missing.

Only `signoff` judges sign-off, and only its SIGNOFF PASS is signed off.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutant checks,
the round-trip check, the APB reset bench and the elaboration check beside
the flow through placement, then
`signoff --early` on the placed
database and the floorplan check. Each stage reruns only when the content
of its inputs changes. On a clean clone of commit b81c055 with an empty
HOME, `.ci/run` passed in 870 s (14.5 minutes), nothing else running.
Later and earlier clones took 1,465 s (commit 14acc9e, with the round-trip
check, beside a flow run in its clock and global-route stages), 955 s
(commit 64ccd0d, the CI of its landing),
1,050 s (commit 73e003c, beside an ECO stage), 917 s (commit edf2a74, beside a flow run),
1,012 s (commit 9b6421a, beside an ECO stage), 991 s (commit 3391cbe, beside a sign-off run), 1,226 s
(commit cd0fe77, beside `make views` for its first minutes), 1,110 s (commit f313cb3, beside a
sign-off run), 1,472 s (commit f8e6e27, nothing else running),
1,415 s (commit 22823ea, beside a sign-off run) and 1,448 s (commit
7917b14, beside a flow run in global routing). Placement is most of it:
in run route 5 the stages to the placed database took 820 s (synthesis 83,
floorplan 86, global placement 575, repair 59 and detailed placement 17),
and 1,222 s in run route 4 on the machine of that run.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, placement and setup repair |
| `make final` | clock tree, global and detailed routing, the ECO stage, fill |
| `make eco` | setup, hold and slew repair on the extracted parasitics of the routed database by threshold-flavour swaps, which need no new routing, in three passes of fresh sessions; then repeaters on wires still over the slew limit, whose nets are routed in a scratch copy, spliced in, checked with the router's rule check against their real neighbours and routed again around its markers; a new cell at whose pin the router leaves a violation is moved and the cells placed and routed again, six attempts at most |
| `make gds` | GDS streamed with the platform's KLayout technology |
| `make signoff` | everything to GDS, then `signoff run` and the own checks |
| `make own` | the own checks below |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode written back resolved, then each view read back in a fresh session |
| `make picture` | `runs/final.png` of the routed database (needs Debian's xvfb) |
| `make pin-order` | `doc/pin_order.rst`, the pin order generated from the routed database |

From an empty build folder, `make signoff` took 3.4 hours (12,292 s) for
release 1.1 on 8 threads, 12 in detailed routing: 2.6 hours (9,256 s) to
the GDS and 51 minutes of sign-off and own checks together. Release 1.0
took 3.2 hours (11,547 s) on the machine of that run. The router peaked at
44.6 GB, so a machine of 48 GB should have some swap space.

The project's own checks cover what `signoff` does not measure. Each was
seen to fail once on a bad input.

| Check | Command | Seen to fail on |
|---|---|---|
| Four-state reset, Icarus | `scripts/four_state_reset.sh` | `--broken`: RTL copy without the `col_ready` reset |
| Cycles per macroblock and decision loop at R = 4, 98 and 196 | `make round-trip` (`scripts/round_trip.sh`) | `--rtl` on release 1.2's RTL: 259 and 260 cycles at R = 196 |
| Resets around APB accesses, held writes abandoned by `presetn` | `make apb-reset` (`scripts/apb_reset.sh`, Icarus) | `--rtl` on the RTL of 14acc9e: 8 of 22 tests |
| `LANES` other than 2 refused, every RTL module instantiated | `make elaboration` (`scripts/elaboration.sh`) | `--root` on the tree of 14acc9e: LANES 1, 3 and 4 elaborate, `bbmd_mv_pred` not instantiated |
| Scan shift through the 8 chains | `scripts/scan_shift.sh` | `--broken`: chain 3 with one SI tied low |
| Skew and insertion per corner | `make clock-report` | the placed and the routed tree (over both limits) |
| Views read back | `make views` (`flow/lib/views_check.tcl`) | a copy of the SS model with the instances' area, and a copy of the abstract with an LVTN obstruction, both written from a placed trial database |
| Outline, utilization, halos, pins, orientation, layers, chains, SLVT share, hold-buffer area | `make check-floorplan`, `make check-final` | the routed database of run route 2 (utilization, then judged on the routed database), and a copy of run route 4's placed database 3.24 um wider (outline) |

## Contents

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog, one module per file, top module `blackbuck_md` |
| `tb/` | testbench `blackbuck_md_tb`, macro models, unit checks, four-state and scan benches |
| `model/` | Python reference model and case generator |
| `tests/cases/` | cases written by `model/gen_cases.py`, and the four-state check's patch |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library and the block's setup, floorplan and clock files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
