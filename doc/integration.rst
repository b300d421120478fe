Integration notes
=================

The compressor is delivered as one hard block, ``xpress_top``, of
658.8 x 300.78 um. It holds eight copies of the hardened engine
``xpress_engine`` in two rows of four about a horizontal spine, with the top's
own logic in a strip of 32.4 um at the west end. You connect it to the storage
DMA on the page input stream (``s_axis``), to the fabric on the coded output
stream (``m_axis``) and to the configuration bus on AXI4-Lite (``s_axil``).
Every signal pin is on the west edge. The ports, registers and the behaviour
of each reset are specified in *Interface*, and the floorplans and power grids
are derived in *Physical design*.

Outline and pins
----------------

The outline is 658.8 um wide and 300.78 um high, with its origin at the
south-west corner. Signals route on M1 to M7 inside it, and the supply mesh
covers the whole outline on M8 and M9. Your own wiring must therefore go
around the block.

The pins are placed by the floorplan script in bands along the west edge, in
the order of the data flow: the control port at the north end, the page input
beside the north row of engines, the clocks, ``rst_n`` and ``scan_en`` level
with the spine, the coded output beside the south row and the scan chains at
the south end. The data buses are placed in bit order with bit 0 at the south
end. Every pin touches the west edge (x = 0), and pins on one layer are at
least two tracks apart. An M4 pin is 0.084 x 0.024 um and an M6 pin
0.069 x 0.032 um. The figures below are measured on the final DEF of the top
built at commit ``dc467da``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - y range (um)
     - Pitch (um)
   * - ``s_axil_*`` with ``ctl_clk`` and ``ctl_rst_n``
     - 106
     - west
     - M4 (71), M6 (35)
     - 233.196 to 245.392
     - 0.096 on M4, 0.128 on M6
   * - ``s_axis_tdata``
     - 256
     - west
     - M4
     - 168.396 to 192.876
     - 0.096
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 3
     - west
     - M6
     - 184.848 to 186.000
     - 0.128 at least
   * - ``rst_n``
     - 1
     - west
     - M4
     - 163.116
     -
   * - ``clk``, ``scan_en``
     - 2
     - west
     - M6 (``clk``), M4 (``scan_en``)
     - 142.096 and 142.092
     -
   * - ``m_axis_tdata``
     - 256
     - west
     - M4
     - 107.820 to 132.300
     - 0.096
   * - ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tlast``
     - 51
     - west
     - M6
     - 125.840 to 132.240
     - 0.128
   * - ``scan_in``, ``scan_out``
     - 72
     - west
     - M4 (42), M6 (30)
     - 0.780 to 67.500
     - 0.096 on M4, 0.128 on M6

Within its band, ``ctl_clk`` is at y = 234.512 um and ``ctl_rst_n`` at
y = 236.688 um, both on M6.

Clocks
------

Drive ``clk`` at 1.1 GHz (909 ps) and ``ctl_clk`` at 550 MHz (1,818 ps) from
one source, with their rising edges aligned, so that every rising edge of
``ctl_clk`` falls on a rising edge of ``clk``. The constraints declare both
clocks on their pins with the same waveform origin, and every path between
the two is timed as synchronous and has no synchronizer (``CTRL`` into the
page dispatch, and the counters into the AXI4-Lite read data). Skew between
the two pins is therefore not in the block's budget. In scan shift both run
at 100 MHz, again with their edges aligned. The uncertainty that the block was
closed with is listed in *Physical design*, section "Constraints by mode".

Resets
------

Each reset pin is active low and asynchronous at the pin, and is synchronized
inside by two flops on its own clock. Hold each pin low for at least four
cycles of its clock. Every register of the design has a synchronous reset or
none, and registers behind a clock gate see their reset because the gate is
opened by it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Registers it clears
     - Registers it leaves
   * - ``rst_n``
     - ``clk``
     - page dispatch (page state, link beats, engine busy and free flags,
       latched ``FORCE_RAW``), order FIFO, merge and its output register,
       the spine slice, the five counters and ``STATUS``, and every engine
     - ``CTRL``, data registers whose valid flag it clears, SRAM contents
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - ``CTRL`` (``ENABLE``, ``FORCE_RAW``), the held write address and data
       flags, the write and read responses
     - the counters, the captured address, write data and read data

