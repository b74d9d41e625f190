r22: the endpoint ECO on r21's database, and the sign-off
========================================================

Run r22 adds the endpoint ECO (commit 5255dcf, ``flow/sws_solver/eco_end.tcl``) to run r21.
Its build folder (``/var/cache/sws_r22_build``) is a copy of r21's flow folder, made after
r21's final stage, in a clean checkout (``/var/cache/sws_r22``). ``make gds NUM_CORES=7``
found every stage up to the timing ECO unchanged by the content stamps, since none of their
inputs changed between 8392684 and 5255dcf, and ran the endpoint ECO, the final stage and the
GDS. The trial ran first with the three new or changed files copied into the checkout of
98e9964; the checkout was then brought to f8eeeb8 (the same content, and the pending list
without the setup row), where ``make signoff NUM_CORES=7`` found every stage unchanged and ran
the sign-off and the own checks.

So every stage of r22 ran from committed inputs, and every stage up to the timing ECO ran
from an empty build folder (in r21). A single ``make signoff`` from an empty build folder at
f8eeeb8 has not been run; it would repeat r21's stages and this one.

The endpoint ECO
----------------

From the timing ECO's extraction (-0.048 ns, TNS -0.052 ns, 2 endpoints)::

    eco_end: endpoint u_hist.product_low_3[30]$_DFF_PN0_/D slack -0.048 ns, slew 0.470 ns
    eco_end: endpoint u_mac.g_lane[0].u_lane.product[34]$_DFF_PN0_/D slack -0.004 ns, slew 0.109 ns
    eco_end: buffer at 1141.301 719.978 after u_hist.cell_5563/Y for u_hist.product_low_3[30]$_DFF_PN0_/D
    eco_end: inserted 1 endpoint buffers
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 54 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco_end: 125 nets changed, 122 routed ones unrouted
    eco_end: 0 routing violations, 0 antenna nets
    eco_end: 8_eco_end_after violations: slew 0, capacitance 0, fanout 0
    eco_end: kept, WNS 0.004 ns after against -0.048 ns before, TNS 0.000 ns against -0.052 ns, hold 0.051 ns against 0.050 ns, electrical pins 0 against 0

The resizer still read -0.048 ns at product_low_3[30] after the buffer (RSZ-0062), because the
driver's net kept its extracted parasitics, the whole wire to the register, until it was
rerouted. The extraction after rerouting decides. The stage took 1,444 s on 7 threads, the
final stage 260 s.

Flow figures after the endpoint ECO, slow corner unless named::

    corner group            setup_ns    hold_ns
    slow   clk                 0.004      0.146
    slow   segment_loop        1.174      0.193
    slow   asynchronous        0.199      1.376
    fast   clk                 2.409      0.051
    fast   segment_loop        2.775      0.051
    fast   asynchronous        2.355      0.504

Sign-off
--------

``make signoff NUM_CORES=7`` at f8eeeb8, every stage unchanged::

    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        36 of 36 items passed, 264 s
    PASS  clocks       10 of 10 items passed, 427 s
    PASS  lvs          13 of 13 items passed, 1656 s
    PASS  drc          3 of 3 items passed, 3893 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_latency_cycles=170 bench_step_cycles=200 synth_cells=53551 die_area_um2=2.1674e+06 core_area_um2=2.1214e+06 cell_area_um2=9.3901e+05 wire_length_um=3.2383e+06 power_mw=39.97 period_ns=7.5 setup_slack_ns=0.003582 hold_slack_ns=0.050502 timed_endpoints=24766 exceptions=3 excepted_endpoints=0 latency_spread_cycles=0
    SIGNOFF PASS sws_solver: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

From its report (``build/signoff/full/report.json``):

* setup +0.003582 ns at the slow corner, u_hist.coefficient_2[1] to product_low_3[27], 0 of
  10,190 endpoints failing; recovery +0.200 ns; hold +0.0505 ns (fast corner), +0.1455 ns at
  the slow corner;
* no pin over a slew, capacitance or fanout limit; worst slew u_seg.g_slot[0].u_gate.u_cell/GATE
  2.447 ns against 2.507, worst capacitance u_vec.u_ram/A_DOUT[19] 57.37 fF against 64;
* clock slew at the typical corner 135.84 ps against 150, port register skew 0.475 ns against
  0.5 at the slow corner;
* DRC clean (862 rules, 3,893 s on 7 threads, density not checked), LVS clean (139,114
  instances, 64,428 nets, 94 ports), no antenna net, IR drop 0.076% on VDD and 0.055% on VSS,
  39.97 mW at the typical corner;
* size: 50,263 cells without buffers and ties against the 66,000 that the locked limits plan.

The own checks of the same ``make signoff`` pass: scan flush (8 chains, 4,788 flip-flops,
105 s), four-state reset (304 cycles), ``segment_loop`` +1.175 ns (0 of 98 endpoints failing)
and the latency table (1,645 frames, every one 170 cycles). The block figures
(``r22/block_figures.txt``) give 2.128 to 2.864 ns of insertion and 0.737 ns of register skew
at the slow corner, against 2.117 to 2.561 and 0.444 ns in r18.

A probe after the sign-off (the flow's scripts on ``9_final.odb`` with its slow extraction,
``report_checks -format full_clock_expanded``) traced the late registers: 145 register clock
pins arrive after 2.6 ns, the latest u_seq.cycle[0..7] at 2.864 ns, then u_weight.blend and
off_value_3 at 2.827 ns. The branch to u_seq's counter gate runs through the root delay chain
across u_vec and back (fanout, capacitance, slew, delay and time of the capture edge at
7.5 ns)::

         3    0.172    0.155    0.186    8.786 ^ clkbuf_3_2_1_clk/X (sg13g2_buf_8)
         2    0.110    0.109    0.225    9.011 ^ clkbuf_u_vec_0/X (sg13g2_buf_8)
         2    0.036    0.050    0.170    9.182 ^ clkbuf_leaf_11_clk/X (sg13g2_buf_8)
         4    0.131    0.069    0.128    9.310 ^ delaybuf_30_clk/X (sg13g2_buf_16)
         1    0.108    0.104    0.183    9.492 ^ clkbuf_u_vec_10/X (sg13g2_buf_8)
         1    0.016    0.032    0.163    9.655 ^ delaybuf_29_clk/X (sg13g2_buf_16)
         1    0.018    0.127    0.190    9.845 ^ u_seq.u_count_gate.u_cell/GCLK (sg13g2_slgcp_1)

and the weighting registers' through clkbuf_u_vec_0 and, after their gate, clkbuf_u_vec_7
(0.207 ns). The corner buffers that keep the typical-corner clock slew under its limit
(finding R29) were added after the tree builder balanced the branches, so they add their delay
to the branches they sit on.

``r22/check_floorplan.txt`` is ``scripts/check_floorplan.py`` on r22's floorplan, global
placement and final DEFs: all checks pass, every lane cell in its band.

Views
-----

``make views NUM_CORES=7`` and ``make views-check NUM_CORES=7`` in the same checkout, while the
sign-off's DRC ran: 12 of 12 views read back (``r22/views_check.txt``).
