=========================
Perlis-RCE specification
=========================

Perlis-RCE is the attribute recoloring engine of the point cloud encoder. After
geometry quantization, each reconstructed point takes a color blended from the
original points near it. The engine receives one chunk at a time from the geometry
coder as two AXI4-Stream packets (up to 512 originals with position and color, up
to 512 reconstructed points with position only, both in Morton order), writes both
lists into SRAM, walks them together in Morton order with a forward and a backward
search array, accumulates the many-to-one matches in window slots, and then blends
one color for each reconstructed point. The colors leave on a 32-bit AXI4-Stream in
reconstructed order. The encoder carries two instances, one per slice stream.

The engine is hardened as one flat block, ``rce``, in ASAP7 with six SRAM macros.
The core clock ``clk`` runs at 1.25 GHz (800 ps) and the APB clock ``pclk`` at
100 MHz, asynchronous to it. This is the fast grade of release 1.5, which this
specification describes. Release 1.4 runs ``clk`` at 1.06 GHz (943 ps), and section
Fast grade gives what differs between the two. Release 1.6 adds the tall derivative, the
fast grade's RTL laid out for a tall slot of the encoder, and section Tall derivative
gives its layout. The ports, registers and transfer rules are specified in the interface
specification, and the views handed to the encoder's top level are described in the
Perlis-RCE integration notes. A figure measured on the design names the testbench run or
the flow run that produced it.

Function
========

Points and chunks
-----------------

A chunk consists of an originals list O[0..No-1] and a reconstructed list
R[0..Nr-1], each holding 1 to 512 points. An original carries 11-bit x, y and z and
8-bit R, G and B. A reconstructed point carries 11-bit x, y and z. The key of a point
is its 33-bit Morton code, with bit 3i+2 = x[i], bit 3i+1 = y[i] and bit 3i = z[i]
for i = 0 to 10.

Both lists are expected in non-decreasing key order. The engine does not check the
order. For unsorted lists the walk rule below still defines the result, and the
reference model computes the same result, but the colors are then of no use.

Distance
--------

The distance between two points is

    d = min(dx² + dy² + dz² + 1, 4095)

with dx, dy and dz the coordinate differences. The value is 12 bits wide and at
least 1. Because any axis difference of 64 or more saturates, a distance lane squares
6-bit magnitudes only. It returns 4095 when any magnitude is 64 or more, and otherwise
clamps the 14-bit sum of the three squares plus one at 4095, because three
magnitudes below 64 can still exceed it (37, 37, 37 gives 4108). The reference model
computes both forms for each distance and checks that they agree.

Ties
----

Among equal distances the point with the lower list index wins. Since a window is a
contiguous index range, this is the lower window position. An empty lane never wins.

Blend
-----

Let the forward neighbour of reconstructed point j be original fidx with distance Df
and color Cf, and let its backward matches have the color sums S (per channel), the
count N and the distance sum Dsum. Dsum adds the saturated distances as defined
above, the added one included. Each output channel is

* Cf when N = 0,
* otherwise floor((2·num + den) / (2·den)), with num = Dsum·Cf + Df·S and
  den = Df·N + Dsum.

This rounds the quotient num/den to nearest with ties up. The result is at most
255, because it is a weighted mean of Cf and the matched colors.

.. list-table:: Field widths
   :header-rows: 1
   :widths: 30 15 55

   * - field
     - bits
     - largest value
   * - Cf, each color channel
     - 8
     - 255
   * - Df, one distance
     - 12
     - 4095
   * - N, matches of one point
     - 10
     - 512
   * - S, color sum of one channel
     - 17
     - 512 × 255 = 130,560
   * - Dsum
     - 21
     - 512 × 4095 = 2,096,640
   * - num
     - 30
     - below 2^30
   * - den
     - 23
     - below 2^23, and at least 1 when N > 0

Search walk
===========

Merge rule
----------

Let a be the first unconsumed original and b the first unconsumed reconstructed
point. The merged order M is the stable merge of the two lists by key, with an
original ahead of a reconstructed point on equal keys. Each step of the walk
consumes the first element of M, and also the second when it belongs to the other
list. With both lists unconsumed, a step does the following:

* if key(O[a]) <= key(R[b]), it consumes O[a], and also R[b] when a + 1 = No or
  key(R[b]) < key(O[a+1]),
* otherwise it consumes R[b], and also O[a] when b + 1 = Nr or
  key(O[a]) <= key(R[b+1]).

Once one list is consumed, each step consumes one element of the other. Equal keys
within one list are consumed one per step.

Windows and queries
-------------------

Consuming R[b] issues the forward query of R[b] against the originals window
O[a - W/2 .. a + W/2 - 1]. Consuming O[a] issues the backward query of O[a] against
the reconstructed window R[b - W/2 .. b + W/2 - 1]. Both windows use the a and b of
the start of the step, also when the step consumes both. Positions outside the list
are empty lanes. A window is never empty, because it always holds index a or a - 1
(b or b - 1).

Each window register holds W entries and shifts by at most one per step. The
heads a, a + 1, b and b + 1 that the merge rule compares are kept in dedicated
registers and refilled from the window entry behind them (window position W/2 + 2),
so that the step decision is a one-cycle loop.

W is a package parameter, even, from 8 to 16. The design is built at W = 16, so each
window spans O[a - 8 .. a + 7] and R[b - 8 .. b + 7]. W was first set to 12, but the
first placement at W = 12 held only 35,300 standard cells against the estimate of
52,000, and W was raised to the top of the accepted range (see the run record Trial
placement and the choice of W). The test cases are generated for W = 16, because the
windows decide the expected colors, and PARAMS.W reads 16.

Results
-------

The forward query of R[j] gives fidx and Df, the index and distance of its nearest
original. The backward query of O[i] gives its nearest reconstructed point j and the
distance, and adds O[i]'s color to S, one to N and the distance to Dsum of point j.
Each reconstructed point receives one forward result.

Rate of each array
------------------

A step that consumes both lists retires one forward and one backward query. Each
array therefore retires one query per cycle in each step in which M offers one
element of each list. A step that consumes one element leaves the other array idle.
Over a full chunk the number of steps lies between max(No, Nr) and No + Nr - 1,
because every boundary between runs of the two lists in M falls into a step that
consumes both. Full chunks whose lists interleave perfectly take 512 steps. Full
chunks whose lists occupy disjoint key ranges, in either order, take 1,023. The
interleaved full chunks of the workload case take 535 to 645 steps. The step count
does not depend on W (reference model, cases generated at W = 16).

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 18 18 8 56

   * - macro
     - wrapper
     - count
     - word
   * - fakeram_256x64
     - rce_sram_256x64
     - 2
     - x [10:0], y [21:11], z [32:22], R [40:33], G [48:41], B [56:49], [63:57] zero
   * - fakeram7_256x34
     - rce_sram_256x34
     - 2
     - x [10:0], y [21:11], z [32:22], [33] zero
   * - fakeram_256x128
     - rce_sram_256x128
     - 2
     - S red [16:0], S green [33:17], S blue [50:34], N [60:51], Dsum [81:61],
       fidx [90:82], Df [102:91], [127:103] zero

Element i of a list is stored in bank i mod 2 at address i / 2, and result j in the
same way. The originals are written by the loader and read by the originals window
fill and, for Cf, by the blend unit. The reconstructed points are written by the
loader and read by the reconstructed window fill. The results are written by slot
retirement and read by the blend unit.

All macros are single-port and clocked from ``clk`` through their own gate (ICGx4 in
the RTL, sized up to ICGx8DC in the layout, see Clock tree), which opens only for a read
or a write of that macro. An idle or frozen cycle
therefore costs no macro clock power. A wrapper never receives a read and a write in
one cycle. Where a window fill and the loader want one bank in the same cycle, the
read goes first and the loader keeps its word in its write stage for a cycle.

A read issued at edge k is captured into the wrapper's read register at edge k + 1,
and the caller samples it from edge k + 2 on. The capture register is not frozen,
because a loader write to the same macro during a freeze would otherwise replace the
output of a read already under way. Reads are issued only in cycles without a stall.
A caller that reads the two banks alternately (the window fills, the result reads of
the blend unit) finds its data in the capture register until its next read of that
bank.

The Cf reads of the blend unit go to arbitrary fidx and can hit one originals bank
in two consecutive cycles. When a stall follows two such reads, the second capture
would overwrite the first word before the frozen stage has taken it. The blend unit
therefore keeps a 24-bit hold register (``color_hold``, with its read flag
``orig_read_done``) outside the freeze. In a frozen cycle that ends with a Cf capture,
it takes the color that the capture replaces, and the waiting stage reads the hold
when the item behind it uses the same bank. With the capture register this keeps two
words, which is enough for the reason given for the output skid below.

No element is read before it is written in the same chunk. The walk hold below
ensures this for the window fills. The blend unit starts after the last result word
has been written.

Chunk schedule
==============

A chunk begins when the first beat of either list is accepted, and is done when its
last output beat has been accepted. Loading and the walk overlap. The blend unit
starts once the walk has retired its last slot and the last result word has been
written, and issues one result read and one Cf read per cycle. The loaders accept the
first beat of the next chunk only after the chunk in progress is done, so that an
input gap of the next chunk cannot freeze the tail of the current one.

The latency of a chunk is counted in clk edges from the edge that accepts its first
input beat to the edge that accepts its last output beat. For a full 512/512 chunk,
with no output backpressure and with each stream presenting a beat in every cycle
from the chunk's first accepted beat to its tlast, it must not exceed 1,650 cycles.
Both conditions are needed. A source that sends one list after the other needs 1,024
cycles for the input alone, and at least the blend time after that.

Derivation
----------

The latency is the sum of four terms, each counted between two clk edges:

    T = T_fill + T_walk + T_drain + T_blend

.. list-table:: Terms of the chunk latency
   :header-rows: 1
   :widths: 14 56 30

   * - term
     - content
     - cycles
   * - T_fill
     - From the first accepted beat to the first walk step. Three edges to write two
       elements and count them, one to request the first fill read (element n is read
       once n + 2 elements are written), two for the SRAM read and its capture, one to
       queue the word, W/2 prefill shifts into each window, one to turn to the walk and
       the first step.
     - W/2 + 9, or W/2 + 8 when both lists hold one point, because a complete
       list is read without waiting for a second element
   * - T_walk
     - The other N_steps - 1 steps, one per cycle without gaps or backpressure, and one
       cycle to turn to the drain.
     - N_steps
   * - T_drain
     - The last min(W/2, Nr) retire tokens, one per cycle, the token line of L + 1
       stages (L = 7, the search latency), the slot read, the result write, and the
       turn from flush to blend start.
     - min(W/2, Nr) + L + 4
   * - T_blend
     - One edge to take the start, the Nr - 1 result reads after the first at one
       per cycle, P_b = 15 unfrozen cycles from the last result read to its beat
       leaving the blend unit (seven blend stages after the issue stage, then eight
       divider stages), the push into the output skid, and the edge that accepts the
       beat.
     - Nr + P_b + 2

For a chunk with Nr of at least W/2 the sum is W + N_steps + Nr + L + P_b + 15, which
is W + N_steps + Nr + 37. The walk is not held after its first step in a chunk without
input gaps, because the fill of each list advances by at most one element per step
while the loader writes one element per cycle, and T_fill already covers the margin of
two elements.

.. list-table:: Latency of a full chunk at W = 16
   :header-rows: 1
   :widths: 28 14 38 20

   * - case
     - N_steps
     - T (cycles)
     - margin to 1,650
   * - lists interleave
     - 512
     - 17 + 512 + 19 + 529 = 1,077
     - 573
   * - lists disjoint
     - 1,023
     - 17 + 1,023 + 19 + 529 = 1,588
     - 62

The disjoint chunk in either order is the worst case, and the other terms depend
only on W and the list lengths. At W = 16 the pipeline depths together (the load and
fill latency in T_fill, L, the token line, the slot read and P_b) may grow by 62
cycles before a disjoint chunk reaches the bound. The bound is recomputed whenever a
pipeline depth changes.

The sustained workload contains full chunks in both disjoint orders, and the
testbench prints the longest latency of any full chunk as ``FIGURE chunk_cycles N``.
The table below compares the sum with the testbench's per-chunk latencies in the
sign-off run of the fast grade's RTL freeze. Each measured figure equals the sum.

.. list-table:: Measured chunk latency (bench runs workload and errors, sign-off run of the RTL freeze)
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - chunks
     - lists
     - N_steps
     - sum
     - measured
   * - workload 2 and 5 (disjoint, both orders)
     - 512/512
     - 1,023
     - 1,588
     - 1,588
   * - workload 0, 8, 3, 6
     - 512/512
     - 535, 537, 634, 645
     - 1,100, 1,102, 1,199, 1,210
     - 1,100, 1,102, 1,199, 1,210
   * - edges 3
     - 512/512
     - 632
     - 1,197
     - 1,197
   * - saturated 0 and 3
     - 512/1
     - 512
     - 559
     - 559

``chunk_cycles`` reads 1,588 in the workload run.

Stall and freeze
================

Stall flags
-----------

Each stalling region has a copy of two flags of its own, registered on the ungated
clock straight from the ports and the output skid:

    out_held_q <= m_color_tvalid and not m_color_tready

    in_gap_q <= (orig_loading and not s_orig_tvalid) or (recon_loading and not s_recon_tvalid)

    stall = (out_held_q or in_gap_q) and not rst

There are five copies (``rce_stall_flags``), for the sequencer's walk control, the
forward array, the backward array, the slot ring and the blend unit. A list is
loading from the beginning of its chunk until its tlast has been accepted, so a list
of a chunk in progress that has not started yet counts as a gap. The list whose beat
began the chunk counts as loading from that edge, the other list from the next edge.
A list of one beat that begins the chunk never counts as loading. Between chunks no
list is loading. The
output term counts only a beat that is waiting, because a receiver may keep TREADY
low until it sees TVALID.

Each copy's two flops stand by the pins that they sample. out_held_q is placed at the
east core edge beside m_color_tready, and in_gap_q at the west edge at the mean of the
s_orig_tvalid and s_recon_tvalid pins, each with the gates between its pins and its D
input. The flow moves them there after global placement (``flow/stall_flags.tcl``), and
the floorplan check on the placed layout holds every flag flop within 10 um of the mean
of its pins. The OR that forms the stall stays where the placer puts it, so the wire
across the die lies in the cycle in which the registered stall reaches the leaf gate
enables, not on a port path.

Freeze rule
-----------

A stall in cycle c means that no frozen register changes at the edge that ends
cycle c. The frozen registers are those of the walk, the sequencer's walk state, the
window fills, both search arrays, the retire tokens, the slot ring and the blend
unit. The exceptions below move on their handshakes or must keep counting. The
freeze check compares every other register bit of the design against this rule in
the testbench runs freeze, gaps, backpressure, onesided, idle, workload, reset_core,
reset_apb, reset_both, apb and errors. The same check holds the five stall flag copies
to one another: their registered handshakes must agree at every edge, and their stall
outputs wherever their reset copies agree. It also holds the clock gates idle (see
Clock gating). The runs reset_sweep and latency_saturation are too long for its full
dump and are not read.

.. list-table:: Named exceptions to the freeze
   :header-rows: 1
   :widths: 35 65

   * - registers
     - reason
   * - both loaders (input skids, beat counts, write stages, SRAM writes, written
       counts, overlength drop)
     - They follow the stream handshakes, which lets one stream load while the other
       is idle.
   * - SRAM read capture registers and their read flags
     - They complete a read already issued (see Memories).
   * - the blend unit's Cf hold register and its read flag
     - They take a read already issued (see Memories).
   * - output skid
     - It moves on its push and pop, and the beat under way is neither lost nor
       repeated.
   * - stall flag copies
     - They produce the stall.
   * - latency counter and the flops that mark a chunk in progress and a chunk done
     - The latency counts clock cycles until the last output beat, and a chunk ends on
       the output handshake.
   * - the sequencer's overlength event flops, chunk and error counters, core side of
       the APB handshake
     - They count events, not pipeline steps.
   * - region enable flops of the sequencer and the walk start flag
     - They wake the regions ahead of their work.
   * - synchronizers, the registered copies of the synchronized core reset, and all
       registers on pclk
     - They belong to the resets, the crossings and the APB side.

Output skid depth
-----------------

