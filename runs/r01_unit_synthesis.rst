r01 unit synthesis
==================

The segment loop core and the MAC lane were synthesized alone before the rest of the RTL was
written, to see whether the two paths that the requirements name as the risks fit 7.5 ns. The
command was ``python3 scripts/unit_synth/unit_synth.py MODULE``: Yosys with ``read_slang``,
``synth -flatten -booth`` with the Kogge-Stone carry map, ABC with the area script at
``-D 7500`` and the slow Liberty, then OpenSTA with a 7.5 ns clock, 0.25 ns uncertainty, a 5%
late derate, ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
     - Worst path (ns)
     - Slack (ns)
   * - sws_segloop_core
     - 641
     - 6,623
     - 3.805 (current to current)
     - +3.249
   * - sws_mac_lane
     - 2,700
     - 30,217
     - 5.524 (operand to product)
     - +1.520

The loop core forms the sum with the increment and the clamped current without it in parallel,
and selects late by the conduction bit, so the whole loop fits in one cycle without any
exception. The lane met 7.5 ns only with the Booth multiplier. With the default speed script and
no Booth it missed by 0.13 ns at 3,791 cells. This decided the lane structure and the synthesis
settings of the flow. Wires were not counted, so the figures are estimates.
