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

![Routed layout, run route 2](runs/final.png)

The design is **not signed off**. Run route 2 took it through the clock
tree, routing and fill to a GDS, and the complete sign-off run on it ended
SIGNOFF FAIL. The only failed item was a pending row for the IR drop, which
passes. With the row removed, the IR check alone passed on the same
database. Every other miss is listed in
`signoff/pending` with its figure. The figures
below name the run that made them.

## Targets and results

The targets are those of the specification, as locked in
`signoff/blackbuck_md.limits.toml`. Timing figures are sign-off's, with
parasitics extracted from the routed layout, 5% OCV and the
specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per macroblock | at most 256 | 213 | bench `test=workload` |
| Decision loop, last direct beat to next request | at most 43 at the ports (36 from the last cost) | 39 | bench `test=workload` |
| Bench runs on RTL, and on both netlists | every run passes | 12 of 12; gate-level 24 of 24 | route 2 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | route 2 sign-off |
| Line and branch coverage | 90% | 99.7%, 99.1% | route 2 sign-off |
| Cells | ceiling 96,000 (plan 48,000) | 94,875 placed (run place 6), 110,275 routed | route 2, `make check-final` |
| Setup slack, `func`, SS / TT / FF | at least 0 | -72.9 ps (217 endpoints) / +148.9 / +221.2 ps | route 2 sign-off |
| Hold slack, `func`, SS / TT / FF | at least 0 | +5.6 / -11.5 / -19.6 ps (148 endpoints at FF) | route 2 sign-off |
| Setup slack, `shift`, SS / TT / FF | at least 0 | +4,641.7 / +4,727.1 / +4,774.6 ps | route 2 sign-off |
| Hold slack, `shift`, SS / TT / FF | at least 0 | -172.9 / -144.1 / -129.0 ps | route 2 sign-off |
| SLVT share | at most 25% of cells | 4.6% | route 2, `make check-final` |
| Skew over flops and SRAM clock pins | at most 80 ps | 155.5 ps at SS, 113.1 ps at FF | route 2, `make clock-report` |
| Insertion delay | at most 350 ps | 406.4 ps at SS, 280.5 ps at FF | route 2, `make clock-report` |
| Hold buffers | under 10% of cell area | 5.42% (930.1 um2) | route 2, `make check-final` |
| Static IR drop | within 2% per rail | VDD 0.56%, VSS 1.60% | route 2 sign-off |
| Utilization | 52% | 54.42% (50.84% at placement) | route 2, `make check-final` |
| Routing | technology rules, no open or short | 5,634 markers in 30 rules, 431 shorts, no open | route 2 sign-off |
| DRC | no class beyond a stock block's | 727 markers in 11 rules | route 2 sign-off |
| LVS | every pin on its net | 358 shorts | route 2 sign-off |

## Status

The RTL is frozen at commit 9068e11. Later RTL changes need a reason from a
report, a review row or a failing test. The die outline derived from the
placed area at 52% utilization is 332.64 x 166.32 um (core 330.48 x 164.16
um, 54,252 um2, see `doc/specification.rst`, section 7.1). It is not yet
set in the flow: runs route 1 and 2 and CI still build the outline of
335.88 x 167.94 um that the estimate from the netlist gives.

Closed: the specification and the reference model, the full RTL with every
unit of the plan, the self-checking testbench (12 runs, passing from zero,
all-ones and random starts), the mutant and coverage bars, constraints for
both modes, the flow to a routed, filled GDS with scan, split clock
gates, a clock tree on M5 to M7 and hold repair at the fast corner, the
hand-off views, and a complete sign-off run on the routed design (run
route 2). The static IR drop is within its limit on both rails.

Open, each listed in `signoff/pending` with its figure: the router's
remaining violations and the DRC markers and LVS shorts that follow from
them, setup at SS (-72.9 ps), hold in both modes (-19.6 ps in `func`,
-172.9 ps in `shift` on the paths from `pclk` to `clk` registers), slew on
the one constant-0 net and on unrepaired routed nets, the port registers'
arrival and clock slew, skew and insertion of the routed tree (155.5 ps and
406.4 ps at SS), and utilization (54.42%). The causes and the next steps
are in `runs/route_2.rst`.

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

It runs `signoff` on the lock, design, bench, coverage and mutant checks
beside the flow through placement, then `signoff --early` on the placed
database and the floorplan check. Each stage reruns only when the content
of its inputs changes. On a clean clone of commit 7917b14 with an empty
HOME, `.ci/run` passed in 1,448 s (24.1 minutes), while a flow run in global
routing shared the machine. Placement is most of it: in run route 4 the
stages to the placed database took 1,222 s (synthesis 137, floorplan 143,
global placement 817, repair 101 and detailed placement 24).

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan with scan swap, placement and setup repair |
| `make final` | clock tree, global and detailed routing, the ECO stage, fill |
| `make eco` | setup and hold repair on the extracted parasitics of the routed database by threshold-flavour swaps, which need no new routing |
| `make gds` | GDS streamed with the platform's KLayout technology |
| `make signoff` | everything to GDS, then `signoff run` and the own checks |
| `make own` | the own checks below |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode written back resolved, then each view read back in a fresh session |
| `make picture` | `runs/final.png` of the routed database (needs Debian's xvfb) |
| `make pin-order` | `doc/pin_order.rst`, the pin order generated from the routed database |

From an empty build folder, `make gds` takes about three hours on 8
threads, 12 in detailed routing (run route 2). The router peaks at 47.7 GB
there, so a machine of 48 GB needs some swap space.

The project's own checks cover what `signoff` does not measure. Each was
seen to fail once on a bad input.

| Check | Command | Seen to fail on |
|---|---|---|
| Four-state reset, Icarus | `scripts/four_state_reset.sh` | `--broken`: RTL copy without the `col_ready` reset |
| Scan shift through the 8 chains | `scripts/scan_shift.sh` | `--broken`: chain 3 with one SI tied low |
| Skew and insertion per corner | `make clock-report` | the placed and the routed tree (over both limits) |
| Utilization, halos, pins, orientation, layers, chains, SLVT share, hold-buffer area | `make check-final` | the routed database of run route 2 (utilization) |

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
