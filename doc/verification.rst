sws_solver verification
=======================

The block is verified from its ports by one self-checking testbench, ``tb/sws_solver_tb.sv``,
which plays a stimulus file into the west link and compares every east frame with the frames
that the Python reference model computed for the same stimulus. The model in ``model/`` follows
the specification bit for bit. Its generator writes the vector files into ``tests/cases/``, and
those files are committed with the generator that made them.

Runs
----

Every run is selected by a plusarg ``+test=NAME`` and reads ``tests/cases/NAME.stim.hex`` and
``tests/cases/NAME.frames.hex`` from the project's root. All runs together stay under 40 seconds
in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Review finding
   * - workload
     - sustained traffic offered as fast as w_ready allows: in every step 32 edges, one
       configuration packet of 32 payload words, and a marker with 8 sources; every other packet
       starts at the latest header cycle that keeps the step at 200 cycles (167 for the matrix,
       135 for the parameters), and the others start right after the edges and wait for the end
       of the solve; prints ``FIGURE step_cycles N``, the mean cycles between accepted markers,
       and gives the activity for power
     - R4, R6
   * - switching
     - switching workloads: on-times of 0 and 1024, edges at 0 and 1023, one and two edges,
       legs that clamp at zero and legs that conduct through whole steps, edges of the two
       switches of a leg 1 to 15 units apart in every order, and for every switch a last edge
       taken in the cycle before the marker
     -
   * - early
     - the next marker and new edges offered right after the sources, so that the marker waits
       for cycle 200 and the edges wait for the end of the u_ts reads (the first edge offered
       right after the eighth source word is taken in cycle 40); after the edges of a running
       step, the packet that completes a parameter image (last word taken in cycle 120) and a
       commit (taken in cycle 104), each followed at once by a marker that waits for cycle 200;
       six edges (cycles 40 to 50), a 32-word matrix packet (header in cycle 52, payload in
       cycles 53 to 62 and 159 to 180) and the other 26 edges of the step (182 to 198, then 200
       to 216 while idle), so that the next marker is taken in cycle 217; the same traffic in
       the recommended order (matrix header in cycle 10, last payload word in 42, edges up to
       106), which keeps the markers 200 cycles apart
     - R2, R19, R23
   * - reset
     - reset in mid-traffic (right after a marker header, after three source words, right after a
       configuration header and in mid-payload) and in mid-frame, at the first and the last frame
       word too (cycles 147 and 170), each followed by a header in the first cycle after the
       release; a first commit after reset on the matrix image alone (error 7, frames stay zero);
       a complete load whose load pointers a reset clears (error 7); a configured first step after
       reset with switching legs and sources, and the two steps after it; a reset in cycle 199,
       the last u_hst write of the step, followed by a configured first step
     - R3, R9, R20, R21
   * - commit
     - load, commit and load within one step; a partial load and a reload of the matrix alone
       after two commits, both dropped with error 7 while the steps keep the active images; the
       parameter image that then completes the reload and swaps; a commit without a load right
       after a swap (error 7); two commits that swap once; in an idle block a commit in the cycle
       after the last payload word and one in the cycle before a marker; a commit late in a
       running step; for each memory, with the other image loaded first, a commit in the cycle
       after the word before its last one (error 7) and one in the cycle after its last word
       (taken); a complete image followed by single words at matrix addresses 0 and 120 and in
       half 0 of u_par word 0, then a commit, where rows 1 and 4 (the other fields of the same
       macro words) and the conductance of branch 0 (half 1) must keep their loaded values,
       with node 1 driven by a source so that column 0 reaches both rows
     - R5, R9, R24
   * - gap
     - gaps inside marker packets, short ones that keep every source on time and long ones that
       make sources late
     - R8
   * - errors
     - unknown headers, third edges, edges not later than the previous one, invalid
       configuration packets, status clear, and error 7 for complete images loaded out of order,
       for a parameter image alone and for an invalid packet at the matrix load pointer, which
       leaves the pointer in place; the first error is kept over error 7 and the other way round
     - R9
   * - saturation
     - values at the ends of every format, so that every saturation and every rounding tie is
       reached
     -
   * - random
     - random circuits and traffic from a fixed seed, and commits on partial images, which are
       dropped with error 7
     -

Fixed latency
-------------

The table gives the latency of every frame in every bench run, from the cycle in which the
marker is accepted to the cycle of the frame's last word. It comes from the bench runs of the
release run r14's sign-off (commit 4ec7e15, RTL 226bfe3, ``build/signoff/full``), read by
``scripts/latency_table`` (``make latency-table``), which fails if any frame differs. Frames cut
by a reset are not timed, so the reset run times 32 of its 41 steps.

