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
Figures name the run that produced them. The released run is the release run of
release 1.4 (run record Release 1.4), whose ``build/handoff`` holds the views described
here. Release 1.4 is a metal-only ECO on the layout of release 1.3. It takes 21 of the
block's spare cells and changes the wires of 34 nets on M2 to M4 with their vias, and
sign-off's frozen check found the placement, the clock tree, the ports, the pin shapes
and their order, the outline and every shape on V4 to V9 and M5 to M9 unchanged from
release 1.3. A top level built on release 1.3 therefore keeps its floorplan and its
connections to the block, and takes the release 1.4 views, which are written from the
ECO'd layout, in place of the 1.3 ones.

Release 1.3 (commit 2d055d8) was a new layout built from RTL, with the spare cells, and
kept the ports, outline, pins and constraints of release 1.2 (commit 98a1a9e). The PINS
sections of the 1.2 and 1.3 final DEFs list the same 275 pins with the same direction,
layer, shape, position and orientation, to the database unit. They differ only in the
placement status, which reads FIXED for every pin from release 1.3, where release 1.2
had PLACED for all but ``clk``, VDD and VSS. Release 1.2 was an ECO on the layout of
release 1.1 (commit 9947449) with the same pins, and release 1.0 is commit 1beb08f.
Their views differ from these in the layout and in some of the figures below.

Software sees one change in release 1.4. CORE[2] reads 1 once ERRORS has taken an
overlength list of the originals stream since the last clear_counters or core reset, and
CORE[3] the same for the reconstructed stream, so the firmware can restart the geometry
coder's stream that overran. From the end of the first core reset, CORE[3:2] reads 0
exactly when ERRORS reads 0. Releases 1.0 to 1.3 read 0 there (interface specification,
section Registers). The logic that release 1.2 made by ECO stays: ERRORS saturates at
65,535 instead of wrapping at 65,536, so a driver that reads it once per frame and
clears it can trust a nonzero count. The block also holds both TREADY outputs low from
the third clk edge of ``rst_n`` low from any power-up state, which release 1.1 missed by
one edge from some states.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the layout that sign-off
read and from sign-off's own parasitics, so it needs a finished sign-off run. It checks
that the DEF, the GDS and both constraint files are the ones whose checksums the
sign-off report holds, and it never rebuilds the layout.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - rce.gds
     - The layout. The six SRAM instances refer to empty cells, which the top level
       must supply (see SRAM cells in the GDS).
   * - rce.lef
     - The abstract. It obstructs M1 to M8 and the Vt layers over the whole outline,
       with a channel at every signal pin from the die edge, and leaves M9 free apart
       from the VDD and VSS straps, which are its supply pins.
   * - rce_func_slow.lib to rce_shift_fast.lib
     - Timing models for func and shift mode at SS (0.63 V, 100 C), TT and FF, six in
       all, each written in a session of its own (see Timing models).
   * - rce.v
     - The final netlist, with the scan chains stitched, the hold and clock buffers
       in place and the spare cells (see Spare cells).
   * - rce_slow.spef, rce_typical.spef, rce_fast.spef
     - Sign-off's extraction of the final layout at SS, TT and FF, the parasitics
       that sign-off timed. One set of RC rules serves all three corners, so the
       three files are the same.
   * - rce_func.sdc, rce_shift.sdc
     - The block's constraints for func and shift mode, standalone (see Constraints).
   * - reports/
     - Sign-off's report and its setup and hold reports for each mode and corner,
       its power report, and the outcome of the two view checks.

Constraints
-----------

The hand-off constraints are written from the final layout, with the slow, typical and
fast parasitics loaded and the clock tree built, after the block's own constraints have
been read. The block's constraints place each port budget at the register nearest the
mean clock arrival through procedures of the sign-off installation. The written files
name those registers as reference pins, so they read in plain OpenSTA without any
procedure or installation path. In the released run these are
``u_apb.enable$_DFF_P_/CLK`` for ``pclk`` and
``u_sequencer.head_a1_key[6]$_DFF_P_/CLK``, a register of the walk heads, for
``clk``. Times are in ps and capacitances in fF, the units of the kit's libraries.

The hand-off check times ``rce.v`` with each SPEF and constraint file in plain OpenSTA
and requires every worst setup and hold slack to equal sign-off's to 1 fs, or to within
1 ps where a port path comes within 1 ps of the worst. In the released run ten of the
twelve figures were equal (setup at SS in func mode, setup at every corner in shift
mode, and hold at every corner in both modes). The other two were func setup at TT and
FF, port paths that read 0.69 and 0.33 ps less than in sign-off (0.224 and 0.291 ns in
plain OpenSTA). Sign-off chose the reference register per corner, and one file per mode
can hold only one.

