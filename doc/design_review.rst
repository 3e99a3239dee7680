=========================
Perlis-RCE design review
=========================

The plan of the block was reviewed against its requirements before design work
began, and each finding came with a case that fails. R1 to R14 are the findings of
that review, and R15 and R16 two cases from a later review of the same plan. The fix
of each now stands in the Perlis-RCE specification or the Perlis-RCE interface. The
last column names the testbench run, check or flow run that covers the case. None of
them has been run yet, so each is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A receiver keeps m_color_tready low until it sees m_color_tvalid. A stall
       taken from the registered ready flag alone freezes the engine from the first
       cycle of the chunk, and m_color_tvalid cannot rise.
     - serious
     - The output stall term is a registered copy of a waiting beat
       (m_color_tvalid high and m_color_tready low).
     - bench run backpressure, with a receiver that waits for TVALID and with
       TREADY low through load and walk (planned)
   * - R2
     - TREADY returns in cycle u while the registered flag still shows it low. If the
       output skid were frozen at the next edge, the receiver would take beat X there
       and X would be presented again.
     - serious
     - The input and output skids move on their own handshakes and are named
       exceptions to the freeze.
     - bench run backpressure, with a scoreboard that counts every beat once, and
       the freeze check, which exempts the skids by name (planned)
   * - R3
     - With input gaps, the registered stall lets the walk step once at the start of
       each gap while the loader takes no beat. With a gap every 32 beats the window
       fill reads an address that still holds the previous chunk's point.
     - serious
     - The walk holds while a loading list has fewer than n + 2 elements written,
       by a registered compare and without a freeze.
     - bench run gaps, with gaps after every beat and every 32 beats, the
       read-before-write assertion and bit-exact output (planned)
   * - R4
     - A core reset during output backpressure finds the skid and the blend unit
       behind shut gates. m_color_tvalid stays high through reset and the old beat
       comes out again. From a random power-up state a shut region gate keeps valid
       bits unreset.
     - serious
     - The synchronized reset is in all gate enables, the stall is forced low in
       reset, and the minimum reset length covers the opening of the gates.
     - bench run reset_core, with rst_n in mid-blend during backpressure, sign-off's
       gate-level runs from random starts, and the four-state reset simulation
       (planned)
   * - R5
     - rst_n alone arrives while the reconstructed stream has sent chunk N's tlast and
       holds chunk N+1's first beat, and the originals stream is at beat 300. No rule
       based on tlast alone can pair the lists again.
     - serious
     - rst_n is the reset of the whole core domain, shared with both stream
       neighbours, which restart at a packet boundary. A core reset aborts the chunk.
       The interface states this.
     - bench runs reset_core and reset_both, in mid-load, mid-walk and mid-blend,
       with the stream models reset alongside and the next chunk bit-exact (planned)
   * - R6
     - With rst_n low and presetn high, a command write completes without error and
       the core does not see it. The same happens after rst_n rises, until the pclk
       copy of the reset releases.
     - serious
     - Core accesses complete with apb_pslverr and no effect while the pclk view of
       the core reset is set, and STATUS shows it.
     - bench runs apb and reset_core, with a command during core reset and in the
       first APB cycle after it (planned)
   * - R7
     - An empty list cannot be sent on AXI4-Stream, and a 513th beat without tlast
       would wrap to address 0 and overflow the distance sum.
     - minor
     - A list holds 1 to 512 points. After 512 beats without tlast the rest of the
       list is dropped up to its tlast and counted in ERRORS.
     - bench run errors, with one-point lists, exactly 512 points and an overlong
       list (planned)
   * - R8
     - A fakeram clock pin is 25 fF, and an ICGx1 keeps the 60 ps clock slew only
       up to about 8 fF. The insertion delay summed at SS with derate came to 335 to
       380 ps against 350.
     - minor
     - The gate wrapper takes a drive parameter. Region and SRAM gates are ICGx4,
       and the tree builder buffers below the leaf gates.
     - the first clock tree run, with clock slew and insertion delay measured by the
       project's clock script (planned)
   * - R9
     - The result word was counted as 120 bits of fields, but they add up to 103.
     - minor
     - The word layout is corrected, with bits [127:103] written as zero.
     - bench run errors, with the saturated chunk in which every field reaches its
       maximum (planned)
   * - R10
     - The walk term depends on how the lists interleave. A workload of real points
       takes about 1,074 cycles and does not reach the bound.
     - minor
     - The bound is stated for the interleaved and the disjoint case, and the
       sustained workload contains full chunks in both disjoint orders.
     - bench run workload, with chunk_cycles at most 1,650 (planned)
   * - R11
     - With lists in disjoint Morton ranges each array retires its 512 queries over
       1,023 steps, not one per cycle.
     - minor
     - None to the walk, because exact Morton windows need this rule, and the bound
       holds for all full chunks. The specification states when each array retires
       one query per cycle.
     - bench run workload, as R10 (planned)
   * - R12
     - With most of the workload idle, the full-load power is diluted, and a true
       ratio of 3% reads as 17%.
     - minor
     - Full-load power is taken over a gap-free window of the workload and idle power
       from the idle run. Sign-off's power and IR use the same window.
     - the power ratio script on the routed netlist, with the runs workload and idle
       (planned)
   * - R13
     - The outline left out about 2,500 hold buffers on the SRAM inputs, about
       190 um² of cells.
     - minor
     - The outline estimate includes them.
     - the first floorplan run's utilization report (planned)
   * - R14
     - When a advances, the new head a + 1 is the old a + 2, which had no source.
     - minor
     - The heads are refilled from the window entry behind them.
     - bench run workload, model against RTL on interleaved and disjoint chunks
       (planned)
   * - R15
     - The geometry coder sends all originals before any reconstructed point, as
       AXI4-Stream allows. Lockstep loading waits for a reconstructed beat, the low
       s_recon_tvalid freezes the engine, and once the originals skid is full both
       sides wait indefinitely. Single beats sent in turn hang as well.
     - serious
     - Each list loads on its own handshake, and the loaders are not frozen. An
       input gap freezes the walk, the searches and the slots but not the other
       list's writes. The SRAM read capture is outside the freeze, and such a write
       cannot destroy a read already under way.
     - bench runs onesided, with each list sent whole before the other in both
       orders, and gaps (planned)
   * - R16
     - rst_n falls 1 ns after a pclk edge, and the pclk copy changes only after the
       edge at 20 ns. A command whose access phase ends at 10 ns sees the core running,
       completes without error and raises its request, which the core reset then
       clears. Software is told that a lost command succeeded.
     - serious
     - A core access holds apb_pready low until the core acknowledges, and fails with
       apb_pslverr if the pclk view of the core reset is or becomes set while it
       waits. Status reads from the core follow the same rule. The core acts only on
       a request that it has seen low since its reset ended.
     - bench runs apb and reset_core, with rst_n in each cycle of a core access
       (planned)
