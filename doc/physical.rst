Physical design
===============

The compressor is built in two levels. Each of the eight engines
(``xpress_engine``) is a hardened block of about 144 x 130 um with twelve SRAM
macros, routed on M1 to M6. The top (``xpress_top``) places two rows of four
engines about a horizontal spine, routes its own logic and the page links up
to M7, and carries the supply mesh on M8 and M9. This document gives the
floorplans, the power grid, the clocks and the constraints by mode, with the
sizes and margins derived from the data flow and from measured cell areas.

Engine floorplan
----------------

Outline
~~~~~~~

The engine's height is set by its macro columns. Each column holds three
256x64 macros of 42.0 um, stacked with 1.08 um gaps, over a pin margin of
1.08 um at the south edge: 3 x 42.0 + 2 x 1.08 + 1.08 = 129.24 um. The height
is rounded up to a multiple of 8.64 um, which is the least common multiple of
the row height (0.27 um) and the M6 pitch (0.064 um): 32 rows and 135 M6
tracks. The engine is therefore 15 x 8.64 = 129.6 um high, 480 rows and 2,025
M6 tracks, and an engine mirrored about the x axis keeps both grids.

The width follows from the area at 53% utilization of the core. The core is
the die less the pin margin, 129.6 - 1.08 = 128.52 um high. At the first
synthesis of the engine (``CANDIDATES = 2``) the standard cells measure
3,646 um2, counting every flop at the size of its scan twin (SDFHx1 is
1.35 x 0.27 um against 1.08 x 0.27 um for DFFHQNx1), and the macros
6,180 um2:

.. code-block:: text

   width = (3,646 + 6,180) / 0.53 / 128.52 = 144.3 um  ->  144.288 um

The width is rounded up to a multiple of 0.432 um (8 sites, 9 M5 pitches). The
floorplan script measures the area anew from each netlist, and never makes the
engine narrower than its macros need (129.0 um, see below). Clock tree,
repair and hold buffers then come out of the 47% that is left.

Macros
~~~~~~

All kit SRAMs have their signal pins on one vertical edge, on M4. The macros
are placed by memory name from the data flow:

.. list-table::
   :header-rows: 1

   * - Place
     - Memories, from south to north or west to east
     - Orientation
   * - west column
     - ``u_page_b0``, ``u_page_a1``, ``u_page_a0``
     - MY, pins east
   * - east column
     - ``u_page_b1``, ``u_record_0``, ``u_record_1``
     - R0, pins west
   * - north band
     - ``u_count_0`` and ``u_count_1``, ``u_bucket_0`` and ``u_bucket_1``,
       ``u_work_0`` and ``u_work_1``
     - each pair MY and R0, pins facing

Copy B (``u_page_b0``, ``u_page_b1``) sits at the south ends of the columns,
next to the encoder and the out link along the south edge. Copy A and the
records sit above it, beside the match logic in the middle. The bucket pair
stands over the hash stage in the middle of the north band, with the counts
to the west and the workspace to the east, both next to the code builder.

The band is laid out between the columns with 8.64 um of room at each column's
pin edge. A pair is 8.36 + 6.48 + 8.36 = 23.2 um wide, the 6.48 um channel
taking both pin edges' wiring and hold buffers. The band needs
2 x (16.72 + 8.64) + 3 x 23.2 + 2 x 4.32 = 129.0 um at least; at 144.288 um
the pairs stand 12.0 um apart.

A 3.24 um soft placement blockage lines every SRAM pin edge. Global placement
keeps out of it, so that the hold buffers on the macro inputs find room there
later. A 256x64 macro has 75 inputs; at about five buffers of 0.073 um2
(BUFx2) each, that is 27 um2 against the strip's 136 um2. Rows stop 1.08 um
short of each macro's side edges and 0.54 um short of its top and bottom
edges. Taps are inserted at a distance setting of 20 um, within the 30 um from
a tap that every cell may lie.

Pins
~~~~

All 313 signal pins are on the south edge, on M5, between the two macro
columns, so that they face the spine when the engine is placed in R0 (north
row) or MX (south row). The span is split in thirds: the page link
(``in_``) in the west third, clock, reset, configuration, status and scan in
the middle, and the coded link (``out_``) in the east third. The data buses are
placed in bit order. The pins are at least two M5 tracks (0.096 um) apart.

M6 tracks for the top
~~~~~~~~~~~~~~~~~~~~~

The top's page links cross the engines on M6. Every M6 track whose index,
counted from the south edge, is 1 modulo 3 carries a routing blockage across
the whole width: 675 of the 2,025 tracks. Mirroring maps track k to
track 2024 - k, and 2024 - k is 1 modulo 3 whenever k is, so the reserved
set is the same in both rows. The engine's M6 tracks lie at
0.016 + 0.064 k um, as the platform's; a mirrored engine must therefore have
its origin at an odd multiple of 0.032 um in y for its tracks to meet the
top's.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6; M1 serves cell pins and
rails. Nothing of the engine lies above M6.

Engine power grid
-----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - straps 0.12 um wide, VDD and VSS 0.072 um apart, every 5.4 um; over
       each SRAM, straps every 2.4 um joined to the macro's M4 supply bars
   * - M6
     - wires one track wide (0.032 um): VDD on track 2 + 36 j, VSS on
       track 3 + 36 j, a pair every 2.304 um; they are the engine's supply pins

An M6 strap of the next width in the kit's table (0.16 um) needs 0.072 um of
spacing and would cover reserved tracks, so the supply on M6 uses plain
one-track wires on the two tracks above a reserved one. Each crossing with an
M5 strap of the same net gets one VIA56. The first engine grid has 112 M6
wires and 4,136 such vias; the final one has 4,260.

Each M6 wire is published as a row of pin shapes along its metal, one for
each VIA56 under it, from the midpoint to the via before it to the midpoint
to the via after it (``flow/xpress_engine/supply_pins.tcl``): 4,260 abutting
shapes, 2,106 of VDD and 2,154 of VSS, that cover exactly the 112 wires. The
shapes say where the engine's current enters its grid. Over the SRAM columns
they are 2.4 um long, where the macros' M5 straps stand, and 5.4 um over the
logic. Up to release 1.2 each wire was one shape across the engine, and a
solver that takes a pin shape's current at one point took every engine's
whole current at its centre line (runs r12, r16). Wires, vias and tracks did
not change with the shapes: the engine's final DEF of release 1.3 differs
from that of 1.2 in its pins only.

