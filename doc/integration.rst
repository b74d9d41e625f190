Integration notes
=================

``sws_solver`` is placed between the gate-capture unit on its west side and the DAC streamer on
its east side. It is one flat hardened block with seven SRAM macros inside, clocked by the chip's
only clock, ``clk``.

These notes go with release 2.0: run r23 (``make signoff`` from an empty build folder at commit
f4aa991) and its views, written by ``make views`` from r23's final database and read back by
``make views-check`` (12 of 12, ``runs/r23/views_check.txt``). r23's final database, GDS and
views equal those of run r22 (the SPEF headers differ in their date only), so the figures of
r22 below are r23's as well.
Where a section gives release 1.0's figures (run r14), it says so. Against release 1.0 the ports,
pin edges, budgets and supply straps are the same, but the outline is larger, 1,861.68 x
1,164.24 um against 1,832.88 x 1,145.34 um. Plan the chip's floorplan for the larger outline.

Ports and budgets
-----------------

The link budgets below are the time that the chip may use outside the block, in the functional
mode (``func``, 7.5 ns). Sign-off checks the block's part of each path against these budgets,
with the drivers and loads below, at the slow and fast corners. In the scan shift mode
(``shift``, 40 ns) each port has half the period, 20 ns, on each side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge
     - Outside the block, max (ns)
     - Outside the block, min (ns)
   * - clk
     - in
     - south
     - clock, driven as by sg13g2_buf_8
     -
   * - w_valid, w_data[31:0]
     - in
     - west
     - 3.4
     - 0.0
   * - w_ready
     - out
     - west
     - 3.4
     - 0.0
   * - e_valid, e_last, e_data[31:0]
     - out
     - east
     - 3.0
     - 0.0
   * - rst_n, scan_en, scan_in[7:0]
     - in
     - south
     - 3.4
     - 0.0
   * - sts_err, sts_code[3:0], scan_out[7:0]
     - out
     - south
     - 3.0
     - 0.0

Every input is timed as driven by an sg13g2_buf_2 and every output with a load of 20 fF. The
flow puts a buffer at every port, and the pin capacitance, which includes the wire to that
buffer, is given in the timing models. w_ready, e_valid, e_last and e_data come from registers,
and no path runs from a west input to w_ready within one cycle. The LEF abstract gives the
order of the pins along each edge.

The budgets count from the mean clock arrival at the block's registers, not from the clock edge
at the ``clk`` pin. The SDC sets them with ``at_mean_arrival clk`` from the sign-off helper, which
after the clock tree names the register clock pin whose arrival is nearest to the mean arrival
of all registers at every corner, and every port delay is given against that pin. For the chip
this means that the register that launches a west word or captures an east word must be clocked
in phase with the block's registers. The chip's delay from that register to the pin (its
clock-to-output and wire for an input, its wire and setup for an output) must then fit in the
budget of the table. If a chip register is clocked earlier or later than the block's mean
arrival, the difference moves its setup and hold margins by the same amount. The minimum of
0.0 ns means that the block keeps its hold checks with no delay outside, again counted from the
mean arrival.

Clock
-----

The block contains a clock tree, and the SRAM clock pins are clocked about 0.5 ns ahead of the
registers around them. Balance the chip's clock tree so that the block's registers are clocked
together with their neighbours in the gate-capture unit and the DAC streamer. ``clk`` must
therefore reach the block's pin earlier than those neighbours' registers by the block's
insertion delay.

The insertion delay of the release is measured on r23's final database with the sign-off
parasitics (``make block-figures``, ``runs/r23/block_figures.txt``), as the clock arrival at the
4,788 register clock pins:

.. list-table::
   :header-rows: 1

   * - Register clock arrival
     - Slow (ns)
     - Fast (ns)
   * - min
     - 2.128
     - 0.892
   * - mean
     - 2.365
     - 0.992
   * - max
     - 2.864
     - 1.205

