r16: carry chains kept through synthesis, a reset tree by location, repair margins
==================================================================================

Run r16 is a trial on commit 04308d5 (RTL frozen at 226bfe3) on the outline of r14, ``make grt``
and ``make route`` with 10 threads, then ``make eco`` with 4. It tests three changes, each made
at a cause that r14's sign-off and the probes below showed.

Causes
------

The routed injection loop of r14 took 8.5 ns, 3 ns more than without wires. Its path, read from
r14's final database with the sign-off SPEF, runs from ``u_inj.select_n[6]`` through the 24-way
node select into 25 NAND stages of carry from 5.19 to 9.30 ns, so the adder is a ripple chain::

     0.430    4.060 ^ u_inj.cell_1856/Y (sg13g2_o21ai_1)
     ...
     0.182    5.831 ^ rebuffer39380/X (sg13g2_buf_2)
     0.184    6.015 v u_inj.cell_2797/Y (sg13g2_nand3_1)
     0.139    6.154 ^ u_inj.cell_2799/Y (sg13g2_nand2_2)
     ...
     0.146    9.296 ^ u_inj.cell_2873/Y (sg13g2_nand3_1)
    -1.710   slack (VIOLATED)

The flow maps ``$alu`` cells with the Kogge-Stone carry map, and Yosys's ``ltp`` on the generic
netlist of sws_inject without the generic ABC pass shows the prefix tree (40 levels, 24 of them
the linear OR of the node select). With the pass that ``synth`` runs before cell mapping, the
same unit is 54 levels deep. ABC's delay target changes nothing, because the structure is set
before the cell mapper sees it. The unit probe (``scripts/unit_synth/unit_synth.py``, slow
corner, no wires, area script) gives:

.. list-table:: Units with and without the generic ABC pass
   :header-rows: 1

   * - Unit
     - Cells with
     - Delay with (ns)
     - Cells without
     - Delay without (ns)
   * - sws_inject
     - 7,465
     - 5.523
     - 8,812
     - 3.611
   * - sws_weight
     - 4,195
     - 5.751
     - 5,916
     - 4.564
   * - sws_history
     - 5,243
     - 5.190
     - 5,497
     - 4.907
   * - sws_segloop
     - 4,538
     - 5.298
     - 5,646
     - 4.377
   * - sws_ontime
     - 2,382
     - 3.102
     - 2,736
     - 2.483
   * - sws_link_rx
     - 1,180
     - 4.256
     - 1,186
     - 4.130
   * - sws_mac_lane
     - 2,218
     - 5.201
     - 3,004
     - 4.592
   * - sws_writeback
     - 4,113
     - no register path
     - 5,353
     - no register path

The reset tree of r14 was the resizer's fanout repair: 14 buffers and 3.4 ns from the port
buffer to ``u_weight.off_value_2[5]`` (recovery -0.124 ns). The slew and capacitance misses were
nets that placement's Steiner estimate had passed: ``u_vec.u_ram/A_ADDR[2]`` 0.654 ns against
0.595, at the end of 150 um behind a wire buffer, and ``u_par.u_ram/A_DOUT[12]`` 72.8 fF against
64, an SRAM output driving 234 um of wire to its capture register.

Changes
-------

* Synthesis runs ``synth -noabc`` and then the generic pass only on the MAC lanes and the
  writeback unit (``generic_abc_modules``). Without the pass the writeback unit took 1,330 cells
  more in the first synthesis of this run, for no failing path, so it keeps the pass.
* ``build_reset_tree`` at placement splits the 4,788 reset pins by location into groups of at
  most 8, with a buffer at each group's centre, level by level: 599, 75, 10 and 2 buffers, from
  sg13g2_buf_2 at the pins to sg13g2_buf_16. Tried first on r15's global placement, the longest
  branch read 2.1 ns from the port before repair.
* ``repair_design`` keeps 20% of the slew and capacitance limits spare at placement and at the
  clock tree stage.

Result
------

