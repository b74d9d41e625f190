r24: clock tree trials round u_vec (A and B), judged at the tree stage and global route
=========================================================================================

Two trials on the clock tree's crossings of u_vec, the macro with cell rows on both sides.
Both start from run r22's placed database (``5_place.odb``, made by r21 from an empty build
folder at 8392684; run r23 made the same file again at f4aa991, and its placement, tree and
global-route reports equal r22's byte for byte). Each ran ``make cts`` (and B ``make grt``) with
``NUM_CORES=1`` in a clean checkout with the trial's commits, on branch ``trial-tree``:

* A: commit 36354b2 (d7472ca, then the procedures moved to ``flow/sws_solver/clock_sides.tcl``,
  an input of the tree stage only, so that placement's stamp stays unchanged);
* B: commit 7074c19.

Neither is on main. A went as far as the tree stage, B as far as detailed routing and the extraction
of the routed database; neither has an ECO'd or signed-off figure.

Cause
-----

The probe on r22's final database (``r22_run.rst``) found the latest registers behind two of
the buffers that the tree stage puts at u_vec's corners after the tree is built (finding R29):
u_seq's counter gate through clkbuf_u_vec_0 and clkbuf_u_vec_10, the weighting registers
through clkbuf_u_vec_0 and clkbuf_u_vec_7. In r22's tree stage 11 tree nets got such a buffer
(``r24/tree_figures_r22.txt`` for the figures below, the log lines in ``r22_run.rst``). Eight of
the 11 are nets of the weighting unit's gated clock: its registers lie north and south of
u_vec, and the gate copies (``clone_clock_gates``, at most 64 registers a gate, groups halved
along their longer side) each clock registers on both sides, so the tree below each copy
crosses the macro, often twice on one path.

Trial A: tree buffers moved to their sinks' side
------------------------------------------------

Before the corner buffers, every tree buffer beside u_vec (within its width, north or south)
whose sinks lie mostly on the other side was moved, at its own x, to the macro's edge on that
side. Seven buffers moved, all of them on u_weight's gated trees (for example
``clkbuf_0_u_weight.u_gate.gclk_copy1 ... moved south of u_vec: 17 sinks north, 20 south``),
and 10 tree nets still needed a corner buffer. Tree stage, slow corner, placement estimate
(``scripts/block_figures --develop``, never a result)::

                                  r22 (= r23)    trial A
    insertion min / mean / max    2.147 / 2.385 / 2.817    2.147 / 2.389 / 3.468 ns
    register skew                 0.670          1.321 ns
    setup WNS at the tree stage   -0.166         -0.151 ns

A buffer whose sinks split 17 against 20 still crosses for 17 of them, and moving it made the
net above it cross as well. A lengthened the tree by 0.65 ns and was dropped.

Trial B: gate copies grouped by side of u_vec
---------------------------------------------

``split_by_side`` groups a gate's registers by the side of each inner macro first (north,
south, or beyond its open east end) and then halves each group by location as before; a gate
is split when it has over 64 registers or registers on both sides. Trial A's move is not used.
The tree stage then made 83 gate copies against 38, and only 2 tree nets needed a corner
buffer, against 11 (``r24/cts_clock_B.txt``)::

    clock: added 83 clock gate copies, at most 64 registers a gate
    clock: clknet_3_3_1_clk drives 1 loads north of u_vec from south, 595 um round it: buffer clkbuf_u_vec_0 at 444.32 857.56
    clock: clknet_3_2_1_clk_regs drives 2 loads north of u_vec from south, 748 um round it: buffer clkbuf_u_vec_1 at 444.32 857.56
    clock: 2 tree nets buffered round inner macros

Tree stage, slow corner, placement estimate (``r24/tree_figures_B.txt``)::

                                  r22 (= r23)              trial B
    insertion min / mean / max    2.147 / 2.385 / 2.817    2.051 / 2.361 / 2.514 ns
    register skew                 0.670                    0.463 ns
    fast corner, max / skew       1.386 / 0.401            1.207 / 0.262 ns
    standard cells                62,780                   63,078
    setup WNS at the tree stage   -0.166                   -0.225 ns

