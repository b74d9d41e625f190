r14 release run
===============

This is the run of release 1.0 (commit 35e6aa9, tag ``v1.0``): ``make signoff NUM_CORES=10`` in
a clean checkout of commit 4ec7e15 (RTL frozen at 226bfe3) with an empty build folder, followed by ``make views-write``,
``make views-check`` and ``make views-check-fault`` on 4 threads in the same checkout. The make
target rebuilds every stage from synthesis to GDS, the routed ECO included, then runs
``signoff run signoff/sws_solver.toml -j 10 --out build/signoff/full`` and the own checks.

Against r11, commit 4ec7e15 keeps sg13g2_buf_1 out of repair after global placement, buffers
every wire longer than 300 um, removes rebuffer chains after setup repair at global route and
in the ECO, and keeps the ECO only if the extracted worst slack did not get worse (specification,
Timing budget; runs r12 and r13).

Stages
------

Slow corner, 5% OCV, 250 ps of setup uncertainty, with sign-off's corner rules at every stage.
Up to global route the figures come from the flow's estimates. From routing on they come from
the flow's extraction, which gives sign-off's figures (the routed row equals the sign-off run
below to the picosecond).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - segment_loop (ns)
     - Reset recovery (ns)
   * - synthesis
     - 124
     -
     -
     -
     -
     -
   * - floorplan, power grid
     - 16
     -
     -
     -
     -
     -
   * - global placement
     - 381
     -
     -
     -
     -
     -
   * - placement
     - 638
     - -1.124
     - -672.7
     - +0.062
     - +0.496
     - +0.062
   * - clock tree
     - 833
     - -1.571
     - -1,125.3
     - +0.043
     - +0.485
     - -0.201
   * - global route
     - 658
     - -2.107
     - -1,808.0
     - +0.051
     - -0.155
     - -0.369
   * - detailed route
     - 3,237
     - -1.844
     - -1,248.5
     - +0.026
     - +0.470
     - -0.124
   * - routed ECO (rejected)
     - 2,821
     - -1.863
     - -1,343.2
     - +0.050
     - +0.470
     - -0.127
   * - final (fill, extraction)
     - 166
     - -1.844
     - -1,248.5
     - +0.026
     - +0.470
     - -0.124

The placement and clock tree rows equal those of r12, which ran the same scripts from r11's
global placement. Global routing had no overflow (30.58% of the resources). Detailed routing
ended with no violation after the fourth round (17,547 after the first), 2.977 m of wire and
406,806 vias. One antenna round took 2 nets to 0.

The ECO's repair reached -1.586 ns on Steiner estimates of the changed nets, and after the
changed nets were routed again the extraction read -1.863 ns, 19 ps worse than before it::

    repair: removing 605 chained rebuffer cells
    eco: 0 routing violations
    eco: 8_eco_after violations: slew 7, capacitance 5, fanout 0
    eco: rejected, worst setup slack -1.863 ns after against -1.844 ns before; 8_eco.odb is the routed database

The final stage therefore filled and wrote the routed database. Why the routed ECO lost the
estimate's 0.26 ns was not analysed in this run.

The placement of the final database keeps every lane cell in its band (``r14/check_floorplan.txt``)::

    pass: 9_final.def: lane 0: 2817 of 2817 cells in the band of u_mtx0 (612.0 739.0 1208.5 1019.0), 0 outside, worst 0.0 um
    pass: 9_final.def: lane 5: 2817 of 2817 cells in the band of u_mtx2 (1228.5 126.3 1825.0 406.3), 0 outside, worst 0.0 um

Sign-off
--------

The first sign-off run, inside ``make signoff`` at commit 4ec7e15, ended::

    SIGNOFF FAIL sws_solver (not signed off): 25 passed; failed: antenna, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Both failures were records that had not followed the design. No net broke the antenna rule, so
the antenna row of ``signoff/pending`` had nothing under it (``nothing fails under the pending
row sws_solver:antenna: remove the row``), and ``runs/signoff.csv`` still held r08's figures,
so the record check failed on 8 of them (setup -1.8437 against -2.6147 ns, latency 170 against
148 cycles, die area, power and others). Commit 8d42a0c gives the pending file r14's figures and
makes ``make signoff`` pass ``--record``; commit 35e6aa9 holds the same flow inputs as 4ec7e15.
``make signoff NUM_CORES=10`` at 35e6aa9 then found every stage up to date and ran the sign-off
and the own checks again on the same database. Two attempts before it were stopped within a
minute. At 8d42a0c make started the ECO again, because the rejected ECO's copy of the routed
database kept its old date (commit 9fc5651 touches the output; the date of ``8_eco.odb`` was
set by hand once in the release folder). At 9fc5651 the README still held marks for the
figures.

