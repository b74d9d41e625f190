sws_solver specification
========================

The solver computes one time step of a switched converter model every 200 cycles of its
133.3 MHz clock. The gate-capture unit on its west side sends the step's gate edges and then a
step marker with the external source values. The solver averages each switch over the step,
solves the 24-node network with a precomputed inverse conductance matrix, and sends the 24 node
voltages to the DAC streamer on its east side. The last word of that frame leaves exactly 170
cycles after the marker is accepted, in every step.

The block is one flat level, ``sws_solver``, on IHP SG13G2. It holds about 60,000 placed
standard cells, against the stated size of about 33,000 (see Cell count), and seven
single-port SRAM macros. The circuit sizes are fixed at compile time.

.. list-table:: Circuit sizes
   :header-rows: 1

   * - Item
     - Count
     - Note
   * - Network nodes
     - 24
     - node numbers 1 to 24, node 0 is ground
   * - Branches
     - 32
     - companion branches with one history each
   * - Switches
     - 16
     - switches 2k and 2k+1 form leg k
   * - Freewheeling legs
     - 8
     - one averaged current each
   * - Sources
     - 8
     - values sent with every marker
   * - MAC lanes (LANES)
     - 6
     - one matrix row each per pass, 4 passes

Ports, packet formats and error codes are given in the interface document. This document gives
the arithmetic, the step schedule, the memories and the physical plan.

Number formats
--------------

State values (histories, currents, voltages, sources) are 32-bit two's complement with 20
fraction bits (Q11.20). The other formats are listed below.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - On-time d and segment duration
     - unsigned, units of 1/1024 step, 0 to 1024
     - 11
   * - Edge time
     - unsigned, units of 1/1024 step, 0 to 1023
     - 10
   * - Matrix coefficient M
     - Q3.14 signed
     - 18
   * - Solve operand o
     - Q7.10 signed
     - 18
   * - Lane product and accumulator
     - 24 fraction bits
     - 36, 40
   * - History coefficient g (2G of the companion model)
     - Q3.14 signed
     - 18
   * - Leg slope (current change over a whole step)
     - Q4.16 signed
     - 21

Two operators are used throughout.

``rnd(x, k)`` rounds the integer x to nearest at k fraction bits, with ties away from zero. For
x of 0 or more it is ``(x + 2^(k-1)) >> k``. For negative x it is ``-((-x + 2^(k-1)) >> k)``.
An equivalent form for hardware is ``(x + 2^(k-1) - (x < 0)) >>> k`` with an arithmetic shift.

``satN(x)`` clamps x to the range of an N-bit two's complement number. Every narrowing in the
block saturates, and every rounding uses ``rnd``. Intermediate results are exact.

Function of the units
---------------------

The step runs as a fixed sequence. Each unit always processes the worst case: every switch,
every leg with five segments, every branch and every row, whatever the configuration holds.

On-time extractor (u_ontime)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each switch s has a gate level at the start of the step, L0(s), and at most two accepted edges
(t1, l1) and (t2, l2) with t1 < t2. Its on-time is the time its gate is high, in 1/1024 of the
step::

    d(s) = L0·t1 + l1·(t2 - t1) + l2·(1024 - t2)      (two edges)
    d(s) = L0·t1 + l1·(1024 - t1)                     (one edge)
    d(s) = L0·1024                                    (no edge)

The extractor computes d while the edges arrive, from the edges that the receiver accepts, so
every on-time is ready in the cycle after the marker. It keeps for each switch the level after
its last accepted edge, and that level is L0 of the next step. After reset every level is 0.

Each switch therefore has two sets of state. The collecting set (level, edge count, time of the
last edge and on-time so far) takes the edges of the next step. When the marker is accepted, the
collecting set is copied into the running set, which holds L0, the edge count and d of the step
that has just started, and the collecting set starts afresh with its level kept and its count
and on-time cleared. The running set stays unchanged for the whole step, so edges of the next
step, accepted from cycle 40 on, never disturb the segment loop, which uses the running set up
to cycle 42. An edge belongs to the step of the next marker that is accepted after it, and its
u_ts half is fixed when it is accepted.

Segment loop (u_seg)
~~~~~~~~~~~~~~~~~~~~

Leg k is driven by switch a = 2k (high side) and switch b = 2k+1 (low side). The accepted edges
of both switches in the step are merged by time into at most four boundaries. An edge of switch
a goes ahead of an edge of switch b at the same time. The list is padded to four boundaries
with the time 1024, so every leg has exactly five segments. With T0 = 0 and T5 = 1024, segment
i (0 to 4) runs from Ti to Ti+1 and lasts ``dur(i) = Ti+1 - Ti``. Its gate levels ga and gb are
the levels after the first i boundaries, starting from L0(a) and L0(b).

Each segment has two increments, one for a conducting leg (c = 1) and one for a leg that does
not conduct (c = 0). They are formed from the leg's slopes.

.. list-table:: Segment increments
   :header-rows: 1

   * - Gate levels
     - inc_c
     - inc_n
   * - ga = 1
     - rnd(slope_hi · dur, 6)
     - same as inc_c
   * - ga = 0, gb = 1
     - rnd(slope_lo · dur, 6)
     - same as inc_c
   * - ga = 0, gb = 0
     - rnd(slope_off · dur, 6)
     - 0

