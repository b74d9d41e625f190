# sws_solver

`sws_solver` is the sub-step gate-averaging switching solver of a converter hardware-in-the-loop
chip, on IHP SG13G2 at 133.3 MHz. Every 200 cycles it takes the gate edges of 16 switches and a
step marker with 8 source values from the west link, averages each switch over the step, runs 8
freewheeling legs through their sub-step segments, solves a 24-node network with a precomputed
inverse matrix on 6 MAC lanes in four passes, and sends the 24 node voltages east, the last word
exactly 170 cycles after the marker. It is one flat block with seven SRAM macros.

![Routed block of run r23](doc/images/routed.png)

The picture shows the routed GDS of run r23 with its fill: the history macro and two matrix
macros in the north row, the edge and parameter macros and the third matrix macro in the south
row, and the vector macro alone on the west edge. The fill on Metal1 to TopMetal1 covers most
of the core. The placement by unit is in the implementation report.

## Status

The design is **signed off**: one `make signoff NUM_CORES=14` from an empty build folder, in a
clean clone of commit f4aa991 (run r23, `runs/r23_run.rst`), ran every stage from synthesis
to the GDS and gave **SIGNOFF PASS** (28 checks passed; not applicable: lock, frozen, rebuilt,
levels, faults, record), and the own checks of the same `make signoff` pass. Its stage
reports, final DEF and netlist equal those of run r22 byte for byte, and KLayout's `strmcmp`
finds no difference between the two GDS files, so r23 repeats r21's and r22's figures.

Release 2.0 (tag `v2.0`) marks the commit that records r23. Between f4aa991 and that commit
only documents, run records, report excerpts and the README change; no input of a flow stage,
the RTL, the constraints or the sign-off configuration does. Its views were written by
`make views` from r23's final database and read back by `make views-check` (12 of 12,
`runs/r23/views_check.txt`); they equal r22's, except the date in the SPEF header. Release 1.0
(tag `v1.0`, commit 35e6aa9, run r14) was the last hand-off before, on the smaller outline of
1,832.88 x 1,145.34 um.

## Targets and results

