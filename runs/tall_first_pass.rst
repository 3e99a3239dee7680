Tall derivative: first full pass
================================

The tall derivative is the fast grade's frozen RTL (commit 0353512) laid out for a slot whose
height is 1.6 times its width (specification, section Tall derivative). Every layout below took
the fast grade's synthesized netlist, 42,045 cells, and ran at 8 threads in the tall build
folder.

Trial placement
---------------

The first tall layout (commit df3542e, ``make tall-timing-cts``) took the outline that the
floorplan derives, core 118.530 x 192.240 um and die 122.850 x 196.560 um at 54.50% by the
outline estimate, the same as the plan's, with the pins placed by region and the north banks
flush. After the tree and before its repair one endpoint failed at SS, the walk region's stall
flag into the originals loader's stage gate (-6.5 ps), and the repair met it. In the fast
grade's layout of release 1.5 five endpoints failed there, worst -74.9 ps on the same flag and
-57.1 ps from ``s_orig_tvalid`` to its skid gate.

With the outline and the pins frozen and the north banks 0.096 um apart (commit 6fff43b, below),
``make timing-layout`` times each class of paths that the floorplan moves, after the tree
before and after its repair. The classes overlap: a stall flag path into a gate enable counts
in both.

===================== ============== ================ ============== ================
Class                 Tall, before   Tall, after      Fast, before   Fast, after
                      repair, ps     repair, ps       repair, ps     repair, ps
===================== ============== ================ ============== ================
Cf reads, address     +226.9         +190.3           +187.1         +185.3
Cf reads, data        +349.3         +353.4           +381.7         +359.8
window fills, address +308.1         +249.8           +264.3         +240.4
window fills, data    +514.9         +514.9           +521.4         +521.3
retire writes         +425.6         +401.2           +328.8         +358.6
query broadcast       +30.2          +41.6            +16.9          +42.6
stall flags           +35.5          +64.9            -74.9 (1)      +80.1
port inputs           +48.7          +40.3            -57.1 (4)      +25.0
port outputs          +113.4         +124.1           +88.8          +120.3
clock gate enables    +22.5          +40.3            -74.9 (5)      +36.8
===================== ============== ================ ============== ================

Failing endpoints are in brackets. Nothing fails in the tall layout before the repair; its worst
endpoint there is a forward distance lane's far flag (+9.8 ps), and after the repair +28.4 ps on
the same lane. The Cf reads, which the plan carries 123 to 200 um across the die, keep some
190 ps, as the SRAM paths did in release 1.5. The stall flags gain 110 ps, since the flag copies
sit on the north and south edges by the pins that they sample and the loaders and the output
skid that they stall are near them.

Global routing of the tall layout used 13.16% of the routing resources (13.31% in the fast
grade) with no overflow, and its tightest area, beside the originals bank 0's pin edge at
(19.4, 147.1) um, needs 83% of what detailed routing can fill (105% in the fast grade, at the
centre of the die). The layout picture shows the cells in two masses, the loader and search
arrays between the north pairs and the slot ring, divider and blend between the result SRAMs,
with the 40 spare islands on their 5 x 8 grid and the six M9 straps per net. In the record run's final layout
(``scripts/unit_places.py``) the originals loader stands at (22.9, 170.9) um beside its SRAMs
and the reconstructed loader at (102.7, 166.5) um beside theirs, rather than together at the
north centre, the forward and backward arrays at (48.3, 141.8) and (85.3, 135.7) um, the slot
ring at (69.2, 72.8) um and the blend unit at (48.5, 34.1) um, means of each unit's named
cells.

First full pass and its mend
----------------------------

``signoff run signoff/rce-tall.toml`` on the trial's routed layout (commit df3542e) failed one
check::

    FAIL  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _11215_ and
            inst:g_bank[1].u_orig_ram.u_ram at 18.868 152.424 um, _11313_ and
            inst:g_bank[1].u_recon_ram.u_ram at 111.772 152.424 um
    SIGNOFF FAIL rce-tall (not signed off): 28 passed; failed: routing, record

