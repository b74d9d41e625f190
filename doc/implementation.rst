Implementation report
=====================

``sws_solver`` is implemented as one flat block on IHP SG13G2 with seven SRAM macros, by the Tcl
flow in ``flow/`` (OpenROAD, with Yosys for synthesis) from RTL to GDS. Release 1.0 comes from
run r14, ``make signoff NUM_CORES=10`` on a clean checkout of commit 4ec7e15 with the RTL frozen
at 226bfe3. The reports and logs named with its figures are those of r14 in
``build/flow/reports`` and ``build/flow/logs``. Figures that rest on the kit's SRAM abstracts or on a typical-only SRAM
view are marked as estimates.

.. figure:: images/placement.png

   Final placement of run r14, cells coloured by unit: MAC lanes red, writeback orange, injection
   green, weighting cyan, segment loop purple, history pink, on-time extractor olive, receiver
   blue, SRAM macros dark grey.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesis of the frozen RTL (specification,
Floorplan). The die is 1,832.88 by 1,145.34 um and the core 1,817.76 by
1,130.22 um, with a core margin of 7.56 um. The aspect ratio is 1.600 and the utilization at the
floorplan 54.0% (r14, ``die_size.txt``). Six of the seven macros stand in two rows along the
north and south edges, and u_vec stands alone on the west edge. Each SRAM has its pins on one
long edge. The north row is therefore placed R0 (pins facing south) and the south row and u_vec
MX (pins facing north), so that all macros face the core.

::

    north  [ u_hst R0 ]                       [ u_mtx0 R0 ][ u_mtx1 R0 ]
                                                 lanes 0 to 3
     w_*                                                                   e_*
           [ u_vec MX ]
                                                 lanes 4 and 5
    south  [ u_ts MX ][ u_par MX ]  clk, rst_n, scan_*, sts_*  [ u_mtx2 MX ]

.. list-table::
   :header-rows: 1

   * - Macro
     - SRAM
     - Place
     - Why there
   * - u_mtx0, u_mtx1
     - 256x48
     - north row, east corner
     - each feeds two MAC lanes, which are held in a 280 um band in front of its pins
   * - u_mtx2
     - 256x48
     - south row, east corner
     - the third matrix macro does not fit in the north row, so its two lanes take the band in
       front of it on the south side
   * - u_hst
     - 256x32
     - north row, west corner
     - facing u_vec across the history and weighting rows
   * - u_vec
     - 256x32
     - west edge, its top 200 um below the north row
     - the only macro with rows on both sides, so the weighting and history rows lie between
       its pins and u_hst's
   * - u_ts, u_par
     - 256x16, 256x64
     - south row, west corner
     - at the west end beside the west link, since the receiver writes the edges into u_ts and
       the parameter images into u_par

Each macro has a halo of 20 um, and the 20 um channels between u_mtx0 and u_mtx1 and between
u_ts and u_par are blocked for cells. Macros on the die edge are placed flush with the core.

The band in front of each matrix macro's pins is as wide as the macro and 280 um deep. During
global placement the two lanes of the macro and its wrapper are held by a placement region set
20 um (the halo) inside the band, because a lane placed on the far side of a macro row failed
setup by up to 2.6 ns in r08 (see the closure history below). The regions are released before
legalization, so that repair buffers can be placed in the bands, and the inset absorbs the
legalizer's moves of up to about 17 um. ``make check-floorplan`` fails when a lane cell lies
outside its band. In r14 all 2,816 cells of each lane lie in their band after global placement,
and all 2,817 (with the repair cells) in the final database (``scripts/check_floorplan.py`` on
``4_gpl.def`` and ``9_final.def``).

Pins
----

Signals are routed on Metal1 to Metal5. The pins stand on three edges, at least 2 tracks apart,
within the spans of the table. The west and south spans keep 30 um clear of the macros beside
them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - west
     - w_valid, w_ready, w_data[31:0]
     - 34
     - Metal3
     - between u_ts and u_vec
   * - east
     - e_valid, e_last, e_data[31:0]
     - 34
     - Metal3
     - between the two lane bands, 280 um clear of each matrix row
   * - south
     - clk, rst_n, scan_en, scan_in[7:0], scan_out[7:0], sts_err, sts_code[3:0]
     - 24
     - Metal2
     - between u_par and u_mtx2

The flow puts a buffer at every port. The scan inputs get theirs when the chains are stitched,
since the ports are unread before that.

