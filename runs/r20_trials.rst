r20c and r20t: tree nets round u_vec, the history multiplier held together, the receiver's map
===============================================================================================

Three trials for the misses that r18's sign-off and trial r19 left: the clock slew at the typical
corner on a tree net routed round u_vec, the history unit's products, and the receiver's header
decode from w_data. Each ran stage by stage with the flow's scripts, outside ``make``, on the
netlist and outline of r18 (synthesis from commit 04308d5 on).

Tree nets round u_vec (r20c)
----------------------------

Cause. The sign-off of r18 failed the clock slew at the typical corner at two pins (202.67 ps
against 150), both on clknet_4_7_0_clk_regs. A probe on r18's final database with the sign-off
SPEF of the typical corner:

.. list-table:: clknet_4_7_0_clk_regs in r18, typical corner
   :header-rows: 1

   * - Pin
     - Location (um)
     - Slew (ps)
   * - clkbuf_4_7_0_clk_regs/X (sg13g2_buf_8, driver)
     - 209, 694
     - 107.6
   * - u_hist.vec_address[7] CLK
     - 119, 860
     - 202.7
   * - clkbuf_leaf_33_clk_regs/A
     - 169, 1015
     - 203.7
   * - u_vec.read_done CLK
     - 483, 792
     - 176.0
   * - clkbuf_leaf_23_clk_regs/A
     - 290, 686
     - 141.6

u_vec spans x 7.68 to 424.32 um and y 718.78 to 837.56 um, with rows north and south of it and
the die edge on its west. The driver lies south of it and two loads north, so the net runs round
the macro's east end (0.215 pF of wire). The macro's LEF obstructs Metal1 to Metal4, and Metal5,
the top signal layer, is horizontal, so no net crosses it north to south. The same probe with
the driver swapped for a sg13g2_buf_16 gave 171.0 ps at the far pins: the wire, not the driver,
sets the slew. Three clock nets of r18's final database had loads on both sides of u_vec.

Fix (``buffer_inner_macro_clock_nets`` in ``flow/sws_solver/clock.tcl``). After the tree is
built, the loads of a tree net on the far side of u_vec from its driver get a sg13g2_buf_8 at
the macro's corner on their side when the way round is longer than 300 um.

Trial r20c ran the clock tree and global-route stages from r19's placement (4 threads). The
step buffered two nets, both links of the root delay chain::

    clock: delaynet_28_clk drives 1 loads north of u_vec from south, 812 um round it: buffer clkbuf_u_vec_0 at 444.32 857.56
    clock: delaynet_32_clk drives 1 loads north of u_vec from south, 622 um round it: buffer clkbuf_u_vec_1 at 444.32 857.56

Timing was unchanged within noise: -0.460 ns and TNS -5.178 ns after the tree (r19 -0.452 and
-5.108), -1.013 and -63.4 ns at global route (r19 -0.996 and -62.9).

In trial r20t (below) the step ran before legalization, and a probe of r20t's global-route
database still found two u_weight leaf nets with loads on both sides, 862 and 837 um round the
macro: the tree builder had put their buffers over u_vec, and legalization moved them south of
it. The step now runs after legalization (commit e397083); run again on r20t's tree database it
buffers those two nets::

    clock: clknet_3_6__leaf_u_weight.u_gate.gclk drives 2 loads north of u_vec from south, 862 um round it: buffer clkbuf_u_vec_2 at 444.32 857.56
    clock: clknet_3_7__leaf_u_weight.u_gate.gclk drives 4 loads north of u_vec from south, 837 um round it: buffer clkbuf_u_vec_3 at 444.32 857.56

The slew at the typical corner is judged by sign-off only; neither trial was routed.

The history multiplier held together (r20t)
-------------------------------------------

Cause. In r18's sign-off, 21 of the 25 failing endpoints were history products (worst
u_hist.coefficient_2[13] to product_high_3[25], -0.327 ns). In r19's placement the pipeline of the
unit was laid out along the way from the voltage registers at the east end to u_hst in the
north-west corner (medians, um):

