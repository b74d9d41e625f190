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
     - SYNTH_T
     -
     -
     -
   * - global placement
     - 434
     -
     -
     -
   * - placement
     - PLACE_T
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
ROUTE_ROWS

Every figure up to global route equals r20's to the last digit (the thread count is pinned in
both and the inputs are the same), so the flow repeats exactly.
