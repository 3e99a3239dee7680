Fast grade trial at 800 ps and the RTL by path class
====================================================

The fast grade's first trial took the RTL of release 1.4, with CORE[3:2] folded in as ordinary
registers (commit ba5e258), through synthesis, floorplan, placement and the clock tree at 800 ps
in the 1.4 outline and flow (``make timing-cts``, build folder ``build``, 8 threads). Setup was
timed at SS after the tree with propagated clocks, placement parasitics, scan flops, clock gates,
5% OCV and 28 ps of setup uncertainty, and ``scripts/path_classes.py`` sorted every failing
endpoint into the classes of the specification (section Fast grade).

Trial
-----

Synthesis estimated the period missed by 27 ps on 40,001 cells with 8,768 registers, its worst
path the slot ring's retire read (-151.7 ps). After placement and the tree, 392 endpoints failed
before the flow's repair. The repair after the tree met all of them, with +6.8 ps of setup
slack on the request payload into ERRORS (``u_apb.req_addr[1]`` to ``u_core_regs.errors[15]``)
and +10.0 ps of hold at the fast corner, but at 16% SLVT in synthesis.

================== ===== ========= ==============================================================
Class              Count Worst, ps Worst path
================== ===== ========= ==============================================================
min-tree           65    -102.9    ``u_backward.u_tree.g_node[5]...key_q[3]`` to ``g_node[1]...tag_q[3]``
divider stages     125   -96.4     ``g_divider[1]...g_stage[3]...stage_remainder[6]`` to ``g_stage[4].stage_bits[0]``
blend              108   -75.2     ``u_blend.delay_count[5]`` to ``u_blend.product_color[1][27]``
port paths         16    -63.3     ``m_color_tready`` to the latency counter's output gate enable
slot retire read   20    -52.8     ``u_slots.match_red[1]`` to ``u_slots.retire_data[16]``
distance lane      57    -44.0     ``u_backward.g_half[1].query_q[0]`` to ``g_lane[9].u_lane.far_q``
window registers   1     -25.7     ``u_sequencer.head_b_key[2]`` to the backward array's pending gate
================== ===== ========= ==============================================================

No endpoint failed in the walk step loop, the clear and ERRORS logic, the region gate enables or
the SRAM reads. The blend rows include the captured originals word into ``u_blend.ratio_num``
(-64.9 ps), and the port rows ``s_orig_tvalid`` and ``s_recon_tvalid`` into the latency counter
(-30.7 ps).

Mends
-----

Each class was mended at its cause in the RTL (specification, section Fast grade), one unit at
a time, each change in a build of its own from the trial's commit, and then all together. The
runs below are ``make timing-cts`` before the tree's repair and after it.

================================= ====== ======================== ============ ============
Run                               Fail   Worst class, ps          After repair Registers
================================= ====== ======================== ============ ============
trial (1.4 RTL)                   392    min-tree -102.9          +6.8 ps      8,768
lane square stage, tree stage     216    blend -74.0              +5.2 ps      10,284
retire read, latency counter      185    loaders -64.1            +24.0 ps     8,783
register file take and detect     224    blend -73.0              met          \-
divider and blend stages          94     port paths -47.0         +18.7 ps     9,360
all but the blend, together       121    loaders -40.3            met          \-
all, synthesis derate 0.05        22     min-tree -51.6           +20.3 ps     10,894
all, derate and SLVT price 0.3    7      port paths -57.1         +27.8 ps     10,894
frozen outline (5f653f6)          6      port paths -61.1         +24.6 ps     10,894
================================= ====== ======================== ============ ============

The unit runs ran at 3 threads in builds of their own, so their placements differ, and a class
that a unit did not touch moved between them by up to 40 ps (the loaders' gate enables and the

The first integrated run still lost 40 ps in the dividers and the blend, because synthesis sized
their adders to its own estimate, which left out the constraints' 5% late derate. With the
derate in the estimate 22 endpoints failed. Pricing SLVT at 0.3 over LVT in the same estimate
then took SLVT from 3,797 to 569 of 42,045 cells for 0.4% more area, and the design lost
nothing: 7 endpoints failed before the repair and the repair left +27.8 ps.

What stays before the repair, in the frozen outline::

    6 failing endpoints of 5192 reported
    class                   count  worst_ps  worst path
    port paths                  4     -61.1  s_orig_tvalid -> u_orig_loader.u_skid1_gate.g_x1.u_icg
    loaders                     1     -59.0  u_walk_flags.out_held_q$_SDFF_PP0_ -> u_orig_loader.u_stage_gate.g_x1.u_icg
    distance lane               1     -21.8  u_forward.g_half[0].query_q[0]$_DFF_P_ -> u_forward.g_lane[0].u_lane.far_q$_DFF_P_

The input skid registers move on their own handshake, so each stream's valid reaches its skid
gate's enable within the port budget, and no register can be added there. The walk region's
flag copy now sits by the east pins (design review case G3) and its stall crosses the die to the
loaders' gates in the next cycle. The distance lane's differences stage was not changed. The
flow's repair meets all three, and they are the first paths to watch at routing.

Not run here: hold before the repair by class, and the shift mode.
