r19: registers that capture an input port on a buffer of their own
===================================================================

Run r19 is a trial of placement, clock tree and global route, run stage by stage with the flow's
scripts on 4 threads from r18's global placement (same netlist and outline). It adds one step
at placement, after the reset tree: for each of w_valid and w_data, the D pins of the registers
that capture the port directly are moved behind a buffer of their own (sg13g2_buf_2) at their
centre, when the port also drives other logic::

    repair: isolated the registers of 22 input ports

Cause
-----

In r18, hold repair after the clock tree put 0.69 ns delay cells on 21 of the port nets, behind
the port buffers and ahead of every load (run record r18). The registers that needed the delay
are clocked behind clock gates, later than the mean arrival that the port budgets count from,
while the header decode and the edge paths into u_ontime on the same nets had no setup to
spare. With the registers on their own branch, hold repair delays only that branch.

Result
------

.. list-table:: r18 against r19, slow corner, flow estimates
   :header-rows: 1

   * - Stage
     - r18 WNS (ns)
     - r18 TNS (ns)
     - r19 WNS (ns)
     - r19 TNS (ns)
   * - placement
     - -0.340
     - -2.6
     - -0.264
     - -3.0
   * - clock tree
     - -1.315
     - -136.1
     - -0.452
     - -5.1
   * - global route
     - -1.037
     - -201.1
     - -0.996
     - -62.9

At global route 157 endpoints fail against 525 in r18. None of them runs from w_data into
u_ontime (347 in r18), and 4 run into u_rx. The worst are the history unit's multiplier
(u_hist.coefficient_2 to product_high_3, -0.996 ns, 71 endpoints) and the MAC lanes (74), which
r16 showed to come out about 0.6 ns better once routed and extracted. Global routing had no
overflow (31.86%), hold is +0.049 ns, ``segment_loop`` +1.069 ns and recovery +0.439 ns.

The trial was not routed: a full run from this commit to sign-off takes longer than was left.