The engines take ``rst_n`` from the top's synchronizer through one flop of
their own, and engines 2, 3, 6 and 7 through one more in the spine slice.
They enter and leave reset a cycle or two after the top's logic. You need not
wait for them, because the page dispatch counts every engine as free during
the reset.

``rst_n`` alone
  Pages held by the engines are lost, and so are the page being received and
  the coded page being sent. ``s_axis_tready`` and ``m_axis_tvalid`` go low,
  and neither page is finished. The first beat that is accepted after the
  reset starts a new page, so your DMA must resume at a page boundary, and the
  fabric must drop the coded page that was cut off, as its ``m_axis_tlast``
  never comes. ``CTRL`` keeps its value, so with ``ENABLE`` set a page can
  start in the first cycle after the reset ends and software need not write
  it again. The AXI4-Lite port goes on working. The counters and ``STATUS``
  read 0 while the reset is in effect, and the counters start again from 0.

``ctl_rst_n`` alone
  ``CTRL`` returns to 0. No new page starts until software sets ``ENABLE``
  again, and your DMA is held off by ``s_axis_tready`` meanwhile.
  A page that has started is taken to its end and its coded page leaves on
  ``m_axis``. The counters keep counting. On the AXI4-Lite port every ready
  and valid is low while the reset is in effect. A write that has not taken
  effect by then is lost, even if its address and data were accepted, and a
  pending response is dropped. The master must therefore be reset with
  ``ctl_rst_n`` or abandon its outstanding access, since the response will
  never come. An access can start in the first cycle after the reset ends.

The two pins can be released in either order. Pages are accepted once
``rst_n`` has ended and software has set ``ENABLE``, which it can do only
after ``ctl_rst_n`` has ended.

Timing at the pins
------------------

The block is closed against the outside budgets below. A delay counts from
the clock edge as it arrives, on average, at the top's registers, not from the
clock pin. The hand-off SDC gives that mean arrival as a number for each
corner, and your clock tree must deliver the edge to your own registers at the
same time. Top sign-off kept every port register's clock within 5% of the
period of that mean; the worst in the functional mode, the dispatch register
``u_dispatch.high_data[104]``, stood 13.8 ps from it
at SS (release run of commit ``08025f1``). Every minimum delay
is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, ``func`` (ps)
     - Output delay, ``func`` (ps)
     - Both, ``shift`` (ps)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 360
     - 410
     - 4,000
   * - ``s_axil_*``
     - ``ctl_clk``
     - 820
     - 820
     - 4,000
   * - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``clk``
     - 50
     - 50
     - 4,000
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``ctl_clk``
     - 50
     - 50
     - 4,000
   * - ``rst_n``
     - ``clk``
     - at most 909 from the pin to the synchronizer
     - none
     - 10,000
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - at most 1,818 from the pin to the synchronizer
     - none
     - 10,000

In the functional mode ``scan_en`` is held at 0, and ``scan_in`` and
``scan_out`` carry no data and are timed for hold only. The reset pins are
bounded with clock latency ignored and have no hold check. In shift the
tester and the scan routing take 40% of the 10 ns period. Every input is
timed with a BUFx4_ASAP7_75t_R driver, clocks included, and every output with
a load of 10 fF.

Power
-----

The block has one voltage domain with two supply nets, ``VDD`` and ``VSS``,
and is fed from above through its M9 straps at the bump sites. The top's
grid has rails on M1 and M2 under its own cells, M7 straps of 0.16 um every
2.16 um for each net that drop onto the engines' M6 supply wires, and the mesh
below, measured on the same final DEF from the south-west corner of the
outline. The DEF also carries each net as a pin on M7 at both ends of every
M7 strap of the net, on the north and south edges (608 shapes of
0.16 x 0.032 um). The drop analyses feed the grid at the bumps, not at these
pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - ``VDD`` centres (um)
     - ``VSS`` centres (um)
     - Straps
   * - M8
     - horizontal
     - 0.96
     - 8.64
     - y = 6.48 + 8.64 k
     - y = 2.16 + 8.64 k
     - 34 ``VDD``, 35 ``VSS``
   * - M9
     - vertical
     - 1.6
     - 8.64
     - x = 6.48 + 8.64 k
     - x = 2.16 + 8.64 k
     - 76 of each

