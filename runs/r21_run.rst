r21: full run of r20's flow from a clean build folder, with the sizing-only ECO
==============================================================================

Run r21 is ``make gds NUM_CORES=14`` and then ``make signoff NUM_CORES=14`` in a clean
checkout of commit 8392684 with an empty build folder (``/var/cache/sws_r21``). Its flow inputs
equal those of r20's third ECO start, which the machine shutdown ended (run record r20): r20's
changes (capture registers of w_valid and w_data on a buffer of their own, the history
multiplier held in a region during timing-driven global placement, tree nets round u_vec
buffered after legalization, the receiver's speed map) and the ECO that inserts setup buffers
only when the routed database misses by more than 0.25 ns. The RTL is frozen at 226bfe3.

Stages
------

Slow corner, 5% OCV, 250 ps of setup uncertainty, with sign-off's corner rules at every stage.
Placement, tree and global-route figures are the flow's estimates; the routed and ECO figures
are the flow's extraction with sign-off's rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - synthesis
     - 119
     -
     -
     -
   * - global placement
     - 434
     -
     -
     -
   * - placement
     - 653
     - -0.147
     - -0.2
     - +0.099
   * - clock tree
     - 820
     - -0.166
     - -0.5
     - +0.050
   * - global route
     - 1,641
     - -0.854
     - -42.8
     - +0.048
   * - detailed route (extracted)
     - 2,412
     - -0.081
     - -0.4
     - +0.026
   * - timing ECO (estimate after repair)
     -
     - -0.021
     - -0.0
     - +0.050
   * - timing ECO (extracted, kept)
     - 2,252
     - -0.048
     - -0.1
     - +0.050
   * - final (fill, extraction)
     - 260
     -
     -
     -

Every figure up to the routed database equals r20's to the last digit, and so do the cell
counts (53,551 synthesized, 60,468 placed), although r20 ran these stages with 12 threads and
r21 with 14. Global routing had no overflow (32.06%), detailed routing ended with 0 violations,
and the route stage inserted 2 antenna diodes. ``segment_loop`` +1.174 ns and reset recovery
+0.194 ns on the routed database.

The timing ECO
--------------

The routed database had the same 20 slew and 4 capacitance misses as r20's, all on nets round
u_vec. The ECO ran as r20's third start did, to the end this time::

    eco: inserted 16 buffers for pins over a slew or capacitance limit
    eco: setup repair by sizing and pin swaps only, worst slack -0.081 ns
    eco: 281 nets changed, 216 routed ones unrouted
    eco: antenna round 1, 1 nets over the ratio
    eco: antenna round 2, 1 nets over the ratio
    eco: 0 routing violations
    eco: 8_eco_after violations: slew 0, capacitance 0, fanout 0
    eco: kept, WNS -0.048 ns after against -0.081 ns before, TNS -0.052 ns against -0.427 ns

Its antenna report after the second round is empty.

Two endpoints were left, read with the flow's scripts on ``8_eco.odb`` and its extraction
(probe, not part of the flow)::

    u_hist.product_low_3[30]$_DFF_PN0_/D            8.97    9.02   -0.05 (VIOLATED)
    u_mac.g_lane[0].u_lane.product[34]$_DFF_PN0_/D  8.91    8.91    0.00 (VIOLATED)

The first path runs from u_hist.coefficient_2[7] through the multiplier's cone. Its last gate
is an xnor2_1, the kit's only size of that function, which drives 0.033 pF of wire to the
register::

         1    0.033    0.470    0.415    9.012 ^ u_hist.cell_5563/Y (sg13g2_xnor2_1)
                       0.470    0.003    9.015 ^ u_hist.product_low_3[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                -0.468    8.967   library setup time

The second is a carry path of nand2_2 cells, 0.109 ns of slew at D and 0.367 ns of setup time.
Sizing alone could not reach either: the ECO's estimate after repair was -0.021 ns.

Sign-off of r21
---------------

``make signoff NUM_CORES=7`` at commit 98e9964 (the pending list with r21's setup figure; no
flow input changed, every stamp unchanged) ran on this database. Its slack check::

    OPEN  slack        35 of 36 items passed, 354 s
            fail setup/func/slow_1p08V_125C: -0.047827 ns (at least 0), u_hist.coefficient_2[7]$_DFF_PN0_/Q to u_hist.product_low_3[30]$_DFF_PN0_/D; 2 of 10190 endpoints miss, by 0.05176 ns in all

so the flow's extraction gave sign-off's figure to the picosecond. The clocks check passes
(no clock pin over the slew limit at the typical corner), as do electrical and antenna.

The whole sign-off ended::

    SIGNOFF OPEN sws_solver (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

with DRC clean (4,192 s on 7 threads, ``note: density was not checked``), LVS clean, IR drop
0.076% on VDD and 0.055% on VSS, 39.97 mW at the typical corner, recovery +0.200 ns, hold
+0.050 ns (fast corner, shift mode), clock slew at the typical corner 135.84 ps against 150,
port skew 0.475 ns against 0.5 at the slow corner, and sign-off's cell count 50,263 (buffers and
ties aside) against the 66,000 of the locked limits. The own checks of the same ``make
signoff`` passed: scan flush (8 chains, 4,788 flip-flops, 121 s), four-state reset,
``segment_loop`` +1.175 ns (0 of 98 endpoints failing) and the latency table (1,645 frames,
every one 170 cycles). ``runs/signoff.csv`` of this run was not kept; r22's is.

Run r22 takes this database on with the endpoint ECO (run record r22).
