Release 1.5
===========

Release 1.5 is commit 734b301, the fast grade of the block: the core clock at 800 ps (1.25 GHz)
against the 943 ps of release 1.4, built from RTL under its own limits
(``signoff/rce-fast.toml``, which includes the locked ``signoff/rce-fast.limits.toml``). Its RTL
is the freeze of commit 0353512 (``rtl/`` of 08e4952), unchanged since; its outline is the
freeze's, die 196.992 x 123.120 um. The changes after the fast grade's second full pass (commit
715cc0e) are the hold ECO's extraction, the reset starts at 40 ns, the hold correlation check,
the lock with the outline goal and the documents; none of them touches ``rtl/``.

In a fresh clone of the release commit, with the lock beside it and ``build`` linked to an empty
folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` built the layout from RTL to GDS,
signed it off, wrote the hand-off views and ran every project check in 57 minutes,
with a CI run sharing the machine. Every file in ``build/handoff`` and every figure below comes
from this run unless the row says otherwise. The verdict:

::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce-fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    clocks SS func: PASS
    clocks reserve SS: PASS
    scan shift: PASS
    HOLD CORRELATION PASS
    check-abstract: PASS
    check_spares: 0 problems
    POWERUP PASS
    POWERUP PASS: the fault is caught
    checks: all passed

The lines are excerpts of the run's log; every other check passed too. The pending list was
empty, so the release bars allowed nothing open, and ``signoff lock`` gave LOCK PASS in the same
clone. The record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ed743ba, gave ``SIGNOFF PASS rce-fast: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record`` and ``checks: all passed`` in 62 minutes and wrote the fast grade's rows
of ``runs/signoff.csv``, which the release commit holds. Both runs built the same DEF and
netlist (``cmp``), every figure of their sign-off reports but the RTL simulation time was equal,
and their project check logs differ only in the simulators' run times.

Against release 1.4 and the second pass
---------------------------------------

Release 1.4's figures are those of its release run (``release-1.4.rst``), at 943 ps; the second
pass is the record run of commit 715cc0e (``fast_first_pass.rst``), whose layout differs from
release 1.5's only in the hold ECO's cells.

================================= ======================== ======================== ========================
Figure                            Release 1.4 (943 ps)     Second pass (800 ps)     Release 1.5 (800 ps)
================================= ======================== ======================== ========================
setup at SS, func / shift         +45.0 / +102.0 ps        +38.5 / +447.7 ps        +38.5 / +447.7 ps
setup at TT / FF, func            +224.9 / +290.9 ps       not recorded             +143.3 / +188.9 ps
hold at FF, func / shift          +4.4 / +4.4 ps           +3.6 / +3.5 ps           +5.8 / +5.7 ps
hold at SS / TT, func             +21.8 / +13.6 ps         not recorded             +14.2 / +12.7 ps
hold ECO                          none                     3 cells, 5 nets          8 cells, 14 nets
timed endpoints, excepted         36,492, 444              45,126, 244              45,126, 244
port skew (sign-off)              25.8 ps                  27.1 ps (20.6 ps func)   27.1 ps (20.6 ps func)
clock skew (sign-off)             40.7 ps                  52.5 ps                  52.5 ps
insertion at SS (clock check)     211.0 to 266.9 ps        223.7 to 282.8 ps        223.7 to 282.8 ps
skew at SS, SRAMs (clock check)   55.9 ps                  59.1 ps                  59.1 ps
slowest tree pin SS / TT / FF     51.3 / 41.0 / 37.6 ps    50.6 / 40.8 / 39.9 ps    50.6 / 40.8 / 39.9 ps
SLVT share                        2.60%                    0.63%                    0.63%
die                               190.08 x 118.80 um       196.992 x 123.120 um     196.992 x 123.120 um
utilization, floorplan / routed   54.74% / 57.0%           54.21% / 55.86%          54.21% / 55.86%
synthesized / placed cells        40,346 / 45,343          42,045 / 45,824          42,045 / 45,829
standard-cell area                7,049 um2                7,712.8 um2              7,713.1 um2
wire length                       230,538 um               238,061 um               238,064 um
power at TT, workload             31.65 mW                 37.18 mW                 37.18 mW
idle to full, cells at TT         8.21%                    7.60%                    7.60%
gated flops                       98.55%                   99.52%                   99.52%
IR drop at TT                     1.02% (7.1 mV)           1.06% (7.4 mV)           1.06% (7.4 mV)
chunk latency, disjoint chunk     1,581 cycles, 1.49 us    1,588 cycles, 1.27 us    1,588 cycles, 1.27 us
scan chains                       1,089 to 1,092 flops     1,365 to 1,366, and 50   1,365 to 1,366, and 50
================================= ======================== ======================== ========================

The second pass's record holds no setup or hold figure at TT, nor hold at SS. Release 1.4's hold
at SS and TT is the table's func row of its release run. Against the second pass, the hold ECO's
five more cells lifted hold at FF by 2.2 ps and changed no setup figure, no clock figure and the
power by 0.1 uW.

Hold at FF and the hold ECO
---------------------------

The second pass had left hold at FF at +3.5 ps, thin against the 8 ps uncertainty, and the hold
ECO had read its worst end 2 ps better than sign-off. The cause was the ECO's extraction, not the
layout: the router's own extraction, with the same rules file, read net capacitance about 15%
above sign-off's on the same layout (sign-off's over the router's per net 0.66 at the 5th
percentile, 0.853 at the median, 0.95 at the 95th; resistance within 2%), so its timer saw the
short port-input paths slower and their hold better. On the five worst ends of the second pass
it read hold 1.46 to 3.50 ps better than sign-off. None of the router's extraction settings
brought it nearer (``tools/README.rst``).

The timer's setup was mended, not the margin: the ECO now writes the routed database as DEF and
extracts it with the open extractor, the platform's rules and the via resistances of its RC file
(``flow/extract.tcl``), which wrote a SPEF equal to sign-off's but for its date line on the same
layout. In the release run the ECO read the worst hold at -1.18 ps before its cells (sign-off had
read -1.46 ps on the same end in the first pass), gave 8 ends under its 5 ps margin one HB1xp67
each, and routed 14 nets again with no violation. ``make hold-correlation`` then compared its
figures with sign-off's at FF for the 8 ECO'd ends and sign-off's 20 worst ends in each mode:

::

    56 ends compared: ECO minus sign-off from +0.18 to +0.31 ps (tolerance +1.00); margin 5.00 ps, worst sign-off hold of these ends 5.74 ps
    HOLD CORRELATION PASS

The ECO still reads 0.18 to 0.31 ps better than sign-off; at the release the remainder was not
traced further (with sign-off's own SPEF read into the ECO's session with both corners loaded, the
second pass's worst ends read about 0.25 ps better too, and 0.18 ps with the fast corner alone).
It was traced after the release to the port reference (section After the release). The 5 ps
margin covers it sixteen times over. The worst hold at FF is now +5.7 ps at sign-off in shift
mode and +5.8 ps in func mode, both from ``s_orig_tdata[8]`` into an originals skid register; each
of the 20 worst ends in each mode is a stream input into a loader's skid register. The check fails on the router-extraction
figures of the second pass (``make hold-correlation-fault``, a CI step).

Resets from a random start at 40 ns
-----------------------------------

``make powerup`` runs the reset bench (``tests/powerup/rce_reset_tb.sv``) with each reset held
exactly 40 ns (50 clk and 4 pclk cycles): both resets together from power-up with every register,
clock gate latch and SRAM word at random; rst_n alone on a running block with every clk register,
SRAM read register and SRAM word drawn at random as it falls; presetn alone with every pclk
register drawn at random. In each a beat is offered in the first clk cycle and an APB access
issued in the first pclk cycle after the reset, the registers are read against their reset or
kept values, and a chunk is compared with the reference model. In the release run:

::

    together: 0 of 200 random starts of rtl fail
    core: 0 of 200 random starts of rtl fail
      77 of 200 starts made a core access inside rst_n
    apb: 0 of 200 random starts of rtl fail
    POWERUP PASS
    POWERUP PASS: every kind fails without the reset
    together: 9 of 200 random starts of build/faults/load_gate_no_rst_sync/rtl fail, first start 1: BENCH FAIL at 2.800 ns: s_orig_tready 1, s_recon_tready 1 at clk edge 4 of rst_n low
    core: 10 of 200 random starts of build/faults/load_gate_no_rst_sync/rtl fail, first start 28: BENCH FAIL at 368.400 ns: s_orig_tready 0, s_recon_tready 1 at clk edge 4 of rst_n low
    apb: 0 of 200 random starts of build/faults/load_gate_no_rst_sync/rtl fail
    POWERUP PASS: the fault is caught

None of the 600 starts failed on the RTL, so no seed is listed as a miss. On the fault copy whose
load gate ignores rst_sync, 9 starts of both resets together and 10 of rst_n alone failed (seeds
in ``build/powerup/fault/failures_*.txt``: together 1, 18, 26, 51, 65, 68, 135, 151, 165; rst_n
alone 28, 39, 57, 84, 88, 105, 123, 128, 150, 187), each on a TREADY still high at the fourth clk
edge of rst_n low; presetn alone does not reach the load gate and cannot catch it. The catch rate
is about 5% of starts. A control run without the reset fails in 20, 20 and 17 of 20 starts.

Hand-off views
--------------

``make handoff`` wrote the GDS, the abstract LEF, the final netlist, sign-off's SPEF for SS, TT
and FF, the standalone SDC of each mode and six timing models (func and shift at SS, TT and FF,
each in a session of its own) from the release run's database. The pins keep release 1.4's
edges, layers and order, scaled along their edges by 1.0364 (integration notes, section Pins).

::

    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS

The integration notes give the top-level owner the changes from release 1.4 in one table
(outline and pins, chunk latency, power at TT, insertion delay and skew at SS, the reset rule at
800 ps) and the fast grade's figures for every view.

CI
--

``.ci/run`` (``make test``, 21 steps in two lanes) passed in a fresh clone of the release commit
with an empty environment in 886 s, with the release run sharing the machine, in 892 s on
commit ed743ba, with the record run sharing it, and in 847 s on commit 56f1d28, which adds this
record and the README, alone on the machine.

Not run, or resting on an estimate
----------------------------------

- The SRAMs are abstracts with typical-only timing and power views: SRAM paths at SS and FF,
  SRAM power and the IR drop are estimates, and the GDS leaves the six SRAM cells empty.
- Sign-off's DRC draws 48 of the 240 die windows a run.
- One set of RC rules serves all three corners, so the three SPEFs are the same file.
- No top-level router has read the abstract, and the top level's flat timing, which may read hold
  at the block's ports a few ps worse than the block alone, was not run.
- The armed-bit mutant rests on a bounded proof, and the LATENCY load-condition mutant, which
  sign-off's own draw lists as a survivor, is caught only by the project's freeze check.
- The reset starts run in two states, so the together kind cannot see an unknown output (the
  four-state reset check covers that from one start); the outcome of the core access that a
  reset alone lands in is not judged, only that it ends; the clock gate latches are not drawn in
  the kinds of one reset alone.
- The hold ECO's timer reads 0.18 to 0.31 ps better than sign-off; at the release the reason was
  not traced (traced after it, below).
- Transition and stuck-at faults were not simulated; the block has no ATPG figure.

After the release
-----------------

The hold ECO's remainder is the port reference. The constraints count every port delay from
the register nearest the mean clock arrival (sign-off's ``at_mean_arrival``). The ECO times both
corners in one session, where that is the register nearest the mean at both at once; sign-off
times each corner and mode in a session of its own and takes the register nearest that corner's
mean. The two registers differ, so every port input launches later in the ECO's timing, and
every end that the check compares starts at a port. Commit 2083e2d makes the ECO write its
register into its table and ``make hold-correlation`` set it beside sign-off's, read from
sign-off's hold path report at FF (four decimals in ns, so to 0.1 ps); the failing case also
fails on an ECO table without that line.

Its record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 2083e2d
with ``build`` linked to an empty folder (64 minutes, CI sharing the machine for the first 15),
gave "SIGNOFF PASS rce-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record" and "checks: all passed", and ``signoff lock`` gave LOCK PASS. Its final DEF and netlist
equal the release run's, and it wrote ``runs/signoff.csv`` unchanged. The hold correlation:

::

    56 ends compared: ECO minus sign-off from +0.18 to +0.31 ps (tolerance +1.00); margin 5.00 ps, worst sign-off hold of these ends 5.74 ps
    port reference, func: the ECO counts port delays from u_backward.u_tree.g_node[1].g_register.key_q[9]$_DFF_P_/CLK at 135.794 ps, sign-off from another register, u_forward.g_lane[9].u_lane.square_q[8]$_DFF_P_/CLK at 135.6 ps (early clock arrival at the fast corner): port inputs launch +0.19 ps later in the ECO's timing
      28 ends that start at a port: ECO minus sign-off less the reference's +0.19 ps from -0.02 to +0.07 ps
    port reference, shift: the ECO counts port delays from u_backward.u_tree.g_node[1].g_register.key_q[9]$_DFF_P_/CLK at 135.794 ps, sign-off from another register, u_forward.g_lane[9].u_lane.square_q[1]$_DFF_P_/CLK at 135.5 ps (early clock arrival at the fast corner): port inputs launch +0.29 ps later in the ECO's timing
      28 ends that start at a port: ECO minus sign-off less the reference's +0.29 ps from -0.06 to +0.02 ps
    HOLD CORRELATION PASS

With the reference taken out, the port-launched ends agree with sign-off to within 0.07 ps,
inside the report's 0.1 ps resolution; what is left is the router's own delay calculation on the
same SPEF (``tools/README.rst``). The ECO's 5 ps margin is unchanged; it covers the 0.3 ps with
room. ``.ci/run`` passed on 2083e2d in a fresh clone with an empty environment
in 898 s, with the record run sharing the machine.