Power grid
----------

The grid follows the kit's preferred directions.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - Metal1
     - east to west
     - 0.44
     - 3.78, on every row edge
     - cell rails, VDD and VSS in turn
   * - Metal5
     - east to west
     - 1.6
     - 75.6, a VDD and VSS pair
     - straps midway between two rails, connected to TopMetal1 only
   * - TopMetal1
     - north to south
     - 2.2
     - 75.6, a pair 8.0 um apart
     - the block's supply pins, over the full height
   * - Metal5 over the SRAMs
     - east to west
     - 2.4
     - 40
     - macro grid across the SRAMs' Metal4 supply columns, to TopMetal1

The Metal1 rails are fed by via stacks under the TopMetal1 straps. The Metal5 straps do not
connect down to Metal1, because a row of stacks along a strap would be a wall that no Metal2 or
Metal4 route can cross. Over each SRAM, at least one VDD stripe lies over the VDD! band and one
over the VDDARRAY! band.

The chip feeds the TopMetal1 straps from its TopMetal2 grid. Sign-off takes one VDD and one VSS
strap every 100 um and feeds each net at its crossings with the block's straps of the same net.
On the release outline these are 288 points for VDD and 264 for VSS (``[power]`` in
``signoff/sws_solver.toml``, written by ``scripts/power_sources.py --pitch 100 --first 25``).

The static drop of r14 is 0.07% on each rail (0.87 mV on VDD, 0.86 mV on VSS) against the 3%
limit, from sign-off's ``ir`` check at 39.3 mW (typical corner). Both figures are estimates, because the power is taken at the typical corner and the SRAMs draw
their typical Liberty power.

Clock tree
----------

``clk`` enters on the south edge and drives a root buffer (sg13g2_buf_16). The tree is built of
sg13g2_buf_8, buf_4 and buf_2 over clusters of at most 8 registers within 60 um, with a buffer
at most every 100 um. Before the tree is built, every clock gate that drives more than 64
registers is split into copies, one for each group of nearby registers placed at the group's
centre. The tree builder clocks a gate early by the insertion delay of the tree below it, and
the gate's enable path loses that time, so small local groups keep the tree below each gate to
one or two levels.

The SRAM clock pins are clocked about 0.5 ns ahead of the registers around them. The read data
(5.3 to 5.6 ns after the clock at the slow corner) gains that time, and most of the SRAM input
hold (up to 1.0 ns) is covered without delay cells. The pins are taken off the clock net while
the register tree is built, and each is then hung on the tree net whose arrival at the slow
corner is nearest to the registers' mean arrival less 0.5 ns.

The tree builder balances the latency of branches of different depth (through a clock gate and
the tree below it, or straight to registers) by adding delay buffers (``delaybuf_*``) to the
shorter branches, several of them in series right after the root buffer. Their output nets are
also the taps that come nearest to the early target, so several SRAM clock pins hang on
``delaynet_*`` nets (``cts.log``).

