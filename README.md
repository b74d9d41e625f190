# sws_solver

`sws_solver` is the sub-step gate-averaging switching solver of a converter hardware-in-the-loop
chip, on IHP SG13G2 at 133.3 MHz. Every 200 cycles it takes the gate edges of 16 switches and a
step marker with 8 source values from the west link, averages each switch over the step, runs 8
freewheeling legs through their sub-step segments, solves a 24-node network with a precomputed
inverse matrix on 6 MAC lanes in four passes, and sends the 24 node voltages east, the last word
exactly 170 cycles after the marker. It is one flat block with seven SRAM macros.

![Routed block of run r18](doc/images/routed.png)

The picture shows the routed GDS of run r18 with its fill: matrix macros at the north-east and
south-east corners, the history, vector, edge and parameter macros on the west side. The fill
on Metal1 to TopMetal1 covers most of the core. The placement by unit is in the implementation report.

## Status

The design is **not signed off**. The last full run is r18: `make signoff` in a clean checkout
with an empty build folder, on branch `r18` (commit f41cd7f). That branch is main up to commit
e0752e0, plus the ECO's driver-buffer fix (c5f60ff on main) and the pending list; each stage ran
from the committed inputs it reads (run record r18). Its sign-off verdict is
SIGNOFF FAIL: 26 checks passed, setup is open on its pending row, and the clocks check failed on two clock pins over the slew limit at the typical corner, whose pending row was added while the run was under way (see Open). Setup misses by 0.431 ns at 25 endpoints: the worst is a receiver input path
that carries a hold delay cell, then the history unit's multiplier. Reset recovery, hold, slew,
capacitance, antennas, DRC, LVS and the `segment_loop` group pass. The own checks, run by the same `make signoff`, pass: the scan shift through all 8 chains, the four-state reset run, the `segment_loop` slack, the block figures and the latency table. `make signoff` exits with status 1 on the FAIL verdict.

Main has one flow change after r18 that no full run has used yet: the registers that capture
w_valid and w_data get a buffer of their own at placement, so that hold repair no longer delays
the header decode (commit 53db347, trial r19: -0.452 ns after the clock tree against -1.315 in
r18).

Release 1.0 (tag `v1.0`, commit 35e6aa9, run r14) is the hand-off so far, with its views. Main
has moved on from it: synthesis keeps the carry chains, the outline is 1,861.68 x 1,164.24 um
instead of 1,832.88 x 1,145.34, and the GDS carries the block's own fill. The RTL is the same,
frozen at commit 226bfe3 (6 lanes).

## Targets and results

