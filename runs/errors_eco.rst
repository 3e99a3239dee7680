Release 1.2 ECO
===============

Release 1.2 makes ERRORS saturate at 65,535 and opens the load region gate on rst_sync,
as an ECO on the routed layout of release 1.1 (specification, section Release 1.2 ECO).
``make signoff`` rebuilds the 1.1 database with the unchanged flow, applies the patches of
``eco/`` to a copy of the sources, synthesizes the patched RTL, runs ``eco/eco.tcl`` on the
1.1 database, signs off the ECO'd layout with ``signoff/rce-eco.toml`` and runs the project
checks on it. The figures below are from the record run of commit 8929e0d (a fresh clone,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``), unless a row names another run.

::

    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rce-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The whole run took 49 minutes. Its project checks all passed on the ECO'd layout, the
ECO'd netlist was proved equal to the patched RTL in 12 s, and the power-up starts passed
(0 of 200 failing on the patched copy, 16 of 200 on the 1.1 design, in the Verilator build
of that commit). The base flow's DEF and netlist in that run are the same files as those
of the release run of 1.1 (``cmp``). CI (``.ci/run``, 17 steps with the four of the ECO)
passed in a fresh clone of commit 44e937e with an empty environment in 18.1 minutes,
beside the record run.

What changed
------------

.. list-table:: Cells added, as placed
   :header-rows: 1
   :widths: 38 20 18 24

   * - instance
     - cell
     - place (um)
     - function
   * - u_core_regs.eco_errors_zero_0 to _3
     - OR4x1_ASAP7_75t_L
     - (75.0, 11.6), (70.1, 10.0), (74.5, 9.5), (77.3, 11.9)
     - a bit of ERRORS is 0
   * - u_core_regs.eco_errors_count
     - OR5x1_ASAP7_75t_L
     - (73.7, 10.5)
     - clear, or ERRORS below 65,535
   * - u_core_regs.eco_errors_increment
     - AND2x2_ASAP7_75t_L
     - (74.0, 10.3)
     - the gated carry into the adder
   * - eco_load_gate_enable
     - OR2x2_ASAP7_75t_L
     - (39.4, 71.3)
     - the load gate's enable with rst_sync

The script found its nets by structure and reported them: the adder's carry in at
``_46072_/A2`` and ``_46071_/A`` on ``_10069_`` (the inverted QN of
``u_sequencer.overlength_q``), clear as ``_10062_`` (decoded from the request registers,
ack, armed, the request synchronizer and the reset registers), the load gate
``u_load_gate.g_x4.u_icg`` with its enable ``_10786_``, and rst_sync as ``net504``, the D of
``rst_load``. Legalization moved the new cells by 1.2 um at most. 35 fillers in nine rows
gave way and 11 were laid again around the new cells. The router met two M2 spacing
markers in its first pass and none after the third, in 0.8 s.

Sign-off's frozen check, against the routed 1.1 DEF:

========================== =============================================================
figure or item             value
========================== =============================================================
cells_added                7
cells_removed              0
cells_resized              0
cells_moved                0
nets_rerouted              27 (the sixteen QN nets of ERRORS, clear, the overlength pulse,
                           the old gate enable, rst_sync and the seven new nets)
ports, clock_tree,         0 changes each
placement, pins,
pin_order, outline
========================== =============================================================

Timing and power
----------------

Sign-off's figures of the release run of 1.1 (commit 9947449) and of the record run,
printed by ``scripts/compare_reports.py``. Setup is in ps with the 5% derates and the
specification's uncertainty, power at TT over the workload.

