r17: the receiver held at the west link pins
============================================

Run r17 is a trial from the floorplan to placement (``make grt NUM_CORES=4``, stopped after
placement) on r16's netlist and outline, with one change: during global placement every cell of
u_rx is held in an inclusive region 240 um square at the west edge, centred on the range where
the w_* pins may lie (7.68 to 247.68 um in x, 293.11 to 533.11 um in y). The region is released
with the others before legalization.

Cause
-----

In r16 the worst paths were the receiver's input paths, from w_data (3.4 ns of input delay)
through the header decode to w_ready and the pending flags (-1.569 ns at global route, -1.430
routed). The unit had spread over 1 mm, and the path ran 300 um from the gates at the pins to
``u_rx.w_ready`` at x = 360 um and ``u_rx.config_pending`` at x = 969 um.

Result
------

.. list-table:: Placement, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - WNS (ns)
     - -1.245
     - -0.418
   * - TNS (ns)
     - -35.5
     - -5.1
   * - ``segment_loop`` (ns)
     - +1.123
     - +1.327
   * - recovery (ns)
     - +0.462
     - +0.985
   * - hold (ns)
     - +0.055
     - +0.074

All lane cells stayed in their bands after global placement. The floorplan check failed only on
the utilization of r16's outline (0.5574), as in r16. The trial was stopped after placement to
free the cores for the next full run, which takes the region with the outline derived again
(commit 2cb4abf).
