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
wires and 4,136 such vias.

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
the engine's M6 supply pins, along the whole engine. In the solver's wire
currents, engine 5's 96.4 mA on VDD passed through 3,864 such vias, 15.1 to
16.7 mA in each sixth of the engine's width (tools/README.rst). The top's own cells take
their Liberty power with wires estimated from placement. The check fails above
the top's 2%. It failed once, at 2.06% on VDD, on the coarser grid with M7
straps every 4.32 um (runs r11), which is why the straps stand every 2.16 um.
Its worst drop lies in the spine just east of the mouth, where the rails
start.

Sign-off's drop check draws each engine's whole current from the point of
every M6 supply pin at the engine's centre line, so its figure includes the
drop along the engine's own M6 wires, which belongs to the engine's 1%. Its
current file shows the current of each of an engine's M6 rails running along
the rail to the centre line (run records r12 and r13). The top's own check
stands in for it, and the item stays open with a reason that starts with
"tool:". The engine's abstract, pins and grid are left as the engine needs
them.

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
     - 0.64%
     - 1.59%
     - 2.23%
     - 3%
   * - VSS
     - 0.56%
     - 1.44%
     - 2.00%
     - 3%

The figures are from the release run of commit ``dd090ea`` (runs r13).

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
registers. The top's side of a port, from its slice registers over the spine
to the pin or back, takes 40% of the period:

.. code-block:: text

   top side    0.40 x 909 = 364 ps   (slice clock-to-output, up to two engine
                                      widths of wire, the AND-OR chain of the
                                      out links)
   engine side 909 - 27 - 364 = 518 ps, less the capturing register's setup

This holds for ``in_``, ``out_``, ``cfg_``, ``stat_``, ``rst_n`` and the scan
ports alike. Every input is driven by a BUFx4 (drive 4, within the limit of
8), the clock too, and every output carries 6 fF (about 30 um of M6 at
0.18 fF/um and one input pin) with a slew of at most 80 ps. In shift mode the
scan ports, and the functional ports that still toggle, take 40% of the
10 ns period (4,000 ps).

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
     - 364 each way
     - 4,000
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