The sign-off run at 35e6aa9 judged the same figures and ended::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sws_solver (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Its DRC took 3,662 s, and ``make signoff`` ended with exit 0 after the own checks passed again.
The figures below are the same in both runs.

.. list-table:: Sign-off of r14's final database
   :header-rows: 1

   * - Check
     - Result
   * - setup, func, slow
     - -1.844 ns, 1,051 of 10,186 endpoints, TNS -1,248 ns: u_weight.blend[7] to
       u_inj.term_value[0]
   * - recovery, func, slow
     - -0.124 ns, 12 of 4,786 endpoints: rst_n to u_weight.off_value_2[5]
   * - hold, both modes, slow, typical and fast
     - passes, worst +0.026 ns (func, fast)
   * - slew
     - 7 pins over, worst u_vec.u_ram/A_ADDR[2] 0.654 ns against 0.595
   * - capacitance
     - 5 pins over at slow and 1 at typical, worst u_par.u_ram/A_DOUT[12] 72.8 fF against 64
   * - antenna
     - no net over the ratio
   * - DRC (3,357 s), LVS, routing, IR drop
     - pass: 0 violations, LVS clean with the SRAMs as the kit's black boxes, 0 router
       violations, 0.07% drop on each rail
   * - power, typical corner
     - 39.3 mW (macros 13.2 mW, clock 8.6 mW)
   * - design, bench, size, coverage, mutants, placement, structure, grid, crossings, equiv,
       rtl, parasitics, corners, macros, exceptions, constrained, clocks, sdc, gatesim, goals
     - pass. The RTL check rests 347 of 15,795 compare points on 20,000 random cycles

The recovery path runs through 14 buffers from the south-edge pin to the north-west corner::

     3.4000    5.8253 ^ input external delay
     0.0457    5.8710 ^ rst_n (in)
     0.1673    6.0383 ^ input1/X (sg13g2_buf_4)
     0.2371    6.2754 ^ fanout34814/X (sg13g2_buf_2)
     ...
     0.2980    9.2549 ^ fanout34157/X (sg13g2_buf_2)
     0.0039    9.2588 ^ u_weight.off_value_2[5]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)

The own checks passed in both runs of ``make signoff``: the scan shift through all 8 chains (598
or 599 flip-flops, 142 s), the four-state reset run, ``segment_loop`` at +0.470 ns
(``r14/loop_report.txt``), the block figures and the latency table (1,645 frames, every one 170
cycles).

Views and density
-----------------

``make views-write`` wrote the views from the final database in about 6.5 minutes on 4 threads
(extraction 48 s, the three timing models 47, 54 and 62 s, the two SDC files 77 and 82 s).
``make views-check`` read back all 12 (``r14/views_check.txt``), for example::

    views-check: PASS sws_solver.lef: macro sws_solver class BLOCK 1832.88 x 1145.34 um, 92 signal pins, VDD and VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, linked in a wrapper with 92 pins connected
    views-check: PASS sws_solver_slow.lib: OpenSTA linked cell sws_solver (94 pin bits) in a wrapper, clock propagated: w_data[0] setup 2.061 ns and hold 1.680 ns at clk, clk to e_data[0] 2.702 ns
    views-check: PASS sws_solver.gds: top cell sws_solver, bbox (0.00, 0.00) to (1832.88, 1145.34) um, 40 layers with shapes, 119,224 fill shapes on 6 layers
    views-check: PASS: 12 views read back, 0 failed, in build/flow/views, 108 s

``make views-check-fault`` failed the read-back of a LEF cut in half, as it must. The three
SPEF views equal the sign-off run's extraction apart from the date line.

The kit's density rules, run once on the GDS in density-only mode (818 s on 4 threads), fail on
Activ (34.97%), Metal1 to Metal5 (20.77% to 33.80%), 8 Metal2 and 6 Metal3 windows, and
TopMetal2, which the block leaves to the chip (``r14/density.txt``, integration notes).

Probes
------

Three probes looked at the worst setup paths for the next change, without changing the release.

* The ECO's database (``8_eco_rejected.odb`` with its extraction) fails worst at
  u_inj.g_node[7].sum_held[28]: 8.5 ns from u_inj.select_n[23] through the 24-way node select,
  the 33-bit adder, the saturation and the fanout to 24 node registers. Its 12 worst endpoints
  are all ``sum_held`` bits of the injection unit.
* ``scripts/unit_synth/unit_synth.py`` times each unit without wires. For sws_inject, ABC's
  delay target changes nothing with the flow's area script (7,465 cells and 5.523 ns at both
  ``--abc-delay 7.5`` and ``4.0``), so the routed loop spends about 3 ns in wires and fanout.
* The same tool with ABC's speed script (``--abc-script $FLOW_HOME/scripts/abc_speed.script``)
  maps sws_inject into 4,948 cells and 4.786 ns, smaller and 0.74 ns faster than the area
  script. It is slower for sws_history (6.536 against 5.190 ns), sws_mac_lane (6.124 against
  5.201) and sws_weight (5.808 against 5.751). A script chosen per unit has not been tried in the
  flow.
