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
The core clock ``clk`` runs at 1.06 GHz (943 ps) and the APB clock ``pclk`` at
100 MHz, asynchronous to it. The ports, registers and transfer rules are specified in
the interface specification. Where a figure below depends on a run that has not yet
been made, the text says so and names the run that will give it.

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
so that the step decision is a one-cycle loop. W is a parameter, even, from 8 to 16,
and planned at 12.

Results
-------

The forward query of R[j] gives fidx and Df, the index and distance of its nearest
original. The backward query of O[i] gives its nearest reconstructed point j and the
distance, and adds O[i]'s color to S, one to N and the distance to Dsum of point j.
Each reconstructed point receives one forward result.

Rate of each array
------------------

A step that consumes both lists retires one forward and one backward query. Each
array therefore retires one query per cycle in each step in which M offers one element of each
list. A step that consumes one element leaves the other array idle. Over a full
chunk the number of steps lies between max(No, Nr) and No + Nr - 1, because every
boundary between runs of the two lists in M falls into a step that consumes both.
Full chunks whose lists interleave perfectly take 512 steps. Full chunks whose lists
occupy disjoint key ranges, in either order, take 1,023. The full chunks of the
workload case take 535 to 645 steps (reference model, case generation at W = 12).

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

All macros are single-port. A wrapper does not receive a read and a write in one
cycle. Where the window fill and the loader want one bank in the same cycle, the read
goes first and the loader keeps its word in its write stage for a cycle. The macro
clock is gated by the access, so an idle or frozen cycle costs no macro clock power.

A read issued at edge k is captured into the wrapper's read register at edge k + 1,
and the caller samples it from edge k + 2 on. The capture register is not frozen,
because a loader write to the same macro during a freeze would otherwise replace the
output of a read already under way. Reads are issued only in cycles without a stall.
A caller that reads the two banks alternately (the window fills, the result reads of
the blend unit) finds its data in the capture register until its next read of that
bank. A caller that can read one bank in two consecutive cycles (the Cf reads of the
blend unit, at arbitrary fidx) must take each returned word into a two-entry buffer
that is not frozen either. Without it, a stall that follows two such reads lets the
second capture overwrite the first before the frozen stage has taken it. Two entries
are enough for the reason given for the output skid below.

No element is read before it is written in the same chunk. The walk hold below
ensures this for the window fills. The blend unit starts after the last result word
has been written.

Chunk schedule
==============

A chunk begins when the first beat of either list is accepted, and is done when its
last output beat has been accepted. Loading and the walk overlap. The blend unit
starts once the walk has retired its last slot, and issues one result read and one
Cf read per cycle. The loaders accept the first beat of the next chunk only after the
chunk in progress is done, so that an input gap of the next chunk cannot freeze the
tail of the current one.

The latency of a chunk is counted from its first accepted input beat to its last
accepted output beat. For a full 512/512 chunk, with no output backpressure and with
each stream presenting a beat in every cycle from the chunk's first accepted beat to
its tlast, it must not exceed 1,650 cycles. Both conditions are needed. A source that
sends one list after the other needs 1,024 cycles for the input alone, and at least
the blend time after that.

Derivation
----------

The latency is the sum of four terms:

    T = T_fill + N_steps + T_drain + T_blend

.. list-table:: Terms of the chunk latency
   :header-rows: 1
   :widths: 14 46 20 20

   * - term
     - content
     - plan value
     - measured
   * - T_fill
     - first accepted beat to the first walk step: loader latency to the written
       count, the hold margin of two elements, two cycles of SRAM read, and the
       prefill of W/2 window entries
     - W + 4
     - workload run, not yet run
   * - N_steps
     - walk steps, one per cycle after the fill without gaps or backpressure
     - 512 to 1,023
     - reference model (exact)
   * - T_drain
     - W/2 drain steps, the backward search latency L, the retire delay r, the retire
       register and the result write (w = 2)
     - W/2 + 10
     - workload run, not yet run
   * - T_blend
     - Nr output beats plus the blend pipeline P_b (two dependent SRAM reads,
       products, divider, rounding, output skid, handshake)
     - 512 + 18
     - workload run, not yet run

