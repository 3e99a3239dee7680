Release 1.4
===========

Release 1.4 is commit e9899f0, the first metal-only ECO on the layout of release 1.3. It adds
CORE[3:2], which tells the firmware which input stream sent an overlength list (interface
specification, section Registers), from 21 of the block's 720 spare cells. No cell is added,
removed, moved or resized, and only the wires of the 34 changed nets on M2 to M4, with their V1
to V3 vias and the V1 enclosures on M1, differ from the 1.3 layout. The plan is the
specification's section Release 1.4 ECO. ``make signoff`` rebuilds 1.3 from the RTL freeze
83f58b9, applies the patches of ``eco/`` to a copy of the RTL, bench and model, runs the ECO on
the routed 1.3 database and signs off the ECO'd layout with ``signoff/rce-eco.toml``, then
writes the hand-off views from it and runs every project check on it.

In a fresh clone of the release commit, with ``build`` linked to an empty folder, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` did all of that in 60 minutes, with other runs sharing the
machine. Every file in ``build/handoff`` and every figure below comes from this run unless the
row says otherwise. The verdict:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce-eco: 31 passed; not applicable: antenna, rebuilt, levels
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS
    clocks SS func: PASS
    clocks reserve SS: PASS
    check_spares: 0 problems
    scan shift: PASS
    equivalence eco: exit 0, EQUIVALENT 12 s
    caught the planted short: ECO layout: 3 design-rule violations
    stitched faults: PASS (54 of 54 faults detected)
    the flush-only run left 6 of 6 D pin faults undetected and failed, as it must
    FORMAL PASS: the proof fails as expected on flags_from_pulse, so the fault is caught
    FORMAL PASS: the proof fails as expected on flags_swapped, so the fault is caught
    0 of 200 random power-up starts of rtl fail
    checks: all passed

The lines are excerpts of the run's log; every other check passed too. The pending list was
empty, so the release bars allowed nothing open, and ``signoff lock`` passed in the same clone.
Every recorded figure matched the ``rce-eco`` rows of ``runs/signoff.csv``, written by the record
run of commit 3ab30dd (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone, SIGNOFF
PASS with 30 passed and every project check passing). Both runs built the same ECO'd DEF and
netlist (``cmp``), and every figure of their sign-off reports but the RTL simulation time was
equal. Both faults were caught: the min-tree stage that ignores the stall fails the freeze check,
and an RTL patch that leaves ERRORS wrapping fails the proof of the counters.

``make signoff-base THREADS=8`` in a fresh clone of commit 8a41474 signed off the 1.3 layout
alone, as release 1.3 was: ``SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`` and every project check passed, in 48 minutes. Its DEF is the release run's base
(``cmp``).

CI (``.ci/run``, ``make test``) gained the patched copy's model, proofs and bench, and the ECO on
the routed base with its frozen, design-rule, spare and equivalence checks, 28 steps in all. In a
fresh clone of the release commit with an empty environment it passed in 25.2 minutes, over its
20-minute aim, so commit 3eae052 runs the function checks and the layout steps in two lanes side
by side. In a fresh clone of that commit it passed in 12.8 minutes.

Against release 1.3
-------------------

The 1.3 figures are those of its release run (commit 2d055d8, ``release-1.3.rst``).

========================================= ============================ ============================
Figure                                    1.3                          1.4 (ECO on 1.3)
========================================= ============================ ============================
placed cells, of which spares in use      45,343, 0                    45,343, 21
standard-cell area                        7,049 um2                    7,049 um2
setup slack, func SS / TT / FF            +45.0 / +224.2 / +290.8 ps   +45.0 / +224.9 / +290.9 ps
hold slack, func SS / TT / FF             +21.8 / +13.6 / +4.4 ps      +21.8 / +13.6 / +4.4 ps
setup slack, shift SS / TT / FF           +105.9 / +359.5 / +502.1 ps  +102.0 / +357.0 / +500.4 ps
hold slack, shift SS / TT / FF            +21.8 / +13.6 / +4.4 ps      +21.8 / +13.6 / +4.4 ps
timed endpoints, of which excepted        36,480, 436                  36,492, 444
power at TT, workload                     31.65 mW                     31.65 mW
leakage at TT (sign-off, SRAMs included)  0.846 mW                     0.846 mW
idle to full standard-cell power          8.21%                        8.21%
flops behind a clock gate                 8,717 of 8,845 (98.55%)      8,717 of 8,845 (98.55%)
IR drop at TT                             1.02% (7.1 mV)               1.02% (7.1 mV)
clock skew and port skew (sign-off)       40.7 ps, 25.8 ps             40.7 ps, 25.8 ps
wire length                               230,203 um                   230,538 um
router and DRC deck violations            0, 0                         0, 0
scan chains                               1,089 to 1,090 flops         1,089 to 1,092 flops
========================================= ============================ ============================

The block's worst setup path at SS in func mode and its worst hold path at FF are not on a
changed net, so both slacks stand as in 1.3. The shift-mode setup at SS fell by 3.9 ps. Its worst
path there is a request-payload path under the 943 ps maximum delay, from ``u_apb.req_addr[0]``
through the clear decode (``_11100_``) into ERRORS bit 15. The ECO put the HB1xp67 input and a
stub of wire on that net, which cost those 3.9 ps. In func mode the same path reads +102.0 ps.
The ECO added 12 timed endpoints and 8 excepted endpoints, which were not listed one by one.

Synthesis of the patched RTL, against which sign-off proves the ECO'd netlist, gave 39,921 cells
(40,346 for the 1.3 RTL). Sign-off's equivalence and ``make equiv-eco`` both proved the ECO'd
netlist equal to it, the latter in 12 s with the three spare flops named as their registers
(``eco/registers.txt``).

Spares
------

The ECO took 21 spares from the two islands nearest the register file, 3_0 and 3_1 (lower left
corners at 81.5, 13.2 um and 81.5, 36.2 um), by name from ``eco/spares.txt``:

======== ============================================================= ===================================
Island   Cells taken                                                   Left in the island
======== ============================================================= ===================================
3_0      SDFHx1 (1), OR4x1 (3, 13), NAND2x1 (14), AND2x2 (15),         SDFHx1 (2), XOR2x1, AND4x1,
         BUFx4f (12), HB1xp67 (17), NOR2x1 (5), OR2x2 (6), INVx2       TIELOx1 (2)
         (7, 16), AO22x1 (11), TIEHIx1 (8)
3_1      SDFHx1 (1, 10), INVx2 (7, 16), OR4x1 (3, 13), NAND2x1 (14),   TIEHIx1, XOR2x1, AND4x1, NOR2x1,
         AND2x2 (15)                                                   OR2x2, AO22x1, BUFx4f, HB1xp67,
                                                                       TIELOx1 (2)
======== ============================================================= ===================================

By type: 3 SDFHx1, 4 INVx2, 4 OR4x1, 2 NAND2x1, 2 AND2x2 and one each of NOR2x1, OR2x2, AO22x1,
BUFx4f, HB1xp67 and TIEHIx1. The mix lacked nothing. It was tight in one place: the two islands
gave all four of their INVx2, so a later fix here that needs another polarity takes an XOR2x1
with a TIEHIx1 or goes to an island farther away. The other 38 islands are whole. The spare check
on the ECO'd layout held the 21 to their roles in ``eco/spares.txt`` and the other 699 to the plan
(``check_spares: 0 problems``), and failed on each of its six faults, three of them on the ECO's
list (a used spare left tied, an unused spare rewired, a tie cell driving a non-spare pin).

Nets and layers
---------------

The ECO changed 34 nets: six base nets routed afresh, three base nets that only gained pins and
have wires above M4 (the clear net ``_11100_`` and the scan-enable nets ``net308`` and
``net325``), five tie nets of the two islands, and 20 new nets. The three nets with wires above M4
kept every wire and were joined to their new pins by stubs on M2 to M4 from the nearest of their
own pins. After the ECO the changed nets carry 399.8 um of wire (60.0 um on M2, 219.1 um on M3,
120.7 um on M4) and 366 vias (119 V1, 146 V2, 106 V3) against 65.0 um and 180 vias before
(``make eco-nets``). No wire segment lies on M1, which takes only the V1 enclosures on pins and
the stubs' joins at their anchor pins.

Sign-off's frozen check compared the ECO'd layout with the routed 1.3 DEF:

::

    frozen: base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes
    frozen: layer V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9: 0 changes
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
    goals: nets_rerouted 34 (at most 34)

The routing session itself ended with six markers, a short and a minimum-area marker at each
stub's anchor (on M1 for ``_11100_`` and ``net325``, on M2 for ``net308``), where the stub meets the
wire of its own net, which the session holds as a second net. In the spliced layout the stub and
its net are one net. The router's own design-rule check of the whole ECO'd layout found no
violation (``make eco-drc``) and found three on a copy with a planted short (``make
eco-drc-fault``); sign-off's routing and DRC checks passed too.

The change request said that every net that the change touches lies on M1 to M4 in the 1.3 DEF.
That holds for 31 of the 34 nets. The clear net reaches M5, and the two scan-enable nets reach M5
to M7, which is why they are joined by stubs rather than routed again.

Timing of the new paths
-----------------------

``make eco-timing`` times every path through the ECO's cells, the scan hops into the new flops,
and every path through the driver of each changed base net, on the ECO'd layout and on the 1.3
layout, one session a corner and mode. Worst slack through the ECO's cells:

========== ======== ========= ========= ==============================================================
Mode       Corner   setup ps  hold ps   worst hold path
========== ======== ========= ========= ==============================================================
func       SS       474.8     50.9      spare_3_0_1 QN to the SI of ``u_apb_rst_sync.stage2``
func       TT       605.7     32.7      the same
func       FF       679.1     18.2      ``u_orig_loader.overlength_q`` to the D of spare_3_1_1
shift      SS       9,531.8   50.9      spare_3_0_1 QN to the SI of ``u_apb_rst_sync.stage2``
shift      TT       9,662.7   32.7      the same
shift      FF       9,736.1   21.1      the same
========== ======== ========= ========= ==============================================================

The worst new setup path runs from ``rst_edge`` through the BUFx4f and the flag logic into
recon_over. In shift mode clk runs at 10 ns. No new path needed a hold cell.

Worst slack through the driver of each changed base net, 1.3 then 1.4 (ps):

=============================== ================ ================ ================ ================
Net                             setup SS, func   hold FF, func    setup SS, shift  hold FF, shift
=============================== ================ ================ ================ ================
``_08497_`` (~rst)              70.4, 56.0       36.8, 41.6       9,547.6, 9,531.8 36.8, 41.6
``_08504_`` (~overlength)       267.4, 235.7     25.8, 42.3       9,719.3, 9,682.8 25.8, 42.3
``_08657_`` (~orig_overlength)  714.4, 671.9     15.7, 18.2       \-, \-           \-, \-
``_11031_`` (~sel)              657.8, 633.3     \-, \-           \-, \-           \-, \-
``_11041_`` (read mux, bit 3)   575.7, 518.8     13.1, 35.6       \-, \-           \-, \-
``_11100_`` (clear)             70.4, 56.0       80.1, 81.5       \-, 9,531.8      \-, 109.2
``net5137`` (read mux, bit 2)   575.5, 515.7     19.9, 45.0       \-, \-           \-, \-
=============================== ================ ================ ================ ================

A dash marks a net through which no path is constrained in that mode.

The ECO's largest effect on an old path is on the one from ``rst_edge`` through clear into
ERRORS bit 15: 70.4 ps in 1.3 and 56.0 ps in 1.4, still above the block's worst of 45.0 ps. With
the flags on ~rst and clear directly, a first version read 30.5 ps in this timer and 37.5 ps in
sign-off; the spare BUFx4f and HB1xp67 took the new loads off those nets. Every hold slack through
a changed net rose or stayed, since the new gates stand in front of the read mux's D pins.

Power, IR drop and the clock tree
---------------------------------

Power at TT over the workload is 31.65 mW, of which 20.83 mW is the six SRAMs', and the static IR
drop at TT is 1.02% (7.1 mV), both as in 1.3 to the reported digits. The three flops that now
hold registers were clocked in 1.3 as well, and the new logic toggles only when a list is over
length or CORE is read. The idle-window power check read 0.897 mW for the standard cells against
10.920 mW over the workload, 8.21% (limit 15%).

The clock check read the same tree as in 1.3, since no clock net changed:

=========== ============================= ==================== ===================================
Corner      insertion, earliest to latest skew with the SRAMs  slowest tree pin, both modes
=========== ============================= ==================== ===================================
SS          211.0 to 266.9 ps             55.9 ps              51.3 ps, ``u_slots.u_retire_gate``
TT          156.0 to 196.0 ps             40.0 ps              41.0 ps, ``u_slots.g_slot[14]``
FF          125.9 to 157.7 ps             31.8 ps              37.6 ps, ``u_slots.g_slot[14]``
=========== ============================= ==================== ===================================

The slow pins are the CLK pins of the slot ring's ICGx1 gates. The reserve near the islands held:
462 buffered leaf nets read 53.6 ps at most at SS with 2.5 fF added, and the 12 ICGx1 leaf nets
39.3 ps at most against the 50 ps held for them.

Scan and the stitched flops
---------------------------

Each new register's flop was stitched beside a neighbour on its own clock leaf (specification,
section Release 1.4 ECO, Scan). The scan check found 8,768 flops on the nine chains and the 77
unused spare flops off them with SI tied low, and the shift simulation passed on every chain.
Chain 6 now holds 1,092 flops and does not invert:

===================== ======= ======= ================================ ================================
Flop                  chain   place   SI from                          QN to
===================== ======= ======= ================================ ================================
spare_3_1_1_SDFHx1    6       38      ``u_sequencer.overlength_q``     spare_3_1_10_SDFHx1
spare_3_1_10_SDFHx1   6       39      spare_3_1_1_SDFHx1               ``u_sequencer.chunk_done_q``
spare_3_0_1_SDFHx1    6       42      ``rst_edge``                     ``u_apb_rst_sync.stage2``
===================== ======= ======= ================================ ================================

``make eco-stuck-at`` simulates single stuck-at faults on the ECO'd netlist with the cell models
of the scan check. Its sites are the five pins of each stitched flop and the outputs of the twelve
new gates in the cones of their D inputs, 27 sites and 54 faults. A fault counts as detected when a
scan-out bit or a primary output differs from the fault-free run of the same pattern. The
patterns are a chain flush and five load-capture-unload patterns written from the flags'
next-state equations (orig_set, recon_set, keep, clear and reset), and the fault-free capture
must match the equations. All 54 faults were detected:

================================================ ========================================================
Faults                                           Detected by
================================================ ========================================================
CLK, QN and SI at 0 or 1, SE at 0 (18)           the flush, at scan_out[6]
D at 0 or 1 (6)                                  capture patterns only, in the flop's own unload bit
SE at 1 (3)                                      capture patterns in which the next state differs from SI
outputs of the gates before D (24)               capture patterns; a few by one pattern only (the
                                                 BUFx4f output at 1 only by reset, the HB1xp67 output
                                                 at 0 only by clear)
================================================ ========================================================

``make eco-stuck-at-fault`` runs the D faults with the flush alone and must see all six
undetected and the run fail, which it did. In a run by hand, a copy of the netlist with an OR4x1
input moved to the wrong polarity stopped at the fault-free capture check. Not covered: the read path into
``ack_rdata[2]`` and ``[3]``, the input pins of the new gates, faults where the changed base nets
meet the new pins, transition faults, and capture on pclk. No ATPG ran on the block, so the
block's own stuck-at coverage is not known, in 1.3 or in 1.4.

The chains were balanced to within one flop (specification, section Modes and scan). They now
range from 1,089 to 1,092 flops, so a full load takes two more shift cycles. Keeping the balance
would have needed spare flops on the leaves of three other chains, in islands away from the
register file.

Function
--------

The patched model, its unit tests, the bench on the patched RTL and on the ECO'd netlist
(sign-off's bench and gate-level checks, 16 and 24 items), the flag proof with its two faults
(``flags_from_pulse`` for design review case E1, ``flags_swapped`` for E2), the counter proof on
the patched register file, and 200 random power-up starts of the patched RTL (0 failed) all
passed in the release run. The E1 fault is caught only by the proof: the bench cannot make a
one-cycle core reset, which the interface does not allow.

Clock and port skew from 1.2 to 1.3
-----------------------------------

Sign-off's clock skew of ``clk`` rose from 18.5 ps in release 1.2 to 40.7 ps in release 1.3, and
its port skew from 10.8 to 25.8 ps, which the 1.3 record left untraced. Sign-off gives both at SS.
The clock skew is the spread of the arrival over the register clock pins of ``clk``, SRAM pins
left out, and the port skew the largest distance of a port register's arrival from that mean.
Each commit that changes the layout was cloned, built with ``make final THREADS=8`` (release 1.2
with ``make eco-synth eco`` too) and judged by ``signoff run`` with ``--only clocks``. A row
marked "no split" was built with ``CLOCK_TRUNK_ROUNDS=0``, which leaves out the trunk split after
the tree. Both releases read their recorded figures again.

=================== ============================================================ ======== ========
Commit              Change to the layout                                         Clock    Port
                                                                                 skew ps  skew ps
=================== ============================================================ ======== ========
035d91d             release 1.2, the 1.2 ECO on the 1.1 layout                   18.5     10.8
83f58b9             1.2 RTL in ``rtl/``, layout from RTL by the 1.1 flow         21.9     14.4
d9549cb             720 spare cells, 80 spare flops on the tree                  30.4     16.8
4b250fc, no split   SRAM gate rule and repair of 4b250fc                         31.4     16.5
4b250fc             trunk split after the tree (4 drivers copied)                37.6     11.4
53ddf5a, no split   sizing rule and scan tail buffers                            27.3     17.7
53ddf5a             the same with the split (6 drivers copied)                   46.4     33.7
80768b5             pins from the 1.2 positions (3 drivers copied)               40.7     25.8
2d055d8, no split   release 1.3 without the split                                26.9     16.6
2d055d8             release 1.3, the layout of 80768b5 (``cmp``)                 40.7     25.8
=================== ============================================================ ======== ========

The rise is spread over the commits. The rebuild from RTL and the spare islands took the clock
skew from 18.5 to 30.4 ps before any split. Against the same commit built without it, the split
added 6.2 ps of clock skew at 4b250fc, 19.1 ps at 53ddf5a and 13.8 ps at 2d055d8, and moved the
port skew by -5.1, +16.0 and +9.2 ps. So of the 22.2 ps rise from 1.2 to 1.3, 13.8 ps come with
the split on the 1.3 layout and 8.4 ps are there without it, and of the 15.0 ps port-skew rise
9.2 ps and 5.8 ps.

The tree builder balances the tree on the placement estimate, and ``flow/clock_trunk.tcl`` runs
after it, with nothing to balance the tree again. Each copy takes the far loads of a trunk net and
is fed from the net above the original driver. The loads on the copy, and those left on the
original, see a lighter net and a sharper edge, so every sink below them comes earlier. The net
above carries one more buffer input, so its other loads come later. On the 1.3 layout the first
effect dominates, and the latest register barely moves (255.4 to 256.0 ps). The counter gate
``u_core_regs.u_counter_gate`` is the only load of one copy, where without the split it shares
its net with three other loads. Its CLK pin arrives at 157.2 ps with a 16.8 ps edge, against
178.4 ps and 49.9 ps, and ``u_core_regs.chunks[14]`` below it at 215.3 ps against 240.4 ps, the
earliest register. ``u_load_gate`` drives two other loads on its copy against four without it,
and its CLK pin reads 99.2 ps with a 38.9 ps edge, against 108.3 ps and 61.9 ps. The port
register ``u_orig_loader.state[0]`` below it arrives at 220.1 ps against 234.1 ps, while the
mean falls only from 248.3 to 246.0 ps. At 4b250fc the second effect shows: a copy hung on the
output of ``u_load_gate`` slowed its GCLK edge from 13.5 to 31.4 ps and made
``u_recon_loader.stage_data[15]`` the latest register (257.5 to 265.6 ps), and another delayed
the port register ``u_out_skid.head_valid`` from 233.8 to 238.4 ps, which lowered that layout's
port skew.

The split stays. Without it the 1.3 layout fails the clock slew limit, since the project's clock
check reads 60.6 ps at the ``u_load_gate`` CLK pin at SS against 60 ps (61.9 ps on sign-off's
extraction with the 5% late derate). Both skews are within the clocks check. The no-split rows
compare whole flows, since repair, the SRAM gate sizing and routing ran on another tree there.
Only the clocks check ran on these layouts, and commits that touch no flow input were not built.
At 83f58b9 and d9549cb the rows are the layout from RTL judged with ``signoff/rce.toml``, since
the 1.2 ECO's patch was already in ``rtl/`` there. Release 1.2's own commit 98a1a9e differs from
035d91d by a timing stop in the ECO script and was not built.

What failed on the way
----------------------

- The ECO script was written and run before the plan section of the specification was committed.
  The plan was then written from the 1.3 netlist and DEF and from that first layout, and read
  against the requirements and the specification before the script was changed further. The
  findings F1 to F12 are in the design review.
- The spare gates and their tie nets are dont_touch in the 1.3 database, so that no repair takes
  them, and the first run of the script stopped on them with ODB-0370 and ODB-0373. The script now
  clears dont_touch on each cell and net that it reconnects, and on nothing else.
- A first plan routed the three nets with wires above M4 afresh. Sign-off's frozen check then
  failed on V5, M6 and M7. Those nets now keep every wire, and a stub joins each new pin.
- The first stubs stopped the router with DRT-0073 (no access point) on their anchor pins. The
  version that routed takes the nearest standard-cell pin of the net as the anchor.
- The first full layout read 30.5 ps on the path from the reset through clear into ERRORS, 40 ps
  less than in 1.3 (review finding F1). The spare BUFx4f and HB1xp67 now carry ~rst and clear to
  the flags (56.0 ps).
- The equivalence job against the patched RTL, with the spare flops under their instance names,
  ended inconclusive after 259 s. With the flops named as their registers it proved equivalence
  in 9 s.
- One rebuild ran without ``THREADS=8`` and so built the 1.3 base at 4 threads, whose netlist
  and net names differ. Every run since passes the thread count.
- The record run's project checks printed the 1.4 figures in both columns of the base-net
  table, since the checks run with the ECO'd layout as the final folder. The table now reads the
  base from ``build/final`` and fails if the two layouts are the same file.

Not checked
-----------

- The SRAMs are fakeram abstracts with typical-only timing and power, so SRAM paths, SRAM power
  and IR drop are estimates, and the GDS holds the SRAM cells empty. Sign-off's DRC drew 48 of the
  die's 240 windows. One set of RC rules serves all three corners. No top-level router has read
  the abstract. The armed-bit mutant still rests on the bounded proofs of the core handshake.
- In shift mode the project's timer, which reads the kit's clock gates as passing no edge with
  the scan enable high, leaves every register behind a gate untimed, ERRORS among them. So the
  base-net table above has no shift figure for paths into ERRORS, and sign-off's +102.0 ps at SS
  stands for them.
- The ECO's stubs join a net's new pins to one of its own pins, so each such net is routed in two
  sessions. The router's check of the whole layout passed, but the stub wires were never routed
  with the rest of their net.
