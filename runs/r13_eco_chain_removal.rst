r13: routed ECO with rebuffer chain removal
===========================================

Run r13 is the ECO stage of commit 4ec7e15 on run r11's routed database (``8_route.odb``),
alone, on 4 threads: the extraction in its own session, then ``flow/sws_solver/eco.tcl``. It
tests the ECO changes of that commit before the release run reaches its ECO: no sg13g2_buf_1 in
repair, removal of rebuffer chains after setup repair, a second setup repair without
buffering, and the check that keeps the ECO only if the extracted worst slack did not get worse.

Cause
-----

Run r11's ECO took setup from -2.171 to -4.706 ns at sign-off, while the resizer's own
estimate after repair read -2.000 ns. The worst path of its sign-off report runs through 40
rebuffer cells (``rebuffer39362`` to ``rebuffer39401``, all sg13g2_buf_1), each driving only
the next, between ``u_inj.cell_1884`` and ``u_inj.cell_3295``::

    2   27.9065  0.2047  0.2563   4.8854 ^ u_inj.cell_1884/Y (sg13g2_nand3_1)
    1   17.4183  0.1239  0.2432   5.1286 ^ rebuffer39554/X (sg13g2_buf_1)
    ...
    1    3.4434  0.0396  0.1359  12.7087 ^ rebuffer36025/X (sg13g2_buf_1)
    1    6.1048  0.1106  0.0928  12.8016 v u_inj.cell_3295/Y (sg13g2_nand2_1)
                                  -4.7063   slack (VIOLATED)

The placement and clock tree stages removed such chains, but global routing and the ECO did
not, so the routed database of r11 already held 637 chained rebuffer cells from the global
route stage's repair.

Result
------

The ECO ran to the end in 5,980 s on 4 threads, with no router violation after two antenna
rounds. Removing the 637 chained cells alone took the resizer's estimate from -2.005 to
-1.387 ns::

    repair: removing 637 chained rebuffer cells
    [INFO RSZ-0026] Removed 643 buffers.
    ...
    final |  1 |  826 |  492 |  0 |  636 |  +0.4% |  -1.262 |  -133.0 |  -449.4 |  905 |
    eco: 0 routing violations
    eco: kept, worst setup slack -1.307 ns after against -2.171 ns before

.. list-table:: Slow corner, flow extraction with the sign-off rules
   :header-rows: 1

   * - Figure
     - r11 routed
     - r11 after its ECO
     - r13 after the ECO
   * - setup WNS (ns)
     - -2.171
     - -4.706
     - -1.307
   * - setup TNS (ns)
     - -729.8
     - -1,795.6
     - -697.9
   * - ``segment_loop`` (ns)
     - -0.276
     - -0.274
     - +0.089
   * - recovery (ns)
     - -0.287
     - -0.302
     - +0.082
   * - hold, both corners (ns)
     - +0.007
     - +0.044
     - +0.046
   * - slew, capacitance, fanout pins over
     - 14, 4, 15
     - 6, 5, 7
     - 3, 4, 8

The check that keeps or rejects the ECO was run once on r11's reports, where it must reject:
before -2.171, after -4.706, verdict reject. In r13 it kept the ECO. The r13 database was not
given to sign-off, so its DRC, LVS, antenna and slack figures from the ``signoff`` command are
not known. Its worst setup path was not read.
