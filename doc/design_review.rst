Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the
requirements and the plan. Findings R1 to R8 come from that review. When the specification
changed three points of the plan, it was reviewed again in the same way, with only the
requirements, the specification and the interface document, and findings R9 to R18 come from
that second review. A third reading of the plan and the requirements found R9 again, with the
matrix-only reload as its case, and found R19 to R21. When LANES changed from 8 to 6, the new schedule was
reviewed in the same way, with only the requirements, the specification and the interface, and
findings R22 to R25 come from that review. Findings R26 to R28 come from the first full pass to GDS
(run r08), where the layout showed faults that the plan had not foreseen, and R29 from the
sign-off of run r18. Each finding below gives the failing case they worked through, its
severity, the fix that the specification now carries, and the test or run that covers it. The
state column says what has been run so far, and from which run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The SRAM supply pins are Metal4 columns running north to south, and the planned Metal5
       straps ran the same way, so nothing crossed them. TopMetal1 ran parallel to the chip's
       TopMetal2. Grid, LVS and IR drop would fail on all seven macros.
     - high
     - Metal5 straps run east to west over the core and every SRAM, with a VDD stripe over both
       the VDD! and VDDARRAY! bands. TopMetal1 straps run north to south and are the block's
       supply pins.
     - signoff grid, macros, ir and lvs on the first routed run; the floorplan check of strap
       layers and directions
     - passes: signoff grid, macros, ir (0.12% on VDD) and lvs on the routed layout, every SRAM
       supply pin reached, and the floorplan check of strap layers and directions (r08)
   * - R2
     - In sustained traffic the next step's edges arrive while u_ts is read and the next marker
       is offered long before cycle 200. A registered w_ready was set before the word was
       visible, so edges collided on u_ts and the marker was taken early. A combinational
       w_ready has 0.45 ns and needs about 0.7 ns.
     - high
     - The receiver looks at a word before it accepts it. In a running step w_ready drops for a
       cycle after each header and rises only when the offered word has a slot. Packet bodies
       run at full rate.
     - bench run ``early`` (marker held to cycle 200, edges held to cycle 40, checked at the
       ports), the RTL's one-user assertion on every SRAM port, ``FIGURE step_cycles``
     - passes: bench run early, RTL assertions, step_cycles 200 (make bench-ci, commit 56d3ecf)
   * - R3
     - A marker right after reset makes the front end read u_hst, which holds unknown data after
       power-up and old histories after a reset in traffic. Steps before the first commit read
       unwritten records with out-of-range node numbers.
     - high
     - The first-step flag zeroes every u_hst read in the first step. The configured flag zeroes
       every u_par and matrix read until the first swap, and an all-zero record is a disabled
       entry. Configuration does not survive reset.
     - bench run ``reset`` (reset inside packets and in mid-frame, then a marker in the first
       cycle after release, against the model); the four-state Icarus run after reset
     - passes: bench run reset (commit 6e1ef1e) and the four-state Icarus run (``make four-state``, r08)
   * - R4
     - With 6 lanes the step ran past cycle 199 and collided with the next front end on u_hst
       and u_par.
     - high
     - The history starts at the last drain, and the specification's 6-lane slot table (LANES is
       6 since commit 226bfe3) ends the step's last access, the u_hst write of branch 31, in
       cycle 199. The frame ends in cycle 170. The margins are 0 and 22 cycles.
     - the RTL's assertion that no step access falls after cycle 199 (seen to fail on a copy with
       the history writes one cycle later); ``FIGURE step_cycles`` of the ``workload`` run
     - passes: RTL assertion in every run, step_cycles 200, latency 170 (commit 226bfe3)
   * - R5
     - A load right after a commit overwrote the shadow half that was about to become active. A
       partial load after two commits activated words from two commits back.
     - high
     - A configuration packet between a commit and its swap sets error 5 and writes nothing. A
       load before a commit must write every word of the memories it targets.
     - bench run ``commit`` (load, commit and load in one step; a partial load after two commits)
     - passes: bench run commit (commit 56d3ecf)
   * - R6
     - A 32-word parameter packet started late in a step had too few free write cycles before
       cycle 200 and pushed the next marker several cycles later.
     - medium
     - A packet holds at most 32 payload words, and the interface gives the free write cycles
       and the latest start of a packet (cycle 135 for 32 parameter words, 167 for 32 matrix
       words).
     - bench run ``workload`` with a 32-word packet in every step, ``FIGURE step_cycles``
     - passes: step_cycles 200 with packets at the latest start (commit 56d3ecf)
   * - R7
     - The cell budget left out the clock, scan-enable and reset trees under IHP's fanout limit
       of 8 and the SRAM input hold, and the SRAM read path used too little setup.
     - medium
     - The lane count is taken by the cell count (6 of the 6 to 8 allowed, commit 226bfe3), and
       the specification's planned size is the measured one. The SRAM clock pins are clocked
       about 0.5 ns early.
     - cell count at synthesis and at placement against the budget; setup and hold at the SRAM
       pins in the routed sign-off run
     - SRAM pins pass in r08 (one-off OpenSTA query with the sign-off SPEF: setup at the inputs
       +0.210 ns, reads +0.797 ns, hold +0.014 ns). Cell count open: 53,535 synthesized and
       60,318 placed with 6 lanes (run r18), and 53,551 and 60,468 in runs r20 and r21, against
       about 33,000
   * - R8
     - A marker packet with a gap made the later source words parse as headers.
     - medium
     - A marker packet is always completed by count. A source accepted after the cycle that uses
       it sets error 6 and the step uses zero for it.
     - bench run ``gap``
     - passes: bench run gap (commit 56d3ecf)
   * - R9
     - A commit swaps both memories. A load of the matrix alone followed by a commit activates a
       parameter half that was never written, and the first commit after reset with only the
       matrix loaded reads parameters left from before the reset.
     - high
     - The interface requires a load of the complete image of both memories, in ascending
       address order, before every commit. The receiver keeps a load pointer for each memory,
       and a commit while either image is incomplete sets error 7 and is dropped.
     - bench runs ``commit`` (a matrix-only reload after two commits), ``reset`` (a first
       commit after reset that follows a matrix-only load) and ``errors`` (images loaded out of
       order), model tests of the load pointers
     - passes: bench runs commit, reset and errors, 65 model tests (commit 6e1ef1e)
   * - R10
     - The interface gave three readings of w_ready between packets, which put a marker after a
       payload word at cycle 200 or 201, and the latest packet starts fitted only one reading.
     - medium
     - One ordered rule now gives w_ready. The last payload word may be accepted in cycle 199,
       and the latest 32-word starts are cycles 167 (matrix) and 135 (parameters).
     - bench run ``workload`` checks every acceptance cycle at the ports and prints
       ``FIGURE step_cycles``
     - passes: bench run workload (commit 56d3ecf)
   * - R11
     - Edges of the next step are accepted from cycle 40, while the segment loop uses switch 15's
       count and start level up to cycle 42. A single register set per switch would corrupt
       leg 7 and the on-time of switch 15.
     - medium
     - Each switch has a collecting set and a running set. The marker copies one into the other,
       and the running set is frozen for the step. An edge's u_ts half is fixed when it is
       accepted.
     - bench runs ``early`` and ``workload`` (edges accepted from cycle 40 in every step)
     - passes: bench runs early and workload (commit 56d3ecf)
   * - R12
     - The weighting formula gave J = -h for a disabled branch, while the text said J = 0.
     - medium
     - The formula now reads J = 0 for type 0.
     - bench run ``random`` (disabled branches with non-zero histories are in the model's
       circuits)
     - passes: bench run random (commit 56d3ecf)
   * - R13
     - u_vec no longer holds the injection and node-voltage vectors that the requirements list
       for it, and the change table did not say so.
     - medium
     - Recorded as a change with its reason. Both vectors are registers, because the solve, the
       history unit and the frame need several reads a cycle.
     - the specification's change table; the cell count at synthesis
     - closed
   * - R14
     - The slope fields are 21 bits, but Q5.16 names 22 bits in the plan's notation.
     - low
     - The format is Q4.16.
     - model tests of the slope field
     - passes: model tests (commit 56d3ecf)
   * - R15
     - The timing of a status clear was not given, so a clear right after an error had no defined
       outcome.
     - low
     - A clear takes effect in the second cycle after it is accepted, like an error, so updates
       keep the order of the words.
     - bench run ``errors``
     - passes: bench run errors (commit 56d3ecf)
   * - R16
     - scan_out was said to be low in functional mode, which is false once the chains are
       stitched.
     - low
     - The port table says that scan_out is driven by the chains after stitching. Equivalence
       leaves the scan ports out.
     - scan shift simulation of the final netlist
     - passes: scan shift through all 8 chains of the final netlist (``make scan-flush``, r08)
   * - R17
     - No port budget was given for rst_n or the scan ports.
     - low
     - The specification gives 3.4 ns in and 3.0 ns out in func, and half the period in shift,
       as the limits do.
     - signoff sdc and early checks
     - passes: signoff sdc and constrained on the routed design in both modes (r08)
   * - R18
     - The 3% drop limit was not split between the chip's TopMetal2 feed and the block's grid.
     - low
     - The block's 3% is counted from the chip's feed points on the TopMetal1 straps. The
       TopMetal2 grid's drop is the chip's share.
     - signoff ir with feed points at the TopMetal2 crossings
     - passes: signoff ir from the TopMetal2 feed points, 0.12% on VDD and 0.10% on VSS (r08)
   * - R19
     - In a running step w_ready dropped only after a header. A configuration packet sent after
       the last edge ends with a payload word, so a marker offered in the next cycle would have
       been taken at once, mid-solve.
     - high
     - w_ready drops after a header without a body and after the last word of every packet
       body, so the next header is decoded before it can be taken and waits for its slot.
     - bench run ``early`` (edges, a parameter image and a marker offered right after its last
       word, held to cycle 200; an edge right after the eighth source word, held to cycle 40)
     - passes: bench run early (commit 6e1ef1e)
   * - R20
     - A reset of this block alone in mid-packet left the sender in the packet, and its next
       source or payload word would be read as a header.
     - medium
     - The interface requires the west neighbour to be reset with the block, to abandon the
       packet under way and to start with a header after the release.
     - bench run ``reset`` (reset after a marker header, after three sources, after a
       configuration header and in mid-payload, each followed by a header in the first cycle
       after the release)
     - passes: bench run reset (commit 6e1ef1e)
   * - R21
     - A first-step flag that zeroes every u_vec read also zeroes the J values that the history
       unit reads back in the same step, so the second step starts from wrong histories.
     - medium
     - The flag masks only the u_hst capture register. u_vec needs no flag, because each J is
       written in the front end before the history unit reads it in the same step. The leg
       currents stay in the segment loop's registers and never pass through u_vec.
     - bench runs ``workload`` and ``reset`` (a configured first step after reset with
       switching legs and a source, then frames of the following steps against the model)
     - passes: bench runs workload and reset (commit 6e1ef1e). In this design every J of
       the first step is zero, because every history is zero, so a mask on u_vec reads could
       not be seen at the ports
   * - R22
     - The slot table gave the u_vec writes of the weighting unit as cycles 5w + 6 to 5w + 9,
       one cycle earlier than the pipeline text (J written in cycle a + 6).
     - low
     - The slot table gives 5w + 7 to 5w + 10, as the RTL does.
     - an RTL assertion that u_vec is written by the weighting unit only in cycles 5w + 7 to
       5w + 10 (seen to fail in every bench run on a copy that allows 5w + 6 to 5w + 9)
     - passes: every bench run (commit 226bfe3)
   * - R23
     - The link is in order, so a matrix packet whose writes run past cycle 63 holds every word
       behind it until cycle 159. Six edges, a 32-word matrix header in cycle 52 and 26 edges
       behind it move the next marker to cycle 217, although the packet ends in time.
     - low
     - The interface states the hazard and gives two orders of edges and packets that keep one
       step every 200 cycles.
     - bench run ``early``: this order, with the marker expected in cycle 217 and latency 170,
       and the recommended order with markers 200 cycles apart
     - passes: bench run early, marker taken in cycle 217, latency 170 (commit 1b76c31);
       the cycle check failed once when the expected cycle was set to 216
   * - R24
     - Rows 2k and 2k + 1 share a word of one matrix macro. Unless a coefficient write is
       masked to its own field, rewriting one coefficient erases its neighbour. A full load in
       ascending order rewrites the neighbour afterwards, so only a rewrite off the load pointer
       shows a mask that is wrong for that case alone.
     - low
     - The specification states that a coefficient write enables only its own field and bits
       47:36, and a parameter write only its 32-bit half.
     - a directed case that rewrites addresses 0 and 120 and half 0 of parameter word 0 after a
       full load and checks rows 1 and 4 and the other half through the frames
     - passes: bench run commit (commit 1b76c31). It fails on RTL copies whose masks are wrong only for writes
       off the load pointer (rows 1 and 4 of that frame, and branch 0's history one step later)
   * - R25
     - The specification's cell-count statements contradicted each other, and the lane rule was
       attributed to the requirements.
     - low
     - The specification gives the measured counts (48,177 cells synthesized with 6 lanes) and
       presents the choice of LANES by the cell count as its own rule within the 6 to 8 lanes
       that the requirements allow.
     - the cell counts by unit at synthesis and placement in the specification
     - passes: the specification gives 53,535 synthesized and 60,318 placed cells by unit
       group (run r18); runs r20 and r21 count 53,551 and 60,468
   * - R26
     - Global placement put 2,602 of lane 6's 2,816 cells south of u_mtx2, which sat in the
       middle macro row with cell rows on both sides, and setup missed by 2.615 ns (r08).
     - high
     - Each matrix macro has cell rows on its pin side only, and the two lanes of each macro
       are held in a placement region in front of its pins during global placement.
     - ``make check-floorplan``, which fails when any lane cell lies outside its band (seen to
       fail on the arrangement without regions and on a planted fault), in CI at global
       placement, and ``make check-floorplan-grt`` at global route
     - passes: all 6 lanes inside their bands at global placement and in the final database of
       the release run r14, of run r18 (``runs/r18/check_floorplan.txt``) and of run r22
       (``runs/r22/check_floorplan.txt``), and in CI
   * - R27
     - The flow's extraction was about 12% kinder than sign-off's at the slow corner (r08: WNS
       -2.058 against -2.615 ns), so repair stopped short.
     - high
     - Every stage estimates and extracts with sign-off's corner rules, and repair margins are
       derived per stage in the specification.
     - the flow's extraction of r08's routed database against sign-off's figures
     - passes: equal within 1 ps on r08's database (WNS -2.615 ns, ``segment_loop`` -0.059 ns,
       hold -0.008 ns), and equal to the picosecond in r14 (setup -1.844 ns, recovery
       -0.124 ns in the flow and at sign-off), r21 (setup -0.048 ns) and r22 (+0.004 ns in the
       flow, +0.0036 ns at sign-off)
   * - R28
     - The routed ECO stopped in the resizer (RSZ-0074, then a crash in the global router), so
       no violation could be repaired after routing.
     - medium
     - The ECO extracts the routed database in a session of its own, repairs with the
       extracted parasitics and Steiner estimates on changed nets, reroutes only those nets and
       repairs antennas. It runs in the chain to GDS.
     - run record r10 (trial on r08's routed database) and the release run
     - passes: it runs in the chain with no router violation (r10, r11, r13, r14, r16, r18),
       buffers the nets over a slew or capacitance limit, removes rebuffer chains, and is kept
       when total negative slack improves and the worst slack loses at most 25 ps. In r18 it
       took setup from -0.649 to -0.430 ns, TNS from -90.1 to -3.2 ns and the slew misses
       from 4 to 0. In r21 it sized cells only (the routed database missed by less than
       0.25 ns): -0.081 to -0.048 ns, 20 slew and 4 capacitance misses to none. The endpoint
       ECO that follows it took r22 to +0.004 ns, and sign-off's setup check passes at
       +0.0036 ns (run records r21 and r22)
   * - R29
     - A clock tree net with loads on both sides of u_vec, the macro with cell rows north and
       south of it and the die edge on its west, is routed round the macro's east end, which
       the tree builder does not see. In r18 clknet_4_7_0_clk_regs ran 0.215 pF of wire that
       way: 202.67 ps of clock slew at the typical corner against 150 at two pins.
     - medium
     - After the tree is built and legalized, the loads on the far side of u_vec from their
       driver get a buffer of their own at the macro's corner when the way round is longer
       than 300 um (specification, Clock tree).
     - signoff clocks (clock-pin slew at the typical corner) on the routed database
     - passes: r20's and r21's trees buffered 11 such nets; sign-off's clocks check found no
       clock pin over the limit at the typical corner on r20's routed database, on r21's,
       r22's and r23's final databases (run records r20 to r23). The buffers are not balanced with the
       rest of the tree: register skew at the slow corner rose from 0.444 ns (r18) to
       0.737 ns (r22), on the branches that run through them (run record r22), and r23
       repeats r22. Trial r24 B (branch ``trial-tree``) groups the clock gate copies by side
       of u_vec: 2 corner buffers instead of 11, 0.30 ns less insertion and 0.21 ns less
       register skew at the tree stage, and -0.695 against -0.854 ns at global route with no
       overflow; routed and extracted, -0.183 ns of setup and -0.117 ns of recovery, at two
       weak reset-tree leaves that the shorter branches expose (run record r24). Not on main;
       open
