r02 first placement
===================

The first full-size run took the RTL of commit 6e05eeb through ``make place``: synthesis,
floorplan, power grid, global placement and placement with repair at the slow and fast corners,
on 8 threads.

Synthesis gave 57,517 cells (4,948 flip-flops, 747,800 um2). The die came out at 1,914.48 by
1,198.26 um for 54% utilization at 1.6:1, larger than the 1,750 by 1,090 um of the estimate,
because the cell area was 0.78 mm2 against the planned 0.60 mm2.

After global placement the worst path was -15.0 ns, into the A_MEN pin of u_ts::

    u_ts.cell_1/Y (sg13g2_nor2_1)      slew 13.393   delay 0.099
    u_ts.u_ram/A_MEN                   slew 17.858
    library setup time                 -17.340

The SRAM input nets were still unbuffered, and the setup table was extrapolated far beyond its
0.595 ns range. ``repair_design`` buffered them, and the path left the top of the list.

After placement the worst slack was -1.257 ns, with 1,195 failing endpoints. The worst paths
were the injection read-modify-write (8.89 ns from ``u_weight.term_valid`` through a 24:1
read, a 64-bit subtract that mapped as a 40-stage ripple chain, and the saturation), and the
lane multipliers, whose input came through the configured flag's zeroing gate and its fanout
tree (8.58 ns from ``u_seq.configured``).

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After placement
   * - WNS (ns)
     - -15.042
     - -1.257
   * - TNS (ns)
     - -1,467.0
     - -833.2
   * - Worst hold (ns)
     - -0.414
     - +0.086
   * - segment_loop slack (ns)
     - +0.751
     - +0.675
   * - Utilization
     - 54%
     - 61%

The fix went into the RTL (r03): one term register ahead of the injection adders at 33 bits,
the configured flag moved off the multiplier path, exact-width arithmetic and registered far
decodes.
