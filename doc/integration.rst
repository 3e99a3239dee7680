==============================
Perlis-RCE integration notes
==============================

The block ``rce`` is a hardened, flat ASAP7 macro of 190.08 × 118.80 um with six
SRAM macros inside. It runs its core on ``clk`` at 943 ps and its APB slave on
``pclk`` at 10 ns, and it takes its supply on M9. The encoder carries two instances,
one per slice stream, each between the geometry coder on its west side and the
attribute coder on its east side. The function is given in the Perlis-RCE
specification and the ports and registers in the Perlis-RCE interface. These notes
give what the encoder's top level needs to place, connect, time and power the block.
Figures name the run that produced them. The released run is the sign-off of commit
64d3ce3 (run record Sign-off of the released design); pd-3 and pd-4 are earlier flow runs
of the run table.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final database of
the flow. Each timing corner is written in a session of its own.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - rce.gds
     - The layout. The fakeram cells are left empty, because their views have no
       layout, and the top level must supply them.
   * - rce.lef
     - The abstract. It obstructs M1 to M9 and the Vt layers over the whole outline,
       apart from the pins, so no top-level wire on M1 to M9 can cross the block.
   * - rce_slow.lib, rce_typical.lib, rce_fast.lib
     - Timing models at SS (0.63 V, 100 C), TT and FF, in func mode. They are
       written from the block's func constraints with propagated clocks and without
       the port driving cells, which a model would otherwise count into every arc.
   * - rce.v
     - The final netlist, with the scan chains stitched and the hold and clock
       buffers in place.
   * - rce_slow.spef, rce_typical.spef, rce_fast.spef
     - Parasitics of the final layout. The three files come from one set of
       extraction rules.
   * - rce_func.sdc, rce_shift.sdc
     - The block's constraints for func and shift mode.

The arcs of the timing models are referenced to the ``clk`` and ``pclk`` pins and
therefore contain the block's own insertion delay. The slow view, for example, gives
377 ps from ``clk`` to ``m_color_tvalid`` at its smallest slew and load, with a mean
insertion delay of about 250 ps inside the block. The models were written in pd-4 and
have not been read back by a timing tool or compared with sign-off's timing of the
block.

Both SDC files source the SDC procedures of the sign-off installation, whose
``at_mean_arrival`` places each port budget at the register nearest the mean clock
arrival once the tree is built. A tool that times the block flat from ``rce.v`` and
the SPEF without those procedures must give the same reference by other means (see
Port budgets).

The SRAMs are fakeram views. Their LEF is an abstract that obstructs M1 to M4, and
their Liberty view is typical only and serves all three corners. The block's
constraints derate their cell delays by 10% early and late, and every path through
an SRAM is an estimate at every corner. Sign-off's LVS traces the GDS to the macros'
LEF pins only, and their power is what their Liberty views state plus the 2.0 mW per
macro that sign-off's power and IR analysis add.

Pins
====

All signal pins are on the die edge, on M4 on the west and east edges and on M5 on
the south edge. The north edge carries no pin. Positions are in block coordinates and
were the same in pd-3 and pd-4.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 32 10 10 48

   * - ports
     - edge
     - layer
     - place
   * - s_orig_* (67)
     - west
     - M4
     - y 103.9 to 110.2 um, facing the geometry coder
   * - s_recon_* (67)
     - west
     - M4
     - y 27.5 to 33.8 um
   * - m_color_* (35)
     - east
     - M4
     - y 8.5 to 11.7 um, below the result SRAMs, towards the attribute coder
   * - clk
     - south
     - M5
     - x 95.05 um, the centre of the edge
   * - rst_n
     - south
     - M5
     - x 95.63 um
   * - pclk, presetn, apb_* (83)
     - south
     - M5
     - x 70.9 to 78.7 um
   * - scan_en, scan_in, scan_out (19)
     - south
     - M5
     - x 107.0 to 108.7 um

Supply
======

VDD and VSS are pins on M9, nine vertical straps of 1.6 um for each net, running from
y 2.151 to 116.649 um. The VSS straps start at x 5.36 um and the VDD straps at
x 7.96 um, each repeating every 21.6 um. The top level's grid connects to these
straps on M9 at the block's edge or through V9 from the Pad layer above, because the
abstract obstructs M1 to M9 over the rest of the outline.

Static IR drop must stay within 3% of 0.7 V (21 mV) per rail at TT, and the drops of
the block and the top level add. Sign-off read 5.50 mV (0.79%) inside the block in the
released run, with ideal supplies at the M9 pins, the power of the workload's busy window
and 2.0 mW added to each macro. The top level's grid may therefore drop
at most 2.2% (15.5 mV) to the block's M9 pins at that load, unless the encoder's
budget shares the 3% out otherwise. The block draws 31.8 mW at TT in the workload's
busy window (sign-off power, released run), of which 20.8 mW is macro power (the macros'
Liberty power and 2.0 mW each). In the idle run its standard cells draw 0.747 mW and
its macros 0.773 mW (power ratio check, released run).

