# sws_solver

`sws_solver` is the sub-step gate-averaging switching solver of a converter hardware-in-the-loop
chip, on IHP SG13G2 at 133.3 MHz. Every 200 cycles it takes the gate edges of 16 switches and a
step marker with 8 source values from the west link, averages each switch over the step, runs 8
freewheeling legs through their sub-step segments, solves a 24-node network with a precomputed
inverse matrix on 6 MAC lanes in four passes, and sends the 24 node voltages east, the last word
exactly 170 cycles after the marker. It is one flat block with seven SRAM macros.

![Routed block of release 1.0 (run r14)](doc/images/routed.png)

The picture shows the routed GDS of release 1.0: matrix macros at the north-east and south-east
corners, the history, vector, edge and parameter macros on the west side, TopMetal1 supply
straps over the full height. The placement by unit is in the implementation report.

## Status

Release 1.0 is commit 35e6aa9, tagged `v1.0`. Its run is r14: `make signoff NUM_CORES=10` in a
clean checkout of commit 4ec7e15 with an empty build folder built every stage to GDS, and
`make signoff` at 35e6aa9, whose flow inputs are the same, judged that database again after
the pending list and `runs/signoff.csv` had been brought up to date (run record r14). The
views come from the same database (`make views-write`, `make views-check`).

The design is **not signed off**. The sign-off verdict is SIGNOFF OPEN: 26 checks passed, and
what fails stands in `signoff/pending`. Setup misses by 1.844 ns, reset recovery by 0.124 ns,
and 7 slew and 5 capacitance pins are over their limits. DRC, LVS, IR drop, antennas, hold and
every other check of the sign-off command passed, and so did the own checks. The release is the
routed database of r14, because the routed ECO made setup 19 ps worse and the flow kept the
database before it. The RTL is frozen at commit 226bfe3 (6 lanes).

## Targets and results

All figures come from run r14 (flow at commit 4ec7e15, sign-off at 35e6aa9, RTL 226bfe3): the
sign-off run (`build/signoff/full`) and the own checks on the final database, unless the row
says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 7.5 ns, slow corner, 5% OCV, 250 ps, sign-off parasitics | WNS 0 or better | -1.844 ns, 1,051 of 10,186 endpoints, TNS -1,248 ns | sign-off |
| Hold at the slow and fast corners, both modes | 0 or better | passes | sign-off |
| Reset recovery, slow corner | 0 or better | -0.124 ns, 12 of 4,786 endpoints | sign-off |
| `segment_loop` path group, slow corner | positive slack | +0.470 ns, 0 of 98 endpoints failing | `make loop-slack` |
| Latency, marker to last frame word | at most 192 cycles, the same in every run | 170 cycles in all 9 bench runs (329 frames) and in all 36 gate-level runs on the final netlist | sign-off bench and gatesim |
| Throughput, sustained workload | one step every 200 cycles | 200 cycles | sign-off bench |
| Standard cells as placed | about 33,000 | 54,365 placed, 48,177 synthesized | flow reports |
| Outline | rectangle 1.6:1, 54% starting utilization; die at most 2,209,433 um2 | 1,832.88 x 1,145.34 um (2.099 mm2, 1.600:1), 54.0% | flow reports, sign-off |
| Lane placement | every lane in the band of its matrix macro | all 6 lanes inside their bands at global placement and in the final database | CI and r14 (`scripts/check_floorplan.py`) |
| Routing | no overflow, no violation | no global-route overflow (30.58%), 0 detailed-route violations | flow, sign-off |
| Antennas | none | none | sign-off |
| Slew and capacitance | Liberty and SDC limits | 7 slew pins over (worst u_vec.u_ram/A_ADDR[2], 0.654 ns against 0.595) and 5 capacitance pins over (worst u_par.u_ram/A_DOUT[12], 72.8 fF against 64) | sign-off |
| Static IR drop | 3% on each rail | 0.07% on VDD and on VSS | sign-off |
| Power, typical corner (estimate) | reported | 39.3 mW | sign-off |
| DRC (SRAMs as the kit's black boxes) | clean, no waiver | clean | sign-off |
| LVS (SRAMs as the kit's black boxes) | clean | clean | sign-off |
| Placement, grid, macros, structure, crossings, equivalence, RTL, corners, parasitics, constraints, exceptions, clocks, gate-level runs, routing check | pass | pass | sign-off |
| Coverage | 90% of lines and branches | 100% (547 of 547) and 100% (258 of 258) | sign-off |
| Mutants | 85% of 30 and 70% of 20 | 93.3% and 100% | sign-off |
| Scan shift, four-state reset, latency table | pass | pass: 8 chains of 598 or 599 flip-flops shift through, no control output unknown after reset, 1,645 frames of 170 cycles | `make own-checks` |
| Clock insertion and register skew, slow corner | reported | 2.213 to 2.628 ns, skew 0.415 ns; SRAM clock pins 0.58 to 0.71 ns ahead of the register mean | `make block-figures` |
| Hand-off views | each read back by its consumer | 12 of 12 | `make views-check` |
| Metal density, the kit's rules (not a limit of the block) | the kit's rules | fails: Activ 34.97%, Metal1 to Metal5 20.8% to 33.8%, 8 Metal2 and 6 Metal3 windows | kit deck, density only |

## Closed and open

Closed:

- LANES is 6 by the cell-count rule, with a derived 6-lane slot table (frame ends in cycle 170,
  last memory access in cycle 199), reviewed with only the requirements, the specification and
  the interface (findings R22 to R25). Bench, coverage and mutants pass.
- The floorplan that holds each lane at its matrix macro, and the CI check that fails when a
  lane cell leaves its band.
- The flow's parasitics equal sign-off's at every stage (runs r10 and r14), and the repair
  margins are derived in the specification.
- The routed ECO stage runs in the chain to GDS, removes rebuffer chains, and is kept only when
  it does not make setup worse (runs r13 and r14).
- The `segment_loop` group, antennas and hold.
- The hand-off: `make views` and `make views-check` (12 views read back), the `segment_loop`
  group report, the latency table, the implementation report and the integration notes.

Open (each but the density has a row in `signoff/pending`):

- Setup: -1.844 ns. 399 of the 400 worst endpoints lie in the injection unit's read-add-write
  loop, and the worst path runs from the weighting unit's blend register into that loop. Three
  flow attempts (r11, r14, and the ECO of r13 and r14) took it from -2.171 to -1.844 ns. The
  loop's path takes 8.5 ns routed against 5.5 ns without wires, so about 3 ns go to wires and
  to the fanout into 24 node registers. ABC's speed script maps the injection unit 0.74 ns
  faster and with a third fewer cells than the flow's area script (probe in r14). Trial r15
  mapped it so up to placement: 2,539 fewer placed cells and -1.109 against -1.124 ns, not yet
  judged at global route. The schedule has no spare cycle for another register stage.
- Reset recovery: -0.124 ns. The reset tree is 14 buffers deep between the south-edge pin and
  the weighting unit in the north-west corner.
- Slew and capacitance, mostly at SRAM pins: u_par's data outputs drive their loads without a
  buffer at the pin, and one u_vec address input sees a slow edge.
- The cell count: 54,365 placed cells against about 33,000 (specification, Cell count).
- Metal density: the kit's rules fail on the block's GDS (integration notes, Density), and the
  chip cannot fill inside the block.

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
