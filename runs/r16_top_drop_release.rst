The top's static drop signed off, and release 1.3
=================================================

Release 1.2 (commit 08025f1) left the top SIGNOFF OPEN on one item, ``ir``,
with a "tool:" row: sign-off read 5.21% on VDD and 6.26% on VSS against the
top's 2%, while the top's own check, ``make top-ir``, read 1.59% and 1.44%.
Run records r12 and r13 showed why: sign-off's solver took each engine's
current at one point of each of the engine's M6 supply pins, and each pin was
one shape across the whole engine, so every engine's current entered on its
centre line and ran along the engine's M6 wires to it. This record publishes
each supply wire as a row of pin shapes, tries that on the 1.2 top, rebuilds
both levels, and gives the release run of 1.3. It changes no RTL, testbench,
bump model, engine power or locked file.

The idea, tried on the 1.2 top
------------------------------

The engine's power grid stage now splits each of the 112 M6 supply wires'
pins into abutting shapes, one for each VIA56 that joins the wire to an M5
strap, each from the midpoint to the via before it to the midpoint to the via
after it (``flow/xpress_engine/supply_pins.tcl``, commit c8b376f): 4,260
shapes over the same metal. For the trial only the engine's abstract was
written again from the 1.2 engine database with the shapes split; the top's
final DEF of the 1.2 working build (the same file as the release run's, by
its sha256) was read with it. Three solvers ran on it: sign-off (``signoff
run signoff/xpress_top.toml --only ir`` with its own ``--out``), and
``flow/xpress_top/ir.tcl`` once in OpenROAD and once in the router, both
with the same resistances, loads and bump points and with ``-enable_em``.

.. list-table::
   :header-rows: 1

   * - Solver
     - 1.2 abstract, VDD / VSS
     - Split pins, VDD / VSS
   * - sign-off's ``ir`` check
     - 5.21% / 6.26% (1.2 release run)
     - 0.65% / 0.72%
   * - OpenROAD, ``flow/xpress_top/ir.tcl``
     - 5.21% / 6.26%
     - 1.00% / 1.29%
   * - the router, ``flow/xpress_top/ir.tcl`` (``make top-ir``)
     - 1.59% / 1.44%
     - 1.59% / 1.44%

OpenROAD's solver with the project's settings reproduces sign-off's 1.2
figures exactly, and the split pins take both from 5 to 6% to about 1%. The
router's solver spreads an engine's current over its supply pins in any case
and does not move.

Where the current enters. Each engine's 96.5 mA on VDD, summed over the
M6-to-M7 vias of the top's grid by sixth of the engine's width
(``scripts/ir_currents.py``), in sign-off's current files:

.. list-table::
   :header-rows: 1

   * - Engine
     - 1.2 abstract (mA, west to east)
     - Split pins (mA, west to east)
   * - ``u_engine_5``
     - 1.0, 2.0, 72.9, 24.4, 2.3, 0.5
     - 22.4, 9.9, 10.1, 18.6, 16.6, 18.9
   * - ``u_engine_7``
     - 0.5, 1.6, 25.6, 70.6, 1.3, 0.3
     - 19.8, 13.3, 16.0, 21.9, 13.2, 12.3

With the split pins the current enters along the whole engine, unevenly, in
a pattern that differs from engine to engine (the first sixth takes 11.2 to
26.6 mA on the 1.3 layout); that was not traced. The router's solver puts 15
to 18 mA in every sixth.

Why sign-off still reads less than the own check
------------------------------------------------

With the split pins sign-off reads 0.65% and 0.72% where the own check reads
1.59% and 1.44%. Sign-off's worst VDD node was a clock buffer in the spine at
(343.5, 168.8) um, 4.52 mV, and its engines read 3.2 to 3.6 mV; the own
check's worst was engine 7's entry, 11.1 mV, and the south-east corner cell
at (657.2, 1.35) um read 10.55 mV there against 3.26 mV in OpenROAD. Two
trial runs on the same layout found the cause, each with a scratch copy of
``flow/xpress_top/ir.tcl`` that changed one setting (figures in
``tools/README.rst``, "Drop estimate"):

- M8 and M9 at 1e-6 instead of 0.401 ohm a square (``set_layer_rc``), in both
  solvers: the engines read 0.6 to 1.4 mV in the router's and 0.70 to
  0.75 mV in OpenROAD's, on both rails. Below the mesh the two agree within
  0.7 mV.