The kit's clock gates pass CLK to GCLK only under the condition ``(ENA) + (!ENA * SE)``.
With ``scan_en`` held high the timer then clocks no register behind a gate, and shift
mode reads far more setup slack than it has. On the layout of release 1.0 it read
0.826 ns at SS against sign-off's 0.171 ns. That comparison was not repeated on releases
1.3 and 1.4, whose shift setup slack at SS is 0.106 and 0.102 ns in sign-off. The
project's own timing of the ECO shows the same effect: with ``scan_en`` held at 1 it
leaves the D pins of the core registers unconstrained in shift mode. Sign-off, the views and
their checks use the clock gate's arcs without that condition, and the top level must
do the same.

Timing models
-------------

The models are written from sign-off's parasitics and the standalone constraints
without the port drivers, which a model would otherwise count into every arc. Their
delay arcs carry no on-chip variation, so the top level must derate the block's cell by
its usual 5%, while their setup and hold arcs already include it. The arcs are
referenced to the ``clk`` and ``pclk`` pins and so contain the block's own insertion
delay.

Each model is read back in OpenSTA inside a wrapper and compared with flat timing of
the netlist and SPEF under the same constraints, at ideal ports and behind a
BUFx2_ASAP7_75t_R driver, for every port, edge and clock, at two operating points of
each table. The check allows a model's port slack to fall up to 15 ps below the flat
value and to rise at most 2 ps above it. A model of the wrong corner misses by tens of
picoseconds. The func and shift models have the same port arcs, and their differences
from flat timing agree to 0.01 ps on every arc, so the table gives the func models.

.. list-table:: Func model slack minus flat slack, released run (ps, most pessimistic and most optimistic)
   :header-rows: 1
   :widths: 16 28 28 28

   * - model
     - input setup
     - input hold
     - clock to output
   * - slow
     - -3.50 to +0.01
     - -4.69 to +0.49
     - -0.84 to +0.05
   * - typical
     - -0.95 to +0.10
     - -3.16 to +0.66
     - -0.56 to +0.18
   * - fast
     - -1.04 to +0.18
     - -2.42 to +0.67
     - -0.57 to +0.23

Every model stayed within the check's limits. The widest differences are on the rising
hold arc of ``apb_psel`` and the falling setup arc of ``apb_pwrite``, and the most
optimistic ones on the hold arcs of ``m_color_tready``. Their cause was not found. At
zero input slew and the smallest load of its tables (6.21 fF), the slow func model
gives 394.5 ps (rising) and 397.9 ps (falling) from ``clk`` to ``m_color_tvalid`` on its
late arc, and 341.4 and 344.5 ps on its early arc. The late arc is the one that, with
the 5% derate, gives the setup figure of the model check for this port. The mean
insertion delay of ``clk`` inside the block is 246.0 ps at SS (sign-off). The models
give ``rst_n`` and ``presetn`` setup and hold arcs to both clocks, because the model
writer leaves out exceptions with ``-to``. These arcs have no meaning: the top level
must time both pins as asynchronous inputs, with the block's 943 ps maximum delay to
the synchronizers or a false path.

The SRAMs are fakeram views. Their LEF is an abstract that obstructs M1 to M4, and
their Liberty view is typical only and serves all three corners. The block's
constraints derate their cell delays by 10% early and late, and every path through
an SRAM is an estimate at every corner. Sign-off's LVS traces the GDS to the macros'
LEF pins only, and their power is what their Liberty views state plus the 2.0 mW per
macro that sign-off's power and IR analysis add.

SRAM cells in the GDS
---------------------

The kit's fakeram memories have an abstract and a Liberty view only, so the block's GDS
holds the three SRAM cells as empty cells, each placed twice by the top cell ``rce``.
The placements are those of release 1.2.

.. list-table:: SRAM instances (routed DEF, released run)
   :header-rows: 1
   :widths: 22 16 34 18 10

   * - cell
     - size (um)
     - instance
     - lower-left (um)
     - orient.
   * - fakeram_256x64
     - 16.72 x 42.00
     - g_bank[0].u_orig_ram.u_ram
     - 32.16, 74.64
     - FN
   * - fakeram_256x64
     - 16.72 x 42.00
     - g_bank[1].u_orig_ram.u_ram
     - 65.88, 74.64
     - FN
   * - fakeram7_256x34
     - 8.93 x 42.00
     - g_bank[0].u_recon_ram.u_ram
     - 32.16, 2.16
     - FN
   * - fakeram7_256x34
     - 8.93 x 42.00
     - g_bank[1].u_recon_ram.u_ram
     - 58.09, 2.16
     - FN
   * - fakeram_256x128
     - 16.72 x 84.00
     - g_bank[0].u_result_ram.u_ram
     - 137.48, 32.64
     - N
   * - fakeram_256x128
     - 16.72 x 84.00
     - g_bank[1].u_result_ram.u_ram
     - 171.20, 32.64
     - N