The walk is not held after its first step in a chunk without input gaps, because
the fill of each list advances by at most one element per step while the loader
writes one element per cycle, and T_fill already covers the hold margin.

.. list-table:: Latency of a full chunk from plan values
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - case
     - W
     - N_steps
     - T (cycles)
     - margin to 1,650
   * - lists interleave
     - 12
     - 512
     - 16 + 512 + 16 + 530 = 1,074
     - 576
   * - lists disjoint
     - 12
     - 1,023
     - 16 + 1,023 + 16 + 530 = 1,585
     - 65
   * - lists interleave
     - 16
     - 512
     - 20 + 512 + 18 + 530 = 1,080
     - 570
   * - lists disjoint
     - 16
     - 1,023
     - 20 + 1,023 + 18 + 530 = 1,591
     - 59

The disjoint chunk in either order is the worst case, and the other terms depend
only on W and the list lengths. At W = 16 the pipeline depths together (the load
latency in T_fill, L, r, w and P_b) may grow by 59 cycles over the plan values before
the bound is reached. The bound is recomputed whenever a pipeline depth changes. The
sustained workload contains full chunks in both disjoint orders, and the testbench
prints the longest latency of any full chunk as ``FIGURE chunk_cycles N``. That
figure has not been measured yet.

Stall and freeze
================

Stall flags
-----------

Each stalling region has a copy of two flags of its own, registered on the ungated clock
straight from the ports and the output skid:

    out_held_q <= m_color_tvalid and not m_color_tready

    in_gap_q <= (orig_loading and not s_orig_tvalid) or (recon_loading and not s_recon_tvalid)

    stall = (out_held_q or in_gap_q) and not rst

A list is loading from the beginning of its chunk until its tlast has been accepted,
so a list of a chunk in progress that has not started yet counts as a gap. Between
chunks no list is loading. The output term counts only a beat that is waiting,
because a receiver may keep TREADY low until it sees TVALID.

Freeze rule
-----------

A stall in cycle c means that no frozen register changes at the edge that ends
cycle c. The frozen registers are those of the walk, the sequencer's walk state, the
window fills, both search arrays, the retire tokens, the slot ring and the blend
unit. The exceptions below move on their handshakes or must keep counting.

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
   * - the blend unit's Cf return buffer
     - It takes reads already issued (see Memories).
   * - output skid
     - It moves on its push and pop, and the beat under way is neither lost nor
       repeated.
   * - stall flag copies
     - They produce the stall.
   * - latency counter, chunk and error counters, core side of the APB handshake
     - They count clock cycles and events, not pipeline steps.
   * - region enable flops of the sequencer
     - They wake the regions ahead of their work.
   * - synchronizers and all registers on pclk
     - They belong to the crossings and the APB side.

Output skid depth
-----------------

The output skid holds two beats. Let v(t) be the number of beats in it during
cycle t. The blend unit pushes a beat at the edge ending cycle t only if stall is low
in cycle t, and the skid pops at that edge when m_color_tvalid and m_color_tready are
both high. With these rules v(t) = 2 implies a stall in cycle t. If v rose to 2 at the edge
ending cycle t - 1, it did so from 1 by a push without a pop, which means TREADY was low in
cycle t - 1 with a beat waiting, and out_held_q is high in cycle t. If v(t - 1) was
already 2, the stall in cycle t - 1 blocked the push, and v stays at 2 only without a
pop, which again means a waiting beat with TREADY low in cycle t - 1. Since no push
follows a cycle with two beats in the skid, it cannot overflow. One beat would not
be enough, because TREADY can fall in a cycle in which the flag still shows the
previous cycle's handshake, and the blend unit then pushes one more beat. The same
argument bounds the Cf return buffer at two words.

Walk hold
---------

The walk holds, without a freeze, while a list that is not yet complete has fewer
than n + 2 elements written, where n is the next element that its window fill reads.
A list is complete when its tlast has been accepted and all of its elements
have been written, which for an overlength list is at its tlast. During a hold no step
is taken and no fill read issued, while the search pipelines, retire tokens, slot
ring and blend unit keep moving.