The increment fits in 26 bits and is sign-extended to 32 bits. The loop then runs one segment a
cycle, with the leg current i (Q11.20) and the conduction bit c as its only state::

    x    = c ? inc_c : inc_n
    sum  = sat32(i + x)
    i'   = sum > 0 ? sum : 0
    c'   = sum > 0

The five segments of one leg issue in consecutive cycles, so the select, the saturating add, the
clamp at zero, the sign test and the bit update all lie in one cycle. This is the block's
critical one-cycle path. Its registers sit in module ``sws_segloop_core`` and form the timing
path group ``segment_loop``, on which no exception is allowed. The step is computed twice, from the kept
current and from the leg's start state, and the first-segment select is made after the two
adders, so that it is not part of the loop path. In run r08, where the select came ahead of the
adder, the loop's worst path at sign-off started at the select's register and missed by 0.06 ns. The current and the bit of every
leg are kept from step to step and cleared by reset. After the last segment of a step, the leg's
current is its injection value.

Weighting unit (u_weight)
~~~~~~~~~~~~~~~~~~~~~~~~~

Every branch b has a record with a type, a switch number sw, nodes p and n, and a history
coefficient g. Its history h is the value that the history unit wrote in the previous step (zero
in the first step after reset). The weighting unit forms the branch's injection current J::

    J_on  = h
    J_off = (type = 1) ? h : sat32(-h)
    dd    = (type = 3) ? d(sw) : 0
    J     = (type = 0) ? 0 : sat32(J_off + rnd((J_on - J_off) · dd, 10))

Type 0 is a disabled branch, whose J is 0 and which adds nothing to the injection. Type 1 is a
companion branch that injects its history (J = h), type 2 one that injects its negated history
(J = -h), and type 3 a switch branch that blends the two by the on-time of switch sw. The
companion conductances are constant, so the precomputed inverse matrix stays valid in every
switch state. ``J_on - J_off`` is exact in 33 bits.

Injection assembly (u_inj)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The injection register holds 24 values acc(0) to acc(23), where acc(j) belongs to node j + 1,
cleared in cycle 1 of every step, before the first term. A term (x, p, n) subtracts x at node p
and adds x at node n, each add with sat32. A node number of 0, or above 24, is ground and is
skipped. A term whose p equals n is skipped entirely. The terms
arrive in this order, one a cycle:

1. the 32 branches, term (J, p, n), in branch order,
2. the 8 legs, term (i, p, n), in leg order,
3. the 8 sources, term (s, 0, node), in source order.

A source value that is late (see the interface document) is taken as zero.

The operand of column j is ``o(j) = sat18(rnd(acc(j), 10))``.

Solver (u_mac)
~~~~~~~~~~~~~~

The solver multiplies the inverse matrix by the operand vector. Row r of the result is::

    y(r) = sum over j = 0..23 of M(r, j) · o(j)          (exact, fits in 40 bits)
    v(r) = sat32(rnd(y(r), 4))

The solve runs in four passes. In pass p, lane l accumulates row 6p + l over the columns j = 0
to 23, so every lane takes the same broadcast operand o(j) in the same cycle. Each lane has one
18 x 18 multiplier, registered ahead of its accumulator. The requirements give 48 bits for the
accumulator. 40 bits hold every sum exactly, because 24 products of at most 2^34 in magnitude
stay below 2^39, so the accumulator is 40 bits wide and gives the same results. v(r) is the voltage of node
r + 1.

