r03 shorter paths
=================

The RTL of commit 5fcaffe shortens the paths that r02 found and narrows the arithmetic. The
run was ``make place`` with ``NUM_CORES=6`` in a fresh build folder (``FLOW_OUT``).

Synthesis gave 52,626 cells (4,873 flip-flops, 697,548 um2), 8.5% fewer than r02. The die is
now 1,869.36 by 1,168.02 um. Placement ended at 58% utilization with 59,408 cells, of which 9,441
are buffers and tie cells added by the flow.

The failing endpoints after placement, by unit:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst slack (ns)
   * - u_hist to u_hist
     - 21
     - -0.482
   * - u_inj to u_inj
     - 744
     - -0.473
   * - u_mac to u_mac
     - 12
     - -0.062
   * - u_weight to u_weight
     - 5
     - -0.050

The worst path is the low half of the history multiplier, from ``u_hist.coefficient_2`` to
``u_hist.product_low_3``. It starts with two buffer stages for the coefficient, which feeds both
halves, and ends in a 20-stage ripple of the final carry-propagate adder that the area script of
ABC produced::

    u_hist.coefficient_2[7]$_DFF_PN0_/Q          0.387
    place24540/X (sg13g2_buf_16)                 0.545
    ...
    u_hist.cell_2199/Y (sg13g2_nand2_2)          7.173
    u_hist.product_low_3[32]$_DFF_PN0_/D         7.367   slack -0.482

The injection path now starts from one-hot select registers and ends in the 33-bit add, still
mapped as a ripple chain. WNS went from -1.257 to -0.482 ns and TNS from -833 to -224 ns, while
hold stayed positive (+0.029 ns) and the loop group kept +0.365 ns.

The next run adds a carry-select split to the two injection adders and maps the history and
injection units with ABC's delay script.