The static drop of 3% per rail is shared out as 1% inside the engine and 2% at
the top, since the two add. The engine's 1% is 7 mV of the 0.7 V typical
supply. The top feeds the engine along all its M6 wires from M7, so the
engine's drop is what lies between M6 and the rails: one via stack, at most
1.15 um of M5 to the nearest M6 wire of the net, and at most 2.7 um of rail to
the nearest M5 strap.

Top floorplan
-------------

Two rows of four engines stand about a horizontal spine of 36 um. The
north row is in R0 with its pins south; the south row is mirrored (MX) with
its pins north. The plain channels between the engines of a row are at most
12 um, and the top's own logic (6,109 cells, 805 um2 at its first synthesis,
engines aside) stands at the west end next to the ports:

.. code-block:: text

   width  = 32.4 (top logic) + 4 x 147.744 + 3 x 10.8 + margin = 658.8 um
   height = 2 x 129.6 + 36 (spine) + margins and M6 snapping    = 300.78 um

The page links run east along the spine and over the engines on the reserved
M6 tracks, and drop to the engine pins on M7. M8 and M9 carry the supply mesh.

The spine was first 25 um high. Every link between the top's logic and the
engines or the slice enters it at its west end, and every route of that
floorplan left 370 to 813 router faults there. At 36 um the route closes
(runs r11). The rows are also cut over the first 16.2 um of the spine, so
that no cell stands in its mouth, and a soft placement blockage keeps the
west logic out of the 10.8 um beside it.

Top power grid
~~~~~~~~~~~~~~

The top's grid has rails on M1 and M2 under its own cells, M7 straps of
0.16 um every 2.16 um for each net that cross every engine's M6 supply wires,
and a mesh of 0.96 um M8 and 1.6 um M9 straps every 8.64 um. Bumps are
modelled as 16 um pads on a 36 um checkerboard of VDD and VSS, each feeding
the M9 straps of its net under it at four points, and the same points are
sign-off's sources (``signoff/xpress_top.bumps.toml``, from ``make
top-bumps``).

``make top-ir`` solves each rail of the final layout from those bump points,
with M8 and M9 at the kit's 0.401 ohm a square. Every engine draws the power
of the engine's own sign-off run, as ``--record`` wrote it to
``runs/signoff.csv`` (the workload's activity at TT), set on the engine
instance. The solver takes an instance's current at the grid nodes of its
supply pins, so each engine's current enters where the top's M7 straps cross
the engine's M6 supply pins, along the whole engine: 15 to 18 mA of each
engine's 96.5 mA on VDD in each sixth of its width (``scripts/ir_currents.py``
on the check's current file, ``build/xpress_top/ir/``). The top's own cells
take their Liberty power at SS with default activity and wires estimated from
placement (about 20 mW in all, against 5 mW at TT with the workload's activity
in sign-off). The check fails above the top's 2%. It failed once, at 2.06% on
VDD, on the coarser grid with M7 straps every 4.32 um (runs r11), which is
why the straps stand every 2.16 um. Its worst drop lies at the engines of the
east column, on VDD at engine 7 (south-east, 11.1 mV) and on VSS at engine 3
(north-east, 10.1 mV), where the die's corners lie farthest from a bump of
the net.

Sign-off's drop check
~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop check runs OpenROAD's solver, which takes each pin shape's
current at one point of the shape. Up to release 1.2 each of the engine's M6
supply wires was one pin shape across the engine, so the check drew every
engine's whole current at the engine's centre line and counted the drop
along the engine's own M6 wires, which belongs to the engine's 1%, in the
top's 2%: 5.21% on VDD and 6.26% on VSS, with a "tool:" row (run records
r12 and r13). Since release 1.3 each wire is a row of pin shapes, one for
each VIA56 ("Engine power grid"), and the check takes each engine's current
near the vias. Its current file now shows each engine's 96.5 mA on VDD
entering through all its M6-to-M7 vias, 7 to 27 mA a sixth, in a pattern
that differs from engine to engine and was not traced further;
in 1.2 it entered 23 to 73 mA in
the two middle sixths and at most 2.7 mA in any other. The check passes, and
the row is gone (runs r16).

Sign-off's figure is lower than the own check's: 0.68% against 1.59% on VDD
and 0.71% against 1.44% on VSS on the working build of release 1.3. The
difference is not in how the engines' current enters. With the M8 and M9
resistance set near zero in both, the two solvers agree on the engines within
0.8 mV; with the kit's 0.401 ohm a square, OpenROAD's solver reads engine 7
at 3.6 mV and the router's at 11.1 mV (``tools/README.rst``, "Drop
estimate"). So the two differ in the M8 and M9 mesh, which OpenROAD meshes as
several parallel lines of nodes across each wide strap. A hand estimate
that smears the M7, M8 and M9 straps into one sheet and draws each engine's
power evenly over its outline (``scripts/mesh_sheet.py``) reads 12.5 mV
(1.79%) across the mesh on VDD, at the die's south-east corner beside engine
7, and 11.1 mV (1.59%) on VSS at the north-east corner beside engine 3: the
size and the places of the own check's worst drop. The project takes the own
check's figure, and reads sign-off's pass as the right verdict with too low a
figure: by the own check and by the estimate the top's drop lies at 1.4% to
1.8%, within its 2% but with less room than sign-off shows.

The two shares add per rail. The engine's sign-off and the top's own check
together give the drop from a bump to an engine's rails, which the
specification holds to 3%:

.. list-table::
   :header-rows: 1

   * - Rail
     - Engine (sign-off)
     - Top (``make top-ir``)
     - Sum
     - Limit
   * - VDD
     - 0.77%
     - 1.59%
     - 2.36%
     - 3%
   * - VSS
     - 0.78%
     - 1.44%
     - 2.22%
     - 3%

The figures are from the release run of commit ``75aa831`` (runs r16).

Coupling across the reserved M6 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every M6 track of an engine lies beside a track reserved for the top's links,
but each level is extracted alone. The coupling is bounded by filling the
other level's tracks with grounded wires of minimum width before extraction
(``flow/xpress_engine/track_fill.tcl``). In the engine, 1,301 nets (60 of
them clock nets) run 22,604 um of M6 beside a reserved track. The filled
tracks add 2.25 pF to them, at most 8.1 fF to one net, and cost 2.8 ps of
setup slack at SS and 0.7 ps of hold slack at FF, which the engine's margins
cover. The engine's timing views are written from this bounded extraction.
At the top, 1,003 nets run 21,633 um of M6 over the engines, and grounded
neighbours on both sides add at most 16.9 fF to one link. The router's
extraction already counts the abstract's M6 obstructions as these
neighbours, while sign-off's extraction does not, so ``make flat-timing``
extracts both levels with the bound. It treats the neighbours as grounded
and leaves out switching neighbours, the engine's M5 under the links and the
top's M7 over the engines.