.. list-table:: History registers in r19's placement
   :header-rows: 1

   * - Registers
     - x
     - y
   * - voltage_p_1, voltage_n_1
     - 1,590 to 1,601
     - 563
   * - branch_voltage_2
     - 1,304
     - 533
   * - coefficient_2
     - 1,088
     - 333
   * - product_high_3
     - 969
     - 718
   * - product_low_3
     - 1,145
     - 673
   * - hst_data
     - 629
     - 1,002

From coefficient_2 to product_high_3 the stage spans about 500 um. At r19's global route its
worst path had 7.2 ns of logic, the last gate an xnor2_1 driving 0.05 pF to the product
register (0.679 ns of slew), and the capture register clocked 0.27 ns before the launch one.

Fix (``held_stages`` and ``hold_register_stages`` in ``flow/lib/gpl.tcl``). For the
timing-driven pass of global placement, the product registers, their fan-in cone back to
coefficient_2 and branch_voltage_2, and those registers are put in a square region at 60% density
centred where the first, untimed pass placed them::

    gpl: stage history_multiplier held in 1000.14 474.38 1279.58 753.83 (69 end registers, 4294 cells, 46853 um2)

Trial r20t ran global placement to global route from r18's floorplan database (6 threads), with
the step above and the tree-net step of r20c (before legalization). The multiplier lies in one
square in the placement picture.

.. list-table:: r19 against r20t, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - r19 WNS (ns)
     - r19 TNS (ns)
     - r20t WNS (ns)
     - r20t TNS (ns)
   * - placement
     - -0.264
     - -3.0
     - -0.372
     - -7.1
   * - clock tree
     - -0.452
     - -5.1
     - -0.683
     - -31.8
   * - global route
     - -0.996
     - -62.9
     - -0.844
     - -43.6

At global route the history products read -0.734 ns (product_low_3[26]) against -0.996 in r19.
The worst path of r20t is now w_data[1] to u_rx.w_ready (-0.844 ns), then MAC lane 2
(operand[15] to product[34], -0.798 ns). No overflow; hold +0.052 ns, ``segment_loop``
+1.003 ns, recovery +0.145 ns.

Endpoints by unit after the tree (probe with the flow's placement estimate on each tree
database; worst slack in ns, failing endpoints):

.. list-table:: r19 against r20t after the clock tree
   :header-rows: 1

   * - Unit
     - r19
     - r20t
   * - u_rx
     - -0.381, 3
     - -0.591, 22
   * - u_hist products
     - -0.369, 14
     - -0.236, 21
   * - u_ontime
     - +0.044, 0
     - -0.257, 91
   * - MAC lanes, worst
     - -0.070, 7
     - -0.200, 18

The paths from w_data into u_rx and u_ontime moved with the placement: the receiver's decode
(28 cells in the worst path) and the marker's fan-out to the extractor's 400 register inputs
(about 2 ns of buffers from w_data[30] to u_ontime.g_switch[13].last_held[4]) leave no room
when the capture registers are clocked 0.3 ns before the mean arrival that the port budget
counts from, as w_ready and last_held were in r20t.

The receiver's map
------------------

Cause. The receiver's header decode from w_data to w_ready is logic depth: 28 cells of
sg13g2 size 1 and 2 between the port buffer and the register in r20t's placement (3.83 ns at
the slow corner).

Probe. ``scripts/unit_synth/unit_synth.py sws_link_rx --no-generic-abc``, with the area script
and with ``--abc-script $FLOW_HOME/scripts/abc_speed.script``, then OpenSTA at the slow corner
with w_data and w_valid at 3.4 ns of input delay and no wires:

.. list-table:: Receiver, w_data to register, no wires
   :header-rows: 1

   * - Script
     - Cells
     - w_ready arrival (ns)
     - body_keep (ns)
     - code_pending (ns)
   * - area
     - 1,186
     - 5.868
     - 5.764
     - 5.665
   * - speed
     - 1,162
     - 5.398
     - 5.367
     - 5.314

Fix (``speed_abc_modules`` in ``flow/sws_solver/setup.tcl``): the flow's synthesis maps the
receiver with the speed script, then the rest with the area script. In the flow's synthesis the
receiver has 1,197 cells (25,564 um2) against 1,181 (24,654 um2), and the netlist 53,551 cells
against 53,535.

Run r20 (``make signoff``, clean checkout of e397083) carries all three changes.