In the GDS an FN instance is mirrored about the y axis, with its origin on the east edge
of its outline, and the GDS carries no instance names. The top level must supply a
layout for each of the three cells under exactly the same cell name, drawn from the LEF
origin and lying inside the LEF outline, on the kit's layer numbers. Every pin of these
memories is on M4: the signal pins are 0.024 um squares on the west edge, and VDD and
VSS are horizontal M4 straps across the memory. The memory's own layout must stay on
M4 and below, because the block routes M5 to M9 over it. Inside a memory outline the
block draws nothing on M1 to M3, and on M4 only within the pin shapes (its signal wire
ends and the landings of its V4 vias on the supply straps), so the supplied pins must
lie exactly at the LEF positions. A read of the released run's GDS in KLayout found the
three SRAM cells empty, no M1 to M3 shape inside the six memory outlines, and no M4 shape
there outside the LEF pin shapes.

The memory layout is merged by reading it into the same layout as the block's GDS, so
that the existing empty cell of the same name takes its shapes, which is KLayout's
behaviour when a second file is read into a layout. A tool that renames a clashing cell
leaves the block's instances on the empty cell. The merge was tried with a stand-in
cell of one M4 rectangle only. Where the top level keeps fakeram, these cells stay
empty in its GDS too, and DRC and LVS see nothing inside the memory outlines.

Pins
====

All signal pins are on the die edge, on M4 on the west and east edges and on M5 on
the south edge. The north edge carries no pin. Positions are pin centres in block
coordinates, from the final DEF of the released run. The flow places every signal pin
from a pin file written from the final DEF of release 1.2 (specification, section
Pins), so the pins no longer move with a new layout from RTL. In the released run the
PINS section of the final DEF matched that of release 1.2 in the name, direction,
layer, shape, position and orientation of every one of the 275 pins, and the abstract
check found the hand-off LEF equal to the DEF.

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
     - y 109.7 to 116.1 um, facing the geometry coder
   * - s_recon_* (67)
     - west
     - M4
     - y 47.1 to 53.4 um
   * - m_color_* (35)
     - east
     - M4
     - y 13.4 to 16.6 um, below the result SRAMs, towards the attribute coder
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
     - x 70.1 to 78.0 um
   * - scan_en, scan_in, scan_out (19)
     - south
     - M5
     - x 101.1 to 102.8 um

The scan group runs from ``scan_out[8]`` in the west down to ``scan_out[0]``, then from
``scan_in[8]`` to ``scan_in[0]``, and ends with ``scan_en`` in the east.

Supply
======

VDD and VSS are pins on M9, nine vertical straps of 1.6 um for each net, running from
y 2.151 to 116.649 um. The VSS straps start at x 5.36 um and the VDD straps at
x 7.96 um, each repeating every 21.6 um, exactly as in release 1.2. The top level's grid
connects to these straps on M9 or through V9 from the Pad layer above. The abstract
has no obstruction on M9 and above, so top-level M9 may also cross the block between
the straps at the layer's spacing, and it obstructs M1 to M8 over the whole outline
apart from the pin channels.

The abstract check (``make check-abstract``) compares the hand-off LEF with the final
DEF. Every pin must match in name, direction, layer, die edge and rectangle, to the
database unit, both ways, the LEF size must equal the die area, and the VDD and VSS
rectangles must equal the DEF's M9 straps. It also requires that no obstruction on M9,
V9 or Pad overlaps a supply pin, and that no obstruction or other pin on a signal
pin's layer comes within one minimum spacing of the strip from its die edge to the
pin. End-of-line and wide-metal spacing and track alignment are not checked, and no
top-level route has read the abstract.

