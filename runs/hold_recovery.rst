Hold cell recovery for release 1.1
==================================

Release 1.0 routed 6,396 hold buffers, 74% of them on scan hops and 9% on SRAM inputs
(``hold_buffers.rst``). The RTL, the outline, the constraints and the limits stayed as they
were; the flow after the clock tree changed. Every run here was built from an empty build
folder at 8 threads unless it says otherwise, and its hold cells were counted with
``make hold-breakdown`` against the 10 ps margin.

What the breakdown supports
---------------------------

Each lever was taken or rejected by what the 1.0 breakdown showed:

- Scan order (taken). Timed with the skew taken out, 1 of the 8,756 register-fed scan hops would
  need repair, against 3,823 as stitched. The chains therefore stay stitched by location after
  global placement, so that the placer sees them, and ``flow/scan_order.tcl`` stitches them
  again once the tree stands: every scan flop is visited in the tree's own order, depth first,
  the clk flops are cut into eight chains of equal length (1,089 or 1,090) in that order, and
  the 50 pclk flops make chain 8. Consecutive flops then share a leaf net, or else the nearest
  branch, so that a hop sees almost no clock path that the two flops do not share. No chain ends
  on a synchronizer's first stage, and the scan ports and their buffers stay.
- Hold delay cells (taken). Each 1.0 hold buffer was a BUFx2 or BUFx4, 12 to 17 ps at FF, so a
  miss of 10 to 30 ps took one to three. HB1xp67 to HB4xp67 give 11 to 30 ps at FF for the same
  area as a BUFx2 to BUFx4. ``flow/hold_cells.tcl`` allows them, LVT only, for the hold step
  alone: the repair after the tree and the one after global routing each repair setup first
  with the cells barred, then hold with them allowed, and bar them again. Synthesis, the tree
  (its buffer list names its cells) and design repair never see them.
- SRAM clock arrival (taken in part). The SRAM inputs had over 300 ps of setup slack at SS and
  the SRAM outputs over 600 ps, so an earlier SRAM clock costs nothing that binds.
  ``flow/sram_clock.tcl`` takes out the buffer that the tree put below each SRAM gate and sizes
  the gate up from ICGx4 to ICGx8DC, which drives the 25 fF pin itself: the SRAMs then arrive
  14 to 16 ps earlier at SS. Moving the gates' clock inputs up the tree gained more but was
  rejected; see the runs below.
- The repair's margin (kept, with the padding turned off). The margin stays 10 ps at both
  repairs. After global routing the repair went on padding ends that already met the margin: in
  run a3 it added 840 cells for two ends that missed. Both hold steps now repair only the ends
  below the margin. On the layout of run a6, timed at FF by the router's timer, the ends under
  15 ps lost up to 5.7 ps (1% of them over 3.0 ps) from a global-route estimate of the database
  after its repair to the parasitics of its final routing, and up to 5.5 ps from the placement
  estimate after the tree. A margin must cover that and leave a block's hold for the top level,
  whose flat timing may take 4 to 6 ps from it: with 6 ps after global routing (run a5) sign-off
  read +3.6 ps of hold at FF, with 10 ps (run a6) +6.1 ps.
- Hold strips (narrowed). The worst SRAM pin group of run a6 needed 0.8 cells per input (87 for
  103 data pins of one result SRAM), and all six SRAMs 415 cells for 512 inputs. The strip along
  each pin edge is sized for one HB1xp67 per input at half density: 0.21, 0.12 and 0.19 um for
  the three macro types, against 1.28, 0.76 and 1.20 um for five BUFx2. The pair channel, a
  tapped row, two halos and the strip rounded up, falls from 18 to 17 um, so bank 1 of the west
  pairs and bank 0 of the result pair move 1 um.

Runs
----

=========  =====================================================  ======  =====  ====  =====  =====  ======  =====================
Run        Flow                                                   Hold    SRAM   Port  Reg.   Scan   Other   Timing (sign-off, SS
                                                                  cells                 D       SI             setup / FF hold)
=========  =====================================================  ======  =====  ====  =====  =====  ======  =====================
1.0        release 1.0 (rebuilt, ``hold_buffers.rst``)            6,396   568    403   487    4,756  182     +25.0 / +6.7 ps
a1         scan order, SRAM gate one level up, delay cells        1,688   281    319   959    126    3       not read at 8 threads
a2         as a1, SRAM gates two levels up (4 threads)            1,664   327    301   906    127    3       not run
a3         as a2 at 8 threads, 6 ps margin after global routing   1,644   327    260   936    119    2       not run
a4         as a3, only ends below the margin repaired             622     37     205   282    96     2       not read at 8 threads
a5         SRAM buffer out and gate sized up, narrower strips     1,049   401    191   355    98     4       +29.1 / +3.6 ps
a6         as a5 with the 10 ps margin after global routing       1,138   415    191   424    104    4       +28.9 / +6.1 ps
=========  =====================================================  ======  =====  ====  =====  =====  ======  =====================