Balance the chip's tree to the mean: ``clk`` must reach the block's pin 2.365 ns (slow) or
0.992 ns (fast) before the neighbours' registers are clocked, because the port budgets count
from the mean arrival (Ports and budgets). The timing models' ``max_clock_tree_path`` arc below
is not that figure: it is 2.597 ns (slow) and 1.111 ns (fast), 0.232 ns and 0.119 ns later than
the mean, and ``min_clock_tree_path`` gives the early SRAM clock pins. A clock tree tool that
takes ``max_clock_tree_path`` as the pin's insertion delay clocks the neighbours that much after
the block's registers, which takes it from the west setup budget and from the east link's hold,
whose budget is 0.0 ns. Give the tool the mean arrival as the pin's insertion delay instead.

The Liberty timing models give every arc against the clock edge at the ``clk`` pin, with the
block's own tree inside the arc. The pin carries the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which a clock tree tool uses as the insertion delay of a macro
clock pin. Time the models with the clock propagated. With an ideal clock, OpenSTA takes the
block's tree back out of the arcs, as it does for any macro with such arcs.

.. list-table:: Clock and link arcs of the r22 timing models (rising edges; setup, hold and
   clk to e_data[0] as ``make views-check`` times them with the clock propagated)
   :header-rows: 1

   * - Arc
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``min_clock_tree_path`` at ``clk``, the early SRAM clock pins
     - 1.477
     - 0.932
     - 0.634
   * - ``max_clock_tree_path`` at ``clk``
     - 2.597
     - 1.647
     - 1.111
   * - setup at w_data[0]
     - 0.521
     - 0.279
     - 0.134
   * - hold at w_data[0]
     - 1.564
     - 0.988
     - 0.694
   * - ``clk`` to e_data[0]
     - 2.594
     - 1.639
     - 1.104

In release 1.0 (r14) the same arcs were 1.506 and 2.379 ns (tree), 2.061 ns (setup), 1.680 ns
(hold) and 2.702 ns (clk to e_data[0]) at the slow corner. Since run r20 the registers that
capture w_data and w_valid sit on a buffer of their own (trial r19); the cause of the smaller
setup arc was not traced further.

Because of the internal tree, the input arcs have large hold values and the outputs change late.
Both fit the budgets as soon as the chip's registers on the links are clocked in phase with the
block's registers, as above. A launching register clocked with the edge at the ``clk`` pin
breaks hold.

Reset
-----

Assert ``rst_n`` asynchronously and release it synchronously, just after a rising edge of ``clk``.
The release is timed inside the block as an input with the 3.4 ns budget of the table, counted
from the mean clock arrival, so the flip-flop that releases the reset in the chip must be clocked
in phase with the block's registers, as for the link. The block contains no reset synchronizer.
Reset the west neighbour together with the block (interface document, Reset). In the shift
mode ``rst_n`` is held high.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south over the full height
in pairs of VDD and VSS, 2.2 um wide with a pitch of 75.6 um. The block routes nothing on
TopMetal2 (see Density for the fill). Feed the straps from the chip's TopMetal2 grid, which runs
east to west and crosses each strap. The block's static drop is held to 3% of the supply on each
rail, from feed points at the crossings, and the drop in the chip's grid comes on top of it.

Sign-off takes the chip's grid to carry one VDD and one VSS strap every 100 um, VDD from 25 um
and VSS from 75 um above the block's south edge. The feed points are the crossings of these
straps with TopMetal1 straps of the same net, 288 for VDD and 264 for VSS on the release
outline. They stand in ``[power]`` of ``signoff/sws_solver.toml``, written by::

    python3 scripts/power_sources.py --def build/flow/9_final.def --pitch 100 --first 25

