Release 1.3
===========

Release 1.3 is commit 2d055d8, a new layout from RTL at the outline, limits and targets of release
1.2. Its RTL is the RTL freeze 83f58b9, which holds the two changes that 1.2 made by ECO. The
layout carries 720 spare cells in 40 islands (specification, section Spare cells), its clock tree
has the trunk split after the tree, sizing no longer swaps cells to SLVT, and every signal pin
stands where it stood in 1.1 and 1.2. In a fresh clone of the release commit, with ``build`` linked
to an empty folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built the layout from RTL to
GDS, signed it off under the release bars with ``signoff/rce.toml``, wrote the hand-off views from
that run and ran every project check, the counter proof and the power-up starts among them, 36
minutes in all. Every file in ``build/handoff`` and every figure below comes from this run unless
the row says otherwise. The verdict:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS
    clocks SS func: PASS
    clocks reserve SS: PASS
    check_spares: 0 problems
    scan shift: PASS
    FORMAL PASS
    FORMAL PASS: the proof fails on errors_saturate alone, so the fault is caught
    0 of 200 random power-up starts of rtl fail
    POWERUP PASS: the fault is caught
    checks: all passed

The lines are excerpts of the run's log; every other check passed too. The pending list was
empty, so the release bars allowed nothing open. Every recorded figure matched
the rows of ``runs/signoff.csv`` within 2%, written by the record run of commit 80768b5,
whose DEF and netlist are the same files as this run's (``cmp``). Both faults were caught: the
min-tree stage that ignores the stall fails the freeze check, and an RTL patch that leaves ERRORS
wrapping fails the proof of the counters.

CI (``.ci/run``, 18 steps, ``make test``) passed in a fresh clone of the release commit with an
empty environment in 13.2 minutes, within its 20-minute aim; the release 1.2 record's 20.9
minutes held four steps of the ECO, which left with it.

Against release 1.2
-------------------

Release 1.2 figures are those of its release run (commit 98a1a9e, ``release-1.2.rst``), but for
the clock check at every corner and the leakage, which were read on its ECO'd layout rebuilt at
that commit at 8 threads with the clock check and the power check of this commit.

======================================== =========================== ===========================
Figure                                   1.2 (ECO on 1.1)            1.3
======================================== =========================== ===========================
synthesized cells                        40,346                      40,346
placed cells                             43,211                      45,343
of which spare cells                     0                           720 (80 flops)
hold cells (``make hold-breakdown``)     1,138                       928
standard-cell area                       6,826 um2                   7,049 um2
utilization, floorplan / final           54.24% / 55.93%             54.74% / 56.99%
SLVT share of logic cells                8.33%                       2.60%
setup slack, func SS / TT / FF           +28.9 / +246.3 / +305.2 ps  +45.0 / +224.2 / +290.8 ps
hold slack, func SS / TT / FF            +17.0 / +9.7 / +6.5 ps      +21.8 / +13.6 / +4.4 ps
setup slack, shift SS / TT / FF          +159.4 / +392.5 / +521.3 ps +105.9 / +359.5 / +502.1 ps
hold slack, shift SS / TT / FF           +17.0 / +9.7 / +6.5 ps      +21.8 / +13.6 / +4.4 ps
power at TT, workload                    31.56 mW                    31.65 mW
leakage at TT (sign-off, SRAMs included) 0.862 mW                    0.846 mW
standard-cell leakage, idle window       \-                          0.088 mW
idle to full standard-cell power         6.90%                       8.21%
flops behind a clock gate                8,717 of 8,765 (99.45%)     8,717 of 8,845 (98.55%)
IR drop at TT                            1.01% (7.1 mV)              1.02% (7.1 mV)
clock skew and port skew (sign-off)      18.5 ps, 10.8 ps            40.7 ps, 25.8 ps
wire length                              230,388 um                  230,203 um
router and DRC deck violations           0, 0                        0, 0
======================================== =========================== ===========================