Global route (``make grt NUM_CORES=1``, 1,879 s; ``r24/grt_slack_B.txt``), against r23's
global route at f4aa991 (1,417 s on 14 threads)::

                                  r23          trial B
    overflow, usage               0, 32.06%    0, 32.15%
    setup WNS before repair       -1.412       -1.897 ns  (both at u_inj.term_value[20])
    setup WNS after repair        -0.854       -0.695 ns
    setup TNS after repair        -42.813      -39.118 ns
    segment_loop                  +1.006       +0.916 ns
    recovery                      +0.140       +0.066 ns
    hold, slow / fast             0.166 / 0.048    0.179 / 0.052 ns
    buffers inserted by repair    1,349        1,165
    cells after repair            64,041       64,144 (the legalizer's count)
    design area                   1,370,692    1,373,846 um2 (with macros)

Clock slew at the typical corner can only be judged on routed parasitics (finding R29). A probe
(``r24/typ_clock.tcl``: typical Liberty, nominal capacitance, a fresh global route of the same
database) reads, on the global-route estimate, 3 clock pins over 150 ps in B against 1 in r23,
worst 193.3 against 183.2 ps at u_mtx2.read_done (``r24/typ_clock_B.txt``,
``r24/typ_clock_r23.txt``). r23's estimate is pessimistic here: r22's sign-off measured 135.84 ps
at most on the routed and extracted database of the same tree. New in B is
u_inj.select_p[14] at 165.7 ps (133.6 in r23).

Detailed route of B
-------------------

``make route NUM_CORES=4`` on B's global route (6,428 s, while r23's sign-off ran) ended with
0 router violations after one antenna round (2 nets). The route stage writes no slack report;
the timing ECO's first step, ``flow/lib/extract.tcl`` with ``FLOW_EXTRACT_STAGE=8_route``, was
run alone on it (8 threads, 103 s) for the extracted figures (``r24/route_slack_B.txt``),
against r23's routed database::

                                  r23          trial B
    setup WNS / TNS               -0.081 / -0.427    -0.183 / -1.107 ns
    segment_loop                  +1.174       +1.035 ns
    recovery                      +0.194       -0.117 ns
    hold, slow / fast             0.074 / 0.026      0.055 / 0.027 ns

The recovery miss (``r24/recovery_path_B.txt``, from ``r24/recovery.tcl``) is at
u_weight.blend[25]: rst_n arrives at 9.096 ns through the reset tree, whose last two buffers are
weak for their loads (reset_tree_2_24, a buf_4, drives 0.234 pF at 0.381 ns of slew;
reset_tree_1_193, a buf_2, drives 0.225 pF at 0.716 ns of slew and 0.590 ns of delay). The
capture clock reaches the register at 9.692 ns. In r22's final database (the same as r23's)
the weighting registers are clocked later, u_weight.blend[20] at 10.058 ns through
clkbuf_u_vec_0 and, after the gate, clkbuf_u_vec_7 (``r22_run.rst``), which hid the slow reset
leaves; B's shorter branch exposes them. The fix lies in the reset tree (stronger
leaf buffers, or leaves that do not span u_vec), which is built at placement, before the
clock tree. B's setup miss after routing, -0.183 ns at u_hist.branch_voltage_2[30], is in the
range that the two routed ECOs took from -0.081 to +0.004 ns in r23, but no ECO was run on B.

Judgement
---------

B shortens the longest insertion by 0.30 ns and the register skew by 0.21 ns at the tree
stage, and global route ends 0.16 ns better after repair with no overflow; recovery keeps
+0.066 ns. It has 298 more cells at the tree stage (45 of them gate copies), though global
route's repair then inserted 184 fewer buffers, and its typical-corner clock slew can only be
judged by a routed run. After detailed routing it
reads -0.183 ns of setup and -0.117 ns of recovery against r23's -0.081 and +0.194 ns, so B
alone is not an improvement: it needs the reset tree's leaves fixed first. It is not on main,
and the signed-off state (r23) does not contain it.
