r08 first full pass
===================

This is the first run of the frozen RTL (commit 6e1ef1e) through the whole flow to GDS and the
full sign-off in both modes. It ran in a build folder of its own with ``NUM_CORES=8``, stage by
stage with ``make route`` and ``make gds``, with the flow of commit 2415234, and then
``signoff run signoff/sws_solver.toml -j 8 -D flow_out=FOLDER --record``. The own checks ran
with ``make scan-flush four-state loop-slack block-figures`` on the same database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - segment_loop (ns)
     - Reset recovery (ns)
   * - placement
     - 718
     - -0.291
     - -15.8
     - +0.038
     - +0.377
     - +0.275
   * - clock tree
     - 1,015
     - -0.659
     - -113.6
     - +0.030
     - +0.272
     - -0.023
   * - global route
     - 1,207
     - -1.882
     - -1,000.6
     - +0.002
     - -0.477
     - -0.186
   * - detailed route, flow's extraction
     - 2,142
     - -2.058
     - -392.5
     - -0.003
     - +0.240
     - +0.147
   * - sign-off extraction
     - 
     - -2.615
     - -734.3
     - -0.008
     - -0.060
     - -0.069

Synthesis gave 53,814 cells (704,401 um2), and the outline for 54% at 1.6:1 is 1,879.44 by
1,175.58 um. Global routing had no overflow (31.3% of the resources). Detailed routing ended with
no violation after 7 rounds (16,802 after the first, mostly Metal2 spacing and shorts), 3.22 m of
wire and 429,496 vias, and left 20 nets over the antenna ratio. The clock stage split the large
clock gates into copies, and no gate enable path fails.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 24 checks passed, 5 failed (structure, antenna, slack,
clocks, electrical), and frozen, rebuilt, levels, faults and record did not apply (the run wrote
``runs/signoff.csv``). Passed: lock, design, bench, coverage, size, placement, grid, crossings,
equiv, parasitics, corners, exceptions, constrained, macros, sdc, gatesim, power (36.7 mW),
mutants, routing, goals, ir (0.12% on VDD and 0.10% on VSS, fed at the 300 TopMetal2 points of
each net), rtl (411 of 16,458 compare points rest on 20,000 random cycles, not on a proof), lvs
and drc (59 minutes; the SRAMs are the kit's black boxes, and the deck's density rules were not
run). The other results are in the table; each miss has a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack, setup, func, slow
     - -2.615 ns, 1,214 endpoints
     - lane 6 is placed south of u_mtx2: its coefficient crosses the macro row between the
       capture register and the multiplier (``r08/setup_worst_lane6.rpt``), and its
       accumulator crosses back to the writeback
   * - slack, segment_loop group
     - -0.060 ns
     - the loop's ``first`` register fans out to every leg's select (``r08/setup_worst_segment_loop.rpt``)
   * - slack, recovery
     - -0.069 ns, 2 endpoints
     - the reset tree's end on lane 6's side of u_mtx2
   * - slack, hold, both modes, fast
     - -0.008 ns, 1 endpoint
     - scan_in[1] drives its first scan flip-flop with no port buffer
   * - electrical
     - 38 slew, 22 capacitance (u_mtx2 data outputs up to 178.7 fF against 64), 7 port buffers
     - lane 6's distance from u_mtx2, and the scan inputs, which the flow buffers before the
       chains exist
   * - antenna
     - 20 nets, ratio up to 282 against 200
     - antennas are repaired at global route only
   * - clocks
     - clock slew 176 ps against 150 at the typical corner, 7 pins
     - the leaf of u_mtx1's read-done register
   * - structure
     - sts_code[3] constant
     - by design (codes 1 to 7); now listed under ``[[allow]]`` with its reason

Own checks: the scan shift passes on all 8 chains (5,010 flip-flops, 626 or 627 a chain, each
returning its pattern after its traced length), the four-state reset run passes, and
``loop-slack`` fails at -0.059 ns. ``r08/block_figures.txt`` gives 41.3% standard-cell and
61.3% total utilization, an insertion delay of 2.43 to 2.87 ns at the slow corner, 0.44 ns of
register skew, and the SRAM clock pins 0.35 to 0.71 ns ahead of the registers' mean.

ECO
---

``make eco`` (``flow/sws_solver/eco.tcl``) was meant to repair setup on the routed database. With
``global_route -start_incremental`` the resizer stopped with ``[ERROR RSZ-0074] Failed to build
tree from global routes for pin 'u_mac.g_lane\[6\].u_lane.cell_173/X'``, also with buffering off.
Without the incremental global route it crashed in ``grt::GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``. The final stage therefore reads the routed database directly, and the
ECO stays outside the chain to GDS until it runs.

Not checked
-----------

The flow's report and the sign-off extraction differ by 0.56 ns of WNS. The flow extracts with
the kit's nominal rules, and sign-off scales the capacitance by 1.12 for the slow corner, so the
flow's figures after routing are optimistic.

After the run
-------------

Four misses got a fix that was checked short of a full run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Fix
     - Check
   * - 83d9a4b
     - the loop's first-segment select after the adders
     - bench 9 of 9, coverage 100%, mutants pass
   * - eccb2a0
     - a buffer on every scan input port
     - global placement of the current RTL: each scan_in drives its buffer, chains of 626 or 627
   * - 9a3098f
     - antenna repair after detailed routing, with the fill taken out and put back
     - on a copy of r08's routed database: ``Found 20 net violations`` before, ``Found 0 net
       violations`` after two rounds, the router ending with no violation
   * - c250106
     - the frozen outline held in ``setup.tcl``
     - ``make pdn`` on the current RTL: derived width 1,882.80 um, frozen 1,879.44 um used