Writeback (u_wb) and frame (u_tx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writeback rounds and saturates the six results of a pass into the voltage register, 24
words of 32 bits with two read ports for the history unit and one for the frame transmitter. The
frame is the 24 words v(0) to v(23) in that order, one a cycle. The voltage register is cleared
by reset.

History unit (u_hist)
~~~~~~~~~~~~~~~~~~~~~

After the last pass, the history unit updates every branch, one a cycle::

    vb     = sat32(V(p) - V(n))          V(node) = v(node - 1) for nodes 1 to 24,
                                         and 0 for node 0 and nodes above 24
    h_next = (type = 0) ? 0 : sat32(J + rnd(g · vb, 14))

J is the branch's injection value of this step. For a companion branch this is
``h(n+1) = i(n) + G·v(n)`` with ``i(n) = G·v(n) + J(n)``, as in trapezoidal integration.

Step schedule
-------------

Cycle 0 is the cycle in which the marker header is accepted. The step sequencer (u_seq) counts
the cycles of the step and runs every unit from fixed cycles of that count. After cycle 199 the
step is over and the block is idle until the next marker is accepted, which can happen at cycle
200 at the earliest. A marker is therefore accepted at least 200 cycles after the previous one.

Memory access timing
~~~~~~~~~~~~~~~~~~~~

An access in cycle a drives the address, enables and write data on the SRAM pins during cycle a,
and the SRAM takes them at the clock edge that ends cycle a. Read data appears during cycle a + 1
and is captured at the end of a + 1 into a register placed next to the macro's pins, with no
logic in between. The captured word can be used in cycle a + 2 only, because the next access
overwrites it. A write takes its data from a register.

Front end, cycles 1 to 62
~~~~~~~~~~~~~~~~~~~~~~~~~

The front end runs in eight windows of five cycles, one for each leg. Window w (0 to 7) starts at
cycle B = 5w + 1.

.. list-table:: Front-end window w (B = 5w + 1)
   :header-rows: 1

   * - Cycle
     - u_ts read
     - u_par read
     - u_hst read
   * - B
     - switch 2w, slot 0
     - branch 4w
     - branch 4w
   * - B + 1
     - switch 2w, slot 1
     - branch 4w + 1
     - branch 4w + 1
   * - B + 2
     - switch 2w + 1, slot 0
     - branch 4w + 2
     - branch 4w + 2
   * - B + 3
     - switch 2w + 1, slot 1
     - branch 4w + 3
     - branch 4w + 3
   * - B + 4
     - none
     - leg record w
     - none

The branch read in cycle a = B + i (i from 0 to 3) is weighted through a fixed pipeline. Its
record and history are used in cycle a + 2. The product is formed in two cycles: the partial
products of the low 6 and the high 5 bits of d are registered at the end of a + 3, and their sum
at the end of a + 4. The sum is rounded and saturated in a + 5, and J is valid in a register in
cycle a + 6. In that cycle J is written to u_vec and its injection term is applied. The branch
terms therefore fall in cycles 7 to 10, 12 to 15 and so on, up to 42 to 45. A product in one
cycle missed the period by 1.7 ns in a placement where the unit was spread out (run r07).

The leg's edges are used in cycles B + 2 to B + 5 and sorted in B + 6, when the leg record is
used too. The five increments are multiplied in cycles B + 7 to B + 11 and rounded one cycle
later. The loop runs segment i in cycle B + 9 + i, and the leg's final current is valid from
cycle B + 14, that is 5w + 15.

After the windows, the leg and source terms are formed. The node word that a term needs is read
two cycles ahead of the term register, and the term is applied in the cycle after that.

.. list-table:: Leg and source terms (k from 0 to 7)
   :header-rows: 1

   * - Term
     - u_par read
     - Term applied
   * - leg k
     - 44 + k, word 40 + k/4
     - 47 + k
   * - source k
     - 52 + k, word 42
     - 55 + k

The last term is applied in cycle 62, so the injection register is final from cycle 63.

Solve, cycles 63 to 164
~~~~~~~~~~~~~~~~~~~~~~~

The solve reads u_mtx0 to u_mtx2 together in cycle a = 64 + 24p + j for pass p (0 to 3) and
column j (0 to 23), that is in cycles 64 to 159. The operand o(j) is selected and rounded in
cycle a - 1, crosses the middle macro row through two registers, and reaches every lane's
operand register for cycle a + 2, together with the captured coefficient. The product is
registered at the end of a + 2 and accumulated at the end of a + 3. The accumulator of pass p is
final in cycle 91 + 24p, when the writeback rounds it, and rows 6p to 6p + 5 of the voltage
register are valid from cycle 92 + 24p (92, 116, 140 and 164).

Frame, cycles 147 to 170
~~~~~~~~~~~~~~~~~~~~~~~~

Word k of the frame, v(k), is on e_data with e_valid high in cycle 147 + k, and e_last is high
with word 23 in cycle 170. The output register of word k is loaded at the end of cycle 146 + k,
so word 18 is loaded at the end of cycle 164, the first cycle in which row 18 is valid. The
frame cannot start earlier, and this fixes the latency at 170 cycles.

History, cycles 162 to 199
~~~~~~~~~~~~~~~~~~~~~~~~~~

Branch b is read from u_par (its record) and u_vec (its J) in cycle 162 + b. Its node voltages
are read from the voltage register in cycle 164 + b, the first cycle in which every row is valid,
its product is formed over the next cycles, and h is written to u_hst in cycle 168 + b. The last
access of the step is this write of branch 31 in cycle 199.

Slot table
~~~~~~~~~~

The table gives the owner of every SRAM port in every cycle of the step. Cycles not listed for a
memory are idle, and configuration writes may use them (see below).

.. list-table:: SRAM port owners by cycle
   :header-rows: 1

   * - Memory
     - Cycles
     - Owner and access
   * - u_ts
     - 5w + 1 to 5w + 4, w = 0 to 7
     - segment loop, read, half (step mod 2)
   * - u_ts
     - any cycle outside 1 to 40
     - receiver, edge write, half (collecting step mod 2)
   * - u_par
     - 1 to 40
     - weighting and segment loop, read, active half
   * - u_par
     - 44 to 59
     - injection (leg and source nodes), read, active half
   * - u_par
     - 162 to 193
     - history unit, read, active half
   * - u_hst
     - 5w + 1 to 5w + 4, w = 0 to 7
     - weighting, read, half (step mod 2)
   * - u_hst
     - 168 to 199
     - history unit, write, half ((step + 1) mod 2)
   * - u_vec
     - 5w + 7 to 5w + 10, w = 0 to 7
     - weighting, write J, half (step mod 2)
   * - u_vec
     - 162 to 193
     - history unit, read J, half (step mod 2)
   * - u_mtx0 to u_mtx2
     - 64 to 159
     - solver, read, active half

LANES sets the size of the block more than any other choice. The requirements accept 6 to 8
lanes after trial synthesis, and the block takes the value in that range that brings it nearest
its stated size of about 33,000 placed cells. With 8 lanes the block held 63,042 placed cells
(run r08), each lane about 2,816 of them, so LANES is 6. The 6-lane RTL synthesizes to 48,177
cells, against 54,324 for the 8-lane RTL with the same flow, and the block stays well above
33,000 cells (see Cell count below). The solve then takes four passes of 24 columns, and the
table above is the 6-lane schedule with every stage of the RTL counted.

Two bounds apply to the schedule: the last frame word must leave by cycle 192, and the last
memory access must fall by cycle 199. The frame ends in cycle 170 and leaves 22 cycles. The last
u_hst write falls in cycle 199 and leaves no margin at all. Because the history unit starts
from the last pass and ends on the bound, a stage added later can no longer go after the solve,
nor into the solve or the front end, which would move the history with it. Only a stage on the
frame path alone (writeback read port to e_data) fits, inside its 22 cycles.

Memories
--------

Every macro is an RM_IHPSG13_1P single-port SRAM behind a wrapper, which ties A_DLY to 1 and the
BIST inputs to 0, and holds the memory disabled while scan_en is high. The wrapper captures the
read data in a register next to the macro's pins.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Halves (address bit 7)
   * - u_mtx0, u_mtx1, u_mtx2
     - 256x48
     - inverse matrix, two lanes per macro in bits 35:0, bits 47:36 zero
     - active and shadow
   * - u_par
     - 256x64
     - branch, leg and source records
     - active and shadow
   * - u_ts
     - 256x16
     - edge slots, 2 per switch
     - step parity
   * - u_hst
     - 256x32
     - branch histories h
     - step parity
   * - u_vec
     - 256x32
     - branch injection values J
     - step parity

Matrix
~~~~~~

Each lane takes its coefficients from one macro: lanes 0 and 1 from u_mtx0, lanes 2 and 3 from
u_mtx1, lanes 4 and 5 from u_mtx2. Lane l uses field f = l mod 2 of its macro, and the word at
address ``half·128 + 24p + j`` holds M(6p + l, j) in bits 18f + 17 to 18f. The coefficient at
interface address 24r + j therefore goes to pass r / 6 and lane r mod 6.

A coefficient write enables the macro's bit mask for its own field and for bits 47:36 only, so
it leaves the other lane's field of the same word as it was. A parameter write likewise enables
only its 32-bit half of the u_par word.

Bits 47:36 of every macro are written as zero together with either field and are never read. The
six fields would fit in 108 adjacent bits, but lanes 2 and 5 would then take their coefficient
from two macros. With whole lanes in each macro, every lane's coefficient is captured next to a
single macro and its part of the lane band faces exactly that macro. Words 96 to 127 of each half
are not used.

Parameter records
~~~~~~~~~~~~~~~~~

.. list-table:: u_par words (64 bits, in each half)
   :header-rows: 1

   * - Word
     - Record
     - Fields (bits)
   * - 0 to 31
     - branch b = word
     - type [1:0], sw [7:4], p [12:8], n [20:16], g [49:32]
   * - 32 to 39
     - leg k = word - 32, slopes
     - slope_hi [20:0], slope_lo [41:21], slope_off [62:42]
   * - 40, 41
     - leg nodes, legs 4(word - 40) + m, m = 0 to 3
     - p [10m+4:10m], n [10m+9:10m+5]
   * - 42
     - source nodes, source k = 0 to 7
     - node [5k+4:5k]

Unused bits are ignored, and words 43 to 127 are not used. An all-zero record is a disabled
entry: a branch of type 0, a leg with zero slopes on ground, a source on ground.

Edges, histories and injection values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

u_ts holds the accepted edges of the step being collected at address ``half·128 + 2s + slot``,
with the time in bits 9:0 and the new level in bit 10. Slot 0 holds the first accepted edge of
switch s and slot 1 the second. The edge counts of every switch are kept in registers, and slots
beyond the count are never used. u_hst holds h of branch b at address ``half·128 + b``, and u_vec
holds J of branch b at the same address.

Reset, first step and configuration
-----------------------------------

Reset clears the flip-flops only. Two flags stand in for the contents of the memories.

The first-step flag is set by reset and cleared at the end of the first step. While it is set,
the u_hst capture register does not load and keeps its reset value, so every history reads as
zero. The first step then
writes every history, and the next step reads only written words. u_vec needs no flag, because
every J is written in the front end before the history unit reads it in the same step.

The configured flag is cleared by reset and set by the first swap. While it is clear, the capture
registers of u_par and of the matrix macros do not load and keep their reset value, so every
word reads as zero. Every
record then reads as disabled, so steps before the first commit send frames of zeros at the
fixed cycle and write zero into every history.

Configuration packets write the shadow half of the matrix or of u_par, and only in cycles in
which that memory's port is idle. A commit swaps the active and shadow halves of both at the next
marker, which sets the configured flag. After a swap the shadow half holds the image from two
commits earlier, so every commit must be preceded by a load of the complete image of both
memories: all 576 matrix coefficients and all 43 parameter words (86 payload words). The receiver
keeps a load pointer for each memory (10 and 7 bits), cleared by reset and by every swap. A
payload write to the pointer's address moves it on by one, and the image is complete when the
pointer reaches the memory's size. A commit while either pointer is short sets error 7 and is
dropped, so the configured flag and the active halves never change on a partial image. The
completeness test includes a write in the commit's own cycle, so a commit right after the last
payload word is taken.
Configuration does not survive reset, and the active halves are half 0 after reset.

Reset also clears the leg currents and bits, the gate levels, the edge counts, the injection and
voltage registers, the receiver's state and the status. The step counter goes idle, so the first
word after reset can be a marker, accepted in the first cycle after the release.

Clocking and test
-----------------

The block has one clock, ``clk``. Both neighbours are synchronous on it. Every flip-flop takes
rst_n on its asynchronous reset pin, and the chip releases rst_n synchronously to clk.

Clock gates are sg13g2_slgcp_1 cells behind the wrapper ``sws_clock_gate``, with the test enable
on scan_en. The lanes, the history unit and the register banks that share an enable are gated.
Every flip-flop is a muxed-D scan flip-flop on one of 8 chains, which the flow stitches by
placement. The RTL declares scan_in and scan_out, with scan_out tied low.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Period
     - Held inputs
   * - func
     - 7.5 ns
     - scan_en = 0
   * - shift
     - 40 ns
     - scan_en = 1, rst_n = 1

At-speed capture is timed by func.

Timing budget
-------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps of uncertainty, and
hold at the slow and fast corners with 50 ps. The west link has 3.4 ns of input delay and 3.4 ns
of output budget, so w_ready comes from a register and no path runs from w_data to w_ready in
one cycle. The east link has 3.0 ns of output budget, and e_valid, e_last and e_data come from
registers. In func, rst_n, scan_en and scan_in have 3.4 ns of input delay and sts_err, sts_code
and scan_out 3.0 ns of output budget. In shift, every port has half the period on each side.

The SRAMs give read data 5.26 to 5.57 ns after the clock at the slow corner. With 7.5 ns, less
0.25 ns of uncertainty, 5.85 ns of access with the 5% derate and 0.34 ns of capture setup, the
read path keeps about 1.0 ns for skew and wire. The capture registers are therefore placed within
about 100 um of the pins, and the SRAM clock pins are clocked about 0.5 ns ahead of the
registers around them. This also covers most of the SRAM input hold (1.0 ns on A_DIN and A_BM,
0.85 ns on A_ADDR at the slow corner) without delay cells.

Every stage of the flow times with the sign-off corner rules: capacitance 1.12 times the
PDK's nominal value at the slow corner and 0.88 times at the fast one, and the technology LEF's
cut resistances (20 ohm for Via1 to Via4, ten times the flow platform's value). With these
rules the flow's own extraction of run r08's routed database gives sign-off's figures within
1 ps (WNS -2.615 ns, ``segment_loop`` -0.059 ns), so the 0.56 ns that r08 lost between its own
extraction and sign-off needs no margin. What remains is the error of each stage's wire model,
measured on r08's routed netlist at the 2,057 endpoints within 0.5 ns of failing:

* The Steiner estimate used at placement and after the clock tree was kinder than the
  extraction by a median of 0.16 ns and by 0.38 ns at the 90th percentile, so setup is repaired
  to a margin of 0.4 ns at placement and at the clock tree stage.
* The global-route estimate was harsher than the extraction at 93% of those endpoints (median
  0.52 ns), so global routing repairs to 0.1 ns.
* The routed ECO times against the extraction itself and repairs to 0.05 ns.
* r08 lost 0.038 ns of hold between the clock tree stage and sign-off, so every stage repairs
  hold to 0.05 ns.

Repair after global placement does not use sg13g2_buf_1, and buffers every wire longer than
300 um. In run r11, buf_1 cells of 0.35 to 0.45 ns each made the reset tree nine levels and
3.4 ns deep (recovery -0.302 ns at sign-off), drove the ``segment_loop`` register's fanout, and
formed a chain of 40 rebuffer cells on one injection path in the routed ECO. With both rules,
run r12 read -2.111 ns at global route against r11's -2.887, and -0.394 ns of recovery against
-0.677. Setup repair at placement, after the clock tree, at global route and in the ECO is
followed by the removal of rebuffer chains (a rebuffer cell that only drives the next one).
The ECO first buffers every pin that the extraction finds over the slew or capacitance
limit, at the driver for capacitance and at the pin for slew, because the resizer estimates the
nets it changes from Steiner trees and passes a net that the router took round a macro. The
ECO is kept if, by the flow's extraction with the sign-off rules before and after it, the total
negative slack at the slow corner did not get worse and the worst slack lost at most 25 ps;
otherwise the routed database goes on to the final stage unchanged. The tolerance covers the
coupling that rerouting changes on paths the ECO does not touch: in r16 the ECO halved the total
negative slack and cleared every capacitance miss, while the one path it cannot repair moved by
12 ps. r11's ECO, which took the worst slack from -2.171 to -4.706 ns, and r14's, which made
both figures worse, are rejected by the rule. Setup repair in the ECO inserts buffers only when
the routed database misses by more than 0.25 ns; otherwise it sizes cells and swaps pins. New
buffers make new nets, which the ECO estimates from Steiner trees until it reroutes them: on
r20's routed database (-0.081 ns) a rebuffer in the history multiplier moved the worst path to
another branch of the same cone, which rerouting made 0.23 ns slower (-0.309 ns after the ECO,
rejected), while on r18's (-0.649 ns) the buffering pass took setup to -0.430 ns.

An endpoint ECO follows on the database that the timing ECO gives (``eco_end.tcl``), timed
from that database's own extraction. Each endpoint that still fails and whose D pin slews over
0.3 ns gets a sg13g2_buf_4 at its driver, so that the driving gate sees only the buffer and the
buffer drives the wire to the register; then cells are sized and pins swapped, hold is
repaired, and the changed nets are rerouted. A slow edge at D costs twice: in the weak gate
that drives the wire, and in the scan flop's setup time, which at the slow corner is 0.468 ns
at 0.470 ns of slew against 0.367 ns at 0.109 ns (the two endpoints below). The limit of
0.3 ns lies above the D slews of the other endpoints within 50 ps of failing in r21 (0.05 to
0.20 ns), whose paths are bound by logic, not by a wire. The result is kept by the timing ECO's rule, and only if no
pin is newly over a slew, capacitance or fanout limit, the router reports no violation and no
net breaks the antenna rule; otherwise the timing ECO's database goes on. In run r21 the timing
ECO left u_hist.product_low_3[30] at -0.048 ns, behind an xnor2_1 (the kit's only size of it)
driving 0.033 pF of wire, and MAC lane 0's product[34] at -0.004 ns. The endpoint ECO
buffered the first and sized seven cells: +0.004 ns after rerouting (run record r22). Its
resizer read -0.048 ns before rerouting, because the driver's net keeps its extracted wire to
the register until it is rerouted; the figure that decides is the extraction after it.

Synthesis maps the units without Yosys's generic ABC pass (``synth -noabc``), so that the
Kogge-Stone carry chains reach the cell mapper as built. That pass re-maps each unit's logic
before cell mapping and turned the carry chains into ripple chains: the routed injection loop of
r14 ran through 25 NAND stages of carry. Timed without wires at the slow corner
(``scripts/unit_synth/unit_synth.py --no-generic-abc``), the injection unit maps in 3.611 ns
against 5.523, the weighting unit in 4.564 against 5.751, the history unit in 4.907 against
5.190 and the segment loop in 4.377 against 5.298, for 5% to 41% more cells. The MAC lanes and
the writeback unit keep the pass (``generic_abc_modules``): the lanes are six copies that would
take 786 cells more each in the unit probe for a path that missed by 0.3 ns in r14, and the
writeback unit had no failing path and took 1,330 cells more without the pass in the flow's
synthesis.

The receiver is mapped with ABC's speed script, the rest with the area script
(``speed_abc_modules``). Its header decode runs from w_data, which arrives 3.4 ns into the cycle,
through 28 cells to w_ready and the pending flags, and missed by 0.45 to 0.68 ns after the clock
tree in trials r19 and r20t. Timed without wires at the slow corner with w_data at 3.4 ns, the
speed script takes that decode from 2.47 to 2.00 ns, and the unit from 1,181 to 1,197 cells
(flow synthesis).

The reset net gets its buffer tree at placement from the flow, built like a clock tree
(``build_reset_tree``): the 4,788 reset pins are split by location into groups of at most 8, each
driven by a buffer at its centre, and the buffers are grouped again the same way until the port
buffer drives at most 8 (599, 75, 10 and 2 buffers from sg13g2_buf_2 at the pins up to
sg13g2_buf_16). The resizer's fanout repair had built a chain of 14 buffers, 3.4 ns deep, to
the weighting unit in the north-west corner (recovery -0.124 ns at sign-off in r14).

Repair of slew and capacitance leaves 20% of each limit spare (``repair_design -slew_margin 20
-cap_margin 20`` at placement and at the clock tree stage). r14's sign-off found routed nets up
to 10% over the slew limit (u_vec A_ADDR[2], 0.654 ns against 0.595, driven by a wire buffer
across 150 um) and up to 14% over the capacitance limit (u_par A_DOUT[12], 72.8 fF against 64,
an SRAM output driving 234 um of wire to its capture register) that placement's estimate had
passed.

Clock tree
----------

The tree builder splits the clock into two trees: one for the 224 registers clocked directly
and one for the clock gates, whose gated branches carry the rest of the registers. It then
balances the two by a chain of delay buffers (``delaybuf_*``) at the root of the register tree,
so that the ungated registers see the same insertion delay as the registers behind a gate and
the gate itself. The chain is what the root delay buffers are for. Every nanosecond of clock
path that a launch and a capture register do not share costs 0.1 ns of setup through the 5%
early and late derates, so the tree is kept as short as the floorplan allows. The clock enters
on the south edge near the middle of the die, and clock gates with more than 64 registers are split into local
copies before the tree is built, so that each gated branch stays within its unit.

The tree builder times its nets as straight wires. A net with loads on both sides of u_vec,
which has rows north and south of it and the die edge on its west, is routed round the macro's
east end: in r18 such a net (clknet_4_7_0_clk_regs, a buf_8) ran 0.215 pF of wire round u_vec
and gave 202.67 ps of slew at the typical corner against the limit of 150 ps; a buf_16 in its
place still gave 171 ps. After the tree is built, the loads of such a net on the far side from
its driver therefore get a sg13g2_buf_8 of their own at the macro's corner on their side, when
the way round is longer than 300 um (``buffer_inner_macro_clock_nets``). The buffer splits the
wire and takes the place of part of its delay. Trial r20t added two such buffers.


Floorplan
---------

The die is a rectangle 1.6 times as wide as it is high, sized for 54% utilization of standard
cells and macros over the core. The seven macros cover 0.433 mm2. With the planned 0.60 mm2 of
standard cells, the core would be (0.433 + 0.60) / 0.54 = 1.91 mm2, about 1,750 by 1,090 um.

The outline was first fixed at RTL freeze (commit 226bfe3) from the synthesis of the frozen RTL,
at 1,832.88 x 1,145.34 um. From commit 04308d5 on, synthesis maps the units on failing paths
without Yosys's generic ABC pass (see Timing budget), which gives the same RTL 5.9% more cell
area, so the outline is derived again from that netlist: 0.712 mm2 of standard cells (712,330
um2, counted after every flip-flop has been replaced by its scan twin, against 693,306 um2 as
synthesized). The core is (0.433 + 0.712) / 0.54 = 2.122 mm2. Its width is snapped to the
0.48 um site and its height to the 3.78 um row, which gives the outline below. The 8-lane
outline of the first freeze was 1,879.44 x 1,175.58 um (2.209 mm2).

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - core
     - 1,846.56
     - 1,149.12
     - 2.122
   * - die, with a 7.56 um margin
     - 1,861.68
     - 1,164.24
     - 2.167

The aspect ratio of the die is 1.599 and the utilization at the floorplan 54.0%.

The SRAM pins all lie on the macro's long bottom edge. Each lane must sit in front of the pins
of its own matrix macro, and each matrix macro must have cell rows on its pin side only, so
that no lane can spill behind it. The three 256x48 macros take 1,829.4 um in one row with two
20 um channels, which did not fit the first 6-lane core (1,817.76 um) and would leave the
present one 17 um. u_mtx0 and u_mtx1 are placed R0 at the east end of the north row (pins
facing south) and u_mtx2 MX at the east end of the south row (pins facing north).

::

    north  [u_hst R0]      [  u_mtx0 R0  ][  u_mtx1 R0  ]
            weighting       band: lanes 0,1  band: lanes 2,3
    [u_vec MX]  history                                      writeback, tx -> e_*
     w_* -> rx, extractor, injection, segment loop           band: lanes 4,5
    south  [u_ts MX][    u_par MX    ]        [  u_mtx2 MX  ]   clk, rst_n, scan_*, sts_*

During global placement the two lanes of each macro (2m and 2m + 1 for u_mtxm) and the macro's
wrapper are held in a placement region in front of its pins, as wide as the macro and 280 um
deep, set 20 um (the macro halo) inside the band. The regions are released before legalization,
because the detailed placer keeps every cell outside a region's group out of it, and repair
buffers must be free to go there. Legalization moves lane cells by up to about 17 um, which the
inset absorbs. ``make check-floorplan`` fails when any lane cell lies outside its band.

u_hst sits at the west corner of the north row with its pins facing south, and u_vec is placed
MX on the west edge 200 um below it, so that the weighting and history units lie between the
pins of the two memories they share. u_vec is the one macro with rows on both sides. u_ts and
u_par sit at the west end of the south row, pins facing north, under the segment loop and the
injection unit. The writeback and the transmitter lie between the two lane bands at the east
end, next to the e_* pins, so the accumulators of both bands reach the writeback registers. The
operand still passes through two registers from the injection unit to every band: the lane-side
register (operand_north) and the matrix address register are held in a region at the centre of
the lanes during global placement. Channels between macros are kept free of cells by
blockages, and macros on the die edge are placed flush with the core.

The history unit's multiplier stage is held together for the timing-driven pass of global
placement: the product registers (product_high_3, product_low_3), their fan-in cone back to the
registers that start the stage (coefficient_2, branch_voltage_2) and those registers, 4,294 cells
and 46,853 um2, are put in a square region at 60% density centred where the first, untimed pass
placed them (``held_stages``). The unit lies between its three memories and the voltage
registers at the east end, and without the region the stage spread over 500 um along that way
(trial r19); its products missed by 0.33 ns routed in r18 and by 0.996 ns at global route in r19.
With it, the products read -0.734 ns at global route in trial r20t, on the same netlist and
floorplan (runs/r20_trials.rst).

The receiver is held during global placement in a square region 240 um wide at the west edge,
centred on the range of the w_* pins. Its header decode runs from w_data, which arrives 3.4 ns
into the cycle, to w_ready and the pending flags. Without the region the unit spread over 1 mm
along the middle of the die, and the last gates of that path sat 300 um from the pins (run r16,
-1.569 ns at global route). With it, run r17 read -0.418 ns at placement against -1.245.

Pins: w_* on the west edge between u_ts and u_vec, e_* on the east edge between the bands, and
clk, rst_n, scan_* and sts_* on the south edge between u_par and u_mtx2. Signals are routed on
Metal1 to Metal5.

Power grid
----------

The grid follows the PDK's preferred directions. The core has Metal1 rails, Metal5 straps running
east to west and TopMetal1 straps running north to south. The TopMetal1 straps are the block's
supply pins, and the chip feeds them from its own east-to-west TopMetal2 grid, which the block
does not use. The SRAM supply pins (VDD!, VDDARRAY! and VSS!) are Metal4 columns running north
to south with Metal1 to Metal3 obstructed, so a macro grid of east-to-west Metal5 stripes crosses
every column. At least one VDD stripe lies over the VDD! band (y 0 to 38.8 um in R0) and one over
the VDDARRAY! band (y 45.5 to 118.8 um), mirrored for MX. The static drop is at most 3% of the
supply on each rail, from the chip's feed points on the TopMetal1 straps to every cell and macro
pin. The drop in the chip's own TopMetal2 grid comes on top and is the chip's share.

The chip's TopMetal2 grid is taken to carry one VDD and one VSS strap every 100 um, VDD from 25 um
and VSS from 75 um above the block's south edge. The feed points are the crossings of these
straps with the TopMetal1 straps of the same net: about 290 for each rail on the current outline.
``scripts/power_sources.py`` lists them from the final DEF for the sign-off configuration's
``[power]`` table.

Cell count
----------

The plan sized the block at about 36,000 placed cells with 8 lanes, about 32,000 with 6, from
the budgets below. The table gives the frozen 6-lane RTL as synthesized and as placed in run r21,
so the block's planned size is the measured one: about 60,000 placed cells, 83% over the stated
size of about 33,000. Against release 1.0 (r14: 48,177 synthesized, 54,365 placed), synthesis
without the generic ABC pass adds 5,358 cells, most of them in the injection, weighting,
segment-loop and history units, whose carry chains it keeps (see Timing budget). Every unit
group except the receiver side is over its budget. The lanes hold their registers as planned,
but each lane's 18 x 18 multiplier and 40-bit accumulator take about 2,800 cells against the
2,000 budgeted. The writeback, injection and history units are about twice their budget,
because their adders and saturation work on 32 to 40 bits per word and their register banks
are muxed-D scan flip-flops. The receiver side grew by 16 cells at synthesis from run r18 to
r21, with its speed map (see Timing budget); the other groups are unchanged.

.. list-table:: Cells by unit group, run r21 (standard cells, without fill, taps and decap)
   :header-rows: 1

   * - Unit group
     - Plan budget
     - Synthesized
     - Placed
   * - MAC lanes (6) and their shared registers
     - 12,000
     - 17,828
     - 16,976
   * - injection register, voltage register, writeback (u_inj, u_wb)
     - 6,000
     - 13,150
     - 12,042
   * - segment loop, weighting, history (u_seg, u_weight, u_hist)
     - 5,500 and three multipliers
     - 17,837
     - 16,860
   * - receiver, sequencer, extractor, transmitter
     - 3,500
     - 4,163
     - 3,870
   * - SRAM wrappers (capture registers and their buffers)
     - not budgeted
     - 300
     - 1,132
   * - clock, scan-enable and reset trees, timing repair, ties, port buffers
     - 3,200
     - 273
     - 9,588
   * - total
     - about 32,000
     - 53,551
     - 60,468

RTL freeze
----------

The RTL was first frozen at commit 6e1ef1e (8 lanes), with 100% line and branch coverage in the
testbench. The freeze was reopened once, for LANES, because the block takes LANES by its cell
count (see the slot table). Commit 226bfe3 sets LANES to 6, gives each matrix macro two whole
lanes and moves the schedule from the solve on. The RTL is frozen again at commit 226bfe3, with
bench, coverage (547 of 547 lines, 258 of 258 branches) and mutants passing, and the outline
in the floorplan section is derived from its synthesis.

A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and
the run that shows it is recorded in ``runs/``.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 83d9a4b
     - the segment loop's first-segment select moves after the adders
     - ``segment_loop`` missed by 0.059 ns at sign-off in run r08

Changes from the reviewed plan
------------------------------

Three points of the plan changed while the schedule was written. Each keeps the plan's units,
macros and bounds.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The on-time extractor computes d as the edges are accepted, and the segment loop alone
       reads u_ts.
     - A switch branch can name any switch, so weighting could not start before every switch
       had been read from u_ts, which ended the front end near cycle 79 and would move the last
       history write 17 cycles past cycle 199. Computed on arrival, every d is ready at cycle 1
       and the front end ends at cycle 62.
   * - u_vec holds the branch injection values J. The injection vector and the node voltages,
       which the requirements place in this memory, are kept in the injection register and the
       voltage register (24 x 32 bits each).
     - The solve needs the operand of a new column in every cycle, the history unit reads two
       node voltages a cycle and the frame a third, which a single-port memory cannot serve. No
       unit would read the vectors back from u_vec. The first-step flag then applies to u_hst
       alone. The two registers belong to the writeback and the injection assembly.
   * - Leg slopes are 21 bits (Q4.16), so one 64-bit u_par word holds a leg's three slopes.
     - The front-end window has one free u_par slot for each leg. The slope multiplier is
       21 x 11 bits instead of about 32 x 11.
