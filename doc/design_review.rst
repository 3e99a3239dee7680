=========================
Perlis-RCE design review
=========================

The plan of the block was reviewed against its requirements before design work
began, and each finding came with a case that fails. R1 to R14 are the findings of
that review, and R15 and R16 two cases from a later review of the same plan. R17 is
a case that sign-off's gate-level check found on the first netlist of release 1.2. The fix
of each now stands in the Perlis-RCE specification or the Perlis-RCE interface. The
raising of W from 12 to 16 stays within the range that the plan accepted and is not
a finding here (see the run record Trial placement and the choice of W).

The last two columns name the testbench run, check or flow run that covers the case
and what it showed. The testbench runs passed on the RTL and, in sign-off's gate-level
check, on the synthesized and the final netlist from three random start states and from
all ones: ten runs in the sign-off runs of pd-3 and of commits 4bfa43c and 64d3ce3, and
twelve, with reset_sweep and latency_saturation, in the run of commit 75ce19d, the
release run of commit 1beb08f, and the record run of commit 7be2efc and the release run
of commit 9947449 (release 1.1), whose layout flow differs after the clock tree. In the
record run of commit 8929e0d and the release run of commit 98a1a9e (release 1.2) the
same twelve runs of the patched bench passed on the patched RTL, its synthesized netlist
and the ECO'd netlist, and in the record run of commit 80768b5 and the release run of
commit 2d055d8 (release 1.3, with that bench and RTL in the tree) on the RTL, its
synthesized netlist and the final netlist of the new layout. The freeze check (``make freeze-check``, eleven bench runs)
and the four-state reset check (``make reset-xcheck``) passed on the same RTL. Mutant
testing passed sign-off's bar in those runs at 93.3% of all mutants and 85.0% of control
mutants, with five survivors, which the freeze check or a proof answers (see Surviving
mutants). Where a survivor touches a fix, the status says so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 22 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A receiver keeps m_color_tready low until it sees m_color_tvalid. A stall
       taken from the registered ready flag alone freezes the engine from the first
       cycle of the chunk, and m_color_tvalid cannot rise.
     - serious
     - The output stall term is a registered copy of a waiting beat
       (m_color_tvalid high and m_color_tready low).
     - bench run backpressure, with a receiver that raises TREADY only after TVALID
       and with TREADY held low through load and walk
     - passed
   * - R2
     - TREADY returns in cycle u while the registered flag still shows it low. If the
       output skid were frozen at the next edge, the receiver would take beat X there
       and X would be presented again.
     - serious
     - The input and output skids move on their own handshakes and are named
       exceptions to the freeze.
     - bench run backpressure, whose color sink checks every beat once and in order,
       and the freeze check, which exempts the skids by name
     - passed
   * - R3
     - With input gaps, the registered stall lets the walk step once at the start of
       each gap while the loader takes no beat. With a gap every 32 beats the window
       fill reads an address that still holds the previous chunk's point.
     - serious
     - A window fill reads element n only once n + 2 elements are written or the
       list is complete, by a registered compare, and the walk waits for the fill
       without a freeze.
     - bench run gaps, with gaps after every beat, every 32 beats and at the phase
       boundaries, the sequencer's read-ahead assertion and bit-exact output
     - passed
   * - R4
     - A core reset during output backpressure finds the skid and the blend unit
       behind shut gates. m_color_tvalid stays high through reset and the old beat
       comes out again. From a random power-up state a shut region gate keeps valid
       bits unreset.
     - serious
     - The synchronized reset is in the enable of every gate in front of a control
       register, the stall is forced low in reset, and the minimum reset length
       covers the opening of the gates.
     - bench run reset_core, with rst_n in mid-blend during backpressure, sign-off's
       gate-level runs from random starts, and the four-state reset check
     - passed
   * - R5
     - rst_n alone arrives while the reconstructed stream has sent chunk N's tlast and
       holds chunk N+1's first beat, and the originals stream is at beat 300. No rule
       based on tlast alone can pair the lists again.
     - serious
     - rst_n is the reset of the whole core domain, shared with both stream
       neighbours, which restart at a packet boundary. A core reset aborts the chunk.
       The interface states this.
     - bench run reset_core in mid-load, mid-walk and mid-blend, and reset_both in
       mid-load and mid-blend, with the stream models flushed alongside and the next
       chunk bit-exact
     - passed
   * - R6
     - With rst_n low and presetn high, a command write completes without error and
       the core does not see it. The same happens after rst_n rises, until the pclk
       copy of the reset releases.
     - serious
     - Core accesses complete with apb_pslverr and no effect while the pclk view of
       the core reset is set, and STATUS shows it.
     - bench runs reset_core and apb, with a command during core reset that must
       fail, and a core read and a command in the first pclk cycle after it, and
       bench run reset_sweep at every clk offset of a core access
     - passed
   * - R7
     - An empty list cannot be sent on AXI4-Stream, and a 513th beat without tlast
       would wrap to address 0 and overflow the distance sum.
     - minor
     - A list holds 1 to 512 points. After 512 beats without tlast the rest of the
       list is dropped up to its tlast and counted in ERRORS.
     - bench run errors, with the edges case (lists of 1 and 512 points) and the
       overlength case (lists of 513, 520 and 530/515 beats)
     - passed
   * - R8
     - A fakeram clock pin is 25 fF, and an ICGx1 keeps the 60 ps clock slew only
       up to about 8 fF. The insertion delay summed at SS with derate came to 335 to
       380 ps against 350.
     - minor
     - The gate wrapper takes a drive parameter. Region and SRAM gates are ICGx4,
       and the tree builder buffers below the leaf gates.
     - the project's clock check on flow run pd-4, which reads the slew at every
       pin of the tree and the arrival at every register and macro clock pin
     - passed, slowest tree pin 48.5 ps at TT, arrival at most 269.7 ps at SS
   * - R9
     - The result word was counted as 120 bits of fields, but they add up to 103.
     - minor
     - The word layout is corrected, with bits [127:103] written as zero.
     - bench run errors, with saturated chunk 0, in which every field reaches its
       maximum, and chunk 3, which reaches fidx 511
     - passed
   * - R10
     - The walk term depends on how the lists interleave. A workload of real points
       takes about 1,074 cycles and does not reach the bound.
     - minor
     - The bound is stated for the interleaved and the disjoint case, and the
       sustained workload contains full chunks in both disjoint orders.
     - bench run workload, with chunk_cycles at most 1,650
     - passed, 1,581 cycles (pd-3)
   * - R11
     - With lists in disjoint Morton ranges each array retires its 512 queries over
       1,023 steps, not one per cycle.
     - minor
     - None to the walk, because exact Morton windows need this rule, and the bound
       holds for all full chunks. The specification states when each array retires
       one query per cycle.
     - bench run workload, as R10
     - passed, as R10
   * - R12
     - With most of the workload idle, the full-load power is diluted, and a true
       ratio of 3% reads as 17%.
     - minor
     - Full-load power is taken over the busy window of the workload run and idle
       power from the idle run. Sign-off's power and IR use the same busy window.
     - the power ratio check on the routed netlist of pd-3, with the runs workload
       and idle
     - passed, 6.51%
   * - R13
     - The outline left out about 2,500 hold buffers on the SRAM inputs, about
       190 um² of cells.
     - minor
     - The outline estimate includes them.
     - the utilization check on the floorplan and the routed design
     - fix built differently: the outline sums the synthesized cells without hold
       buffers (54.24%), and strips along the pin edges reserve their room. pd-4
       placed 6,387 hold buffers at 58.0%. Release 1.1 stitches the scan chains in
       clock tree order, clocks each SRAM from its own gate and repairs hold with
       delay cells: 1,138 hold cells, 415 of them on the SRAM inputs, at 55.9%.
   * - R14
     - When a advances, the new head a + 1 is the old a + 2, which had no source.
     - minor
     - The heads are refilled from the window entry behind them.
     - bench run workload, bit-exact on interleaved and disjoint chunks
     - passed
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
     - bench run onesided, with each list sent whole before the other in both
       orders and with single beats in turn, and bench run gaps with gaps on one list
     - passed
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
     - bench runs reset_core, reset_both and apb, with rst_n at six points of a core
       read and both resets at four points of a command, then a core access as soon
       as STATUS.core_in_reset falls; bench run reset_sweep, with each reset at 40 ns
       falling at every clk offset of a core read and a clear and a core access in
       the first pclk cycle after it; the bounded proofs of the core handshake
       (``make formal``)
     - passed. The mutants ``u_core_regs.armed`` stuck at 1 and the core's handshake
       gate enable stuck at 1 survive every bench run, because no run within the
       minimum reset length reaches the state where they act. The proofs show that
       state unreachable at the specified clocks and reset lengths, with late
       synchronizer captures, bounded at 1,000 half clk periods from power-up. The
       gate mutant is also caught by the freeze check's idle clock rule.
   * - R17
     - At power-up the load region gate is shut, load_wake is low and a loader's
       TREADY register is high. rst_sync resets TREADY at the third clk edge of
       rst_n low, but the gate passes no edge until rst_load opens it, so TREADY is
       still high at the fourth edge, against the rule that the stream handshakes
       are low from the third.
     - minor: at power-up the neighbours are in reset too and take no beat
     - rst_sync joins the load gate's enable, one OR2 in the release 1.2 ECO
       (specification, section Release 1.2 ECO), and in the RTL from release 1.3
     - ``make powerup``: the bench's idle run from 200 random power-up states of
       the RTL, and ``make powerup-fault`` on a copy whose load gate ignores
       rst_sync, on which some must fail; sign-off's gate-level check
     - passed on release 1.2 and on the RTL of release 1.3 (0 of 200 starts fail; 5 of
       200 fail on the fault copy, all on TREADY). On the 1.1 RTL 19 of 200
       starts fail, 5 of them on TREADY and 15 on a beat that the color sink took at
       the third edge, one edge before the bench's other port checks begin, which the
       1.2 test patch corrects in the sink

