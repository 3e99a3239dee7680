Fast grade: first full pass
===========================

The fast grade's first full pass ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 0353512, with ``build`` linked to an empty folder: synthesis to GDS at 800 ps in
the frozen outline, ``signoff run signoff/rce-fast.toml``, the hand-off views and the project
checks. It wrote the fast grade's first rows of ``runs/signoff.csv``; the second pass below
wrote them again.

Two runs on the working tree came before it, on the same RTL and outline. The first one
(``signoff run`` on the layout of the frozen outline) failed three checks:

::

    ERROR equiv        5 of 6 items passed
            error registers: 6 of 10906 registers' next states are undecided: spare_0_2_1_SDFHx1,
            spare_2_4_1_SDFHx1, spare_3_1_1_SDFHx1, spare_5_0_1_SDFHx1, spare_6_1_10_SDFHx1 and 1 more
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.054504 ns (at most 0.04), u_backward_flags.in_gap_q$_DFF_P_/CLK
            at 0.2132, mean 0.2677; 11 of 256 port registers over
    ERROR record       runs/signoff.csv has no row for rce-fast

Each undecided spare flop fed the scan input of a design register, and behind its shut island
gate it has no next state in functional mode that the equivalence check could pair. The spare
flops now form the tails of the clk chains (specification, section Spare flops), and
equivalence then decided all 10,900 registers. The port skew came from the stall flag flops,
which now sit by their pins at the die's edges (design review case G3), where the tree reaches
them early. ``flow/port_clock.tcl`` puts buffers in front of the clock pin of each port register
that comes more than 25 ps ahead of the mean, and a run of ``--only clocks,slack,electrical`` on
that layout passed all 16 clock items.

Result
------

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00146 ns (at least 0), scan_in[0] to u_recon_loader.skid_data1[0]$_DFF_P_/SI;
            2 of 22449 endpoints miss, by 0.001558 ns in all
            fail hold/shift/FF: -0.001514 ns (at least 0), scan_in[0] to u_recon_loader.skid_data1[0]$_DFF_P_/SI;
            2 of 22529 endpoints miss, by 0.001666 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF FAIL rce-fast (not signed off): 28 passed; failed: slack; not applicable: frozen,
    antenna, rebuilt, levels, record

The two hold misses are port paths from ``scan_in[0]``, whose minimum input delay counts from the
mean clock arrival, to the first flop of chain 0. The flow repaired hold after the tree and after
global routing with a 10 ps margin, and the routed wires took the rest. They are listed in
``signoff/pending`` with their figures, and the hold ECO of the second pass below mended
them. By class, nothing else failed:

=========================== ======= ================================================================
Class                       Missing Figure
=========================== ======= ================================================================
setup, every corner, mode   none    +38.5 ps at SS func (differences stage of a backward lane)
hold at FF                  2       -1.5 ps, scan_in[0] to chain 0, both modes
hold at SS and TT           none    +4.5 ps at TT shift
port budgets                none    port skew 20.6 ps at SS func (limit 40)
clock tree                  none    slew 35.1 ps at registers (sign-off), skew 52.5 ps
electrical, DRC, LVS, IR    none    0 router violations, IR drop 1.06%
=========================== ======= ================================================================

The project checks that followed in the same run:

=================================== ==================================================================
Check                               Result
=================================== ==================================================================
idle to full cell power, TT         7.60% at 1.25 GHz (idle 1.147 mW, workload 15.100 mW), PASS
gated flops                         10,921 of 10,974, 99.52%, PASS
SLVT share                          0.63%, PASS
clock tree, every corner and mode   insertion 223.7 to 282.8 ps, skew 59.1 ps at SS; slowest pin
                                    50.6 / 40.8 / 39.9 ps; slew reserve near the islands, PASS
utilization                         54.21% at the floorplan, 55.86% routed, PASS
scan                                nine chains, clk chains 1,365 and 1,366 flops each ending in a
                                    grid column's ten spare flops, 50 on pclk; shift simulation PASS
spare cells                         0 problems
abstract against the layout         PASS
hand-off timing                     equal to sign-off within 1 ps at every corner and mode
counter and flag proofs             PASS, and each of the three fault copies caught
power-up starts                     0 of 200 fail; 5 of 200 on the fault copy, caught
=================================== ==================================================================