========================== =========== ==================
figure                     release 1.1 release 1.2 record
========================== =========== ==================
setup slack, func SS (ps)  28.9        28.9
setup slack, func TT (ps)  245.9       246.3
setup slack, func FF (ps)  304.9       305.2
setup slack, shift SS (ps) 195.1       159.4
setup slack, shift TT (ps) 416.9       392.5
setup slack, shift FF (ps) 539.9       521.3
hold slack, func SS (ps)   16.9        17.0
hold slack, func TT (ps)   9.3         9.7
hold slack, func FF (ps)   6.1         6.5
hold slack, shift SS (ps)  16.9        17.0
hold slack, shift TT (ps)  9.3         9.7
hold slack, shift FF (ps)  6.1         6.5
power at TT (mW)           31.558      31.558
power, internal (mW)       14.789      14.789
power, switching (mW)      3.907       3.907
power, leakage (mW)        0.8617      0.8617
power, clock network (mW)  2.889       2.889
power, SRAMs (mW)          20.835      20.835
static IR drop (%)         1.012       1.012
clock skew at SS (ps)      18.4        18.5
clock latency at SS (ps)   253.9       253.9
port skew (ps)             10.8        10.8
placed cells               43,204      43,211
standard-cell area (um2)   6,825.23    6,825.93
utilization (%)            55.93       55.93
wire length (um)           230,316     230,388
vias                       384,837     384,940
router violations          0           0
========================== =========== ==================

The worst func paths are those of 1.1. The worst shift path of 1.1 ran from
``u_apb.req_addr[0]`` through clear into ``u_core_regs.errors[15]``, and the ECO puts the
OR5 and the AND2 on it where one NOR2 stood, so shift setup at SS fell by 35.7 ps to
+159.4 ps. The ECO's own timing on its extraction, with both corners loaded, read +35.5 ps
of setup and +68.0 ps of hold through the new cells. The new cells switch rarely, and
power agrees with 1.1 to within 1 uW.

What failed on the way
----------------------

- Sign-off of the first ECO, with the ERRORS cells alone (working tree of commit 36fbc1b),
  passed 29 checks and failed gatesim: 12 of 24 items, every run on the ECO'd netlist
  from its second random start, ``BENCH FAIL at 3.301 ns: s_*_tready is not low in core
  reset``. The synthesized netlist passed. The idle run on the 1.1 netlists, from 200
  other starts, failed 15 times on each, synthesized and final, 7 of them on TREADY and
  the rest on the color sink's early beat below. The three starts of 1.1's sign-off had
  missed both; with the six new cells, the same seeds drew other start states. The cause
  of the TREADY fault is the load gate (design review R17). The run records of 1.1 stand
  as they were run, and the fault is open in 1.1.
- With the RTL fixed, 15 of 200 random starts (of a Verilator build with random initial
  values) still failed, all on a beat that the color sink took at the third clk edge of
  rst_n low, one edge before the design's outputs are
  defined and before the bench's own port checks begin. The test patch moves the sink's
  first counted edge to the fourth. With both, 0 of 200 starts fail (``make eco-powerup``).
- The first ECO gave new cells and their output nets the same names, and sign-off's
  netlist reader refused the file (``Cannot add cell ... because a signal with the same
  name was already created``). Instances now take the prefix ``eco_``.
- The freeze check found no clock gate in the patched copy, since it matched the source
  path ``rtl/rce_clock_gate.sv`` exactly. It now matches file names.
- The ECO script first reported +153.6 ps of setup through the new cells, from the first
  path group that the timer returned; the worst, through clear, was +35.3 ps.
- The first placement started the increment cell at the centre of its nets' pins, which
  the overlength inverter 49 um north pulled 10.5 um away from the adder. In that run
  the path from the synchronized reset through clear into ``u_core_regs.errors[15]``
  became the block's worst at +23.2 ps at SS. The cells now start at the registers that
  they read, and that path is no longer among the worst (+28.9 ps is 1.1's lane path).
- The proof of the ECO'd netlist against the patched RTL, with the hints of the base
  synthesis, found no relation between the registers within its 300 s budget
  (INCONCLUSIVE). With the hints of the patched RTL's synthesis it proved them equal in
  12 s. The 1.1 netlist against the patched RTL also ends INCONCLUSIVE (263 s), so the
  target fails there, but without naming the register that differs.

Not checked
-----------

- No bench run reaches ERRORS = 65,535. The saturation rests on the proof of the register
  file (``make eco-formal``), which does not cover the sequencer's overlength pulse; the
  bench covers that pulse with four overlength lists.
- ``make eco-powerup`` runs the idle test only, from 200 random starts of the RTL.
  Sign-off's gate-level check ran every test from three random starts and all ones on
  both netlists.
- The surviving mutants are those of 1.1, and ``make eco-mutant-checks`` caught them on the
  patched copy as before. The draw put no mutant in the new logic.