The 720 spares and about 1,410 more cells from the repairs make up the 2,132 cells added. With
sizing kept off SLVT, setup repair buffers and sizes up where it used to swap to SLVT: on the trial
layout of commit 4b250fc, with the spares and the trunk split but without the sizing rule or the
pin file, the area was 6,920 um2, and the spares take 85 um2 of the 223 um2 added. Standard-cell
leakage at TT fell by about a sixth, from 0.089 to 0.073 mW (sign-off's total less the SRAMs' 0.773
mW). The idle share rose; the 80 spare flops and their leaf wires are clocked in every window, as
the plan expected, and the rise was not broken down further. Hold cells fell from 1,138 to 928 (600
HB1xp67, 112 HB2xp67, 67 HB3xp67, 38 HB4xp67, 64 BUFx2 and 47 BUFx4). In the trial builds the trunk
split took 94 (1,095 to 1,001) and the sizing rule with the scan tail buffers another 79; ``make
hold-breakdown`` gives the release layout's by class, and the cause of each step was not traced
further. Sign-off's clock skew rose from 18.5 to 40.7 ps and its port skew from 10.8 to 25.8 ps;
both are within the clocks check, and their cause was not traced.

Spare cells
-----------

The layout holds 720 spare cells in 40 islands, each island the same 18 cells: two TIELOx1, a
TIEHIx1, two INVx2, a NAND2x1, a NOR2x1, an AND2x2, an OR2x2, two OR4x1, an AND4x1, an AO22x1, an
XOR2x1, a BUFx4f, an HB1xp67 and two SDFHx1, so 40 of each single cell and 80 of each pair, 80
flops in all. The spare check on the final layout found the count by type, every island's
contents, rows and fixed status, every tie-off and open output, the flops' clocks and the
keep-outs as planned (``check_spares: 0 problems``). The tree reaches all 80 spare flops, which
the scan check finds off the nine chains with SI tied low.

Islands by grid cell, lower left corner of the island in um; ``*`` marks the 18 islands that the
flow moved from their cell's centre, by 0.2 to 11.9 um, away from a macro, a hold strip or a
pin-access region (39 keep-outs, 27 of them pin-access regions):

====== ============= ============= ============= ============= ============= ============= ============= =============
Row    0             1             2             3             4             5             6             7
====== ============= ============= ============= ============= ============= ============= ============= =============
4      11.8, 105.0   23.2, 105.0*  58.3, 105.0   84.5, 105.0*  104.5, 105.0* 127.9, 105.0  155.5, 105.0* 165.5, 105.0*
3      11.8, 82.1    35.0, 72.9*   58.3, 82.1    84.5, 82.1*   104.5, 82.1*  127.9, 82.1   155.5, 82.1*  165.5, 82.1*
2      11.8, 59.1    35.0, 59.1    58.3, 59.1    81.5, 59.1    104.7, 59.1   127.9, 59.1   155.5, 59.1*  165.5, 59.1*
1      11.8, 36.2    42.8, 36.2*   52.9, 36.2*   81.5, 36.2    104.7, 36.2   127.9, 36.2   155.5, 36.2*  174.4, 31.1*
0      11.8, 13.2    42.8, 13.2*   52.9, 13.2*   81.5, 13.2    104.7, 13.2   127.9, 13.2   151.1, 13.2   174.4, 13.2
====== ============= ============= ============= ============= ============= ============= ============= =============

Every one of the 8,980 registers and clock gates has an island within 25.2 um (limit 30 um,
Manhattan, centre to centre), with a median of 10.6 um; the farthest is a query register of the
backward array's first half, 25.2 um from island 2_1.

Clock tree
----------

By corner, from the clock check (``make check-clocks``) on the final layout. The skew
counts the SRAM clock pins, which come early on purpose.

