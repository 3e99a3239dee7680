Runs
====

Each row is a run that decided something. Setup figures are at SS, hold at FF, both with 5%
derates and the specification's uncertainty. Placement figures use ideal clocks and estimated
wires, later ones the flow's estimate after the tree or, where marked, sign-off's extracted timing.
Area is the standard-cell area without fill, and utilization counts cells, taps and SRAMs over the
core.

=============== ========== ============ ======= ========= ========= ====== ================ =====================
Run             Commit     Stage        WNS ps  TNS ps    Hold ps   GRT    DRC (router /    Area, util.
                                                                    ovfl.  deck)
=============== ========== ============ ======= ========= ========= ====== ================ =====================
trial W = 12    186e629    placement    +55.1   0         \-        \-     \-               35,300 cells, 54.3%
W = 16          a7f889d    placement    +32.8   0         \-        \-     \-               41,620 cells, 54.3%
pd-1            a7f889d    clock tree   +9.4    0         +9.9      \-     \-               58.3%
pd-2            a336896    GDS          +36.1 s 0         +8.3 s    0      0 / 80 (M7.W.2)  7,278 um2, 58.1%
pd-3            a336896    GDS          +42.5 s 0         +6.9 s    0      0 / 0            58.2%
pd-4            a336896    GDS          +32.6 s 0         +6.9 s    6      0 / 0            58.0%
grt-adjust      4bfa43c    GDS          \-      \-        \-        0      0 / \-           \-
sign-off        4bfa43c    sign-off     +25.0 s 0         +6.7 s    0      0 / 0            7,259 um2, 58.0%
sign-off        64d3ce3    sign-off     +25.0 s 0         +6.7 s    0      0 / 0            7,259 um2, 58.0%
sign-off        75ce19d    sign-off     +25.0 s 0         +6.7 s    0      0 / 0            7,259 um2, 58.0%
release 1.0     1beb08f    sign-off     +25.0 s 0         +6.7 s    0      0 / 0            7,259 um2, 58.0%
hold a1         (7be2efc)  GDS          \-      \-        \-        \-     0 / \-           \-
hold a2         (7be2efc)  GDS          \-      \-        \-        1      0 / \-           \-
hold a3         (7be2efc)  GDS          \-      \-        \-        1      0 / \-           \-
hold a4         (7be2efc)  GDS          \-      \-        \-        \-     0 / \-           \-
hold a5         (7be2efc)  GDS          +29.1 s 0         +3.6 s    0      0 / \-           \-
hold a6         7be2efc    GDS          +28.9 s 0         +6.1 s    0      0 / \-           \-
sign-off        7be2efc    sign-off     +28.9 s 0         +6.1 s    0      0 / 0            6,825 um2, 55.9%
release 1.1     9947449    sign-off     +28.9 s 0         +6.1 s    0      0 / 0            6,825 um2, 55.9%
eco-1           (36fbc1b)  sign-off     +23.2 s 0         +6.3 s    \-     0 / 0            6,826 um2, 55.9%
eco record      8929e0d    sign-off     +28.9 s 0         +6.5 s    \-     0 / 0            6,826 um2, 55.9%
release 1.2     98a1a9e    sign-off     +28.9 s 0         +6.5 s    \-     0 / 0            6,826 um2, 55.9%
base of 1.2     98a1a9e    sign-off     +28.9 s 0         +6.1 s    0      0 / 0            6,825 um2, 55.9%
spares-1        (d9549cb)  sign-off     +35.7 s 0         +5.0 s    0      0 / \-           6,916 um2, 56.4%
trunk           4b250fc    sign-off     +35.7 s 0         +4.4 s    0      0 / 0            6,920 um2, 56.4%
sizing          (53ddf5a)  sign-off     +40.1 s 0         +4.6 s    0      0 / 0            7,071 um2, 57.1%
record          f481ad9    sign-off     +40.1 s 0         +4.6 s    0      0 / 0            7,071 um2, 57.1%
pins            80768b5    sign-off     +45.0 s 0         +4.4 s    0      0 / \-           7,049 um2, 57.0%
record 1.3      80768b5    sign-off     +45.0 s 0         +4.4 s    0      0 / 0            7,049 um2, 57.0%
release 1.3     2d055d8    sign-off     +45.0 s 0         +4.4 s    0      0 / 0            7,049 um2, 57.0%
record 1.4      3ab30dd    sign-off     +45.0 s 0         +4.4 s    \-     0 / 0            7,049 um2, 57.0%
release 1.4     e9899f0    sign-off     +45.0 s 0         +4.4 s    \-     0 / 0            7,049 um2, 57.0%
fast trial      ba5e258    clock tree   +6.8    0         +10.0     \-     \-               57.1%
fast mends      (f79e52b)  clock tree   +27.8   0         +10.0     \-     \-               \-
fast outline    (5f653f6)  clock tree   +24.6   0         +9.2      \-     \-               54.21% floorplan
fast try1       (5f653f6)  sign-off     +39.2 s 0         +4.5 s    0      0 / 0            7,702 um2
fast pass 1     0353512    sign-off     +38.5 s 0         -1.5 s    0      0 / 0            7,713 um2, 55.86%
fast pass 2     715cc0e    sign-off     +38.5 s 0         +3.5 s    0      0 / 0            7,713 um2, 55.86%
fast eco        (c8473c1)  sign-off     +38.5 s 0         +5.7 s    0      0 / 0            7,713 um2, 55.86%
record 1.5      ed743ba    sign-off     +38.5 s 0         +5.7 s    0      0 / 0            7,713 um2, 55.86%
release 1.5     734b301    sign-off     +38.5 s 0         +5.7 s    0      0 / 0            7,713 um2, 55.86%
tall pass 1     (df3542e)  sign-off     +31.3 s 0         +7.1 s    0      2 s / 0          7,712 um2, 55.95%
record tall     6fff43b    sign-off     +38.2 s 0         +5.1 s    0      0 / 0            7,698 um2, 55.89%
=============== ========== ============ ======= ========= ========= ====== ================ =====================

