==============================
Perlis-RCE integration notes
==============================

The block ``rce`` is a hardened, flat ASAP7 macro of 196.992 × 123.120 um with six
SRAM macros inside. It runs its core on ``clk`` at 800 ps (1.25 GHz) and its APB slave
on ``pclk`` at 10 ns, and it takes its supply on M9. The encoder carries two instances,
one per slice stream, each between the geometry coder on its west side and the
attribute coder on its east side. The function is given in the Perlis-RCE
specification and the ports and registers in the Perlis-RCE interface. These notes
give what the encoder's top level needs to place, connect, time and power the fast
grade of the block, release 1.5 (commit 734b301).

The fast grade is a layout of its own, built from RTL with a core of 192.672 × 118.800 um
and signed off under its own limits. Its views are the ``build/handoff`` of that
sign-off run. Figures name the run that produced them. Those measured on the fast
grade's layout (clock arrival, port skew, hold, power, IR drop, the scan chains and the
outcome of the view checks) come from the release run of release 1.5, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 734b301, which passed
sign-off and every project check; its DEF, netlist and sign-off figures equal those of the
record run of commit ed743ba. Release 1.4's figures come from its release run (run record
Release 1.4) and are given where a comparison helps.

A tall derivative of the fast grade, for a slot 1.6 times as high as it is wide with the
geometry coder on its north edge, has a fixed outline and pins but no views yet, and is not a
release (specification, section Tall derivative). Its die is 122.850 × 196.560 um. The
input streams enter on the north edge over the centre span, the originals west of the
reconstructed points, and the color stream, clocks, resets, APB and scan leave and enter on
the south edge with ``clk`` at its centre, all on M5. The pin file
``flow/pin_positions_tall.txt`` gives every pin's place, and a top level can plan with it
now. Its ports, clocks, constraints and function are the fast grade's.

Release 1.4 remains the 943 ps grade, with a die of 190.08 × 118.80 um. It is a
metal-only ECO on the layout of release 1.3 and is rebuilt at its own commit, e9899f0,
whose sign-off run writes its own views, described by the integration notes of that
commit. A top level built on release 1.4 must change its floorplan to take the fast
grade. The die is 6.912 um wider and 4.320 um taller, and every signal pin keeps its
edge, its layer and its order but moves along its edge by the ratio of the two dies
(see Pins), so the routes to the block are made again. Release 1.3 (commit 2d055d8)
was a new layout from RTL with the spare cells and kept the ports, outline, pins and
constraints of release 1.2 (commit 98a1a9e), an ECO on release 1.1 (commit 9947449).
Release 1.0 is commit 1beb08f.

The table gives what the top level sees change from release 1.4. The figures of release
1.4 are from its release run and those of the fast grade from the release run of commit
734b301, whose sign-off bench read 1,588 clk cycles for the full chunk.

.. list-table:: Changes from release 1.4
   :header-rows: 1
   :widths: 28 32 40

   * - item
     - release 1.4
     - fast grade
   * - outline (die)
     - 190.08 × 118.80 um
     - 196.992 × 123.120 um
   * - signal pins
     - the positions of release 1.2
     - same edge, layer and order, scaled along the edge by 1.0364 and moved to the
       nearest free track (see Pins)
   * - chunk latency, full chunk with disjoint lists
     - 1,581 clk cycles × 943 ps = 1.49 us
     - 1,588 clk cycles × 800 ps = 1.27 us
   * - power at TT over the workload (sign-off)
     - 31.65 mW
     - 37.18 mW
   * - clk insertion delay at SS, mean at the registers (sign-off) and earliest to
       latest sink (clock check)
     - 246.0 ps, 211.0 to 266.9 ps
     - 250.4 ps, 223.7 to 282.8 ps
   * - clk skew at SS, SRAM pins included (clock check) and over the registers
       (sign-off)
     - 55.9 ps, 40.7 ps
     - 59.1 ps, 52.5 ps
   * - minimum length of each reset (specification, section Resets, Minimum length)
     - 40 ns, which is 42 clk cycles at 943 ps and 4 pclk cycles
     - 40 ns, which is 50 clk cycles at 800 ps and 4 pclk cycles

