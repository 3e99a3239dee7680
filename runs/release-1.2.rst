Release 1.2
===========

Release 1.2 is commit 98a1a9e: the RTL, outline, constraints, limits, testbench and layout flow
of release 1.1, with the ECO of ``eco/`` on the routed 1.1 database (``errors_eco.rst``). In a
fresh clone of it, with ``build`` linked to an empty folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` rebuilt the 1.1 database, applied the patches to a copy of the
sources, synthesized the patched RTL, ran the ECO, signed off the ECO'd layout under the release
bars with ``signoff/rce-eco.toml``, wrote the hand-off views from that run and ran the project
checks, the equivalence of the ECO'd netlist and the power-up starts, 48 minutes in all. Every
file in ``build/handoff`` and every figure below comes from this run. Its base DEF and netlist
are the same files as those of the release run of 1.1, and its ECO'd DEF and netlist the same
as those of the record run of commit 8929e0d (``cmp``). The verdict:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce-eco: 31 passed; not applicable: antenna, rebuilt, levels
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS
    checks: all passed
    equivalence eco: exit 0, EQUIVALENT 12 s
    0 of 200 random power-up starts fail
    POWERUP PASS
    19 of 200 random power-up starts fail, first start 1: BENCH FAIL at 2.358 ns, color sink: unexpected beat 00436ced last 0
    POWERUP PASS (failures expected)

CI (``.ci/run``, 17 steps) passed in a fresh clone of commit 76e00f1, the README and records of
this run, with an empty environment in 20.9 minutes, just over its 20-minute aim; the four steps
of the ECO took 2.4 minutes of it, and an earlier CI run of the same steps took 18.1 minutes.

The pending list was empty, so the release bars allowed nothing open. Every recorded figure
matched the ``rce-eco`` rows of ``runs/signoff.csv`` within 2%. Both faults were caught: the
min-tree stage that ignores the stall fails the freeze check of the patched copy, and an RTL
patch without the saturation fails the proof of the counters.

Figures
-------

=========================================== ==========================================
Figure                                      Value
=========================================== ==========================================
cells added, removed, resized, moved        7, 0, 0, 0
nets rerouted                               27
setup slack, func SS / TT / FF              +28.9 / +246.3 / +305.2 ps
hold slack, func SS / TT / FF               +17.0 / +9.7 / +6.5 ps
setup slack, shift SS / TT / FF             +159.4 / +392.5 / +521.3 ps
clock skew and port skew (sign-off)         18.5 ps, 10.8 ps
clock arrival with the SRAM pins, SS        228.9 to 272.5 ps, skew 43.6 ps (clock check)
slowest clock tree pin                      58.2 ps at TT, 68.1 ps at SS (clock check)
synthesized cells (patched RTL)             40,346
placed cells, standard-cell area            43,211, 6,826 um2
utilization, final                          55.93%
IR drop at TT                               1.01% (7.1 mV)
power at TT                                 31.56 mW
idle to full standard-cell power            6.90%
flops behind a clock gate                   8,717 of 8,765 (99.45%)
SLVT share of logic cells                   8.33%
chunk latency, disjoint 512/512             1,581 cycles
lines, branches covered (patched RTL)       99.2%, 98.0%
mutants caught, all / control               28 of 30, 17 of 20 (the five survivors of 1.1)
power-up starts failing, patched / 1.1      0 of 200 / 19 of 200
=========================================== ==========================================

Not checked
-----------

- No bench run reaches ERRORS = 65,535; the saturation rests on the proof of the register file.
- Sign-off's DRC drew 48 of the die's 240 windows. No further draws were made on this GDS.
- The SRAMs are fakeram abstracts with typical-only timing and power, so SRAM paths, SRAM power
  and IR drop are estimates, and the GDS holds the SRAM cells empty.
- One set of RC rules serves all three corners. No top-level router has read the abstract. The
  timing models' arcs for ``rst_n`` and ``presetn`` have no meaning.
- The armed-bit mutant still rests on the bounded proofs of the core handshake, which ran on the
  1.1 RTL; the patched lines lie outside the handshake.