``s`` marks sign-off's figures. The tall rows are the tall derivative's
(``tall_first_pass.rst``): its first full pass ran on the working tree of commit df3542e with
the outline derived and the pins placed by region, and its two routing markers are sign-off's;
``record tall`` is ``make signoff-tall THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone. spares-1, trunk and sizing are trial layouts of release 1.3
at 8 threads: spares-1 ran on the working tree that led to commit d9549cb, with the spare islands
and the first clock check at every corner, which it failed (74.7 ps at SS), and was signed off for
timing, placement, power and the netlist checks only; trunk is commit 4b250fc with the trunk split,
SIGNOFF PASS; sizing ran on commit 53ddf5a's flow with a comment of ``flow/config.mk`` still in its
earlier wording, SIGNOFF PASS but for the record check, whose figures were still 1.1's. The
record run of f481ad9 passed every check, but its pin placer had moved 271 of the 275 pins
from where 1.1 and 1.2 had them, which led to the pin file of commit 80768b5; pins is that
commit's trial build, signed off for timing, placement, routing, equivalence, structure and
power only. ``record 1.4`` and ``release 1.4`` sign off the release 1.4 ECO on the routed 1.3
layout, which routes only its 34 changed nets and so has no global-route overflow of its own
(``release-1.4.rst``). The ``eco`` runs are ECOs on the routed layout of release 1.1,
which route only the nets that they change, so they have no global-route overflow of their own.
eco-1 ran on a working tree that led to commit 36fbc1b, with the ERRORS cells alone, and failed
the gate-level check (``errors_eco.rst``). ``base of 1.2`` is ``make signoff-base THREADS=4`` in a
fresh clone of commit 98a1a9e: the 1.1 layout alone, whose DEF came out the same file as 1.1's at 4
threads too, SIGNOFF PASS (30 passed, record 20 of 20). Its project checks passed but for the
abstract check, which looked for the views in ``build/handoff`` instead of the base's own folder;
with that path mended, the abstract check passed on the same views. The ``hold`` runs a1 to a5 ran on working trees that led to
commit 7be2efc (bracketed), a6 on its content; a5 and a6 were timed by ``make signoff-timing``
(slack, electrical and clocks only), and a1 to a4 were not timed at 8 threads. Their hold cells
and what each tried are in ``hold_recovery.rst``. pd-2 to pd-4 ran on the working tree that became commit a336896;
pd-4 holds the tree's slew bound at 50 ps and the blanket global-route adjustment, whose six
overflowing M6 edges led to the adjustment of commit 4bfa43c. The ``grt-adjust`` run checked that
adjustment through global and detailed routing only.

