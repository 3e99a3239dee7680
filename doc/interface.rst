=====================
Perlis-RCE interface
=====================

The block ``rce`` has two AXI4-Stream inputs from the geometry coder, one
AXI4-Stream output to the attribute coder, an APB slave for control and status, two
clocks with their resets, and the scan ports. This document gives what is seen at
these ports and in the registers, and the outcome wherever two requests meet. The
function, the walk and the timing behind it are in the Perlis-RCE specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 56

   * - port
     - dir
     - bits
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 800 ps in func mode (943 ps in release 1.4), 10 ns in shift mode
   * - rst_n
     - in
     - 1
     -
     - core reset, active low, asynchronous, shared with the geometry coder and the
       attribute coder
   * - pclk
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to clk
   * - presetn
     - in
     - 1
     -
     - APB reset, active low, asynchronous
   * - s_orig_tvalid
     - in
     - 1
     - clk
     - originals beat valid
   * - s_orig_tready
     - out
     - 1
     - clk
     - originals beat accepted when high with s_orig_tvalid
   * - s_orig_tdata
     - in
     - 64
     - clk
     - one original point (see Input beats)
   * - s_orig_tlast
     - in
     - 1
     - clk
     - last point of the originals list
   * - s_recon_tvalid
     - in
     - 1
     - clk
     - reconstructed beat valid
   * - s_recon_tready
     - out
     - 1
     - clk
     - reconstructed beat accepted when high with s_recon_tvalid
   * - s_recon_tdata
     - in
     - 64
     - clk
     - one reconstructed point (see Input beats)
   * - s_recon_tlast
     - in
     - 1
     - clk
     - last point of the reconstructed list
   * - m_color_tvalid
     - out
     - 1
     - clk
     - color beat valid
   * - m_color_tready
     - in
     - 1
     - clk
     - color beat taken when high with m_color_tvalid
   * - m_color_tdata
     - out
     - 32
     - clk
     - one recolored point (see Output stream)
   * - m_color_tlast
     - out
     - 1
     - clk
     - last point of the chunk
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB transfer control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid in the cycle that completes a read
   * - apb_pready
     - out
     - 1
     - pclk
     - high only in the cycle that completes a transfer, except at presetn (see
       Resets)
   * - apb_pslverr
     - out
     - 1
     - pclk
     - error, valid with apb_pready, low whenever apb_pready is low
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, held low in func mode
   * - scan_in
     - in
     - 9
     -
     - chain inputs, chains 0 to 7 on clk and 8 on pclk
   * - scan_out
     - out
     - 9
     -
     - chain outputs

Each output is driven from a register, on clk for the streams and on pclk for the
APB. m_color_tvalid, m_color_tlast, apb_pready and apb_pslverr pass one gate after
it, which masks them with a reset copy or a valid bit.

Input streams
=============

Input beats
-----------

Each beat carries one point. Ignored bits may hold any value.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - stream
     - bits
     - field
   * - s_orig_tdata
     - [10:0]
     - x
   * -
     - [21:11]
     - y
   * -
     - [32:22]
     - z
   * -
     - [40:33]
     - R
   * -
     - [48:41]
     - G
   * -
     - [56:49]
     - B
   * -
     - [63:57]
     - ignored
   * - s_recon_tdata
     - [10:0]
     - x
   * -
     - [21:11]
     - y
   * -
     - [32:22]
     - z
   * -
     - [63:33]
     - ignored

Lists and chunks
----------------

Each packet on an input stream is one list of a chunk, and tlast marks its last
point. A list holds 1 to 512 points in Morton order. The two streams are independent.
Each list is accepted on its own handshake, in any interleaving of beats, including
one whole list before the other.

A chunk begins with the first beat accepted on either stream while no chunk is in
progress. It is done when its last color beat has been taken. Between chunks, from
the clk edge after the one at which a chunk is done, both s_orig_tready and
s_recon_tready are high while CTRL.enable (as seen by the core) is 1 and the core is
out of reset. Once a chunk has begun, each stream accepts beats until its tlast,
whatever CTRL.enable does. After its tlast a stream's TREADY stays low until the clk
edge after the one at which the chunk is done. TREADY may also be low for single
cycles within a list, while a window read holds the loader's write stage.

A list with more than 512 beats is overlength. Its first 512 points form the list,
the remaining beats are accepted and dropped up to and including its tlast, and
ERRORS counts one. A tlast on the 512th beat is a normal list. Each overlength list
counts once, so a chunk whose two lists are both overlength adds two.

Output stream
=============