Flat timing across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` links the top's final netlist with the final engine
netlist in all eight slots, annotates each copy with its extraction, and
times both modes at SS and FF. The top's port budgets count from the register
whose clock arrives nearest the mean over the top's registers, at both
corners, as sign-off counts them. Flat, the SDC's own mean would take in the
engines' registers as well, which are many more and clocked earlier, so that
a budget would mean something else than at sign-off. A first step therefore
times the top with the engines' views, as sign-off does, and writes that
register for each clock; the flat session takes it as the reference pin, and
fails when the register's clock arrives more than 5 ps away from the top's own
figure. The paths between registers are reported apart as well.

Timing views
~~~~~~~~~~~~

The top is placed, routed and signed off against a Liberty view of the engine
at each corner, and each level hands off one view for each mode and corner.
The router writes a model of each level, but its arcs miss the level's own
timing (tools/README.rst, runs r14). The views keep that model's pins, pin
capacitances, limits and pulse-width check, and every arc is measured in
OpenROAD's timer, the one that sign-off uses, on the level's extracted layout
(``flow/view_arcs.tcl``, ``flow/view_liberty.py``):

.. list-table::
   :header-rows: 1

   * - Arc
     - Measured as
     - Table axes
   * - clock to output
     - arrival at the port from the clock's edge at the clock pin, late and
       early, each as an arc of its own; no derate, since the parent derates
       the view's delays
     - clock transition 5 to 320 ps, load 1 to 96 fF on the port
   * - output transition
     - transition at the port, late and early
     - the same
   * - setup, hold
     - the check against the clock's edge at the clock pin, with the level's
       own derates, since the parent does not derate a view's checks
     - clock and data transition, 5 to 320 ps
   * - clock tree path
     - earliest and latest arrival at the level's registers, SRAM clock pins
       included
     - clock transition

Each measurement holds every other port at the constraints' load, takes every
port delay as 0 ps against its own clock's edge at the port, and leaves out
clock uncertainty and driving cells, which the parent brings. An output's
``max_capacitance`` is 96 fF at most: beyond it the port's transition passes
its 320 ps limit, and the drivers leave their own tables, where the timer's
delay bends (7 ps off a straight line between 140 and 162 fF on the engine). The timer
times a load set after the parasitics with the wires reduced for the load
before, so the parasitics are read again after each load. The writer stops
when an output's net reaches any other pin, because that port's arc would
then depend on another port's load; the engine's clock-tree stage gives each
such output a buffer of its own. The flow's engine views leave ``scan_en``
switching, as the top's flow and sign-off need one view for both modes. The
hand-off views are written per mode from that mode's constraints, so a
functional view has no arc on ``scan_in`` or ``scan_en`` and a shift view
none on the functional inputs. The top's clock-tree stage balances the engine
columns against the engines' mean register arrival at a 20 ps edge, which the
arcs file of each corner gives beside the view. The top's layout stages read
budget views beside them (``views/budget/``), whose arcs are held to the
engine's port budgets ("Engine port budgets", "Second round"); its sign-off,
flat timing and ``make views-compare`` read the measured views.

``make views-compare`` holds every view against its level's own timing, at
the table indexes and between them, port by port, with the same conventions.
A point passes when the view and the timer differ by less than the tolerance
of its arc kind:

.. list-table::
   :header-rows: 1

   * - Arc kind
     - Tolerance
   * - clock to output, combinational
     - 3 ps + 0.25% of the arrival
   * - setup, hold
     - 3 ps
   * - clock tree path
     - 2 ps
   * - output transition
     - 7 ps + 2% of the transition

A correct view still differs from the timer between its indexes, because each
table is interpolated. Filling tables of the 1.0 views' index spacing from the
timer's curves and reading them between the indexes gave at most 3.1 ps for
clock to output (99% of the points under 1.2 ps), 0.9 ps for setup, 2.2 ps
for hold, 0.4 ps for the clock tree and 5.1 ps for transitions. The timer
repeats its readings exactly between sessions of one and four threads. The
fixed parts therefore cover the interpolation and stay inside the top's
margins: 3 ps is under 40% of the +8 ps hold aim, and the 0.25% share lets the
clock-to-output limit follow the arrival, 4 ps at 400 ps, about a quarter of
the +20 ps setup aim. A transition matters through the delay of the cell that
it drives, which in the kit's SS tables of BUFx2, BUFx4, BUFx12f and INVx2
moves by at most 0.39 ps for each ps of transition below 40 ps, so 7 ps + 2%
keeps that change near 3 ps. The pulse-width checks are not compared.


Clocking
--------

``clk`` (909 ps) clocks the engines and most of the top. ``ctl_clk``
(1,818 ps) clocks the AXI4-Lite port; the SoC supplies it with its rising
edges aligned to those of ``clk``, so both are declared on their ports with
the same waveform origin and every path between them is timed as synchronous.
Each reset pin is synchronized inside the top by a two-flop synchronizer on
its own clock; the engines receive ``rst_n`` already synchronized.

Engine partition budgets
------------------------

Each engine port is timed against the mean clock arrival at the engine's
registers. The plan gave the top's side of every port, from its slice
registers over the spine to the pin or back, 40% of the period:

.. code-block:: text

   top side    0.40 x 909 = 364 ps   (slice clock-to-output, up to two engine
                                      widths of wire, the AND-OR chain of the
                                      out links)
   engine side 909 - 27 - 364 = 518 ps, less the capturing register's setup

Release 1.0 held every port to this share, with minimums of 0 ps. Release
1.1 takes measured budgets instead (next section). Every input is driven by a BUFx4 (drive 4, within the limit of
8), the clock too, and every output carries 6 fF (about 30 um of M6 at
0.18 fF/um and one input pin) with a slew of at most 80 ps. In shift mode the
scan ports, and the functional ports that still toggle, take 40% of the
10 ns period (4,000 ps).

Engine port budgets
-------------------

The 40% share above was the plan's estimate of the top's side of every engine
port. The budgets in the engine's constraints are now measured instead: the
top's paths to and from each port of each engine are timed flat, with the real
netlists of both levels, and each budget is the measured extreme with an
allowance for a changed top. They replace the uniform share in functional mode
and on the scan ports in shift mode.

Derivation
~~~~~~~~~~

Every figure counts from the mean clock arrival of the engine's own registers,
midway between early and late, as the engine's constraints count
(``at_mean_arrival clk``). In the flat design each engine has its own mean over
its 6,217 registers: 291.2 to 306.6 ps at FF and 467.9 to 515.9 ps at SS. The
top's side of a port is split into three parts:

.. code-block:: text

   input delay   = (launch clock - engine mean) + clock-to-output + spine
   output, -max  = setup time + spine - (capture clock - engine mean)
   output, -min  = spine - hold time - (capture clock - engine mean)

The launch clock is the clock arrival at the top's register, early at FF for a
minimum and late at SS for a maximum. The capture clock is the top register's
early arrival at SS, less the period, or its late arrival at FF. The spine is
the wire and logic between that register and the engine pin. The scan ports
connect to the top's pins instead of registers: the arrival at the top's pin,
which is the top's port budget counted from the top's reference register,
stands for clock and clock-to-output, and the top's output budget stands for
the setup or hold time. Clock uncertainty is left out, because the engine's own
check applies the same 27 ps and 8 ps again.

OpenSTA's ``set_output_delay -min d`` requires the data at the port no earlier
than the capture edge minus d. On one register driving a port, ``-min 50`` put
the hold check's required time at -50.0 ps and ``-min -50`` at +50.0 ps. A
negative minimum therefore holds the engine's output until that long after the
mean. It comes out negative wherever the top's capturing register is clocked
later than the engine's mean by more than the spine less the hold time.

A block's pin is no node of the timing graph, so the arrival at the pin is
taken at the engine's first cell behind an input and at its last cell ahead of
an output. The engine's own wire between the pin and that cell, at most 6.8 ps
at SS (``scan_in[0]``), is counted on the top's side.

For every port of every engine the worst path through the pin is timed at FF
and at SS. A group's minimum is the smallest over its ports and the eight
engines, less the minimum allowance. A lower minimum costs the engine no more
than a few hold buffers. The maximum is taken for each signal alone, plus the
maximum allowance, because the signals of one group reach the engine over
different top paths. One maximum for the page link (650 ps) would leave
``in_valid`` 155.2 ps short in the engine's own timing, and one for the coded
link (605 ps) would leave ``out_valid`` 79.2 ps short. Budgets are rounded
outward to 5 ps. Ports that the top leaves open in functional mode, and the
scan ports' maxima in that mode, keep the planned 364 ps. A measured maximum
is no longer held at the planned share when it comes out larger than the
measured path less the allowance: that cap left ``in_ready`` in release 1.1
with 17 ps of allowance, less than the flat check's own excess. Instead, each
maximum is held to what the engine's paths behind the port can take: the
engine's own slack at that port with the port delay at 0 ps, at the period
and with the specification's 27 ps of setup uncertainty. A derived maximum
above it stops the derivation, since then the top's side must be shortened
instead.

.. list-table::
   :header-rows: 1

   * - Allowance
     - Value
     - Reason
   * - minimum
     - 25 ps
     - The engines' mean clock arrival at FF spreads over 15.4 ps, which a
       rebuilt top tree can shift between a slice and its engines, and 10 ps
       more covers a slice register placed closer to its engines or an engine
       tree that comes out slower. It also
       covers up to 6.8 ps by which the flat hold check of an output is
       stricter than the sum above.
   * - maximum
     - 50 ps
     - The flat setup check of a port is up to 32.1 ps stricter than the sum
       above (``in_last``). The spine's slow transition slows the engine's
       first cell beyond what the constraints' BUFx4 driver gives
       (``in_last`` reaches engine 5's port buffer with a 148 ps slew at SS,
       where the driver gives 15 ps, and the buffer takes 69.1 ps instead of
       34.7 ps), and the top's tree carries its own derate. 18 ps more cover a
       top path that grows or an engine tree that comes out faster, which moves
       the engine's mean earlier.

Budgets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The tables below are the first derivation, from the 1.0 top; the budgets of
release 1.2 follow under "Second round". In the tables, clock is the launch or capture clock against the engine's mean,
register is the clock-to-output for an input and the setup or hold time for an
output, and the engines' spine is the shortest (FF) or longest (SS) spine of
each of the eight engines, from the least to the most. Times are in ps.

.. list-table:: Page link in
   :header-rows: 1

   * - Ports
     - Bound
     - Worst at
     - Clock
     - Register
     - Spine
     - Delay
     - Engines' spine
     - Budget
   * - ``in_data``, ``in_last``, ``in_valid``
     - min, FF
     - engine 6, ``in_data[26]``, from the east slice
     - -8.2
     - 28.1
     - 29.1
     - 48.9
     - 20 to 86
     - 20
   * - ``in_data``
     - max, SS
     - engine 1, ``in_data[42]``, from dispatch
     - +96.8
     - 107.3
     - 395.9
     - 600.0
     - 144 to 396
     - 650
   * - ``in_last``
     - max, SS
     - engine 5, from dispatch
     - +98.0
     - 77.5
     - 198.0
     - 373.5
     - 64 to 208
     - 425
   * - ``in_valid``
     - max, SS
     - engine 4, from dispatch
     - +85.1
     - 166.7
     - 95.5
     - 347.3
     - 59 to 195
     - 400
   * - ``in_ready``
     - min, FF
     - engine 0, to dispatch
     - +52.3
     - 6.6
     - 39.3
     - -19.6
     - 39 to 136
     - -45
   * - ``in_ready``
     - max, SS
     - engine 3, to the east slice
     - +0.6
     - 60.1
     - 232.2
     - 291.6
     - 76 to 259
     - 345

.. list-table:: Coded link out
   :header-rows: 1

   * - Ports
     - Bound
     - Worst at
     - Clock
     - Register
     - Spine
     - Delay
     - Engines' spine
     - Budget
   * - ``out_data``, ``out_keep``, ``out_user``, ``out_valid``, ``out_last``
     - min, FF
     - engine 4, ``out_keep[9]``, to the merge
     - +68.1
     - 5.0
     - 68.9
     - -4.3
     - 36 to 78
     - -30
   * - ``out_data``
     - max, SS
     - engine 5, ``out_data[85]``, to the merge
     - +19.8
     - 36.3
     - 535.2
     - 551.7
     - 269 to 535
     - 605
   * - ``out_keep``
     - max, SS
     - engine 3, ``out_keep[6]``, to the east slice
     - -0.8
     - 22.9
     - 436.7
     - 460.4
     - 269 to 437
     - 515
   * - ``out_user``
     - max, SS
     - engine 3, ``out_user[0]``, to the east slice
     - -1.6
     - 33.8
     - 442.2
     - 477.6
     - 253 to 446
     - 530
   * - ``out_valid``
     - max, SS
     - engine 5, to the merge
     - +21.5
     - 38.2
     - 416.1
     - 432.8
     - 261 to 416
     - 485
   * - ``out_last``
     - max, SS
     - engine 1, to the merge
     - +21.2
     - 25.7
     - 365.3
     - 369.7
     - 199 to 365
     - 420
   * - ``out_ready``
     - min, FF
     - engine 0, from the merge
     - +7.5
     - 25.9
     - 65.2
     - 98.6
     - 63 to 125
     - 70
   * - ``out_ready``
     - max, SS
     - engine 5, from the merge
     - +99.4
     - 72.6
     - 268.9
     - 440.9
     - 167 to 269
     - 495

.. list-table:: Configuration and status
   :header-rows: 1

   * - Ports
     - Bound
     - Worst at
     - Clock
     - Register
     - Spine
     - Delay
     - Engines' spine
     - Budget
   * - ``cfg_force_raw``
     - min, FF
     - engine 2, from the east slice
     - -10.5
     - 51.8
     - 35.2
     - 76.5
     - 35 to 141
     - 50
   * - ``cfg_force_raw``
     - max, SS
     - engine 5, from dispatch
     - +98.7
     - 168.9
     - 200.2
     - 467.8
     - 82 to 254
     - 520
   * - ``stat_*``
     - min, FF
     - engine 0, ``stat_busy``, to the counters
     - +51.7
     - 6.5
     - 68.9
     - 10.7
     - 53 to 126
     - -15
   * - ``stat_busy``
     - max, SS
     - engine 7, to the east slice
     - +2.0
     - 48.3
     - 261.5
     - 307.8
     - 117 to 277
     - 360
   * - ``stat_raw``
     - max, SS
     - engine 1, to the counters
     - +19.4
     - 31.0
     - 356.2
     - 367.7
     - 103 to 356
     - 420
   * - ``stat_overflow``
     - max, SS
     - engine 1, to the counters
     - +18.3
     - 36.7
     - 391.6
     - 410.0
     - 134 to 392
     - 460
   * - ``stat_phase``, ``stat_page_done``
     - max
     - left open by the top
     -
     -
     -
     -
     -
     - 364

.. list-table:: Reset and scan, functional mode
   :header-rows: 1

   * - Ports
     - Bound
     - Worst at
     - Clock
     - Register
     - Spine
     - Delay
     - Engines' spine
     - Budget
   * - ``rst_n``
     - min, FF
     - engine 2, from the east slice
     - -10.1
     - 45.0
     - 27.7
     - 62.6
     - 28 to 142
     - 35
   * - ``rst_n``
     - max, SS
     - engine 5, from the synchronizer
     - +97.6
     - 58.9
     - 298.0
     - 454.5
     - 83 to 298
     - 505
   * - ``scan_en``, ``scan_in``
     - min, FF
     - engine 4, ``scan_en``, from the top's pin
     - +6.2
     - 0
     - 73.9
     - 80.2
     - 74 to 159
     - 55
   * - ``scan_out``
     - min, FF
     - engine 4, ``scan_out[3]``, to the top's pin
     - +49.2
     - 0
     - 82.9
     - 33.6
     - 83 to 325
     - 5
   * - scan ports
     - max
     - no path in this mode
     -
     -
     -
     -
     -
     - 364

In functional mode ``scan_en`` is held at 0 and the top times its scan pins
for hold only, so the scan ports keep 364 ps as their maximum. The minimum of
``scan_en`` is timed with it switching, as the flow's hold repair does. Its
maximum, timed the same way, is 473.2 ps (engine 5), made of the top's 50 ps
token budget at its pin and 327 ps of the top's scan enable buffers. No
functional path uses it.

In shift mode the top's scan pins take 4,000 ps each way, and the same
derivation applies to the engine's scan ports. The minima come out exactly as
in functional mode, because the top's scan pins keep a 0 ps minimum in both.

.. list-table:: Scan ports, shift mode
   :header-rows: 1

   * - Ports
     - Bound
     - Worst at
     - Clock
     - Register
     - Spine
     - Delay
     - Engines' spine
     - Budget
   * - ``scan_en``, ``scan_in``
     - min, FF
     - as in functional mode
     - +6.2
     - 0
     - 73.9
     - 80.2
     - 74 to 159
     - 55
   * - ``scan_out``
     - min, FF
     - as in functional mode
     - +49.2
     - 0
     - 82.9
     - 33.6
     - 83 to 325
     - 5
   * - ``scan_en``
     - max, SS
     - engine 5, from the top's pin
     - +4,095.8
     - 0
     - 327.4
     - 4,423.2
     - 162 to 327
     - 4,475
   * - ``scan_in``
     - max, SS
     - engine 7, ``scan_in[0]``, from the top's pin
     - +4,132.3
     - 0
     - 1,212.8
     - 5,345.1
     - 301 to 1,213
     - 5,400
   * - ``scan_out``
     - max, SS
     - engine 7, ``scan_out[0]``, to the top's pin
     - +51.4
     - 4,000
     - 1,095.3
     - 5,043.9
     - 245 to 1,095
     - 5,095

The top's paths exceed the planned 364 ps on twelve of the fifteen connected
functional signals, and the shift-mode scan ports exceed 4,000 ps. Most of it
comes from the top's clock tree, which clocks the dispatch, merge and
synchronizer registers up to 99.4 ps after an engine's mean at SS, and from the
spine, up to 535.2 ps at SS (engine 5's data through the AND-OR chain to the
merge). The flat design still meets setup, because the engine's side of each
port is shorter than its planned 518 ps.

Checking the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The engine's constraints are honest when its own timing of a port is never
looser than the flat timing of the same port in any engine: the engine's own
slack must not exceed the flat slack, at FF for hold and at SS for setup. The
measurement therefore also times the engine alone against its constraints,
once as written and once with every port delay at 0 ps, and compares the
slacks port by port. The difference between the two timings of a port is the
port delay as the engine reads it, which must equal the committed budget; the
second timing alone gives the most each maximum could take.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Result
     - Worst signals
   * - release 1.0 (0 ps and 364 ps on every port)
     - fails, 17 signals looser than the flat paths
     - ``in_data`` maximum 259.8 ps looser, ``in_ready`` minimum 19.2 ps
       looser
   * - the first budgets, on the 1.0 top
     - passes
     - ``in_valid`` maximum 6.2 ps (with 364 ps, before it took 400 ps),
       ``out_keep`` minimum 18.9 ps and ``in_last`` maximum 19.4 ps stricter
       than the flat paths
   * - the first budgets, on the top re-closed on them (release 1.1)
     - fails, 3 signals looser than the flat paths
     - ``in_last`` maximum 89.6 ps (the top's path 514.7 ps as the engine's
       check reads it), ``stat_raw`` maximum 39.2 ps and ``in_ready`` maximum
       11.0 ps looser
   * - the second budgets, on the top closed with budget views (release 1.2)
     - passes
     - ``scan_en`` maximum in shift mode 11.4 ps, ``out_data`` minimum
       34.7 ps and ``in_valid`` maximum 39.9 ps within the budgets

The minima let the engine drop the hold buffers that the 0 ps minimum put on
its input paths. Since the engine's own hold check is at least as strict as
the flat one on every port, a hold repair of the engine carries over to the
flat design. On the release layout of 1.1 the engine carried 143 hold cells
on the shortest paths of 120 inputs, 1,879 ps in all, against 310 cells on
136 inputs and 4,087 ps on the 1.0 engine (a timing session at FF on each
layout with its own constraints). The cells left come from the engine's hold
repair margin of 12 ps.

Second round (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of release 1.1, re-closed on the first budgets and on measured views,
took longer paths than three maximums allowed. Each grew where the top's own
timing saw no reason to keep it short: the measured views give the engine's
real arcs, and behind ``in_last`` the engine needs about 130 ps, so the top
read more than 400 ps of slack on it, while the budget allowed 425 ps in all.
The top's paths of 1.0 and 1.1, split as above (ps, SS):

.. list-table::
   :header-rows: 1

   * - Signal
     - Path
     - Clock 1.0 / 1.1
     - Register 1.0 / 1.1
     - Spine 1.0 / 1.1
     - Delay 1.0 / 1.1
   * - ``in_last``
     - dispatch to engine 5
     - +98.0 / +66.3
     - 77.5 / 161.2
     - 198.0 / 282.8
     - 373.5 / 510.3
   * - ``stat_raw``
     - engine 1 to the counters
     - +19.4 / -7.4
     - 31.0 / 41.7
     - 356.2 / 403.3
     - 367.7 / 452.5
   * - ``in_ready``
     - engine 3 to the east slice
     - +0.6 / -10.1
     - 60.1 / 60.8
     - 232.2 / 276.1
     - 291.6 / 347.0

The launch and capture clocks moved earlier by 11 to 32 ps, since 1.1 dropped
the west branch's lead, which helps an input and costs an output. The rest is
the top's own side. On ``in_last`` the dispatch register (an SDFHx3 in the
west strip) drove 60 um of wire to its first inverter, 14.7 fF at a 105 ps
transition, so its clock-to-output doubled, and three inverters (INVx3,
INVx2, INVx4) carried the line 270 um to engines 0, 1, 4 and 5 with
transitions up to 169 ps. ``stat_raw`` and ``in_ready`` took 44 to 47 ps more
spine on their way to the counters and the east slice. None of these paths
was near a limit in the top's own timing, so neither the placer nor the
repair kept them short; they are only bounded by the engine's budgets, which
the top's flow did not see.

The second round closes the gap at that cause, for every signal alike:

- The budgets are derived again from the 1.1 top. On every port the engine's
  own paths take the new maximum with room to spare (``in_last`` up to
  704.3 ps against 565 ps, the least room 38.9 ps on ``out_ready``), while
  shortening the top's side would mean buffering and moving registers on
  lines across the spine (270 um for ``in_last``). The time of a port therefore goes to the
  level that has the distance. The minima are derived again as well, and
  some rise (``cfg_force_raw`` from 50 to 70 ps, ``out_*`` from -30 to
  -15 ps), which the engine's hold repair covers.
  For the three that had failed:

  .. list-table::
     :header-rows: 1

     * - Signal
       - Choice
       - Reason
     * - ``in_last``
       - derived again, 425 to 565 ps
       - behind the pin the engine needs about 130 ps (704.3 ps of room at
         the period); the top's line from the dispatch in the west strip to
         engines 0, 1, 4 and 5 is 270 um long
     * - ``stat_raw``
       - derived again, 420 to 505 ps
       - the flag leaves an engine register through two cells (651.9 ps of
         room); the top's side runs to the counters and through their adder
     * - ``in_ready``
       - derived again, 345 to 400 ps
       - the flag leaves a register (545.4 ps of room); the spine to the east
         slice register that takes it is 276.1 ps at SS

  Every other signal was derived again by the same rule, so that all
  budgets come from one top, and each keeps its allowance.
- The top's layout flow times the engines with budget views
  (``build/xpress_engine/views/budget/``, written by ``flow/view_liberty.py
  --budgets``): the measured view with each arc held to the port's budget.
  A setup arc is at least the period less the engine's mean clock arrival,
  the budget and the top's setup uncertainty, a hold arc at least the mean
  plus the minimum less the hold uncertainty; the late clock-to-output is at
  least the mean plus the period less the maximum and the uncertainty, and
  the early one at most the mean less the minimum plus the hold uncertainty,
  each divided by the top's derate, which the top applies again. The top's
  placement, repair and ECO then keep each path within its budget, where
  before they kept it only within the engine's real needs. Its sign-off and
  flat timing still read the measured views. Since release 1.3 a
  clock-to-output row moves as a whole by what brings its delay at the
  engine's own output load (6 fF) to the bound, and the scan enable's shift
  maximum is held too ("Budget views in release 1.3" below).

The engine was built again on the new budgets, its views written again, and
the top closed on their budget views. ``in_last`` from the dispatch now leaves
its register through a BUFx2 placed beside it (69.3 ps clock-to-output) and
reaches engine 5 through four buffers, 440.5 ps at worst (engine 7, from the
east slice). Against the 1.1 round (all in ps; top path is the port delay at
which the engine's own check would read the flat slack, so that a maximum
holds when the top path is below it and a minimum when above; margin is the
room left, with the allowance in brackets; scan minima are the same in both
modes):

.. Generated by scripts/budget_rounds.py from runs/r15/budgets_1.1.txt and runs/r15/budgets_1.2.txt

.. list-table::
   :header-rows: 1

   * - Mode
     - Signal
     - Bound
     - Budget 1.1
     - Top path 1.1
     - Budget 1.2
     - Top path 1.2
     - Margin (allowance)
   * - func
     - ``in_data``
     - min
     - 20
     - 56.8
     - 20
     - 72.6
     - 52.6 (25)
   * - func
     - ``in_last``
     - min
     - 20
     - 118.0
     - 20
     - 86.3
     - 66.3 (25)
   * - func
     - ``in_valid``
     - min
     - 20
     - 109.8
     - 20
     - 92.3
     - 72.3 (25)
   * - func
     - ``in_data``
     - max
     - 650
     - 605.4
     - 620
     - 523.6
     - 96.4 (50)
   * - func
     - ``in_last``
     - max
     - 425
     - 514.7
     - 565
     - 432.6
     - 132.4 (50)
   * - func
     - ``in_valid``
     - max
     - 400
     - 343.5
     - 395
     - 355.1
     - 39.9 (50)
   * - func
     - ``in_ready``
     - min
     - -45
     - 0.8
     - -25
     - 42.1
     - 67.1 (25)
   * - func
     - ``in_ready``
     - max
     - 345
     - 356.0
     - 400
     - 256.3
     - 143.7 (50)
   * - func
     - ``out_data``
     - min
     - -30
     - 19.4
     - -15
     - 19.7
     - 34.7 (25)
   * - func
     - ``out_keep``
     - min
     - -30
     - 16.0
     - -15
     - 26.4
     - 41.4 (25)
   * - func
     - ``out_user``
     - min
     - -30
     - 20.4
     - -15
     - 20.3
     - 35.3 (25)
   * - func
     - ``out_valid``
     - min
     - -30
     - 43.6
     - -15
     - 36.9
     - 51.9 (25)
   * - func
     - ``out_last``
     - min
     - -30
     - 33.8
     - -15
     - 24.8
     - 39.8 (25)
   * - func
     - ``out_data``
     - max
     - 605
     - 549.0
     - 575
     - 520.6
     - 54.4 (50)
   * - func
     - ``out_keep``
     - max
     - 515
     - 480.0
     - 530
     - 414.8
     - 115.2 (50)
   * - func
     - ``out_user``
     - max
     - 530
     - 485.5
     - 545
     - 430.3
     - 114.7 (50)
   * - func
     - ``out_valid``
     - max
     - 485
     - 434.5
     - 480
     - 415.1
     - 64.9 (50)
   * - func
     - ``out_last``
     - max
     - 420
     - 407.6
     - 455
     - 375.5
     - 79.5 (50)
   * - func
     - ``out_ready``
     - min
     - 70
     - 97.2
     - 55
     - 126.2
     - 71.2 (25)
   * - func
     - ``out_ready``
     - max
     - 495
     - 471.4
     - 500
     - 425.3
     - 74.7 (50)
   * - func
     - ``cfg_force_raw``
     - min
     - 50
     - 114.5
     - 70
     - 131.1
     - 61.1 (25)
   * - func
     - ``cfg_force_raw``
     - max
     - 520
     - 414.4
     - 465
     - 414.1
     - 50.9 (50)
   * - func
     - ``stat_busy``
     - min
     - -15
     - 13.5
     - -15
     - 64.9
     - 79.9 (25)
   * - func
     - ``stat_raw``
     - min
     - -15
     - 36.5
     - -15
     - 53.6
     - 68.6 (25)
   * - func
     - ``stat_overflow``
     - min
     - -15
     - 34.8
     - -15
     - 52.6
     - 67.7 (25)
   * - func
     - ``stat_busy``
     - max
     - 360
     - 306.5
     - 340
     - 286.2
     - 53.8 (50)
   * - func
     - ``stat_raw``
     - max
     - 420
     - 459.2
     - 505
     - 423.5
     - 81.5 (50)
   * - func
     - ``stat_overflow``
     - max
     - 460
     - 448.3
     - 470
     - 420.4
     - 49.6 (50)
   * - func
     - ``rst_n``
     - min
     - 35
     - 87.8
     - 40
     - 92.1
     - 52.1 (25)
   * - func
     - ``rst_n``
     - max
     - 505
     - 478.2
     - 530
     - 435.4
     - 94.6 (50)
   * - func
     - ``scan_en``
     - min
     - 55
     - 127.4
     - 50
     - 121.1
     - 71.1 (25)
   * - func
     - ``scan_in``
     - min
     - 55
     - 90.2
     - 50
     - 117.1
     - 67.1 (25)
   * - func
     - ``scan_out``
     - min
     - 5
     - 46.2
     - 20
     - 113.2
     - 93.2 (25)
   * - shift
     - ``scan_en``
     - max
     - 4475
     - 4339.4
     - 4380
     - 4368.6
     - 11.4 (50)
   * - shift
     - ``scan_in``
     - max
     - 5400
     - 5273.4
     - 5300
     - 5219.0
     - 81.0 (50)
   * - shift
     - ``scan_out``
     - max
     - 5095
     - 5023.8
     - 5070
     - 4956.8
     - 113.2 (50)

Every bound holds, with 11.4 ps left at least (the shift maximum of
``scan_en``, whose top path grew by 29 ps: the budget views hold the
functional mode only, and the scan ports' maxima are held by the check
alone). The smallest functional margin is 34.7 ps on the ``out_data``
minimum. The round has converged in the sense that matters for the hand-off:
the budgets were derived from one top and the top built on them keeps within
each with room, so the engine's constraints bound the top's paths again.
Deriving once more from the 1.2 top would tighten several maxima (``in_last``
to 495 ps) and change the engine again; it is not done, since nothing binds.

Budget views in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to ``flow/view_liberty.py`` came with the first top built on the
engine's new supply pins (runs r16); the budgets themselves did not change.

- Drive. In 1.2 each clock-to-output table was cut off at the bound point by
  point: the late arc of ``out_data[121]`` at SS was flat from 1 to 48 fF,
  and its early arc flat at every load. A flat table makes the output an
  ideal driver to the top's timer: at the far end of
  ``u_engine_4/out_data[121]``, about 120 um of wire to a
  gate at the west edge, it read 266 ps of slew where the measured view gives
  452 ps, repair left the wire alone, and sign-off failed the 320 ps slew
  limit there and on ``u_engine_7/out_user[5]`` (0.406 and 0.339 ns at SS).
  Each row of the table now moves as a whole, by what brings its delay at the
  engine's own load of 6 fF (``set_load`` in the engine's constraints) to the
  bound, so the table keeps the engine's drive. The budget holds at 6 fF, as
  the engine's own timing assumed it, and load and wire beyond that cost the
  top's side, as in flat timing. The rebuilt top passed the slew limit.
- The scan enable's shift maximum. The top's functional timing leaves
  ``scan_en`` switching in the layout flow and runs over the same path from
  the port to each engine's pin as shift mode, with an input delay of 50 ps
  against 4,000 ps. The budget views therefore bind the shift maximum of
  4,380 ps as 430 ps in functional mode, in place of the planned functional
  share of 364 ps, which the top never times since its functional mode holds
  ``scan_en`` at 0. The top's path then fell from 4,368.6 to 4,319.2 ps, and
  ``make engine-budgets`` leaves 60.8 ps on it (11.4 ps in 1.2). The scan
  inputs and outputs stay out of the top's functional setup timing, so their
  shift maxima (77.3 and 114.9 ps left) are held by ``make engine-budgets``
  alone: each is a chain link of ``scan_in`` from the top's port or a flop,
  or of ``scan_out`` to a flop or port, within a 10 ns period that
  leaves 4,000 ps to the tester at each port.

Deriving and checking
~~~~~~~~~~~~~~~~~~~~~

``make engine-budgets-derive BUDGET_SOURCE="..."`` runs
``scripts/engine_budgets.sh`` with ``BUDGET_DERIVE=1`` on the layout in
``BUILD``, after ``make flat-timing``, and writes
``constraints/xpress_engine.budgets.tcl``, which both engine constraint
files source, and ``signoff/xpress_engine.budgets.toml``, sign-off's port
entries, which the engine's configuration includes. Both files are generated
and say so; ``BUDGET_SOURCE`` names the layout they came from. It is run by
hand after a change of the top, and the engine, its views and the top are
then built again. It writes nothing when a maximum exceeds what the engine
takes. The allowances stand in ``scripts/engine_budgets.py``.

``make engine-budgets``, a step of ``make signoff``, only checks. It needs the
parasitics of ``make flat-timing`` and stops when they were extracted from
other databases. It finds the top's reference registers, measures every
engine port of the flat design in both modes (``FLAT_STEP=budgets`` of
``scripts/flat_timing.tcl``), times the engine alone against its constraints
(``FLAT_STEP=budgets_engine``), and writes ``build/budgets/budgets.txt``. It
fails when the engine's own timing of any port is looser than a flat path,
when the constraints do not give the committed budget of a port, or when a
budget is missing. With the budgets of 1.1 written into the budgets file, it
failed on the 1.1 top on ``in_last``, ``in_ready`` and ``stat_raw``, as
before (runs r15). ``scripts/budget_rounds.py`` writes the table above from
two of its reports.

Constraints by mode
-------------------

Times are in ps and capacitances in fF, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk``
     - 909, uncertainty 27 setup and 8 hold
     - 10,000, the same uncertainty
   * - ``ctl_clk`` (top)
     - 1,818, uncertainty 55 setup and 8 hold
     - 10,000, the same uncertainty
   * - ``scan_en``
     - held at 0
     - held at 1
   * - derates
     - 5% early and late on cells and nets; 10% on the SRAM macros, whose
       view is typical only, also on their setup and hold times
     - the same
   * - page streams (top)
     - inputs 360, outputs 410, against ``clk``
     - 4,000
   * - AXI4-Lite (top)
     - 820 each way, against ``ctl_clk``
     - 4,000
   * - resets (top)
     - ``rst_n`` bounded to 909 and ``ctl_rst_n`` to 1,818 from the pin,
       clock latency ignored, no hold check
     - bounded to 10,000, no hold check
   * - engine ports
     - per signal, from the top's paths (section "Engine port budgets")
     - 4,000; scan ports per signal (section "Engine port budgets"); minimums
       as in ``func``
   * - scan chains (top)
     - 0 to 34 against ``clk``, 35 against ``ctl_clk``
     - the same, at 4,000

Each file is ``constraints/<level>.<mode>.sdc``. The flow reads the
functional file with ``scan_en`` left switching, so that the shift paths
between scan flops are repaired for hold with the rest.

Flow
----

``make engine`` runs the engine from synthesis to placement and the checks.
Each stage starts from the database of the one before and writes its own
(``build/xpress_engine/<stage>.odb`` and ``.def``); a stage is redone only
when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``engine-synth``
     - synthesis at ``ENGINE_CANDIDATES`` (default 2)
   * - ``engine-counts``
     - cell counts at ``CANDIDATES`` 1, 2 and 3
   * - ``engine-floorplan``
     - outline, rows, tracks, M6 reservation, macros, keep-outs, taps, pins
   * - ``engine-pdn``
     - power grid
   * - ``engine-scan``
     - every flop swapped for its scan twin, ``SE`` on ``scan_en``
   * - ``engine-place``
     - global placement, four scan chains stitched by location, placement
       again, repair with the ``scan_en`` buffer tree, legalization, timing
   * - ``engine-picture``
     - ``build/xpress_engine/place.png``
   * - ``engine-check-cells``
     - every instance on the approved list, SLVT under 35% of instances
   * - ``engine-check-floorplan``
     - outline, utilization, keep-outs, pins, macro orientation, routing
       layers, reserved M6 tracks, scan chains

A stage stops with an error on a constraint that matches nothing, on a gap
that ``check_setup`` reports (an unconstrained endpoint, a missing port delay,
an unclocked register), on a macro that is off the grid, outside the core,
overlapping another or facing away from the core, and on a supply net that is
not connected.

Each chain climbs the west half of its strip of the core and comes back down
the east half, so that it starts and ends at the south edge beside its scan
pins. The four strips hold equal numbers of flops. No chain ends on a flop
whose data comes straight from a port.

Approved cells
--------------

``scripts/make_cell_list.py`` reads the kit's Liberty at SS, TT and FF for
RVT, LVT and SLVT (the AO, OA, INVBUF, SIMPLE and SEQ families) and writes
``flow/cells/approved_cells.txt`` and ``flow/cells/dont_use.txt``. It removes
the one-third-drive cells (``xp33``), combinational cells with more than four
inputs and flops with an asynchronous set or reset: 192 of the 606 Liberty
cells. The tap, filler and decap cells of the cell LEF are approved as
physical cells. The multi-bit flops of the kit's separate views are not read,
as the kit's cell GDS holds no layout for them. Synthesis, repair, the clock
tree and hold repair all take ``dont_use.txt``.