The hold compare is registered. A fill read in cycle t reads element n(t), which is
at most n(t - 1) + 1, and the compare of cycle t - 1 ensured n(t - 1) + 2 <= the
written count. The written count includes an element only from the edge after its
SRAM write, and the element read is therefore in the SRAM. The margin of two absorbs the
registered compare. Input gaps need this rule, because the registered stall lets the
walk take one more step at the start of each gap while the loader takes no beat.

Accumulator slots
=================

In this section S is the number of slots, not a color sum. The slot ring has
S = W + 4 slots, and point j accumulates in slot j mod S.

The first match for point j can come from the first step whose reconstructed window
contains j, which is the first step with b = j - W/2 + 1. The last match for point
j - S, the slot's previous occupant, comes from the last step with b = j - S + W/2.
Because b advances by at most one per step, these steps are at least S - W + 1 steps
and therefore cycles apart. Matches and retire tokens travel the same length L of
pipeline. The retire of j - S therefore reaches the ring r cycles after its last possible
match, and the first match of j reaches it no earlier than S - W + 1 cycles after
that last match. The ring wipes a retired slot before it adds a match presented in
the same cycle, which then belongs to the next occupant. The condition is therefore

    1 <= r <= S - W + 1

The lower limit makes the retire include the last match. The retire is issued one
cycle after the last possible match (r = 1), for which S = W would already suffice. S = W + 4 leaves four cycles of slack for the
retire path. L cancels only if the retire tokens move when the search
pipelines move. The token delay line freezes with them and keeps moving during a
walk hold.

The forward result of point j arrives L cycles after the step that consumes R[j],
and its retire follows the step in which b passes j + W/2, at least W/2 steps later,
so the forward result is in the slot before the retire. After the last walk step, W/2
drain steps advance b past the end of the list to retire the last slots.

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
   * - region gate
     - ICGx4, placed near the clock root
     - a dedicated flop of the sequencer, set one cycle before the region has work,
       or rst
   * - leaf gate
     - ICGx1, placed near its registers
     - the group's own enable and not stall, or rst
   * - SRAM gate
     - ICGx4, beside the macro clock pin
     - read or write of that macro
   * - skid gates
     - ICGx1, on the ungated clock
     - push or pop of that skid, or rst

The region gates see an early clock, because they sit near the root while their
enable flops sit at the leaves. Their enable path is therefore a flop and the OR with
rst, with nothing else. The leaf gates see nearly the whole cycle and carry the stall
from the region's flag copy. The synchronized reset is in all enables and the
stall is forced low in reset, so a synchronous reset reaches all control registers
at the first edge of reset, whatever state the gates were in.

A register group with an enable is clocked by a gate rather than held by a data
multiplexer, so that at least 90% of all flops are behind a gate. Ungated are the
stall flag copies, the synchronizers, the SRAM read flags and the sequencer's wake
logic, a few dozen flops against an estimated several thousand. The share is measured
on the routed netlist by the gated-flop script, which has not run yet.

Between chunks the region gates are closed, the leaf gates see no enable and no
macro is clocked. Idle power is then leakage, the clock root and the ungated flops. The
ratio of idle to full-load standard-cell power at TT (at most 15%) is measured on the
routed netlist with activity from the idle run and from a gap-free window of the
sustained workload. It has not been measured yet.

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
     - 943 ps
     - 10 ns
     - everything but the APB side
   * - pclk
     - 10 ns
     - 10 ns
     - APB registers and the APB half of each handshake

The two clocks are asynchronous. All synchronizers are ``rce_sync`` instances of two flops.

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
     - into pclk
     - two flops, gives STATUS.core_in_reset
   * - presetn
     - into clk
     - two flops, clears the core half of the handshake

Each crossing is timed with a maximum delay of one period of the receiving clock,
ignoring clock latency, and with its hold check removed. The payload is stable two
receiving edges before it is sampled, and one period bounds the skew between payload
bits with margin. No multicycle or false path inside one clock is planned.

The core acts on a request only after it has seen req low since its reset ended.
This keeps a request that was already failed with ``apb_pslverr`` during a core reset
from being executed afterwards, whatever the reset's length (see Resets).

Resets
======

