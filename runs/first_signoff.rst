First full sign-off
===================

The first whole sign-off ran on the routed layout of run pd-2 (build folder ``build/pd``, 8
threads, 19 minutes). Twenty-four checks passed, among them slack, clocks, electrical, routing,
lvs, grid, ir, power, equiv, rtl, bench, coverage and mutants. Five failed:

::

    FAIL  structure    fail constant_output: 8 constant outputs not listed under [[allow]]
                       fail unread_input: 70 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 398 crossings with no [[crossing]] entry
    FAIL  gatesim      fail synth/test=workload: fails from seed1: BENCH FAIL at 1.415 ns,
                       color sink: unexpected beat 00373f86 last 0
    FAIL  drc          fail rule/M7.W.2: 80 of 'Max. horizontal width of M7 : 640nm'
    FAIL  record       (no runs/signoff.csv yet)

Causes and fixes:

- structure: the top byte of the color beat is zero and the unused bits of the input beats and
  of pwdata are ignored, as the interface specification says, and the APB slave decodes from
  psel. Each group is now allowed by name with its reason.
- crossings: none were listed yet. The handshake's three synchronized bits, both resets and the
  two held payloads are now listed by scheme.
- gatesim: from a random start state the output skid presented a beat before the core reset had
  acted, and the bench's color sink took it. The interface specification holds
  ``m_color_tvalid`` low only from the third clk edge of ``rst_n`` low, so the sink now counts
  beats from then on. The design was not changed.
- drc: each M6-to-M9 via stack of the grid left an M7 landing 1.392 um wide, where the deck
  allows 0.64 um across the vertical M7. ``flow/pdn.tcl`` now limits that connection to two via
  columns, which gives 0.628 um (run pd-3).
- record: the figures are recorded by the first clean sign-off of the released commit.

After these fixes, ``--only structure,crossings,gatesim`` passed on the same layout (20 of 20
gate-level runs), and run pd-3 passed drc, lvs, grid, ir, routing, slack, clocks, electrical and
placement:

=========================================== ============ ============
Figure                                      pd-2         pd-3
=========================================== ============ ============
deck markers outside the stock rules        80           0
IR drop                                     0.67%        0.78%
setup / hold slack (sign-off)               +36.1 / +8.3 +42.5 / +6.9 ps
detailed route violations                   0            0
=========================================== ============ ============

The deck ran on 48 of the die's 240 windows, as sign-off draws them; the other windows were not
checked.