=========== ============================= ============================= ==============================
Corner      insertion, earliest to latest skew with the SRAM pins       slowest tree pin, both modes
=========== ============================= ============================= ==============================
SS, 1.2     228.9 to 272.5 ps             43.6 ps                       68.1 ps, clkbuf_leaf_4_clk/A
SS, 1.3     211.0 to 266.9 ps             55.9 ps                       51.3 ps, an ICGx1 CLK pin
TT, 1.2     168.9 to 201.5 ps             32.6 ps                       58.2 ps, clkbuf_leaf_4_clk/A
TT, 1.3     156.0 to 196.0 ps             40.0 ps                       41.0 ps, an ICGx1 CLK pin
FF, 1.2     135.1 to 162.0 ps             26.9 ps                       55.0 ps, clkbuf_leaf_4_clk/A
FF, 1.3     125.9 to 157.7 ps             31.8 ps                       37.6 ps, an ICGx1 CLK pin
=========== ============================= ============================= ==============================

The slowest pins of 1.3 are the CLK pins of the slot ring's clock gates (``u_slots.u_retire_gate``
at SS, ``u_slots.g_slot[14].u_sum_gate`` at TT and FF), which one BUFx12f leaf buffer drives.

Limits: 350 ps insertion, 80 ps skew, 60 ps slew at every corner. The slew reserve near the spare
islands held: 462 buffered leaf nets read 53.6 ps at most at SS with 2.5 fF added (45.0 ps
without), and the 12 ICGx1 leaf nets 39.3 ps at most against the 50 ps held for them.

``make trunk-report`` lists every net of the tree above the leaf nets with its driver, loads and
wire at SS. In 1.2 the slowest trunk load was the input of ``clkbuf_leaf_4_clk``, one of five
BUFx12f and two clock gates that one BUFx12f at (92, 61) drove over 211 um of wire (M7 135 um, M6
66 um, 23.8 fF), from y = 13 to y = 113 um. The tree builder groups gates and upper buffers by the
delay that each still needs, not by place, and the first 1.3 layout had the same fault on another
net: one BUFx12f at the core centre drove both originals SRAM gates on the north edge and both
result capture gates on the east edge over 167 um, and with the SRAM gates sized up to ICGx8DC
their CLK pins read 74.7 and 69.2 ps at SS.

In 1.3 the flow copies the driver of every trunk net whose slowest load is over 55 ps at SS on the
placement estimate, and gives the copy the loads of the far group (``flow/clock_trunk.tcl``). On
the release layout it copied three drivers:

=========================== ================= ============================================
Net                         before the split  after the split
=========================== ================= ============================================
clknet_leaf_1_clk           70.8 ps, 5 loads  2 loads, and 3 on the copy (112 um, 38.6 ps)
clknet_4_1__f_clk           69.6 ps, 8 loads  5 loads, and 3 on the copy (66 um, 25.1 ps)
clknet_leaf_2_clk           66.9 ps, 4 loads  3 loads, and 1 on the copy (40 um, 15.9 ps)
=========================== ================= ============================================

The "before" figures are the flow's placement estimates at SS, and the copies' figures are the
routed wire and the slowest load at SS from the trunk report, which lists 321 trunk nets above 474
leaf nets and a slowest trunk load of 51.3 ps. Three SRAMs, bank 1's originals, reconstructed and
result SRAMs, are clocked straight from a gate sized up to ICGx8DC; bank 0's three keep the tree's
buffer below their gate (``flow/sram_clock.tcl``): the originals and result SRAMs would come 56.9
and 55.9 ps ahead of the latest register, over the 55 ps budget, and the net above the
reconstructed SRAM's gate would see 55.2 ps, over the trunk aim. The earliest sink at SS is bank
1's originals SRAM at 211.0 ps, against the registers' mean of 246.0 ps.

SLVT share and setup before repair
----------------------------------