The output skid holds two beats. Let v(t) be the number of beats in it during
cycle t. The blend unit pushes a beat at the edge ending cycle t only if stall is low
in cycle t, and the skid pops at that edge when m_color_tvalid and m_color_tready are
both high. With these rules v(t) = 2 implies a stall in cycle t. If v rose to 2 at
the edge ending cycle t - 1, it did so from 1 by a push without a pop, which means
TREADY was low in cycle t - 1 with a beat waiting, and out_held_q is high in cycle t.
If v(t - 1) was already 2, the stall in cycle t - 1 blocked the push, and v stays at 2
only without a pop, which again means a waiting beat with TREADY low in cycle t - 1.
Since no push follows a cycle with two beats in the skid, it cannot overflow. One
beat would not be enough, because TREADY can fall in a cycle in which the flag still
shows the previous cycle's handshake, and the blend unit then pushes one more beat.
The same argument bounds the Cf words outstanding in the blend unit at two.

Walk hold
---------

Each window fill reads its list through a queue of four words, reads in flight
included. It reads element n only when n + 2 elements of the list are written, or
when the list is complete and n is below its length. A list is complete when its
tlast has been accepted and all of its elements have been written, which for an
overlength list is at its tlast. A step is taken only when each fill has a word
ready in its queue or has run past the end of its complete list. Otherwise the walk
holds, without a freeze, while the search pipelines, retire tokens, slot ring and
blend unit keep moving.

The read compare is registered. A fill read in cycle t reads element n(t), which is
at most n(t - 1) + 1, and the compare of cycle t - 1 ensured n(t - 1) + 2 <= the
written count. The written count includes an element only from the edge after its
SRAM write, and the element read is therefore in the SRAM. The margin of two absorbs
the registered compare. Input gaps need this rule, because the registered stall lets
the walk take one more step at the start of each gap while the loader takes no beat.
The sequencer asserts in simulation that no fill read runs ahead of the written
count.

Accumulator slots
=================

In this section S is the number of slots, not a color sum. The slot ring has
S = W + 4 = 20 slots, and point j accumulates in slot j mod S.

The first match for point j can come from the first step whose reconstructed window
contains j, which is the first step with b = j - W/2 + 1. The last match for point
j - S, the slot's previous occupant, comes from the last step with b = j - S + W/2.
Because b advances by at most one per step, these steps are at least S - W + 1 steps
and therefore cycles apart. Matches and retire tokens travel the same length L of
pipeline. The retire of j - S therefore reaches the ring r cycles after its last
possible match, and the first match of j reaches it no earlier than S - W + 1 cycles
after that last match. The ring wipes a retired slot before it adds a match presented
in the same cycle, which then belongs to the next occupant. The condition is therefore

    1 <= r <= S - W + 1

The lower limit makes the retire include the last match. The retire token line has
L + 1 = 8 stages (L = 7, the search latency), so the retire reaches the ring one cycle
after the last possible match (r = 1). The smallest ring is S = W + r - 1, so S = W
would already suffice, and S = W + 4 leaves four cycles of slack for the retire path.
L cancels only if the retire tokens move when the search pipelines move. The token line
freezes with them and keeps moving during a walk hold.

The ring registers a one-hot read select, together with the wipe select, at the edge
that ends the retire's cycle, and reads the slot registers through it in the next
cycle. By then they hold every match presented before the retire's cycle and none of
the next occupant's. The wipe acts at the end of the read cycle, at the edge that also
captures the retire word, so the read returns what the ring's next-value logic showed
in the retire's cycle and r is as above. A read of the next-value logic in the read
cycle would find the slot already wiped, and a point with matches would retire with
N = 0. In the following cycle the sequencer's write stage writes the retire word to
the result SRAM, which captures it at the end of that cycle.

The retire token of slot j is issued with the step that consumes R[j + W/2], the
last step whose backward window can still contain j. The forward result of point j
arrives L cycles after the step that consumes R[j], at least W/2 steps earlier, so it
is in the slot before the retire. After the last walk step the drain issues the
tokens of the last min(W/2, Nr) slots, one per cycle.

Blend unit
==========

The blend unit starts once the walk has retired its last slot and the last result word
has been written. It issues one result read per cycle, alternating the banks, and each
item then passes seven stages after the issue stage and the eight stages of the divider,
P_b = 15 unfrozen cycles in all (section Chunk schedule). Every stage is a register
group behind a leaf gate of the blend region, whose enable carries the blend unit's
stall flag copy. The unit is busy while any stage holds a valid item, and a core reset
clears every valid bit at its first edge through the gate enables.

The unit computes each channel's dividend 2·num + den, so that the divider's quotient
floor((2·num + den) / (2·den)) is the rounded result of section Function, Blend. With
T = 2·S + N for each channel, the dividend is 2·Dsum·Cf + Df·T + Dsum, and
Df·T + Dsum = 2·Df·S + den. Df and Cf enter as digits of two bits, each of which
selects 0, 1, 2 or 3 times the other operand, so that every product is a sum of
shifted rows.

.. list-table:: Stages after the issue stage
   :header-rows: 1
   :widths: 16 84

   * - stage
     - content
   * - read
     - the result read in flight
   * - land
     - the result word on the SRAM's capture register
   * - word
     - the result fields, and T for each channel. The Cf read of O[fidx] is issued
       from this stage.
   * - delay
     - Dsum, or 1 when N = 0, 3·T and 3·N, and the six digits of Df as one-hot selects,
       all zero when N = 0, so that a point without matches divides (2·Cf + 1) by 2
   * - partial
     - the products of T and N with the low and the high six bits of Df. This is the
       waiting stage of section Memories: the item waits here for Cf, which the next
       stage takes from the capture register or from the hold register.
   * - product
     - the four digits of each channel's Cf as one-hot selects, the addend
       Df·T + Dsum, den, 3·Dsum and one copy of Dsum for each channel
   * - ratio
     - the dividend of each channel and den

The divider computes floor(dividend / (2·den)) for the three channels over their shared
den, one quotient bit per stage, in eight single-bit non-restoring stages. The channels
share the denominator, the valid bit, the last flag and one clock gate in each stage.
The remainder is signed and stays between minus and plus the divisor 2·den. Its sign,
already in the stage register, chooses between adding and subtracting the divisor, and
no restore step follows. The quotient bits are those of restoring division. Eight bits
hold the quotient, because the result is a weighted mean of 8-bit colors: num is at most
255·den, and the dividend stays below 512·den. The beat leaves the last divider stage
into the output skid in a cycle without a stall.

Clock gating
============

Gating is in two levels, built from one wrapper (``rce_clock_gate``, an ICG cell with
its test enable on ``scan_en`` and a drive parameter).

.. list-table:: Clock gate levels
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - cell
     - enable
   * - region gates (load, walk, blend)
     - ICGx4
     - a dedicated flop of the sequencer, set one cycle before the region has work,
       or the region's reset copy
   * - leaf gate
     - ICGx1
     - the group's own enable and not stall, or rst
   * - SRAM gate
     - ICGx4 (ICGx8DC in the layout), on the ungated clock
     - read or write of that macro
   * - skid and capture gates
     - ICGx1, on the ungated clock (the output skid, the SRAM read capture) or on the
       load region clock (the input skids)
     - push or pop of that skid, or rst, and for a capture register the read of the
       edge before
   * - spare island gate
     - ICGx1, added by the flow on the ungated clock
     - ENA on scan_en and SE tied low, so that it passes the clock in shift mode only
       (see Spare cells)