Each beat carries one color in m_color_tdata.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [7:0]
     - R
   * - [15:8]
     - G
   * - [23:16]
     - B
   * - [31:24]
     - zero

A chunk gives one beat for each reconstructed point, in reconstructed order, with
m_color_tlast on the last. An overlength reconstructed list gives 512 beats. Each
color is the one computed by the reference model for the chunk, bit for bit.

Once m_color_tvalid is high, it stays high and m_color_tdata and m_color_tlast stay
unchanged until the beat is taken, except in a core reset. m_color_tdata and
m_color_tlast carry no meaning while m_color_tvalid is low. The receiver may hold
m_color_tready low until it sees m_color_tvalid, and may raise it at any time.

The time from a chunk's first accepted input beat to its last taken output beat, and
its bound for a full chunk, are given in the Perlis-RCE specification, section Chunk
schedule. The LATENCY register holds it for the last chunk done.

APB
===

Transfers
---------

The slave follows APB3 (apb_pready and apb_pslverr, no apb_pprot or apb_pstrb). A
transfer has a setup cycle with apb_psel high and apb_penable low, then one or more
access cycles with both high. It completes at the pclk edge at which apb_psel,
apb_penable and apb_pready are all high. The slave takes the transfer from apb_psel
in its setup cycle and does not read apb_penable, which a compliant master raises in
the cycle after.

.. list-table:: Transfer outcomes
   :header-rows: 1
   :widths: 35 15 50

   * - transfer
     - wait cycles
     - outcome
   * - read or write of a local register (CTRL, STATUS, PARAMS)
     - 0
     - completes in the first access cycle
   * - read or write of a core register (COMMAND, CHUNKS, ERRORS, LATENCY, CORE)
     - 4, until the core acknowledges
     - completes without error, the core having acted
   * - core access while STATUS.core_in_reset is 1, at its start or at any cycle
       while it waits
     - 0 or more
     - completes with apb_pslverr, no effect, apb_prdata zero
   * - address not in the map, or not a multiple of 4
     - 0
     - apb_pslverr, no effect, apb_prdata zero
   * - write to a read-only register, read of COMMAND
     - 0
     - apb_pslverr, no effect, apb_prdata zero
   * - any transfer while the APB side is still in reset after presetn
     - until the APB side leaves reset
     - then as above

A core access waits for the core's acknowledge through two synchronizers. The core takes
the request at the first clk edge after it sees the request through its synchronizer and
acknowledges it one clk edge later, which is when it acts on it. In release 1.4 it
acknowledged at the edge at which it now takes the request, so a core access of release
1.5 may complete one pclk cycle later. The next core access does not start its request
until the acknowledge of the previous one has been seen low, and waits in its access phase
until then. Reserved bits read as zero and ignore writes.

Registers
---------

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - address
     - name
     - access
     - side
     - function
   * - 0x000
     - CTRL
     - rw
     - local
     - engine enable
   * - 0x004
     - STATUS
     - ro
     - local
     - reset and handshake state as seen on pclk
   * - 0x008
     - COMMAND
     - wo
     - core
     - commands to the core
   * - 0x010
     - CHUNKS
     - ro
     - core
     - chunks done
   * - 0x014
     - ERRORS
     - ro
     - core
     - overlength lists
   * - 0x018
     - LATENCY
     - ro
     - core
     - latency of the last chunk done
   * - 0x01C
     - CORE
     - ro
     - core
     - core state
   * - 0x020
     - PARAMS
     - ro
     - local
     - build parameters

.. list-table:: Register fields
   :header-rows: 1
   :widths: 14 10 14 62

   * - register
     - bits
     - reset
     - field
   * - CTRL
     - [0]
     - 0 (presetn)
     - enable. While 1, the core may begin a chunk. Clearing it lets the chunk in
       progress finish and keeps the next one from beginning.
   * - STATUS
     - [0]
     - 
     - core_in_reset, rst_n as seen through the pclk synchronizer
   * - STATUS
     - [1]
     - 0 (presetn)
     - 1 while the handshake of a core access has not returned to idle (its request
       or acknowledge is still high as seen on pclk)
   * - COMMAND
     - [0]
     - 
     - clear_counters. Writing 1 sets CHUNKS, ERRORS and LATENCY to 0, and from
       release 1.4 CORE[3:2]. Writing 0 is a core access with no effect.
   * - CHUNKS
     - [15:0]
     - 0 (rst_n)
     - chunks done, wrapping at 65,536
   * - ERRORS
     - [15:0]
     - 0 (rst_n)
     - overlength lists, saturating at 65,535 (wrapping at 65,536 before release 1.2)
   * - LATENCY
     - [15:0]
     - 0 (rst_n)
     - first accepted input beat to last taken output beat of the last chunk done,
       in clk cycles, saturating at 65,535
   * - CORE
     - [0]
     - 0 (rst_n)
     - busy, a chunk is in progress
   * - CORE
     - [1]
     - 
     - CTRL.enable as seen through the clk synchronizer, 0 while the APB reset is
       seen in clk
   * - CORE
     - [2]
     - 0 (rst_n)
     - orig_over, 1 once ERRORS has taken an overlength list of the originals stream
       since the last clear_counters or core reset (from release 1.4, 0 before)
   * - CORE
     - [3]
     - 0 (rst_n)
     - recon_over, the same for the reconstructed stream (from release 1.4, 0
       before)
   * - PARAMS
     - [4:0]
     - 
     - W (16)
   * - PARAMS
     - [12:8]
     - 
     - S (20), so PARAMS reads 0x00001410