All figures come from run r23 (`make signoff` from an empty build folder at commit f4aa991, RTL
226bfe3): the sign-off run (`build/signoff/full`) and the own checks on the final database,
unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 7.5 ns, slow corner, 5% OCV, 250 ps, sign-off parasitics | WNS 0 or better | +0.0036 ns (u_hist.coefficient_2[1] to product_low_3[27]), 0 of 10,190 endpoints failing | sign-off |
| Hold at the slow, typical and fast corners, both modes | 0 or better | passes, worst +0.0505 ns (fast corner) | sign-off |
| Reset recovery, slow corner | 0 or better | +0.200 ns | sign-off |
| `segment_loop` path group, slow corner | positive slack | +1.175 ns, 0 of 98 endpoints failing | `make loop-slack` |
| Latency, marker to last frame word | at most 192 cycles, the same in every run | 170 cycles in every bench run and in all gate-level runs on the final netlist; 1,645 frames of 170 cycles in the latency table | sign-off bench and gatesim, `make latency-table` |
| Throughput, sustained workload | one step every 200 cycles | 200 cycles | sign-off bench |
| Standard cells as placed | about 33,000 (the locked limits: 66,000 planned) | 60,468 placed, 53,551 synthesized; sign-off counts 50,263 without buffers and ties | flow reports, sign-off size |
| Outline | rectangle 1.6:1, 54% starting utilization; die at most 2,209,433 um2 | 1,861.68 x 1,164.24 um (2.167 mm2, 1.599:1), 54.0% | flow reports, sign-off |
| Lane placement | every lane in the band of its matrix macro | all 6 lanes inside their bands at global placement and in the final database (`runs/r23/check_floorplan.txt`) | `scripts/check_floorplan.py` |
| Routing | no overflow, no violation | no global-route overflow (32.06%), 0 router violations | flow, sign-off |
| Antennas | none | none | sign-off |
| Slew and capacitance | Liberty and SDC limits | no pin over; worst slew u_seg.g_slot[0].u_gate.u_cell/GATE 2.447 ns against 2.507, worst capacitance u_vec.u_ram/A_DOUT[19] 57.37 fF against 64 (slow corner) | sign-off |
| Clock slew at the typical corner | 150 ps | 135.84 ps, 0 of 4,788 pins over | sign-off clocks |
| Port register skew | 0.5 ns (func), 1.2 ns (shift) | 0.475 ns at the slow corner (u_seq.cycle[3]) | sign-off clocks |
| Static IR drop | 3% on each rail | 0.076% on VDD and 0.055% on VSS | sign-off |
| Power, typical corner (estimate) | reported | 39.97 mW | sign-off |
| DRC (SRAMs as the kit's black boxes) | clean, no waiver | clean, with the fill (862 rules, 3,479 s with `-j 14`) | sign-off |
| LVS (SRAMs as the kit's black boxes) | clean | clean (139,114 instances, 64,428 nets, 94 ports) | sign-off |
| Other sign-off checks (placement, grid, macros, structure, crossings, equivalence, RTL, corners, parasitics, constraints, exceptions, gate-level runs, goals) | pass | pass | sign-off |
| Coverage | 90% of lines and branches | 100% of lines (547) and branches (258) | sign-off |
| Mutants | 85% of 30 and 70% of 20 | 93.3% and 100% | sign-off |
| Scan shift, four-state reset, latency table | pass | pass: 8 chains of 598 or 599 flip-flops shift through, no control output unknown after reset, 1,645 frames of 170 cycles | `make own-checks` |
| Clock insertion and register skew, slow corner | reported | insertion 2.128 to 2.864 ns, register skew 0.737 ns (r18: 2.117 to 2.561 ns, 0.444 ns); SRAM clock pins 0.35 to 0.68 ns ahead of the register mean (`runs/r23/block_figures.txt`) | `make block-figures` |
| Metal and Activ density, the kit's rules (not a limit of the block) | the kit's rules | passes on every layer the block owns (Activ 36.76%, Metal1 to Metal5 35.27% to 52.24%, TopMetal1 40.59%); TM2.c fails, TopMetal2 is the chip's (`runs/r22/density.txt`) | kit deck, density only |
| Hand-off views | each read back by its consumer | 12 of 12 (`runs/r23/views_check.txt`) | `make views-check` |

## Closed and open

Closed:

- LANES is 6 by the cell-count rule, with a derived 6-lane slot table (frame ends in cycle 170,
  last memory access in cycle 199), reviewed with only the requirements, the specification and
  the interface (findings R22 to R25). Bench, coverage and mutants pass.
- The floorplan that holds each lane at its matrix macro, and the CI check that fails when a
  lane cell leaves its band.
- The flow's parasitics equal sign-off's at every stage (r21: -0.048 ns in the flow and
  -0.047827 ns at sign-off; r22: +0.004 and +0.0036 ns), and the repair margins are derived in
  the specification.
- The routed ECO stages run in the chain to GDS: the timing ECO (electrical buffering, then
  setup repair by sizing when the routed database misses by less than 0.25 ns, hold repair,
  reroute; r21: -0.081 to -0.048 ns, 24 electrical misses to none) and the endpoint ECO
  (r22: -0.048 to +0.004 ns).
- Setup, hold, recovery, slew, capacitance, clock slew at the typical corner, antennas, the
  `segment_loop` group, DRC, LVS and IR drop: all pass at sign-off (r22, and r23 from an empty
  build folder).
- One `make signoff` from an empty build folder at a committed state gives SIGNOFF PASS with
  the own checks passing (r23 at f4aa991), and release 2.0 marks it.
- Metal and Activ density by the kit's rules on every layer the block owns (r22's GDS, whose
  content r23's equals; integration notes, Density).

Open:

- The cell count: 60,468 placed cells against about 33,000 in the requirements (specification,
  Cell count). The locked limits plan 66,000 and sign-off's size check passes (50,263 cells
  without buffers and ties), so the row in `signoff/pending` is the project's record of the
  miss against the requirements; sign-off does not judge it.
- Thin margins that pass but leave little room: setup +0.0036 ns, port register skew 0.475 ns
  against 0.5, the slowest slew 2.447 ns against 2.507 ns (a clock gate's GATE input).
- The clock tree is longer than r18's: insertion up to 2.864 ns and 0.737 ns of register skew
  at the slow corner, against 2.561 and 0.444 ns. A probe on r22's final database traced it to
  the buffers at u_vec's corners (review finding R29), which the tree builder had not balanced:
  the branch to u_seq's counter gate (the latest registers, 2.864 ns) runs through two of them,
  clkbuf_u_vec_0 (0.225 ns) and clkbuf_u_vec_10 (0.183 ns), and the latest weighting registers
  (2.827 ns) through clkbuf_u_vec_0 and clkbuf_u_vec_7 (0.207 ns). Eight of the eleven nets
  that got such a buffer belong to the weighting unit's gated clock, whose gate copies each
  clock registers on both sides of u_vec. Trial r24 B (branch `trial-tree`,
  `runs/r24_tree_trial.rst`) groups the gate copies by side of u_vec: 2 corner buffers
  instead of 11, insertion up to 2.514 against 2.817 ns and register skew 0.463 against
  0.670 ns at the tree stage (placement estimate), and global route at -0.695 against
  -0.854 ns with no overflow. Routed and extracted, it reads -0.183 ns of setup and
  -0.117 ns of recovery against r23's -0.081 and +0.194 ns: the shorter branches expose two
  weak reset-tree leaves (a buf_2 driving 0.225 pF at 0.716 ns of slew). It is not on main, and
  the tree stays open.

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
