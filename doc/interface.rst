sws_solver interface
====================

This document gives what you see at the ports of ``sws_solver``: the ports, the west link's
words and packets, when a word is accepted, the east frame, the status and the reset. It is
complete enough to verify the block from its ports. Arithmetic and the step schedule are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - the only clock, rising edge, 7.5 ns in func and 40 ns in scan shift
   * - rst_n
     - in
     - 1
     - reset, asserted low, asynchronous assertion, released synchronously to clk
   * - w_valid
     - in
     - 1
     - west word offered
   * - w_ready
     - out
     - 1
     - west word can be taken, from a register
   * - w_data
     - in
     - 32
     - west word
   * - e_valid
     - out
     - 1
     - east frame word valid, from a register
   * - e_last
     - out
     - 1
     - last word of the frame, from a register
   * - e_data
     - out
     - 32
     - node voltage, Q11.20, from a register, zero while e_valid is low
   * - sts_err
     - out
     - 1
     - sticky error flag
   * - sts_code
     - out
     - 4
     - code of the first error since the last clear
   * - scan_en
     - in
     - 1
     - scan enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan chain outputs, tied low in the RTL and driven by the last flip-flop of each chain
       once the flow has stitched the chains

West link
---------

A word is transferred in a cycle in which w_valid and w_ready are both high. The sender must
keep w_valid high and w_data unchanged from the cycle in which it first offers a word until the
word is taken. w_ready is a register output and does not depend on w_data in the same cycle.

Headers
~~~~~~~

Bits 31:28 of a header give its kind.

.. list-table:: Header words
   :header-rows: 1

   * - Kind
     - Name
     - Fields
     - Words that follow
   * - 1
     - edge
     - switch [27:24], level [16], time [9:0]
     - none
   * - 2
     - marker
     - none
     - 8 source values, Q11.20, source 0 first
   * - 3
     - configuration
     - target [27:26], start address [25:16], count [5:0]
     - count payload words
   * - 4
     - commit
     - none
     - none
   * - 5
     - status clear
     - none
     - none
   * - 0, 6 to 15
     - unknown
     - none
     - none

Bits that the table does not name are ignored.

An edge gives the new gate level of one switch and its time as a fraction of the step, in units
of 1/1024. The edges of step n are sent before marker n. At most two edges of a switch are
accepted in a step, and the second must be later than the first. A third edge, or an edge not
later than the previous edge of its switch in the step, is dropped with an error.

A marker starts a step. Its eight source words are always taken by count, at full rate, so a
source word is never read as a header. Source k is used by the step only if it is accepted in
cycle 53 + k or earlier, counting from the marker's cycle 0. A later source word sets error 6
and the step uses zero for that source.

A configuration packet loads the shadow half of one target. The payload words are written to
consecutive addresses from the start address.

.. list-table:: Configuration targets
   :header-rows: 1

   * - Target
     - Memory
     - Address range
     - Payload word
   * - 0
     - matrix
     - 0 to 575, address = 24r + j for M(r, j)
     - coefficient in bits 17:0, bits 31:18 are ignored
   * - 1
     - parameters
     - 0 to 85, address = 2·word + half
     - bits 31:0 (half 0) or 63:32 (half 1) of u_par word
   * - 2, 3
     - none
     - invalid
     - none

A packet is valid when its target is 0 or 1, its count is 1 to 32 and its last address (start +
count - 1) lies in the range. An invalid packet sets error 4, and a packet that arrives after a
commit and before that commit's swap sets error 5. In both cases the payload is taken by count
and nothing is written. Error 5 is reported when both apply.

A commit swaps the active and shadow halves of the matrix and the parameters at the next marker.
The step of that marker already uses the new halves. A second commit before the swap has no
effect and no error. A commit is taken only when the shadow halves hold a complete image of both
memories (see the load order below). Otherwise it sets error 7 and is dropped, so nothing swaps.

A status clear sets sts_err and sts_code to zero.

When a word is accepted
~~~~~~~~~~~~~~~~~~~~~~~

