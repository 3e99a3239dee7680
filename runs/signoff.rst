Sign-off of the released design
===============================

Run of commit 4bfa43c
---------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` cleaned the build folder, rebuilt synthesis,
floorplan, placement, clock tree, routing, GDS and the hand-off views from the committed files
(4 minutes), ran the whole sign-off (19 minutes) and then the project checks (about 8 minutes).
The verdict:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is a slot-ring retire read, and the worst hold path at FF the backward
tree's valid bit:

::

    Startpoint: u_slots.wipe_select[4]$_DFF_P_
    Endpoint: u_slots.retire_data[81]$_DFF_P_
                                            0.0250   slack (MET)
    Startpoint: u_sequencer.recon_exhausted$_DFF_P_
    Endpoint: u_backward.tree_valid$_DFF_P_
                                            0.0067   slack (MET)

Main figures (``runs/signoff.csv`` holds the recorded ones):

=========================================== =================
Figure                                      Value
=========================================== =================
setup slack, func SS / shift SS             +25.0 / +171.4 ps
hold slack, FF (both modes)                 +6.7 ps
clock latency, skew, port skew (sign-off)   250.3, 23.9, 15.6 ps
clock-pin slew at TT (sign-off)             35.5 ps
synthesized cells / placed cells            40,141 / 48,440
standard-cell area, utilization             7,259 um2, 58.0%
wire length, vias                           238,202 um, 411,652
IR drop                                     0.79% (5.5 mV)
power at TT, of which SRAMs                 31.8 mW, 20.8 mW
chunk latency, disjoint 512/512             1,581 cycles
lines, branches covered                     99.2%, 97.5%
mutants caught, all / control               28 of 30, 17 of 20
=========================================== =================

The project checks on the same routed netlist and layout:

::

    standard-cell idle to full power 6.72 %, limit 15.0 %        (idle 0.747 mW, busy 11.120 mW)
    clk   (SS func) sinks 8721  min 235.9  max 270.0  skew 34.2 ps
    clk   (TT func) sinks 8721  min 175.0  max 200.5  skew 25.4 ps, slowest tree pin 47.8 ps
    clk   (FF func) sinks 8721  min 140.6  max 162.0  skew 21.4 ps
    flops behind a clock gate 8717 of 8765 (99.45 %)
    SLVT share of logic cells 3.44 %, limit 25 %
    floorplan 54.24 %, final 57.97 %, core 21265.8 um2
    nine chains shift: 1089 to 1090 flops on clk, 50 on pclk

Five mutants survived within the bars: the core's armed bit and its handshake gate, the blend
region's copy of the originals gap flag, the walk region gate and the forward array's result
valid. None has an effect at the outputs at the specification's clocks, by the reasoning in the
design review table; no proof was run for them.

Not checked here: the deck on the 192 of 240 die windows that sign-off did not draw, the
hand-off Liberty views against sign-off's timing, and saturation of the LATENCY register.

Run of commit 64d3ce3
---------------------

Commit 64d3ce3 fixed the outline at the frozen netlist's size, named two more freeze exceptions,
copied sign-off's reports into the hand-off folder and planted the freeze check's fault patch.
``make signoff THREADS=6`` rebuilt everything from a clean build folder again (44 minutes in all):

::

    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    standard-cell idle to full power 6.72 %, limit 15.0 %
    checks: all passed

Every figure above came out the same, to the last digit, and the recorded figures passed the 2%
comparison. The build folder's ``handoff/`` now holds the views with the reports of this run.

Run of commit 75ce19d
---------------------

Commit 75ce19d added the bench runs reset_sweep and latency_saturation, the freeze check's idle
clock and flag copy rules, the proofs of the core handshake, the hand-off views written from
sign-off's parasitics and their two checks, and the abstract check. In a fresh clone,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt everything from an empty build folder
and re-recorded ``runs/signoff.csv`` under the outline goal on die_area_um2 (30 minutes in all).
The layout, and every recorded figure, came out as at commit 64d3ce3, so the file did not change:

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    check-abstract: PASS
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    checks: all passed

Branch coverage rose from 97.5% to 98.0%, since latency_saturation reaches the latency counter's
saturation. The mutant figures stayed at 28 of 30 and 17 of 20, with the same five survivors,
whose outcomes are in the design review's table of surviving mutants. The release run of this
design is in ``release.rst``.

Run of commit 7be2efc
---------------------

Commit 7be2efc changed the layout flow after the clock tree for release 1.1: scan chains
stitched again in clock tree order, each SRAM gate driving its pin without the tree's buffer and
sized up to ICGx8DC, delay cells for hold repair alone and repair only of the ends below the
margin, and narrower hold strips (``hold_recovery.rst``). In a fresh clone, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt everything from an empty build folder and recorded
``runs/signoff.csv`` again (34 minutes in all):

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS
    checks: all passed

Five recorded figures changed: cell area 7,258.76 to 6,825.23 um2, hold slack 6.71 to 6.145 ps,
power 31.833 to 31.558 mW, setup slack 25.035 to 28.924 ps and wire length 238,202 to
230,316 um. The bench, coverage (99.2% of lines, 98.0% of branches) and the mutant figures
(28 of 30, 17 of 20) did not change, since the RTL and the testbench did not. The release run of
this flow is in ``release-1.1.rst``.
