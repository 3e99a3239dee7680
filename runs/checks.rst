Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed. The bad inputs were
made in scratch copies under the build folder and are not kept.

=========================== ========================================================= =================================================
Check                       Bad input                                                 Outcome
=========================== ========================================================= =================================================
placement checks            constraints naming a port that does not exist             2 unmatched-constraint warnings, exit 1
(``make check-place``)      constraints without the color stream's output delays      20 unconstrained endpoints, exit 1
                            a placed DEF with one supply connection cut               supply pins not on VDD, exit 1
floorplan and scan          one SRAM rotated                                          macro orientation check fails, exit 1
(``make check-floorplan``)
freeze check                the min-tree stage that ignores the stall                 FREEZE FAIL, also planted by sign-off as a fault
(``make freeze-check``)     (``tests/faults/freeze_min_tree_payload.patch``)
reset X-check               one reset removed from a copy of the RTL                  XCHECK FAIL
equivalence                 one AND2 cell changed to OR2 in the placed netlist        not equivalent at m_color_tvalid, exit 1
                            the same proof with a 2 s budget                          no answer, counted as a failure
                            a netlist cut short                                       refused
power ratio                 the three region clock gates forced open                  20.96%, over the 15% limit
clock gating                every flop clocked straight from ``clk``                  0% behind a gate
SLVT share                  every LVT cell renamed to its SLVT twin                   100%
clock insertion and skew    a trial tree without repair                               469.5 ps insertion at SS
                            a SPEF without the clock nets                             1,655 tree nets without parasitics
utilization                 another build's floorplan DEF                             the core changed
scan shift                  one SI pin of chain 3 tied low                            chain 3 fails with 131 mismatches
reference model             15 wrong rules in a copy of the model                     each makes the self-checks fail
bench in the simulator      the CHUNKS counter made to ignore chunk_done              BENCH FAIL in 12 of 12 runs
(``make bench``)
freeze check, idle clock    the walk region gate, the handshake gate and the          each caught in every run, ``make mutant-checks``
and flag copy rules         forward array's distance valid held open; the blend
                            copy of the gap flag ignoring s_orig_tvalid
freeze check, LATENCY       LATENCY loaded at every edge of the counter gate          caught in the errors run, 3,643 cycles wrong,
                            (``tests/mutants/latency_hold.patch``)                    ``make mutant-checks``
handshake proofs            each reset at 20 ns; a 32 ns core clock                   the bounded proof fails at step 46 and 192, both
(``make formal``)                                                                     jobs kept in the suite as expected failures
abstract check              a pin moved by one database unit; an M9 obstruction       pins differ; supply pin covered; exit 2 each
(``make check-abstract``)   over a VDD strap; a pin left out; a POLYGON statement     pin in the DEF only; cannot parse; exit 2 each
                            the writer's bloated abstract itself                      291 of 291 pin rectangles covered
hand-off constraints        setup uncertainty 27.5 ps in place of 28 ps               func SS setup 25.535 ps against 25.035, exit 2
(``check-handoff-timing``)  the project's SDC, which sources sign-off's procedures     refused, and every func figure off
timing models               the slow func model in place of the fast one              1,490 arcs outside the tolerance, exit 1
(``check-handoff-models``)
hold correlation            the hold ECO's timer on the router's own extraction of    5 ends read 1.46 to 3.50 ps better than by
(``make hold-correlation``) the second full pass, beside sign-off's five worst ends   sign-off, HOLD CORRELATION FAIL,
                            (``tests/cases/hold_correlation``)                        ``make hold-correlation-fault``
counter proof               a copy of ``rtl/`` whose ERRORS wraps as in release 1.1   the prove job fails on errors_saturate alone,
(``make counters-proof``)   (``tests/faults/errors_wrap.patch``,                      ``make counters-proof-fault``; also planted by
                            ``make counters-proof-fault``)                            sign-off as a fault: FORMAL FAIL
reset starts at 40 ns       a copy of ``rtl/`` whose load gate ignores rst_sync       9 of 200 starts of both resets and 10 of 200
(``make powerup``)          (``tests/faults/load_gate_no_rst_sync.patch``)            of rst_n alone fail on TREADY in core reset,
                                                                                      ``make powerup-fault``; with the reset left out
                                                                                      20, 20 and 17 of 20 starts fail (control run)
spare check                 a spare flop moved onto an SRAM; a tie input left open;   each fails the check, ``make check-spares-fault``
(``make check-spares``)     a spare gate removed (``tests/faults/spare_layout.py``)
scan chains, spare flops    a final DEF with one spare flop's SI taken off its tie    FAIL on that flop, exit 1
clock slew at every corner  the release 1.2 layout, rebuilt at commit 98a1a9e         four trunk buffer inputs over 60 ps at SS
(``make check-clocks``)                                                               (68.1 to 60.6 ps)
                            the first release 1.3 layout, before the trunk split      two SRAM gates at 74.7 and 69.2 ps at SS
clock slew reserve          a SPEF with one buffered leaf net's capacitance x1.6      66.9 ps with the reserve, over 60 ps
                            a SPEF with one ICGx1 leaf net's capacitance x2.0         51.5 ps, over the 50 ps held for ICGx1 nets
=========================== ========================================================= =================================================

A missing tool, file or report section fails each of these checks rather than passing it. The
checks of the release 1.2 ECO (its timing stop, its equivalence and the freeze check of the
patched copy) left with the ECO flow and stand at commit 98a1a9e.