The region gates see an early clock, because the registers behind them are balanced
with the rest of the tree. In flow run pd-2 they saw the clock about 210 ps before
their enable flops. Their enable path is therefore a flop and the
OR with the reset copy, with nothing else. The leaf gates see nearly the whole cycle
and carry the stall from the region's flag copy. The synchronized reset is in the
enable of every gate in front of a control register and the stall is forced low in
reset, so a synchronous reset reaches all control registers at the first edge of
reset, whatever state the gates were in. Only the gates in front of data registers
leave the reset out (the SRAM access and capture gates, the APB request payload and
the core's read data). The last two hold data that the other clock can still sample
after a reset.

A register group with an enable is clocked by a gate rather than held by a data
multiplexer, so that at least 90% of all flops are behind a gate. The spare flops
count as gated, since each island's two flops stand behind the island's own gate. The
ungated flops are the synchronizers, the stall flag copies, the sequencer's wake and
chunk flops, the six reset copies, one read flag in each SRAM wrapper, the core
register file's request registers (``taken``, ``clear_command``) and the registers of
CORE[3:2] with ``orig_taken``, and the APB side's state flops. The gated-flop check
counted 8,717 of 8,765 flops behind a gate (99.45%) on the routed netlist of pd-3, in
release 1.3, and 99.42% on the trial layout of the fast grade's flow, which carried the
RTL of release 1.4 and the spare flops behind their island gates.

Between chunks the walk and blend region gates are closed and no macro is clocked.
The leaf gates behind them see no enable, apart from the sequencer's control gate,
whose enable is the inverted stall, and the slot ring's control and wipe gates, whose
enables stay high from a core reset until the next chunk. Their region gates are
closed above them, so these enables cost no power. The load region stays clocked while CTRL.enable is 1,
so that the loaders can take the next chunk's first beat. Idle power is then leakage,
the clock root, the load region's clock up to its closed leaf gates, and the ungated
flops. The ratio of idle to full-load standard-cell power at TT must be at most 15%.
It is measured on the routed netlist with activity from the idle run and from the
busy window of the workload run (first input beat to last output beat). On pd-3, at
943 ps, the power ratio check read 0.717 mW idle against 11.02 mW busy, 6.51%.

The freeze check holds this at the RTL. Once the ports have been quiet for 32 clk
and 4 pclk edges with no chunk in progress, and throughout the idle run's idle window,
every clock gate output must stay still and every gate enable must be low. The
exceptions are the load region gate, the sequencer's control gate enable and the slot
ring's gate enables after a core reset, as above.

Clocks and crossings
====================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 22 44

   * - clock
     - func mode
     - shift mode
     - domain
   * - clk
     - 800 ps
     - 10 ns
     - everything but the APB side
   * - pclk
     - 10 ns
     - 10 ns
     - APB registers and the APB half of each handshake

The two clocks are asynchronous. All synchronizers are ``rce_sync`` instances of two
flops.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 28 16 56

   * - signal
     - direction
     - method
   * - CTRL.enable
     - pclk to clk
     - two-flop synchronizer of a level
   * - core request (req) and its held payload (write, address, data)
     - pclk to clk
     - four-phase handshake, req through two flops, payload held while req is high
   * - acknowledge (ack) and its held read data
     - clk to pclk
     - ack through two flops, read data held while ack is high
   * - rst_n
     - into clk and pclk
     - two flops in each, the pclk copy gives STATUS.core_in_reset
   * - presetn
     - into pclk and clk
     - two flops in each, the clk copy clears the core half of the handshake

Every crossing and both reset ports are timed with a maximum delay of 800 ps, one clk
period of func mode, to the synchronizer's first stage or the payload's sampling
register, ignoring clock latency and with the hold check removed. The constraints of
both modes carry the same bounds, so in shift mode they hold the netlist to the func
bound. No bound is longer than one clk period, and there is no multicycle or false path
inside one clock.

.. list-table:: Maximum delays
   :header-rows: 1
   :widths: 22 22 56

   * - from
     - to
     - reason for 800 ps
   * - rst_n, presetn
     - the first stage of each of their synchronizers
     - Asynchronous inputs, which enter only through an ``rce_sync`` first stage. A fall
       of rst_n must be captured by the second clk edge after it, so that the stream
       handshakes are low from the third clk edge of the reset, or the fourth when the
       first edge comes too close to the fall.
   * - registers on pclk (CTRL.enable, req) and on clk (ack)
     - the first stages of their synchronizers on the other clock
     - Levels that cross into two-flop synchronizers. The handshake proofs model a late
       first stage for an input that moved within one clk period before the edge, which
       this bound covers. Into pclk it is 0.08 of a period.
   * - request payload (write flag, address and data)
     - registers on clk
     - Loaded at a pclk edge, with req rising at a later pclk edge, at least Tp after it.
       The core takes the request more than Tp + 2 Tc (11.6 ns) after the payload was
       loaded, and one clk period bounds the path and the skew between payload bits. The
       payload passes only the clear decode, the read select and the read data gate's
       enable before a register.
   * - read payload (``u_core_regs.ack_rdata``)
     - registers on pclk
     - Held while ack is high and sampled two pclk edges after ack is captured, more
       than 20 ns after it was loaded.

The core acts on a request only after it has seen req low since its reset ended.
This keeps a request that was already failed with ``apb_pslverr`` during a core reset
from being executed afterwards, whatever the reset's length (see Resets).

The bounded proofs of the core handshake (``make formal``) see only the order of the
clock edges, so a pclk period of r clk periods shows as periods of floor(r) and
ceil(r) clk periods. The proofs take one step as half a clk period (0.4 ns) and let each
pclk period last 11, 12 or 13 clk periods, chosen freely period by period and with any
phase to clk. This covers pclk from 8.8 to 10.4 ns. The specified 10 ns is 12.5 clk
periods, and the range of 9.43 to 10.37 ns that the proofs covered at 943 ps, with 10 or
11 clk periods, is 11.79 to 12.96 clk periods at 800 ps. A late first stage is modelled
for an input that moved within one clk period before the edge, and each reset stays low
until 50 clk edges and 4 pclk edges have sampled it (see Resets).

Core register file
==================

The core register file takes a core request in the first clk cycle in which it sees
req high through both synchronizer stages, while armed and out of reset. At the edge
that ends that cycle it registers the request as taken, together with the clear decode
of the payload (``clear_command``). At the next clk edge it raises ack, a
clear_counters takes effect, and a read samples its register into ``ack_rdata``, all
three from the taken request while req is still seen high and no reset is seen. A core
or APB reset, or a req seen low, between the two edges cancels both the ack and the
clear. The request payload therefore reaches only registers, and the counters and
CORE[3:2] are cleared from registers.

In the cycle of a clear each counter takes 0, or 1 for an event of that cycle, through
a select after its incrementer, so the event counts after the clear. ERRORS saturates at
65,535 through ``errors_full``, a register set at the edge at which the count reaches
65,535 and cleared by a core reset or a clear. It is loaded from the next value of
ERRORS, so it is 1 in every cycle in which ERRORS holds 65,535, and ERRORS increments on
the overlength pulse only while it is 0. A register loaded from the present value would
lag by one cycle and let ERRORS wrap when it takes two lists in consecutive cycles, as
it does for two lists whose 513th beats meet.

The request registers run on the ungated clock without a reset of their own, since the
reset is in their input, and ``errors_full`` is behind the counters' gate. Like the
counters, they are named exceptions to the freeze (section Freeze rule).

Resets
======

Both resets are asynchronous active-low inputs, each synchronized in its domain and
used as synchronous active-high resets. The synchronized core reset is registered
once more in a copy for each region (load, walk, search, blend, edge registers and
output skid). Only control registers are reset (valid bits, pointers, counters and
state). Data registers, the SRAMs and the slot accumulators are not, and the slots
are wiped by the ring's clear during reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - rst_n
     - Aborts the chunk in progress and clears all control registers of the core
       domain, the counters CHUNKS, ERRORS and LATENCY included. s_orig_tready,
       s_recon_tready and m_color_tvalid are low from the third clk edge of the reset
       and in all later cycles of it. The next beat of each input after reset is the
       first beat of a new chunk, since the geometry coder and the attribute coder
       share rst_n and restart at a packet boundary. On the APB side
       STATUS.core_in_reset is set, and core accesses end with apb_pslverr. CTRL and
       the APB side are unchanged.
   * - presetn
     - Clears the APB registers (CTRL.enable to 0) and the APB half of the handshake,
       and through its synchronizer in clk the core half. The counters are not
       cleared. The core finishes the chunk in progress and takes no new one until
       CTRL.enable is set again. An APB access started while the APB side is in reset
       waits until it has left reset.

Minimum length
--------------

Each reset must be low for at least 40 ns, which is 4 pclk cycles and 50 clk cycles
(42 at the 943 ps of release 1.4). With Tp = 10 ns and Tc = 0.8 ns the needs are as
follows.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 15 55 30

   * - reset
     - what it must cover
     - needs
   * - rst_n
     - capture by the clk synchronizer and one edge of reset with all gates open
     - more than 2 Tc (1.6 ns)
   * - rst_n
     - capture by the pclk synchronizer, so that STATUS.core_in_reset is set for at
       least one pclk cycle and a waiting core access is failed
     - more than 2 Tp (20 ns)
   * - presetn
     - capture in pclk, then req cleared at the latest 3 Tp after presetn falls and
       seen low in clk before the core half leaves reset
     - more than 3 Tp + 2 Tc (31.6 ns)
   * - presetn
     - ack cleared in clk and seen low in pclk before the APB side leaves reset
     - more than 2 Tp + 3 Tc (22.4 ns)

The core acts only on a request that it has seen low since its reset ended. Without
this rule, a core access failed during a core reset could still be pending at the core
when it leaves reset, and be carried out after software was told that it failed. With
synchronizers that capture on the first edge after a change, req is low in clk about
3 Tp + 3 Tc (32.4 ns) after rst_n falls, so a reset of 40 ns never reaches that case. A
first stage that resolves late adds one period of its clock at each crossing, and the
bound approaches 4 Tp + 2 Tc (41.6 ns). The bounded proofs of the core handshake model
such late captures, every phase between the clocks and each reset at 40 ns (50 clk and
4 pclk edges), and find the core never holding a request that it is not armed for
(``make formal``). The rule therefore keeps a margin at the minimum reset length and
keeps a shorter reset safe.

The testbench applies each reset at 40 ns (50 clk and 4 pclk cycles), alone and
together, in mid-traffic, and in run reset_sweep at every clk offset across a core read
and a clear, from the APB setup cycle to past the return of the handshake to idle, with
a core access issued in the first pclk cycle after the reset ends. Its power-up reset is
60 ns (75 clk cycles). The four-state reset check (``make reset-xcheck``) runs the RTL
with 40 ns resets at 800 ps.

The reset starts (``make powerup``) hold each reset for exactly 40 ns from a random state,
in 200 starts of each of three kinds:

- both resets together from power-up, with every register, clock gate latch and SRAM word
  drawn at random by the simulator;
- rst_n alone on a running block, with every clk register, SRAM read register and SRAM
  word drawn at random as the reset falls, while pclk and the APB side run on;
- presetn alone on a running block, with every pclk register drawn at random as the reset
  falls, while clk and the chunk in progress run on.

In the two kinds of one reset alone, the reset falls 0 to 111 clk cycles into a core
access (the start number modulo 112), so that it meets each cycle of the transfer between
the clocks. The outcome of that access is not checked, since the random state can answer
it, but it must end. A draw that finds req high keeps the request payload, which the core
may still sample. During each reset a start checks the stream handshakes as the table of
effects gives them, with a beat offered on both inputs from the fourth clk edge of rst_n
low so that a high TREADY would be a transfer, and apb_pready low from the third pclk edge
of presetn low. A beat is offered on both inputs in the first clk cycle after rst_n rises,
and an APB access is issued in the first pclk cycle after the reset. The start then reads
the registers that the reset clears or keeps and runs a chunk whose colors are compared
with the reference model's.

The rule relies on the core leaving reset (about 3 Tc after rst_n rises) before the APB
side sees the reset end (at least Tp after it), so that no new request can be raised
while the core still holds reset and then be taken for a stale one. With the
specification's clocks the margin is about 7.6 ns. A core clock slower than about a third
of pclk would break it: a new request would then never be seen low by the core, and
the access would wait for ever. A unit run with a 30 ns core clock showed exactly that.

Modes and scan
==============

In func mode ``clk`` runs at 800 ps, ``pclk`` at 10 ns and ``scan_en`` is held low.
In shift mode both clocks run at 10 ns with ``scan_en`` high. All clock gates pass
the clock while ``scan_en`` is high.

The design has full scan with nine chains. Every flop is swapped for its scan twin
after the floorplan, and the chains are stitched by placement location after global
placement, so that the placer sees them: chains 0 to 7 hold the design's flops on clk in
eight column groups from west to east, each group running up, down and up again through
three strips so that it ends at the north edge. Once the clock tree stands, the chains
are stitched again in the tree's own order: every scan flop is visited depth first from
the clock port, the flops on one leaf net nearest first and the branches of one driver
nearest first, and the design's flops on clk are cut into eight parts of equal length in
that order. Consecutive flops then share a leaf net or the nearest branch, so a hop from
one QN to the next SI sees almost no clock path that the two flops do not share, and the
5% derate on such a path no longer costs the hop its hold slack (in release 1.0, stitched
by location only, 3,823 of 8,756 hops needed hold repair). Chains 0 to 7 are balanced
to within one flop as built, and the scan check fails when they are not. Their lengths
as measured on the layout stand in the release's run record. In release 1.4 the ECO
added three flops to chain 6 (see Release 1.4 ECO). Chain 8 holds the flops on pclk.
Because each chain is on one clock, no lockup latch is needed. No chain, and no design
part of a chain, ends on the first stage of a synchronizer. Each scan port has a buffer
of its own at the core edge next to its pin. The ASAP7 scan flop has an inverting
output, so a chain inverts when the inversions along it are odd in number, and the scan
shift simulation accounts for it. ``scan_out`` is tied low in the RTL and connected by
the scan stitching.

Each of chains 0 to 7 ends in a tail of spare flops (section Spare cells): first all the
design flops of the chain, then the ten spare flops of one column of the island grid,
from the column's north island to its south island, then ``scan_out``. A spare flop
never feeds the SI of a design register. Sign-off's equivalence check compares the final
netlist with the synthesized one with ``scan_en`` low and must decide the next state of
every register it compares. A spare flop has no counterpart in the synthesized netlist,
and held by its shut island gate in func mode it has no next state to compare, so a
register whose next-state logic reads it is left undecided, even though ``scan_en`` at 0
deselects SI. Until a fix puts it to use, a spare flop's QN is read only by other spare
flops and by ``scan_out``, which equivalence does not compare (section Fast grade, Spare
flops and scan).

After the global placement each chain k takes the spares of column k. After the tree
each design part takes one column and runs along the tree order or against it, and
parts, columns and directions are matched for the least wire from the ``scan_in`` buffer
to the part, from the part's last flop to the tail, and from the tail to the
``scan_out`` buffer. All scan ports stand together near the centre of the south edge, so
the last of these hops hardly depends on which chain takes a column, and the first two
decide the match.

The last flop of a design part can stand anywhere in the core, and its QN also feeds
logic. Connected straight to a far load, such a flop drove over 100 um of wire that
placement never saw: in the first release 1.3 layout the tail flop of chain 0, wired to
its port buffer at the south edge, saw 24.7 fF and a clock-to-output of 158 ps instead
of 66 ps, and all nine endpoints that failed setup before the repair after the tree were
reached from it. The last flop of each design part therefore drives the hop to its tail,
or chain 8's port buffer, through a buffer of its own placed beside it, which the setup
repair after the tree may take out where the flop's paths do not need it. The spare flop
at the end of a tail feeds nothing but its port buffer and stands in the south row of
islands, so it drives that buffer directly.

.. list-table:: Scan chains of releases 1.1 to 1.4 on the routed netlist (scan check)
   :header-rows: 1
   :widths: 20 12 28 40

   * - chains
     - clock
     - flops
     - scan_out
   * - 0, 1, 3, 4
     - clk
     - 1,089 each
     - inverted
   * - 6
     - clk
     - 1,089 (1.1 to 1.3), 1,092 (1.4)
     - inverted (1.1 to 1.3), not inverted (1.4)
   * - 2, 5, 7
     - clk
     - 1,090 each
     - not inverted
   * - 8
     - pclk
     - 50
     - not inverted

Floorplan
=========

Outline
-------

The floorplan script sizes the outline from the synthesized netlist. It sums the
standard cells, the area that the scan swap adds to every flop, an estimate of the
tap cells, the spare islands and the macros, and divides by the starting utilization
of 54%. The die, not the core, takes the 1.6:1 aspect ratio, with a core margin of
2.16 um (eight rows) on every side. The core height is then snapped to a multiple of
2.16 um, the common step of a row pair and the M4 track pitch, so that both core edges
carry the same rail and the macros flush with the north edge stay inside the core. The
width follows from the aspect ratio and is snapped to the site grid.

The outline is derived once, from the synthesized netlist of the RTL freeze
(``make outline`` prints it), and then frozen in the flow's configuration
(``FROZEN_CORE``). Later netlists change only the utilization. With ``FROZEN_CORE``
empty, the floorplan takes the outline that it derives. The floorplan check holds the
core to the frozen outline and the utilization on the floorplan within one point of
54%.

.. list-table:: Outline from the synthesized netlist of the RTL freeze (make outline)
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells of the synthesized netlist
     - 6,440.0 um²
   * - scan swap on 10,894 flops
     - 794.2 um²
   * - tap cells (3,969 estimated)
     - 115.7 um²
   * - spare islands (40, see Spare cells)
     - 95.1 um²
   * - macros (2 × 16.72 × 42 + 2 × 8.93 × 42 + 2 × 16.72 × 84)
     - 4,963.6 um²
   * - total
     - 12,408.6 um²
   * - core area at 54% utilization
     - 22,979 um²

On the row and site grid this gives a core of 192.672 × 118.800 um (3,568 sites by 440
rows) and a die of 196.992 × 123.120 um (1.6:1, 24,253.7 um²), at 54.21% utilization.
The fast grade's RTL freeze is commit 0353512, whose ``rtl/`` is that of commit 08e4952. The
first full pass of that commit measured 54.21% on the floorplan and 55.86% routed.
The hold buffers on the SRAM inputs are not in the outline's sum. They are
placed in the strips and channels reserved for them below, and with the clock tree and
the other repair buffers they raise the utilization after placement. Data flows from
west to east.

Macros
------

Every macro has its signal pins on M4 along one long side (the west side in R0) and
obstructs M1 to M4. Each pair stands side by side with both pin sides facing the
logic that uses them, so the inner macro's pins face the back of the outer one across
a channel. Rows narrower than about 14 um beside a macro get no tap, and no cell may
lie more than 30 um from one. A macro is therefore flush with a core edge or leaves
at least 30 um to it, and the channel inside each pair holds a tapped row of 14 um,
two halos and the inner macro's hold strip.

.. list-table:: Macro placement (core coordinates of the lower-left corner, um)
   :header-rows: 1
   :widths: 20 22 10 26 22

   * - macros
     - corner
     - orient
     - bank 0, bank 1
     - channel between the pair
   * - originals, fakeram_256x64
     - north-west, flush with the north edge
     - MY
     - (30.00, 76.80), (63.72, 76.80)
     - 17.0
   * - reconstructed, fakeram7_256x34
     - south-west, flush with the south edge
     - MY
     - (30.00, 0), (55.93, 0)
     - 17.0
   * - results, fakeram_256x128
     - north-east, bank 1 flush with the north and east edges
     - R0
     - (142.23, 34.80), (175.95, 34.80)
     - 17.0

The die coordinates are 2.16 um larger in x and y. The originals and reconstructed
pairs face east towards the search arrays, and the results pair faces west towards
the slot ring, with the blend unit below it. The west column of macros is set back
from the west edge by a 30 um loader channel, which holds the input buffers, the
loader skids and tapped rows. Between the two west pairs, 34.80 um of rows remain for
the loader and the paths to the centre, and 34.80 um of rows lie below the result
pair. The corners follow from the core edges, the macro sizes and the channels, and are
given here for the core of the fast grade.

Each macro keeps a 1 um halo, in which rows are cut and taps end. Along each pin edge
a soft placement blockage reserves a hold strip for one HB1xp67 delay cell per macro
input at 50% density (0.21 um for fakeram_256x64, 0.12 um for fakeram7_256x34 and
0.19 um for fakeram_256x128). The strip follows from the hold need: with each SRAM
driven by its own gate and the delay cells allowed for hold repair, the worst SRAM pin
group of the flow's first build needed 0.8 cells per input and all six SRAMs 415 cells
for 512 inputs (run record Hold cell recovery for release 1.1). Release 1.0 reserved
five BUFx2 per input (0.76 to 1.28 um), when its SRAM inputs took 568 buffers. The
placer keeps its logic out of the strip and hold repair may still use it. Routing passes over the macros on M5 to M7.

Pins
----

.. list-table:: Pin sides (pin file, on the die of releases 1.1 to 1.4)
   :header-rows: 1
   :widths: 30 12 10 48

   * - ports
     - edge
     - layer
     - place
   * - s_orig_* (67 pins)
     - west
     - M4
     - north half (y 109.7 to 116.1 um)
   * - s_recon_* (67 pins)
     - west
     - M4
     - south half (y 47.1 to 53.4 um)
   * - m_color_* (35 pins)
     - east
     - M4
     - below the result SRAMs and their halo (y 13.4 to 16.6 um)
   * - clk
     - south
     - M5
     - centre (x 95.05 um)
   * - rst_n
     - south
     - M5
     - just east of clk (x 95.63 um)
   * - pclk, presetn, apb_* (83 pins)
     - south
     - M5
     - west of the centre (x 70.1 to 78.0 um)
   * - scan_en, scan_in, scan_out (19 pins)
     - south
     - M5
     - east of the centre (x 101.1 to 102.8 um)

Positions are in die coordinates of the pin file's die (190.080 × 118.800 um), pin
centres. The pins were placed by region: each group
is kept together and in order, at least 0.5 um apart and 2 um from the corners, where the
pin placer finds the shortest wires to the placed logic. Within its region a group then
moved from build to build, by up to 17 um between releases 1.0, 1.1 and a first layout of
release 1.3. The top level connects to the pins of the last release, so from release 1.3
the flow places every signal pin from a pin file, ``flow/pin_positions.txt``, written by
``scripts/pin_positions.py`` from the final DEF of release 1.2, whose pins are those of 1.1.
The regions remain the rule for a new port list, with PIN_POSITIONS set empty. Each
placement, pin and grid step finds its objects by query.

On another die each pin keeps its edge, its layer and its order along the edge, and its
centre is scaled along the edge by the ratio of the die's side to the pin file's and
moved to the nearest free track of its layer. The fast grade's die is 1.0364 times the
pin file's in both directions, so a pin at y 109.7 um on the west edge stands near
y 113.7 um. The floorplan check holds every pin to its edge, layer and order, and to
within 0.5 um of its scaled place.

Spare cells
===========

From release 1.3 the block carries spare cells, so that a late fix to the logic is a
metal-only change: the fix rewires spare cells that already stand in the base layers,
and DRC, LVS and the masks below the metals stay as they are. The spares serve the
function in that way only, and carry no logic until a fix uses them. This section is
the plan for them. The flow builds it in ``flow/spares.tcl`` and the spare check
(``make check-spares``) holds the layout to it.

Mix
---

The mix follows from the fixes that this block is likely to need, among them the
release 1.2 ECO, which gated the carry into the ERRORS adder with a 16-bit all-ones
detect and added rst_sync to the load region gate's enable. Every spare is an LVT cell,
the base flavour, and the flop is the block's own scan flop.

.. list-table:: Fixes and the spares that build them
   :header-rows: 1
   :widths: 30 70

   * - fix
     - built from
   * - gate an increment or a load
     - AND2x2 between the increment and the adder's carry in (or a register's
       enable), with the condition from OR4x1 or AND4x1 detects. The ASAP7 flop has
       only QN, so a 16-bit all-ones detect is an OR of the 16 QN outputs: four OR4x1
       and a fifth to join them, which two islands and a neighbour hold, then an OR2x2
       with the clear and the AND2x2, as in the 1.2 ECO
   * - add a term to a gate enable
     - OR2x2 between the enable net and the gate's ENA pin (as for case R17); an
       active-low term takes an INVx2 ahead of the OR2x2
   * - invert a polarity
     - INVx2; XOR2x1 where the inversion depends on a signal
   * - select between two values
     - AO22x1, with one INVx2 for the complement of the select
   * - add a register
     - SDFHx1 behind the island's ICGx1 (see Spare flops below); an INVx2 gives Q
       from QN
   * - mend hold on a new short path
     - HB1xp67, the delay cell that hold repair uses; BUFx4f as a second stage
   * - drive a longer rewired net
     - BUFx4f
   * - a constant term
     - the island's TIEHIx1 or TIELOx1
   * - any small function
     - NAND2x1 and NOR2x1

The spares are x1 and x2 cells and one BUFx4f. A fix on a net of high fanout, such as
a stall flag copy or a region gate's enable, keeps that net's own driver and adds its
spare logic ahead of it, or takes the BUFx4f.

