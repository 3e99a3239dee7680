SRAM clock pins during the clock tree
=====================================

The six SRAMs are clocked through their own ICGx4 gates, which hang on the register tree. The
first tree (run pd-1, build folder ``build/pd``, RTL at W = 16) followed the usual advice for
macros: the SRAM clock pins were taken off their gates before the tree was built and put back
after it. The tree was bounded at 40 ps of skew and 60 ps of slew, with a BUFx16f root and a
BUFx12f trunk, and the arrivals were read at SS with one corner loaded:

::

    CLOCK slow registers 8721 mean 265.6 min 247.8 max 337.8 p1 256.6 p99 273.3
    CLOCK slow macro g_bank[1].u_result_ram.u_ram/clk 313.8 361.8
    CLOCK slow macro g_bank[0].u_recon_ram.u_ram/clk 304.6 353.7

With nothing behind it during the tree, each SRAM gate was a plain load on a leaf net, so its
clock pin arrived with the registers and the gate's own 60 to 70 ps came on top. Insertion at
the SRAMs reached 362 ps against the 350 ps limit, the SRAMs sat 66 ps after the register mean,
and hold repair after the tree took 7,110 buffers.

In run pd-2 the pins stayed connected. The tree builder then balanced each SRAM pin through its
gate together with the registers and built no separate macro tree:

::

    CLOCK slow registers 8721 mean 271.5 min 254.6 max 281.4 p1 261.9 p99 279.3
    CLOCK slow macro g_bank[0].u_orig_ram.u_ram/clk 243.3 281.0
    CLOCK slow macro g_bank[1].u_recon_ram.u_ram/clk 250.2 290.0

================================== ============ ============
Figure (SS)                        pd-1         pd-2
================================== ============ ============
insertion at the SRAMs             362 ps       290 ps
SRAMs against the register mean    +66 ps       about -8 ps
hold buffers after the tree        7,110        5,616
setup WNS after repair             +9.4 ps      +28.0 ps
================================== ============ ============

The pd-1 figures are the flow's estimates after the tree; the pd-2 setup figure is the flow's
own after repair, and sign-off read +36.1 ps on the routed layout of that run. The pins stay
connected from then on, and ``flow/cts.tcl`` says why.

Sign-off's clock figures for pd-2: insertion 253 ps, skew 25.2 ps, port skew 15.0 ps and clock-pin
slew 39.0 ps at TT. The project's own clock script then found one leaf buffer input at 59.2 ps at
TT, 0.8 ps under the 60 ps limit, so the slew bound of the tree went from 60 to 50 ps, which gave
48.5 ps at TT and 56.6 ps at SS at the slowest tree pin (build folder ``build/pd2``).