Columns: the SRAM inputs; data inputs fed by an input port; data inputs fed by a register; scan
inputs; clock gate enables, output ports and buffers that serve several classes.

- a1, scan order. The first version took a driver's branches latest first, so that a hop between
  branches would launch late and capture early. That gave 304 scan hops over 20 um (52 in 1.0)
  and loaded QN outputs that also feed the datapath: setup before repair fell to -74.8 ps, from
  +7.8 ps. Taking the nearest branch first gave 23.1 mm of scan wire (27.1 mm in 1.0), 161 hops
  over 20 um, and +5.1 ps before repair. The arrival order buys little anyway, since the skew
  between branches adds up to the tree's spread over a whole chain.
- a1 and a2, SRAM gate moved up the tree. Each SRAM gate's clock input was moved to the net
  above the buffer that fed it. Two levels (a2) took the SRAM class to 0 ends below the margin
  before repair, with the project's clock check at 67.0 ps of skew at SS against the 80 ps
  limit. On the narrower strips of a5, one level broke the clock slew limit at TT: seven pins of
  the upper nets read up to 74.5 ps against 60, since each upper net gained a gate and its wire.
  With a budget of 55 ps ahead of the latest register and the tree's 50 ps slew aim at SS, no
  move passed (the upper nets' loads read 60.5 to 79.1 ps at SS). The lift was dropped for the
  gate's own buffer, which loads no other net.
- a3 and a4, padding. a3 added 840 cells after global routing for two ends below the margin;
  a4 repaired only the ends below it and added 3. a4's 622 cells are the fewest seen; its clock
  check was not repeated on the 8-thread layout, and its SRAM lift is the one rejected above.
- a5 and a6, margin. Both moved the SRAM clock by the gate's own buffer. a5's 6 ps margin after
  global routing left +3.6 ps at sign-off; a6's 10 ps left +6.1 ps for 89 more cells. a6 is the
  flow of release 1.1.

Before and after
----------------

The clean record run of the 1.1 flow (commit 7be2efc, fresh clone, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, 34 minutes) gave ``SIGNOFF PASS rce: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`` and ``checks: all passed``, and wrote
``runs/signoff.csv``. Its layout is the same as run a6's (``cmp`` of the DEF and the netlist),
and a build of the later commit 3833884, which moved a router option into the tool settings, gave
the same DEF and netlist again. Against the release 1.0 run (``scripts/compare_builds.py`` on
both build folders, after ``make hold-breakdown`` in each; slacks and power from sign-off, the
rest from the project checks and the global-route log):

::

    ========================================================  =======================  =======================
    figure                                                    release 1.0              1.1 record run
    ========================================================  =======================  =======================
    hold cells, total                                         6,396                    1,138
    hold cells: SRAM inputs                                   568                      415
    hold cells: data inputs from input ports                  403                      191
    hold cells: data inputs from registers                    487                      424
    hold cells: scan inputs                                   4,756                    104
    hold cells: other and several classes                     182                      4
    placed cells                                              48,440                   43,204
    standard-cell area, um2                                   7,259                    6,825
    utilization at the floorplan / routed, %                  54.24 / 57.97            54.24 / 55.93
    setup WNS at SS, func, ps                                 +25.0                    +28.9
    hold WNS at FF, func, ps                                  +6.7                     +6.1
    setup WNS at SS, shift, ps                                +171.4                   +195.1
    hold WNS at FF, shift, ps                                 +6.7                     +6.1
    clock insertion at SS, earliest to latest sink, ps        235.9 to 270.0           228.8 to 272.6
    clock skew at SS (project check, SRAM pins included), ps  34.2                     43.8
    clock skew at SS (sign-off), ps                           23.9                     18.4
    power at TT on the workload, mW                           31.83                    31.56
    standard cells of it (sign-off less the SRAMs), mW        11.01                    10.72
    standard-cell leakage on the workload (power check), mW   0.0800                   0.0890
    idle to full standard-cell power, %                       6.72                     6.90
    gated flops                                               8,717 of 8,765 (99.45%)  8,717 of 8,765 (99.45%)
    SLVT share of cells, %                                    3.44                     8.33
    global-route overflow                                     0                        0
    ========================================================  =======================  =======================

The hold cells fell by 82%, and with them 5,236 placed cells and 434 um2 of standard-cell area;
utilization after routing fell from 58.0% to 55.9%. Setup improved by 3.9 ps, and hold at FF
stands at +6.1 ps against +6.7 ps. The scan class fell from 4,756 to 104. The SRAM class fell
less, from 568 to 415, since the gate's own buffer gave the SRAMs only 14 to 16 ps. The costs:
the SLVT share rose from 3.4% to 8.3% of cells, and standard-cell leakage on the workload from
0.080 to 0.089 mW. Setup before the repair after the tree read -13.2 ps against +7.8 ps in 1.0,
and that repair made 6,950 Vt swaps against 3,421; which of the changes cost the setup before
repair was not traced. And the project's clock check, which counts the SRAM pins, reads 43.8 ps of skew at SS
against 34.2 ps, since the SRAMs now come early on purpose. Both stay within their limits
(25% and 80 ps).

The plan's figure of at most 2,500 hold buffers is met on the first attempt, so no item is
listed as pending.

The release 1.1 layout by class
-------------------------------

``make hold-breakdown`` in the build folder of the release run of commit 9947449 (the same
layout as the record run; slacks and arrivals in ps at FF, placement estimate before repair):

::

    ===================================  =========  ============  ===========  ============  ============  =============  ====  ============
    Class                                Endpoints  Below margin  Worst slack  Median slack  Launch clock  Capture clock  Skew  Hold buffers
    ===================================  =========  ============  ===========  ============  ============  =============  ====  ============
    orig SRAM, bank 0, address           8          0             15.1         16.9                                             6
    orig SRAM, bank 1, address           8          0             14.4         18.7                                             6
    orig SRAM, bank 0, data              57         56            -3.1         3.4           147.5         163.1          4.8   53
    orig SRAM, bank 1, data              57         0             12.9         19.3                                             55
    orig SRAM, bank 0, write enable      1          0             22.0         22.0                                             2
    orig SRAM, bank 1, write enable      1          0             37.5         37.5                                             0
    recon SRAM, bank 0, address          8          6             -0.1         7.7           144.5         170.2          19.1  8
    recon SRAM, bank 1, address          8          2             5.0          13.8          144.5         156.5          5.4   4
    recon SRAM, bank 0, data             33         32            -16.5        -12.3         146.7         170.2          12.7  4
    recon SRAM, bank 1, data             33         29            2.2          6.4           146.7         156.5          -1.0  3
    recon SRAM, bank 0, write enable     1          1             5.4          5.4           148.4         170.2          11.0  1
    recon SRAM, bank 1, write enable     1          0             11.6         11.6                                             1
    result SRAM, bank 0, address         8          1             9.8          11.2          148.9         155.6          0.1   7
    result SRAM, bank 1, address         8          3             9.3          10.8          148.9         171.2          15.7  7
    result SRAM, bank 0, data            103        60            -4.9         8.0           147.6         155.6          1.4   40
    result SRAM, bank 1, data            103        89            -13.1        -0.5          147.5         171.2          17.1  90
    result SRAM, bank 0, write enable    1          0             35.3         35.3                                             0
    result SRAM, bank 1, write enable    1          0             51.7         51.7                                             0
    orig SRAM, both banks, data                                                                                                 15
    recon SRAM, both banks, data                                                                                                29
    result SRAM, both banks, address                                                                                            1
    result SRAM, both banks, data                                                                                               83
    data input (D), from an input port   218        189           -30.6        -27.6         143.5         174.9          31.4  191
    data input (D), from a register      8524       341           -0.2         36.9          145.5         174.7          17.7  424
    scan input (SI), from an input port  9          5             -14.6        2.9           143.5         170.3          26.8  7
    scan input (SI), from a register     8756       94            -5.8         17.7          145.9         173.6          9.8   97
    clock gate ENA                       215        0             44.5         117.6                                            0
    output port                          71         0             33.9         44.1                                             0
    several classes                                                                                                             4
    total                                18233      908                                                                         1138
    ===================================  =========  ============  ===========  ============  ============  =============  ====  ============

    Left out: 2 pins without a hold check in the buffers' fan-out, such as _70106_/SN behind hold2940.
    Hold buffers by cell: BUFx2_ASAP7_75t_L 89, BUFx2_ASAP7_75t_SL 40, BUFx4_ASAP7_75t_L 30, HB1xp67_ASAP7_75t_L 676, HB2xp67_ASAP7_75t_L 200, HB3xp67_ASAP7_75t_L 96, HB4xp67_ASAP7_75t_L 7

What is left:

- Data inputs fed by a register, 424 cells. 341 of 8,524 ends were below the margin before
  repair, at a median skew of 17.7 ps; the rest were added after global routing.
- SRAM inputs, 415 cells. Before repair 279 SRAM pins were below the margin. Two SRAMs, the
  reconstructed points' bank 0 and the results' bank 1, are still captured at about 170 ps at
  FF, as late as the registers, and hold 131 of them; others, such as bank 1 of the originals
  with no pin below the margin before repair and 55 cells in the end, fell below it after global
  routing. A larger step of the SRAM clock, which the clock slew limit stopped here, is the
  lever left for this class.
- Data inputs fed by an input port, 191 cells for 189 ends: the interface budgets give these
  paths a minimum input delay of 0 from the tree's mean arrival, and the input skid registers
  sit about 31 ps later in the tree.
- Scan inputs, 104 cells, 7 of them at the chain heads behind the scan input ports.
- 159 of the 1,138 are plain buffers (BUFx2 and BUFx4, 40 of them SLVT). The setup steps, with
  the delay cells barred, inserted 119 cells for hold while they worked (38 after the tree and
  81 after global routing, by their logs); the hold steps inserted 833 and 186.