Both resets are asynchronous active-low inputs, each synchronized in its domain and
used as synchronous active-high resets. Only control registers are reset (valid
bits, pointers, counters and state). Data registers, the SRAMs and the slot
accumulators are not, and the slots are wiped by the ring's clear during reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - rst_n
     - Aborts the chunk in progress and clears all control registers of the core
       domain, the counters CHUNKS, ERRORS and LATENCY included. s_orig_tready,
       s_recon_tready and m_color_tvalid are low in all cycles of reset. The next
       beat of each input after reset is the first beat of a new chunk, since the
       geometry coder and the attribute coder share rst_n and restart at a packet
       boundary. On the APB side STATUS.core_in_reset is set, and core accesses end
       with apb_pslverr. CTRL and the APB side are unchanged.
   * - presetn
     - Clears the APB registers (CTRL.enable to 0) and the APB half of the handshake,
       and through its synchronizer in clk the core half. The core finishes the chunk
       in progress and takes no new one until CTRL.enable is set again. An APB access
       started while the APB side is in reset waits until it has left reset.

Minimum length
--------------

Each reset must be low for at least 40 ns, which is 4 pclk cycles and 42 clk cycles.
With Tp = 10 ns and Tc = 0.943 ns the needs are as follows.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 15 55 30

   * - reset
     - what it must cover
     - needs
   * - rst_n
     - capture by the clk synchronizer and one edge of reset with all gates open
     - more than 2 Tc (1.9 ns)
   * - rst_n
     - capture by the pclk synchronizer, so that STATUS.core_in_reset is set for at
       least one pclk cycle and a waiting core access is failed
     - more than 2 Tp (20 ns)
   * - presetn
     - capture in pclk, then req cleared at the latest 3 Tp after presetn falls and
       seen low in clk before the core half leaves reset
     - more than 3 Tp + 2 Tc (31.9 ns)
   * - presetn
     - ack cleared in clk and seen low in pclk before the APB side leaves reset
     - more than 2 Tp + 3 Tc (22.8 ns)

The rule that the core acts only on a request seen low after its reset is what keeps
rst_n at 40 ns. Without it, a core access failed during a core reset could still be
seen as pending by the core after a reset shorter than 4 Tp + 2 Tc (41.9 ns). The
testbench applies each reset at 40 ns, alone and together, in mid-traffic and in
each cycle of a transfer between the clocks.

Modes and scan
==============

In func mode ``clk`` runs at 943 ps, ``pclk`` at 10 ns and ``scan_en`` is held low.
In shift mode both clocks run at 10 ns with ``scan_en`` high. All clock gates pass
the clock while ``scan_en`` is high.

The design has full scan with nine chains. Chains 0 to 7 hold the flops on clk and
are balanced to within one flop. Chain 8 holds the flops on pclk. The chains are
stitched by placement location after the first global placement. Because each chain
is on one clock, no lockup latch is needed. No chain ends on the first stage of a
synchronizer. The ASAP7 scan flop has an inverting output. The chains therefore invert, and
the scan shift simulation accounts for it. ``scan_out`` is tied low in the RTL and
connected by the scan stitching.

Floorplan
=========

Outline
-------

.. list-table:: Outline from the planned netlist
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells, with scan flops and about 2,500 SRAM hold buffers (estimate
       for about 52,000 placed cells)
     - 6,200 um²
   * - tap cells (estimate)
     - 150 um²
   * - macros (2 × 16.72 × 42 + 2 × 8.93 × 42 + 2 × 16.72 × 84)
     - 4,964 um²
   * - total
     - 11,314 um²
   * - core area at 54% utilization
     - 20,951 um²

The die is a 1.6:1 rectangle, wide in x, with the core inset by 1.08 um (four rows)
on every side. On the row and site grid this gives a core of 183.60 × 113.94 um
(3,400 sites by 422 rows) and a die of 185.76 × 116.10 um, at 54.1% utilization. The
outline is sized again from the first synthesis and fixed at RTL freeze. Data flows
from west to east.

Macros
------

Every macro has its signal pins on M4 along one long side (the west side in R0). Each pair
stands side by side with both pin sides facing the logic that uses them. The inner
macro's pins face the back of the outer one across a channel. The channel holds two
halos and a band of cells for the inner macro's hold buffers (about five per input)
and read capture flops at 60% density.