Synthesis gave 53,535 cells (693,306 um2) against 48,177 (654,706 um2) in r14: u_inj 9,021
against 7,430, u_weight 5,949 against 4,191, u_seg and its core 5,922 against 4,570, u_hist
5,966 against 5,652. Placement held 59,911 cells against 54,365.

.. list-table:: r16 against r14, slow corner
   :header-rows: 1

   * - Stage
     - r14 WNS (ns)
     - r14 TNS (ns)
     - r16 WNS (ns)
     - r16 TNS (ns)
     - r16 recovery (ns)
     - r16 segment_loop (ns)
   * - placement
     - -1.124
     - -672.7
     - -1.245
     - -35.5
     - +0.462
     - +1.123
   * - clock tree
     - -1.571
     - -1,125.3
     - -1.620
     - -17.3
     - -0.005
     - +0.768
   * - global route
     - -2.107
     - -1,808.0
     - -1.569
     - -61.1
     - +0.131
     - +0.895
   * - detailed route (extraction)
     - -1.844
     - -1,248.5
     - -1.430
     - -10.1
     - +0.075
     - +0.935

At global route the injection loop read -0.047 ns (r14 -1.7 ns routed), and global routing had
no overflow (32.62% of the resources). Detailed routing ended with no violation, 439,312 vias.
Routed, 105 endpoints fail: 84 in the injection unit (worst -0.114 ns), 14 in the history
unit's multiplier (-0.247 ns), and 7 on the receiver's input paths, which hold the worst slack::

    -1.430  w_data[17] to u_rx.w_ready
    -1.321  w_data[17] to u_rx.config_pending
    -1.064  w_data[17] to u_rx.body_keep

No pin is over the slew limit, against 7 in r14. Three u_vec data outputs are over the
capacitance limit, the worst ``u_vec.u_ram/A_DOUT[13]`` at 0.137 pF against 0.064: its capture
register was placed 152 um away on the side of u_vec without pins, so the route goes round the
macro. Hold is +0.008 ns at the fast corner.

The receiver's input paths take w_data 3.4 ns into the cycle through the header decode to
w_ready. In r16 the unit spread over 1 mm along the middle of the die, and the path's last gates
sat 300 um east of the pins, behind a wire buffer (0.64 ns in ``u_rx.cell_675`` and 0.34 ns in
``wire29423`` at global route). Trial r17 holds the unit at the pins.

r16 cannot be a release: the new mapping takes 5.9% more cell area, so r14's outline gives
55.7% utilization at the floorplan and ``make check-floorplan`` fails (``floorplan utilization
0.5574 within 0.01 of 0.54``). The outline is derived again in commit 2cb4abf.

The route stage ran two antenna rounds with no net over the ratio, each routing again for about
ten minutes (3,935 s in all). Commit 3623f98 skips such a round.

Routed ECO
----------

The ECO ran with the script of commit 7979fb2, which first buffers each pin that the extraction
finds over a limit, on 5 threads in 3,320 s::

    eco: eco_capacitance_0 at 164.55 818.53 for capacitance at u_vec.u_ram/A_DOUT[13]
    eco: buffered 3 pins over a slew or capacitance limit
    eco: 714 nets changed, 545 routed ones unrouted
    eco: 0 routing violations
    eco: 8_eco_after violations: slew 0, capacitance 0, fanout 0
    eco: rejected, worst setup slack -1.442 ns after against -1.430 ns before; 8_eco.odb is the routed database

.. list-table:: ECO of r16, flow extraction with the sign-off rules
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -1.430
     - -1.442
   * - TNS (ns)
     - -10.1
     - -5.2
   * - hold (ns)
     - +0.008
     - +0.050
   * - capacitance pins over
     - 3
     - 0

The ECO halved the total negative slack, brought hold to its margin and cleared the
capacitance misses, but it cannot repair the receiver's input path, and rerouting moved that
path by 12 ps, so the rule of the time rejected it. Commit e0752e0 keeps an ECO whose total
negative slack does not get worse and whose worst slack loses at most 25 ps. By that rule this
ECO would have been kept.