The fast grade has the function of release 1.4, and its RTL holds the CORE[3:2] that
release 1.4 built from spare cells. CORE[2] reads 1 once ERRORS has taken an overlength
list of the originals stream since the last clear_counters or core reset, and CORE[3]
the same for the reconstructed stream, so the firmware can restart the geometry coder's
stream that overran. From the end of the first core reset, CORE[3:2] reads 0 exactly
when ERRORS reads 0. Releases 1.0 to 1.3 read 0 there (interface specification, section
Registers). ERRORS saturates at 65,535, so a driver that reads it once per frame and
clears it can trust a nonzero count. The block holds both TREADY outputs low from the
third clk edge of ``rst_n`` low from any power-up state.

Software sees two changes from release 1.4. The core takes a request one clk edge
before it acts on it, so a core access may complete one pclk cycle later (interface
specification, section Transfers). Every chunk takes 7 clk cycles more, which LATENCY
shows. A full chunk with disjoint lists reads 1,588 in place of 1,581, which is
1.27 us at 800 ps against 1.49 us at 943 ps (specification, section Fast grade, Chunk
latency).

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the layout that sign-off
read and from sign-off's own parasitics, so it needs a finished sign-off run. It checks
that the DEF, the GDS and both constraint files are the ones whose checksums the
sign-off report holds, and it never rebuilds the layout. On the main line it takes the
fast grade's sign-off run, and at commit e9899f0 the same target writes the views of
release 1.4.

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
procedure or installation path. The registers are chosen on each layout and mode.

.. list-table:: Reference registers of the port budgets (release run of commit 734b301)
   :header-rows: 1
   :widths: 16 42 42

   * - clock
     - rce_func.sdc
     - rce_shift.sdc
   * - ``clk``
     - ``u_backward.u_tree.g_node[1].g_register.key_q[9]$_DFF_P_/CLK``
     - ``u_forward.g_lane[9].u_lane.tag_q[5]$_DFF_P_/CLK``
   * - ``pclk``
     - ``u_apb.prdata_q[10]$_DFF_P_/CLK``
     - ``u_apb.prdata_q[10]$_DFF_P_/CLK``

In release 1.4 both files named ``u_apb.enable$_DFF_P_/CLK`` for ``pclk`` and
``u_sequencer.head_a1_key[6]$_DFF_P_/CLK``, a register of the walk heads, for ``clk``.
Times are in ps and capacitances in fF, the units of the kit's libraries.

The constraints bound every crossing between the two clocks, and both reset ports, by a
maximum delay of one func-mode clk period, ignoring clock latency and with the hold
check removed (specification, section Clocks and crossings). Shift mode carries the same
bounds, so both files hold the netlist to the func bound. A top level that times the
block flat must keep them.

.. list-table:: Maximum delays, both modes
   :header-rows: 1
   :widths: 34 44 22

   * - from
     - to
     - bound
   * - ``rst_n``, ``presetn``
     - the first stage of each of their synchronizers
     - 800 ps
   * - registers on pclk (CTRL.enable, req) and on clk (ack)
     - the first stages of their synchronizers on the other clock
     - 800 ps
   * - request payload (``u_apb.req_write``, ``req_addr``, ``req_wdata``)
     - registers on clk
     - 800 ps
   * - read payload (``u_core_regs.ack_rdata``)
     - registers on pclk
     - 800 ps

Release 1.4 has 943 ps in each row.

The hand-off check times ``rce.v`` with each SPEF and constraint file in plain OpenSTA
and requires every worst setup and hold slack to equal sign-off's to 1 fs, or to within
1 ps where a port path comes within 1 ps of the worst. In the release run of commit
734b301 the check passed. Three of the twelve figures were equal (setup at SS in both
modes and setup at TT in shift mode). In the other nine the worst path in plain OpenSTA
was a port path, and it read between 0.70 ps less and 0.39 ps more than sign-off's
worst. The largest difference was func hold at TT, 12.001 ps against 12.704 ps. Sign-off
chose the reference register per corner, and one file per mode can hold only one. In the
release run of release 1.4 ten of the twelve figures were equal.

