Integration notes
=================

``sws_solver`` is placed between the gate-capture unit on its west side and the DAC streamer on
its east side. It is one flat hardened block with seven SRAM macros inside, and it is clocked by
the chip's only clock, ``clk``. This page lists what you need when you place it in the chip.

Hand-off views
--------------

The views below are the hand-off set. They are rebuilt from the checkout and never committed:
``make views`` runs the flow to the final database if needed and writes them to
``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``sws_solver.gds``
   * - abstract
     - ``sws_solver.lef``
   * - timing, one file a corner
     - ``sws_solver_slow.lib``, ``sws_solver_typ.lib``, ``sws_solver_fast.lib``
   * - netlist
     - ``sws_solver.v``
   * - parasitics, extracted with the kit's rules
     - ``sws_solver.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

Each timing view is written in an OpenROAD session that has only its own corner loaded, because
a session with several corners gives the fast view the slow clock-to-output delays.

Placement in the chip
---------------------

The west link pins (``w_*``) lie on the west edge, the east frame pins (``e_*``) on the east edge,
and ``clk``, ``rst_n``, ``scan_*`` and ``sts_*`` on the south edge. Place the gate-capture unit's
link registers and the DAC streamer's input registers close to these edges: the link budgets
give the block 3.4 ns of the west input cycle and 3.0 ns of the east output cycle, and leave the
rest to the chip.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south. Feed them from the
chip's TopMetal2 grid, which runs east to west and crosses every strap. The block uses no
TopMetal2. The block's static drop is held to 3% of the supply from the feed points at the
crossings, so the drop in the chip's own grid comes on top of it.

Clock and reset
---------------

The clock tree inside the block clocks the SRAMs about 0.5 ns ahead of the registers around
them. Balance the chip's clock to the block's ``clk`` pin as for any register, using the latency
in the block's timing views. Assert ``rst_n`` asynchronously and release it synchronously to
``clk``. The block needs no reset synchronizer of its own.

Test
----

In functional mode tie or drive ``scan_en`` low. In shift mode (``scan_en`` high, 40 ns period)
the eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and every SRAM is disabled. Capture
is timed by the functional mode.

Configuration
-------------

The block starts unconfigured after every reset and sends frames of zeros until the first commit
is swapped in at a marker. Before every commit, load the complete images of both the matrix and
the parameters, because a commit swaps both. The interface document gives the packet formats,
the free write cycles and the latest start of a packet that keeps the 200-cycle step.
