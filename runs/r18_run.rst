r18: full run on the new outline
================================

Run r18 is ``make signoff`` in a clean checkout with an empty build folder. It started at
commit 2cb4abf with 10 threads: synthesis without the generic ABC pass for every unit but the
MAC lanes and the writeback unit, the reset tree by location, repair with 20% of the slew and
capacitance limits spare, the outline derived again for that netlist (1,861.68 x 1,164.24 um)
and the receiver held at the west link pins during global placement. Later commits were pulled
or picked into the checkout before the stages that read them began, and the stages before them
had the same inputs in both commits:

* 3623f98, before detailed routing: the route stage skips an antenna round with no net over
  the ratio.
* 7979fb2 and e0752e0, before the ECO: the ECO buffers the pins that the extraction finds over
  the slew or capacitance limit, and is kept when total negative slack improves and the worst
  slack loses at most 25 ps.
* 8c1fb52, before the final stage: the block's own fill rules and the Activ fill.
* c5f60ff (picked as 017988c), before the second start of the ECO: an overloaded driver is
  buffered at the driver.
* 6f82769, before the sign-off: the pending list with r18's figures.
* f41cd7f, while the sign-off ran and after its clocks check had been judged: a pending row for
  the clock slew at the typical corner.

The checkout is kept as branch ``r18`` (commit f41cd7f), and its flow inputs equal main's at
c5f60ff except for commit 53db347, which came after the run. From the ECO on, make ran with 14
threads.

Stages
------

Slow corner, 5% OCV, 250 ps of setup uncertainty, with sign-off's corner rules at every stage.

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
     - 133
     -
     -
     -
     -
     -
   * - floorplan, power grid
     - 15
     -
     -
     -
     -
     -
   * - global placement
     - 601
     -
     -
     -
     -
     -
   * - placement
     - 748
     - -0.340
     - -2.6
     - +0.095
     - +1.320
     - +0.985
   * - clock tree
     - 774
     - -1.315
     - -136.1
     - +0.029
     - +0.964
     - +0.494
   * - global route
     - 1,452
     - -1.037
     - -201.1
     - +0.051
     - +1.082
     - +0.428
   * - detailed route (extraction)
     - 3,183
     - -0.649
     - -90.1
     - +0.028
     - +1.126
     - +0.314
   * - routed ECO (kept)
     - 1,151
     - -0.430
     - -3.2
     - +0.049
     - +1.127
     - +0.315
   * - final (fill, extraction)
     - 188
     - -0.430
     - -3.2
     - +0.049
     - +1.127
     - +0.315

Synthesis gave 53,535 cells (693,306 um2), the same netlist as r16. Placement held 60,318
cells. Global routing had no overflow (31.90% of the resources).

From placement to the clock tree the worst slack fell from -0.340 to -1.315 ns. The receiver's
input paths now start with a delay cell: hold repair after the tree put 21 sg13g2_dlygate4sd3_1
cells (0.69 ns each at the slow corner) on the w_data and w_valid nets behind their port
buffers, ahead of every load. The registers that capture those ports directly (for example
``u_rx.source_value``) sit behind clock gates and are clocked later than the mean arrival that
the port budgets count from, so they need hold delay. The header decode that shares the nets
had none to spare::

     3.400    5.863 ^ input external delay
     0.132    6.014 ^ input24/X (sg13g2_buf_4)
     0.686    6.700 ^ hold38742/X (sg13g2_dlygate4sd3_1)
     0.197    6.897 ^ fanout34620/X (sg13g2_buf_8)
     ...
    -1.315   slack (VIOLATED)   u_rx.w_ready

At global route 525 endpoints failed: 347 from w_data into u_ontime and 26 into u_rx, 77 in the
MAC lanes and 64 in the history unit's multiplier. Trial r19 gives those registers a buffer of
their own at placement.

Detailed routing ended with no violation (18,850 after the first pass), 3.227 m of wire and
446,461 vias. One antenna round took one net to none.

The ECO first ran with the script of commit 7979fb2 and was stopped: that script buffered a
pin over the slew limit next to the pin, and for a driver pin ``insert_buffer -load_pins`` puts
a second driver on the net, which a test on r18's routed database showed. The fixed script
(c5f60ff) buffers such a net at its driver. ``make signoff NUM_CORES=14`` was then started again
in the same checkout, found every stage up to detailed routing up to date, and ran the ECO, the
final stage and the sign-off::

    eco: 8_eco_before violations: slew 4, capacitance 0, fanout 0
    eco: buffer at 97.781 863.618 behind the driver u_weight.cell_4984/Y of _46768_
    eco: buffer at 47.791 644.49 behind the driver cell_81/Y of hst_address\[1\]
    eco: 541 nets changed, 446 routed ones unrouted
    eco: 0 routing violations
    eco: 8_eco_after violations: slew 0, capacitance 0, fanout 0
    eco: kept, WNS -0.430 ns after against -0.649 ns before, TNS -3.218 ns against -90.081 ns

