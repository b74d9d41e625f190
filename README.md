# sws_solver

`sws_solver` is the sub-step gate-averaging switching solver of a converter hardware-in-the-loop
chip, on IHP SG13G2 at 133.3 MHz. Every 200 cycles it takes the gate edges of 16 switches and a
step marker with 8 source values from the west link, averages each switch over the step, runs 8
freewheeling legs through their sub-step segments, solves a 24-node network with a precomputed
inverse matrix on 8 MAC lanes, and sends the 24 node voltages east, the last word exactly 148
cycles after the marker. It is one flat block with seven SRAM macros.

![Routed block, cells coloured by unit](doc/images/layout.png)

The picture shows the routed block of run r08: MAC lanes in red, writeback orange, injection
green, weighting cyan, segment loop purple, history pink, on-time extractor olive, receiver
blue, SRAM macros dark grey.

## Targets and results

All figures below come from commit 2415234 (RTL frozen at 6e1ef1e): the function figures from
`signoff run` on that RTL, the layout and timing figures from run r08, the first full pass to GDS
with the whole sign-off run in both modes. The sign-off verdict of r08 is SIGNOFF FAIL (24 checks passed,
5 failed): every miss stands in `signoff/pending` with its figure, and nothing is signed off
yet. Later commits move the segment loop's first-segment select after its adders, buffer the
scan inputs, repair antennas after detailed routing and hold the frozen outline in the flow,
each for a miss of r08; they have not been through a full run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 7.5 ns, slow corner, 5% OCV, 250 ps, sign-off parasitics | WNS 0 or better | -2.615 ns, 1,214 of 10,699 endpoints (lane 6 placed south of u_mtx2) | r08 |
| Hold at the slow and fast corners, 50 ps | 0 or better | -0.008 ns at one scan input, both modes | r08 |
| Reset recovery, slow corner | 0 or better | -0.069 ns, 2 endpoints | r08 |
| `segment_loop` path group, slow corner | positive slack | -0.059 ns (`make loop-slack`), +0.240 ns with the flow's own extraction | r08 |
| Latency, marker to last frame word | at most 192 cycles, the same in every run | 148 cycles in all 9 runs, on the RTL and both netlists (spread 0) | r08 |
| Throughput, sustained workload | one step every 200 cycles | 200 cycles | r08 |
| Standard cells as placed | about 33,000 (ceiling in the limits 66,000) | 63,042 placed, 53,814 synthesized | r08 |
| Outline | rectangle 1.6:1, 54% starting utilization | 1,879.44 x 1,175.58 um (1.599:1), 53.95% at floorplan, 61.3% routed with macros | r08 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required; sign-off routing passes | r08 |
| Static IR drop | 3% per rail | 0.12% on VDD, 0.10% on VSS at 36.7 mW | r08 |
| DRC (kit deck), LVS | clean | both pass (the deck's density rules were not run, the SRAMs are the kit's black boxes) | r08 |
| Antennas | none | 20 nets over the ratio of 200 | r08 |
| Slew, capacitance, port buffers | Liberty and SDC limits | 38 slew and 22 capacitance misses, 7 scan inputs without a buffer | r08 |
| Scan | 8 chains, full scan | 8 chains of 626 or 627 flip-flops, every one shifts (`make scan-flush`) | r08 |
| Equivalence, gate-level runs | hold | final netlist equal to the synthesized one, gatesim passes on both | r08 |
| Mutants | 85% of 30 and 70% of 20 | 100% and 95% | r08 |
| Coverage | 90% of lines and branches | 100% and 100% | r08 |

## Closed and open

Closed:

- the specification, interface, verification plan, integration notes and the review table of
  findings R1 to R21 (`doc/`), with the RTL freeze at commit 6e1ef1e and the outline derived
  from it,
- the bit-exact reference model and its vectors, the full-size RTL (8 lanes, seven SRAM macros)
  and the self-checking testbench, which pass bench, coverage and mutants, and gate-level runs
  on the synthesized and final netlists,
- the flow from RTL to GDS with scan, clock gate copies, the early SRAM clocks, routing, fill and
  the hand-off views (`make views`), and the first full sign-off run in both modes (r08):
  placement, grid, macros, routing, IR drop, LVS, equivalence, crossings and the constraint
  checks pass,
- the own checks: scan shift through all 8 chains, the four-state reset run, the block figures.

Open (each miss of r08 has a row in `signoff/pending`):

- setup: lane 6 is placed south of u_mtx2, so its coefficient and accumulator paths cross the
  middle macro row (-2.615 ns). A placement study (r09) found the cause but no setting that
  keeps every lane in the lane band yet,
- the `segment_loop` group missed by 0.059 ns at sign-off, through the select of the loop's
  first segment; commit 83d9a4b moves the select after the adders (bench, coverage and mutants
  pass), not yet through a layout run,
- reset recovery (-0.069 ns), slew and capacitance misses, and clock slew at 7 pins of the
  typical corner,
- the unbuffered scan inputs and their hold miss (-0.008 ns): the stitch buffers them since
  commit eccb2a0 (checked at global placement), and 20 antenna nets: the route stage repairs
  antennas after detailed routing since commit 9a3098f (on r08's routed database: 20 nets to 0,
  no router violation). Neither has been through a full run yet,
- the routed ECO stage (`make eco`) stops in OpenROAD's resizer (r08), so no ECO has run,
- the cell count: 63,042 placed cells against the requirement's estimate of about 33,000,
- metal density: the sign-off DRC run did not check it (r08).

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command of this machine),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
the `klayout` module (`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT` with the flow
platform in `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout (for example
under `/var/cache`) before you start; everything built goes there.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `make model-test` | the reference model's own tests |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place`, `make route`, `make gds` | the flow in `build/flow/`, stage by stage, each stage redone only when its inputs change |
| `make signoff` | the whole flow to GDS, the full sign-off run in both modes and the own checks |
| `make own-checks`, `make own-faults` | the own checks (scan shift, four-state reset, `segment_loop` slack, block figures) and the runs that show each of them failing on a bad input |
| `make views` | the hand-off views in `build/flow/views/` |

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
| `runs/` | the run table, the records of the runs that decided something, report excerpts |
| `scripts/` | the project's own checks and helpers |
