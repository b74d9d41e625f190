# sws_solver

`sws_solver` is the sub-step gate-averaging switching solver of a converter hardware-in-the-loop
chip, on IHP SG13G2 at 133.3 MHz. Every 200 cycles it takes the gate edges of 16 switches and a
step marker with 8 source values from the west link, averages each switch over the step, runs 8
freewheeling legs through their sub-step segments, solves a 24-node network with a precomputed
inverse matrix on 8 MAC lanes, and sends the 24 node voltages east, the last word exactly 148
cycles after the marker. It is one flat block with seven SRAM macros.

![Placement, cells coloured by unit](doc/images/placement.png)

The picture shows the placed block (run r05): MAC lanes in red, writeback orange,
injection green, weighting cyan, segment loop purple, history pink, on-time extractor olive,
receiver blue, SRAM macros dark grey.

## Targets and results

Function figures come from `make bench-ci` and `signoff run --only coverage` at commit 56d3ecf,
layout figures from run r05 (`make place`) at the same commit. The block has not been routed,
so every timing figure rests on placement parasitics and ideal clocks, and it is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 7.5 ns, slow corner, 5% OCV, 250 ps | WNS 0 or better | -0.131 ns after placement (trial bar -0.375 ns met) | r05 |
| Hold at the slow and fast corners, 50 ps | 0 or better | +0.023 ns after placement | r05 |
| `segment_loop` path group, slow corner | positive slack | +0.680 ns after placement | r05 |
| Latency, marker to last frame word | at most 192 cycles, the same in every run | 148 cycles in all 9 runs (spread 0) | bench |
| Throughput, sustained workload | one step every 200 cycles | 200 cycles | bench |
| Standard cells as placed | about 33,000 (ceiling in the limits 66,000) | 59,343 placed, 52,626 synthesized | r05 |
| Outline | rectangle 1.6:1, 54% starting utilization | 1,869.36 x 1,168.02 um (1.60:1), 54.0% at floorplan, 58% after placement | r05 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set by the flow and held by `scripts/check_floorplan.py`; not routed yet | r05 |
| Static IR drop | 3% per rail | not run | none |
| DRC, LVS, antennas | clean | not run | none |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | bench |
| Coverage | 90% of lines and branches | 100% and 100% | coverage |

## Closed and open

Closed:

- the specification, interface, verification plan, integration notes and the review table of
  findings R1 to R18 (`doc/`),
- the bit-exact reference model and its vectors, the full-size RTL (8 lanes, seven SRAM macros)
  and the self-checking testbench, which pass `signoff run --only lock,design,bench,mutants`
  and coverage,
- the constraints of both modes, which pass `signoff run --early` on the placed design,
- the flow through placement on the designed floorplan, with placed timing within 5% of the
  period.

Open:

- clock tree, routing, GDS and the whole sign-off run in both modes: not run yet, so nothing is
  signed off and `signoff/pending` does not exist yet,
- the own scripts that the sign-off needs besides the command (scan shift through every chain,
  four-state reset run in Icarus, the `segment_loop` slack from extracted parasitics),
- the cell count: 59,343 placed cells against the requirement's estimate of about 33,000 and the
  36,000 of finding R7,
- 287 placed endpoints still fail by up to 0.131 ns, one SRAM address pin is over its slew limit,
  and one MAC lane is placed outside the lane band,
- global placement is sensitive to small netlist changes (run r04), and no region or fence holds
  the units yet,
- RTL freeze and the die outline in the limits, and coverage in CI, which follow the first full
  sign-off run.

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command of this machine),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Python 3 with the `klayout` module
(`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.
Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before
you start; everything built goes there.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `make model-test` | the reference model's own tests |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow/` |
| `make signoff` | the whole flow to GDS and the full sign-off run |

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`) and the model's tests (`tests/model/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow library, the block's flow files and Python helpers |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and the records of the runs that decided something |
| `scripts/` | the project's own checks and helpers |