The fast grade's clock-tree rows give setup after the tree's repair; the failing endpoints
before it were 392 in the trial and 7 after the mends (``fast_trial.rst``). ``fast try1`` ran on
a working tree with the RTL and outline of 5f653f6 and failed equivalence and port skew
(``fast_first_pass.rst``). ``fast eco`` is ``make signoff THREADS=8`` on the working tree
of commit c8473c1, the first layout whose hold ECO timed it on the open extractor's parasitics:
SIGNOFF PASS (30 passed, record checked against the second pass's rows), every project check
passed, and its DEF is the same file as record 1.5's. ``record 1.5`` and ``release 1.5`` are the
fast grade's record and release runs (``release-1.5.rst``).

Records
-------

- ``trial_placement.rst``: the trial placement and the choice of W = 16.
- ``clock_tree.rst``: the SRAM clock pins during the tree (pd-1 against pd-2), and the slew bound.
- ``first_signoff.rst``: the first full sign-off (pd-2), its five failures and their fixes (pd-3).
- ``global_route.rst``: the global-route capacity on the strap layers (pd-4 against ``grt-adjust``).
- ``equivalence.rst``: the equivalence proofs of the placed and routed netlists.
- ``release-1.5.rst``: release 1.5, the fast grade, its release run and the hold ECO's correlation.
- ``checks.rst``: the bad input on which each of the project's checks was seen to fail.
- ``signoff.rst``: the sign-off runs of commits 4bfa43c, 64d3ce3 and 75ce19d.
- ``signoff.csv``: the recorded main figures, which later sign-off runs are held to (2%),
  written by the run of commit 4bfa43c, again, unchanged, by that of 75ce19d, for release 1.1 by
  that of 7be2efc, for release 1.3 by that of commit 80768b5, and for release 1.4, rows
  ``rce-eco``, by that of commit 3ab30dd, and for the fast grade, rows ``rce-fast``, by its
  second full pass (commit 715cc0e), then by the record run of release 1.5 (commit ed743ba).
  Release 1.2's own ``rce-eco`` rows stand at its commit
  98a1a9e.
- ``release.rst``: the release run of commit 1beb08f under the release bars, with its worst
  paths and what it did not check.
- ``hold_buffers.rst``: the 6,396 hold buffers of release 1.0 by the endpoint class that each
  serves, with each class's slack and clock arrivals before repair.
- ``hold_recovery.rst``: the hold recovery runs a1 to a6, the levers taken and rejected, and the
  before-and-after table of the record run of commit 7be2efc against release 1.0.
- ``release-1.1.rst``: the release run of commit 9947449 under the release bars.
- ``errors_eco.rst``: the ECO of release 1.2 on the 1.1 layout, its cells and nets, the frozen
  figures, timing and power against 1.1, and what failed on the way.
- ``release-1.2.rst``: the release run of commit 98a1a9e under the release bars.
- ``release-1.3.rst``: the release run of release 1.3 under the release bars, against 1.2: cells
  and spares, hold cells, timing at every corner, power, the clock tree by corner and its trunk,
  and the traces of the SLVT share and of setup before the repair after the tree.
- ``release-1.4.rst``: the release run of release 1.4, the ECO on the 1.3 layout, against 1.3:
  the spares taken, the changed nets and layers with sign-off's frozen figures, the timing of the
  new paths and of the changed base nets, power, IR drop and the clock tree, the stuck-at faults
  of the stitched flops, the trace of the clock and port skew from 1.2 to 1.3, and what failed on
  the way.
- ``fast_trial.rst``: the fast grade's trial at 800 ps, its failing endpoints by path class, and
  the RTL mends class by class with the synthesis estimate's derate and SLVT price.
- ``fast_first_pass.rst``: the fast grade's first full pass in its frozen outline, the two runs
  before it, its failing lines by class, the project checks, the hold ECO and the second pass
  that signed the fast grade off, and a table against release 1.4.