.. list-table:: Macro placement (core coordinates of the lower-left corner, um)
   :header-rows: 1
   :widths: 20 18 10 20 32

   * - macros
     - corner
     - orient
     - bank 0, bank 1
     - channel between the pair
   * - originals, fakeram_256x64
     - north-west, flush with the north edge
     - MY
     - (10.80, 71.94), (34.00, 71.94)
     - 6.48 (75 inputs, 64 capture flops)
   * - reconstructed, fakeram7_256x34
     - south-west, flush with the south edge
     - MY
     - (10.80, 0), (25.13, 0)
     - 5.40 (45 inputs, 34 capture flops)
   * - results, fakeram_256x128
     - north-east, flush with the north and east edges
     - R0
     - (143.68, 29.94), (166.88, 29.94)
     - 6.48 (139 inputs, 128 capture flops)

The originals and reconstructed pairs face east towards the search arrays, and the
results pair faces west towards the slot ring, with the blend unit below it. The
west column of macros is set back from the west edge by a 10.80 um loader channel,
which holds the input buffers, the loader skids and the rows with their taps. A macro
is either flush with a core edge or leaves a channel wide enough for rows with a tap
at each end, and no sliver rows are left. Between the two west pairs, 25.9 um of rows
remain for the loader and the paths to the centre.

Each macro keeps a 2 um placement halo on each side that is not flush with the core
edge. The inner channels take only the inner macro's buffers and capture flops, under
a partial placement blockage. Routing passes over the macros on M5 to M7, since the
macros obstruct M1 to M4.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 20 15 35

   * - ports
     - edge
     - layer
     - place
   * - s_orig_* (67 pins)
     - west
     - M4
     - north half
   * - s_recon_* (67 pins)
     - west
     - M4
     - south half
   * - m_color_* (35 pins)
     - east
     - M4
     - below the result SRAMs (y below 27.9 um)
   * - clk
     - south
     - M5
     - centre
   * - pclk, rst_n, presetn, apb_* (84 pins)
     - south
     - M5
     - west of the centre
   * - scan_en, scan_in, scan_out (19 pins)
     - south
     - M5
     - east of the centre

Each placement, pin and grid step finds its objects by query.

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
     - straps, over the macros to their M4 power pins
     - 0.12
     - 4.32
   * - M6
     - horizontal
     - straps
     - 0.288
     - 10.8
   * - M7
     - vertical
     - signals, and via landings for the M6 to M9 stacks
     - 
     - 
   * - M8
     - horizontal
     - straps
     - 1.6
     - 10.8
   * - M9
     - vertical
     - straps, which are the block's power pins
     - 1.6
     - 10.8

The M5 pitch puts at least two straps of each net across the narrowest macro
(8.93 um). Static IR drop must stay within 3% of 0.7 V, that is 21 mV per rail, at TT
with the workload's power and 2.0 mW added to each macro. The block has one level, so
the whole 3% belongs to it, counted from its M9 pins.

The grid is sized for 40 mW of standard-cell power at TT, an assumed upper figure
until the workload's power is measured. That is 57 mA over about 15,960 um² outside
the macros, or 3.6 uA/um², and 2.86 mA for each macro. The first-order drop below
uses the kit's extraction values (about 1.3, 0.83, 0.46 and 0.38 ohm per square on M1,
M2, M5 and M6, and 17, 12 and 8 ohm per cut on V2 to V3, V4 to V5 and V6 to V8) and
is an estimate. The macros' internal grids are not in their abstracts and are left out.

.. list-table:: Estimated static drop per rail
   :header-rows: 1
   :widths: 60 20

   * - part
     - mV
   * - followpins between M5 straps
     - 0.1
   * - vias from M2 to M5
     - 0.2
   * - M5 between M6 straps
     - 0.9
   * - vias from M5 to M6
     - 1.0
   * - M6 between M9 straps
     - 0.7
   * - via stacks from M6 to M9, four cuts a level
     - 2.4
   * - standard cells alone
     - 5.3
   * - added beside a fakeram7_256x34 (M5 straps and M4 vias)
     - 3.2
   * - worst point
     - 8.4 (1.2%)

