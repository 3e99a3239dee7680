Equivalence of the placed and routed netlists
=============================================

The placed netlist, taken after scan stitching and detailed placement, and the routed netlist are
proved equal to the RTL by the equivalence checker (``make equiv-place`` and ``make equiv-final``,
set up in ``tools/``). The proof holds ``scan_en`` low, lists both clocks, and compares the six
SRAM macros at their pins. ``scan_out`` is tied low in the RTL and driven by the chain tails in the
layout, so it is left out of both sides. Tap cells, which connect to nothing, are left out of the
netlist copy.

These runs used build folder ``build/equiv``, the RTL of commit f45b89d and 4 threads.

Results
-------

=============================== ========== ===========
Netlist                         Result     Proof time
=============================== ========== ===========
placed (``3_place``)            equivalent 9 s
routed (``6_final``)            equivalent 10 s
=============================== ========== ===========

The routed netlist of the release run (commit 1beb08f, ``make equiv-final`` with 8 threads in
its build folder) was proved equal in 11 s, and that of release 1.1 (commit 9947449, the same
way) in 10 s, with its hold delay cells, the re-stitched scan chains and the SRAM gates sized up
to ICGx8DC.

Synthesis, floorplan and placement from an empty build folder took 29 s before the placed proof,
and the whole ``make equiv-place`` step took 10 s after it.

Synthesis stages as hints
-------------------------

The synthesized netlist was proved without hints in 7 s, but the placed netlist was not. Timing
repair during placement resizes and buffers the logic, and without the synthesis stages the
checker found no relation between the registers of the two designs. It gave no answer after
497 s of its 600 s budget (4,284 RTL registers left unmatched). Synthesis now writes its inner
stages beside the netlist, and the same proof closes in 9 s with them. The netlist written with
and without the stages was compared byte for byte and is identical, as is the cell report.

Bad inputs
----------

Each bad input was given to ``make equiv-final`` through ``FINAL_NETLIST``. The budget case gave
it the good placed netlist with ``EQUIV_BUDGET_S=2``. Every one failed the target.

======================================================== ==== =================================================
Input                                                    Exit Outcome
======================================================== ==== =================================================
placed netlist, ``_44569_`` changed from AND2x2 to OR2x2 1    difference at ``m_color_tvalid`` in frame 6, 51 s
good placed netlist with a 2 s budget                    2    no answer within the budget
netlist cut after 100,000 lines and closed               3    refused, an output has no driver
missing netlist                                          1    stopped before the proof
======================================================== ==== =================================================

Not covered
-----------

- Shift mode. With ``scan_en`` held low the chains' order and connections are not proved. They are
  left to the scan shift simulation.
- Pulses on clocks and resets, and the clock-domain crossings. With two clocks the checker's rule
  on them must be off. The crossings are left to the crossing check of sign-off.
- Power-up and reset. Each power-up state of the netlist is matched to some state of the RTL, so
  the proof does not say that either design leaves reset in a known state. That is left to the
  four-state reset check.
- The routed layout. The routed netlist came from a first run of the flow after placement, whose
  timing and layout were not judged here.