The engine's supply pins
~~~~~~~~~~~~~~~~~~~~~~~~

The engine's abstract (``build/views/xpress_engine/xpress_engine.lef``) gives
``VDD`` and ``VSS`` on M6 only, as the engine's 112 supply wires, one track
(0.032 um) wide across the whole engine: ``VDD`` on track 2 + 36 j and ``VSS``
on track 3 + 36 j, counted from the south edge, a pair every 2.304 um. Each
wire is published as a row of abutting pin shapes, one for each VIA56 that
joins it to the engine's M5 straps, 2,106 shapes of ``VDD`` and 2,154 of
``VSS`` in all; each shape is a separate port of the pin, and the shapes of a
wire are one piece of metal. A shape marks where the engine's current enters
its grid, so a drop analysis that takes a pin shape's current at one point
takes it near a via. Feed every wire along the engine's full width, not at
its ends: the top drops M7 straps of 0.16 um every 2.16 um for each net onto
the wires with one V6 cut at each crossing (``via6_7`` with a cut pitch of
0.34 um across and 0.08 um along, as the rule deck asks), about 3,800 cuts
for each net and engine, and the engine's 1% share of the drop holds only so.
Where an M7 strap crosses the border of two shapes, the grid generator fits
the via to one of them, so about 2,100 of the top's V6 vias are narrower than
the strap (0.08 to 0.152 um); their cut is the same. Every third M6 track
(index 1 modulo 3) is open for your wires over the engine; the rest of M6 is
pin or obstruction.

Bumps
~~~~~

The drop analyses assume 144 bumps, 18 columns by 8 rows on a 36 um pitch,
centred on the outline with the first at x = 23.4 um, y = 24.39 um. They
alternate between ``VDD`` and ``VSS`` as on a checkerboard, 72 of each, and
the south-west one is ``VDD``. Each bump is a 16 um pad that contacts the M9
straps of its net under it along its width. This contact is modelled as four
points on each such strap, 6 um and 2 um either side of the pad's centre, 528
points for each net. These points are the sources of both drop analyses
below (``make top-ir`` holds them at 0.7 V and 0 V), and the drop counts from
them. The points are listed in ``signoff/xpress_top.bumps.toml``, which the
power grid stage writes and ``make top-bumps`` copies. Your bumps must be
placed on these sites, or more densely, for the drop figures to hold. Drop in the package and in
your grid above the bumps is outside the block's share.

Current
~~~~~~~

The mean current of each rail is the top's recorded power divided by the
typical supply. The power is 545.5 mW at TT with the activity of the top
bench's sustained workload (release run of commit ``08025f1``), and the
kit's TT Liberty gives a nominal supply of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Mean current
     - Per bump of the net
   * - ``VDD``
     - 780 mA
     - 10.8 mA
   * - ``VSS``
     - 780 mA
     - 10.8 mA

This is an estimate. The SRAM macros have typical views only, and the
activity is that of one workload run of the bench. No peak current or rate of
change of current was analysed.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 3% on each rail. Since the drops of
the two levels add, it is shared out as 1% inside each engine and 2% at the
top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured, ``VDD`` and ``VSS``
     - Run
   * - each engine
     - 1%
     - 7 mV
     - 0.77% and 0.78%
     - engine sign-off, release run of commit ``75aa831``
   * - top
     - 2%
     - 14 mV
     - 1.59% and 1.44% (own check); 0.68% and 0.71% (sign-off)
     - ``make top-ir`` and top sign-off, release run of commit ``75aa831``

