Measured timing views, derived engine budgets and release 1.1
==============================================================

Release 1.0 (commit dd090ea) timed the top against engine views whose arcs
missed the engine's own timing, and its engine constraints gave every port
364 ps and 0 ps. This record finds the cause of each wrong arc, replaces the
views' arcs with measured ones, derives the engine's budgets from the top's
paths, closes the top again on the new views, and gives the release run of
1.1.

The second arc
--------------

The router's model writer gives each output an early arc (with
``sdf_cond : "1'b1"``) and a late one. Scan enable is not the cause: the SS
view written with ``scan_en`` held at 0 was the same to the last digit, and so
were views written without port delays, without the reference pin, without
derates and with ideal clocks. Disabling timing through single cells found the
path: the late arc of ``out_keep[13]`` runs from ``u_encoder.u_out_drain.out_last``
through ``_3375_`` (INVx2, 16 loads), ``load_slew364`` (BUFx4), ``_3389_``
(NAND2) and ``load_slew526`` (BUFx3). ``load_slew364`` was also ``out_last``'s
port buffer, and the writer times each late arc with the other outputs at
their ``max_capacitance``. With ``out_last`` at its 184.32 fF limit, OpenROAD's
timer puts ``out_keep[13]`` near 800 ps (792.9 ps in the view, fall, 0 ps and
0.41 fF); with every other output at 6 fF the engine's own timing gives
440.7 ps. The same writer counted the port's own net into the load axis and
gave the driver's transition rather than the port's.

``make views-compare`` (new) times each view's level on its extracted layout
at and between the table indexes and compares every arc, with the tolerances
of doc/physical.rst. On the 1.0 views (figures are view less timer, ps):

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output
     - Transition
     - Setup
     - Hold
     - Points over tolerance
   * - engine SS
     - +366.6 / -9.1
     - -15.1
     - +0.5 / -0.9
     - +2.6 / -0.4
     - 5,452 of 138,852
   * - engine TT
     - +212.8 / -9.1
     - -14.8
     - +0.4 / -0.9
     - +1.7 / -0.4
     - 1,150 of 137,956
   * - engine FF
     - +136.8 / -8.8
     - -14.7
     - +0.3 / -0.6
     - +1.0 / -0.2
     - 1,182 of 136,996
   * - top SS
     - +2.3 / -25.4
     - -58.8
     - +1.1 / -525.4
     - +9.9 / -1.0
     - 53,930 of 328,752
   * - top TT
     - +1.6 / -16.2
     - -42.5
     - -392.5
     - +6.4
     - 33,086 of 326,920
   * - top FF
     - +1.3 / -12.1
     - -33.5
     - -316.9
     - +4.9
     - 21,761 of 324,384

The top's two reset inputs lost their ``set_max_delay -ignore_clock_latency``
bound in the router's view.

Fixes
~~~~~

- The engine's clock-tree stage gives every output whose net reaches other
  pins a BUFx4 of its own (57 ports in the release build, most of them
  ``out_data`` bits whose register also feeds the output drain).
- ``flow/view_arcs.tcl`` measures every arc in OpenROAD's timer, one corner
  and mode a session, and ``flow/view_liberty.py`` puts the arcs into the
  router's model, which keeps pins, capacitances and limits.
- The comparison found the first measured views 7.7 to 27.3 ps low on setup
  and hold: they had been measured without derates. The parent derates a
  view's delays but not its checks, so setup and hold now carry the level's
  own derates (then within 0.4 ps).
- OpenROAD's timer times a load set after the parasitics with the wires
  reduced for the earlier load (the first measurement read 444.7 ps for
  ``out_keep[13]`` at 1, 3 and 6 fF alike); the parasitics are now read again
  after each load.
- Between 140 and 162 fF the drivers leave their tables and the delay bends
  by 7 ps, which a table can't follow; the load axis now ends at 96 fF, where
  the ports' transition passes its 320 ps limit, and so does
  ``max_capacitance``.
- The top's views count a block's own insertion behind its clock pin in the
  clock tree arcs (the engines' registers, not their pins, were 148 ps off).
- Outputs read their arrival at the pin, since a slack leaves out the paths
  of a false path: the top's ``scan_out`` ports, false for setup in
  functional mode, had late arcs 40 ps low.

In the 1.0 SS view the late arc of ``out_keep[13]`` read 725.9 ps (rise) and
792.9 ps (fall) at 0 ps and 0.41 fF, where the engine's own timing gave
440.7 ps. In the SS view of the release build it reads 373.8 and 385.9 ps at
a 20 ps clock edge and 1 fF, and 426.2 and 427.0 ps at 24 fF; its early arc
reads 304.7 and 297.3 ps at 1 fF.

Engine budgets
--------------

Each engine port was timed flat on the 1.0 layout, and each budget is the
measured extreme with 25 ps (minimum) or 50 ps (maximum) allowed for a changed
top (doc/physical.rst, "Engine port budgets"). The top's paths exceed the
planned 364 ps on twelve of fifteen connected signals, up to 600 ps on
``in_data`` into engine 1. Against the new maximums the 1.0 engine failed its
own setup by 46.9 ps (``in_data[79]``, through 71 ps of hold cells).

Two failures followed the first rebuilt engine. Its sign-off failed hold in
shift mode by 3.4 ps (``rst_n`` to ``reset_n``), since the shift constraints
still gave the functional ports 0 ps; each group now keeps its functional
minimum there. ``scan_in[0]`` then reached a scan flop straight from its port,
which sign-off's ``port_buffers`` item fails; every input that reaches
anything but a buffer now gets one.

Hold cells on the shortest path of each engine input, counted in a timing
session at FF on each layout with its own constraints:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells
     - Inputs with any
     - Their delay, summed
   * - 1.0 (0 ps minimums)
     - 310
     - 136
     - 4,087 ps
   * - 1.1 (derived minimums, release build)
     - 143
     - 120
     - 1,879 ps

The cells left come from the engine's hold repair margin of 12 ps: on
``in_data[0]`` the router's timer read 36 ps of slack with them, 13 ps less
than OpenROAD's, and about 11 ps without them.

The top on measured views
-------------------------

The top was rebuilt on the measured views and budgets. The west branch takes
no clock lead any more, since the engines' outputs now arrive near 450 ps in
the views instead of up to 867 ps. Twice the ECO left M2 shorts among output
inverters placed together at the spine's south edge (x = 48.7 um); padding
and placing again the cells within 1.5 um of each short, then routing every
net of a moved cell, cleared them (in the release run, 2 shorts on 4 nets,
123 cells padded, 406 nets routed again).

Worst setup paths before and after, at SS (sign-off's reports; flat timing
with the M6 coupling bound):

.. list-table::
   :header-rows: 1

   * - Timing
     - 1.0 (dd090ea)
     - 1.1 (827f408)
   * - top sign-off
     - +2.1 ps, ``u_engine_5/out_keep[13]`` into ``u_merge.m_axis_tkeep[29]``,
       859.1 ps of it the view's arc
     - +47.3 ps, the input port ``s_axis_tvalid`` (360 ps budget) into
       ``u_dispatch.in_data[4]``; every path between registers has more
   * - flat, between registers
     - +4.8 ps, ``u_dispatch.in_data[42]`` into engine 1's
       ``u_link_in.beat_data[42]`` through three hold cells (103 ps)
     - +37.3 ps, inside the engines (the bit packer into the page SRAM);
       every top-to-engine path has more
   * - top sign-off, hold at FF
     - +11.1 ps
     - +9.0 ps, the input port ``s_axis_tdata[116]`` (0 ps minimum) into
       ``u_dispatch.in_data[116]``
   * - flat, hold at FF, ports included
     - +10.3 ps
     - +10.4 ps (+11.9 ps between registers)

The 1.0 path in the top's sign-off, with the engine's view in it::

     0.3677 ^ u_engine_5/clk (xpress_engine)
     0.8591    1.2268 v u_engine_5/out_keep[13] (xpress_engine)
     ... four inverters, OA21, NOR3, OAI21
               1.3998   data arrival time
                0.0021  slack (MET)

In 1.1 the engines' links are no longer among the top's worst paths at
sign-off; the worst is a page input port against its 360 ps budget::

     0.5633 ^ u_dispatch.in_valid[0]$_SDFF_PP0_/CLK (reference register)
     0.3600    0.9233 ^ input external delay
     ... input buffer, one hold cell, NAND2, OR2, inverters, OAI22, two hold cells
               1.2960   data arrival time
               1.3433   data required time
               0.0473   slack (MET)

Release run
-----------

A first release run, ``make signoff THREADS=8 SIGNOFF_JOBS=12
ENGINE_SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` with ``MAKEFLAGS=-j4`` in a
clean checkout of commit cf08c68 with an empty build folder, gave 21 steps
passed and 2 failed. Every view passed ``make views-compare`` (15 views,
between 120,768 and 289,720 points each). The top's sign-off failed on slew
at SS::

    fail slew/func/SS: 2 pins over; worst remap5315/A1 0.3233 ns (at most 0.32),
         load_slew6131/Y 0.3217 ns (at most 0.32)

An HB1xp67 that the repair at global route had put on a 35 um net drove it;
the ECO's repair remapped the gate at its end and then read the net on
estimated wires. The ECO now extracts after its routing, gives every buffer or
delay cell that drives a slew violation a BUFx4 and routes what moved (commit
13ed681; on the routed top of that run it resized ``load_slew6131`` and routed
4 nets, with no router violation). ``make engine-budgets`` failed on three
maximums, as above, and is now listed in ``signoff/pending``.

The release run of commit 827f408, the same command in a clean checkout with
an empty build folder, gave (long lines cut)::

    pass     engine-gds                0m48s
    pass     engine-final-picture      0m03s
    pass     engine-views              2m27s
    pass     top-route                 4m12s
    pass     top-gds                  13m45s
    pass     top-final-picture         0m04s
    pass     engine-signoff            8m38s  SIGNOFF PASS xpress_engine: 28 passed; not applicable: ...
    pass     engine-excerpt            0m00s
    open     top-signoff              23m22s  SIGNOFF OPEN xpress_top (not signed off): 28 passed; op...
    pass     top-excerpt               0m00s
    pass     engine-scan-shift         1m06s
    pass     top-scan-shift            1m58s
    pass     reset-fourstate           0m01s
    pass     engine-cells-report       0m00s
    pass     top-cells-report          0m01s
    pass     engine-check-floorplan    0m01s
    pass     top-check-channels        0m00s
    pass     top-ir                    0m02s
    pass     flat-timing               0m19s
    open     engine-budgets            0m34s  ENGINE BUDGETS FAIL: 3 faults, report build/budgets/bud...
    pass     views                     8m46s
    pass     views-readback            0m39s
    pass     views-compare            21m51s
    make signoff at commit 827f408: 21 pass, 2 open

The engine's sign-off gave SIGNOFF PASS (28 checks), and ``signoff run
--release`` on the same build SIGNOFF PASS with 29 checks; its figures are
those of the run of cf08c68 to the last digit. The top's sign-off gave
SIGNOFF OPEN, 28 checks passed and the drop open on its "tool:" row: setup
+47.3 ps at SS and hold +9.0 ps at FF, both past the aims of +20 ps and +8 ps,
the worst port register 12.3 ps from the mean clock arrival (19.9 ps in 1.0),
545.7 mW at TT. Flat timing of the real netlists with the M6 coupling bound
passed both modes: setup +37.3 ps at SS and hold +10.4 ps at FF, ports
included. The top's own drop check read 1.59% on VDD and 1.44% on VSS, as in
1.0.

The views' manifests name the commit with ``-dirty``, because sign-off's
``--record`` rewrites ``runs/signoff.csv`` in the checkout before the views are
written. The top was not run under ``--release``: with its drop item open it
fails there, as 1.0 did.

The landing checks (``.ci/run`` in a fresh clone with an empty HOME) passed at
commit 827f408: 10 passed, 0 failed (25 min 17 s of wall time, run at low
priority beside the release run).

Not run or not checked: the top under ``--release``; the views' pulse-width
arcs, which the comparison lists but does not compare; a combinational arc,
since no view has one; and a second round of the budgets on the re-closed top,
which would change the engine and then the top again.
