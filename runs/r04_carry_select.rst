r04 carry-select injection adders
=================================

Two changes were tried against the r03 paths, one at a time in separate build folders.

The first run added the carry-select split of the injection adders and mapped the history and
injection units with ABC's delay script (``abc_speed.script``) in place of the area script,
through a scratch copy of ``flow/lib/synth.tcl`` that was not committed. The injection paths left the
top of the list, but the history multiplier came out worse, so the delay script was dropped::

    u_hist.coefficient_2[7]$_DFF_PN0_ -> u_hist.product_low_3[32]$_DFF_PN0_   slack -0.653

The second run (commit a204052), in another fresh folder, kept the split with the area script
throughout. Timing-driven global placement then spread the weighting unit thinly over the west
end of the block, between the receiver and the on-time extractor, and its nets became long::

    u_weight.cell_18/Y (sg13g2_inv_4)         cap 0.199  slew 0.406
    u_weight.cell_2028/Y (sg13g2_xnor2_1)     cap 0.108  slew 1.386
    u_weight.blend[42]$_DFF_PN0_/D            arrival 14.460   slack -7.837

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - delay script and split
     - split alone
   * - WNS after global placement (ns)
     - -18.053
     - not kept
     - -27.373
   * - WNS after placement (ns)
     - -0.482
     - -0.653
     - -7.837
   * - TNS after placement (ns)
     - -224.2
     - -8.3
     - -3,851.7
   * - Worst hold (ns)
     - +0.029
     - +0.105
     - +0.087

The split was reverted (commit 56d3ecf). The cause of the spreading was not found: the flow
runs the same scripts on both netlists, and global placement is deterministic for one netlist,
so a small change of the netlist moved the weighting unit's cells. Global placement of this
block is sensitive to the netlist, and that is a risk for later runs. No region or fence holds
the units yet.