.. list-table:: Latency from marker to last frame word, release run r14
   :header-rows: 1

   * - Run
     - Workload
     - Steps
     - Frames timed
     - Cycles (every frame)
   * - workload
     - sustained traffic: 32 edges, a 32-word configuration packet and a marker with 8 sources in every step
     - 25
     - 25
     - 170
   * - switching
     - on-times of 0 and 1024, edges at 0 and 1023, one and two edges, legs that clamp at zero and legs that conduct through whole steps
     - 64
     - 64
     - 170
   * - early
     - markers and edges offered early, packets that end right before a marker, a packet that holds the link through the solve
     - 16
     - 16
     - 170
   * - reset
     - resets in mid-traffic and mid-frame, first steps after reset, a reset in cycle 199
     - 41
     - 32
     - 170
   * - commit
     - loads, commits and reloads, masked rewrites of single coefficients
     - 20
     - 20
     - 170
   * - gap
     - marker packets with gaps between source words
     - 12
     - 12
     - 170
   * - errors
     - every error code, with traffic that continues after each error
     - 8
     - 8
     - 170
   * - saturation
     - values that saturate every narrowing stage
     - 130
     - 130
     - 170
   * - random
     - random circuits and traffic, commits on partial images
     - 22
     - 22
     - 170

All 329 timed frames take exactly 170 cycles. The gate-level runs print the same lines, so
``make latency-table`` times them too (``--gatesim``). On the final netlist of the release run
r14, sign-off ran every bench run from four start states (36 runs, 1,316 timed frames), and every
frame took exactly 170 cycles. The own checks of r14 ran ``make latency-table`` on its sign-off
folder: 1,645 frames, every one 170 cycles. The same counts came from r11's netlist.

Checks in every run
-------------------

The testbench checks these rules from the ports in every cycle:

* every frame word equals the model's, e_valid is high for 24 consecutive cycles, e_last is high
  with the 24th word only, and e_data is zero while e_valid is low,
* the first frame word comes 147 cycles and the last exactly 170 cycles after its marker is
  accepted, in every step, and the run prints ``FIGURE latency_cycles 170`` once it has seen a
  frame,
* markers are accepted at least 200 cycles apart, and in the ``workload`` run exactly 200 cycles
  apart, which is the stated throughput,
* at every cycle entry of the stimulus, the last word was taken in the step cycle that
  ``model/link_timing.py`` predicts from the interface's rules,
* between packets of a running step, w_ready follows the interface's rules 2 to 4 exactly: it is
  high in a cycle exactly when the word offered and not taken in the cycle before has a slot,
* in a running step, no edge is accepted in cycles 0 to 39,
* inside a configuration packet that is written, w_ready is high in a cycle exactly when the
  payload word's write cycle (the next one) is free: matrix cycles 0 to 63 and 160 to 199,
  parameter cycles 0, 41 to 43, 60 to 161 and 194 to 199, and every cycle of an idle block,
* the ``workload`` run must offer payload words for the write cycles on both sides of the end
  of the solve (matrix cycles 159 and 160) and of the history reads (parameter cycles 161, 162,
  193 and 194), and fails if one of these is never checked,
* w_ready is low while rst_n is low, and no word is accepted then,
* the testbench keeps its own load pointer for each memory and its own pending commit, so it
  knows which commits are taken and which are dropped with error 7, and which configuration
  packets are dropped with error 4 or 5, whose payload words are always ready,
* two cycles after every accepted word other than an edge, the status shows the code that the
  testbench predicts for that word (1, 4, 5, 6, 7 or none) while no earlier error is held, and
  zero after a status clear,
* sts_code is 1 to 7 while sts_err is high and zero while it is low,
* the status equals the model's at each status check,
* a watchdog ends a run that stops making progress.

The RTL carries its own assertions, which fail the run when one breaks: every SRAM port has at
most one user in a cycle, and no step access falls after the step's cycle 199.

A run passes when it ends with the line ``BENCH PASS`` and has printed no ``BENCH FAIL``.

Vector files
------------

A stimulus file holds one 64-bit entry a line, in hexadecimal, with the operation in bits 63:60,
an argument in bits 59:32 and a data word in bits 31:0.

.. list-table:: Stimulus operations
   :header-rows: 1

   * - Op
     - Name
     - Argument
     - Data
     - Action
   * - 0
     - end
     - none
     - none
     - wait for the remaining frames, then finish
   * - 1
     - send
     - idle cycles before the word is offered
     - west word
     - offer the word with w_valid high and hold it until it is accepted
   * - 2
     - reset
     - [27:16] cycles to wait after the last acceptance, [15:0] cycles with rst_n low
     - none
     - assert rst_n, release it just after a rising edge of clk
   * - 3
     - status
     - cycles to wait after the last acceptance, at least 3
     - expected {sts_err, sts_code} in bits 4:0
     - compare the status
   * - 4
     - idle
     - cycles
     - none
     - keep w_valid low
   * - 5
     - cycle
     - step cycle
     - none
     - compare the step cycle of the last accepted word with the argument, in no time (a marker
       counts from the marker before it)

The frame file holds 32-bit words, 24 for every marker in the stimulus, in marker order. A frame
that a reset cuts (rst_n falls before its last word) is compared only for the words sent before
the reset, and the model writes zeros for a marker whose packet the reset cuts.

The generator writes the argument of a cycle entry from ``model/link_timing.py``, and
``model/check_cases.py`` checks it against the same timing.