The receiver looks at a word before it accepts it, because w_ready comes from a register. The
rules below give w_ready in every cycle t, as decided at the end of cycle t - 1.

Inside a packet body, the kind of the next word is known:

* A source word is always ready.
* A payload word of a valid packet is ready in cycle t if the target's memory port is idle in
  cycle t + 1, when the word is written (see the free cycles below).
* A payload word of a packet that is dropped with an error is always ready.

Between packets, the receiver expects a header, and one rule gives w_ready(t), in this order:

1. If the block is idle in cycle t (no step started since reset, or t is past cycle 199 of the
   current step), every kind of header has a slot, and w_ready(t) is high.
2. Otherwise, if a header without a body or the last word of a packet body was accepted in cycle
   t - 1, w_ready(t) is low.
3. Otherwise, if a word was offered and not accepted in cycle t - 1, the receiver decodes it in
   t - 1, and w_ready(t) is high only if that word's kind has a slot in cycle t.
4. Otherwise w_ready(t) is low.

In a running step a header therefore costs two cycles: it is seen in the cycle after the
previous word, and accepted in the next one if it has a slot.

.. list-table:: Slots of the header kinds while a step runs
   :header-rows: 1

   * - Kind
     - Accepted in cycle t only if
   * - marker
     - t is cycle 200 or later of the running step, which makes t cycle 0 of the new step
   * - edge
     - its write cycle t + 1 lies outside cycles 1 to 40 (u_ts is read then)
   * - configuration, commit, status clear, unknown
     - always

So a marker that is offered early is held until cycle 200 of the previous step, and edges are
held while the segment loop reads u_ts (cycles 1 to 40). In a running step a header costs two
cycles, so 32 edges take 64 of the 160 cycles from cycle 40 to cycle 199.

Free cycles for configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A payload word accepted in cycle t is written in cycle t + 1. The write cycle must be free.

.. list-table:: Free write cycles in a step (all cycles are free while idle)
   :header-rows: 1

   * - Target
     - Free write cycles
     - Count
   * - matrix
     - 0 to 63, 160 to 199
     - 104
   * - parameters
     - 0, 41 to 43, 60 to 161, 194 to 199
     - 112

A configuration packet holds at most 32 payload words. You must start one only where it
completes before the next marker is due, or the marker and the whole step move later. For a
step rate of 200 cycles, the last payload word must be accepted by cycle 199, because rule 1
then raises w_ready in cycle 200 for the waiting marker. Its write falls in cycle 200, which is
cycle 0 of the next step and free. The first payload word is written two cycles after its
header at the earliest, and words wait for busy write cycles, so a packet of 32 words needs 32
free write cycles from its header cycle + 2 to cycle 200. The latest header cycle for such a
packet is therefore 167 for the matrix (writes in cycles 169 to 200) and 135 for the parameters
(writes in cycles 137 to 161 and 194 to 200). Shorter packets can start later by one cycle for
each word less, as long as their writes fit the free cycles.

The link is in order, so a payload word that waits for a free write cycle holds every word
behind it, edges and the next marker included. A matrix packet whose writes run past cycle 63
holds the link until cycle 159, and edges queued behind it can then push the next marker past
cycle 200 even though the packet itself ends in time. For example, a 32-word matrix header
accepted in cycle 52 after six edges takes its last payload word in cycle 180, and the 26 edges
queued behind it move the next marker to cycle 217. To keep one step every 200 cycles, send the
edges and the packet in an order in which neither waits long, for example:

* marker, sources, a configuration header in cycle 10 (writes from cycle 12), then the edges,
* marker, sources, the edges from cycle 40, then a matrix packet with its writes from cycle 160
  or a parameter packet with its writes in cycles 60 to 161.

Load order and complete images
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit swaps both memories, so before every commit you must load the complete image of both:
all 576 matrix coefficients (addresses 0 to 575) and all 86 parameter payload words (addresses 0
to 85). Load each image in ascending address order. Packets can be of any valid length, and they
can write again words that are already loaded.