.. list-table:: Hand-off timing against sign-off (ns, release run of commit 734b301)
   :header-rows: 1
   :widths: 12 12 12 16 16 16 16

   * - mode
     - corner
     - check
     - sign-off
     - hand-off
     - difference
     - worst port path
   * - func
     - SS
     - setup
     - 0.038548
     - 0.038548
     - 0
     - 0.051783
   * - func
     - SS
     - hold
     - 0.014201
     - 0.014017
     - -0.000184
     - 0.014017
   * - func
     - TT
     - setup
     - 0.143257
     - 0.142665
     - -0.000592
     - 0.142665
   * - func
     - TT
     - hold
     - 0.012704
     - 0.012001
     - -0.000703
     - 0.012001
   * - func
     - FF
     - setup
     - 0.188913
     - 0.189307
     - +0.000394
     - 0.189307
   * - func
     - FF
     - hold
     - 0.005792
     - 0.005995
     - +0.000203
     - 0.005995
   * - shift
     - SS
     - setup
     - 0.447736
     - 0.447736
     - 0
     - 0.466947
   * - shift
     - SS
     - hold
     - 0.013218
     - 0.013582
     - +0.000364
     - 0.013582
   * - shift
     - TT
     - setup
     - 0.549569
     - 0.549569
     - 0
     - 0.556923
   * - shift
     - TT
     - hold
     - 0.011724
     - 0.011806
     - +0.000082
     - 0.011806
   * - shift
     - FF
     - setup
     - 0.606187
     - 0.606160
     - -0.000027
     - 0.606160
   * - shift
     - FF
     - hold
     - 0.005739
     - 0.005893
     - +0.000154
     - 0.005893

The kit's clock gates pass CLK to GCLK only under the condition ``(ENA) + (!ENA * SE)``.
With ``scan_en`` held high the timer then clocks no register behind a gate, and shift
mode reads far more setup slack than it has. On the layout of release 1.0 it read
0.826 ns at SS against sign-off's 0.171 ns. That comparison was not repeated on releases
1.3 and 1.4 or on the fast grade. In sign-off the shift setup slack at SS is 0.106 ns in
release 1.3, 0.102 ns in release 1.4 and 0.448 ns on the fast grade (release run of
commit 734b301). The
timing of the release 1.4 ECO showed the same effect, since with ``scan_en`` held at 1
it left the D pins of the core registers unconstrained in shift mode. Sign-off, the views and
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
picoseconds. The func and shift models carry the same port arcs but for one group. In
func mode ``scan_out[0]`` to ``scan_out[7]`` come from spare flops whose island gates are
shut (see Spare cells), so the func models have no arc from ``clk`` to them, while the
shift models carry those arcs. On the arcs that both carry, the differences from flat
timing agree to within 0.011 ps, apart from the falling hold arc of ``apb_psel``, where
they differ by up to 0.51 ps. The table gives the func models.

.. list-table:: Func model slack minus flat slack (ps, most pessimistic and most optimistic, release run of commit 734b301)
   :header-rows: 1
   :widths: 16 28 28 28

   * - model
     - input setup
     - input hold
     - clock to output
   * - slow
     - -8.06 to +0.04
     - -5.25 to +1.13
     - -0.45 to +0.23
   * - typical
     - -5.61 to +0.09
     - -3.45 to +1.31
     - -0.37 to +0.17
   * - fast
     - -4.36 to +0.11
     - -2.72 to +1.54
     - -0.35 to +0.17

Every model stayed within the check's limits. The most pessimistic differences were on
the rising setup arc of ``s_orig_tlast`` and the rising hold arc of ``apb_psel``, and the
most optimistic on the falling hold arc of ``s_recon_tlast`` behind the driver, which
comes within 0.46 ps of the 2 ps allowed at the fast corner. Their cause was not traced.
In release 1.4 the differences lay between -4.69 and +0.67 ps.

At zero input slew and the smallest load of its tables (7.65 fF), the slow func model
gives 375.7 ps (rising) and 374.0 ps (falling) from ``clk`` to ``m_color_tvalid`` on its
late arc, and 336.0 and 333.6 ps on its early arc (release run of commit 734b301). The
late arc is the one that, with the 5% derate, gives the setup figure of the model check
for this port. Release 1.4's slow func model gave 394.5, 397.9, 341.4 and 344.5 ps at
6.21 fF. The mean insertion delay of ``clk`` inside the block is 250.4 ps at SS
(sign-off, release run of commit 734b301), against 246.0 ps in release 1.4.