The whole ``make signoff`` took 3,236 s and ended ``checks: all passed``; its exit status is
that of the sign-off verdict.

Second pass
-----------

The miss was mended by an ECO on the routed database, a flow stage after detailed routing
(``flow/hold_eco.tcl``, specification section Timing budgets). It extracts the routed wires,
gives each end under 5 ps of hold at the fast corner, in the functional mode and with
``scan_en`` at 1, a delay cell placed with every other cell locked, and routes the changed nets
again. Its report in the second pass:

::

    hold ends below 5 ps at the fast corner, func mode: 3
    u_recon_loader.skid_data1[0]$_DFF_P_/SI: 1 cell(s), hold 0.63 ps to 14.09 ps, setup 205.30 ps to 179.71 ps (new wires not extracted)
    u_orig_loader.skid_data1[0]$_DFF_P_/D: 1 cell(s), hold 1.85 ps to 14.24 ps, setup 236.23 ps to 214.71 ps (new wires not extracted)
    u_orig_loader.skid_data0[0]$_DFF_P_/D: 1 cell(s), hold 1.43 ps to 13.35 ps, setup 237.20 ps to 216.69 ps (new wires not extracted)
    routing violations: 0
    new cells: 3, nets routed again: 5

Its extraction read the ``scan_in[0]`` end at +0.63 ps where sign-off read -1.46 ps, which the
5 ps margin covers. Seen to fail on a bad input: with a margin of 500 ps the stage stopped
("stays under the margin of 500 ps with four delay cells") and the route stage wrote no stamp.

The second pass ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
715cc0e, which differs from 0353512 in the hold ECO stage, the empty ``signoff/pending`` and
the documents. It took 3,785 s:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS rce-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Hold at FF is +3.6 ps in the functional mode and +3.5 ps in shift mode (``scan_in[6]`` to a
blend register's SI), setup +38.5 ps at SS, unchanged. Every project check passed again, with
the figures of the table above (7.60% idle ratio, 99.52% gated, 0.63% SLVT, slowest tree pin
50.6 / 40.8 / 39.9 ps, 55.86% routed, shift simulation and spare check passing, hand-off timing
equal to sign-off, 0 of 200 power-up starts failing). Its figures replaced the first pass's in
``runs/signoff.csv``.

Against release 1.4
-------------------

Release 1.4's figures are those of its release run (``runs/release-1.4.rst``), at 943 ps.

================================ ============================ ============================
Figure                           Release 1.4 (943 ps)         Fast grade (800 ps)
================================ ============================ ============================
setup at SS, func                +45.0 ps                     +38.5 ps
hold at FF                       +4.4 ps                      -1.5 ps (2 endpoints), +3.5 ps
                                                              after the hold ECO
setup at SS, shift               +102.0 ps                    +447.7 ps
port skew (sign-off)             25.8 ps                      27.1 ps (20.6 ps func)
clock skew (sign-off)            40.7 ps                      52.5 ps
insertion at SS (clock check)    266.9 ps                     282.8 ps
slowest tree pin SS / TT / FF    51.3 / 41.0 / 37.6 ps        50.6 / 40.8 / 39.9 ps
SLVT share                       2.60%                        0.63%
die                              190.08 x 118.80 um           196.992 x 123.120 um
utilization, floorplan / routed  54.74% / 57.0%               54.21% / 55.86%
registers (synthesis)            8,765                        10,894
synthesized / placed cells       40,346 / 45,343              42,045 / 45,821
power at TT, workload            31.65 mW                     37.18 mW
idle to full, cells at TT        8.21%                        7.60%
gated flops                      98.55%                       99.52%
IR drop                          1.02% (7.1 mV)               1.06% (7.4 mV)
chunk latency, disjoint chunk    1,581 cycles                 1,588 cycles
================================ ============================ ============================

The shift setup rose because the request payload no longer reaches ERRORS through logic (design
review case G4). SLVT fell because synthesis now prices it at 0.3 over LVT (``runs/fast_trial.rst``).
The spare flops count as gated since each island has its own clock gate.

Not run: a release run under the release bars; transition or stuck-at faults; a top-level read
of the new abstract.