A core register is read at the clk edge at which the core acknowledges the request,
which is also the edge at which a clear_counters takes effect. An event in the clk cycle
that ends at that edge (a chunk done, an overlength list) is not yet in the value read.

.. list-table:: ERRORS by release
   :header-rows: 1
   :widths: 16 84

   * - release
     - ERRORS after an overlength list
   * - 1.0, 1.1
     - wraps at 65,536, so it reads 0 after exactly 65,536 overlength lists since the
       last clear
   * - 1.2 to 1.5
     - saturates at 65,535 and stays there until a clear or rst_n; 1.2 has it as an
       ECO on the 1.1 layout, 1.3 and later in the RTL

In every release a clear sets ERRORS to 0 before an overlength list of the same clk
cycle counts, so ERRORS reads 1 after a clear that meets an overlength list, also from
1.2 on when ERRORS stood at 65,535. CHUNKS wraps at 65,536 in every release.

ERRORS takes an overlength list, counting it or holding at 65,535, in the second clk
cycle after the cycle in which the stream's loader drops the list's 513th beat. A
loader drops a beat as the beat leaves its two-beat input buffer, at the earliest in
the cycle after the beat's handshake and at the latest in the second. When both
loaders drop their 513th beats in the same cycle, ERRORS takes the originals list in
the second cycle after and the reconstructed list in the third.

From release 1.4, CORE[2] and CORE[3] tell the firmware which stream overran, so that
it can restart that stream of the geometry coder. Each bit is set at the clk edge at
which ERRORS takes an overlength list of its stream, and only then. clear_counters and
rst_n clear both bits as they clear ERRORS, and a list taken in the cycle of a clear
sets its bit after the clear, as it counts in ERRORS after it. From the end of the first
core reset, CORE[3:2] reads 0 exactly when ERRORS reads 0.

.. list-table:: CORE[3:2] by release
   :header-rows: 1
   :widths: 16 84

   * - release
     - CORE[3:2]
   * - 1.0 to 1.3
     - reads 0
   * - 1.4
     - the overlength source bits above; 1.4 has them as an ECO on the 1.3 layout
   * - 1.5
     - the same bits, in the RTL

Resets
======

.. list-table:: What each reset does at the ports
   :header-rows: 1
   :widths: 15 85

   * - reset
     - seen at the ports
   * - rst_n
     - From the third clk edge after rst_n falls (the fourth, when the first edge comes
       too close to the fall to capture it), s_orig_tready, s_recon_tready and
       m_color_tvalid are low, and they stay low until rst_n has risen; with CTRL.enable
       1, both TREADY are high from the fifth clk edge after rst_n rises (the sixth, when
       the first edge comes too close to the rise to capture it). The chunk in progress is
       lost, and a beat waiting on the output is dropped. Transfers in the clk cycles
       between rst_n falling and the synchronizer acting complete as usual, and any input
       beats among them belong to the aborted chunk. After reset the next beat on each
       input begins a new chunk, so the neighbours must restart at a packet boundary.
       CHUNKS, ERRORS, LATENCY and CORE.busy read zero, and from release 1.4 CORE[3:2]
       too. On pclk, STATUS.core_in_reset is 1 from two or three pclk edges after rst_n
       falls until two or three pclk edges after it rises, and core accesses fail with
       apb_pslverr meanwhile. CTRL keeps its value.
   * - presetn
     - The APB side enters reset at the second pclk edge after presetn falls. CTRL.enable
       becomes 0 and STATUS[1] becomes 0. A transfer can still complete at the first two
       edges, and apb_pready can then be high once with apb_psel low if the master has
       dropped it. A core access still waiting after that is abandoned without completing.
       The core half of the handshake is cleared, and CHUNKS, ERRORS, LATENCY and
       CORE[3:2] keep their values. A chunk in progress finishes normally, with its
       outputs and counters, and no new one begins until CTRL.enable is written with 1.
   * - both
     - Both effects. CTRL.enable is 0 afterwards.