The models give ``rst_n`` and ``presetn`` setup and hold arcs to both clocks, because
the model writer leaves out exceptions with ``-to``. These arcs have no meaning. The top
level must time both pins as asynchronous inputs, with the block's 800 ps maximum delay
to the synchronizers or a false path.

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
The placements are those of the fast grade's floorplan (specification, section
Floorplan, Macros), given here in die coordinates. Against release 1.4 the originals
pair is 4.32 um higher and the results pair 6.91 um further east and 4.32 um higher,
each flush with the same core edges as before, and the reconstructed pair is unchanged.

.. list-table:: SRAM instances (die coordinates)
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
     - 32.16, 78.96
     - FN
   * - fakeram_256x64
     - 16.72 x 42.00
     - g_bank[1].u_orig_ram.u_ram
     - 65.88, 78.96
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
     - 144.39, 36.96
     - N
   * - fakeram_256x128
     - 16.72 x 84.00
     - g_bank[1].u_result_ram.u_ram
     - 178.11, 36.96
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
lie exactly at the LEF positions. A read of release 1.4's GDS in KLayout found the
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
the south edge. The north edge carries no pin. The stream inputs face the geometry
coder on the west edge, and the color stream leaves towards the attribute coder on the
east edge below the result SRAMs.

The flow places every signal pin from a pin file written from the final DEF of release
1.2, whose pins releases 1.3 and 1.4 kept to the database unit (specification, section
Pins). On the fast grade's die each pin keeps its edge, its layer and its order along
the edge, and its centre is scaled along the edge by the ratio of the dies, 1.0364 in
both directions, and moved to the nearest free track of its layer. The floorplan check
holds every pin to its edge, layer and order, and to within 0.5 um of its scaled place.
The table gives the scaled places of the pin centres, in block coordinates. The final
positions are those of the fast grade's final DEF and LEF.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 30 10 10 25 25

   * - ports
     - edge
     - layer
     - fast grade, scaled
     - release 1.4
   * - s_orig_* (67)
     - west
     - M4
     - y 113.7 to 120.3 um
     - y 109.7 to 116.1 um
   * - s_recon_* (67)
     - west
     - M4
     - y 48.8 to 55.3 um
     - y 47.1 to 53.4 um
   * - m_color_* (35)
     - east
     - M4
     - y 13.8 to 17.2 um
     - y 13.4 to 16.6 um
   * - clk
     - south
     - M5
     - x 98.5 um
     - x 95.05 um
   * - rst_n
     - south
     - M5
     - x 99.1 um
     - x 95.63 um
   * - pclk, presetn, apb_* (83)
     - south
     - M5
     - x 72.6 to 80.8 um
     - x 70.1 to 78.0 um
   * - scan_en, scan_in, scan_out (19)
     - south
     - M5
     - x 104.8 to 106.6 um
     - x 101.1 to 102.8 um

``clk`` stands at the centre of the south edge in both. The scan group runs from
``scan_out[8]`` in the west down to ``scan_out[0]``, then from ``scan_in[8]`` to
``scan_in[0]``, and ends with ``scan_en`` in the east. The abstract check compares the
pins of the hand-off LEF with the final DEF (see Supply). In the release run of commit
734b301 it passed and found all 275 pins equal in both, in direction, use, layer, side
and every rectangle, with 134 signal pins on M4 on the west edge, 35 on M4 on the east
edge and 104 on M5 on the south edge. In release 1.4 it found them equal too, and the
PINS section of the final DEF matched that of release 1.2 in the name, direction, layer,
shape, position and orientation of every one of the 275 pins.

Supply
======

VDD and VSS are pins on M9, nine vertical straps of 1.6 um for each net, running from
y 2.151 to 120.969 um over the height of the core. The VSS straps start at x 5.36 um and
the VDD straps at x 7.96 um, each repeating every 21.6 um. The grid is laid from the
core's lower-left corner, which stands 2.16 um in from the die's as in release 1.4, so
the straps keep the x positions of releases 1.2 to 1.4 and are 4.32 um longer. The top
level's grid connects to these straps on M9 or through V9 from the Pad layer above. The
abstract has no obstruction on M9 and above, so top-level M9 may also cross the block
between the straps at the layer's spacing, and it obstructs M1 to M8 over the whole
outline apart from the pin channels.

The abstract check (``make check-abstract``) compares the hand-off LEF with the final
DEF. Every pin must match in name, direction, layer, die edge and rectangle, to the
database unit, both ways, the LEF size must equal the die area, and the VDD and VSS
rectangles must equal the DEF's M9 straps. It also requires that no obstruction on M9,
V9 or Pad overlaps a supply pin, and that no obstruction or other pin on a signal
pin's layer comes within one minimum spacing of the strip from its die edge to the
pin. End-of-line and wide-metal spacing and track alignment are not checked, and no
top-level route has read the abstract.