The nets are the wires to the lowest pin of the bank 0 SRAMs (``rd_out[0]``, 0.048 um above the
macro's edge). A fakeram's M4 blockage covers the whole macro and is wide metal, which needs
0.072 um to any other M4 shape, and with the banks flush the wire passed 0.048 um from bank 1's
blockage. The router's own check had passed the layout. One M4 track
apart (0.048 um) the router reported the two blockages themselves against the same rule, so bank
1 now stands two tracks (0.096 um) below bank 0. The gap holds no row, and the floorplan check
counts a gap under one row height between stacked macros as abutment. The record check failed
because the pass did not write its figures. Every other check passed, with setup +31.3 ps at SS
and hold +7.1 ps at FF.

During that sign-off run the working tree's tall build was rebuilt once with the frozen outline
and pin file, which rewrote its final DEF with the same cell places and wires and the pins
FIXED rather than PLACED (272 DEF lines, one a pin). The sign-off checks that read the DEF after
that read the second file.

The outline and pins were frozen from this pass (commit 6fff43b): ``FROZEN_CORE`` 118.530
192.240 and the pin file ``flow/pin_positions_tall.txt``, written from the pass's final DEF by
``scripts/pin_positions.py``. Rebuilt with them, before the bank gap, the placed and final DEF
differed from the pass's only in the pins' FIXED status.

Record run
----------

``make final THREADS=8`` and then ``make signoff-tall THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 6fff43b with ``build`` linked to an empty folder built the fast grade's
final layout and then the tall derivative from its floorplan to GDS, signed it off and ran every
project check, in 58 minutes::

    PASS  routing      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rce-tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    checks: all passed

The hold ECO found five ends under 5 ps at FF, all SRAM write data pins (worst 2.63 ps), placed
five HB1xp67 and routed 10 nets again with no violation. The hold correlation check set the
ECO's figures beside sign-off's on those ends and the 20 worst of each mode: -0.07 to +0.03 ps,
with the same port reference register in both timers.

The fast grade's ``make final`` in the same clone gave a final DEF and netlist equal (``cmp``)
to those of release 1.5's release run of commit 734b301, as the working tree's build of commit
df3542e had given its floorplan, placed, tree and final DEF and final netlist.

=============================== ===================== ===================== =====================
Figure                          Release 1.5           Tall, first pass      Tall, record run
=============================== ===================== ===================== =====================
die, um                         196.992 x 123.120     122.850 x 196.560     122.850 x 196.560
utilization, floorplan / routed 54.21% / 55.86%       \- / 55.95%           54.29% / 55.89%
setup at SS, func / shift       +38.5 / +447.7 ps     +31.3 / +439.8 ps     +38.2 / +446.7 ps
hold at FF, func / shift        +5.8 / +5.7 ps        +7.1 / +7.1 ps        +5.1 / +5.1 ps
worst setup path                backward lane         ``rst_n`` into its    APB request address
                                differences           synchronizer          into the core's
                                                                            read data
clock insertion, skew at SS     282.8, 59.1 ps        \-                    301.0, 64.6 ps
slowest tree pin SS / TT / FF   50.6 / 40.8 / 39.9 ps \-                    55.4 / 43.0 / 41.3 ps
port skew at SS, func (40 ps)   20.6 ps               14.0 ps               20.9 ps
power at TT                     37.18 mW              37.14 mW              37.04 mW
static IR drop                  1.06%                 0.76%                 0.76%
idle to full, 1.25 GHz          7.60%                 \-                    6.98%
flops behind clock gates        99.52%                \-                    99.52%
SLVT share                      0.63%                 \-                    0.83%
placed cells                    45,829                45,969                45,935
routed wire                     238,064 um            233,468 um            233,834 um
routing markers (sign-off)      0                     2                     0
chunk latency (bench)           1,588 cycles          1,588 cycles          1,588 cycles
=============================== ===================== ===================== =====================

The clock figures are the project's clock check (insertion at the latest sink), which did not
run on the first pass. Its latest sinks are the blend unit's registers at the south centre
(301.0 ps at SS). The SRAM clock pins arrive from 245.9 ps (reconstructed bank 0, the farthest
from the clock pin) to 258.6 ps (originals bank 1), since each SRAM is clocked ahead of its
registers. The port registers' clocks lie within 20.9 ps of the mean arrival, the walk
region's stall flag copy by the north pins the earliest.

Both layouts
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit d6760de with an
empty build folder built, signed off and checked both layouts one after the other in 113
minutes, with LOCK PASS in the same clone::

    SIGNOFF PASS rce-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    checks: all passed
    SIGNOFF PASS rce-tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    checks: all passed

It left ``runs/signoff.csv`` unchanged. The fast grade's final DEF and netlist equal those of
release 1.5's release run, and the tall derivative's those of the record run above.

Not run or open
---------------

The first pass ran none of the project checks but the scan check and the floorplan check, which
passed. No miss of the record run is open, so ``signoff/pending`` holds no row for the tall
derivative. Its die area is not yet a goal of its locked limits, and its hand-off views have not
been written. The SRAM views are typical-only as in release 1.5, so SRAM paths, power and IR drop
are estimates.
