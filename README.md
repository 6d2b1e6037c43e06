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

![Placed layout, run place 6](runs/place.png)

The design is **not signed off**. It is placed at 909 ps on its floorplan,
and the clock tree, routing and the full sign-off run have not been done
yet. The figures below name the run that made them.

## Targets and results

The targets are those of the specification, as locked in
`signoff/blackbuck_md.limits.toml`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per macroblock | at most 256 | 213 | bench `test=workload` |
| Decision loop, last direct beat to next request | at most 43 at the ports (36 from the last cost) | 39 of 43 at the ports | bench `test=workload` |
| Bench runs | 12 pass | 12 of 12 pass | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (open), control passes | `signoff --only mutants` |
| Line and branch coverage | 90% | passed | `signoff --only coverage` |
| Cells as placed | about 48,000 (ceiling 96,000) | 90,701 (76,313 at synthesis) | run place 5 |
| Utilization | 52% | 50.99% | run place 5 |
| Setup slack at SS, placed, 5% OCV | no worse than -45 ps (placement goal) | +16.6 ps, TNS 0 | run place 5 |
| Setup and hold at SS and FF, both modes | met | not run | sign-off |
| SLVT share | at most 25% of cells | 2.6% | run place 5 |
| Skew over flops and SRAM clock pins | at most 80 ps | not run (no clock tree) | |
| Insertion delay | at most 350 ps | not run (no clock tree) | |
| Hold buffers | under 10% of cell area | not run | |
| Static IR drop | within 2% per rail | not run | |

## Status

Closed: the specification and the reference model, the full RTL with every
unit of the plan, the self-checking testbench (12 runs, all passing), the
mutant and coverage bars, constraints for both modes, and the flow through
placement with scan flops, eight stitched chains and clock gates.

Open, each listed in `signoff/pending`: the clock tree, routing, GDS and
the full sign-off run, the shift simulation and the four-state reset run,
and the mutant bar over all modules (25 of 30 caught, with the survivors'
causes in the pending row). The design is larger than the plan's estimate
of 48,000 cells (see `doc/specification.rst`, section 11).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Python 3,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`.ci/run` installs the Debian packages that the flow needs (make, Tcl and
tcllib) when they are missing.

Only `signoff` judges sign-off, and only its SIGNOFF PASS is signed off.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutant checks,
the flow through placement, `signoff --early` on the placed database, and
the floorplan check. `make place` runs the flow stages alone, and
`make picture` renders `runs/place.png`. Each stage reruns only when the
content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog, one module per file, top module `blackbuck_md` |
| `tb/` | testbench `blackbuck_md_tb`, macro models, unit checks |
| `model/` | Python reference model and case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library and the block's setup and floorplan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |
