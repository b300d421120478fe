Raw-limit ECO and release 1.4
=============================

Release 1.4 moves the raw limit from 4,096 to 3,584 coded bytes, so that a
page which would need eight 512-byte sectors of the store goes out raw. It
was taken as a functional ECO on the routed 1.3 engine: the 1.3 sources and
flow scripts are unchanged, the change is a set of patches in
``eco/raw_limit/`` that make applies to a copy of the tree, and the layout
change is a script on the 1.3 database
(``flow/xpress_engine/eco_raw_limit.tcl``). The top's layout stays as
released. This record gives the patch's cone and targets, the ECO, the
sign-off of the four configurations and the release run.

The patch and the cases it moves
--------------------------------

The RTL patch changes the two constants of the code builder's decision
register. The model patch adds the limit beside the page size and gives the
case generator pages of exactly 3,584, 3,585 and 3,840 coded bytes; the engine
set keeps its 4,096 and 4,097 pages (both raw now), and the top set takes the
three new pages at its front. The code builder's unit vectors get eight
boundary cases. ``make eco-bench-13`` runs the patched benches and cases once
on the unpatched 1.3 RTL. The runs that fail must fail on exactly the pages
whose coded size lies between 3,585 and 4,096 bytes, and
``scripts/eco_moved_cases.py`` compares the two sets:

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases that fail on the 1.3 RTL
     - Coded sizes
   * - engine
     - pages 3, 4, 5 (in ``cases`` parts 0 and 1, ``back_to_back``,
       ``stalls`` seed 1, ``force_raw`` for the pages not forced there)
     - 3,585, 3,840, 4,096
   * - top
     - top pages 1 and 2 (``backpressure``, ``order``, ``misframe``,
       ``ctl_reset``, ``registers``, ``reset``), engine pages 3 to 5 in
       ``counters``
     - 3,585, 3,840; 3,585, 3,840, 4,096
   * - code builder, unit
     - cases 29, 54, 55, 56, 58, 59
     - 3,889, 3,585, 3,840, 4,096, 3,585, 3,586

No page of 3,584 or 4,097 bytes and no forced page failed. The script printed
``MOVED CASES MATCH``; it was seen to fail on the patched RTL's logs (every
expected case missing) and on a model whose limit was 3,585 (four unexpected
failures). On the patched RTL all benches pass: engine 10 of 10 runs, top 9
of 9, unit bench 61 cases, model tests 53.

The cone
--------

``scripts/eco_cone.py`` compares the 1.3 and patched netlists, both from
synthesis with the 1.3 settings. Gate and net names differ throughout, so
each register input's cone is compared by structure, and each cone that
differs is simulated on 8,192 random vectors at its named leaves in both
netlists:

.. code-block:: text

   register inputs and output ports compared: 6425
   cones that differ in structure: 4641, in function on 8192 random vectors: 14
   changed register inputs: 14          (coded_size[12:0] and raw, D)
   new cone: 26 cells, 26 nets, 31 leaves
     13 OAI22xp5, 2 AND4x1, 2 INVxp67, 2 NAND2xp5, 2 OR2x2,
     1 AND3x1, 1 AO21x1, 1 NAND4xp25, 1 OAI21xp5, 1 OR4x1
   old cone of the same inputs: 27 cells

Random vectors can miss a difference that shows on few inputs; the equivalence
proof of the ECO'd engine against the patched RTL closes that gap.

The ceilings of the engine's ``frozen`` figures were written from this report
into *Raw-limit ECO*, "Targets", before the ECO's first sign-off run:
``cells_added`` 52 (2 x 26), ``cells_removed`` 54 (2 x 27),
``nets_rerouted`` 142 (2 x (26 + 31 + 14)), ``cells_moved`` 0. One trial of
the frozen check alone on a scratch configuration had run before, to learn
whether fill counts (it does not); it read 26, 25 and 88.

The ECO
-------

The stage reads the filled 1.3 engine, takes out its 49,108 fillers, adds the
cone, moves the 14 D pins onto it, sweeps what then drives nothing, legalizes
the new cells with every 1.3 cell locked, repairs with the 1.3 cells marked
don't-touch, routes the changed nets, and fills the rows again. Lines of its
log in the release run:

.. code-block:: text

   patch: 26 cells, 26 nets, 14 register inputs
   fillers taken out: 49108
   start, corner ss: setup WNS 57.9, hold WNS 24.7 ps
   start, corner ff: setup WNS 168.4, hold WNS 9.5 ps
   swept 25 dead cells and 25 empty nets      (24 gates of the old cone and load_slew340)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   nets with changed pins: 60
   [INFO DRT-0199]   Number of violations = 13.    (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   antenna faults after routing: 0
   fillers of 1.3 put back: 49073; taken out under new cells: 35
   [INFO DPL-0001] Placed 70 filler instances.
   router violations after the ECO: 0
   ECO: cells added 26, removed 25, resized 0, moved 0; nets with new wires 60
   final, corner ss: setup WNS 57.7 TNS 0.0, hold WNS 24.6 TNS 0.0 ps
   final, corner ff: setup WNS 168.3 TNS 0.0, hold WNS 9.5 TNS 0.0 ps

No hold or setup repair was needed: the new paths run from the code builder's
own registers through two to five gates, and the worst new hold path had
about 42 ps at FF in the router's timer. ``make eco-engine``, the patched
synthesis and the cone included, took 20 s in the release run.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Kept
     - Figures
     - Verdict
   * - engine (``xpress_engine_eco``)
     - ports, pins, pin order, outline, placement (with the 25 swept cells
       named under ``except``), clock tree
     - cells added 26, removed 25, resized 0, moved 0; nets rerouted 88
     - pass, every goal met
   * - top (``xpress_top_eco``)
     - everything the check offers, every layer
     - none: the check stops with "frozen.start is the final layout itself"
     - "tool:" rows; ``make eco-top-frozen`` finds the DEF equal to 1.3's

The router rerouted 28 nets beyond the 60 whose pins changed, neighbours of
the new wires.

DRC windows
-----------

Sign-off's deck runs on 39 of the engine's 195 windows of about 10 um.
``scripts/eco_drc_windows.py`` places each window from the gates in its
stream and counts the added cells in it:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows holding added cells
     - Added cells in them
   * - ECO sign-off in the release run
     - (88.6, 49.8)-(98.5, 59.8) with 7, (88.6, 39.9)-(98.5, 49.8) with 17
     - 24 of 26
   * - deck alone, ``--seed 2``
     - (88.6, 39.9)-(98.5, 49.8) with 17
     - 17 of 26
   * - deck alone, ``--seed 3``
     - none
     - 0 of 26
   * - deck alone, ``--seed 4``
     - (88.6, 49.8)-(98.5, 59.8) with 7
     - 7 of 26
   * - deck alone, ``--seed 5``
     - (78.8, 59.8)-(88.6, 69.8) with 1, (78.8, 49.8)-(88.6, 59.8) with 1
     - 2 of 26

The two cells outside the release run's windows,
``eco_u_code_builder__07546_`` at (84.35, 66.96) um and
``eco_u_code_builder__11975_`` at (88.34, 57.78) um, lie in the windows west
of them, which the draw of ``--seed 5`` holds. Together the two draws cover
all 26 added cells, and every deck run passed. The seeded runs read the ECO
GDS of the working build, streamed from a DEF with the same sha256 as the
release run's; the two streams are equal record by record apart from the
date fields of their library and structure headers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release run r16)
     - 1.4 (this release run)
   * - engine setup, hold (sign-off)
     - +59.6 ps, +9.4 ps
     - +58.7 ps, +9.3 ps
   * - engine power, drop (VDD, VSS)
     - 67.54 mW; 0.77%, 0.78%
     - 67.55 mW; 0.77%, 0.78%
   * - engine placed cells
     - 30,364
     - 30,365
   * - engine DRC windows; violations
     - 39 of 195; 0
     - 39 of 195; 0
   * - top setup, hold (sign-off)
     - +39.6 ps, +10.1 ps
     - +39.6 ps, +10.1 ps
   * - top power; drop by sign-off, by own check
     - 545.7 mW; 0.68%/0.71%, 1.59%/1.44%
     - 545.7 mW; 0.68%/0.71%, 1.59%/1.44%
   * - flat setup, hold
     - +35.6 ps, +11.2 ps
     - +35.6 ps, +11.2 ps
   * - engine budgets, least margin
     - 32.7 ps (``out_data`` minimum)
     - 38.1 ps (``out_data`` minimum)
   * - ``scan_en``, ``scan_in``, ``scan_out`` shift maxima, margin
     - 60.8, 77.3, 114.9 ps
     - 59.6, 76.2, 108.2 ps
   * - views against each level's own timing
     - 15 of 15 pass
     - 15 of 15 pass

The engine's port budgets pass on every port in both, but the engine's own
slack at its outputs moved by up to 9 ps while every flat path stayed the
same. On ``out_data[91]``, the minimum's worst bit, launch, arrival and the
required time's clock arrival agree within 0.6 ps, and the difference lies in
the clock reconvergence credit of the engine's own check, -9.69 ps in 1.3 and
-3.69 ps in 1.4, so the engine alone reads 26.0 ps where 1.3 read 31.4 ps
and the margin to the top's path grows from 32.7 to 38.1 ps. The sign-off
setup and hold of the engine moved by 0.9 and 0.1 ps. Why the credit changed
was not traced; no clock net was rerouted (the DEFs differ in 37 nets' wiring,
none a clock net, and 26 new nets).

The release run
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 ENGINE_SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` with ``MAKEFLAGS=-j4``, in a clean clone of
``543862d`` with an empty build folder, took 2 h 51 min 52 s and ended with
"make signoff at commit 543862d: 45 pass, 1 open". Its final DEFs of the 1.3
engine and top have the sha256 of the 1.3 release run's (r16). The steps of
1.3 gave its figures again, and the ECO's steps:

.. code-block:: text

   pass     eco-tree                  0m08s
   pass     eco-bench-13              0m52s
   pass     eco-engine                0m20s
   pass     eco-gds                   0m17s
   pass     eco-views                 3m12s
   pass     eco-top-gds               0m48s
   pass     eco-handoff               9m18s
   pass     eco-views-readback        0m43s
   pass     eco-views-compare        26m53s
   pass     eco-abstract-check        0m04s
   pass     eco-engine-signoff       10m34s  SIGNOFF PASS xpress_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass     eco-engine-excerpt        0m00s
   open     eco-top-signoff          30m19s  SIGNOFF OPEN xpress_top_eco (not signed off): 28 passed; open: frozen, goals; ...
   pass     eco-top-excerpt           0m00s
   pass     eco-top-frozen            0m00s
   pass     eco-equivalence           0m05s
   pass     eco-engine-scan-shift     0m29s
   pass     eco-top-scan-shift        1m34s
   pass     eco-reset-fourstate       0m01s
   pass     eco-engine-cells-report   0m00s
   pass     eco-top-ir                0m06s
   pass     eco-flat-timing           0m16s
   pass     eco-engine-budgets        0m26s

Each configuration then ran once more with ``--release`` and its own
``--out``, in the same clone: the 1.3 engine gave SIGNOFF PASS (29 passed),
the 1.3 top SIGNOFF PASS (30), the 1.4 engine SIGNOFF PASS (30). The 1.4 top's
``--release`` run was cut off in its DRC step when the machine was replaced;
it was run in the repeat below.

The view manifests of both releases name ``543862d`` without "-dirty". The
commits after ``543862d`` change records, documents and pictures, add
``scripts/eco_picture.py`` with its target ``make eco-picture`` (a picture,
which no check reads), and let ``scripts/eco_drc_windows.py``, a report that
no build or check step runs, list the cells outside the windows.

Repeat on a new machine, and the 1.4 top under ``--release``
-------------------------------------------------------------

The machine was replaced after the release run and its build folders were
lost. On 2026-12-21 the same clone of ``543862d``, with an empty build folder,
ran ``make signoff`` again with the settings above. Every hand-off view of
both releases came out with the sha256 of the manifests in
``signoff/reports/``, except the four GDS files. Those have the same sizes
and other hashes. A GDS carries the time it was written, but the files were
not compared record by record, since the first run's were lost. The steps that
ran repeated the figures of the first run: engine SIGNOFF PASS (28 checks,
setup +59.6 ps, hold +9.4 ps), top SIGNOFF PASS (29, +39.6 ps, +10.1 ps), 1.4
engine SIGNOFF PASS (29, +58.7 ps, +9.3 ps), flat timing +35.6 ps and
+11.2 ps, views-compare 15 of 15 for each release, ``MOVED CASES MATCH``,
and the abstract equal to 1.3's.

Two steps did not repeat:

- ``top-scan-shift`` failed. While the simulator's build compiled the engine
  model, the C++ compiler stopped with "internal compiler error: Bus error"
  on three objects. They read the model's precompiled header while the same
  build was still writing it. No simulation was built, so no chain was
  shifted. Run again alone in the failed build's folder, the step looped: the
  simulator's hierarchical build ran its verilation again and again, and it
  was stopped after 17 minutes. With that folder removed it passed:
  "SCAN SHIFT PASS: 36 chains of the top" in 186 s.
- The run was stopped once ``eco-engine-excerpt`` had passed, so that the 1.4
  top could run under ``--release`` alone on twelve cores. ``eco-top-signoff``
  and the steps after it were not run again. Their figures are those of the
  first run.

``signoff run signoff/xpress_top_eco.toml --release -j 12`` then gave, in
48 min 34 s:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 19 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        2 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xpress_top_eco: run once with --record, and commit it
   SIGNOFF FAIL xpress_top_eco (not signed off): 28 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, faults

This is the retry of the "tool:" rows. Sign-off 1.6d still stops on a final
DEF equal to its start, and the four goals that read the check's figures fail
with it. Under ``--release`` an open row counts as failed. The ``record``
failure comes from the stop above: the clone's ``runs/signoff.csv`` had no
row for ``xpress_top_eco``, because the ``--record`` run of that
configuration was not repeated. The rows of the first run stand in the
record commit. The other 28 checks passed with the first run's figures:
setup +39.6 ps, hold +10.1 ps, 545.7 mW, DRC and LVS clean.

What was not run, and weaknesses
--------------------------------

- The 1.4 top is not signed off: its ``frozen`` check cannot run on a DEF
  equal to its start, and its configuration stays SIGNOFF OPEN (tool rows).
- Two added cells lie outside the DRC windows drawn (see above).
- The cone's functional comparison is by random simulation; only the
  equivalence proof shows that nothing was missed.
- The patched benches print only their first errors, so ``eco-bench-13``
  judges failing runs by per-page lines.
- The three new top pages displace three 1.3 pages from the back-pressure
  run of the patched top bench.
- ``scripts/scan_shift.py`` builds the simulation with parallel jobs in a
  folder that it does not clear. In the repeat, one build stopped with a
  compiler bus error on a precompiled header that was still being written,
  and a rebuild in the same folder looped. Both were seen once. Neither is
  fixed. A failed build fails the step, but a loop does not end by itself.
- The 1.4 top's ``--release`` run and the repeat's steps ran on the
  repeat's build. The first run's own checks after ``eco-top-signoff`` were
  not repeated.
