Hold buffers of release 1.0 by the endpoint that each serves
============================================================

Release 1.0 (commit 1beb08f) routed 48,440 cells, of which 6,396 are buffers that hold repair
added: 5,410 after the clock tree and 986 after global routing, as the two steps' logs say, all
named ``hold*``. The specification's plan allowed about 2,500, for the 512 SRAM inputs. This
record counts them by what they serve, as the base against which each change of the flow for
release 1.1 is judged.

How it was measured
-------------------

The 1.0 layout was rebuilt from a checkout of 1beb08f with ``make final THREADS=8
CTS_SNAPSHOTS=1``; the netlist came out identical to the release's (``cmp``), and the flow's own
snapshot setting saved the database after the tree and before its repair
(``4_1_pre_repair_hold_setup.odb``). ``make hold-breakdown`` (``scripts/hold_breakdown.tcl`` and
``scripts/hold_breakdown.py``, run from the 1.1 commit's scripts with
``HOLD_PRE_DB=.../4_1_pre_repair_hold_setup.odb HOLD_MARGIN=10``) then

- times that database at FF alone, with the functional constraints on the built tree and the
  flow's placement estimate (clock wires priced on M5), and writes each hold-checked endpoint's
  worst hold slack, the clock arrival at the launching register (for an input port, the port's
  arrival) and at the capturing one, and the common-path pessimism;
- follows each ``hold*`` buffer of the routed database forward through the logic behind it to
  the endpoints that it serves, and sorts both into classes: each SRAM's pins by group, the flops'
  scan (SI) and data (D) inputs by whether the path starts at a register or at an input port,
  clock gate enables and output ports. A buffer whose fan-out reaches several classes has a row
  of its own; one that serves the same pin group of both banks (a write-data bit that feeds both
  result SRAMs) is counted under "both banks".

An endpoint is below the margin when its slack lies under the repair's hold margin (10 ps).
Launch, capture and skew are medians over those endpoints; skew is capture minus launch, less the
common path's pessimism, so it is what the hold check sees. The SRAMs' chip enables are tied and
have no check, so they have no row.

The breakdown
-------------

Output of ``make hold-breakdown`` on the rebuilt 1.0 layout (slacks and arrivals in ps, FF,
placement estimate before repair):

::

    ===================================  =========  ============  ===========  ============  ============  =============  ====  ============
    Class                                Endpoints  Below margin  Worst slack  Median slack  Launch clock  Capture clock  Skew  Hold buffers
    ===================================  =========  ============  ===========  ============  ============  =============  ====  ============
    orig SRAM, bank 0, address           8          0             28.4         32.6                                             3
    orig SRAM, bank 1, address           8          1             9.9          16.9          144.2         158.4          7.9   8
    orig SRAM, bank 0, data              57         57            -6.9         -2.5          144.1         158.9          6.5   0
    orig SRAM, bank 1, data              57         54            1.1          5.5           144.1         158.4          6.0   14
    orig SRAM, bank 0, write enable      1          0             36.4         36.4                                             0
    orig SRAM, bank 1, write enable      1          0             32.6         32.6                                             0
    recon SRAM, bank 0, address          8          7             -3.4         5.0           144.6         167.7          16.8  8
    recon SRAM, bank 1, address          8          8             -9.5         0.5           144.6         166.7          15.7  11
    recon SRAM, bank 0, data             33         33            -8.7         -4.2          146.4         167.7          13.0  3
    recon SRAM, bank 1, data             33         24            -2.5         2.1           146.4         166.7          12.0  3
    recon SRAM, bank 0, write enable     1          1             2.3          2.3           150.5         167.7          8.9   0
    recon SRAM, bank 1, write enable     1          1             -2.3         -2.3          142.8         166.7          15.6  0
    result SRAM, bank 0, address         8          8             -1.4         -0.3          145.6         159.0          7.1   4
    result SRAM, bank 1, address         8          0             13.3         14.4                                             8
    result SRAM, bank 0, data            103        103           -14.7        -2.3          142.7         159.0          10.0  0
    result SRAM, bank 1, data            103        94            -8.1         4.0           142.7         160.1          11.1  0
    result SRAM, bank 0, write enable    1          0             40.9         40.9                                             0
    result SRAM, bank 1, write enable    1          0             72.7         72.7                                             0
    orig SRAM, both banks, data                                                                                                 144
    recon SRAM, both banks, address                                                                                             4
    recon SRAM, both banks, data                                                                                                84
    result SRAM, both banks, address                                                                                            12
    result SRAM, both banks, data                                                                                               262
    data input (D), from an input port   216        189           -32.3        -22.7         143.4         171.4          28.0  403
    data input (D), from a register      8526       383           -1.6         37.3          142.0         172.3          18.0  487
    scan input (SI), from an input port  9          8             -31.7        -16.6         143.4         167.8          24.4  27
    scan input (SI), from a register     8756       3823          -14.4        12.2          142.5         169.2          13.1  4729
    clock gate ENA                       215        0             43.9         117.9                                            0
    output port                          71         0             32.8         41.5                                             0
    several classes                                                                                                             182
    total                                18233      4794                                                                        6396
    ===================================  =========  ============  ===========  ============  ============  =============  ====  ============

    Hold buffers by cell: BUFx2_ASAP7_75t_L 4828, BUFx4_ASAP7_75t_L 1568

What it says
------------

- Scan inputs fed by a register take 4,729 of the 6,396 buffers (74%), for 3,823 of 8,756 hops.
  The chains were stitched by location after global placement, before the tree existed, so a hop
  from one flop's QN to the next flop's SI often crosses from one branch of the tree to another.
  The two clock paths then part high up, and the 5% derate on the parts that they do not share
  gives the hop a median skew of 13.1 ps against it. Timed with that skew taken out, 1 of the
  8,756 hops would be below the margin: the hops' own delay is enough, and the need comes from
  the order of the chains alone.
- The SRAM inputs take 568 buffers for 390 endpoints below the margin (506 of them sit before
  the fork of a write-data or address bit that feeds both banks). The SRAMs' gates were
  balanced with the registers, so each SRAM captures at 159 to 168 ps while the registers that
  feed it launch at about 144 ps; against the SRAMs' 50 ps hold time this leaves the data pins
  a few ps either side of zero. The address and write-enable pins have more delay in front of
  them and mostly meet the margin.
- Data inputs fed by an input port take 403 buffers for 189 endpoints. The constraints give the
  stream ports a minimum input delay of 0 from the tree's mean arrival, and the input skid
  registers that capture them sit 28 ps later in the tree; this need follows from the interface
  budgets, which stay as they are.
- Data inputs fed by a register take 487 buffers for 383 of 8,526 endpoints, at a median skew
  of 18 ps.
- Each buffer is a BUFx2 or BUFx4 (about 12 and 17 ps at FF), because the platform's list of
  cells kept out of use bars every ``*xp*`` cell, the library's delay cells HB1xp67 to HB4xp67
  among them. A need of 10 to 30 ps therefore took one to three buffers.
- After global routing the repair found 193 endpoints below the margin and added 986 buffers:
  besides curing those, it pads ends that already meet the margin.

Clock gate enables (215) and output ports (71) need nothing.