.. list-table:: One island
   :header-rows: 1
   :widths: 30 14 28 28

   * - cell
     - count
     - width (um)
     - use
   * - TIELOx1
     - 2
     - 0.162 each
     - one ties the inputs of each row
   * - TIEHIx1
     - 1
     - 0.162
     - output open, for a fix that needs a 1
   * - INVx2
     - 2
     - 0.216 each
     - polarity, select complement, Q of a spare flop
   * - NAND2x1, NOR2x1
     - 1 each
     - 0.324 each
     - small functions
   * - AND2x2, OR2x2
     - 1 each
     - 0.324 each
     - gate an increment, add an enable term
   * - OR4x1
     - 2
     - 0.378 each
     - wide detects on QN outputs
   * - AND4x1
     - 1
     - 0.378
     - wide detects on Q
   * - AO22x1
     - 1
     - 0.486
     - 2:1 select, register hold term
   * - XOR2x1
     - 1
     - 0.648
     - conditional inversion, one-bit compare
   * - BUFx4f
     - 1
     - 0.432
     - drive, or a second delay stage
   * - HB1xp67
     - 1
     - 0.216
     - hold
   * - SDFHx1
     - 2
     - 1.350 each
     - add a register
   * - ICGx1
     - 1
     - 0.972
     - clock gate of the island's two flops
   * - island
     - 19
     - 8.802
     - 2.38 um² in two rows of 0.27 um

Count and area
--------------

An island on each cell of an 8 by 5 grid gives 40 islands, 760 cells and 80 flops,
about 1.8% of the 42,045 cells of the synthesized netlist, within the 1 to 2% that
blocks of this kind carry. The islands take 95.1 um², 1.5% of the netlist's
standard-cell area of 6,440.0 um², and 0.4% of the core. The floorplan counts them in
the outline's sum (section Floorplan, Outline).

Places
------

The islands stand on a regular grid over the core, derived from the floorplan. The
core of 192.672 × 118.800 um is cut into 8 columns and 5 rows of 24.08 × 23.76 um, close
to square, and one island stands in each cell, at the legal position nearest the
cell's centre. A position is legal when both rows of the island lie on whole sites of
one row segment each, clear of tap cells, of every macro and its 1 um halo, of every
hold strip (the soft blockages along the SRAM pin edges) with 0.5 um to spare, and of
every pin-access region. A pin-access region is the core edge 8 um deep over the span
of a port or port bus, widened by 4 um at each end, where the port buffers stand. The
flow finds every one of these by query of the database (rows, cells, macros, blockages
and pins), so the plan follows a change of the floorplan.

Cells with standard cells at their centre keep their island there. The others overlap
a macro, and their island moves to the nearest legal rows, out to one cell's size: into
the channels between the SRAMs of each pair and along the SRAMs' edges. Seven islands
then stand in or beside the result pair's channel, where the blend unit writes the
results; that is more than the channel's logic needs, and is left so to keep the grid
regular. Every register and every clock gate, and so every gate enable, must have an
island within 30 um, measured from the register's or gate's centre to the island's
centre along x and y (Manhattan). A rewired net of 30 um adds about 5 fF and a few ps,
little against an 800 ps cycle. The loader channel, the slot ring, the blend unit and
the core register file at the south edge, where the 1.2 ECO placed its cells, lie
within that distance. The figures measured on the release layout are in the release's
run record.

Netlist
-------

The spares are created after the tap cells and before the power grid, with the
floorplan's other fixed cells, so that placement, the tree and repair all see them as
they are. Each spare is named ``spare_<column>_<row>_<n>_<cell>`` and its tie nets
``spare_<column>_<row>_tie_lo0``, ``_tie_lo1`` and ``_tie_hi`` and the island's clock
net ``spare_<column>_<row>_clock``, so that scripts and a later frozen-layout comparison
find them by the one prefix ``spare_``. Every input is tied to the TIELOx1 of its own
row of the island, which gives each tie cell at most about 16 inputs within 4 um, and
every output is left open, except for the clock and scan pins of the island's gate and
flops (see Spare flops). A fix frees an input by cutting its stub from the tie net and
routing it again. The logic gates and tie cells are placed fixed and marked dont_touch,
which keeps them out of repair and sizing, and filler cells fill around them.

Spare flops
-----------

Each island's two SDFHx1 are clocked by the island's ICGx1. The gate's CLK pin is on
the clock root net of ``clk`` before the tree is built, and the tree builder hangs it on
a leaf net like any clock gate. Its output drives the CLK pins of the two flops alone.
The gate's ENA pin is on ``scan_en`` and its SE pin is tied low through the island's
TIELOx1. The cell opens on either pin, but the timer follows ENA only: with ENA tied
low it takes the flops for unclocked in both modes, and leaves the scan hops into and
out of them untimed. In func mode the gate is shut, so the spare flops take no clock
and are not timed. In shift mode it passes the clock and the flops shift like any other.
The gate and the flops are placed fixed but not dont_touch, because a dont_touch cell
stops the tree builder.

Each spare flop has D tied low, SE on ``scan_en``, and SI and QN on a scan chain from
the start, in the tail of spare flops that ends each clk chain (section Modes and scan).
A tail holds the ten flops of one grid column, island by island from north to south, and
the two flops of an island, which share their gate's leaf net, follow one another. A
spare flop's QN drives the SI of the next spare flop or the ``scan_out`` port buffer,
never the SI of a design register, because equivalence can decide no register that reads
a spare flop. Both scan steps keep the tails, the location stitching after global
placement and the tree-order stitching after the tree. The hops into and along each tail
are thus built, timed in shift mode and repaired for hold with the layout. Since the
func constraints do not time them, the hold repair after the tree and the one after
global routing each run a second pass with ``scan_en`` at 1, which times every hop as
shift mode clocks it. Hold does not depend on the clock period.

A fix that puts a spare flop to use rewires its D pin and the enable of the island's
gate, and nothing else. The enable takes either the island's TIEHIx1, for a register
that runs on every clk edge, or the enable of the region that the register joins, which
also freezes it with the stall. In the second case the gate's SE pin moves from the
TIELOx1 to ``scan_en``, so that the gate still passes the clock in shift mode. SI, SE
and the hop from QN stay as stitched, so a used spare flop keeps its place in its tail,
joins scan with no new hop across clock branches, and the chains stay as built. The two
flops of an island share the gate's enable. Where the island's other flop already uses
the gate with another enable, the register takes a hold term instead: an AO22x1 with its
enable as select and the flop's own value (QN through an INVx2) as the held input.

The spare flops count among the gated flops (section Clock gating), and with their gates
shut in func mode their clock costs only the gates' own clock pins.

Clock slew reserve near the islands
-----------------------------------

A fix of the fast grade moves no CLK pin, since each spare flop has its island's gate.
The reserve of release 1.3, in which a fix could move a spare flop's CLK pin onto a
gated leaf net, is kept as a margin for a fix that needs a flop on a particular leaf.
Such a flop adds its pin (0.46 fF at SS) and a wire of up to about 10 um (M2 to M4 have
0.15 to 0.19 fF/um), about 2.5 fF in all. Every leaf net of the tree that a clock buffer
or an SRAM gate drives, and that has a sink within 30 um of an island, must stay within
the 60 ps clock slew limit at SS with that load added at its slowest sink. The reserve is judged for every such net at
once, which is stricter than a fix needs, since a fix adds one flop to one net.

A leaf net that an ICGx1 gate drives directly is held instead to 50 ps at SS, 10 ps in
hand. The same 2.5 fF would cost such a net about 30 ps, because the ICGx1 output
slows by about 11 ps per fF at SS against 3 to 4 ps per fF for a BUFx4f leaf buffer.
On a trial layout of release 1.3 the 11 nets of this kind read 41.4 ps at most and
all were within the 60 ps limit, but two of them read 71.8 and 70.5 ps with the load
added. Keeping them to 50 ps only asks what the tree builder's slew target gives.
The 10 ps allow a spare flop's pin with about 2 um of wire, so a fix moves a spare flop
onto such a net only from an island beside it. Elsewhere it uses the hold term of the
previous section, or takes a flop onto a buffered leaf net of the same region.

The clock check (``make check-clocks``) finds the islands by the prefix ``spare_`` and
the grid of ``flow/config.mk``, and reads the reserve on the final layout. The added
load goes into a copy of the net's parasitics at the slowest sink's node. On the release
1.3 layout 462 buffered leaf nets read 53.6 ps at most with the load, and the 12 ICGx1
leaf nets 39.3 ps.

Checks
------

The spare check (``make check-spares`` on the final layout, and on the placed layout
with the placement checks) holds the layout to this plan: the count by cell type, each
island's contents, rows and fixed status, every tie-off and open output, the island's
gate (ENA on ``scan_en``, SE tied, CLK from the tree of ``clk``, its output on the
island's flops alone), the flops (D tied, SE on ``scan_en``, CLK from their island's
gate, SI and QN on a scan chain and nowhere else, and no QN, taken or not, on the SI of
a design register), the keep-outs, and the distance from every register and clock gate
to its nearest island. ``make check-spares-fault`` runs it on seven bad layouts, and it
must fail on each: a spare flop moved onto a macro, a tie input left open, a spare gate
missing (the faults of release 1.3), a spare flop clocked past its island's gate, a
spare flop's SI taken off its chain onto the tie net, an island gate's ENA taken off
``scan_en`` onto the tie net, and the spare flop that ends a tail moved ahead of the
last design flop of its chain, so that it feeds that register's SI. It failed on each of
the three faults of the island gates when they were added, and on the last one when the
tails were added, while the check without the tail rule passed it. After an ECO the
check takes the ECO's list of the spares that it took (``SPARE_USED``): each listed
spare must be in use and is excepted from the tie-off rule, every other spare is held to
this plan, and a tie cell may tie spare inputs only. With the list it also failed on a
listed spare left tied, an unlisted spare rewired and a functional pin moved onto a
spare tie net. The scan check counts the spare flops among the chain members, fails a
chain in which a design register follows a spare flop or whose tail is not the spare
flops of one column from north to south, and reports the listed ones with their place in
the chain. The floorplan check holds the placed layout's chains to the same tails.
Sign-off's equivalence, structure and gate-level checks run on the final netlist with
the spares in. A metal-only fix can add no antenna diode, and the ASAP7 library has
none; its rewired nets are kept short by the grid, and a long one changes layer to meet
the antenna rule.


Power grid
==========

.. list-table:: Grid
   :header-rows: 1
   :widths: 12 16 36 18 18

   * - layer
     - direction
     - use
     - width (um)
     - pitch per net (um)
   * - M1, M2
     - horizontal
     - followpins on every row edge
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps in VDD and VSS pairs, over the macros to their M4 supply bars
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - straps in VDD and VSS pairs
     - 0.288
     - 5.4
   * - M7
     - vertical
     - signals only, and the landings of the M6 to M9 via stacks
     - 
     - 
   * - M8
     - horizontal
     - straps midway between two M6 pairs, VDD and VSS in turn
     - 1.2
     - 10.8
   * - M9
     - vertical
     - straps, which are the block's supply pins (nine per net)
     - 1.6
     - 21.6

Every macro is crossed by at least one M5 strap of each net, which connects to its
M4 supply bars. The M6 to M9 stacks have two columns of V6 cuts, so that their M7
landing stays within M7's widest allowed shape of 0.64 um (rule M7.W.2). With the
first grid's four columns the deck found 80 such markers in flow run pd-2, and none
in pd-3. The via arrays on V6 to V8 have an explicit cut pitch, because the
generator's default arrays break their spacing rules.

Static IR drop must stay within 3% of 0.7 V, that is 21 mV per rail, at TT with the
power of the workload's busy window and 2.0 mW added to each macro, counted from
ideal supplies at the block's M9 pins. Sign-off's static IR check read 5.49 mV
(0.78%) on pd-3 and 0.79% on pd-4. The macros' internal grids are not in their
abstracts and are left out. In the encoder the drop of the top level's grid adds to
this figure, and the share of each level is given in the Perlis-RCE integration notes.

Sign-off's power analysis of the same window read 31.8 mW at TT on pd-3, of which
20.8 mW is macro power taken from the macros' Liberty views and the 2.0 mW per macro.

Clock tree
==========

The clock enters at the centre of the south edge on M5. Insertion delay must be at
most 350 ps and skew at most 80 ps at each corner, measured at all registers and
macro clock pins by the project's clock check. From release 1.3 the clock slew must stay
within 60 ps at every pin of the tree (buffers, gates, and register and SRAM clock pins)
at SS, TT and FF in both modes, so SS binds. The tree is built with a skew target of 40 ps and a
slew target of 50 ps, a BUFx16f root buffer, BUFx12f trunk buffers and BUFx4f to
BUFx12f leaf buffers. Clock wires are planned with M5's resistance and routed on M4
to M7.

The SRAM clock pins stay on their ICGx4 gates while the tree is built, and the tree
builder balances them through the gates with the registers, rather than on a separate
macro tree. A leaf ICGx1 gate drives its registers directly only up to about 4.8 fF of
pins and wire, where its output edge reaches 60 ps at SS (the Liberty's rise transition
at an input slew of 20 to 80 ps, against about 7.7 fF at TT and 11 fF at FF). The tree's
50 ps aim is reached at about 3.9 fF at SS, and the tree builder buffers below a gate
with more load. A fakeram clock pin is 25 fF, so the SRAM gates are ICGx4. In flow run pd-1 the SRAM
clock pins were taken off for the tree and put back after it. The SRAMs were then
clocked 66 ps after the register mean, with 362 ps of insertion at the SRAMs, because
each gate's own delay came on top of a leaf arrival.

Balanced with the registers, an SRAM samples its inputs as late as the registers that
launch them, and against the SRAMs' 50 ps hold time its data pins then sit a few ps
either side of zero hold slack at FF. The SRAM inputs have over 300 ps of setup slack
at SS and the SRAM outputs over 600 ps, so once the tree is built the buffer that the
tree builder put between each SRAM gate and its pin is taken out and the gate is sized
up to ICGx8DC, which drives the 25 fF pin itself. The SRAMs then sample 14 to 16 ps
earlier at SS. The step is taken back for an SRAM whose pin would see a slower edge
than the tree's 50 ps aim at SS, or which would come more than 55 ps ahead of the
latest register. Moving the gates' inputs up the tree instead gained more, but each
upper net gained a gate and its wire, and its edge at TT reached 74.5 ps against the
60 ps limit.

The tree builder groups the clock gates and the upper buffers by the delay that each
still needs, not by place, and can leave one trunk buffer driving loads from opposite
sides of the core. In release 1.2 one trunk net carried five BUFx12f and two gates on
211 um of wire, and four of its loads read 60.6 to 68.1 ps at SS. In the first release
1.3 layout one BUFx12f at the core centre drove both originals SRAM gates on the north
edge and both result capture gates on the east edge on 167 um of wire. Sized up to
ICGx8DC, whose CLK pin is 5.7 fF against 2.1 fF, the two SRAM gates read 74.7 and
69.2 ps at SS. Once the tree is built, a trunk net whose slowest load reads over 55 ps
at SS on the placement estimate therefore has its loads parted in two by place. The
far group gets a copy of the driver, fed from the driver's own input net and placed
halfway between the driver and that group, so the tree keeps its depth. Placed at the
group, the copy moved the slow wire onto its own input net. The estimate read 1.3 ps
under to 14 ps over the routed slew at the tree's pins, so the 55 ps aim keeps the
routed tree under 60 ps. The SRAM gates are then sized up only where no load of the net
above the gate would see more than 55 ps.

.. list-table:: Clock tree figures of clk
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - figure
     - limit
     - pd-3 (slew target 60 ps)
     - pd-4 (slew target 50 ps)
     - release 1.1 (slew target 50 ps, SRAM gates direct)
   * - arrival at SS, earliest to latest (clock check)
     - 350
     - 242.5 to 274.7 ps
     - 235.9 to 269.7 ps
     - 228.8 to 272.6 ps
   * - mean arrival at the registers, SS (sign-off)
     - 
     - 253.8 ps
     - 250.1 ps
     - 253.9 ps
   * - skew (sign-off)
     - 80
     - 23.6 ps
     - 25.0 ps
     - 18.4 ps
   * - skew with the SRAM pins (clock check, SS)
     - 80
     - 
     - 
     - 43.8 ps
   * - slowest pin of the tree at TT (clock check)
     - 60
     - 59.2 ps
     - 48.5 ps
     - 58.2 ps
   * - register clock slew at TT (sign-off)
     - 
     - 42.0 ps
     - 34.0 ps
     - 32.4 ps

pd-4 carried the tree settings that release 1.1 still uses; its tree had 627 clock
buffers, and the margin to the insertion limit was 80 ps at SS. In release 1.1 the SRAM
pins are the earliest sinks on purpose, so the clock check's skew, which counts them,
grew to 43.8 ps while sign-off's, at the registers, fell to 18.4 ps. Its slowest tree pin
at TT is the input of a trunk buffer on the 211 um net of five BUFx12f and two gates
described above, within the limit by 1.8 ps at TT and over it by 8.1 ps at SS.