The drop reported by sign-off's IR check will replace these figures. It has not run
yet.

Clock tree
==========

The clock enters at the centre of the south edge. The region gates stand within
about 40 um of the entry. Insertion delay must be at most 350 ps and skew at most
80 ps at each corner, measured at all registers and macro clock pins by the
project's clock script. The SRAM clock pins hang on the register tree behind their
ICGx4 gates, which the tree builder balances with the leaf gates, rather than on a
separate macro tree. Leaf ICGx1 gates drive at most about 8 fF directly, which is
what keeps their output within the 60 ps clock slew limit at TT, and the tree builder
buffers below them. A fakeram clock pin is 25 fF, so the SRAM gates are ICGx4.

The longest path runs from the entry to the north-west corner, about 92 um across and
114 um up. The budget below is at SS with the 5% late derate, and the figures are
estimates until the first clock tree run.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1
   :widths: 60 20

   * - stage
     - ps
   * - clock input and root buffer
     - 25
   * - region gate (ICGx4)
     - 45
   * - trunk to the farthest leaf gate, about 200 um repeated on M5 and M6
     - 145
   * - leaf gate (ICGx1)
     - 45
   * - two levels of leaf buffers and wire
     - 60
   * - derate
     - 15
   * - total against 350
     - 335

The margin is 15 ps. The trunk is routed on M5 and above with a double-width,
double-spacing rule, because the lower layers' resistance would take the margin.

Timing budgets
==============

Setup and hold are met at SS (0.63 V, 100 C) and at FF, with 28 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation as early and late derates
on cells and nets. The fakeram views are typical only. The macros therefore take a 10%
derate, and each SRAM figure below is an estimate.

Port delays count from the mean clock arrival at the block's registers. A budget therefore
does not depend on where its register sits in the tree. The port registers must
arrive within sign-off's window around that mean. Each input goes straight into a
register (an input skid, a stall flag or an APB register), and each output is driven
from a register with only buffers after it.

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - outside delay
     - clock
     - inside the block
   * - s_orig_*, s_recon_* (in and out)
     - 380 ps
     - clk
     - 943 - 380 - 28 = 535 ps
   * - m_color_* (in and out)
     - 420 ps
     - clk
     - 943 - 420 - 28 = 495 ps
   * - apb_*
     - 5 ns
     - pclk
     - 10 - 5 - 0.028 = 4.97 ns
   * - scan_* (shift mode)
     - 5 ns
     - clk or pclk, 10 ns
     - 4.97 ns

Drivers are BUFx2_ASAP7_75t_R, and loads are 4 fF, 8 fF on the color stream.

.. list-table:: Internal paths named by the requirements
   :header-rows: 1
   :widths: 30 70

   * - path
     - measure
   * - stall flags to all leaf gate enables
     - one flag copy per region, leaf gates near their registers, only a small OR
       between the copy and the enables
   * - query broadcast to W lanes
     - a registered copy of the query for each half of the array
   * - accumulator update
     - slot chosen by index mod S so that the ring does not shift, one-hot registered
       select, and the add as the only logic before the slot register
   * - walk step loop
     - heads in dedicated registers, and the compare drives only the pointers, the
       window shift and the read enables
   * - region gate enables
     - a dedicated flop per region and the OR with rst, because the gate sees a
       clock about 200 ps earlier than its flop
   * - SRAM read to capture
     - 218 ps typical clock-to-output, 240 ps with the 10% derate, so the read data
       is registered before any lane logic

The fakeram inputs need 50 ps of setup and 50 ps of hold in their typical view,
which stands for all corners. Each of the 518 macro inputs therefore takes about five
hold buffers at FF, about 2,500 cells in all, placed in the rows beside the macro
pins. These figures are estimates.

LVT is the base library. SLVT may be used on at most 25% of the cells, for the
product's leakage budget, and is counted by the project's Vt script. SLVT leakage
also counts in the idle power ratio.

The block is one flat level. Flat timing across a hierarchy therefore does not apply,
and sign-off times the block as it stands.
