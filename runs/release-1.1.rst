Release 1.1
===========

Release 1.1 is commit 9947449: the RTL, outline, constraints, limits and testbench of release
1.0 with the layout flow after the clock tree changed (``hold_recovery.rst``). In a fresh clone of
it, with ``build`` linked to an empty folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
synthesized, placed, routed and wrote the GDS, ran the whole sign-off under the release bars,
wrote the hand-off views from that run and ran the project checks, 39 minutes in
all. Every file in ``build/handoff`` and every figure below comes from this run; its DEF and
netlist are the same files as those of the record run of commit 7be2efc (``cmp``). The verdict:

::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    hand-off timing: equal to sign-off
    timing models: within the tolerance
    check-abstract: PASS
    checks: all passed

The pending list was empty, so the release bars allowed nothing open. Every recorded figure
matched ``runs/signoff.csv`` within 2%.

Worst paths
-----------

::

    func SS setup  +28.9 ps  u_forward.g_lane[7].u_lane.magnitude_q[7] -> u_forward.g_lane[7].u_lane.lane_dist[7]
                   +31.7 ps  u_slots.match_select[18] -> u_slots.retire_data[79]
    func FF hold    +6.1 ps  scan_in[6] -> u_slots.g_slot[17].forward_dist_r[2] (SI, through one hold buffer)
                    +8.2 ps  u_forward.pending_pos[15] -> u_forward.g_half[1].g_entry[15].pos_q[15]
    shift SS setup +195.1 ps  u_apb.req_addr[0] -> u_core_regs.errors[15]

The first setup path is again a distance lane's magnitude into its distance register, and the
second the slot ring's retire read. The worst hold path is now the scan input port of chain 6
into the chain's first flop: the chain's head lies where the tree order starts it, away from the
port, and the input's minimum delay is 0 from the tree's mean arrival.

Figures
-------

=========================================== ==========================================
Figure                                      Value
=========================================== ==========================================
setup slack, func SS / TT / FF              +28.9 / +245.9 / +304.9 ps
hold slack, func SS / TT / FF               +16.9 / +9.3 / +6.1 ps
setup slack, shift SS                       +195.1 ps
clock arrival at the registers, SS          clk 253.9 ps mean; 228.8 to 272.6 ps with the SRAM
                                            pins (clock check); pclk 87.2 ps
clock skew and port skew (sign-off)         18.4 ps, 10.8 ps
clock skew with the SRAM pins (clock check) 43.8 ps at SS, 32.7 ps at TT, 27.0 ps at FF
clock-pin slew                              32.4 ps at registers (sign-off); slowest tree pin
                                            58.2 ps at TT, 68.1 ps at SS (clock check)
hold cells                                  1,138 (6,396 in release 1.0)
synthesized / placed cells                  40,141 / 43,204
standard-cell area                          6,825 um2
utilization, floorplan / final              54.24% / 55.93%
wire length, vias                           230,316 um, 384,837
IR drop at TT                               1.01% (7.1 mV)
power at TT, of which SRAMs                 31.6 mW, 20.8 mW
idle to full standard-cell power            6.90%
flops behind a clock gate                   8,717 of 8,765 (99.45%)
SLVT share of logic cells                   8.33%
chunk latency, disjoint 512/512             1,581 cycles
lines, branches covered                     99.2%, 98.0%
mutants caught, all / control               28 of 30, 17 of 20
scan chains                                 nine, 1,089 to 1,090 flops on clk and 50 on pclk, all shift
=========================================== ==========================================

``make equiv-final`` on the same routed netlist proved it equal to the RTL with ``scan_en`` held
low in 10 s (``equivalence.rst``). The hand-off checks on the views of this run:

::

    mode   corner check   sign-off   hand-off difference  port path  allowed
    func   SS     setup   0.028924   0.028924   0.000000   0.138312 0.000001
    func   SS     hold    0.016874   0.016686  -0.000188   0.016686 0.001000
    func   TT     setup   0.245932   0.245884  -0.000048   0.245884 0.001000
    func   TT     hold    0.009256   0.009237  -0.000019   0.009237 0.001000
    func   FF     setup   0.304923   0.304931   0.000008   0.304931 0.001000
    func   FF     hold    0.006145   0.006077  -0.000068   0.006077 0.001000
    shift  SS     setup   0.195096   0.195096   0.000000   0.610888 0.000001
    shift  SS     hold    0.016874   0.016686  -0.000188   0.016686 0.001000
    shift  TT     setup   0.416907   0.416907   0.000000   0.699745 0.000001
    shift  TT     hold    0.009256   0.009237  -0.000019   0.009237 0.001000
    shift  FF     setup   0.539889   0.539889   0.000000   0.747760 0.000001
    shift  FF     hold    0.006145   0.006077  -0.000068   0.006077 0.001000
    hand-off timing: equal to sign-off
    func_slow      driven  input hold                -5.280 apb_psel rise                   0.107 s_orig_tdata[18] rise
    func_slow      driven  input setup              -11.957 m_color_tready fall             0.114 scan_in[2] rise
    allowed: model slack up to 15.0 ps below and 2.0 ps above the flat timing
    timing models: within the tolerance

Not checked
-----------

- Sign-off's DRC drew 48 of the die's 240 windows of 10 um. No further draws were made on this
  GDS, and the number of distinct windows that the draws of release 1.0 covered together was
  never counted. The router's own checker found no violation on the whole die.
- The SRAMs are fakeram abstracts with typical-only timing and power. Every path through an SRAM,
  the SRAM power and the IR drop are estimates, and the GDS holds the SRAM cells empty.
- One set of RC rules serves all three corners, so the three hand-off SPEFs are the same file.
- No top-level router has read the hand-off abstract, and the SRAM GDS merge was tried with a
  stand-in cell only.
- The timing models' arcs for ``rst_n`` and ``presetn`` have no meaning (see the integration
  notes), and the models were compared with flat timing at two operating points of each table.
- The scan chains rest on the shift simulation alone. Equivalence holds ``scan_en`` low.
- The armed-bit mutant survives sign-off's draw. Its equivalence rests on a bounded proof.
