Implementation report
=====================

``sws_solver`` is implemented as one flat block on IHP SG13G2 with seven SRAM macros, by the Tcl
flow in ``flow/`` (OpenROAD, with Yosys for synthesis) from RTL to GDS. Release 1.0 comes from
run r14, ``make signoff NUM_CORES=10`` on a clean checkout of commit 4ec7e15 with the RTL frozen
at 226bfe3. The reports and logs named with its figures are those of r14 in
``build/flow/reports`` and ``build/flow/logs``. Figures that rest on the kit's SRAM abstracts or
on a typical-only SRAM view are marked as estimates.

.. figure:: images/placement.png

   Final placement of run r23 (the same as r22's), cells coloured by unit: MAC lanes red, writeback orange, injection
   green, weighting cyan, segment loop purple, history pink, on-time extractor olive, receiver
   blue, SRAM macros dark grey. The history multiplier stage is the pink square east of the
   injection unit. The rest of this report describes release 1.0 (run r14) unless a section
   names a later run.

Since release 1.0
-----------------

Run r18 (branch ``r18``, runs/r18_run.rst) implements the same RTL with these flow changes,
each made at a cause read from r14's sign-off and the probes of runs r16 to r19:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Effect
   * - synthesis without Yosys's generic ABC pass, except for the MAC lanes and the writeback
       unit
     - the pass turned the Kogge-Stone carry chains into ripple chains, 25 NAND stages in the
       injection loop
     - injection unit 3.611 against 5.523 ns without wires; routed injection loop from -1.710 to
       -0.114 ns (r16); 5,358 cells more
   * - the reset net's tree built by location, fanout 8, buffers from sg13g2_buf_2 to buf_16
     - the resizer's fanout repair made a 14-buffer chain, 3.4 ns deep
     - recovery from -0.124 to +0.315 ns
   * - repair with 20% of the slew and capacitance limits spare
     - routed nets up to 10% and 14% over limits that placement had passed
     - no slew pin over after routing, and 3 u_vec data outputs over capacitance, routed
       round the macro (r16)
   * - the outline derived again, 1,861.68 x 1,164.24 um
     - the new mapping has 5.9% more cell area, 55.7% utilization on the old outline
     - 54.0% at the floorplan
   * - the receiver held at the west link pins during global placement
     - the unit spread over 1 mm, and its input paths ran 300 um from the pins
     - -0.418 against -1.245 ns at placement (r17)
   * - the ECO buffers the nets over a slew or capacitance limit at their driver or load, and
       is kept when total negative slack improves and the worst slack loses at most 25 ps
     - the resizer's Steiner estimate passes nets routed round a macro, and r16's ECO was
       rejected for 12 ps on a path it cannot repair
     - WNS -0.649 to -0.430 ns, TNS -90.1 to -3.2 ns, slew pins 4 to 0 (r18)
   * - the block's own fill rules and the Activ fill
     - the platform's fill rules left every metal and Activ under the kit's density minimum
     - density passes on every layer the block owns (integration notes, Density)

Runs r20 to r22 add these changes, each made at a cause read from r18's sign-off, the trials
r19 and r20 (runs/r19_port_registers.rst, runs/r20_trials.rst) and r21's timing ECO:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Effect
   * - the registers that capture w_valid and w_data get a buffer of their own at placement
     - hold repair put 0.69 ns delay cells on 21 port nets ahead of every load, the header
       decode included (r18's worst path)
     - -0.452 against -1.315 ns after the tree (trial r19)
   * - the history multiplier stage held in a square region at 60% density during the
       timing-driven global placement
     - the stage from coefficient_2 to the product registers spanned about 500 um (r19)
     - history products -0.734 against -0.996 ns at global route (trial r20t)
   * - tree nets with loads on both sides of u_vec buffered at the macro's corner after
       legalization (finding R29)
     - a tree net routed round u_vec, 202.67 ps of clock slew at the typical corner (r18)
     - 11 nets buffered in r20; sign-off's clocks check found no pin over at the typical corner
       on r20's routed database
   * - the receiver mapped with ABC's speed script
     - 28 cells of logic from w_data to w_ready (3.83 ns at the slow corner)
     - 5.398 against 5.868 ns without wires, 16 cells more
   * - the ECO inserts setup buffers only when the routed database misses by more than 0.25 ns
     - on r20's routed database (-0.081 ns) a rebuffer moved the worst path to a branch that
       rerouting made 0.23 ns slower (-0.309 ns, rejected)
     - r21: -0.081 to -0.048 ns, TNS -0.427 to -0.052 ns, 24 slew and capacitance misses to
       none
   * - the endpoint ECO: a failing endpoint whose D pin slews over 0.3 ns gets a buffer at its
       driver, then sizing with the extracted parasitics and a reroute
     - an xnor2_1 (the kit's only size) drove 0.033 pF of wire to u_hist.product_low_3[30],
       0.470 ns of slew and 0.468 ns of setup time (r21)
     - r22: -0.048 to +0.004 ns in the flow, +0.0036 ns at sign-off

Run r23 (runs/r23_run.rst) is release 2.0's run: one ``make signoff NUM_CORES=14`` from an
empty build folder in a clean clone of commit f4aa991, which has the flow, RTL and constraints
of r22. Every stage's slack report, the final DEF and netlist equal r22's byte for byte, the
GDS files have the same content (KLayout's ``strmcmp``), and sign-off gave SIGNOFF PASS.
Trial r24 (runs/r24_tree_trial.rst, not in release 2.0) groups the clock gate copies by side
of u_vec, so that fewer tree nets cross the macro.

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
limit, from sign-off's ``ir`` check at 39.3 mW (typical corner). Both figures are estimates,
because the power is taken at the typical corner and the SRAMs draw their typical Liberty
power.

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
insertion delay. ``make block-figures`` measures the tree on the final database with the
sign-off parasitics (``build/own/figures.txt``).

.. list-table:: Clock tree of run r14, final database, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - register insertion delay, minimum to maximum
     - 2.213 to 2.628
     - 0.933 to 1.122
   * - register insertion delay, mean
     - 2.425
     - 1.025
   * - register skew
     - 0.415
     - 0.189
   * - SRAM clock pins ahead of the register mean
     - 0.579 (u_par) to 0.714 (u_mtx0)
     - 0.243 to 0.310

Scan
----

Every flip-flop is replaced by its scan twin at the floorplan stage, with its scan enable on
``scan_en``. After global placement the flip-flops are ordered along a serpentine of horizontal
strips and cut into 8 chains of equal length, from ``scan_in[i]`` to ``scan_out[i]``, each
through a port buffer at both ends. In r14 the 4,786 flip-flops form chains of 598 or 599
(``gpl.log``). ``make scan-flush`` shifts a pattern through each chain of the final netlist and
compares the chain's length with the flow's log. On r14's final netlist every pattern came back
after the chain's length in cycles (1,278 shift cycles at 40 ns, 142 s in Icarus). Shift timing
is signed off in the ``shift`` mode at 40 ns.

Closure history
---------------

The runs below are recorded in ``runs/``. The RTL was frozen at commit 6e1ef1e for 8 lanes and
reopened once for 6 lanes, then frozen again at 226bfe3. Each row gives a class of violation,
where it was first seen, the fix and where the fix was seen to work. For the classes still open
in r08, the last column gives the sign-off run of r14 on its final database.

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
     - every lane cell in its band after global placement and in the final database (r14).
       The worst setup paths are now in the injection unit's loop, not in the lanes.
   * - repair buffers of the weakest size
     - sg13g2_buf_1 strings of 0.35 to 0.45 ns a stage in the reset tree and on the loop
       register's fanout, and 40 chained rebuffer cells on one path after the ECO, -4.706 ns
       (r11)
     - no buf_1 in repair after global placement, wires over 300 um buffered, rebuffer chains
       removed after every setup repair, and the ECO kept only if setup does not get worse
     - -2.171 to -1.844 ns routed, before any ECO (r11 to r14); the ECO on r11's database
       -1.307 ns (r13), the ECO of r14 rejected at -1.863 ns
   * - setup in the injection loop and the weighting blend
     - -1.844 ns and 1,051 endpoints (r14)
     - none yet. The paths have too many logic levels for one cycle, and the schedule has no
       spare cycle for a register stage
     - open, -1.844 ns (r14)
   * - segment_loop group
     - -0.059 ns at sign-off, through the select of the loop's first segment (r08), and
       -0.276 ns through buf_1 fanout buffers (r11)
     - the select moved after the adders (commit 83d9a4b), no buf_1 in repair
     - +0.470 ns, 0 of 98 endpoints failing (r14, ``make loop-slack``)
   * - reset recovery
     - -0.677 ns at global route (r06), -0.069 ns at sign-off (r08), -0.302 ns and 60
       endpoints (r11)
     - no buf_1 in repair, wires over 300 um buffered
     - -0.124 ns and 12 endpoints (r14). The tree is still 14 buffers deep to the north-west
       corner
   * - hold at a scan input
     - -0.008 ns at scan_in[1], which had no port buffer (r08)
     - a buffer on every scan input when the chains are stitched (commit eccb2a0)
     - passes in both modes at both corners (r14)
   * - antennas
     - 20 nets, with a ratio up to 282 against 200 (r08), 2 nets after the ECO (r11)
     - repair after detailed routing (commit 9a3098f)
     - none (r14; one round in the route stage took 2 nets to 0)
   * - slew and capacitance
     - 38 slew and 22 capacitance pins, worst at u_mtx2's data outputs with 179 fF against 64
       (r08)
     - the lane placement above
     - 7 slew pins (worst u_vec's A_ADDR[2], 0.654 ns against 0.595) and 5 capacitance pins at
       u_par's data outputs (up to 72.8 fF against 64) (r14)
   * - clock slew at the typical corner
     - 176 ps against 150 at 7 pins (r08)
     - the shorter tree of the 6-lane floorplan
     - passes (r11, r14)
   * - the flow's extraction optimistic
     - the flow's WNS 0.56 ns better than sign-off's (r08)
     - the flow extracts as sign-off does, with the capacitance scaled by corner
     - equal to sign-off's to the picosecond (r14: setup -1.844 ns, recovery -0.124 ns)

Sign-off figures
----------------

The figures below come from ``signoff run signoff/sws_solver.toml`` on r14's final database
(``build/signoff/full``) and from the project's own checks (``make own-checks``) on the same
database. The verdict and the sign-off run of the release commit are in
``runs/r14_release_run.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup, func, slow corner
     - 0 or better
     - -1.844 ns, 1,051 of 10,186 endpoints, TNS -1,248 ns
   * - hold, both modes, slow and fast
     - 0 or better
     - passes, worst +0.026 ns
   * - recovery, slow corner
     - 0 or better
     - -0.124 ns, 12 of 4,786 endpoints
   * - ``segment_loop`` group, slow (``make loop-slack``)
     - positive
     - +0.470 ns
   * - latency, marker to last frame word (``scripts/latency_table``)
     - at most 192 cycles, the same in every run
     - 170 cycles in all 1,645 frames: 329 of the RTL bench and 1,316 of the gate-level runs
       on the final netlist (verification, Fixed latency)
   * - throughput, workload run
     - one step every 200 cycles
     - 200 cycles
   * - standard cells as placed
     - about 33,000
     - 54,365 after placement (``place_units.txt``), 57,039 in the final database
   * - utilization at the floorplan, and of the final core
     - 54% at the floorplan
     - 54.0% at the floorplan, 43.2% standard cells and 64.3% with macros in the final core
   * - power, typical corner (estimate)
     -
     - 39.3 mW
   * - static IR drop (estimate)
     - 3% on each rail
     - 0.07% on VDD and on VSS
   * - DRC, kit deck (SRAMs as black boxes, density not included)
     - clean
     - clean
   * - metal density, kit deck in density-only mode
     - the kit's rules
     - fails (integration notes, Density)
   * - LVS (SRAMs as black boxes)
     - clean
     - clean
   * - antennas
     - none
     - none
   * - slew, capacitance, fanout, port buffers
     - Liberty and SDC limits
     - 7 slew and 5 capacitance pins over, fanout and port buffers pass
   * - equivalence, RTL check and gate-level runs
     - hold
     - pass (the RTL check rests 347 of 15,795 compare points on 20,000 random cycles)
   * - coverage and mutants
     - 90% of lines and branches, 85% and 70% of the mutants caught
     - 100% and 100%, 93.3% and 100%
   * - scan shift and four-state reset (own checks)
     - pass
     - pass

The segment loop's group
------------------------

The 33 registers of the segment loop's core form the path group ``segment_loop`` in the
functional SDC, with no exception on it. ``make loop-report`` times the group at the slow corner
on r14's final database with the sign-off SPEF (``runs/r14/loop_report.txt``)::

    Worst slack  0.470 ns at u_seg.u_core.conduct$_DFF_PN0_/D
    Endpoints    98 (0 failing): 32 D, 33 RESET_B, 33 SCD pins of 33 registers in u_seg.u_core
    Startpoint: u_seg.increment[0]$_DFF_PN0_
         2.417 ^ u_seg.increment[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         7.505 v u_seg.u_core.u_loop_step.cell_377/Y (sg13g2_nand2_2)
         7.816 v fanout28768/X (sg13g2_buf_2)
         8.575 v u_seg.u_core.conduct$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
         9.046   data required time

The worst path runs through 33 cells: the loop step's adder, two fanout buffers on one of its
outputs, and the next-state select.

Not signed off
--------------

* Setup misses by 1.844 ns, recovery by 0.124 ns, and 7 slew and 5 capacitance pins are over
  their limits. ``signoff/pending`` gives each with its cause and the attempts made.
* The SRAMs are the kit's. Some cells of their layouts (corner, edge and tap cells) are empty
  placeholders, sign-off's DRC and LVS take each SRAM as a black box, and the antenna check sees
  only its LEF.
* Power and the IR drop are taken at the typical corner alone, with the SRAMs' typical Liberty
  power, so both are estimates.
* The SRAMs' fast Liberty view is characterized at -55 C, and the cells' at -40 C. The fast
  corner pairs the two as they are.
* Metal density is not part of the sign-off DRC run. The kit's density rules fail on the GDS of
  r14 (Activ and Metal1 to Metal5 under their minimum, 8 Metal2 and 6 Metal3 windows).
* The cell count is 54,365 after placement against the requirement's estimate of about 33,000
  (finding R7, specification, Cell count).