- V7 and V8 at their per-array resistance (a 24th and a 144th of a cut's) in
  the router's solver: VDD moved from 11.10 to 10.50 mV, so the router counts
  the cuts of each via array.

So the two differ in the M8 and M9 mesh. In the OpenROAD trial's current file each
1.6 um M9 strap is meshed as up to three parallel lines of nodes (x = 601.89,
602.64 and 603.09 um for the strap from 601.84 to 603.44 um), and the middle
line carried no current between y = 42.4 and 48.8 um. Whether each line
carries the conductance of the whole strap was not traced; a solver that did
so would read the mesh at about a third of its drop. ``scripts/mesh_sheet.py``
smears the M7, M8 and M9 straps into one anisotropic sheet (1.55 ohm a square
north-south, 3.61 east-west), draws each engine's power evenly over its
outline and the top's 5 mW over the rest, holds the 528 feed points of each
net at the supply, and solves the sheet. On the 1.3 release layout it reads:

.. code-block:: text

   $ python3 scripts/mesh_sheet.py --def build/xpress_top/final/xpress_top.def \
         --sources build/xpress_top/bumps_VDD.vsrc --engine-size 147.744 129.6 \
         --engine-mw 67.5448 --top-mw 5        (and bumps_VSS.vsrc)
   VDD:
   sheet: 3.609 ohm a square east-west, 1.547 north-south; 528 feed points; 779.1 mA
   worst drop across the mesh: 12.52 mV (1.79%) at 654.5 4.5 um
   u_engine_0   worst   7.89 mV  mean   4.35 mV
   u_engine_1   worst  10.14 mV  mean   5.20 mV
   u_engine_2   worst  10.11 mV  mean   5.23 mV
   u_engine_3   worst   7.95 mV  mean   4.57 mV
   u_engine_4   worst   8.44 mV  mean   4.47 mV
   u_engine_5   worst   9.51 mV  mean   5.31 mV
   u_engine_6   worst   9.65 mV  mean   5.30 mV
   u_engine_7   worst  12.52 mV  mean   4.97 mV
   VSS:
   sheet: 3.609 ohm a square east-west, 1.547 north-south; 528 feed points; 779.1 mA
   worst drop across the mesh: 11.11 mV (1.59%) at 653.5 297.5 um
   u_engine_0   worst  10.13 mV  mean   5.12 mV
   u_engine_1   worst   7.95 mV  mean   4.56 mV
   u_engine_2   worst   8.42 mV  mean   4.64 mV
   u_engine_3   worst  11.11 mV  mean   5.56 mV
   u_engine_4   worst   9.62 mV  mean   5.21 mV
   u_engine_5   worst   9.18 mV  mean   4.69 mV
   u_engine_6   worst   9.29 mV  mean   4.77 mV
   u_engine_7   worst   9.54 mV  mean   5.44 mV

That is the size of the own check's figure and its places (engine 7 on VDD,
engine 3 on VSS), and three times OpenROAD's. The project takes the own
check's figure as the top's drop, and reads sign-off's pass as the right
verdict with too low a figure.

What was changed
----------------

- Engine supply pins as rows of shapes (commit c8b376f), as above; the
  engine's final DEF of 1.3 differs from 1.2's in its PINS section only
  (the two files, their PINS sections left out, are equal byte for byte,
  release runs of 08025f1 and 75aa831). The engine's drop check feeds the
  same metal: 0.77% on VDD and 0.78% on VSS, as in 1.2.
- ``make top-ir`` writes each rail's current file, and
  ``scripts/ir_currents.py`` sums one over each engine by sixth and prints
  each engine's drop from the voltage file.