All figures come from run r18 (branch `r18`, commit f41cd7f, RTL 226bfe3): the sign-off run
(`build/signoff/full`) and the own checks on the final database, unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 7.5 ns, slow corner, 5% OCV, 250 ps, sign-off parasitics | WNS 0 or better | -0.431 ns, 25 of 10,190 endpoints, TNS -3.219 ns | sign-off |
| Hold at the slow and fast corners, both modes | 0 or better | passes, worst +0.049 ns (fast corner) | sign-off |
| Reset recovery, slow corner | 0 or better | +0.314 ns | sign-off |
| `segment_loop` path group, slow corner | positive slack | +1.126 ns, 0 of 98 endpoints failing | `make loop-slack` |
| Latency, marker to last frame word | at most 192 cycles, the same in every run | 170 cycles in every bench run and in all gate-level runs on the final netlist | sign-off bench and gatesim |
| Throughput, sustained workload | one step every 200 cycles | 200 cycles | sign-off bench |
| Standard cells as placed | about 33,000 | 60,318 placed, 53,535 synthesized | flow reports |
| Outline | rectangle 1.6:1, 54% starting utilization; die at most 2,209,433 um2 | 1,861.68 x 1,164.24 um (2.167 mm2, 1.599:1), 54.0% | flow reports, sign-off |
| Lane placement | every lane in the band of its matrix macro | all 6 lanes inside their bands at global placement and in the final database (`runs/r18/check_floorplan.txt`) | `scripts/check_floorplan.py` |
| Routing | no overflow, no violation | no global-route overflow (31.90%), 0 detailed-route violations | flow, sign-off |
| Antennas | none | none | sign-off |
| Slew and capacitance | Liberty and SDC limits | no pin over (worst capacitance u_vec.u_ram/A_DOUT[10], 63.79 fF against 64); clock slew at the typical corner 202.67 ps against 150 at 2 clock pins (clocks check) | sign-off |
| Static IR drop | 3% on each rail | 0.109% on VDD and 0.080% on VSS | sign-off |
| Power, typical corner (estimate) | reported | 40.19 mW | sign-off |
| DRC (SRAMs as the kit's black boxes) | clean, no waiver | clean, with the fill (862 rules, 3,712 s) | sign-off |
| LVS (SRAMs as the kit's black boxes) | clean | clean | sign-off |
| Other sign-off checks (placement, grid, macros, structure, crossings, equivalence, RTL, corners, parasitics, constraints, exceptions, clock tree and port skew, gate-level runs) | pass | pass | sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off |
| Mutants | 85% of 30 and 70% of 20 | 93.3% and 100% | sign-off |
| Scan shift, four-state reset, latency table | pass | pass: 8 chains of 598 or 599 flip-flops shift through, no control output unknown after reset, 1,645 frames of 170 cycles | `make own-checks` |
| Clock insertion and register skew, slow corner | reported | 2.117 to 2.561 ns, skew 0.444 ns; SRAM clock pins 0.55 to 0.65 ns ahead of the register mean (`runs/r18/block_figures.txt`) | `make block-figures` |
| Metal and Activ density, the kit's rules (not a limit of the block) | the kit's rules | passes on every layer the block owns (Activ 36.81%, Metal1 to Metal5 35.45% to 51.92%, TopMetal1 40.59%); TM2.c fails, TopMetal2 is the chip's | kit deck, density only |
| Hand-off views | each read back by its consumer | 12 of 12 for release 1.0 (r14); not yet written for r18 | `make views-check` |

## Closed and open

Closed:

- LANES is 6 by the cell-count rule, with a derived 6-lane slot table (frame ends in cycle 170,
  last memory access in cycle 199), reviewed with only the requirements, the specification and
  the interface (findings R22 to R25). Bench, coverage and mutants pass.
- The floorplan that holds each lane at its matrix macro, and the CI check that fails when a
  lane cell leaves its band.
- The flow's parasitics equal sign-off's at every stage, and the repair margins are derived in
  the specification.
- The routed ECO stage runs in the chain to GDS. It buffers the nets that the extraction finds
  over a slew or capacitance limit, repairs setup and hold, and is kept when the total negative
  slack improves and the worst slack loses at most 25 ps (r18: WNS -0.649 to -0.430 ns, TNS
  -90.1 to -3.2 ns, slew 4 to 0 pins).
- Reset recovery, slew and capacitance (r18), the `segment_loop` group, antennas and hold.
- Metal and Activ density by the kit's rules on every layer the block owns (integration notes,
  Density).

Open (each has a row in `signoff/pending`):

- Setup: -0.430 ns at 25 endpoints (r18), from -1.844 ns at 1,051 in r14. Synthesis had turned
  the parallel-prefix carry chains into ripple chains before cell mapping, so the injection
  loop and the arithmetic of four other units were slow (r16). The receiver now sits at its
  pins (r17). What is left is a hold delay cell on the receiver's input nets, which r19 removes,
  and the history unit's multiplier.
- The cell count: 60,318 placed cells against about 33,000 (specification, Cell count). The
  faster mapping adds 5,358 cells at synthesis.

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
| `make views`, `make views-check` | the hand-off views in `build/flow/views/`, and each view read back by the tool that consumes it |
| `make check-floorplan` | macro places, pins and the lane bands on the placed design |
| `make loop-report`, `make latency-table` | the `segment_loop` group report from the sign-off SPEF, and the latency table from the bench logs |

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, implementation report, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`) and the model's tests (`tests/model/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow library, the block's flow files and Python helpers |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table, the records of the runs that decided something, report excerpts |
| `scripts/` | the project's own checks and helpers |