.. list-table:: Clock tree of run r14, from the tree stage (placement parasitics)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - flip-flops
     - 4,786
     - ``floorplan.log``
   * - clock gate copies added
     - 38
     - ``cts.log``
   * - delay buffers added by the tree builder
     - 59
     - ``cts.log`` (CTS-0036)
   * - registers' mean clock arrival, slow corner (ns)
     - 2.399
     - ``cts.log``
   * - target arrival of the SRAM clock pins, slow corner (ns)
     - 1.899
     - ``cts.log``
   * - clock latency as ``report_clock_latency`` gives it, without a corner (ns)
     - 0.780 (u_mtx0's clock pin) to 2.728 (a u_ontime register)
     - ``6_cts.skew.txt``

The latency range of the last row starts at an SRAM clock pin, so it is not the registers'
insertion delay. The insertion delay and register skew at the slow corner and the measured lead
of the SRAM clock pins come from ``make block-figures`` on the final database, which r11 had not
reached at this commit, so they are not yet measured.

Scan
----

Every flip-flop is replaced by its scan twin at the floorplan stage, with its scan enable on
``scan_en``. After global placement the flip-flops are ordered along a serpentine of horizontal
strips and cut into 8 chains of equal length, from ``scan_in[i]`` to ``scan_out[i]``, each
through a port buffer at both ends. In r11 the 4,786 flip-flops form chains of 598 or 599
(``gpl.log``). ``make scan-flush`` shifts a pattern through each chain of the final netlist and
compares the chain's length with the flow's log. It is one of the own checks, which had not run
for r11 at this commit, so its result is not yet known. Shift timing is signed off in the
``shift`` mode at 40 ns.

Closure history
---------------

The runs below are recorded in ``runs/``. The RTL was frozen at commit 6e1ef1e for 8 lanes and
reopened once for 6 lanes, then frozen again at 226bfe3. Each row gives a class of violation,
where it was first seen, the fix and where the fix was seen to work. For the classes still open
in r08, the last column gives r11 at the latest stage that it had reached at this commit. For
timing and electrical figures that stage is the routed database, extracted with sign-off's
corner rules before the ECO (``8_eco_before.slack.txt`` and ``8_eco_before.electrical.txt``),
marked "routed" in the table.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Fix
     - After
   * - unbuffered SRAM inputs
     - -15.0 ns at u_ts A_MEN after global placement, with a slew of 17.9 ns (r02)
     - buffering by the resizer at placement
     - off the list after placement (r02)
   * - long arithmetic paths
     - -1.257 ns and 1,195 endpoints in the injection read-add-write and the lane multiplier
       behind the configured flag (r02)
     - in the RTL, a term register ahead of the injection adders, the configured flag off the
       multiplier path, exact widths and registered far decodes
     - -0.482 ns (r03)
   * - history multiplier and injection adders
     - -0.482 ns and 782 endpoints (r03)
     - ABC's delay script and a carry-select split were tried in r04 and dropped, and the block
       settings changed in r05
     - -0.131 ns and 287 endpoints (r05)
   * - weighting unit spread by global placement
     - -7.837 ns (r04) and -1.687 ns (r07), with the 33 x 12 product in one cycle
     - the product formed in two cycles (commit 6e1ef1e)
     - -0.291 ns at placement (r08)
   * - clock gate enables
     - about 2 ns lost on the enable paths after the first tree (r06)
     - gates split into copies of at most 64 registers
     - no enable path fails (r06, r08)
   * - hold delay inside a setup path
     - a 1.1 ns hold cell on an injection term shared with a u_vec data pin (r06)
     - a buffer of its own for every shared SRAM input
     - no such cell on a failing path (r08)
   * - congestion across the middle macro row
     - global route overflow of 324 with a 40 um channel (r06)
     - the channel widened to 100 um
     - no overflow (r06, r08)
   * - a lane placed across a macro row
     - one lane south of u_mtx2 (r05, r06, r08), -2.615 ns and 1,214 endpoints at sign-off
       (r08), and no placement setting that kept every lane in the band (r09)
     - 6 lanes, two for each matrix macro, held in the band in front of its pins
     - every lane cell in its band after global placement and after placement (r11). The
       ECO's repair starts from a worst endpoint in the injection unit (r11, ``eco.log``).
   * - segment_loop group
     - -0.059 ns at sign-off, through the select of the loop's first segment (r08)
     - the select moved after the adders (commit 83d9a4b)
     - -0.276 ns (r11, routed, before the ECO), so the group fails again
   * - reset recovery
     - -0.677 ns at global route (r06), -0.069 ns and 2 endpoints on lane 6's side of u_mtx2
       at sign-off (r08)
     - none of its own, the lane placement above
     - -0.287 ns (r11, routed, before the ECO)
   * - hold at a scan input
     - -0.008 ns at scan_in[1], which had no port buffer (r08)
     - a buffer on every scan input when the chains are stitched (commit eccb2a0)
     - no hold path fails in the func mode, worst +0.007 ns at the fast corner (r11, routed,
       before the ECO). The shift mode is not yet timed.
   * - antennas
     - 20 nets, with a ratio up to 282 against 200 (r08)
     - repair after detailed routing (commit 9a3098f), which took a copy of r08's database from
       20 nets to 0
     - 1 net, with a ratio of 283 against 200 at two of u_mtx1's data input buffers, after the
       route stage's two rounds (21 nets, then 4) and before the ECO's rounds (r11,
       ``8_route.antenna.rpt``)
   * - slew and capacitance
     - 38 slew and 22 capacitance pins, worst at u_mtx2's data outputs with 179 fF against 64
       (r08)
     - the lane placement above
     - 14 slew pins (worst 3.64 ns against 2.51 in the injection unit), 4 capacitance pins at
       u_vec's and u_par's data outputs (up to 0.08 pF against 0.06) and 15 fanout pins (r11,
       routed, before the ECO)
   * - clock slew at the typical corner
     - 176 ps against 150 at 7 pins (r08)
     - none yet
     - not yet measured for r11
   * - the flow's extraction optimistic
     - the flow's WNS 0.56 ns better than sign-off's (r08)
     - the flow extracts as sign-off does, with the capacitance scaled by corner
     - equal to sign-off's within 1 ps on r08's final database (r10), not yet compared for r11

Sign-off figures
----------------

The sign-off figures of r11 come from ``signoff run signoff/sws_solver.toml`` on its final
database (``build/signoff/full``) and from the project's own checks (``make own-checks``) on the
same database. Neither had run at this commit, so no verdict is given here. Where the flow's
reports of r11 already hold a figure, the last column gives it with its stage. "Routed" means
r11's routed database extracted with sign-off's corner rules before the ECO, in the func mode.
The latency comes from the RTL bench at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result at this commit
   * - setup, func, slow corner
     - 0 or better
     - -2.171 ns, TNS -729.8 ns (r11, routed). The ECO's repair reaches -2.000 ns on Steiner
       estimates of the changed nets, before they are routed again (``8_eco_repaired.slack.txt``).
   * - hold, both modes, slow and fast
     - 0 or better
     - +0.007 ns at the fast corner (routed, func mode only)
   * - recovery and removal
     - 0 or better
     - recovery -0.287 ns, removal +0.251 ns (routed)
   * - ``segment_loop`` group, slow (``make loop-report``)
     - positive
     - -0.276 ns (routed, the flow's report)
   * - latency, marker to last frame word (``scripts/latency_table``)
     - at most 192 cycles, the same in every run
     - 170 cycles in all 329 timed frames of the RTL bench at commit 99a7da7 (verification,
       Fixed latency), not yet run on the netlist of r11
   * - throughput, workload run
     - one step every 200 cycles
     - not yet run
   * - standard cells as placed
     - about 33,000, ceiling 66,000
     - 52,277 after placement (``place_units.txt``)
   * - utilization, standard cells and with macros
     - 54% at the floorplan
     - 54.0% at the floorplan (``die_size.txt``)
   * - power, typical corner (estimate)
     -
     - not yet run
   * - static IR drop (estimate)
     - 3% on each rail
     - not yet run
   * - DRC, kit deck (SRAMs as black boxes)
     - clean
     - not yet run (the detailed router left no violation, ``route.log``)
   * - metal density, kit deck in density-only mode
     - the kit's rules
     - not yet run
   * - LVS (SRAMs as black boxes)
     - clean
     - not yet run
   * - antennas
     - none
     - 1 net after the route stage, before the ECO (``8_route.antenna.rpt``)
   * - slew, capacitance, fanout, port buffers
     - Liberty and SDC limits
     - 14, 4 and 15 pins (routed), port buffers not yet run
   * - equivalence and gate-level runs
     - hold
     - not yet run
   * - coverage and mutants
     - 90% of lines and branches, 85% and 70% of the mutants caught
     - not yet run

Not signed off
--------------

* The SRAMs are the kit's. Some cells of their layouts (corner, edge and tap cells) are empty
  placeholders, sign-off's DRC and LVS take each SRAM as a black box, and the antenna check sees
  only its LEF.
* Power and the IR drop are taken at the typical corner alone, with the SRAMs' typical Liberty
  power, so both are estimates.
* The SRAMs' fast Liberty view is characterized at -55 C, and the cells' at -40 C. The fast
  corner pairs the two as they are.
* Metal density was not part of the sign-off DRC run. The kit's density rules, run once on the
  GDS of r08, failed on Activ and Metal1 to Metal5 (integration notes, Density). The GDS of r11
  was written, but the density rules have not been run on it.
* The cell count of r11 is 52,277 after placement against the requirement's estimate of about
  33,000 (finding R7, specification, Cell count).
* The routed ECO of r11 left setup at -4.706 ns against -2.171 ns before it, because its timing
  repair strung 17 buf_1 rebuffer cells on one injection path (run r11). The database before
  the ECO is the better one.
* ``signoff/pending`` lists the open items with the figures of r11's sign-off run: setup,
  recovery, slew, capacitance, antennas, the ``segment_loop`` group and the cell count. Hold,
  the clock checks, the port buffers and the gate-level runs passed. The sign-off run of r11 was
  stopped before DRC, LVS and IR drop ended, so those are not yet known.