.. list-table:: Clock tree of release 1.3, by the clock check on the record run of commit 80768b5
   :header-rows: 1
   :widths: 40 10 16 16 16

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - arrival, earliest to latest
     - 350
     - 211.0 to 266.9 ps
     - 156.0 to 196.0 ps
     - 125.9 to 157.7 ps
   * - skew with the SRAM pins
     - 80
     - 55.9 ps
     - 40.0 ps
     - 31.8 ps
   * - slowest pin of the tree, both modes
     - 60
     - 51.3 ps
     - 41.0 ps
     - 37.6 ps

In that layout the trunk step copied three drivers, whose nets had read 66.9 to 70.8 ps
at SS on the placement estimate. Bank 1's three SRAMs are clocked straight from their
sized-up gates. Bank 0's keep ICGx4 and the tree's buffer, since its originals and
result SRAMs would come 56.9 and 55.9 ps ahead of the latest register and the net above
its reconstructed SRAM's gate would see 55.2 ps. The slowest pins are the CLK pins of
the slot ring's ICGx1 gates on one BUFx12f leaf net. Hold repair placed 928 hold cells
(run record Release 1.3).

Timing budgets
==============

Setup and hold are met at SS (0.63 V, 100 C) and at FF, with 28 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation as early and late derates on cells
and nets. The fakeram views are typical only. The macros' cell delays therefore take
a 10% derate, and every path through an SRAM is an estimate. At 943 ps sign-off read a
worst setup slack of +42.5 ps at SS and a worst hold slack of +6.9 ps at FF on pd-3,
and +32.6 ps and +6.9 ps on pd-4.

Port delays count from the mean clock arrival at the block's registers. A budget
therefore does not depend on where its register sits in the tree. The port registers
must arrive within sign-off's window around that mean. Each input reaches a register,
or the enable of the clock gate in front of one, through a few gates at most (an input
or output skid, a stall flag or an APB register). Each output comes from a register,
through at most one gate that masks it with a reset copy or a valid bit
(m_color_tvalid, m_color_tlast, apb_pready and apb_pslverr).

The inside share of a port path is the period less the outside delay, the setup
uncertainty, the on-chip variation of the clock paths and the port skew. The launch
clock is taken late and the capture clock early, by 5% each, so the clock paths cost
about a tenth of the mean arrival, 24.6 ps at the 246.0 ps of the release 1.4 layout at
SS (Perlis-RCE integration notes, section Clocks). The port skew is the largest distance
of a port register's arrival from that mean, and read 25.8 ps in release 1.4 (run record
of release 1.4), against 15.4 ps on pd-3. The inside path itself takes the 5% late
derate, so its delay at SS may be at most the share divided by 1.05. Sign-off measures
the mean arrival and the port skew again on each layout.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - outside delay
     - clock
     - inside share
   * - s_orig_*, s_recon_* (in and out)
     - 380 ps
     - clk
     - 800 - 380 - 28 - 24.6 - 25.8 = 341.6 ps
   * - m_color_* (in and out)
     - 420 ps
     - clk
     - 800 - 420 - 28 - 24.6 - 25.8 = 301.6 ps
   * - scan_in and scan_out of chains 0 to 7, func mode
     - 400 ps
     - clk
     - 800 - 400 - 28 - 24.6 - 25.8 = 321.6 ps
   * - apb_*, and scan_in and scan_out of chain 8 in func mode
     - 5 ns
     - pclk
     - 10 - 5 - 0.028 = 4.97 ns
   * - scan_* (shift mode)
     - 5 ns
     - clk or pclk, 10 ns
     - 4.97 ns

The shares of 10 ns leave out the clock paths and the port skew, which are small against
them. The clk scan ports take half the clk period in func mode, as in shift mode. The
stream and APB ports keep their func budgets in shift mode. rst_n and presetn have no
budget and are timed only by the 800 ps maximum delay to their synchronizers (section
Clocks and crossings). Drivers are BUFx2_ASAP7_75t_R, and loads are 4 fF, 8 fF on the
color stream.

.. list-table:: Internal paths named by the requirements
   :header-rows: 1
   :widths: 30 70

   * - path
     - measure
   * - stall flags to all leaf gate enables
     - one flag copy per region, its flops placed by the pins that they sample, and only
       a small OR between the copy and the enables
   * - query broadcast to W lanes
     - a registered copy of the query for each half of the array
   * - accumulator update
     - slot chosen by index mod S so that the ring does not shift, one-hot registered
       select, and the add as the only logic before the slot register
   * - retire read
     - the slot registers read through a one-hot select registered with the wipe
       select, one cycle after the retire (section Accumulator slots)
   * - walk step loop
     - heads in dedicated registers, and the compare drives only the pointers, the
       window shift and the head enables
   * - region gate enables
     - a dedicated flop per region and the OR with its reset copy, because the gate
       sees the clock about 210 ps earlier than its flop
   * - SRAM read to capture
     - 218 ps typical clock-to-output, 240 ps with the 10% derate, so the read data
       is registered before any lane logic

The fakeram inputs need 50 ps of setup and 50 ps of hold in their typical view,
which stands for all corners. In release 1.0, hold repair buffered most macro inputs,
and also the scan SI pins, whose hops from the previous flop crossed between branches of
the clock tree: its routed layout held 6,396 hold buffers, 4,756 of them on scan inputs
and 568 on SRAM inputs (run record Hold buffers of release 1.0). The flow now stitches
the scan chains in clock tree order, clocks each SRAM from its own gate without a
buffer between, and lets hold repair use the library's delay cells HB1xp67 to HB4xp67
(LVT, 11 to 30 ps at FF), which stay out of synthesis, the clock tree, design repair and
setup repair. Hold is repaired after the tree and again after global routing, each time
after setup and only at the ends below the 10 ps margin; the margin covers the up to
5.7 ps that an end lost from the global-route estimate to its extracted wires and leaves
about 6 ps of hold at sign-off for the top level's flat timing.

On the fast grade's first full pass two ends from ``scan_in[0]`` lost 11.5 ps from that
estimate and missed hold at FF by 1.5 ps in both modes. The routed database therefore goes
through a hold ECO before the final stage (``flow/hold_eco.tcl``). It extracts the routed
wires with the open extractor as sign-off does (``flow/extract.tcl``: the platform's rules
and the via resistances of its RC file), gives every end under 5 ps of hold at the fast
corner, in the functional mode and with ``scan_en`` at 1, delay cells placed with every
other cell locked, routes the changed nets again, extracts again, and stops if an end stays
under its margin, setup breaks or the router leaves a violation. The router's own
extraction, used at first, read net capacitance about 15% above sign-off's and hold up to
3.5 ps better on the worst ends; on sign-off's extraction the ECO reads hold 0.18 to 0.31 ps
better than sign-off (``make hold-correlation``, which fails beyond 1 ps). Nearly all of
that is the port reference: the constraints count the port delays from the register nearest
the mean clock arrival, and the ECO, which times both corners in one session, takes the
register nearest the mean at both at once, while sign-off times each corner and mode in a
session of its own and takes the one nearest the fast corner's mean. On the release 1.5
layout (record run of commit 2083e2d) the ECO's register arrives 0.19 ps (func) and 0.29 ps
(shift) later at FF than sign-off's, so every port input launches that much later in the
ECO's timing; the ECO's table records its register and the check sets it beside sign-off's,
which leaves the port-launched ends within 0.1 ps of sign-off. The 5 ps margin covers that
and leaves the top level some ps at the block's ports: on the release 1.5 layout, 8 delay
cells took hold at FF from -1.2 ps, as the ECO read it, to +5.7 ps at sign-off.

LVT is the base library. SLVT may be used on at most 25% of the cells, for the
product's leakage budget, and is counted by the project's Vt check, which read 5.47%
(2,693 of 49,273 cells) on the routed netlist of pd-3, 3.44% on release 1.0 and 8.33%
(3,600 of 43,204) on release 1.1. SLVT leakage also counts in the idle power ratio.

Synthesis estimates the timing with the 5% late derate of the constraints and prices
SLVT at 0.3 over LVT, against a default of 0.04, so that it takes SLVT only for paths
that LVT cannot meet. On the fast grade's RTL this gave 569 SLVT cells of 42,045 (1.4%),
against 3,797 of 41,568 without the price. At 943 ps and without the price, synthesis
mapped about 7 to 8.5% of the cells to SLVT. Timed global placement and the repairs
after it swap cells between LVT and SLVT in both directions. How many end as SLVT moved
by several points with small changes that had nothing to do with the paths: on one
placement of release 1.3, setup margins of 4, 5 and 6 ps in the repair after the tree
left 11.80, 8.95 and 12.20%. The rise from 1.0 to 1.1 came from the same repair taking
back 928 SLVT cells instead of 2,721, and no single change of 1.1 explains it. An SLVT
cell leaks about ten times its LVT twin at TT and one drive step up about twice, so from
release 1.3 sizing takes no cell that leaks more than twice the one it replaces, from
placement on. Sizing can still step up a drive or swap back to LVT, but SLVT comes only
from synthesis and from new cells of the repairs. The figures of the release layout are in
its run record.

The block is one flat level. Flat timing across a hierarchy therefore does not apply,
and sign-off times the block as it stands.

Fast grade
==========

Release 1.5 is the fast grade of the block. It has the function of release 1.4, CORE[3:2]
included, with ``clk`` at 800 ps (1.25 GHz) in func mode, and a layout of its own from RTL.
Release 1.4 remains the 943 ps grade and is rebuilt at its own commit (e9899f0). The fast
grade is signed off with ``signoff/rce-fast.toml`` and its limits. The sections above
describe the fast grade. This section gives its targets, the trial at 800 ps that set its
changes, and what differs from release 1.4.

Targets
-------

.. list-table:: Targets of the fast grade
   :header-rows: 1
   :widths: 30 70

   * - target
     - limit
   * - clk, func mode
     - 800 ps at SS (0.63 V, 100 C), hold met at FF, with 28 ps of setup and 8 ps of hold
       uncertainty and 5% on-chip variation
   * - pclk, and clk in shift mode
     - 10 ns
   * - port budgets (outside delay)
     - 380 ps on s_orig_* and s_recon_*, 420 ps on m_color_*, 5 ns on apb_* in both modes
       and on scan_* in shift mode, and half the clk period (400 ps) on the scan ports of
       chains 0 to 7 in func mode
   * - clock tree of clk
     - insertion at most 350 ps, skew at most 80 ps, and slew at most 60 ps at every pin of
       the tree at SS, TT and FF
   * - SLVT share
     - at most 25% of the cells
   * - idle to full-load standard-cell power at TT
     - at most 15% at 1.25 GHz, with the idle run and the workload run
   * - flops behind a clock gate
     - at least 90%
   * - static IR drop
     - at most 3% per rail
   * - signal layers
     - M1 to M7
   * - chunk latency
     - at most 1,650 cycles for a full 512/512 chunk, with bit-exact output and every
       register frozen one cycle after the registered stall
   * - outline
     - 1.6:1 at 54% starting utilization from the fast grade's RTL freeze, with the pins
       on the same edges and in the same order as in release 1.4

Only the clk period, the func-mode budget of the clk scan ports (471 ps at 943 ps) and the
outline differ from release 1.4. At 943 ps the inside shares of the port paths were taken
as the period less the outside delay and the setup uncertainty alone (535 ps on the input
streams, 495 ps on the color stream, 444 ps on the clk scan ports). The shares of section
Timing budgets also take off the clock paths and the port skew, 50.4 ps in all.

Trial at 800 ps
---------------

The trial placed the RTL of release 1.4, CORE[3:2] folded in, with the outline and flow
of release 1.4, and timed it at SS after the clock tree with propagated clocks,
placement parasitics, scan flops and clock gates (``make timing-cts``, which sorts every
failing endpoint into the classes below with ``scripts/path_classes.py``). Synthesis had
estimated the period missed by 27 ps on 40,001 cells. Before the repair after the tree
392 endpoints failed. After it none failed, with a worst setup slack of +6.8 ps, from
``u_apb.req_addr[1]`` to ``u_core_regs.errors[15]``, and a worst hold slack of +10.0 ps at the fast corner.
Every class but the window registers is mended in the RTL or in the flow.