For each memory the block keeps a load pointer, the lowest address that has not yet been written
in order since the last swap. A payload word written to exactly that address moves the pointer on
by one. A word written anywhere else is stored, but does not move the pointer. The payload of a
packet that is dropped with error 4 or 5 is not written and moves nothing. Reset and every swap
set both pointers to zero, and a dropped commit leaves them as they are. The image of a memory is complete when its pointer has reached
576 (matrix) or 86 (parameters). A payload word accepted in the cycle before the commit counts.

A commit accepted while either image is incomplete sets error 7 and has no other effect. This
covers a commit after a load of the matrix alone, which would otherwise bring back the parameter
image of two commits earlier, and a first commit after reset whose parameter half was never
written. A complete image written in descending or mixed order also sets error 7.

Error codes
-----------

sts_err and sts_code change in the second cycle after the offending word is accepted. A status
clear takes effect in the second cycle after it is accepted too, so status updates take effect
in the order of the words that caused them. sts_code keeps the code of the first error until a
status clear. Reset clears both.

.. list-table::
   :header-rows: 1

   * - Code
     - Error
     - What happens to the word
   * - 1
     - unknown header kind
     - dropped
   * - 2
     - third edge of a switch in one step, whatever its time
     - dropped
   * - 3
     - edge not later than the previous edge of its switch
     - dropped
   * - 4
     - invalid configuration packet (target, count or address range)
     - payload taken by count, nothing written
   * - 5
     - configuration packet after a commit, before its swap
     - payload taken by count, nothing written
   * - 6
     - source word accepted after the cycle that uses it
     - the step uses zero for that source
   * - 7
     - commit while the matrix or the parameter image is incomplete
     - dropped, nothing swaps

East frame
----------

Every step sends one frame of 24 words, v(0) first, in cycles 147 to 170 after the marker's
cycle 0. e_valid is high for the 24 cycles and e_last is high with the last word only. e_data is
zero while e_valid is low. The latency from the marker's acceptance to the last frame word is
170 cycles in every step, whatever the traffic and the switching. The frame has no backpressure.

Reset
-----

While rst_n is low, w_ready, e_valid, e_last, e_data, sts_err and sts_code are low, so no west
word is accepted and no frame word is sent. A frame in progress stops at the reset. rst_n must
be low across at least one rising edge of clk. The chip releases rst_n just after a rising edge
of clk. The first cycle after the release is the cycle that starts with the next rising edge,
the first one at which rst_n is high. It is a normal
cycle: the block is idle and w_ready is high, so a marker offered in that cycle is accepted at
its end. The reset clears all configuration, so the frames that
follow are zero until a commit has been swapped in.

The west neighbour must be reset together with this block. A packet that is under way when
rst_n falls is abandoned, the word offered at that moment is dropped with it, and the first word
offered after the release must be a header. Source and payload words carry no kind, so the block
cannot find the start of a header in the middle of a packet. A neighbour that went on with an
abandoned packet would have its next word read as a header.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one resource or one step.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write against a step access
     - the payload word waits (w_ready low) until its memory's port is free, so a step access is
       never delayed
   * - configuration header after a commit, before its swap
     - error 5, payload taken by count and not written
   * - marker offered before cycle 200 of the running step
     - held with w_ready low and accepted in cycle 200
   * - edge offered while the segment loop reads u_ts
     - held and accepted in cycle 40 at the earliest (written in cycle 41)
   * - edge accepted in the cycle before a marker
     - belongs to that marker's step
   * - commit accepted in the cycle before a marker
     - swaps at that marker
   * - commit accepted in the cycle after the last payload word of an image
     - that word counts, so the image is complete and the commit is taken
   * - commit while either image is incomplete
     - error 7, the commit is dropped and nothing swaps
   * - gap inside a marker packet
     - the packet is completed by count; a source accepted after cycle 53 + k sets error 6 and
       the step uses zero for it
   * - reset in mid-traffic or mid-frame
     - everything stops and is cleared, the packet under way is abandoned and the first word
       offered after the release is a header
   * - word offered in the first cycle after reset
     - accepted in that cycle; a marker there starts a step on the reset state
