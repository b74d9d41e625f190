r09 lane placement study
========================

In r08 global placement put 2,602 of lane 6's 2,816 cells south of the middle macro row, below
u_mtx2, although u_mtx2's pins face north. After routing, the lane's own multiplier paths and the
read path from u_mtx2 fail by up to 2.6 ns, and u_mtx2's data outputs drive up to 179 fF against
their 64 fF limit. Earlier placements (r05, r06) also put one lane in that corner. Four
placements of r08's netlist (identical synthesis, ``make place`` with 4 threads, in scratch
folders) looked for the cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from r08
     - WNS (ns)
     - TNS (ns)
     - segment_loop (ns)
     - Lane 6 cells south of the middle row
   * - r08
     - none
     - -0.291
     - -15.8
     - +0.377
     - 2,602
   * - x1
     - ``front_end_share`` 0.35
     - -1.986
     - -473.8
     - -0.589
     - 1,391
   * - x2
     - ``place_density`` 0.76
     - -0.229
     - -40.8
     - +0.542
     - 2,577
   * - x3
     - 0.76 and a partial blockage (20%) under u_mtx2 for global placement
     - -0.147
     - -16.1
     - +0.566
     - 1,232
   * - x4
     - 0.76 and the operand's north register held at the north end of the channel
     - -0.185
     - -0.7
     - +0.575
     - 2,467

The two bands are equally full (south 57%, lane band 58% of their row area with the cells'
padding), so the lane does not move south for lack of room, and a lower middle row (x1) only
pushed the front end into the open west strip. Lanes 5 to 7 each have 15 to 21 nets to u_mtx2,
and global placement's wire model does not see the macro, so the rows just below u_mtx2 look as
near to its pins as those above it. Two of the three lanes fit above u_mtx2, and the third goes
below it. No run kept every lane in the lane band, so nothing was adopted. Each setting ran
once, so differences of about 0.1 ns between x2, x3 and x4 may be placement noise, and none was
routed.

The next step is a blockage for global placement only over the rows under the east part of the
middle row and the south end of the operand channel, released before legalization, checked
first against the front end's room (about 426,000 um2 of rows against 383,000 um2 of cells at a
density of 0.76).