.. list-table:: Path classes of the trial at 800 ps, before the repair after the tree
   :header-rows: 1
   :widths: 18 12 12 58

   * - class
     - failing endpoints
     - worst slack (ps)
     - means
   * - min-tree
     - 65
     - -102.9
     - one more register level in the tree of each search array
   * - divider stages
     - 125
     - -96.4
     - eight single-bit non-restoring divider stages in place of five stages of two
       restoring bits
   * - blend
     - 108
     - -75.2
     - a partial product stage that splits the multiply by Df, and Cf taken as digit
       selects (worst paths from ``u_blend.delay_count`` into ``product_color``, and from
       the originals read data into ``ratio_num`` at -64.9 ps)
   * - port paths
     - 16
     - -63.3
     - the latency counter run from registered chunk flags alone (worst path from
       m_color_tready into the enable of its output register's gate), and the stall flag
       flops placed by their own pins
   * - slot retire read
     - 20
     - -52.8
     - a one-hot read select registered with the wipe select, and the slot registers read
       one cycle later
   * - distance lane
     - 57
     - -44.0
     - a register between the squares and the saturating sum
   * - window registers
     - 1
     - -25.7
     - none in the RTL. The repair after the tree met the path from
       ``u_sequencer.head_b_key`` into the backward array's pending data gate.
   * - clear and ERRORS
     - 0
     - +6.8 after the repair
     - a registered request and clear decode and a registered all-ones flag in the core
       register file

The walk step loop, the SRAM reads into their capture registers and the region gate
enables had no failing endpoint.

The same timing on the RTL freeze, with the stall flags placed by their pins, left 7
failing endpoints before the repair after the tree, and none after it, with a worst setup
slack of +27.8 ps and a worst hold slack of +10.0 ps. No endpoint failed in the classes
min-tree, divider stages, blend, slot retire read, window registers, clear and ERRORS,
and walk step loop.

.. list-table:: Failing endpoints on the RTL freeze, before the repair after the tree
   :header-rows: 1
   :widths: 18 12 12 58

   * - class
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - port paths
     - 2
     - -57.1
     - m_color_tready into the enable of the output skid's head gate
   * - loaders
     - 1
     - -40.7
     - ``u_walk_flags.out_held_q`` into the enable of a stage gate of the originals
       loader. The flag now stands at the east edge, and its stall crosses the die in
       the next cycle.
   * - distance lane
     - 4
     - -33.4
     - a window position register into ``far_q``, the differences stage

.. list-table:: Paths named by the design review, on the RTL freeze before repair (ps)
   :header-rows: 1
   :widths: 52 16 32

   * - path
     - RTL freeze
     - release 1.4 RTL at 800 ps
   * - D of the stall flag flops from their ports
     - +187.2, +167.3
     - +25.3, +42.2 (trial)
   * - ``rst_edge`` into ERRORS
     - +381
     - about -87 (estimate)
   * - request payload into its first registers on clk
     - +431.7 into ``ack_rdata``, +509.7 into ``clear_command``
     - about -41 into ERRORS (estimate)

The estimates were made from the 943 ps slacks of release 1.4 (design review case G4).

Pipeline stages
---------------

Every new register of the walk, search, slot and blend regions stands behind a leaf gate of
its region, whose enable carries the region's stall flag copy. A stall in cycle c holds the
register at the edge that ends cycle c, together with the registers before and after it, so
the stage keeps its item until the stall ends. The stall is forced low in reset and the
synchronized reset is in the enable of each gate in front of a control register, so the
stage's valid bits are reset at the first edge of reset (section Clock gating). A new
register therefore adds one unfrozen cycle to the latency of its pipeline and nothing to the
freeze rule, and the freeze check reads it with no new exception.

.. list-table:: Changes to the RTL of release 1.4
   :header-rows: 1
   :widths: 32 16 26 26

   * - change
     - unit
     - latency
     - freeze
   * - squares registered (three squares of 11 bits, since bit 1 of a square is always
       0), with the lane's far, valid and tag bits
     - distance lane, both arrays
     - one cycle more search latency
     - the lane gates of its array
   * - a third tree stage, registering levels 2, 3 and 4 of the four levels
     - min-tree, both arrays
     - one cycle more search latency
     - the tree gates of its array
   * - read select registered with the wipe select, and the read stage of the retire
     - slot ring, sequencer
     - one cycle more drain
     - the slot ring's gates and the sequencer's walk control gate
   * - partial product stage
     - blend unit
     - seven blend stages after the issue stage (six in release 1.4)
     - the blend unit's gates
   * - eight single-bit non-restoring divider stages, one divider for the three
       channels
     - blend unit
     - eight divider stages (five in release 1.4)
     - the blend unit's gates
   * - latency counter run from the registered chunk flags, its output register and gate
       removed
     - sequencer
     - none to the chunk
     - not frozen, with the latency counter
   * - request taken one edge before it is acted on, with a registered clear decode, and
       a registered all-ones flag of ERRORS
     - core register file
     - none to the chunk
     - not frozen, with the counters

The stages add 1,516 flops to the search (1,344 in the lanes' square stage, 111 in the
min-trees, 31 in the arrays' payload and 30 in the sequencer's token line) and 592 to the
blend unit (165 in the divider). The Cf read is still issued two stages ahead of the
stage that waits for Cf, now the partial stage, so the hold logic of section Memories
compares the banks of the delay and partial stages, and two words remain enough. Nothing
else depends on the depth of the blend unit: its busy flag takes every stage's valid, and
the argument for the two-beat output skid is unchanged.

In release 1.4 the latency counter started from the accepted first input beat, taken from
the stream ports through logic, and an output register under its own gate took the count
at the accepted last output beat, whose gate enable came from m_color_tready. The fast
grade's counter runs while the registered chunk flag is set, holds its value in the done
cycle and is cleared after it, and LATENCY reads the counter itself. Its gate's enable is
the registered chunk and done flags, or the reset. Start and stop are both seen one edge
later than before, so LATENCY keeps its value and is read in the same cycle. An
equivalence run of the old and the new sequencer (abc pdr, not among the project's checks)
found latency and latency_valid equal.

In release 1.4 the core register file acted on a request at the first clk edge after the
one at which it saw req through the synchronizer, and the request payload passed the clear
decode into ERRORS and the read select into ``ack_rdata`` in that cycle. The fast grade
takes the request at that edge and acts at the next (section Core register file), so ack,
the clear and the read sample all move one clk edge, 800 ps, later, and a core access may
complete one pclk cycle later. ERRORS and both flags of CORE[3:2] are cleared by the same
clear, so the invariant of section Release 1.4 ECO holds as before. In the errors run the
meeting sweep read ERRORS 0, 0, 0, 1, 2, 2 over its six steps, against 0, 0, 1, 2, 2, 2
with the register file of release 1.4, since the clear lands one clk edge later against
the APB access. Exactly one step still leaves ERRORS at 1, with CORE[3] alone set.

Search latency and slots
------------------------

The search latency is L = 7 unfrozen cycles (5 in release 1.4), the sum of named stage
counts of the package: one broadcast stage (the query registers), three lane stages
(differences, squares, sum) and three tree stages. The search array takes the depth of its
tree as L less the broadcast and lane stages, and elaboration stops if the distance lane's
stage count is not 3 or the broadcast count not 1. In release 1.4 the depth was L - 3, a
rule that holds only with two lane stages. The retire token line keeps L + 1 stages, so a
retire still reaches the ring one cycle after the last possible match (r = 1), and S = 20
meets the condition of section Accumulator slots.

Both faults below are run by sign-off as fault copies of the fast grade's configuration,
and the testbench must print BENCH FAIL on each.

``tests/faults/retire_wiped_slot.patch`` reads the ring's next-value logic in the read
cycle, where the slot has already been wiped. The testbench failed on it (BENCH FAIL, 0 of
12 items) with wrong beats in every case, from 2 of 515 in the saturated case to 3,380 of
3,815 in the workload. The match-dense chunks are those of the saturated case (512 matches
on R[0]), chunk 2 of the edges case and the workload's point with 467 matches. The
saturated case as first generated for W = 16 left R[0] of chunks 0 and 1 at the common
color, so the fault showed there in chunks 2 and 3 only. The case is now generated with
the neighbour color at the start of R[0]'s window, and the generator checks that R[0]'s
output differs from the common color.

``tests/faults/tree_depth_old.patch`` takes the tree depth from the old rule with the
third lane stage in place. The tree then has four stages, each result arrives 8 cycles
after its query, one cycle later than L, and a slot retires in the cycle of its last
possible match (r = 0), which the ring gives to the next occupant. The testbench failed on
it (8 of 16 items passed). In the workload run the color sink found beat 578 as 00780bb7
where 007809b7 was expected, and the runs gaps, backpressure, the reset runs, errors and
reset_sweep failed too. The freeze check passes on it, since it does not judge function.

Chunk latency
-------------

.. list-table:: Terms of the chunk latency against release 1.4
   :header-rows: 1
   :widths: 14 28 28 30

   * - term
     - fast grade
     - release 1.4
     - change
   * - T_fill
     - W/2 + 9
     - W/2 + 9
     - none
   * - T_walk
     - N_steps
     - N_steps
     - none
   * - T_drain
     - min(W/2, Nr) + L + 4, with L = 7
     - min(W/2, Nr) + L + 3, with L = 5
     - the slot read, and L
   * - T_blend
     - Nr + P_b + 2, with P_b = 15
     - Nr + P_b + 2, with P_b = 11
     - P_b

Against release 1.4 the fast grade adds L - 5 = 2 cycles of search, one cycle of slot
read and P_b - 11 = 4 cycles of blend, 7 in all. A disjoint full chunk takes
17 + 1,023 + (12 + L) + (514 + P_b) = 1,566 + L + P_b = 1,588 cycles against 1,581, and the
margin to 1,650 falls from 69 to 62 cycles. Every chunk of the measured table of section
Chunk schedule took exactly 7 cycles more than in release 1.4.

Stall flags
-----------

In release 1.4 the placer put each stall flag copy near the region that it stalls, so one
input of each copy crossed the die within the port budget (design review case G3). The
fast grade places the flag flops at their pins (section Stall and freeze). In the layout
of the RTL freeze each out_held_q stood 3.0 to 5.3 um from the m_color_tready pin, and
each in_gap_q 34 to 36 um from each of the two valid pins, which are 63 um apart. The
flags' D paths from their ports kept +187.2 and +167.3 ps before the repair after the
tree, against +25.3 and +42.2 ps in the trial. The loaders path of the table above is the
cost: the wire across the die now lies in the stall's cycle.

Crossings, resets and proofs
----------------------------

Every maximum delay of the constraints is one clk period, 943 ps in release 1.4 and 800 ps
in the fast grade (section Clocks and crossings). In the timing after the tree of the RTL
freeze the reset ports into their first stages kept +448 to +643 ps, the levels into
first stages +664 to +685 ps, the request payload into clk +432 ps and the read payload
into pclk +666 ps.

The minimum reset length stays 40 ns, which is 50 clk cycles at 800 ps against 42 at
943 ps, and each of the needs of section Resets falls by the shorter clk period. The
testbench's mid-traffic and sweep resets are 40 ns (50 clk and 4 pclk cycles) and its
power-up reset 60 ns (75 clk cycles). The four-state reset check with a 0.8 ns clock and
40 ns resets checked 1,180 clk cycles and passed.

The reset starts of section Resets (``make powerup``, 200 starts of each kind at a
0.8 ns clock) passed in every start. On the fault copy whose load gate ignores rst_sync
(``make powerup-fault``), 9 of 200 starts of both resets together and 10 of 200 starts of
rst_n alone failed, each on a TREADY still high at the fourth clk edge of rst_n low. No
start of presetn alone failed there, as that reset does not reach the load gate. In 77 of
the 200 starts of rst_n alone no access was in flight at the first pclk edge of the reset,
and a core read issued then ended with apb_pslverr, as required. A control run that draws
the random state but leaves the reset out failed in 20, 20 and 17 of 20 starts of the
three kinds. The 600 starts took 98 s at four jobs, and 96 s on the fault copy.

The handshake proofs of release 1.4 let each pclk period last 10 or 11 clk periods and
held each reset for 42 clk edges. At 800 ps they take 11 to 13 clk periods and 50 clk
edges (section Clocks and crossings), with depths of 1,200 steps for power-up and 180 for
a reset exit. apb_side, power_up (224 s) and reset_exit passed, and the covers were
reached as expected: reach_power_up at step 519, reach_reset_exit at step 104,
short_reset (a reset of 25 clk edges with 2 pclk edges) at step 54 and slow_clock at
step 192.

The flag proof and its two fault copies of section Release 1.4 ECO, Verification, run on
the RTL among the project's checks (``make flags-proof flags-proof-faults``), with the
counter proof and its fault. The register file's proofs run to a depth of 6 in place of
4, with a new assertion on the all-ones flag (``full_detect``). The flag proof passed
(flags, invariant, meeting, 9 of 9 covers and 5 of 5 meeting covers). It failed
on ``flags_from_pulse`` (orig_set and the invariant at step 4, orig_flag at step 7) and on
``flags_swapped`` (orig_set and recon_set at step 4, orig_flag and recon_flag at step 7).
The counter proof passed with 8 of 8 covers and failed on ``errors_wrap`` at
errors_saturate alone.

Outline
-------

The fast grade's outline is derived as in section Floorplan, Outline, from the synthesized
netlist of its RTL freeze: a core of 192.672 × 118.800 um and a die of
196.992 × 123.120 um, at 54.21%. In the core of release 1.4 (185.760 × 114.480 um) the
same netlist would start at 58.35%, outside the one point around 54% that the floorplan check
allows (design review case G1). The die grows by 7.4%, from 22,581.5 to 24,253.7 um², and
its area is a goal of the fast grade's sign-off configuration from the freeze. The pins
keep their edges, layers and order, scaled along their edges (section Pins), and the
macros keep their sides, orientations and channels.

Spare flops and scan
--------------------

In releases 1.3 and 1.4 the spare flops hung on leaf nets of the tree with SI tied low
and stood off the chains. A fix stitched a used flop into the chain of a neighbour on its
own leaf, or moved its CLK pin onto a gated leaf net, and a flop that a fix put behind a
gate would have joined scan with a hop across clock branches (design review case G6).
The fast grade gives each island an ICGx1 and puts the spare flops on the chains from
the start (section Spare cells). An island holds 19 cells and the block 760 spares.

With the gate's ENA tied low, an early sign-off run failed its constrained check on 62
endpoints, since the timer took the spare flops for unclocked in both modes. With ENA on
``scan_en`` the check passes. On the trial layout of the flow with the island gates, the
shift-mode hold at FF on the spare hops read +3.0 ps into a spare flop (``scan_in[0]`` to
``spare_0_0_1``) and +11.8 ps out of one after routing, against -19.1 and -12.8 ps before
the hold pass with ``scan_en`` at 1, which placed 9 hold cells after the tree. The chains
there held 1,099 and 1,100 flops (8,848 scan flops with the 80 spare flops, on the RTL of
release 1.4), and the gated share read 99.42%.

On the first layout of the fast grade's RTL the spare flops still stood among the
design's flops, and sign-off's equivalence left 6 of 10,906 registers undecided. The
spare check with the tail rule fails that layout on six spare flops, the five that
equivalence named among them, whose QN fed the SI of ``u_blend_flags.in_gap_q``,
``u_core_regs.armed``, ``u_out_skid.tail_valid``, ``u_out_skid.tail[24]``, bit 89 of
bank 0's result SRAM capture register and ``read_done`` of bank 1's result SRAM. With the
tails of section Modes and scan, equivalence proved the next states of all 10,900
registers that it compares, since no compared register reads a spare flop any more. The
chains held 1,365 and 1,366 flops, the design parts 1,355 and 1,356. After the tree the
hops from the design parts into their tails measured 14.4 to 92.0 um and the tails 95.3
to 115.4 um (Manhattan, cell centre to centre). The shift-mode hold at FF on the routed
layout read +19.5 ps at worst into a tail, +9.1 ps between spare flops and +16.2 ps from
a tail to ``scan_out``.

Tall derivative
===============

The tall derivative is the fast grade of release 1.5 laid out for a tall slot of the
encoder, whose height is 1.6 times its width. The geometry coder abuts its north edge, and
the attribute coder sits one block away to the south. The derivative is built from the
fast grade's RTL freeze (commit 0353512) without change and keeps its function, clocks,
modes and constraints, and every target of section Fast grade, Targets at 800 ps. The
outline target takes the form of the slot: the die's height is 1.6 times its width, at 54%
from the same synthesized netlist, with the pins on the edges given below. Only the
layout differs: the outline, the pins, the macro places, the count of power straps, the
clock trunk, the spare grid and the scan order. The sections above hold for the derivative
wherever this section does not replace them.

The sizes of this section are derived from the outline procedure, the macro abstracts and
the layout's settings. The figures measured on the tall layouts, its first full pass among
them, stand in the run record Tall derivative, first full pass.

Outline
-------

The outline is derived by the procedure of section Floorplan, Outline, from the fast
grade's synthesized netlist, with the die's height 1.6 times its width
(``CORE_ASPECT_RATIO`` 1.6) and the same core margin of 2.16 um. The cells, the scan swap,
the spare islands and the macros take the same area as in the fast grade. The tap estimate
follows the rows, and the tall core has more and shorter rows, each with two end caps.

.. list-table:: Outline of the tall derivative from the fast grade's synthesized netlist
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells, scan swap, spare islands and macros, as in section Floorplan,
       Outline
     - 12,292.9 um²
   * - tap cells (4,290 estimated)
     - 125.1 um²
   * - total
     - 12,418.0 um²
   * - core area at 54% utilization
     - 22,996 um²

The core height is snapped to 192.240 um (89 steps of 2.16 um, 712 rows), the die width
follows as (192.240 + 2 × 2.16) / 1.6 = 122.850 um, and the core width of 118.530 um lies
on the site grid (2,195 sites). This gives a core of 118.530 × 192.240 um (22,786 um²) and
a die of 122.850 × 196.560 um (24,147.4 um², its height 1.6 times its width), at 54.50%
utilization, within the floorplan check's one point of 54%. ``make tall-outline`` printed
this outline from the fast grade's synthesized netlist, and the first full pass was laid
out on it. It is frozen in ``FROZEN_CORE`` of the tall settings (core 118.530 × 192.240 um,
die 122.850 × 196.560 um), and its die area is to join the tall limits as a goal.

Macros
------

.. list-table:: Macro placement of the tall derivative (core coordinates of the lower-left corner, um)
   :header-rows: 1
   :widths: 22 36 10 16 16

   * - macros
     - place
     - orient
     - bank 0
     - bank 1
   * - originals, fakeram_256x64
     - west column, flush with the west edge, bank 0 flush with the north edge and bank 1
       abutting it below, 0.096 um apart
     - MY
     - (0, 150.24)
     - (0, 108.144)
   * - reconstructed, fakeram7_256x34
     - east column, flush with the east edge, bank 0 flush with the north edge and bank 1
       abutting it below, 0.096 um apart
     - R0
     - (109.60, 150.24)
     - (109.60, 108.144)
   * - results, fakeram_256x128
     - flush with the south edge, bank 0 in the west column and bank 1 in the east
       column, each flush with its side edge
     - MY (bank 0), R0 (bank 1)
     - (0, 0)
     - (101.81, 0)

Every pin edge faces the centre. The west column is mirrored so that its pins face east,
and the east column stands in R0 with its pins facing west. The halos and hold strips are
those of section Floorplan, Macros.

Each column holds 42 + 42 + 84 = 168 um of macros in the core height of 192.24 um, which
leaves 24.24 um. A gap between two macros is either closed or holds a tapped row of 14 um
and two halos of 1 um, 16 um in all (the hold strips lie along the pin edges and take
nothing from it). Two open gaps would need 32 um. A 16 um gap between the two banks brings
the column to 184 um and leaves 8.24 um above the result SRAM, again under 16 um, so no
spacing of three macros passes. The banks of each north pair therefore abut along their
pinless edges, and all but 0.096 um of the 24.24 um lies between bank 1 and the result SRAM
of the column, 22.144 um of rows inside the halos.

The abutted banks stand two M4 tracks (0.096 um) apart rather than flush. A fakeram's M4
blockage covers the whole macro and is wide metal, which needs 0.072 um to any other M4
shape, and its lowest pin lies 0.048 um above its lower edge. Flush, the wire to bank 0's
lowest pin passed 0.048 um from bank 1's blockage (two spacing markers in the first full
pass), and one track apart the two blockages broke the same rule. The gap holds no row,
so no cell can stand in it, and the floorplan check counts such a gap as abutment.

The rows between the columns, clear of the halos and hold strips, are about 90.5 um wide
beside the north pairs (118.53 - 16.72 - 8.93 - 2 - 0.21 - 0.12) and about 82.7 um between
the result SRAMs (118.53 - 2 × 16.72 - 2 - 2 × 0.19). All signal pins stand over these
spans (section Tall derivative, Pins), since a pin over a macro flush with the edge would
leave its port buffer no rows.

Data flows from north to south. The units are not held to regions. The macros that they
read and the pins that they serve draw them to the places below, given as the mean place of
each unit's named cells, most of them registers, in the final layout of the tall
derivative's record run (run record Tall derivative, first full pass), in die coordinates
(``scripts/unit_places.py``).

.. list-table:: Places of the units
   :header-rows: 1
   :widths: 34 46 20

   * - unit
     - place
     - mean, um
   * - originals loader
     - north-west, beside the originals SRAMs, under the input pins
     - (22.9, 170.9)
   * - reconstructed loader
     - north-east, beside the reconstructed SRAMs
     - (102.7, 166.5)
   * - forward search array
     - centre, west side, beside the originals
     - (48.3, 141.8)
   * - backward search array
     - centre, east side, beside the reconstructed points
     - (85.3, 135.7)
   * - sequencer
     - centre, between the arrays
     - (56.1, 126.3)
   * - slot ring
     - south of the arrays, between the result SRAMs
     - (69.2, 72.8)
   * - blend unit
     - south centre, between the result SRAMs
     - (48.5, 34.1)
   * - output skid
     - south edge, by the color pins
     - (45.2, 7.6)

The Cf reads of the blend unit cross from the originals at the top of the west column to
the south centre, about 123 um from bank 1 and 165 um from bank 0, and the address to bank 0
runs about 200 um. In release 1.5 the same reads ran 145 to 178 um, and the paths through
the SRAM outputs were far from critical. The stall flag flops follow their pins by the rule
of section Stall and freeze: out_held_q stands at the south edge by m_color_tready, and
in_gap_q at the north edge between the two valid pins.

Pins
----

.. list-table:: Pin regions of the tall derivative (PIN_REGIONS, span in um from the centre of the edge, towards the east)
   :header-rows: 1
   :widths: 34 12 10 44

   * - ports
     - edge
     - layer
     - span
   * - s_orig_* (67 pins)
     - north
     - M5
     - -40 to -1
   * - s_recon_* (67 pins)
     - north
     - M5
     - 1 to 40
   * - scan_en, scan_in, scan_out (19 pins)
     - south
     - M5
     - -40 to -22
   * - m_color_* (35 pins)
     - south
     - M5
     - -20 to -1
   * - clk
     - south
     - M5
     - 0
   * - rst_n
     - south
     - M5
     - 0.5 to 3
   * - pclk, presetn, apb_* (83 pins)
     - south
     - M5
     - 4 to 40

The edge centre is at x 61.425 um, and every region lies within the centre spans of
section Tall derivative, Macros (x 21.4 to 101.4 um). The streams enter over the loader,
originals west of reconstructed points. The colors leave just west of ``clk``, nearest the
blend unit, with the scan ports west of them and ``rst_n``, ``pclk``, ``presetn`` and APB
east of ``clk``. Each region is placed as one ordered group, at least 0.3 um apart and
2 um from the corners. At the fast grade's 0.5 um the 83 pins of the APB group would need
41 um of their 36 um span. The pins were placed by region in the first full pass and are
frozen in the tall derivative's pin file, ``flow/pin_positions_tall.txt``, written from that
pass's final DEF by ``scripts/pin_positions.py`` (``PIN_POSITIONS``, with
``PIN_POSITIONS_DIE`` 122.850 196.560). Later layouts place each pin where the file has it,
as the fast grade follows the pins of release 1.2 (section Floorplan, Pins), and the
floorplan check holds the pins to both the file and the regions.

