Release 1.0
===========

Release 1.0 is commit 1beb08f. In a fresh clone of it, with ``build`` linked to an empty folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` synthesized, placed, routed and wrote the GDS
(about 4 minutes), ran the whole sign-off under the release bars (about 15 minutes), wrote the
hand-off views from that run and ran the project checks, 35 minutes in all. Every file in
``build/handoff`` and every figure below comes from this run. The verdict:

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check-abstract: PASS
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    checks: all passed

The pending list was empty, so the release bars allowed nothing open. Every recorded figure
matched ``runs/signoff.csv`` within 2%, and in fact to the last digit, as did the project checks'
figures against the run of commit 75ce19d.

Worst paths
-----------

::

    func SS setup  +25.0 ps  u_backward.g_lane[11].u_lane.magnitude_q[13] -> u_backward.g_lane[11].u_lane.lane_dist[7]
                   +25.6 ps  u_slots.wipe_select[4] -> u_slots.retire_data[81]
    func FF hold    +6.7 ps  u_blend.g_divider[1].u_divider.g_stage[3].g_carry.stage_remainder[20]
                               -> u_blend.g_divider[1].u_divider.g_stage[2].g_carry.stage_remainder[19]
                    +8.1 ps  u_sequencer.recon_exhausted -> u_backward.tree_valid
    shift SS setup +171.4 ps  u_apb.req_addr[0] -> u_core_regs.errors[15]

The first setup path is a distance lane's magnitude into its distance register, and the second the
slot ring's retire read. Both hold paths are one flop to the next with little logic between, at
the fast corner.

Figures
-------

=========================================== ==========================================
Figure                                      Value
=========================================== ==========================================
setup slack, func SS / TT / FF              +25.0 / +240.2 / +300.2 ps
hold slack, func SS / TT / FF               +21.2 / +13.6 / +6.7 ps
setup slack, shift SS                       +171.4 ps
clock arrival at the registers, SS          clk 250.3 ps mean, 235.9 to 270.0 ps; pclk 86.9 ps
clock skew and port skew (sign-off)         23.9 ps, 15.6 ps
clock-pin slew                              35.5 ps at registers (sign-off); slowest tree pin
                                            47.8 ps at TT, 55.8 ps at SS (clock check)
synthesized / placed cells                  40,141 / 48,440
utilization, floorplan / final              54.24% / 57.97%
wire length, vias                           238,202 um, 411,652
IR drop at TT                               0.79% (5.5 mV)
power at TT, of which SRAMs                 31.8 mW, 20.8 mW
idle to full standard-cell power            6.72%
flops behind a clock gate                   8,717 of 8,765 (99.45%)
SLVT share of logic cells                   3.44%
chunk latency, disjoint 512/512             1,581 cycles
lines, branches covered                     99.2%, 98.0%
mutants caught, all / control               28 of 30, 17 of 20
scan chains                                 nine, 1,089 to 1,090 flops on clk and 50 on pclk, all shift
=========================================== ==========================================

The hand-off checks on the views of this run:

::

    mode   corner check   sign-off   hand-off difference
    func   SS     setup   0.025035   0.025035   0.000000
    func   TT     setup   0.240235   0.239648  -0.000587
    func   FF     setup   0.300200   0.299821  -0.000379
    func   FF     hold    0.006710   0.006710   0.000000
    shift  SS     setup   0.171362   0.171362   0.000000
    hand-off timing: equal to sign-off
    func_slow      driven  input setup   -12.121 m_color_tready fall    0.191 s_orig_tdata[19] fall
    func_slow      driven  input hold     -5.270 apb_psel rise          1.088 m_color_tready fall
    allowed: model slack up to 15.0 ps below and 2.0 ps above the flat timing
    timing models: within the tolerance

``make equiv-final`` on the same routed netlist proved it equal to the RTL with ``scan_en`` held
low (see ``equivalence.rst``), which covers the 556 compare points that sign-off's own netlist
check settled by random simulation alone.

Not checked
-----------

- Sign-off's DRC drew 48 of the die's 240 windows of 10 um. After the release run, eleven more
  draws on the released GDS (``signoff run signoff/rce.toml --only drc --seed N`` for seeds 2 to
  12, 6 or 7 threads, 5 to 7 minutes each) all passed with no violation. The draws overlap, and
  the number of distinct windows that they cover together was not counted, so some windows may
  still be unchecked by any deck. The router's own checker found no violation on the whole die.
- The SRAMs are fakeram abstracts with typical-only timing and power. Every path through an SRAM,
  the SRAM power and the IR drop are estimates, and the GDS holds the SRAM cells empty.
- One set of RC rules serves all three corners, so the three hand-off SPEFs are the same file.
- No top-level router has read the hand-off abstract, and the SRAM GDS merge was tried with a
  stand-in cell only.
- The timing models' arcs for ``rst_n`` and ``presetn`` have no meaning (see the integration
  notes), and the models were compared with flat timing at two operating points of each table.
- The scan chains rest on the shift simulation alone. Equivalence holds ``scan_en`` low.
- The armed-bit mutant survives sign-off's draw. Its equivalence rests on a bounded proof.
