Release 1.4
===========

Release 1.4 is the first metal-only ECO on the layout of release 1.3. It adds CORE[3:2], which
tells the firmware which input stream sent an overlength list (interface specification, section
Registers), from 21 of the block's 720 spare cells. No cell is added, removed, moved or resized,
and only the wires of the 34 changed nets on M2 to M4, with their V1 to V3 vias and the V1
enclosures on M1, differ from the 1.3 layout. The plan is the specification's section Release
1.4 ECO. ``make signoff`` rebuilds 1.3 from the RTL freeze 83f58b9, applies the patches of
``eco/`` to a copy of the RTL, bench and model, runs the ECO on the routed 1.3 database and signs
off the ECO'd layout with ``signoff/rce-eco.toml``, then writes the hand-off views from it and
runs every project check on it.

In a fresh clone of commit 3ab30dd, with ``build`` linked to an empty folder, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` did all of that in 55 minutes, with CI running beside it, and
wrote the ``rce-eco`` rows of ``runs/signoff.csv``. Every figure below comes from this run
unless the row says otherwise. The verdict:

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
    SIGNOFF PASS rce-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS
    clocks SS func: PASS
    clocks reserve SS: PASS
    check_spares: 0 problems
    scan shift: PASS
    equivalence eco: exit 0, EQUIVALENT 9 s
    caught the planted short: ECO layout: 3 design-rule violations
    FORMAL PASS: the proof fails as expected on flags_from_pulse, so the fault is caught
    FORMAL PASS: the proof fails as expected on flags_swapped, so the fault is caught
    0 of 200 random power-up starts of rtl fail
    checks: all passed

The lines are excerpts of the run's log; every other check passed too. The stuck-at check of
the stitched flops joined the project checks after this run (``make eco-stuck-at``, below).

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
netlist equal to it, the latter in 9 s with the three spare flops named as their registers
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
must match the equations. On the ECO'd layout rebuilt at commit 5e91668, whose DEF is the
record run's (``cmp``), all 54 faults were detected:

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
undetected and the run fail, which it did. A copy of the netlist with an OR4x1 input moved to the
wrong polarity stopped the run at the fault-free capture check. Not covered: the read path into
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