Static IR drop must stay within 3% of 0.7 V (21 mV) per rail at TT, and the drops of
the block and the top level add. Sign-off read 7.11 mV (1.02%) inside the block in the
released run, with ideal supplies at the M9 pins, the power of the workload's busy
window and 2.0 mW added to each macro. The top level's grid may therefore drop at most
13.9 mV (21 mV less the block's 7.11 mV, 1.98%) to the block's M9 pins at that load,
unless the encoder's budget shares the 3% out otherwise. The block draws 31.7 mW at TT
in the workload's busy window (sign-off power, released run), of which 20.8 mW is macro
power (the macros' Liberty power and 2.0 mW each). In the idle run its standard cells
draw 0.897 mW and its macros 0.773 mW (power ratio check, released run).

Clocks
======

``clk`` enters at the centre of the south edge on M5 and ``pclk`` west of it. Inside
the block the tree is balanced to the registers and to the SRAM clock pins, and the
requirement on the block is at most 350 ps of insertion delay and 80 ps of skew at
every corner. The SRAM clock pins come early on purpose, so that the SRAMs sample their
inputs ahead of the registers that launch them. Since release 1.3 the three SRAMs of bank 1
are clocked straight from their gate, an ICGx8DC, and the three of bank 0 through a
clock buffer below an ICGx4 gate. The clock pin of ``g_bank[1].u_orig_ram.u_ram`` is the
earliest sink at every corner (clock check). The top level balances the encoder's
engines against these figures.

.. list-table:: Clock arrival inside the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - clk, mean arrival at the registers (sign-off, released run)
     - 246.0 ps
     - 181.6 ps
     - 145.9 ps
   * - clk, earliest to latest arrival, SRAM pins included (clock check, released run)
     - 211.0 to 266.9 ps
     - 156.0 to 196.0 ps
     - 125.9 to 157.7 ps
   * - pclk, mean arrival at the registers (sign-off, released run)
     - 84.4 ps
     - 61.3 ps
     - 48.5 ps

The clock pins see the input slew that the top level's tree gives them. The block was
timed with a BUFx2_ASAP7_75t_R driving every port, ``clk`` and ``pclk`` included.

Port budgets
============

Each port budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The neighbour's share is the outside delay below. It runs from
the edge at the mean arrival of this block's registers to the pin, so a neighbour
whose registers are clocked at the same arrival has the whole outside delay for its
clock-to-output and the wire. Sign-off's port skew, which compares the clock
arrival at the port registers with that mean, read 25.8 ps in the released run
(10.8 ps in release 1.2).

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

The chains are stitched in the order of the built clock tree (see the specification's
scan section), so their membership, their order, their lengths within one flop and
their polarity can change with each layout. The project's scan check reads them
from the final layout and shifts a pattern through every chain in simulation. A
spare flop is on no chain until a fix uses it (see Spare cells).

.. list-table:: Scan chains (scan check, released run of 1.3 and of 1.4)
   :header-rows: 1
   :widths: 20 12 28 40

   * - chains
     - clock
     - flops
     - scan_out
   * - 0, 1, 3, 4
     - clk
     - 1,089 each
     - inverted
   * - 6
     - clk
     - 1,089 (1.3), 1,092 (1.4)
     - inverted (1.3), not inverted (1.4)
   * - 2, 5, 7
     - clk
     - 1,090 each
     - not inverted
   * - 8
     - pclk
     - 50
     - not inverted

The release 1.4 ECO stitched its three new flops into chain 6 at places 38, 39 and 42,
so a top-level test of 1.4 shifts that chain with 1,092 flops and no inversion.

Equivalence is proved with ``scan_en`` held low only, so the scan chains rest on the
scan shift simulation alone.

Spare cells
===========

The block carries 720 spare cells for metal-only fixes, in 40 islands of 18 cells on an
8 by 5 grid over the core (specification, section Spare cells). They lie inside the
outline under the abstract's obstructions, so the top level sees them only in the
netlist, the GDS and the block's figures. Each spare is named
``spare_<column>_<row>_<n>_<cell>`` and its island's tie nets
``spare_<column>_<row>_tie_lo0``, ``_tie_lo1`` and ``_tie_hi``. Every input of an unused
spare is tied to one of the island's two TIELOx1 cells, and the outputs of the unused
cells other than the TIELOx1 drive nothing (a TIEHIx1 drives a tie net without loads). A
top-level lint, LVS or equivalence run that reads ``rce.v`` will therefore find 619 cells
with open outputs in release 1.4 (640 in 1.3). Release 1.4 uses 21 spares in islands 3_0
and 3_1, listed in the specification's section Release 1.4 ECO. In the released run the
spare check found the count and the islands as planned, every unused spare tied off, and
each used spare connected as its role requires.

A later fix that uses the spares changes only metal and vias inside the block. It keeps
the block's outline, pins and LEF, so the top level's floorplan and its routes to the
block stand. It comes with a new GDS, netlist, parasitics, constraints and timing
models, which the top level takes together.

The 80 spare flops (SDFHx1) are on ``clk`` through the tree, with D, SI and SE tied low
and QN open until a fix uses them. They are among the 8,801 sinks of ``clk`` in the clock
check and are clocked in every cycle, idle ones included, so they count in the block's
clock load and in its clock and idle power. The clock gating check counts them as
ungated (8,717 of 8,845 flops behind a gate in the released run). A fix that puts a
spare flop to use also stitches it into a chain, which lengthens that chain by one flop.
Release 1.4 uses three, in chain 6, so the chains hold 8,768 flops (8,765 in 1.3), and
77 spare flops stay off them.