Clocks
======

``clk`` enters at the centre of the south edge on M5 and ``pclk`` west of it. Inside
the block the tree is balanced to the registers and to the SRAM clock pins, and the
requirement on the block is at most 350 ps of insertion delay and 80 ps of skew at
every corner. The top level balances the encoder's engines against these figures.

.. list-table:: Clock arrival inside the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - clk, mean arrival at the registers (sign-off, released run)
     - 250.3 ps
     - 185.1 ps
     - 149.0 ps
   * - clk, earliest to latest arrival (clock check, released run)
     - 235.9 to 270.0 ps
     - 175.0 to 200.5 ps
     - 140.6 to 162.0 ps
   * - pclk, mean arrival at the registers (sign-off, released run)
     - 86.9 ps
     - 62.9 ps
     - 49.6 ps

The clock pins see the input slew that the top level's tree gives them. The block was
timed with a BUFx2_ASAP7_75t_R driving every port, ``clk`` and ``pclk`` included.

Port budgets
============

Each port budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The neighbour's share is the outside delay below. It runs from
the edge at the mean arrival of this block's registers to the pin, so a neighbour
whose registers are clocked at the same arrival has the whole outside delay for its
clock-to-output and the wire. Sign-off's port skew, which compares the clock
arrival at the port registers with that mean, read 16.4 ps on pd-4.

.. list-table:: Port budgets, func mode
   :header-rows: 1
   :widths: 34 16 14 36

   * - ports
     - outside delay
     - clock
     - inside the block
   * - s_orig_*, s_recon_* (in and out)
     - 380 ps
     - clk
     - 943 - 380 - 28 = 535 ps
   * - m_color_* (in and out)
     - 420 ps
     - clk
     - 943 - 420 - 28 = 495 ps
   * - apb_*
     - 5 ns
     - pclk
     - 4.97 ns
   * - scan_in and scan_out of chains 0 to 7
     - 471 ps
     - clk
     - 444 ps
   * - scan_in[8], scan_out[8]
     - 5 ns
     - pclk
     - 4.97 ns

In shift mode the scan ports take 5 ns on both clocks, and the stream and APB ports
keep their func budgets. Minimum delays are zero everywhere. The block was timed with
4 fF on every output and 8 fF on the color stream. ``rst_n`` and ``presetn`` have no
budget. They are asynchronous and are timed only by a maximum delay of 943 ps from
the pin to the first stage of their synchronizers.

Resets
======

``rst_n`` is the reset of the whole core domain, and the block shares it with the
geometry coder and the attribute coder on its stream ports. The top level must drive
the three from one reset, so that all of them restart at a packet boundary. A core
reset aborts the chunk in progress and drops a beat waiting on the output. From the
third clk edge after ``rst_n`` falls (the fourth, when the first edge comes too close
to the fall), the block holds ``s_orig_tready``, ``s_recon_tready`` and
``m_color_tvalid`` low until its synchronizer releases the reset. After that, it takes
the next beat on each input as the first beat of a new chunk.

``presetn`` resets the APB side only. The chunk in progress finishes, and no new chunk
begins until software sets CTRL.enable again. Each reset must be low for at least
40 ns, alone or together. Both resets may be asserted and released asynchronously to
both clocks.

Scan
====

The block has full scan in nine chains, with ``scan_en`` and the ports ``scan_in[8:0]``
and ``scan_out[8:0]``. Chains 0 to 7 are on ``clk`` and chain 8 is on ``pclk``, so no
chain needs a lockup latch. In shift mode both clocks run at 10 ns with ``scan_en``
high, which also opens every clock gate. In func mode ``scan_en`` must be held low.

The chains are stitched by placement, so their order, their lengths within one flop
and their polarity can change with each layout. The project's scan check reads them
from the final layout and shifts a pattern through every chain in simulation.

.. list-table:: Scan chains (scan check, pd-3)
   :header-rows: 1
   :widths: 25 25 25 25

   * - chains
     - clock
     - flops
     - scan_out
   * - 0, 1, 3, 4, 6
     - clk
     - 1,089 each
     - inverted
   * - 2, 5, 7
     - clk
     - 1,090 each
     - not inverted
   * - 8
     - pclk
     - 50
     - not inverted

Equivalence is proved with ``scan_en`` held low only, so the scan chains rest on the
scan shift simulation alone.