The SLVT share had risen from 3.44% in release 1.0 to 8.33% in 1.1, with 11% more standard-cell
leakage. Rebuilt at their commits, 1.0 and 1.1 had the same synthesis (8.51% SLVT) and the same
placement (about 10.6 to 10.9%); they differed only in how many SLVT cells the two repairs took
back, 2,721 in 1.0 against 928 in 1.1. Running 1.0's single repair call on 1.1 gave the same count,
and the count moved by several points with changes unrelated to the paths: setup margins of 4, 5
and 6 ps on one 1.3 placement gave 11.80, 8.95 and 12.20%. Sizing now takes no cell that leaks more
than twice the one it replaces, from placement on (``flow/sizing.tcl``), which stops every swap to
SLVT and leaves synthesis's own SLVT cells and new cells of the repairs. On the 1.3 layout before
this change the share was 10.77%; on the release layout it is 2.60%.

Setup read -13.2 ps before the repair after the tree in 1.1 and -43.4 ps in the first 1.3 layouts.
In 1.3 all nine failing endpoints, the tag register of the forward array's last min-tree node, were
reached from ``u_forward.g_lane[13].u_lane.lane_dist[0]``, which the tree-order restitch had made
the tail of chain 0: its QN also drove the scan_out buffer 132 um away, 24.7 fF with a 158 ps
clock-to-output against 66 ps. 1.1's -13.2 ps path started at an SDFHx1 of the forward lanes
driving a fanout of 12, with 18 ps of skew, a sizing case that the repair closes. Each chain's tail
now drives its port buffer through a buffer placed beside it. With both changes, a trial build read
-29.9 ps of setup before the repair after the tree (93 endpoints, led by a region gate enable that
sees its clock 113 ps early) and +25.6 ps after it, against -43.4 and +28.7 ps before the changes.
On the release layout, with the pins frozen as well, the flow read -23.1 ps before that repair and
+31.2 ps after it.

What failed on the way
----------------------

- The first spare layout failed CI's floorplan check and the scan check, which counted the 80
  spare flops as scan flops on no chain; both now count spares apart, and the scan check requires
  each spare flop's SI to be tied low.
- The first 1.3 layout failed the clock check at every corner: the originals SRAM gates, sized up
  on a trunk net shared with the result capture gates, read 74.7 and 69.2 ps at SS, 67.6 and 61.3
  ps at TT. Placing the trunk copy at its far group moved the slow wire onto the copy's own input
  net (63.5 ps), and a second round then made the originals SRAM gates 38 ps earlier; the copy is
  now placed halfway.
- The reserve, as first written, would have failed for ICGx1 leaf nets: 2.5 fF costs such a net
  about 30 ps at SS, and two of them read 71.8 and 70.5 ps with it on the first trial. ICGx1 leaf
  nets are now held to 50 ps instead (specification, section Clock slew reserve near the islands).
- The record run of commit f481ad9 passed sign-off and every project check, but the pin placer
  had moved 271 of the 275 pins along their edges, by up to 17 um, from where 1.1 and 1.2 had
  them. The flow now places the pins from a file written from the 1.2 layout
  (specification, section Pins), and the release layout is that of the next record run.
- Two other levers for SLVT did nothing useful: the repair's own option to skip Vt swaps (10.83%)
  and its option for fewer cells (11.46%); the flow's power recovery stopped with an error under
  two corners.

Not checked
-----------

- No spare has been used: no metal-only fix was made on this layout, so the plan's claim that each
  listed fix can be built from an island's cells rests on the specification's derivation.
- Sign-off's DRC drew 48 of the die's 240 windows. The SRAMs are fakeram abstracts with
  typical-only timing and power, so SRAM paths, SRAM power and IR drop are estimates, and the GDS
  holds the SRAM cells empty. One set of RC rules serves all three corners. No top-level router has
  read the abstract.
- The armed-bit mutant still rests on the bounded proofs of the core handshake.
- The leakage of release 1.2 was read on its layout rebuilt at 8 threads, whose workload power
  (31.558 mW) matched its release run.