The two nets over the slew limit (3.02 ns against 2.51 at u_weight.cell_4985/C) crossed u_vec,
the one macro with rows on both sides, from a driver above it to a load below it.

After the ECO 25 endpoints fail, by the flow's extraction::

    -0.430  w_data[2] to u_rx.w_ready (through the hold delay cell)
    -0.327  u_hist.coefficient_2[13] to u_hist.product_high_3[25]   (16 endpoints in u_hist)
            3 in u_inj, 2 in the MAC lanes, 4 from w_data into u_rx

The final stage filled the block by its own rules (Metal1 to Metal5 and TopMetal1, 288,921
shapes) and ``gds.py`` added the Activ fill. All 6 lanes lie in their bands in the final
database (``r18/check_floorplan.txt``). The final database holds 64,161 standard cells.

Sign-off
--------

``signoff run signoff/sws_solver.toml -j 14 --out build/signoff/full --record`` inside
``make signoff`` ended::

    OPEN  slack        35 of 36 items passed, 181 s
            fail setup/func/slow_1p08V_125C: -0.43054 ns (at least 0), w_data[2] to u_rx.w_ready$_DFF_PN0_/D; 25 of 10190 endpoints miss, by 3.219 ns in all [open: ...]
    FAIL  clocks       8 of 10 items passed, 298 s
            fail slew/func/typ_1p20V_25C: 202.67 ps (at most 150), u_hist.vec_address[7]$_DFF_PN0_/CLK; 2 of 4788 pins over
            fail slew/shift/typ_1p20V_25C: 202.67 ps (at most 150), u_hist.vec_address[7]$_DFF_PN0_/CLK; 2 of 4788 pins over
    PASS  drc          3 of 3 items passed, 3712 s
    SIGNOFF FAIL sws_solver (not signed off): 26 passed; failed: clocks; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock slew miss had no row in ``signoff/pending`` when the clocks check was judged. Its
tree net, clknet_4_7_0_clk_regs, runs from a buffer at u_vec's south edge to loads north of the
macro, 0.215 pF of wire round it, with 275 ps of slew at the slow corner already in the routed
database. The flow times only the slow and fast corners, so neither the tree stage nor the ECO
saw it, and r14's tree had passed. The row was added (f41cd7f) while the run went on.

.. list-table:: Sign-off of r18's final database
   :header-rows: 1

   * - Check
     - Result
   * - setup, func, slow
     - -0.431 ns, 25 of 10,190 endpoints, TNS -3.219 ns: w_data[2] to u_rx.w_ready
   * - recovery, func, slow
     - +0.314 ns
   * - hold, both modes, all corners
     - passes, worst +0.049 ns (fast)
   * - clock slew, typical corner
     - 202.67 ps against 150 at 2 of 4,788 clock pins
   * - slew, capacitance, fanout, port buffers
     - pass: worst capacitance u_vec.u_ram/A_DOUT[10] 63.79 fF against 64, worst slew
       u_weight.cell_4973/C 2.426 ns against 2.507
   * - antennas
     - no net over the ratio
   * - DRC (3,712 s, 862 rules, with the fill), LVS, routing, IR drop
     - pass: LVS compared 137,260 instances and 64,495 nets; 0.109% drop on VDD and 0.080%
       on VSS
   * - power, typical corner
     - 40.19 mW
   * - equivalence, RTL, gate-level runs, bench, coverage, mutants and the rest
     - pass (coverage 100% and 100%, mutants 93.3% and 100%)

The own checks ran after it in the same ``make signoff`` and passed: the scan shift through all
8 chains (4,788 flip-flops, 180 s), the four-state reset run, ``segment_loop`` at +1.126 ns (0
of 98 endpoints failing), the block figures (``r18/block_figures.txt``: insertion 2.117 to
2.561 ns at the slow corner, register skew 0.444 ns, SRAM clock pins 0.55 to 0.65 ns ahead of
the register mean) and the latency table (1,645 frames, every one 170 cycles). ``make signoff``
then exited with status 1, because the sign-off verdict was FAIL.
