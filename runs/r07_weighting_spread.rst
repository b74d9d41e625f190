r07 weighting unit spread out
=============================

This run placed the RTL of commit 51eb74a (the load pointers in the receiver) with the flow of
r06 and 4 threads. The netlist differs from r06 only in the receiver, but global placement
started from -5.26 ns and ended at -1.687 ns after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (RTL 56d3ecf)
     - r07 (RTL 51eb74a)
   * - WNS after placement (ns)
     - -0.370
     - -1.687
   * - TNS (ns)
     - -108.9
     - -528.7
   * - segment_loop (ns)
     - +0.727
     - +0.049
   * - Reset recovery (ns)
     - +0.607
     - -0.547

The worst paths are inside the weighting unit, from the on-time register to the blend
register, through the 33 x 12 multiplier in one cycle (45 cells)::

    Startpoint: u_weight.on_fraction_1[1]$_DFF_PN0_
    Endpoint: u_weight.blend[42]$_DFF_PN0_
    -1.687   slack (VIOLATED)

The placement picture showed the unit spread among the receiver's cells in the south-west
corner, where r06 had it packed. Synthesized alone with the flow's script and timed in OpenSTA
without wires, the same multiplier arrives at 6.01 ns, so the unit had only about 0.5 ns left for
wires after the derate, the uncertainty and the scan flip-flop's setup.

Three fixes were tried:

* A placement region for the unit in the south-west corner. At 200 um high it held more cells
  than it could take (GPL-0301, 106%). At 320 um, timing-driven global placement stopped with
  ``[CRITICAL RSZ-2008] buffering pin input1/X: wire step options empty``, so regions are not
  used.
* A lower delay target for ABC. The flow's mapping script has no ``{D}`` placeholder, so ``-D``
  changed nothing. An own script with ``map -D`` at 5.0 and 6.0 ns left the weighting and
  injection units unchanged (their mapped depth is already ABC's minimum) and moved the total
  by about 100 cells, so it was dropped.
* Two pipeline stages for the product (commit 6e1ef1e): the partial products of the low 6 and
  the high 5 bits of the on-time are registered, then summed. This moves the branch terms one
  cycle later inside the front end and changes nothing at the ports. It was kept.
