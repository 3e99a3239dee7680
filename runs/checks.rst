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
=========================== ========================================================= =================================================

A missing tool, file or report section fails each of these checks rather than passing it.