Power grid
----------

The grid keeps the layers, widths, pitches and offsets of section Power grid. On the
118.53 um core M9 carries six straps per net, against nine on the fast grade's
192.672 um core, and M8 carries more straps across the taller core.

Clock tree
----------

The clock enters at the centre of the south edge on M5. The farthest sinks are the clock
pin of reconstructed bank 0 in the north-east, about 244 um Manhattan from the ``clk`` pin,
and the loader's corner registers, at about 250 um. Insertion delay must stay within
350 ps and skew within 80 ps, with the tree settings of section Clock tree. The trunk split
and the SRAM clock step of that section are the fast grade's and find their objects by
query, so they take the new places without change.

Spare cells and scan
--------------------

The islands keep the mix of section Spare cells on a grid of 5 columns by 8 rows, 40
islands as on the fast grade's grid of 8 by 5. On the tall core a grid cell measures
23.71 × 24.03 um. A grid of 8 by 5 would put two of its columns, 14.8 um wide, under the
macro columns, and their islands, moved to the nearest legal rows, would land on those of
the next columns.

The scan steps take each clk chain's tail along the grid axis that has eight cells, which
is the rows on the tall die and the columns on the wide one. Each of the eight clk chains
therefore ends in the ten spare flops of one grid row, island by island along the row, as
it ends in the ten of one grid column on the fast grade, and the chains stay within one
flop of each other. The nine chains keep the split of section Modes and scan, and are
stitched by location towards the scan ports on the south edge after global placement and
again in tree order after the clock tree.

Build and sign-off
------------------

Each layout has a settings file, which ``flow/config.mk`` includes for the make variable
``LAYOUT``: ``flow/fast.mk`` for the fast grade and ``flow/tall.mk`` for the tall
derivative. Every other setting and every flow script is shared. Each placement, pin and
grid step takes its edges and grid from the settings and finds its objects by query.

.. list-table:: Settings in which the layouts differ
   :header-rows: 1
   :widths: 22 39 39

   * - setting
     - fast grade
     - tall derivative
   * - ``CORE_ASPECT_RATIO`` (die height over width)
     - 0.625
     - 1.6
   * - ``FROZEN_CORE``
     - 192.672 118.800
     - 118.530 192.240, frozen at the first full pass
   * - ``PIN_POSITIONS``
     - ``flow/pin_positions.txt``, the pins of release 1.2 scaled to the die
     - ``flow/pin_positions_tall.txt``, the pins of the first full pass
   * - ``PIN_POSITIONS_DIE``
     - 190.080 118.800
     - 122.850 196.560
   * - ``PIN_REGIONS``
     - streams on the west edge, colors on the east edge, the rest on the south edge,
       used only for a new port list
     - the regions of section Tall derivative, Pins
   * - ``PIN_MIN_DISTANCE``
     - 0.5 um
     - 0.3 um
   * - ``MACRO_GROUPS``
     - ``{fakeram_256x64 {0 1} NW E 30 channel MY}``
       ``{fakeram7_256x34 {0 1} SW E 30 channel MY}``
       ``{fakeram_256x128 {1 0} NE W 0 channel R0}``
     - ``{fakeram_256x64 {0 1} NW S 0 0.096 MY}``
       ``{fakeram7_256x34 {0 1} NE S 0 0.096 R0}``
       ``{fakeram_256x128 0 SW N 0 0 MY}``
       ``{fakeram_256x128 1 SE N 0 0 R0}``
   * - ``SPARE_GRID`` (columns, rows)
     - 8 5
     - 5 8

A group of ``MACRO_GROUPS`` places the named banks of one master in a row from a core
corner in the given direction, the first one offset from the corner and each next one the
given gap (``channel``: the channel that a pair needs) past the one before, in the given
orientation.

``make`` builds the fast grade by default (``LAYOUT=fast``) in ``build/``. ``LAYOUT=tall``
builds the tall derivative in ``build/tall/`` from the synthesized netlist in
``build/synth/``, which it shares with the fast grade. A target runs for one layout as
``fast-<target>`` or ``tall-<target>``, for example ``make tall-outline``,
``make tall-place`` or ``make tall-check-floorplan``. ``make signoff`` builds both layouts
from nothing and signs each off, and ``make signoff-fast`` and ``make signoff-tall`` take
one. The fast grade built at the commit of the derivative must give the placed and final
DEF of its release run, so that release 1.5 stays buildable.

The tall derivative is signed off with ``signoff/rce-tall.toml`` (name ``rce-tall``), which
includes the locked limits ``signoff/rce-tall.limits.toml``. These are the fast grade's
limits without its die-area goal. The tall outline's die area is to join them as a goal,
now that the outline is frozen. A miss of the derivative stands in ``signoff/pending`` under a key
that begins with ``rce-tall:``.

The floorplan check reads the same settings for both layouts. Each macro must stand where
its group of ``MACRO_GROUPS`` places it and in the group's orientation, and each pin on the
edge and layer of its region of ``PIN_REGIONS`` and within its span, or at its place in the
pin file where one is given. Two macros that abut pass as a macro flush with a core edge
does. They abut where the gap between them holds no cell, under one row height (0.27 um)
between stacked macros and under one site (0.054 um) beside each other. Any other gap under
16 um, between two macros or between a macro and a core edge, fails. The chains must end in the tails of the grid axis with eight cells, and chains 0 to
7 must be within one flop of each other. The spare check and the clock check take the grid
from the layout's settings file.

Release 1.2 ECO
===============

From release 1.3 the two changes of this section stand in the RTL: the saturation of
ERRORS in the core register file, for the interface rule ERRORS by release (interface
specification, section Registers), and rst_sync in the load region gate's enable, for
design review case R17. They are the lines of the 1.2 RTL patch, applied unchanged,
with the bench and model changes that went with them. Nothing else in the RTL changed
for 1.3. The rest of this section describes the ECO as it was made for release 1.2.

Release 1.2 changes one register field. ERRORS saturates at 65,535 instead of wrapping
at 65,536 (interface specification, section Registers). It also mends a power-up case
that sign-off's gate-level check found on the first ECO'd netlist (see Load region
gate below). Both changes were made as an ECO on the routed layout of release 1.1, with
the RTL change and the bench and model changes kept as patches, which the release 1.2
commit (98a1a9e) applied to a copy under the build folder.

Logic
-----

In the 1.1 netlist, ERRORS is a ripple adder whose carry in is the overlength pulse.
The pulse comes from u_sequencer.overlength_q through an inverter and enters the
adder at two pins, the bit 0 cell and the first carry cell. The ECO gates that carry
in. The registers give their value on QN only, so an OR of four QN pins is 1 while
any of its four bits is 0::

   increment = overlength & (clear | ~&errors)

With clear, the adder already starts from 0, so the carry must pass and an overlength
list in the cycle of a clear still counts. The RTL patch writes the same function as
``overlength & ~errors_full`` with ``errors_full = &errors & ~clear``. The ECO script
finds the registers, the carry pins and the clear net by structure. clear is the last
net of the ERRORS input cone that is decoded from the request registers alone, and
the script stops if it finds more or fewer than one.

.. list-table:: Cells added
   :header-rows: 1
   :widths: 32 18 50

   * - instance
     - cell
     - inputs
   * - u_core_regs.eco_errors_zero_0 to _3
     - OR4x1 (LVT)
     - QN of ERRORS bits 0 to 3, 4 to 7, 8 to 11 and 12 to 15
   * - u_core_regs.eco_errors_count
     - OR5x1 (LVT)
     - clear and the four OR4 outputs
   * - u_core_regs.eco_errors_increment
     - AND2x2 (LVT)
     - the overlength pulse and the OR5 output; drives the two carry pins

Load region gate
----------------

Each loader's TREADY register takes rst_sync as an early reset, so that TREADY is low
from the third clk edge of rst_n low. The loaders sit behind the load region gate, whose
enable was ``load_wake | rst_load``, and rst_load is one edge later than rst_sync. In
operation the gate is open whenever TREADY can be high, since TREADY needs CTRL.enable,
which also holds load_wake. From a power-up state in which the gate is shut and TREADY
is high, the gate passed no edge until the fourth, and TREADY stayed high one edge too
long. Sign-off's gate-level check met this from its second random start on the first
ECO'd netlist, and 5 of the 200 random starts of the 1.1 RTL in the power-up run showed
it (``make powerup-fault`` now runs the same fault on a copy of the RTL). The neighbours
share rst_n, so at power-up they are in reset and take no beat, but the interface rule
holds from any state.

The ECO adds rst_sync to the gate's enable with one OR2x2 (LVT),
``eco_load_gate_enable``, placed beside the gate. The enable path keeps over 500 ps of
setup slack at SS, since the gate's enable comes from registers and the gate's clock
arrives about 210 ps before theirs. In operation rst_sync is high only in a core
reset, when the gate is open one edge earlier than before, so nothing else changes.

Placement and routing
---------------------

The ERRORS registers lie in the south of the core, between x = 69 and 77 um and
y = 8 and 13 um. Each OR4 starts at the centre of its four registers, the OR5 and the
AND2 at the centre of all sixteen, beside the adder's first stage, and the OR2 at the
load region gate (x = 39, y = 71 um). Legalization then moves only the new cells, with
every other cell locked. The fillers in those
rows give way and are laid again around the new cells. Sign-off's placement item
does not count fillers, so the ``[frozen]`` table needs no exception for them. The ECO
report lists the fillers removed or changed.

The nets whose pins change lose their wires and are routed again: the sixteen QN nets
(one new load each), clear (one new load), the overlength pulse (two loads off, one
on), the old gate enable (the gate pin off, the OR2 on), rst_sync (one new load) and
the seven new nets, 27 in all. Every other wire stays as routed in 1.1.

Timing
------

In 1.1 the ERRORS inputs had 90.8 ps of setup slack at SS in sign-off's timing, on
the path from the synchronized reset through clear into the adder. The ECO puts the
OR5 and the AND2 between clear and the first carry cell, where one NOR2 stood before,
so that path gains about 53 ps and keeps about 35 ps, above the block's worst setup
slack of 28.9 ps. The QN pins of ERRORS reach the carry through three new cells and
arrive well before clear. The hold paths through the new cells start at the overlength
register and at ERRORS itself and keep over 60 ps at FF. No timing repair is planned.
The ECO script times the paths through the new cells on its own extraction, and
sign-off's figures stand in the run record.

Targets
-------

The ECO keeps every limit of the block. Its own targets are goals on the figures of
sign-off's frozen check, which compares the ECO'd layout with the routed 1.1 DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - figure
     - bound
     - derivation
   * - cells_added
     - 7
     - four OR4, one OR5 and one AND2 for ERRORS, one OR2 for the load gate, with no
       repair cell
   * - cells_removed, cells_resized, cells_moved
     - 0
     - the ECO only adds cells and legalizes them with every other cell locked
   * - nets_rerouted
     - 27
     - the nets whose pins change, as listed above

The ``[frozen]`` table keeps the ports, the pin shapes and their order on each edge,
the outline, the clock tree (its cells, places and sinks) and the placement of every
start cell.

Release 1.4 ECO
===============

Release 1.4 adds two status bits to CORE, which say which input stream sent an
overlength list (interface specification, section Registers). It is the first use of
the spare cells: a metal-only change on the routed layout of release 1.3, in which no
cell is added, removed, moved or resized, the base layers stay exactly as released, and
only the wiring of the changed nets on M1 to M4 changes. The RTL change and the bench
and model changes are patches (``eco/rtl.patch``, ``eco/tests.patch``) that make applies
to a copy under the build folder, and ``rtl/`` stays the RTL freeze of release 1.3.

Function
--------

ERRORS counts the overlength pulse of the sequencer, ``u_sequencer.overlength_q``. That
register takes an originals list one cycle after the originals loader's pulse, and a
reconstructed list one cycle after its own loader's pulse, or two cycles after when
both loaders pulse in the same cycle (``over_pending``). A copy of the originals
loader's pulse one cycle late, ``orig_taken``, tells the two apart in every cycle in
which the sequencer's pulse is high. Each flag is set from the same pulse that ERRORS
counts, so that no other register decides it::

   orig_taken' = orig_overlength                          (no reset)
   orig_over'  = ~rst & ((overlength &  orig_taken) | (orig_over  & ~clear))
   recon_over' = ~rst & ((overlength & ~orig_taken) | (recon_over & ~clear))

Here rst is the core reset as the register file sees it (``rst_edge``), clear is the
clear_counters decode, which also clears ERRORS, and CORE reads
``{recon_over, orig_over, enable_core, busy}`` on bits 3 to 0. All three registers run
on ``clk`` without a gate. A reset clears both flags, a clear clears both unless a list
is taken in the same cycle, and each event that sets a flag also makes ERRORS non-zero,
which then stays non-zero until the next clear or reset, since it saturates. So from the
end of the first core reset CORE[3:2] is 0 exactly when ERRORS is 0. orig_taken needs no
reset, since it acts only with the sequencer's pulse, which the reset clears. A flag set
from the delayed pulse alone would be set while ERRORS stays 0 after a one-cycle core
reset (design review case E1).

