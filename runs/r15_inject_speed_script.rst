r15: injection unit mapped with ABC's speed script
==================================================

Run r15 is a trial from synthesis to placement (``make place NUM_CORES=12``) on commit
4de1d07 with one change in ``flow/lib/synth.tcl``: the injection unit is mapped by ABC with the
platform's speed script (``abc -script abc_speed.script ... sws_inject*``) before the rest of the
design is mapped with the area script. The change is on a trial branch and not in the flow.

Cause
-----

In r14, 399 of the 400 worst setup endpoints were in the injection unit's read-add-write loop.
The unit probe of r14 (``scripts/unit_synth/unit_synth.py``) mapped sws_inject into 4,948 cells
and 4.786 ns without wires with the speed script, against 7,465 cells and 5.523 ns with the area
script. The other large units are slower with the speed script.

Result
------

Synthesis gave 5,237 cells for u_inj against 7,430 in r14, and 45,984 cells in all against
48,177 (634,545 against 654,706 um2). The outline stays the frozen one.

.. list-table:: Placement, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - WNS (ns)
     - -1.124
     - -1.109
   * - TNS (ns)
     - -672.7
     - -633.5
   * - ``segment_loop`` (ns)
     - +0.496
     - +0.414
   * - recovery (ns)
     - +0.062
     - +0.445
   * - placed cells
     - 54,365
     - 51,826
   * - worst injection loop path (ns)
     - -1.030 (u_inj.select_p[6] to u_inj.g_node[23].sum_held[5])
     - -1.099 (u_inj.select_n[10] to u_inj.g_node[1].sum_held[8])

The worst path is the weighting unit's blend product in both runs (u_weight.on_fraction_1[1] to
u_weight.blend_low[38]). At placement the speed script saves 2,539 cells and 39 ns of TNS, but
the injection loop is no better, since placement's timing repair works each unit down to about
the same slack. The trial was stopped at placement for the landing, so the clock tree, global
route and routed figures, which decided r14, are not known.