Static IR drop must stay within 3% of 0.7 V (21 mV) per rail at TT, and the drops of
the block and the top level add. The block's drop is read with ideal supplies at the M9
pins, the power of the workload's busy window and 2.0 mW added to each macro. The fast
grade clocks its core 18% faster and carries more registers. Its power over the workload
is 17% above release 1.4's, and its drop is 0.31 mV higher. At that load the top level
keeps 13.6 mV of the 3%, unless the encoder's budget shares the 3% out otherwise.

.. list-table:: Supply figures (fast grade from the release run of commit 734b301, release 1.4 from its release run)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - fast grade
     - release 1.4
   * - static IR drop inside the block at TT, worse rail (sign-off)
     - 7.42 mV (1.06%)
     - 7.11 mV (1.02%)
   * - drop left to the top level's grid at that load
     - 13.6 mV (1.94%)
     - 13.9 mV (1.98%)
   * - power at TT in the workload's busy window (sign-off)
     - 37.18 mW
     - 31.65 mW
   * - of which macro power (Liberty power and 2.0 mW per macro)
     - 22.18 mW (60%)
     - 20.83 mW (66%)
   * - leakage at TT, SRAMs included (sign-off)
     - 0.843 mW
     - 0.846 mW
   * - idle window, standard cells and macros (power ratio check)
     - 1.147 mW and 0.773 mW
     - 0.897 mW and 0.773 mW
   * - standard-cell power, idle window against the workload (power ratio check)
     - 7.60%
     - 8.21%

In the release run of commit 734b301 the worse rail was VSS, and VDD read 7.35 mV
(1.05%), both at ``g_bank[1].u_recon_ram.u_ram``. The busy window ran from 154 to 7,962 ns of the workload
test and the idle window from 239.6 to 1,039.6 ns of the idle test (sign-off's bench
figures).

Clocks
======

``clk`` enters at the centre of the south edge on M5 and ``pclk`` west of it. Inside
the block the tree is balanced to the registers and to the SRAM clock pins, and the
requirement on the block is at most 350 ps of insertion delay, 80 ps of skew and 60 ps
of clock slew at every corner. The SRAM clock pins come early on purpose, so that the
SRAMs sample their inputs ahead of the registers that launch them. The flow drives an
SRAM's clock pin straight from its gate, sized up to ICGx8DC, wherever the SRAM then
stays within 55 ps of the latest register and within the tree's slew aim, and otherwise
through a clock buffer below an ICGx4 gate (specification, section Clock tree). In the
release run of commit 734b301 all six SRAMs were clocked through a BUFx16f below their
ICGx4 gates (final netlist), and the earliest sink was a register at every corner, at SS
``rst_search`` and at TT and FF ``g_bank[0].u_recon_ram.read_done`` (clock check). In
release 1.4 the three SRAMs of bank 1 were clocked straight from their gates and the
three of bank 0 through a buffer, and the clock pin of ``g_bank[1].u_orig_ram.u_ram`` was
the earliest sink at every corner. The island gates of the spare cells are sinks of the
tree too, and they are shut in func mode (see Spare cells), so the 80 spare flops take
no clock there and are left out of the figures below.

The top level balances the encoder's engines against these arrivals.

.. list-table:: Clock arrival inside the block, func mode (release run of commit 734b301)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - clk, mean arrival at the registers (sign-off)
     - 250.4 ps
     - 185.1 ps
     - 148.9 ps
   * - clk, earliest to latest arrival, SRAM pins included (clock check)
     - 223.7 to 282.8 ps
     - 166.9 to 208.9 ps
     - 134.3 to 167.9 ps
   * - pclk, mean arrival at the registers (sign-off)
     - 86.6 ps
     - 62.9 ps
     - 49.6 ps
   * - pclk, earliest to latest arrival (clock check)
     - 81.9 to 96.4 ps
     - 60.0 to 69.5 ps
     - 47.5 to 54.5 ps