Both the top's sign-off and its own check, ``make top-ir``, solve the final
layout from the same bump points with each engine at its recorded power, and
both pass. Sign-off reads less than half the own check's figure, since its
solver reads the M8 and M9 mesh at about a third of the drop that the own
check and a hand estimate of the mesh give (*Physical design*, "Sign-off's
drop check"). Take the own check's figures for your margins: the top's drop
is worst at the die's east corners, beside engines 3 and 7, where the
nearest bump of the net is farthest, and a hand estimate of the mesh alone
puts it at up to 1.8% on ``VDD`` there.

Scan
----

The design has full scan with muxed-D flops. Every clock gate takes
``scan_en`` as its test enable and is open while you shift. To
shift, hold ``scan_en`` at 1 and run both clocks at 100 MHz. In the
functional mode hold ``scan_en`` at 0.

There are 36 chains, each with its own ``scan_in`` and ``scan_out`` bit.
Chain ``4e + c`` is chain ``c`` of engine ``e`` (chains 0 to 31). Chains 32 to
34 hold the top's ``clk`` flops, and chain 35 holds its ``ctl_clk`` flops
and shifts on ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``4e + 0`` to ``4e + 3``, each engine ``e``
     - ``clk``
     - 1,554, 1,554, 1,554, 1,555
   * - 32, 33, 34
     - ``clk``
     - 497, 497, 498
   * - 35
     - ``ctl_clk``
     - 59

The lengths are those of the scan shift checks in the run record "Engine slew
ECO and the project's own checks" (commit ``0bcffd6``), and the placement of
the build at commit ``dc467da`` stitched the same. The kit's scan flop
(SDFH) has an inverted output only, and each flop feeds the next from it.
No chain ends on a flop whose data comes straight from a port, such as a
reset synchronizer's first stage, so that no ``scan_out`` shows a flop that
samples an asynchronous pin; ``make top-scan-guard`` checks the top's
stitching for it.
Whether a chain inverts as a whole therefore depends on its length and on any
inverter that repair placed in it. ``make engine-scan-shift`` and ``make top-scan-shift`` shift through every
chain of the final netlists and report each chain's length and polarity.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/xpress_engine/``
and ``build/views/xpress_top/``, and ``make views-readback`` reads each of
them back in the timer and the layout viewer. ``make signoff`` rebuilds every
level from a clean checkout to GDS, and runs sign-off and the project's own
checks. The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners
   * - GDS
     - the final layout, the top's with the engine's GDS merged in
     - none
   * - LEF abstract
     - outline, signal pins, supply pins and obstructions
     - none
   * - Liberty
     - one view for each mode (``func``, ``shift``), with every port arc
       measured on the extracted layout in that mode's constraints
     - SS, TT, FF
   * - Verilog netlist
     - the final netlist, once with supply pins and once without
     - none
   * - SPEF
     - parasitics of the final layout from the platform's extraction rules
       (``rcx_patterns.rules``), the same at every corner because ASAP7 has
       one set of rules; the engine's with its reserved M6 tracks filled by
       grounded wires, as for its timing models
     - SS, TT, FF
   * - SDC
     - each mode (``func``, ``shift``) at each corner, as plain SDC with the
       mean clock arrival resolved to numbers
     - SS, TT, FF
   * - manifest
     - file, size, sha256 and commit of every view; the manifests of the
       release run are in ``signoff/reports/`` (``views_*.manifest``);
       ``make signoff`` writes the views before sign-off's ``--record``
       rewrites ``runs/signoff.csv``, so the manifests name the release
       commit as it was checked out
     - none

The resolved SDC counts each budget from the mean of the registers' early and
late clock arrival, where the project's constraints take the early or late
arrival of one reference register, derates included. On the layout of commit
``dc467da`` the two forms agreed within 0.1 ps at SS, while at FF the resolved
form read the top's hold 4.8 ps better (11.3 ps against 6.5 ps in the
router's timer). Time hold at FF with the project's constraints where you
can.

Each output has two arcs from its clock, one with the latest and one with the
earliest arrival, so that your timer takes the first for setup and the second
for hold. An arc counts from the clock's edge at the block's clock pin, with
the block's clock tree inside it, and its load axis is the load you put on the
pin. The delays carry no derate, so derate the block like any cell; the setup
and hold arcs of the inputs already carry the block's own 5% (10% on the
SRAMs), so don't put a check derate on them. A functional view has no arc on
``scan_en`` and the scan inputs, and a shift view none on the functional
inputs. ``make views-compare`` holds every view against the block's own
timing on its layout and fails beyond a tolerance of 3 ps (plus 0.25% on
clock-to-output arcs); the tolerances are derived in *Physical design*,
section "Timing views". The views of release 1.0 were written by the
router's model writer and failed this check (its arcs are described in
``tools/README.rst``).

