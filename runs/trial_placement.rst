Trial placement and the choice of W
===================================

The first full synthesis and placement ran at W = 12 (commit 186e629, build folder ``build/flow``),
with scan flops swapped in, nine chains stitched, 5% derates, 10% on the SRAMs and 28 ps of setup
uncertainty, at the SS corner with ideal clocks.

======================== ================ ================
Figure                   W = 12           W = 16
======================== ================ ================
synthesized cells        34,140           40,147
flops                    7,530            8,765
standard cells placed    35,300           41,620
tap cells                3,450            3,450
utilization (placement)  54.3%            54.3%
WNS / TNS (SS, placed)   +55.1 / 0 ps     +32.8 / 0 ps
======================== ================ ================

The W = 16 run is commit a7f889d, build folder ``build/w16``.

At W = 12 the block held 35,300 placed standard cells against the 52,000 of the requirements'
estimate. The accepted range for W is 8 to 16, so W was set to 16, with S = 20 accumulator slots.
The cases were generated again for W = 16, and a disjoint 512/512 chunk then took 1,581 cycles,
four more than at W = 12. Even at W = 16 the block stays under the estimate, so the planned size is
corrected to the measured count (about 49,000 placed cells with the clock tree and hold buffers,
see the sign-off record), and the design is neither padded nor cut.

The worst placed paths at W = 16 were the first stages of the blend's dividers and the distance
lanes' square-and-sum stage, at 25 to 29 logic levels:

::

     32.8    28  u_blend.g_divider[2].u_divider.g_stage[0].g_carry.stage_remainder[0]
                 -> u_blend.g_divider[2].u_divider.g_stage[1].g_carry.stage_remainder[21]
     45.6    25  u_forward.g_lane[14].u_lane.magnitude_q[13] -> u_forward.g_lane[14].u_lane.lane_dist[4]
     51.6    23  u_forward.g_lane[8].u_lane.lane_dist[1] -> u_forward.u_tree.g_node[6].g_register.tag_q[5]

Both met with margin, so no RTL change followed.