Netlist
-------

The ECO script (``eco/eco.tcl``) finds the nets of the 1.3 netlist by register name, and
two of them by function: it evaluates the Liberty function of every cell in a cone as a
truth table over the registers named, and takes the one net that matches.

.. list-table:: Nets of the 1.3 netlist that the ECO reads
   :header-rows: 1
   :widths: 22 28 50

   * - net
     - signal
     - found as
   * - ``_08504_``
     - ~overlength
     - QN of ``u_sequencer.overlength_q``
   * - ``_08657_``
     - ~orig_overlength
     - QN of ``u_orig_loader.overlength_q``
   * - ``_08497_``
     - ~rst
     - QN of ``rst_edge``
   * - ``_11100_``
     - clear
     - the net of the ERRORS input cone equal to
       ``act & req_write & (req_addr == 2) & req_wdata[0]`` over eleven registers
   * - ``_11031_``
     - ~(req_addr == CORE)
     - the net of the CORE[1:0] read cone that is 0 only for address 7
   * - ``net5137``, ``_11041_``
     - read mux, bits 2 and 3
     - D of ``u_core_regs.ack_rdata[2]`` (the output of hold cell ``hold6988``) and
       ``[3]``

The registers give their value on QN only. Each flag is an OR4 pair into a NAND2, and
an AND2 with ~rst, built from the OR4x1, NAND2x1 and AND2x2 of one island. The read
mux takes bit 2 as ``mux | (sel & orig_over)``, an OR2x2 of the old mux output and a
NOR2x1 of ~sel and the flag's QN, and bit 3 as an AO22x1 of ``sel & recon_over`` and the
old mux output, with its second input held at 1 by the island's TIEHIx1. The AO22x1
needs both terms in true polarity, which the island's two INVx2 give. ack_rdata is loaded
only while a core read is handled, so the read path needs no other change.

~rst and clear both lie on the block's path from the synchronized reset through clear into
ERRORS. The flags take them through the BUFx4f and the HB1xp67 of island 3_0, so that each
of the two nets gains one pin a few um from its driver (see Timing).

The cells come from the two islands nearest the register file. Island 3_0
(x = 81.5 um, y = 13.2 um) is 6 um from ``rst_edge``, 11 to 19 um from the ERRORS
registers and 15 to 17 um from ``ack_rdata[2]`` and ``[3]``. Island 3_1 (x = 81.5 um,
y = 36.2 um) is 23 um north of it, and its flops share the clock leaf of
``u_sequencer.overlength_q``. Both flops of island 3_0 are on the leaf of ``rst_edge``.

.. list-table:: Spares that the ECO takes (``eco/spares.txt``)
   :header-rows: 1
   :widths: 30 12 58

   * - spare
     - island
     - role
   * - spare_3_1_16_INVx2
     - 3_1
     - orig_overlength from its QN net
   * - spare_3_1_1_SDFHx1
     - 3_1
     - orig_taken
   * - spare_3_1_7_INVx2
     - 3_1
     - orig_taken in true polarity
   * - spare_3_1_3_OR4x1, spare_3_1_13_OR4x1
     - 3_1
     - ``~(overlength & ~orig_taken)``, ``~(recon_over & ~clear)``
   * - spare_3_1_14_NAND2x1, spare_3_1_15_AND2x2
     - 3_1
     - recon_over set or kept, and with ~rst its next state
   * - spare_3_1_10_SDFHx1
     - 3_1
     - recon_over (CORE[3])
   * - spare_3_0_3_OR4x1, spare_3_0_13_OR4x1
     - 3_0
     - ``~(overlength & orig_taken)``, ``~(orig_over & ~clear)``
   * - spare_3_0_14_NAND2x1, spare_3_0_15_AND2x2
     - 3_0
     - orig_over set or kept, and with ~rst its next state
   * - spare_3_0_12_BUFx4f, spare_3_0_17_HB1xp67
     - 3_0
     - ~rst and clear to both flags
   * - spare_3_0_1_SDFHx1
     - 3_0
     - orig_over (CORE[2])
   * - spare_3_0_5_NOR2x1, spare_3_0_6_OR2x2
     - 3_0
     - CORE[2] read: ``sel & orig_over``, then OR with the mux into ack_rdata[2]
   * - spare_3_0_7_INVx2, spare_3_0_16_INVx2
     - 3_0
     - sel and recon_over in true polarity
   * - spare_3_0_11_AO22x1, spare_3_0_8_TIEHIx1
     - 3_0
     - CORE[3] read into ack_rdata[3]

The ECO takes 21 of the 720 spares: 3 SDFHx1, 4 INVx2, 4 OR4x1, 2 NAND2x1, 2 AND2x2,
1 NOR2x1, 1 OR2x2, 1 AO22x1, 1 BUFx4f, 1 HB1xp67 and 1 TIEHIx1. The other 38 islands
are whole. Island 3_0 keeps its XOR2x1, AND4x1, one SDFHx1 and both TIELOx1, and island
3_1 keeps one each of TIEHIx1, XOR2x1, AND4x1, NOR2x1, OR2x2, AO22x1, BUFx4f and HB1xp67
and both TIELOx1. The mix lacked nothing, but both islands gave all their INVx2, so a
later fix here that needs a polarity takes an XOR2x1 with a TIEHIx1 or an island farther
away.

Scan
----

Each new register is stitched into the chain of a neighbour on its own clock leaf:
SE to the neighbour's scan-enable net, SI from the neighbour's QN, and its QN to the SI
that the neighbour drove (design review case E3). The neighbours are chosen so that no
net with wires above M4 loses a pin. Both leaves belong to chain 6, so all three flops
join it: chain 6 grows from 1,089 to 1,092 flops and its scan_out, with three more
inversions, is no longer inverted. The chains then range from 1,089 to 1,092 flops, so
the balance to within one flop of Modes and scan no longer holds, and a shift takes two
more cycles. Keeping the balance would have needed spare flops on leaves of three other
chains, in islands away from the register file.

.. list-table:: Stitched flops (scan check on the ECO'd layout)
   :header-rows: 1
   :widths: 26 8 10 28 28

   * - flop
     - chain
     - place
     - after
     - before
   * - spare_3_1_1_SDFHx1
     - 6
     - 38
     - ``u_sequencer.overlength_q``
     - spare_3_1_10_SDFHx1
   * - spare_3_1_10_SDFHx1
     - 6
     - 39
     - spare_3_1_1_SDFHx1
     - ``u_sequencer.chunk_done_q``
   * - spare_3_0_1_SDFHx1
     - 6
     - 42
     - ``rst_edge``
     - ``u_apb_rst_sync.stage2``

Routing
-------

A net whose pins change is routed again on M2 to M4, and its pins are reached through
V1 from M1. Every other net keeps its wires exactly. The router moves the wires of
neighbours and clock trunks on a routed database, whatever their wire type, so the
routing session (``eco/route.tcl``) reads the DEF with every other net held as special
wiring, which the router never touches. A net that lost a pin is routed afresh, and so
is a net with wires on M1 to M4 only. Three nets only gained pins and have wires above
M4, the clear net ``_11100_`` and the scan-enable nets ``net308`` and ``net325``. They keep
every wire, and a stub net in the routing session joins their new pins to the nearest of
their own pins. ``eco/splice.py`` puts the new wiring into the base DEF and stops if any
other net's entry differs from the base, or if a stub net's own wires do. The routing
session sees each stub apart from its net, so the ECO'd layout as a whole must pass the
router's own design-rule check (``make eco-drc``, seen to fail on a planted short).

.. list-table:: Nets that the ECO changes (``make eco-nets``)
   :header-rows: 1
   :widths: 26 12 62

   * - nets
     - routing
     - change
   * - ``_08497_`` (~rst)
     - afresh
     - loses the SI of ``u_apb_rst_sync.stage2``, gains the buffer and the SI of
       spare_3_0_1
   * - ``_08504_`` (~overlength)
     - afresh
     - loses the SI of ``u_sequencer.chunk_done_q``, gains two OR4 inputs and the SI of
       spare_3_1_1
   * - ``_08657_`` (~orig_overlength)
     - afresh
     - gains spare_3_1_16
   * - ``_11031_`` (~sel)
     - afresh
     - gains spare_3_0_5 and spare_3_0_7
   * - ``net5137``, ``_11041_`` (read mux)
     - afresh
     - lose the D of ``ack_rdata[2]`` and ``[3]``, gain spare_3_0_6 and spare_3_0_11
   * - ``_11100_`` (clear)
     - stub
     - gains spare_3_0_17
   * - ``net308``, ``net325`` (scan enable)
     - stub
     - gain the SE of the flops of islands 3_1 and 3_0
   * - ``spare_3_0_tie_lo0``, ``_tie_lo1``, ``_tie_hi``, ``spare_3_1_tie_lo0``,
       ``_tie_lo1``
     - afresh
     - the tie nets of the two islands lose the taken inputs, and the TIEHI gains
       the AO22 input
   * - ``eco_orig_overlength``, ``eco_orig_taken_n``, ``eco_orig_taken``,
       ``eco_orig_set_n``, ``eco_orig_keep_n``, ``eco_orig_over_next``,
       ``eco_orig_over_d``, ``eco_orig_over_n``, ``eco_orig_over_read``,
       ``eco_recon_set_n``, ``eco_recon_keep_n``, ``eco_recon_over_next``,
       ``eco_recon_over_d``, ``eco_recon_over_n``, ``eco_recon_over``,
       ``eco_core_select``, ``eco_rst_n``, ``eco_clear``, ``eco_ack_rdata_2_d``,
       ``eco_ack_rdata_3_d``
     - afresh
     - the 20 new nets, named after the signals of the equations above

The ECO changes 34 nets. After it, the changed nets carry 399.8 um of wire (60.0 um on
M2, 219.1 um on M3, 120.7 um on M4) and 366 vias (119 V1, 146 V2, 106 V3), the stubs
counted alone. Before it, the same nets had 65.0 um and 180 vias, so the ECO adds about
335 um of wire and 186 vias. No wire segment is on M1: M1 takes only the enclosures of
the V1 vias on the pins, and the stubs' joins at their anchor pins. The longest
connections are the originals pulse to island 3_1 (52 um), the overlength pulse to both
islands and the chain (48 um), recon_over to island 3_0 and the chain (37 um) and
orig_taken to island 3_0 (27 um).

So the change may touch M1 to M4 and V1 to V3: M1 by the via enclosures of V1 on the
pins, and M2 to M4 and V1 to V3 by wires and vias. V4 to V9 and M5 to M9 stay exactly as
released, and sign-off's frozen check holds them.

Timing
------

The new paths and every path through the driver of a changed base net were timed on the
ECO'd layout's extraction, and the base nets on the 1.3 layout too (``make eco-timing``,
one session a corner and mode, ``eco/timing_table.py``). The flags' inputs have three gates
and at most about 60 um of wire in a 943 ps cycle, and the read paths start on pclk
registers under the request payload's 943 ps maximum delay, so the new paths keep several
hundred ps of setup slack. The old paths through the changed nets lose what their added
load costs.

.. list-table:: Worst slack through the changed base nets, 1.3 and 1.4 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - net
     - setup SS, func
     - hold FF, func
     - setup SS, shift
     - hold FF, shift
   * - ``_08497_`` (~rst)
     - 70.4, 56.0
     - 36.8, 41.6
     - 9,547.6, 9,531.8
     - 36.8, 41.6
   * - ``_11100_`` (clear)
     - 70.4, 56.0
     - 80.1, 81.5
     - unconstrained, 9,531.8
     - unconstrained, 109.2
   * - ``_08504_`` (~overlength)
     - 267.4, 235.7
     - 25.8, 42.3
     - 9,719.3, 9,682.8
     - 25.8, 42.3
   * - ``_08657_`` (~orig_overlength)
     - 714.4, 671.9
     - 15.7, 18.2
     - unconstrained
     - unconstrained
   * - ``_11031_`` (~sel)
     - 657.8, 633.3
     - unconstrained
     - unconstrained
     - unconstrained
   * - ``net5137``, ``_11041_``
     - 575.5, 515.7
     - 13.1, 35.6
     - unconstrained
     - unconstrained

The path from ``rst_edge`` through clear into ERRORS bit 15 is the one that the ECO
touches most. With the flags on ~rst and clear directly, it fell from 70.4 to 30.5 ps in
the open timer (37.5 ps in sign-off, below the 45.0 ps of the worst 1.3 path); the
buffer and the delay cell bring it to 56.0 ps. The hold slack of the read mux rises,
because the OR2x2 and the AO22x1 now stand before the D pins.

.. list-table:: Worst slack of the new paths (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - setup SS
     - hold FF
     - hold SS
   * - originals pulse to orig_taken
     - 749.3
     - 18.2
     - 57.1
   * - ~rst, clear or overlength to a flag
     - 474.8
     - 57.4
     - 121.6
   * - a flag through its own keep term
     - 
     - 47.9
     - 104.2
   * - orig_taken to a flag
     - 671.8
     - 60.9
     - 131.1
   * - a flag or the address to ack_rdata
     - 515.7
     - 23.1
     - 57.2
   * - scan hops into the new flops, from their neighbours
     - 
     - 41.6
     - 84.0
   * - scan hops out of the new flops
     - 
     - 21.1
     - 50.9

The block's worst hold slack at FF is 4.4 ps and its worst setup slack at SS 45.0 ps
(release 1.3), so no new path is near either, and no hold cell was needed. The figures
are those of ``make eco-timing`` on the layout of this section; sign-off's figures stand
in the run record of release 1.4.

Verification
------------

The bench keeps the expected flags beside ERRORS: a chunk sets the flag of each list
longer than 512 beats when it is done, and a clear_counters or a core reset clears both.
Every read of CORE checks CORE[3:2] against them, and wherever the bench reads both ERRORS
and CORE, CORE[3:2] must be 0 exactly when ERRORS is 0. The errors run adds two parts.
Chunk 0 and then chunk 1 of the overlength case, each after a clear, show CORE[3:2] at 01
and 10, so each list sets the flag of its own stream. The meeting sweep then runs chunk 2
of that case (530 and 515 beats) six times: both lists are held at 512 beats and released
in one clk cycle, the bench checks at the ports that the two 513th beats are accepted in
the same cycle, and a clear_counters lands one cycle earlier in each step (design review
case E2).

.. list-table:: Outcomes of a clear around two meeting lists
   :header-rows: 1
   :widths: 46 14 14 26

   * - clear in the cycle
     - ERRORS
     - CORE[3:2]
     - bench expectation
   * - after both lists are taken
     - 0
     - 00
     - in the first steps
   * - in which the reconstructed list is taken
     - 1
     - 10
     - in exactly one step
   * - in which the originals list is taken, or before
     - 2
     - 11
     - in the remaining steps

ERRORS must not fall from one step to the next, and each outcome must be reached. The
bench also runs on netlists, so it cannot see the sequencer's ``over_pending``; the
proof covers it. The model gives the flags' next state, the order in which ERRORS takes
lists and a cycle model of the sequencer and register file, and its unit tests include a
clear in each cycle around a meeting and 300 random sequences, which fail on a model whose
CORE[2] is set from the delayed pulse and on one whose set terms are swapped.

``tests/formal/flags.sh`` proves the flags and the invariant on the patched register file
with its inputs free and from any state, and the meeting case on the sequencer and the
register file as connected, where the two loader pulses are free but never high in two
clk cycles running (a loader pulses once a list). It reaches every cover, ``over_pending``
among them. With CORE[2] set from the delayed pulse alone, the invariant fails at the
second rising clk edge, after a one-cycle core reset in which the originals pulse is high;
with the set terms swapped, the next-value assertions fail and the meeting job fails too.
The bench cannot catch the first fault, since it needs a core reset of one clk cycle, far
shorter than the 40 ns that the interface allows, so the proof stands for it.

Targets
-------

The ECO keeps every limit of the block. Its own targets are goals on the figures of
sign-off's frozen check, which compares the ECO'd layout with the routed 1.3 DEF, and
the ``[frozen]`` table keeps the base layers, the placement, the clock tree, the ports,
the pin shapes and their order, the outline, and the wires and vias of V4 to V9 and M5
to M9.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - figure
     - bound
     - derivation
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - a metal-only change
   * - nets_rerouted
     - 34
     - the nets whose pins change, as listed above