The latest clk sink was ``u_sequencer.recon_queue_wptr[0]`` at every corner. In release
1.4 the mean clk arrival at the registers was 246.0, 181.6 and 145.9 ps at SS, TT and FF,
the earliest to latest arrival 211.0 to 266.9, 156.0 to 196.0 and 125.9 to 157.7 ps, and
the mean pclk arrival 84.4, 61.3 and 48.5 ps (release run).

The clock pins see the input slew that the top level's tree gives them. The block is
timed with a BUFx2_ASAP7_75t_R driving every port, ``clk`` and ``pclk`` included.

Port budgets
============

Each port budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The neighbour's share is the outside delay below. It runs from
the edge at the mean arrival of this block's registers to the pin, so a neighbour
whose registers are clocked at the same arrival has the whole outside delay for its
clock-to-output and the wire.

The inside share is the period less the outside delay, the 28 ps of setup uncertainty,
the on-chip variation of the clock paths and the port skew. The last two are taken from
release 1.4's layout at SS (specification, section Timing budgets). The clock paths,
derated 5% late at launch and 5% early at capture, cost 24.6 ps at its mean arrival of
246.0 ps. Sign-off's port skew, which compares the clock arrival at the port registers
with that mean, read 25.8 ps in its release run (10.8 ps in release 1.2). The flow puts
buffers in front of the clock pin of any register on a clk data port that the tree
reaches more than 25 ps ahead of the mean.

On the fast grade the mean arrival at SS is 250.4 ps, so the clock paths cost 25.0 ps,
and the port skew of clk in func mode at SS is 20.6 ps, at ``u_out_skid.head_valid``
(229.7 ps), against sign-off's limit of 40 ps (release run of commit 734b301). The two
take 45.7 ps together, within the 50.4 ps that the budgets below allow for them. The port
skew that sign-off reports for the run, 27.1 ps, is that of shift mode, at the spare flop
at the end of chain 1 (``spare_0_0_1_SDFHx1``, 223.1 ps), where the scan ports have 5 ns.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - outside delay
     - clock
     - inside the block
   * - s_orig_*, s_recon_* (in and out)
     - 380 ps
     - clk
     - 800 - 380 - 28 - 24.6 - 25.8 = 341.6 ps
   * - m_color_* (in and out)
     - 420 ps
     - clk
     - 800 - 420 - 28 - 24.6 - 25.8 = 301.6 ps
   * - scan_in and scan_out of chains 0 to 7, func mode
     - 400 ps
     - clk
     - 800 - 400 - 28 - 24.6 - 25.8 = 321.6 ps
   * - apb_*, and scan_in[8] and scan_out[8] in func mode
     - 5 ns
     - pclk
     - 10 - 5 - 0.028 = 4.97 ns
   * - scan_* (shift mode)
     - 5 ns
     - clk or pclk, 10 ns
     - 4.97 ns

The shares of 10 ns leave out the clock paths and the port skew, which are small against
them. The clk scan ports take half the clk period in func mode, as in shift mode (471 ps
in release 1.4). At 943 ps, release 1.4 took each inside share as the period less the
outside delay and the setup uncertainty alone (535 ps on the input streams, 495 ps on
the color stream and 444 ps on the clk scan ports). In shift mode the stream and APB
ports keep their func budgets. Minimum delays are zero everywhere. The block is timed
with 4 fF on every output and 8 fF on the color stream. ``rst_n`` and
``presetn`` have no budget. They are asynchronous and are timed only by a maximum delay
of 800 ps from the pin to the first stage of their synchronizers (see Constraints).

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
40 ns, alone or together, which is 4 pclk cycles and 50 clk cycles at 800 ps (42 at the
943 ps of release 1.4). Both resets may be asserted and released asynchronously to both
clocks.

Scan
====

The block has full scan in nine chains, with ``scan_en`` and the ports ``scan_in[8:0]``
and ``scan_out[8:0]``. Chains 0 to 7 are on ``clk`` and chain 8 is on ``pclk``, so no
chain needs a lockup latch. In shift mode both clocks run at 10 ns with ``scan_en``
high, which also opens every clock gate, the island gates of the spare flops included.
In func mode ``scan_en`` must be held low.

Each of chains 0 to 7 holds one part of the design's flops on clk, cut in the order of
the built clock tree and balanced to within one flop, and then a tail of the ten spare
flops of one column of the spare island grid, from its north island to its south
island, before ``scan_out`` (specification, section Modes and scan). Chain 8 holds the
flops on pclk. The membership, order, lengths and polarity of the chains can change
with each layout. The project's scan check reads them from the final layout and shifts
a pattern through every chain in simulation. In a capture cycle, with ``scan_en`` low,
the island gates are shut and the spare flops keep what was shifted into them. A fix
that puts a spare flop to use leaves it in its place in its tail, so the chains stay as
built.

