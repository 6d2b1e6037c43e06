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

![Routed layout, release 1.3](runs/final.png)

## Release 1.3

Release 1.3 is the delivered, signed-off database. It is commit 464af9a,
with the RTL frozen at adb8e1f. Its record run, `make signoff` from a
clean checkout into an empty build folder (`runs/release_1_3.rst`,
section 6), ended

    SIGNOFF PASS blackbuck_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed. `make views` wrote the hand-off views of the
same database and read them back. `signoff/pending` is empty.

## Targets and results

The targets are those of the specification, as locked in
`signoff/blackbuck_md.limits.toml`. Timing figures are sign-off's, with
parasitics extracted from the routed layout, 5% OCV and the
specification's uncertainty. Every figure is from the record run of
release 1.3 (`runs/release_1_3.rst`, section 6, excerpts in
`runs/release_1_3/record_4/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per macroblock | at most 256 | 205 | bench `test=workload`, sign-off |
| Throughput at the longest round trip (R = 196) | at most 256 | 251 (B spatial), 252 (B temporal), 243 (P) | `make round-trip` |
| Decision loop, last direct beat to next request | at most 43 at the ports (36 from the last cost) | 38 | `make round-trip` |
| Bench runs on RTL, and on both netlists | every run passes | 12 of 12; gate-level 24 of 24 | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 95.0% (three survivors, shown equivalent in the specification, sections 3.3 and 4.5) | sign-off |
| Line and branch coverage | 90% | 99.3% and 98.5% | sign-off |
| Cells | ceiling 96,000 (plan 48,000) | 80,093 logic cells synthesized, buffers and ties aside; 104,420 placed with taps and fill | sign-off |
| Setup slack, `func`, SS / TT / FF | at least 0 | +9.1 / +170.9 / +230.7 ps | sign-off |
| Hold slack, `func`, SS / TT / FF | at least 0 | +21.0 / +12.2 / +3.2 ps | sign-off |
| Setup slack, `shift`, SS / TT / FF | at least 0 | +4,696.3 / +4,763.1 / +4,801.5 ps | sign-off |
| Hold slack, `shift`, SS / TT / FF | at least 0 | +11.8 / +8.0 / +3.2 ps | sign-off |
| SLVT share | at most 25% of cells | 5.6% (5,863 of 104,420 cells) | `make check-final` |
| Skew over flops and SRAM clock pins | at most 80 ps | 70.4 ps at SS, 52.4 ps at FF | `make clock-report` |
| Insertion delay | at most 350 ps | 331.9 ps at SS (latest sink, a register), 221.2 ps at FF | `make clock-report` |
| Port registers and clock slew | within 45.5 ps of the mean, 60 ps | 26.5 ps at SS, clock slew 33.6 ps at TT | sign-off |
| Hold buffers | under 10% of cell area | 2.55% (5,917 hold buffers, 431.3 um2) | `make check-final` |
| Static IR drop | within 2% per rail | 0.78% on VDD, 0.59% on VSS | sign-off |
| Utilization | 52% | 55.06% routed | sign-off |
| Slew and capacitance | Liberty limits | met, worst 315.9 ps against 320 ps at SS, 17.8 fF against 23.0 fF | sign-off |
| Routing | technology rules, no open or short, signals on M1 to M7 | pass, no wire on M8 or M9 | sign-off |
| DRC | no class beyond a stock block's | pass | sign-off |
| LVS | every pin on its net | pass | sign-off |
| Scan shift | every chain shifts | 8 chains of 2,658 or 2,659 flops, 5,382 cycles | `make scan-shift` |
| Four-state reset | no control output unknown after reset | pass (bridge outputs known from the second `pclk` edge) | `make four-state` |

## Earlier releases

Release 1.2 (commit 6c6a664, `runs/release_1_2.rst`) was signed off from a
clean checkout, with 29 checks passed and every own check passed. It has
three faults, which release 1.3 mends, as the following table gives.

| Fault of release 1.2 | Effect | Mend in release 1.3 |
|---|---|---|
| The APB bridge feeds its two `pclk` reset synchronizers straight into synchronous logic, so a reset that falls inside the capture window of the edge that launches an access splits the bridge's flops (finding 45) | after a core reset alone, no later access gets `apb_pready` until `presetn` is pulsed; after an APB reset alone, the core may perform the previous write a second time | each synchronizer output passes one plain `pclk` flop before any synchronous use |
| A write held for a busy parameter set and then abandoned by `presetn` blocks every later request (finding 46) | a read after the APB reset gets no `apb_pready` while the set stays busy, against interface 10.1 | the abandoned write is parked until its set is free, and later accesses are served meanwhile |
| The 16 direct beats are paced at one cost a cycle (finding 43) | 259 cycles a macroblock with spatial direct and 260 with temporal direct at the longest round trip (R = 196), over the 256 that the interface promises | the decision takes both direct costs of a beat in one cycle and the direct fetch reads ahead: 251 and 252 cycles |

Release 1.3 also builds two lanes only (finding 47) and drops the unused
`bbmd_mv_pred` (finding 48). `make round-trip` fails on the RTL of release
1.2. `make apb-reset`, `make elaboration` and `make four-state` fail on the
RTL of 14acc9e, the first freeze of release 1.3.

Release 1.1 (commit 3391cbe, `runs/release_1_1.rst`) was signed off as
well, but its own clock report failed at SS (skew 86.4 ps, latest sink
360.3 ps). Release 1.0 (commit 81a6624, `runs/release_1_0.rst`) was not
signed off: sign-off's routing check found 2 corner-spacing markers next to
the net that the ECO stage had routed in its scratch copy.

The three mutants that the benches leave alive change only logic that no
port can show, as sections 3.3 and 4.5 of the specification explain. Two
of them lie in the written-bit registers of the cost writer, whose only
load is a bit that no reader uses. The RTL is frozen, so they stay.

## Hand-off

`make views` writes the hand-off views into `build/flow/views` from the
database that sign-off judged. They are build products and are not
committed. In the record run of release 1.3 it wrote the views of the
signed-off database and read them back in fresh sessions, as the
following table gives (`runs/release_1_3/record_4/views.txt`).
`doc/integration.rst` describes their use.

| View | File | Read back |
|---|---|---|
| GDS | `blackbuck_md.gds` | sign-off's DRC and LVS pass on it |
| LEF abstract | `blackbuck_md.lef` | 332.640 x 166.320 um, 1,795 signal pins on M4 and M5, VDD and VSS on M8 and M9, obstructions on M1 to M9 only |
| Liberty, SS and FF | `blackbuck_md_SS.lib`, `blackbuck_md_FF.lib` | 1,810 pins, 55,324.7 um2 (the outline); `clk` to `dec_valid` 494.2 ps at SS and 287.8 ps at FF at the smallest load |
| Netlist | `blackbuck_md.v` | links against the cell and macro abstracts, 104,438 instances, ports equal to the LEF pins |
| SPEF | `blackbuck_md.spef` | read by the timing model sessions |
| SDC | `blackbuck_md.func.sdc`, `blackbuck_md.shift.sdc` | written back resolved by OpenSTA |

The pin order is `doc/pin_order.rst`, generated from the routed database by
`scripts/pin_order.tcl`, and the clock report per macro and per edge
register group is printed by `make clock-report` (excerpts in
`runs/release_1_3/record_4/`).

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

From an empty build folder, the record run of release 1.3 took 5.0 hours
(17,922 s) to the GDS on 8 threads, 12 in detailed routing, of which
detailed routing took 6,279 s and the ECO stage 6,328 s, and sign-off 4,525 s more.
Release 1.1 took 3.4 hours (12,292 s) in all. The router peaked at 44 GB,
so a machine of 48 GB should have some swap space.

The project's own checks cover what `signoff` does not measure. Each was
seen to fail once on a bad input.

| Check | Command | Seen to fail on |
|---|---|---|
| Four-state reset, Icarus | `scripts/four_state_reset.sh` | `--broken`: RTL copy without the `col_ready` reset; `--broken bridge_reset_late`: the APB bridge cleared one `pclk` edge late |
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
| `tests/cases/` | cases written by `model/gen_cases.py`, and the four-state check's patches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library and the block's setup, floorplan and clock files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
