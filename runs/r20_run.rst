r20: full run with the history multiplier held together, tree nets buffered round u_vec and the receiver's speed map
====================================================================================================================

Run r20 is ``make signoff`` in a clean checkout with an empty build folder
(``/var/cache/sws_r20``). It started at commit e397083 with 12 threads, carrying the changes of
trials r19 and r20t (run records r19 and r20_trials): the registers that capture w_valid and
w_data on a buffer of their own, the history multiplier stage held in a region during the
timing-driven global placement, tree nets routed round u_vec buffered at the macro's corner
after legalization, and the receiver mapped with ABC's speed script.

Later commits were pulled into the checkout before the stages that read them began; the stages
before them had the same inputs in both commits:

* 2878190, before the second start of the ECO: the ECO finds report pins by their database
  names (the first start stopped at ``eco: no pin u_weight.blend[19]$_DFF_PN0_/D``, an instance
  whose database name escapes its brackets).
* e9923f0 and bfeb88c, before the third start of the ECO: setup repair in the ECO inserts
  buffers only when the routed database misses by more than 0.25 ns. e9923f0 set the threshold
  in ``setup.tcl``, which every stage reads, and make began synthesis again; it was stopped
  within 20 seconds, before Yosys wrote anything, and bfeb88c moved the threshold into
  ``eco.tcl``. The synthesis stamp, which ``flow/stamp.py`` had already rewritten for the
  stopped start, was written again from the restored inputs and given its old date by hand
  (``touch``), so that make found every stage before the ECO up to date. No output of any stage
  was touched.
* 8392684, before the sign-off: the pending list without the clock-slew row and with r20's cell
  count.

From the third start of the ECO on, make ran with 14 threads. Before that start,
``make -n signoff`` was typed to list the stages that would run; it ran the sign-off recipe,
since that recipe calls make, and was stopped within a minute, before any flow output changed.
Its sign-off folder was emptied again by the sign-off run below.

Stages
------

Slow corner, 5% OCV, 250 ps of setup uncertainty, with sign-off's corner rules at every stage.
Placement, tree and global-route figures are the flow's estimates; the routed figures are the
flow's extraction with sign-off's rules.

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
     - 113
     -
     -
     -
     -
     -
   * - floorplan, power grid
     - 18
     -
     -
     -
     -
     -
   * - global placement
     - 449
     -
     -
     -
     -
     -
   * - placement
     - 790
     - -0.147
     - -0.2
     - +0.099
     - +1.301
     - +0.830
   * - clock tree
     - 765
     - -0.166
     - -0.5
     - +0.050
     - +1.014
     - +0.488
   * - global route
     - 1,514
     - -0.854
     - -42.8
     - +0.048
     - +1.006
     - +0.140
   * - detailed route (extracted)
     - 2,474
     - -0.081
     - -0.4
     - +0.026
     - +1.174
     - +0.194

Against r18: placement -0.340, tree -1.315 (TNS -136), global route -1.037 (TNS -201), routed
-0.649 (TNS -90.1). Global routing had no overflow (32.06%), detailed routing ended with 0
violations, and the route stage inserted 2 antenna diodes.

Synthesis has 53,551 cells (53,535 in r18; the receiver 1,197 against 1,181), and placement
60,468 (60,318 in r18). The multiplier region::

    gpl: stage history_multiplier held in 988.66 468.62 1268.10 748.06 (69 end registers, 4294 cells, 46853 um2)

Tree nets round u_vec
---------------------

The tree stage buffered 11 nets at the corners of u_vec: two branch nets of the register tree,
eight leaf nets of the weighting unit's gated tree (its registers lie north and south of the
macro) and one link of the root delay chain::

    clock: clknet_3_2_1_clk drives 2 loads north of u_vec from south, 642 um round it: buffer clkbuf_u_vec_0 at 444.32 857.56
    clock: clknet_3_2_1_clk_regs drives 2 loads north of u_vec from south, 748 um round it: buffer clkbuf_u_vec_1 at 444.32 857.56
    clock: clknet_3_0__leaf_u_weight.u_gate.gclk_copy1 drives 5 loads south of u_vec from north, 774 um round it: buffer clkbuf_u_vec_2 at 444.32 698.78
    ...
    clock: delaynet_30_clk drives 1 loads south of u_vec from north, 835 um round it: buffer clkbuf_u_vec_10 at 444.32 698.78
    clock: 11 tree nets buffered round inner macros

The sign-off run of the second ECO start (below), on the routed database without an ECO, reported
on the clocks check::

    fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row sws_solver:clocks:slew/*/typ_1p20V_25C: remove the row

so the row was removed (8392684).

The ECO
-------

The routed database had 20 pins over the slew limit and 4 over the capacitance limit, all on
nets that the router took round u_vec: the u_hst and u_vec address nets from drivers south of
the macro (cell_72, cell_78, cell_81, cell_84, cell_52, cell_75, sg13g2_o21ai_1 driving up to
2.86 ns of slew against 2.51), two weighting nets, four u_vec data outputs (up to 0.09 pF
against 0.064) and four u_vec address pins (up to 0.74 ns against 0.60).

First start: stopped at its first report pin (see above).

Second start (2878190): it buffered the 16 nets, and setup repair inserted 57 buffers, resized
5 cells and swapped 57 pins, then 47 hold buffers (estimate: -0.081 to -0.139 ns). After
rerouting (0 violations, two antenna rounds) and extraction::

    eco: 8_eco_after violations: slew 0, capacitance 0, fanout 0
    eco: rejected, WNS -0.309 ns after against -0.081 ns before, TNS -1.996 ns against -0.427 ns; 8_eco.odb is the routed database

The worst path after the ECO was u_hist.coefficient_2[7] to product_low_3[30]. Compared path by
path with the routed database, it ran through a rebuffer that the repair had put after
u_hist.cell_1538 (rebuffer38883), and the branch behind it arrived 0.23 ns later at
u_hist.cell_5560 (8.785 against 8.558 ns). The MAC lanes, worst before, passed after it (lane 5
product[34] +0.009 ns). The final stage and the sign-off then ran on the routed database; that
sign-off run was stopped after its first checks (sdc and gatesim passed, clocks as above).

Third start (bfeb88c): with the routed database 0.081 ns short, setup repair only sized cells
and swapped pins::

    eco: setup repair by sizing and pin swaps only, worst slack -0.081 ns

Its estimate after repair was -0.021 ns (TNS -0.021 ns), with 47 hold buffers and 281 nets
changed. The machine was shut down while the ECO rerouted those nets, about 25 minutes into the
third start, and every run on it ended; the build folder was lost with the machine. The third
start therefore has no routed or extracted figure, and nothing of it is judged here.

Sign-off
--------

Not run on an ECO'd database: the only sign-off run of r20 is the one on the routed database
without an ECO, stopped after its first checks (sdc, gatesim and clocks ended). Run r21 repeats
the whole flow from a clean build folder at 8392684, whose flow inputs equal those of the third
ECO start (run record r21).
