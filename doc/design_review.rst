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
       200 fail on the fault copy, all on TREADY). On the fast grade the starts
       hold each reset at 40 ns, both together, rst_n alone and presetn alone: 0 of
       200 of each fail on the RTL; 9 and 10 of 200 fail on the fault copy, none of
       presetn alone, which does not reach the load gate. On the 1.1 RTL 19 of 200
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
reset_sweep and latency_saturation were added. On the fast grade's RTL it drew four, three
of them as before and the LATENCY condition below as a new one. The patches of the other
two stay among the tests, the distance valid restated on the lane stage valid that replaced
it. The testbench cannot look inside the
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
   * - ``u_sequencer.chunk_done_q`` stuck at 1 as the condition of
       ``u_core_regs.last_latency`` (fast grade)
     - caught by the freeze check's LATENCY comparison in the errors run: LATENCY takes
       the running count at each overlength list counted during a chunk, 3,643 cycles
       wrong over 24 chunks, which the testbench never reads while that chunk runs.
       Sign-off's own mutant check still lists it as a survivor, since the testbench that
       sign-off runs is the locked one; only the freeze check (``make freeze-check``, a CI
       step) and ``make mutant-checks`` catch it

Release 1.4 ECO
===============

The change request for release 1.4 named three faults of a first plan of the ECO, E1 to
E3. The plan of the specification (section Release 1.4 ECO) was then read against the
requirements and the specification, with the layout of a first run of the ECO script,
since the script had been written and run before the plan section was committed. F1 to
F3 are the serious findings of that reading, and F4 to F12 the minor ones, each answered
in the plan or in the checks.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 22 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - A flag set from its own delayed copy of the loader pulse, rather than with the
       count, is set while ERRORS stays 0 after a one-cycle core reset.
     - serious
     - Each flag is set only with the sequencer's overlength pulse, which the reset
       clears; the delayed pulse only tells the streams apart.
     - the flag proof (invariant and next-state assertions) and its fault copy
       ``flags_from_pulse``; the bench cannot make a one-cycle core reset
     - the proof passes on the patched RTL, and fails on the fault copy at the second
       rising clk edge
   * - E2
     - A case in which the two lists' tlasts meet never makes ``over_pending`` 1, so
       the order of two meeting lists went untested.
     - serious
     - The errors run holds both lists at 512 beats and releases them in one cycle, so
       that the 513th beats meet, with a clear one cycle earlier at each of six steps.
     - the errors run (each outcome reached, ERRORS 0, 0, 1, 2, 2, 2); the meeting
       cover of the proof (``over_pending``); the fault copy ``flags_swapped``
     - passed on the patched RTL and the ECO'd netlist; the proof fails on the fault
       copy
   * - E3
     - New registers left out of scan break the full-scan target.
     - serious
     - Each used spare flop is stitched beside a neighbour on its own clock leaf (SE
       from the neighbour's scan enable, SI from its QN, its QN to the next SI).
     - the scan check and shift simulation with the ECO's list of spares
     - 8,768 flops on the chains and 77 spare flops off them; the shift passes on every
       chain
   * - F1
     - The plan timed only paths through the new cells, but the ECO adds pins and wire
       to nets that start old paths; the path from the reset through clear into
       ERRORS lost 40 ps (70.4 to 30.5 ps at SS, open timer).
     - serious
     - The flags take ~rst and clear through a spare BUFx4f and HB1xp67, so each net
       gains one pin beside its driver (56.0 ps).
     - ``make eco-timing``: every path through the driver of each changed base net on
       both layouts, at every corner in both modes; sign-off's slack check
     - met on the release layout (figures in the run record of release 1.4)
   * - F2
     - The function checks of the request (flag proof, fault copies, power-up starts on
       the patched RTL) were not in the plan, and the test patch could be missing
       without notice.
     - serious
     - ``eco/tests.patch`` is required by make, and the ECO's project checks run the
       flag proof, its fault copies and the power-up starts of the patched copy.
     - ``make eco-formal``, ``eco-formal-faults``, ``eco-powerup`` among the project
       checks of ``make signoff``
     - passed (0 of 200 power-up starts fail)
   * - F3
     - All three stitched flops join chain 6, which changes its length and polarity
       as handed off, and the plan gave no chain positions.
     - serious
     - None to the stitching, which the leaves decide; the specification and the
       integration notes give chain 6 by release (1,092 flops, not inverted) and the
       places 38, 39 and 42.
     - the scan check and shift simulation, which take each chain as built
     - passed; the chains now range from 1,089 to 1,092 flops
   * - F4
     - The spares left near the register file were misstated.
     - minor
     - Corrected: both islands gave all their INVx2.
     - the spare check's island contents
     - corrected
   * - F5
     - The wire figure was the total of the changed nets, not the addition.
     - minor
     - Both are given (399.8 um after, 65.0 um before).
     - ``make eco-nets``
     - corrected
   * - F6, F8, F12
     - A distance, the names of the nets broken and made, and two sentences of the
       function were not exact.
     - minor
     - Corrected in the plan; every changed net is listed with what it loses and gains.
     - 
     - corrected
   * - F7
     - The scan hops into the new flops pass through no new cell, so the ECO's own
       timing left them out, and a hold figure was labelled with the wrong path.
     - minor
     - ``eco-timing`` times the paths into each new flop's SI; the label is corrected.
     - ``make eco-timing``
     - 41.6 ps of hold at FF from the neighbours
   * - F9
     - The interface text left the core reset out of CORE[2], named the field like a
       loader signal, and did not state CORE[3:2] under presetn or for meeting lists.
     - minor
     - The fields are orig_over and recon_over; the presetn row and two rows of the
       requests that meet state CORE[3:2].
     - the E2 bench case checks the meeting row's outcomes
     - corrected
   * - F10
     - The plan was committed after the script, no row stood for E1 to E3, and the
       request's note that every touched net of the 1.3 DEF is on M1 to M4 does not
       hold: the clear net reaches M5 and the two scan-enable nets M5 to M7.
     - minor
     - Recorded here and in the run record. Those three nets keep every wire and are
       joined by stubs, so no wire above M4 changes.
     - sign-off's frozen check of V4 to V9 and M5 to M9
     - passed: 0 changes on every held layer
   * - F11
     - The router's design-rule check of the ECO'd layout had not been seen to fail.
     - minor
     - ``make eco-drc-fault`` plants a short in a copy of the ECO'd DEF.
     - ``make eco-drc-fault``
     - the check fails on it (3 violations)

Release 1.5 fast grade
======================

The plan of the fast grade (specification, section Fast grade) was read against the
requirements and the released design, with its specification, run records, RTL,
constraints and flow, before the RTL was changed. G1 to G4 are the serious findings of that
reading and G5 and G6 the minor ones, each answered in the plan. The reading found the
latency margin of 69 cycles, the freeze rule for new registers behind leaf gates, the idle
power ratio with SLVT at its 25% limit, the region gate enables and the SRAM reads sound at
800 ps. The status column gives what the runs on the RTL freeze, its timing after the
clock tree (``make timing-cts``) and the trial layout of the flow showed. A check that
runs on the fast grade's final layout names the first full pass (commit 0353512), and its
figures stand in the run record of that pass.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 22 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - G1
     - A register between the squares and the sum holds about 43 flops per lane, about
       1,380 for the 32 lanes and about 500 um², 2.4 points of the 21,266 um² core of
       release 1.4. The floorplan would start near 57.1%, and the floorplan check, which
       allows one point around 54%, fails.
     - serious
     - The fast grade takes its own outline at 1.6:1 and 54% from its RTL freeze, with the
       pins on the same edges and in the same order as in release 1.4, scaled along their
       edges. The die-area goal joins the fast grade's sign-off configuration at that
       freeze.
     - ``make outline`` on the synthesized netlist of the RTL freeze; the floorplan check
       (outline, frozen core, utilization, pin file) on the frozen outline
     - derived outline: core 192.672 × 118.800 um, die 196.992 × 123.120 um, 54.21%; the
       same netlist in the outline of release 1.4 would start at 58.35%. On the layout of the
       first full pass (commit 0353512) the floorplan check passes: frozen core, 1.600:1,
       54.21%, 273 pins within 0.024 um of their scaled places in the same order
   * - G2
     - ``match_select`` to ``retire_data`` runs through ``slot_next``, the 21-bit add and
       the 20-way OR (+31.7 ps at 943 ps, about -111 ps at 800 ps), so a registered select
       alone leaves the adder on the path. Read one cycle later from ``slot_next``, the
       slot has been wiped, and a point with matches retires with N = 0.
     - serious
     - The retire reads the slot registers through a one-hot select registered with the
       wipe select, one cycle after the retire. The wipe acts at the end of that cycle, so
       the read holds the last match and r stays 1, within 1 <= r <= S - W + 1 = 5. The
       sequencer's read stage and the drain take one more cycle.
     - the testbench on match-dense chunks (saturated case, edges chunk 2, the workload);
       the fault copy ``tests/faults/retire_wiped_slot.patch``, on which the testbench
       must fail, among sign-off's faults; the chunk latency bound derived again
     - the testbench fails on the fault copy (BENCH FAIL, 0 of 12 items), with wrong beats
       in every case. The saturated case was generated again so that R[0] of chunks 0
       and 1 takes the neighbour color, which it did not at W = 16. The sign-off bench
       passes on the RTL freeze (16 of 16 items), with ``chunk_cycles`` 1,588, the
       derived sum, 62 cycles under the bound
   * - G3
     - The worst func port path at SS had +138.3 ps at 943 ps, about -4.7 ps at 800 ps,
       and the port skew of 25.8 ps comes off the same budget. Each stall flag copy takes
       m_color_tready from the east edge and the stream valids from the west, so one input
       of each crosses the die, where no register may be added.
     - serious
     - Port paths are a class of the trial, and the inside budgets are derived with the
       clock variation and the port skew. Each copy's out_held_q is placed by the m_color
       pins and its in_gap_q by the stream valid pins, with the OR after them. The latency
       counter runs from registered chunk flags alone, so no stream port reaches it or
       its gate. The clk scan ports keep half the period in func mode (400 ps).
     - the floorplan check's stall_flags item (every flag flop within 10 um of the mean of
       its pins); the port paths class of the timing after the tree; sign-off's port
       budgets at 800 ps, and a table of the worst path of each port group in the run
       record
     - out_held_q placed 3.0 to 5.3 um from its pin, in_gap_q 34 to 36 um from each valid
       pin (63 um apart); the flags' D paths +187.2 and +167.3 ps before repair, against
       +25.3 and +42.2 ps in the trial; port paths 2 failing endpoints before repair
       (-57.1 ps, m_color_tready into the output skid's head gate) and none after.
       First full pass: sign-off's sdc and clocks checks pass, port skew 20.6 ps at SS
       (27.1 ps in shift mode), after the port registers' clock buffers
   * - G4
     - ``rst_edge`` through the clear decode into ERRORS bit 15 had +56.0 ps at 943 ps
       (about -87 ps at 800 ps), and the release 1.4 flags on the same nets once took
       40 ps from it. The request payload into ERRORS under the one-period maximum delay
       had +102.0 ps in both modes (about -41 ps at 800 ps).
     - serious
     - Clear and ERRORS is a path class mended in the RTL. The register file takes a
       request one clk edge before it acts on it, with a registered clear decode that
       ERRORS and CORE[3:2] take, and ERRORS saturates through a registered all-ones flag
       set from its next value, so the request payload passes only the decode before a
       register. Every crossing bound is one clk period, 800 ps, with its reason.
     - the counter and flag proofs with their fault copies; bench run errors; the timing
       after the tree; sign-off's constrained and exceptions checks
     - counter proof passes (8 of 8 covers) and fails on ``errors_wrap``; flag proof
       passes (9 of 9 and 5 of 5 covers) and fails on ``flags_from_pulse`` and
       ``flags_swapped``; bench run errors passes, with the meeting sweep at ERRORS 0, 0,
       0, 1, 2, 2; before repair ``rst_edge`` into ERRORS +381 ps and the request payload
       into clk +432 ps. First full pass: sign-off's constrained (19 of 19) and exceptions
       (3 of 3) checks pass
   * - G5
     - The handshake proofs assume 10 to 11 clk periods per pclk period, against 12.5 at
       800 ps. The flag proof and its two fault copies ran only from the release 1.4 ECO
       flow. The search array's tree depth is LATENCY - 3, so a lane stage added without
       it retires a slot in the cycle of its last match (r = 0).
     - minor
     - The proofs' clock ratio and the minimum reset lengths are derived again for 800 ps,
       the flag proof and its fault copies join the checks of the RTL, and the tree depth
       follows from named stage counts whose sum is the search latency.
     - the handshake proofs at the new ratio; the fault copy
       ``tests/faults/tree_depth_old.patch`` (the old depth rule with the lane stage),
       on which the testbench must fail, among sign-off's faults; the reset runs at the
       minimum length
     - the handshake proofs at 11 to 13 clk periods per pclk period (8.8 to 10.4 ns) and
       50 clk edges of reset pass, with every cover reached; the testbench fails on
       ``tree_depth_old.patch`` (8 of 16 items passed); the reset runs at 40 ns, 50 clk
       cycles, pass in the sign-off bench, and the four-state reset check passes
   * - G6
     - A spare flop behind its island's gate shares no leaf with its chain neighbours. A
       metal-only fix that stitches it beside a neighbour makes a hop across clock
       branches, which needed hold repair in 3,823 of 8,756 hops in release 1.0, with one
       HB1xp67 per island to mend it.
     - minor
     - One spare clock gate per island in front of the island's two spare flops, which
       stand on the scan chains from the start. Its ENA is on ``scan_en`` and its SE tied
       low, since the timer follows ENA alone and takes the flops behind a gate with ENA
       tied low for unclocked in both modes. A second hold pass with ``scan_en`` at 1
       repairs the spare hops. A used spare flop then joins scan with no new hop across
       clock branches.
     - hold at FF in shift mode on the spare hops; the spare check with three new faults
       (``flop_ungated``, ``flop_scan_tied``, ``gate_enable_tied``); sign-off's
       constrained check; the scan check and shift simulation
     - on the trial layout, routed: +3.0 ps into a spare flop and +11.8 ps out of one
       (-19.1 and -12.8 ps before the new hold pass, which placed 9 hold cells after the
       tree); the spare check fails on each of the three faults; sign-off's early run
       failed its constrained check on 62 endpoints with ENA tied low and passes with ENA
       on ``scan_en``. First full pass: the spare flops form the clk chains' tails, scan
       check and shift simulation pass on all nine chains, and shift hold at FF missed only
       on two scan_in[0] paths (-1.5 ps), which the hold ECO of the second pass mended
       (+3.5 ps); with the ECO on sign-off's extraction, release 1.5 reads +5.7 ps

Release 1.6 tall derivative
===========================

The plan of the tall derivative (specification, section Tall derivative) was read against
the requirements and the released design, with its specification, flow scripts, floorplan
check, run records and the macro abstracts, before the layout was built. T1 and T2 are the
serious findings of that reading and T3 a minor one, each answered in the plan. The reading
found the pin counts, the tap reach, the hold strips, the Cf, retire, window and stall flag
paths, the query broadcast, the clock insertion margin (about 67 ps at SS), the IR drop and
the unchanged build of the fast grade sound on the figures of release 1.5. The tests ran on
the tall derivative's first full pass and its record run (run record Tall derivative, first
full pass).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 22 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - T1
     - On a spare grid of 5 columns by 8 rows the scan steps, which split the clk chains
       by grid column and need the spare flops in exactly eight columns, stop at the place
       stage. Relaxed, they leave five tails of 16 flops, so three chains have no tail and
       the chains spread by 16 flops, which the floorplan and scan checks fail. Keeping the
       grid of 8 by 5 puts two grid columns under the macro columns, and their islands
       move onto those of the next columns and overlap them.
     - serious
     - The grid is 5 columns by 8 rows. The scan steps and the checks take each clk
       chain's tail along the grid axis with eight cells, derived from the grid setting:
       the rows on the tall die and the columns on the wide one, ten spare flops a chain
       on both.
     - the tall floorplan check, with the eight clk chains within one flop; the spare
       check; the scan shift simulation; the fast grade's placed and final DEF, which must
       equal those of its release run
     - fixed: in the record run of commit 6fff43b the tall place stage stitched eight clk
       chains of 1,365 and 1,366 flops, each ending in the ten spare flops of one grid row,
       and the floorplan check, the spare check (0 problems) and the scan shift simulation of
       all nine chains passed; the fast grade's floorplan, placed, tree and final DEF and
       final netlist equal those of release 1.5 (``cmp``)
   * - T2
     - Two 42 um banks and an 84 um result SRAM take 168 um of the 192.24 um core height.
       With 16 um (a tapped row and two halos) between the banks the column needs 184 um
       and leaves 8.24 um above the result SRAM, again under 16 um, so no spacing passes.
       The floorplan check flags every gap under 16 um between two macros, 0 um included,
       while it accepts a macro flush with the core edge, and its macro and pin rules name
       the wide die's corners, its loader channel and the west-edge M4 streams.
     - serious
     - The north banks of each column abut along their pinless edges, which leaves
       24.144 um (22.144 um of rows) between bank 1 and the result SRAM. They stand
       0.096 um apart, since flush the wire to bank 0's lowest pin came within the wide-metal
       spacing of bank 1's M4 blockage (two routing markers in the first full pass). The
       floorplan check accepts two abutting macros, a gap that holds no row, as it accepts a
       macro flush with the core edge, and takes its macro and pin rules from the layout's
       settings (``MACRO_GROUPS``, ``PIN_REGIONS``).
     - the floorplan check's channel item, which must pass on the tall floorplan and still
       fail on a copy of the fast grade's floorplan with a 12 um gap between the originals
       banks
     - fixed: the channel item passes on the tall floorplan and placement and fails on the
       fast grade's floorplan with a 12 um gap between the originals banks, and on the tall
       one with 12 um and 0.5 um gaps (``make check-floorplan-fault``, a CI step)
   * - T3
     - Recomputed, four of the plan's figures were off: the core area (about 22,980 um²
       in the plan), the M9 straps per net (five in the plan), the farthest clock sink
       (the originals in the plan) and the lengths of the Cf reads.
     - minor
     - The plan and the specification carry the recomputed figures: a core of 118.530 ×
       192.240 um, 22,786 um² and 54.50%; six M9 straps per net; reconstructed bank 0's
       clock pin in the north-east at about 244 um from the clock pin; the Cf reads about
       123 um from bank 1 and 165 um from bank 0, with bank 0's address at about 200 um.
     - the outline that ``make tall-outline`` prints; the latest sinks of the clock check
       on the tall layout
     - fixed: ``make tall-outline`` printed a core of 118.530 × 192.240 um and 54.50%;
       sign-off's IR check of the record run found six M9 pin shapes a net; the clock
       check's latest sinks are the blend unit's registers at 301.0 ps at SS, with
       reconstructed bank 0's clock pin at 245.9 ps, since each SRAM is clocked ahead of its
       registers; the Cf reads keep about 190 ps of setup after the tree