The approved cell list (``flow/cells/approved_cells.txt``) and its generator
(``scripts/make_cell_list.py``) come with the views, and the instance reports
by cell and Vt of both levels are in ``signoff/reports/``.

The engine's port budgets
-------------------------

The engine views in the hand-off are measured on the engine's layout, and the
engine was closed against port budgets that count from the mean clock arrival
at its own registers (*Physical design*, "Engine port budgets"). A change of
the top, such as an ECO near the spine, must keep the top's side of every
engine port within them, since the engine's own sign-off holds only its side.
The budgets of release 1.2, in ps, are those of
``constraints/xpress_engine.budgets.tcl``; functional ports in shift mode keep
their functional minimum and a maximum of 4,000 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Minimum
     - Maximum, ``func``
     - Maximum, ``shift``
   * - ``in_data``, ``in_last``, ``in_valid`` (in)
     - 20
     - 620, 565, 395
     - 4,000
   * - ``in_ready`` (out)
     - -25
     - 400
     - 4,000
   * - ``out_data``, ``out_keep``, ``out_user``, ``out_valid``, ``out_last`` (out)
     - -15
     - 575, 530, 545, 480, 455
     - 4,000
   * - ``out_ready`` (in)
     - 55
     - 500
     - 4,000
   * - ``cfg_force_raw`` (in)
     - 70
     - 465
     - 4,000
   * - ``stat_busy``, ``stat_raw``, ``stat_overflow`` (out)
     - -15
     - 340, 505, 470
     - 4,000
   * - ``stat_phase``, ``stat_page_done`` (out, open at the top)
     - -15
     - 364
     - 4,000
   * - ``rst_n`` (in)
     - 40
     - 530
     - 4,000
   * - ``scan_en``, ``scan_in`` (in)
     - 50
     - 364
     - 4,380, 5,300
   * - ``scan_out`` (out)
     - 20
     - 364
     - 5,070

An input's minimum and maximum bound its arrival after the engine's mean; an
output's are set_output_delay values, so that a negative minimum holds the
output until that long after the mean. ``make engine-budgets`` holds the top's
flat paths against them; the top's layout flow reads budget views of the
engine, which carry them in their arcs.

What rests on estimates
-----------------------

The SRAMs are the kit's fakeram and fakeregfile macros. They have a typical
timing view only, which the engine's constraints derate by 10% at every
corner, and no layout of their own. The GDS holds them as empty cells with
their pins.
Every timing figure through an SRAM is therefore an estimate, and DRC and LVS
do not see inside the macros.

The engine's power (67.5 mW, engine sign-off in the release run of commit
``08025f1``) and the
top's rest on the same typical SRAM views and on the activity of the
workload bench. They and the currents above are estimates.

The top is timed against the engine's Liberty views, not the engine's
netlist, and the top's timing and its own views rest on them. The engine's
views are measured on the engine's layout and pass ``make views-compare``.
The project's own flat timing of the top with every engine (``make
flat-timing``) links the real netlists and times both modes, port paths
included, with the port budgets counted as in sign-off.

Release 1.4
-----------

Release 1.4 changes one rule of the block's function: a page goes out raw
when its coded size would exceed 3,584 bytes instead of 4,096 (*Raw-limit
ECO*). It was made as an ECO on the routed engine of release 1.3, and the
top's layout stayed as it was. No port, register address, budget, outline or
pin changes.

.. list-table::
   :header-rows: 1

   * - View
     - Changes in 1.4
   * - top's LEF abstract, DEF and netlist
     - none; they are the files of 1.3
   * - top's GDS
     - yes, since the engine's layout inside it changed
   * - top's Liberty, SPEF and SDC
     - written again on the ECO'd engine; the top's own parasitics are those
       of 1.3
   * - engine's LEF abstract
     - none; ``make eco-abstract-check`` holds its size, pins (with the 4,260
       supply pin shapes) and obstructions equal to 1.3's
   * - engine's GDS, netlist, SPEF and Liberty
     - yes

``make eco-handoff`` writes the views of 1.4 into ``build/raw_limit/views/``,
laid out as those of 1.3. A chip floorplan built on the 1.3 abstracts stays
valid, but stream, simulate and time the block with the 1.4 files.