- The budget views keep the engine's drive, and hold the scan enable's shift
  maximum (commit af47c2a; *Physical design*, "Budget views in release
  1.3"). Both came from the first top built on the new abstract, below.
- The top's drop row was removed with ``signoff/pending`` (commit 75aa831),
  its only row.

What failed on the way
----------------------

- The first top built on the new abstract failed sign-off's electrical check
  on two slews, 0.406 ns at ``remap4481/A1`` and 0.339 ns at
  ``u_slice_east._1191_/B1`` (SS, limit 0.32 ns), both at the far end of an
  engine output (``u_engine_4/out_data[121]``, about 120 um of wire to the
  west edge, and ``u_engine_7/out_user[5]``). The top's timer read 266 ps at
  the first where the measured view gives 452 ps: the budget views' late
  clock-to-output tables were flat up to 48 fF and the early ones flat
  everywhere, and a flat table makes the output an ideal driver. The rows now
  move as a whole (commit af47c2a), and the rebuilt top passed.
- Its routed timing in the flow read +7.8 ps of setup at SS after detailed
  route (1.2: +34.4 ps), on ``stat_busy`` from engine 0 through three hold
  cells; after the change above the route stage read +14.5 ps and the ECO
  +29.1 ps.
- A whole top sign-off of the working build read the drop at 0.42% and 0.45%
  with every engine at 0 W: the levels check found no engine run on the
  engine's current GDS (the engine's sign-off had run on the 1.2 GDS, before
  ``make top-gds`` wrote the engine's GDS again from the new database), and power
  took the engine's Liberty power, which is none. With the engine run again
  on its final GDS, sign-off counted each engine at 67.54 mW and read 0.68%
  and 0.71%. ``make signoff`` builds the engine's GDS first and runs the
  engine's sign-off before the top's, so the release run counts them.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=12 ENGINE_SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` with ``MAKEFLAGS=-j4``, in a clean checkout of commit
75aa831 with an empty build folder, took 72 min 11 s and gave (long lines
cut)::

    pass     engine-gds                0m57s
    pass     engine-final-picture      0m04s
    pass     engine-views              3m06s
    pass     top-route                 1m59s
    pass     top-gds                   1m33s
    pass     top-final-picture         0m05s
    pass     views                     7m58s
    pass     views-readback            0m43s
    pass     views-compare            22m54s
    pass     engine-signoff            8m56s  SIGNOFF PASS xpress_engine: 28 passed; not applicable: ...
    pass     engine-excerpt            0m00s
    pass     top-signoff              20m30s  SIGNOFF PASS xpress_top: 29 passed; not applicable: ...
    pass     top-excerpt               0m00s
    pass     engine-scan-shift         0m29s
    pass     top-scan-shift            1m50s
    pass     reset-fourstate           0m01s
    pass     engine-cells-report       0m00s
    pass     top-cells-report          0m01s
    pass     engine-check-floorplan    0m01s
    pass     top-check-channels        0m00s
    pass     top-ir                    0m06s
    pass     flat-timing               0m17s
    pass     engine-budgets            0m31s
    make signoff at commit 75aa831: 23 pass

The final DEF of each level is the same file, by its sha256, as that of the
working build on which the figures of the sections above were read. The views
were written before sign-off, and both manifests name commit 75aa831 without
``-dirty``. On the same build, ``signoff run ... --release`` gave SIGNOFF PASS
for the engine (29 checks passed) and SIGNOFF PASS for the top (30 checks
passed), the record check among them, against the figures that the release
run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (08025f1)
     - 1.3 (75aa831)
   * - engine setup at SS / hold at FF, sign-off
     - +59.6 / +9.4 ps
     - +59.6 / +9.4 ps
   * - engine drop, VDD / VSS
     - 0.77% / 0.78%
     - 0.77% / 0.78%
   * - engine synthesis / placed logic cells
     - 26,653 / 30,364
     - 26,653 / 30,364
   * - top setup at SS / hold at FF, sign-off
     - +37.2 / +9.0 ps
     - +39.6 / +10.1 ps
   * - top's worst port register from the mean, functional, SS
     - 13.8 ps
     - 14.7 ps
   * - top placed logic cells, cell area
     - 12,189, 1,469.7 um2
     - 11,442, 1,557.9 um2
   * - SLVT share of instances, engine / top
     - 2.7% / 26.8%
     - 2.7% / 23.4%
   * - top power at TT
     - 545.5 mW
     - 545.7 mW
   * - flat setup at SS / hold at FF, ports included
     - +30.7 / +11.2 ps
     - +35.6 / +11.2 ps
   * - flat setup / hold between registers
     - +48.0 / +11.2 ps
     - +48.0 / +11.2 ps
   * - top's own drop check, VDD / VSS
     - 1.59% / 1.44%
     - 1.59% / 1.44%
   * - sign-off's drop at the top, VDD / VSS
     - 5.21% / 6.26% ("tool:" row)
     - 0.68% / 0.71% (pass)
   * - views that pass ``make views-compare``
     - 15 of 15
     - 15 of 15
   * - ``make engine-budgets``, least margin; ``scan_en`` shift maximum
     - 11.4 ps; 11.4 ps
     - 32.7 ps (``out_data`` minimum); 60.8 ps

The engine's layout is that of 1.2 but for its pins, so its figures are the
same. The top is a new layout: flat setup and the top's sign-off setup are
bound, as in 1.2, by ``s_axis_tvalid`` into the dispatch registers
(``u_dispatch.in_data[2]`` flat, ``in_data[22]`` at sign-off) through the
hold cells of the page data inputs, and the top's sign-off hold by
``s_axis_tdata[89]`` into ``u_dispatch.in_data[89]`` at FF. The top's cell
area grew by 6% while it has 747 fewer placed logic cells; the change was not
broken down by cause.

The drop, per rail and engine, as each solver's voltage file gives the
engine's entry (mV; ``scripts/ir_currents.py --voltage`` on the two release
builds; sign-off's 1.2 entry is the centre-line point where it drew the
whole current):

.. list-table::
   :header-rows: 1

   * - Engine
     - Sign-off VDD, 1.2 / 1.3
     - Sign-off VSS, 1.2 / 1.3
     - Own check VDD, 1.2 / 1.3
     - Own check VSS, 1.2 / 1.3
   * - ``u_engine_0``
     - 36.5 / 3.3
     - 36.9 / 3.0
     - 7.5 / 7.5
     - 8.7 / 8.7
   * - ``u_engine_1``
     - 34.6 / 3.6
     - 35.7 / 2.9
     - 9.5 / 9.5
     - 6.9 / 6.9
   * - ``u_engine_2``
     - 32.5 / 3.5
     - 26.0 / 2.8
     - 9.5 / 9.5
     - 7.0 / 7.0
   * - ``u_engine_3``
     - 33.5 / 3.4
     - 42.5 / 3.2
     - 7.6 / 7.6
     - 10.1 / 10.1
   * - ``u_engine_4``
     - 33.4 / 3.2
     - 39.8 / 3.7
     - 7.9 / 7.9
     - 8.1 / 8.1
   * - ``u_engine_5``
     - 35.6 / 3.5
     - 35.0 / 3.4
     - 8.8 / 8.8
     - 7.8 / 7.8
   * - ``u_engine_6``
     - 35.2 / 3.5
     - 24.8 / 3.4
     - 8.8 / 8.8
     - 8.0 / 8.0
   * - ``u_engine_7``
     - 32.5 / 3.3
     - 43.8 / 4.0
     - 11.1 / 11.1
     - 8.2 / 8.2
   * - worst of the rail
     - 36.5 / 4.7
     - 43.8 / 5.0
     - 11.1 / 11.1
     - 10.1 / 10.1

Sign-off's worst node of 1.3 is no longer an engine: 4.74 mV on VDD and 4.99
mV on VSS lie among the top's own cells, where sign-off's figure is the top
cells' drop at the workload's 5 mW.

Where the current now enters, in sign-off's current file of 1.3 (VDD), along
engine 7's M6 supply wire at y = 65.36 um: every sixth of its 69 M6-to-M7
vias, then the same vias in 1.2, in amperes::

    1.3: M6,508.6800,65.3600,M7,508.6800,65.3600,3.962e-05
         M6,521.6400,65.3600,M7,521.6400,65.3600,8.142e-06
         M6,534.6000,65.3600,M7,534.6000,65.3600,7.547e-06
         M6,547.5600,65.3600,M7,547.5600,65.3600,1.349e-05
         M6,560.5200,65.3600,M7,560.5200,65.3600,7.121e-05
         M6,573.3240,65.3600,M7,573.4800,65.3600,5.955e-05
         M6,586.4400,65.3600,M7,586.4400,65.3600,6.290e-06
         M6,599.4000,65.3600,M7,599.4000,65.3600,6.313e-06
         M6,612.3600,65.3600,M7,612.3600,65.3600,7.654e-06
         M6,625.3200,65.3600,M7,625.3200,65.3600,5.334e-05
         M6,638.2800,65.3600,M7,638.2800,65.3600,1.045e-04
         M6,651.2400,65.3600,M7,651.2400,65.3600,9.840e-06
    1.2: M6,508.6800,65.3600,M7,508.6800,65.3600,1.663e-06
         M6,560.5200,65.3600,M7,560.5200,65.3600,7.061e-06
         M6,586.4400,65.3600,M7,586.4400,65.3600,5.642e-05
         M6,638.2800,65.3600,M7,638.2800,65.3600,2.239e-06

In 1.3 the current enters all along the wire, unevenly (6 to 104 uA a via
in these lines); a line such as the sixth joins a via to its shape's centre
node (573.324 um). In 1.2 it entered near the centre line at x = 581.9 um. By sixth of the width
(``scripts/ir_currents.py`` on both release builds), engine 7 took 0.5, 1.6,
25.6, 70.6, 1.3 and 0.3 mA on VDD in 1.2, and 19.8, 13.3, 16.0, 21.9, 13.2
and 12.3 mA in 1.3; the own check's file of 1.3 gives 16.7, 15.3, 16.3, 15.4,
16.4 and 16.3 mA.

The landing checks (``.ci/run`` in a fresh clone with an empty HOME) passed at
commit 75aa831: 10 passed, 0 failed (run at low priority beside the release
run). The commits after 75aa831 change records, documents,
``tools/README.rst`` and ``scripts/ir_currents.py``, a report script that no
build or check step runs (it gained ``--voltage`` alone, for the table above).

Not run or not checked
----------------------

- Whether OpenROAD's solver gives each node line of a wide strap the whole
  strap's conductance was not traced; the evidence is the comparison above
  and the sheet estimate.
- The sheet estimate leaves out the vias and wires below M7 and the crowding
  of current at each feed point; the own check includes both.
- The views' pulse-width arcs are not compared with the layout.
- The top's mutation survivor (``reset_held`` in the code builder) and the
  engine's three survivors are as in 1.1.
