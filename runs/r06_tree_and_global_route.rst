r06 clock tree and global route trial
=====================================

This run took the RTL of commit 56d3ecf (the trial netlist of r05) through the clock tree and
global routing, to see every class of problem before the RTL freeze. It ran with the flow of
commit ef2d142, except that placement used the flow of commit 8c8cb8e, and it was run stage by
stage in a scratch folder, so its figures are not those of a committed build.

Placement
---------

The operand channel between u_par and u_mtx2 was widened from 40 to 100 um, and the Metal2 and
Metal3 global-route adjustments lowered from 0.65 and 0.5 to 0.5 and 0.4. An earlier global
route with the 40 um channel overflowed by 324 over the middle macro row, because the operand,
the history unit's voltage reads and the u_vec writes all cross there.

With the wider channel, placement ended at -0.370 ns (r05: -0.131 ns). The worst paths are the
injection unit's read-add-write loop, from a node select register through the 24-way node
multiplexer, the 33-bit adder and the saturation to every node register::

    Startpoint: u_inj.select_n[1]$_DFF_PN0_
    Endpoint: u_inj.g_node[8].sum_held[8]$_DFF_PN0_
    -0.370   slack (VIOLATED)

Clock tree
----------

A first tree on this placement lost about 2 ns on the enable paths of the clock gates. The tree
builder clocks a gate early by the insertion delay of the tree below it, and the gates of the
writeback rows (256 registers each) and of the history unit (332) have deep trees. The clock
stage now splits every gate with more than 64 registers into copies, one for each group of
nearby registers (``clone_clock_gates`` in ``flow/sws_solver/clock.tcl``). Here it added 33
copies, and no enable path was among the failing ones after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - WNS, slow corner (ns)
     - -0.370
     - -0.701
     - -2.229
   * - TNS, slow corner (ns)
     - -108.9
     - -393.7
     - -1,168.8
   * - Worst hold (ns)
     - +0.034
     - +0.030
     - +0.029
   * - segment_loop setup (ns)
     - +0.727
     - +0.668
     - -0.033
   * - Reset recovery (ns)
     - +0.607
     - +0.398
     - -0.677

The tree's insertion delay is 2.2 to 2.8 ns at the slow corner, and the SRAM clock pins arrive
0.5 to 0.6 ns ahead of the registers' mean, as planned. Two findings from the tree report:

* Hold repair put a 1.1 ns delay cell (``hold29328``) on the output of ``u_inj.term_value[2]``,
  because the net fed both the u_vec data pin, which needs hold delay against the early SRAM
  clock, and the next scan flip-flop. The delay then sat in the setup-critical injection loop.
  Placement now gives every shared SRAM input its own buffer (``isolate_macro_inputs``), so that
  such delay lands on the SRAM branch alone.
* The injection loop lost another 0.3 ns to the tree.

Global route
------------

Global routing had no overflow (31% of the resources), 4.20 m of wire, and the antenna repair
cleared 97 violations in three rounds. The worst paths moved to the writeback, from a lane's
accumulator to the voltage rows, at -2.23 ns. That lane is placed in the south-east corner of the
front-end band, far from the writeback in the lane band, as in r05. The global-route parasitics
read worse than the tree's estimate; the detailed route of the same database (still running when
this record was written) shows how much of that remains after extraction.