.. list-table:: Scan chains of the fast grade (scan check, release run of commit 734b301)
   :header-rows: 1
   :widths: 16 10 18 20 36

   * - chains
     - clock
     - flops
     - scan_out
     - spare tail
   * - 0, 2, 4, 6
     - clk
     - 1,365 each
     - inverted
     - columns 2, 1, 3 and 6
   * - 1, 3, 5, 7
     - clk
     - 1,366 each
     - not inverted
     - columns 0, 4, 5 and 7
   * - 8
     - pclk
     - 50
     - not inverted
     - none

Each tail is counted in its chain's flops. The check found 10,974 scan flops, the 80
spare flops among them, all on the chains, and the shift simulation passed on every
chain, with 1,622 shift cycles.

In release 1.4 the spare flops stood off the chains, which held 1,089 to 1,092 flops.
Its ECO stitched its three new flops into chain 6 at places 38, 39 and 42, so a
top-level test of 1.4 shifts that chain with 1,092 flops and no inversion (run record
Release 1.4). The fast grade's chains are longer, since they carry its added pipeline
registers and the 80 spare flops, and their polarity differs, so a top-level test of
release 1.4 must be made again from the table.

Equivalence is proved with ``scan_en`` held low only, so the scan chains rest on the
scan shift simulation alone.

Spare cells
===========

The block carries 760 spare cells for metal-only fixes, in 40 islands of 19 cells on an
8 by 5 grid over the core (specification, section Spare cells). An island holds 16
logic and tie cells, two spare flops (SDFHx1) and an ICGx1 that clocks those two flops
alone. The spares lie inside the outline under the abstract's obstructions, so the top
level sees them only in the netlist, the GDS and the block's figures. Each spare is
named ``spare_<column>_<row>_<n>_<cell>``. An island's tie nets are
``spare_<column>_<row>_tie_lo0``, ``_tie_lo1`` and ``_tie_hi``, and its clock net is
``spare_<column>_<row>_clock``. Every input of an unused logic cell is tied to one
of the island's two TIELOx1 cells, and the outputs of the logic cells and of the TIEHIx1
drive nothing. A top-level lint, LVS or equivalence run that reads ``rce.v`` will
therefore find 14 cells with open outputs in each island, 560 in all. The fast grade has
CORE[3:2] in its RTL and uses no spare. The spare check holds the count, the islands,
every tie-off and open output, the island gates and the spare flops to the plan. In the
release run of commit 734b301 it found 760 spare cells in 40 islands, the 80 spare flops
among them, each type at its planned count, and no problem. Every register and clock
gate lay within 27.6 um of an island, against the limit of 30 um.

In releases 1.3 and 1.4 an island held 18 cells and no gate. Release 1.4 used 21 spares
in islands 3_0 and 3_1 (specification, section Release 1.4 ECO), and its netlist has 619
cells with open outputs (640 in 1.3).

A later fix that uses the spares changes only metal and vias inside the block. It keeps
the block's outline, pins and LEF, so the top level's floorplan and its routes to the
block stand. It comes with a new GDS, netlist, parasitics, constraints and timing
models, which the top level takes together.

Each island's ICGx1 hangs on a leaf net of the ``clk`` tree and drives the CLK pins of
the island's two spare flops. Its ENA pin is on ``scan_en`` and its SE pin is tied low,
so it passes the clock in shift mode only. Each spare flop has D tied low, SE on
``scan_en``, and SI and QN on the tail of its chain (see Scan). In func mode the island
gates are shut, so the spare flops take no clock and cost only the 40 gates' clock pins
in the block's clock and idle power. The timer leaves them untimed in func mode, and the
clock gating check counts them as gated. In the release run of commit 734b301 that check
found 10,921 of the 10,974 flops behind a clock gate (99.52%). A fix that puts a spare
flop to use rewires its D pin and the enable of its island's gate, which the island's
two flops share. In releases 1.3 and 1.4 the 80 spare flops hung on
leaf nets of the tree and were clocked in every cycle, and the clock gating check counted
them as ungated.