The model computes which source words are late from the stimulus alone. Inside a marker packet
w_ready is always high, so source k is accepted in cycle ``sum of (gap + 1)`` over sources 0 to k,
counting from the marker's cycle 0.

Mutants
-------

``signoff run signoff/sws_solver.toml --only mutants`` draws mutants of the RTL and runs every
bench run on each. A mutant that survives gets a better test. The survivors below remain on the
6-lane RTL with the default draw (run ``build/tb6_ci``) and the draws with ``--seed 2`` and
``--seed 3`` (``build/tb6_ci_seed2`` and ``build/tb6_ci_seed3``). Sign-off ran all nine runs on
each of them, and all passed. Each one changes no value at any port, for the reason given. The
reasons were worked out by hand from the RTL and are not a formal proof.

The default draw was repeated after the cases for R23 and R24 were added (run ``build/tb_n24_ci``).
It caught 28 of 30 mutants and 20 of 20 control mutants, and the two survivors were the two of the
default draw in the table below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Why no port can show it
   * - a bit of ``current`` stuck at 0 in the non-zero test of ``u_seg.u_core.u_start_step``
     - default
     - that test only matters when the leg does not conduct and both gates are off, and a leg
       that does not conduct always holds a current of zero, because the loop writes the
       current and the bit together (``i' = 0`` whenever ``c' = 0``) and reset clears both
   * - ``u_rx.source_valid`` never reset
     - default
     - the injection reads the bits only in the source terms of a step (cycles 55 to 62), and
       the marker that starts the step clears every bit in its cycle 0
   * - ``u_vec.read_done`` stuck at 1 at the capture clock gate
     - seed 2
     - the capture register then loads A_DOUT in every cycle, but A_DOUT changes only on a read,
       and the history unit samples the word only in the cycle after each of its own reads
   * - ``u_seg.u_core.current`` never reset
     - seed 2
     - the core is clocked only in the segment cycles of a step, every leg starts from its
       stored state with ``first``, and a leg's state is stored only after its own segments
   * - ``u_mac.g_lane[3].u_lane.enable`` never reset, or stuck at 1
     - seed 2, seed 3
     - the lane is then also clocked outside its passes (never reset: only in the clock edges
       while rst_n is low, where its data registers are held in reset), but every pass
       restarts the accumulator with the first product and the writeback takes the result only
       at the end of a pass
   * - ``u_ts.enable`` stuck at 1
     - seed 3
     - adds reads of address 0 in idle cycles, which the segment loop never samples
   * - ``u_inj.g_node[15].sum_held`` never reset
     - seed 3
     - no term reaches a node between a reset and the next marker, and every step clears the
       sums in cycle 1

The draw with ``--seed 3`` also left ``'load_matrix == 10'd575'`` stuck at 1 in
``u_rx.matrix_loaded``, which takes a commit in the cycle after any matrix word written in order
as complete. The ``commit`` run has a commit in the cycle after the word before the last one of
each image for this, and it catches the mutant when the draw is repeated. Whether a mutant is set
aside by rule or survives can change between runs of the same draw: ``u_mac.g_lane[3].u_lane.enable``
stuck at 1 survived two of three runs of the ``--seed 3`` draw and was set aside in the third.

Five stuck-at faults of the edge-merge comparators only swap two boundaries at the same time.
The segment between them lasts zero units, so no port can show them, and a model test checks
this.

Checks on netlists and layouts
------------------------------

Sign-off runs the testbench on the synthesized and on the final netlist (``gatesim``), proves
the final netlist equal to the synthesized one (``equiv``) and matches it against the RTL
(``rtl``). Three more checks are the project's own, in ``scripts/own.mk``, because sign-off does
not make them. Each has a target that builds a bad input and must see the check fail on it.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Bad input that must fail
   * - ``scan-flush``
     - with scan_en high, a pattern longer than every chain is shifted into all eight scan
       inputs of the final netlist, and each scan output must return it after exactly the
       chain's length, which is traced from the netlist and compared with the flow's log
     - chain 3 cut in the middle (``scan-flush-fault``)
   * - ``four-state``
     - an Icarus run of the RTL that starts with rst_n high and every register unknown, then
       resets and sends one marker, in which w_ready, e_valid, e_last, sts_err and sts_code are
       never unknown once reset has been asserted
     - a copy of the frame transmitter whose e_valid has no reset (``four-state-fault``)
   * - ``loop-slack``
     - the worst setup slack of the ``segment_loop`` path group at the slow corner, from the
       final database and the slow-corner SPEF that the sign-off run extracted, must be positive
     - a 3 ns clock, a missing SPEF and constraints without the group (``loop-slack-fault``)

``block-figures`` prints the block's utilization, the clock skew and insertion delay at the
registers and the SRAM clock pins' lead on the registers, from the same database and SPEF. It
judges nothing, but fails on a missing or truncated input (``block-figures-fault``).

The scan shift runs without delays, with 0.05 ns added to each flip-flop's output so that the
kit's models do not lose bits behind the clock tree. Shift timing is left to sign-off's
``shift`` mode. The four-state run uses Icarus, which treats an unknown condition as false, so
it can miss an unknown that a real gate would pass on.