Spare cell plan
===============

The spare cell plan of release 1.3 (specification, section Spare cells) was read against
the requirements and the specification alone before the flow was changed. S1 to S5 are the
serious findings of that reading, each fixed in the plan before it was built. The minor
findings (the fanout of one tie cell per island, the distance metric, the crowding of
islands in the result pair's channel, the checks on the netlist, idle power, antenna
rules, drive and utilization) were answered in the same section.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 22 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - S1
     - The plan made the spare flops dont_touch and also hung them on the clock tree. A
       dont_touch flop stops the tree builder, and a spare flop with a tied clock leaves
       a later fix no clock wire to reach.
     - serious
     - Spare flops are not dont_touch. Each has its CLK pin on ``clk`` before the tree
       is built, and the tree builder hangs it on a leaf net like any register. A fix
       rewires data only, or moves CLK onto a gated leaf net (Spare flops).
     - the spare check (each spare flop's clock driven by a tree cell); the scan order
       step's count of spare flops reached by the tree; sign-off's clocks and structure
       checks
     - passed on the release 1.3 layout: the tree reaches 80 of 80 spare flops, the
       spare check finds each one clocked from the tree, and sign-off's clocks and
       structure checks pass
   * - S2
     - A spare flop in a scan chain, with its output open, breaks the shift. One left
       out and later used is a register outside the scan test.
     - serious
     - The scan steps skip the ``spare_`` prefix in their walk and count. A fix that
       uses a spare flop stitches it into its neighbours' chain in metal and runs the
       shift simulation again.
     - the scan check (8,765 flops in the chains); the scan order step's count
     - passed on the release 1.3 layout: 8,765 flops on the nine chains and 80 spare
       flops off them with SI tied low, and the shift passes on every chain
   * - S3
     - The 1.2 ECO itself did not fit one island: its 16-bit all-ones detect on QN
       outputs needs five OR4 gates, and an active-low enable term needs an inverter.
     - serious
     - Two OR4x1 per island, so two islands and a neighbour build the detect, and the
       INVx2 ahead of the OR2x2 is written into the mix.
     - the spare check's count by cell type and island contents
     - passed on the release 1.3 layout: 80 OR4x1 and 80 INVx2, two of each in every
       island
   * - S4
     - The clock slew reserve for a spare flop hooked onto a leaf net was stated at TT
       and without a load, so a fix could push a leaf net over the limit at SS.
     - serious
     - The reserve is judged at SS with the pin and wire load of one spare flop added,
       and leaf nets driven straight by an ICGx1 keep 10 ps in hand instead (Clock
       slew reserve near the islands).
     - the clock check on the final layout
     - passed on the release 1.3 layout: 462 buffered leaf nets read 53.6 ps at most
       with the load, and the 12 ICGx1 leaf nets, which 2.5 fF would take about 30 ps
       slower, are held to 50 ps instead and read 39.3 ps at most
   * - S5
     - A fix makes new short paths, and the mix had no delay cell to mend their hold
       in metal.
     - serious
     - One HB1xp67, the hold repair's delay cell, in each island, with the BUFx4f as a
       second stage.
     - the spare check's count by cell type
     - passed on the release 1.3 layout: 40 HB1xp67, one in every island

Surviving mutants
=================

Sign-off's mutant check drew the same five survivors before and after the runs
reset_sweep and latency_saturation were added. The testbench cannot look inside the
block, so each survivor is answered by the freeze check, which reads every register and
clock gate of the RTL, or by a proof. ``make mutant-checks`` applies each mutant as a
patch (``tests/mutants``) to a scratch copy and requires the freeze check to fail on it
with the expected message, after it has passed on the unchanged copy.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - outcome
   * - ``u_walk_gate.enable`` stuck at 1
     - caught by the freeze check's idle clock rule, in each of its 11 runs: the walk
       region gate passes the clock with the block idle
   * - ``u_forward.dist_valid`` stuck at 1
     - caught by the idle clock rule in each run: 18 gate enables of the forward
       array, its 16 lane gates among them, stay high with the block idle
   * - ``~s_orig_tvalid`` stuck at 1 in the blend region's gap flag
     - caught by the flag copy rule in each run (the blend copy reads 1 where the
       other four read 0), and by the freeze rule
   * - ``u_core_regs.armed`` stuck at 1
     - not caught by any test. Equivalent to the design at the specified clocks and
       reset lengths by the bounded proofs of the core handshake (R16)
   * - ``u_core_regs.u_handshake_gate.enable`` stuck at 1
     - caught by the idle clock rule in each run, and equivalent at the ports by the
       same proofs