Each reset must be held low for at least 40 ns, which is 4 pclk cycles and 50 clk cycles
at 800 ps (42 at the 943 ps of release 1.4). The reasons are given in the Perlis-RCE
specification, section Resets.

Modes and scan
==============

In func mode scan_en is 0. In shift mode both clocks run at 10 ns and scan_en is 1,
and the stream and APB ports carry no transfers. Shift mode is entered only with no
chunk in progress. scan_in[k] and scan_out[k] are the ends of chain k, which shifts
on the rising edge of its clock. The chains invert, because the scan flop has an
inverting output. In the RTL scan_out is tied to zero
and scan_in is unused, and the scan stitching connects them.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - first beats of both lists in one cycle, no chunk in progress
     - one chunk begins, counted from that cycle
   * - first beat of a chunk in the cycle in which CTRL.enable, as seen by the core,
       falls
     - order free. Either the beat is taken and the chunk runs to its end, the other
       stream's TREADY being low in the chunk's first cycle, or TREADY is low and the
       beat waits until enable returns.
   * - APB access during a chunk
     - The chunk is not disturbed. A core access is handled while the chunk runs. A
       write of 0 to CTRL.enable lets the chunk finish.
   * - COMMAND.clear_counters in the clk cycle in which a chunk is done or an
       overlength list is counted
     - The counters are cleared and that event is counted after the clear, so its
       counter reads 1. A chunk done in that cycle also sets LATENCY to its latency.
       From release 1.4, the CORE bit of the list's stream reads 1 and the other 0.
   * - the 513th beats of both lists dropped in the same cycle
     - ERRORS takes the originals list in the second cycle after and the
       reconstructed list in the third. A clear_counters in the third cycle leaves
       ERRORS at 1 with CORE[3:2] at 10, one in the second cycle leaves 2 and 11, and
       one after the third leaves 0 and 00.
   * - command or core read while the core is in reset, or before STATUS.core_in_reset
       has fallen after rst_n rose
     - apb_pslverr, no effect
   * - command waiting for its acknowledge when rst_n falls
     - It fails with apb_pslverr once STATUS.core_in_reset rises, and the core does not
       act on it after reset. A clear_counters that the core had already carried out
       before the reset leaves the same counters that the reset leaves.
   * - APB access in the first pclk cycles after presetn rises
     - waits until the APB side has left reset, then completes normally
   * - m_color_tready high before m_color_tvalid
     - no effect, no stall
   * - m_color_tvalid high with m_color_tready low
     - The beat is held. The engine freezes from the second cycle of the wait, and
       the output skid takes the one beat still under way. No beat is lost or repeated.
   * - s_*_tready high before s_*_tvalid
     - no effect
   * - s_*_tvalid high with s_*_tready low (reset, after tlast, CTRL.enable 0 between
       chunks, or a held write stage)
     - The beat waits, and the source must hold it unchanged, as AXI4-Stream
       requires. No stall results.
   * - s_*_tvalid low on a list that is loading (input gap)
     - The engine freezes from the next cycle, the loaders keep running, and the walk
       waits for the written points.
   * - rst_n in mid-packet
     - The chunk is aborted. The neighbours, which share rst_n, must resume with the
       first beat of a new packet. The engine takes the next beat on each input as the
       first beat of a new chunk.
   * - presetn in mid-packet
     - no effect on the packet or the chunk
   * - output backpressure and an input gap in one cycle
     - one stall
   * - read and write of one SRAM bank in one cycle (window fill and loader)
     - The read goes first. The loader writes its word in the next cycle, and its
       TREADY may be low for a cycle.
   * - Cf reads of one bank in consecutive cycles across a stall
     - The blend unit's hold register keeps the first word while the capture
       register takes the second, and each point gets its own Cf.
   * - match and retire on one slot in one cycle
     - The retire returns the slot without that match, and the match goes to the slot's
       next occupant. Within a chunk the match can only belong to the next occupant.
   * - match and forward result on one slot in one cycle
     - both are written
   * - stall and core reset in one cycle
     - The reset wins. The stall is forced low in reset.