With these feed points the static drop of run r14 is 0.07% on each rail (0.87 mV on VDD and
0.86 mV on VSS at the typical corner, sign-off's ``ir`` check). If your grid has another pitch or offset, run the script with your values and run
``signoff run signoff/sws_solver.toml --only ir`` again.

Views
-----

The hand-off views are rebuilt from the checkout and never committed. ``make views`` runs the
flow to the final database if needed and writes them to ``build/flow/views/``.
``make views-write VIEW_SOURCE=FOLDER VIEW_DIR=FOLDER`` writes them from a finished build
without touching it, in about 8 minutes on 4 threads. The files at the top of the folder are
the views, and the folders ``logs``, ``work`` and ``check`` beside them hold the logs and
scratch files of the steps.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``sws_solver.gds``
     - the routed block with the kit's cell and SRAM layouts merged in, and the metal fill
   * - abstract
     - ``sws_solver.lef``
     - class BLOCK, signal pins on Metal2 (south edge) and Metal3 (west and east edges), VDD
       and VSS on TopMetal1, obstructions over the whole block on Metal1 to Metal5 and TopMetal1
   * - netlist
     - ``sws_solver.v``
     - the final netlist without supply connections
   * - netlist with supplies
     - ``sws_solver_pg.v``
     - the same with VDD and VSS ports and every cell's supply pins connected, for LVS
   * - parasitics
     - ``sws_solver_slow.spef``, ``sws_solver_typ.spef``, ``sws_solver_fast.spef``
     - one extraction with the platform's rules and the technology LEF's cut resistances, the
       capacitance scaled by 1.12 for slow and 0.88 for fast, as sign-off extracts
   * - timing models
     - ``sws_solver_slow.lib``, ``sws_solver_typ.lib``, ``sws_solver_fast.lib``
     - the functional mode at each corner, from that corner's SPEF
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the SDC of each mode as the timer read it on the final database, written back with
       ``write_sdc``

On the final database of r14 (as before on r08's), the three SPEF files came out identical to
those of that run's sign-off extraction, apart from the date line.

Each timing model is written in an OpenROAD session that has only its own corner loaded,
because a session with several corners gives the fast model the slow delays. The models are
written without the SDC's port drivers, and they list VDD and VSS as plain input pins without
arcs, as OpenROAD's ``write_timing_model`` writes them.

The constraints stand alone. No ``source`` line and no absolute path remains, and each port
delay names its reference pin (``-reference_pin``), the register clock pin nearest the mean
arrival. They therefore apply with the netlist and the SPEF, not with the timing models, in
which the chip's own constraints apply.

``make views-check`` reads every view once with the tool that uses it and prints one line for
each. The GDS is read by KLayout (top cell, extent, layers, fill shapes, and no shape on
TopMetal2). The LEF is read by OpenROAD and linked as the only instance of a wrapper. The
netlist is linked by OpenROAD against the kit's cells and SRAMs. The netlist with supplies is
linked by Yosys against all pins of the kit's LEF macros. Each SPEF must annotate every loaded
net of the netlist in OpenROAD. Each timing model is linked by OpenSTA in a wrapper with the
clock propagated, in which the setup and hold arcs of w_data[0] and the clock-to-output arc of
e_data[0] are reported. Each SDC is read by OpenSTA on the netlist without a warning, with a
clean ``check_setup``. The check fails on a missing, truncated or unreadable view, and
``make views-check-fault`` shows it failing on a LEF cut in half.

The abstract has no antenna values on its pins, because OpenROAD writes none. The chip's router
and its ``check_antennas`` therefore see no gate behind an input pin, and a long chip wire into
the block can break the antenna rule in the merged GDS while the chip's own check passes. Place
an sg13g2_antennanp beside each input pin of the block before global routing, and run the
kit's antenna deck on the chip's GDS. Inside the block, every input port drives a port buffer
next to its pin.

Density
-------

The final stage fills Metal1 to Metal5 and TopMetal1 by the block's own rules
(``flow/sws_solver/fill.tcl``), and ``flow/lib/gds.py`` fills Activ outside the cells in the
kit's pattern of 3.4 um squares at a 5 um pitch. Metal fill shapes run from 5 x 5 down to 1 x 1 um
(MFil.a1, MFil.a2) and keep the kit's 0.42 um to other metal (MFil.c). Fill on Metal2 and
Metal3 is packed at 0.42 um (MFil.b), and on Metal1, Metal4 and Metal5 at 1.2 um. TopMetal1
takes 10 x 5 um shapes 3 um apart (TM1Fil.a, TM1Fil.c). The platform's own fill rules, with one
2 x 5 um shape and 1.0 um to other metal, left every metal and Activ under its minimum in r14.

The kit's density rules were run with the kit's KLayout deck in its density-only mode, on 4
threads::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=sws_solver.gds \
      --topcell=sws_solver --run_dir=DENSITY_FOLDER --density_only --density_thr=4

.. list-table:: Density by the kit's rules
   :header-rows: 1

   * - Layer
     - r14 as released
     - r18 (present fill)
     - Rule
   * - Activ
     - 34.97%
     - 36.81%
     - at least 35% (AFil.g)
   * - GatPoly
     - 21.29%
     - 21.10%
     - at least 15%
   * - Metal1
     - 31.26%
     - 43.84%
     - 35% to 60% (M1.j)
   * - Metal2
     - 20.77%
     - 35.45%
     - 35% to 60% (M2.j), at least 25% in every window (M2Fil.h)
   * - Metal3
     - 24.50%
     - 38.83%
     - 35% to 60% (M3.j), at least 25% in every window (M3Fil.h)
   * - Metal4
     - 30.11%
     - 46.39%
     - 35% to 60% (M4.j)
   * - Metal5
     - 33.80%
     - 51.92%
     - 35% to 60% (M5.j)
   * - TopMetal1
     - 40.57%
     - 40.59%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70% (TM2.c), left to the chip's grid and fill

On the GDS of run r18 (822 s on 2 threads, ``runs/r18/density.txt``) every layer that the block
owns passes, the windows of Metal2 and Metal3 included, and the only rule that fails is TM2.c.
On the GDS of run r22 (769 s, ``runs/r22/density.txt``; r23's GDS has the same content) the
same holds: Activ 36.76%, Metal1
43.81%, Metal2 35.27%, Metal3 38.87%, Metal4 46.34%, Metal5 52.24%, TopMetal1 40.59%, and only
TM2.c fails.
Metal2 has the least room, 0.45 points above its minimum. The same fill on r14's routed
database gave Metal2 36.27%, and there the kit's fill-rule checks (AFil, GFil, M1Fil to M5Fil,
TM1Fil spacing to other layers) found nothing. The part of the kit's main deck that checks the width of
fill shapes and the space between them (its maximal runset) was stopped after 92 minutes
without a result, so those rules were not checked by the kit's deck on that GDS. The extraction does not see fill, so the
coupling that fill at 0.42 um from a Metal2 or Metal3 wire adds is not in the timing figures.

The platform's fill rules also fill TopMetal2 (20,735 shapes in r08), although the block routes
nothing there and its abstract leaves the layer free for the chip's grid. Such fill would lie
under the chip's TopMetal2 straps. The final stage therefore drops TopMetal2 from the fill rules,
and ``make views-check`` fails on a GDS with any shape on TopMetal2. On the GDS of r14 it
passed.

Test
----

In the functional mode tie or drive ``scan_en`` low. In the shift mode (``scan_en`` high,
``rst_n`` high, 40 ns period) the eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and
every SRAM is disabled. Capture is timed by the functional mode. After a scan shift, assert
``rst_n`` before functional operation.

Configuration
-------------

The block starts unconfigured after every reset and sends frames of zeros until the first commit
is swapped in at a marker. Before every commit, load the complete images of both the matrix and
the parameters, because a commit swaps both. The interface document gives the packet formats,
the free write cycles and the latest start of a packet that keeps the 200-cycle step.
