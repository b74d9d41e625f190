r23: one make signoff from an empty build folder at f4aa991
===========================================================

Run r23 is ``make signoff NUM_CORES=14`` in a clean clone of commit f4aa991, with ``build``
a link to a new, empty folder (``/var/cache/sws_r23_build``). It ran every stage from
synthesis to the GDS, the full sign-off run in both modes and the own checks, in one command
(log ``/var/cache/sws_r23_signoff.log``). The commits between f8eeeb8 (run r22) and f4aa991
change documents, records and pictures, and one comment in ``flow/sws_solver/eco_end.tcl``.

Flow stages
-----------

Stage times on 14 threads (the log's lines; global placement shared the machine with a
one-thread probe)::

    flow: synth done in 120 s
    flow: floorplan done in 9 s
    flow: pdn done in 4 s
    flow: gpl done in 502 s
    flow: place done in 668 s
    flow: cts done in 670 s
    flow: grt done in 1417 s
    flow: route done in 2219 s
    flow: eco done in 2113 s
    flow: eco_end done in 885 s
    flow: final done in 259 s
    flow: wrote build/flow/sws_solver.gds

Every stage's slack report (``4_gpl`` to ``9_final``, and the ECOs' before, repaired and
after reports) equals r22's byte for byte, that is r21's up to the timing ECO and r22's after
it. The final DEF and netlist equal r22's byte for byte, and ``strmcmp`` (KLayout) finds no
difference between the two GDS files (exit 0; on a copy of r23's GDS with one Metal1 path
erased it reports ``ERROR: Layouts differ`` and exits 1). The flow's figures are therefore
r21's and r22's: placement -0.147, tree -0.166, global route -0.854 ns (TNS -42.813, no
overflow, 32.06%), routed -0.081, timing ECO -0.048 (kept), endpoint ECO +0.004 ns.

Sign-off
--------

``make signoff NUM_CORES=14`` ran ``signoff run signoff/sws_solver.toml -j 14 --out
build/signoff/full --record`` after the GDS. Its check lines, in the order they ended (the
line of the lock check, not applicable here, is left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        12 of 12 items passed, 15 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 17 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 164 s
    PASS  electrical   19 of 19 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  corners      12 of 12 items passed, 169 s
    PASS  macros       19 of 19 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 175 s
    PASS  gatesim      18 of 18 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 270 s
    PASS  constrained  19 of 19 items passed, 270 s
    PASS  clocks       10 of 10 items passed, 270 s
    PASS  sdc          20 of 20 items passed, 270 s
    PASS  power        3 of 3 items passed, 427 s
    PASS  routing      6 of 6 items passed, 929 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  rtl          7 of 7 items passed, 1136 s
    PASS  lvs          13 of 13 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 3479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=170 bench_step_cycles=200 synth_cells=53551 die_area_um2=2.1674e+06 core_area_um2=2.1214e+06 cell_area_um2=9.3901e+05 wire_length_um=3.2383e+06 power_mw=39.97 period_ns=7.5 setup_slack_ns=0.003582 hold_slack_ns=0.050502 timed_endpoints=24766 exceptions=3 excepted_endpoints=0 latency_spread_cycles=0
    SIGNOFF PASS sws_solver: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check's result in ``build/signoff/full/report.json`` equals r22's; only the run times
differ, and the bench's simulation time (1.19 against 1.23 s). ``--record`` wrote the same 15
figures to ``runs/signoff.csv`` as r22's run. The figures, from the report:

* setup +0.003582 ns at the slow corner, u_hist.coefficient_2[1] to product_low_3[27], 0 of
  10,190 endpoints failing; recovery +0.200 ns; hold +0.0505 ns (fast corner);
* no pin over a slew, capacitance or fanout limit; worst slew u_seg.g_slot[0].u_gate.u_cell/GATE
  2.447 ns against 2.507, worst capacitance u_vec.u_ram/A_DOUT[19] 57.37 fF against 64;
* clock slew at the typical corner 135.84 ps against 150, port register skew 0.475 ns against
  0.5 at the slow corner;
* DRC clean (862 rules, 3,479 s, density not checked), LVS clean (1,379 s), no antenna net,
  IR drop 0.076% on VDD and 0.055% on VSS, 39.97 mW at the typical corner;
* size: 50,263 cells without buffers and ties against the 66,000 that the locked limits plan.

The lock check is not applicable in a clone outside the project's workspace, as in every
earlier sign-off run from a clean clone.

Own checks
----------

The own checks of the same ``make signoff`` pass (its log)::

    scan_flush: PASS: 8 chains, 4788 flip-flops, in 157 s
    four_state: PASS in 0 s
    loop_slack: PASS: segment_loop worst setup slack 1.175 ns at u_seg.u_core.current[30]$_DFF_PN0_/RESET_B, 0 of 98 endpoints failing, slow corner, slow_1p08V_125C.spef, 64 s
    block_figures: wrote /var/cache/sws_r23/build/own/figures.txt in 135 s
    latency_table: PASS: 1645 frames, every one 170 cycles from its marker to its last word

The four-state run notes 21 RTL assertion failures before reset, on unknown state, as in
every earlier run; it checks from reset on. The block figures (``r23/block_figures.txt``) equal
r22's line for line, apart from the database's name and date: insertion 2.128 to 2.864 ns and
register skew 0.737 ns at the slow corner, SRAM clock pins 0.458 to 0.651 ns ahead of the
register mean.

Floorplan, views and pictures
-----------------------------

``scripts/check_floorplan.py`` on r23's floorplan, global placement and final DEFs
(``r23/check_floorplan.txt``): all checks pass, every lane cell in its band; the output equals
r22's.

``make views NUM_CORES=4`` and ``make views-check NUM_CORES=4`` in the same checkout, while the
sign-off's DRC ran: 12 of 12 views read back (``r23/views_check.txt``). The Liberty, LEF,
netlist and SDC views equal r22's byte for byte; the SPEF views differ in their ``*DATE`` line.

``scripts/gds_picture.py`` on r23's GDS and ``scripts/layout_picture.py`` on its final DEF
give files equal byte for byte to ``doc/images/routed.png`` and ``doc/images/placement.png``,
which were made from r22.
