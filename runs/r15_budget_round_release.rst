Engine port budgets that hold, and release 1.2
==============================================

Release 1.1 (commit 827f408) signed the engine off against port budgets
derived from the 1.0 top, while the top re-closed in 1.1 took longer paths
than three of them: ``in_last`` by 89.6 ps, ``stat_raw`` by 39.2 ps and
``in_ready`` by 11.0 ps (``make engine-budgets``, listed in
``signoff/pending``). This record finds why the top's side grew, derives the
budgets again as a scripted step, closes the top against views that carry
the budgets, and gives the release run of 1.2. It changes no RTL, testbench
or locked file.

Why the three maximums grew
---------------------------

The paths come from flat timing of the 1.1 release build (the real netlists
of both levels, the M6 coupling bound, SS), split at the engine's pin and
counted from each engine's mean clock arrival, as in *Physical design*,
"Engine port budgets". The 1.0 figures are those of the first derivation
(that layout is not kept):

.. list-table::
   :header-rows: 1

   * - Signal
     - Worst path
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
     - engine 1 to ``u_counters.raw_count[2]``
     - +19.4 / -7.4
     - 31.0 / 41.7
     - 356.2 / 403.3
     - 367.7 / 452.5
   * - ``in_ready``
     - engine 3 to ``u_slice_east.in_ready[1]``
     - +0.6 / -10.1
     - 60.1 / 60.8
     - 232.2 / 276.1
     - 291.6 / 347.0

The clocks moved by 11 to 32 ps earlier against the engines' means, since 1.1
dropped the west branch's lead; that helped ``in_last`` and cost the two
outputs. The rest grew on the top's side. The 1.1 path of ``in_last`` (SS,
delays and times in ps, clock tree cut)::

    561.3 ^ u_dispatch.in_last$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_R)
    161.2  724.5 v u_dispatch.in_last$_SDFF_PP0_/QN   14.7 fF, 105.2 ps slew
     91.2  830.8 ^ _3206_/Y (INVx3_ASAP7_75t_R)        25.1 fF, 152.3 ps
     54.5  913.6 v rebuffer1878/Y (INVx2_ASAP7_75t_SL) 16.3 fF
     49.6  980.9 ^ rebuffer1879/Y (INVx4_ASAP7_75t_SL) 25.1 fF, to 3 engines
     26.5 1007.3 ^ u_engine_5/port_buffer2409/A        127.1 ps slew at the pin

The dispatch register sits in the west strip at (27.6, 186.0) um and its first
inverter at (66.0, 165.0) um, 60 um of wire away; the three inverters carry
the line about 270 um to engines 0, 1, 4 and 5. Behind the pin engine 5 needs
about 130 ps (port buffer, AND2, AOI21), so the path kept 189.7 ps of flat
slack, the top's own timing on the measured view saw that room, and nothing
in the top's flow kept the path short. ``stat_raw`` and ``in_ready`` took 44 to 47 ps more spine
on the way to the counters and the east slice for the same reason: the top
never timed them against the budgets.

What was changed
----------------

- ``make engine-budgets-derive`` derives the budgets and writes
  ``constraints/xpress_engine.budgets.tcl`` (both engine constraint files
  source it) and ``signoff/xpress_engine.budgets.toml`` (sign-off's port
  entries, included by the engine's configuration), both generated and
  saying so. ``make engine-budgets``, a step of ``make signoff``, only
  checks, and also fails when the constraints do not give the committed
  value of a port. A maximum is now held to what the engine's own paths
  behind the port take (the engine's slack with the port delay at 0 ps, with
  27 ps of setup uncertainty) instead of to the planned 364 ps, which had
  left ``in_ready`` with 17 ps of allowance.
- The budgets were derived again from the 1.1 release build, for every signal
  (commit eb464e0). The engine's paths take every new maximum with room
  (``in_last`` up to 704.3 ps against 565 ps; the least room 38.9 ps, on
  ``out_ready``), while the top's side crosses the spine (``in_last``: 270 um
  from the west strip), so the time goes to the top. The reasons stand in *Physical design*, "Second
  round (release 1.2)".
- The top's layout flow reads budget views of the engine (commit 9726a12):
  ``flow/view_liberty.py --budgets`` holds each arc of the measured view to
  its port's budget, less the top's uncertainty and derates. The top's
  placement, repair and ECO then keep each port path within the budget.
  Sign-off and flat timing still read the measured views.
- The engine, its views and the top were built again.

The check on the 1.1 top
------------------------

With the 1.1 budgets written into the budgets file (``runs/r15/budgets_1.1.tcl``)
and the 1.1 release build, the new check fails as the old one did
(``runs/r15/budgets_1.1.txt``)::

    func: the engine's own timing against the flat paths (ps)
      signal           side   budget  top path   margin     own ...
      in_last          max       425     514.7    -89.6   279.3
      in_ready         max       345     356.0    -11.0   200.4
      stat_raw         max       420     459.2    -39.2   231.9
      fault: func in_last max: the engine's own timing is looser than the flat path by 89.6 ps
      fault: func in_ready max: the engine's own timing is looser than the flat path by 11.0 ps
      fault: func stat_raw max: the engine's own timing is looser than the flat path by 39.2 ps
    ENGINE BUDGETS FAIL: 3 faults, report ...

On the release build of 1.2, a scratch copy of the functional constraints
with the ``in_data`` maximum written as 600 ps instead of the budget made the
check fail on that port alone (``fault: func in_data max: the constraints give
600.0 to 600.0 ps, the committed budget 620 ps``, exit status 2 from make).
The derivation's guard was run once with the maximum allowance raised to
300 ps in a Python session: it stopped on every maximum past the engine's
room (``in_data``: 810 ps against 684.2 ps) and wrote no budgets file.

What failed on the way
----------------------

The first rebuild of the top on budget views passed the budget check, but
its sign-off read hold at FF of +6.1 ps, under the 8 ps aim, and flat timing
+7.9 ps, on the page input ports into the dispatch registers
(``s_axis_tdata[46]`` to ``u_dispatch.in_data[46]``). The ECO's own timer read
the same path at +12.2 ps: sign-off takes a reference register for the port
budgets whose clock arrives 3.5 ps earlier (``u_dispatch.in_valid[4]``
against ``u_counters.framing_errors[25]``), and drives the clock port. The
ECO's hold margin went from 12 to 16 ps (commit 0b27a51); the next build read
+9.0 ps at sign-off and +11.2 ps flat. The extra hold cells cost setup on the
same inputs: flat setup at SS is bound by ``s_axis_tvalid`` into
``u_dispatch.in_data[50]`` through two hold cells (74.2 and 32.4 ps), at
+30.7 ps, against +44.0 ps before.

The 1.2 path of ``in_last`` into engine 5 (SS)::

    561.3 ^ u_dispatch.in_last$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     69.3  630.7 ^ u_dispatch.in_last$_SDFF_PP0_/QN    1.4 fF
     46.1  676.8 ^ rebuffer1859/Y (BUFx2_ASAP7_75t_L)
     46.2  723.0 v rebuffer1861/Y (INVx1_ASAP7_75t_SL)
     51.2  774.2 v rebuffer7095/Y (BUFx3_ASAP7_75t_SL)
     90.2  864.4 v rebuffer4216/Y (BUFx4_ASAP7_75t_R)
     94.9  959.3 v u_engine_5/port_buffer2701/Y (BUFx2_ASAP7_75t_R)

The register now drives a buffer beside it, and the line has four stages.
The worst ``in_last`` path is now engine 7's, from the east slice, at
440.5 ps (launch clock +48.6, clock-to-output 116.3, spine 275.6).

The two rounds
--------------

Top path is the port delay at which the engine's own check would read the
flat slack (a maximum holds when the top path is below it, a minimum when
above); margin is the room left, with the allowance in brackets. Scan minima
are the same in both modes and stand once.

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

Every bound holds. The least margin is 11.4 ps, on the shift maximum of
``scan_en``, whose top path grew by 29 ps: the budget views carry the
functional mode only, so the scan ports' shift maxima are held by the check
alone. In functional mode the least is 34.7 ps (``out_data`` minimum).
Deriving once more from the 1.2 top would tighten several maximums
(``in_last`` to 495 ps) and change the engine again; nothing binds, so it is
not done.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=12 ENGINE_SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` with ``MAKEFLAGS=-j4``, in a clean checkout of commit
08025f1 with an empty build folder, took 80 min 28 s and gave (long lines
cut)::

    pass     engine-gds                1m03s
    pass     engine-final-picture      0m05s
    pass     engine-views              3m17s
    pass     top-route                 2m30s
    pass     top-gds                   2m41s
    pass     top-final-picture         0m05s
    pass     views                     8m01s
    pass     views-readback            0m58s
    pass     views-compare            23m51s
    pass     engine-signoff            8m36s  SIGNOFF PASS xpress_engine: 28 passed; not applicable: ...
    pass     engine-excerpt            0m00s
    open     top-signoff              25m17s  SIGNOFF OPEN xpress_top (not signed off): 28 passed; op...
    pass     top-excerpt               0m00s
    pass     engine-scan-shift         0m38s
    pass     top-scan-shift            2m00s
    pass     reset-fourstate           0m01s
    pass     engine-cells-report       0m00s
    pass     top-cells-report          0m01s
    pass     engine-check-floorplan    0m01s
    pass     top-check-channels        0m00s
    pass     top-ir                    0m04s
    pass     flat-timing               0m27s
    pass     engine-budgets            0m39s
    make signoff at commit 08025f1: 22 pass, 1 open

The final DEF of each level is the same file, by its sha256, as that of the
working build on which the figures above were first read. The views were
written before sign-off, and both manifests name commit 08025f1 without
``-dirty``. ``signoff run signoff/xpress_engine.toml --release`` on the same
build gave SIGNOFF PASS, 29 checks passed (the record check among them,
against the figures that the release run wrote).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (827f408)
     - 1.2 (08025f1)
   * - engine setup at SS / hold at FF, sign-off
     - +32.9 / +10.6 ps
     - +59.6 / +9.4 ps
   * - engine drop, VDD / VSS
     - 0.64% / 0.56%
     - 0.77% / 0.78%
   * - engine synthesis / placed logic cells
     - 26,615 / 30,424
     - 26,653 / 30,364
   * - engine power at TT
     - 67.5 mW
     - 67.5 mW
   * - top setup at SS / hold at FF, sign-off
     - +47.3 / +9.0 ps
     - +37.2 / +9.0 ps
   * - top's worst port register from the mean, functional, SS
     - 12.3 ps
     - 13.8 ps
   * - top placed logic cells, cell area
     - 11,296, 1,550.6 um2
     - 12,189, 1,469.7 um2
   * - SLVT share of instances, engine / top
     - 1.6% / 18.7%
     - 2.7% / 26.8%
   * - top power at TT
     - 545.7 mW
     - 545.5 mW
   * - flat setup at SS / hold at FF, ports included
     - +37.3 / +10.4 ps
     - +30.7 / +11.2 ps
   * - flat setup / hold between registers
     - not recorded
     - +48.0 / +11.2 ps
   * - top's own drop check, VDD / VSS
     - 1.59% / 1.44%
     - 1.59% / 1.44%
   * - sign-off's drop at the top, VDD / VSS ("tool:" row)
     - 5.21% / 6.27%
     - 5.21% / 6.26%
   * - views that pass ``make views-compare``
     - 15 of 15
     - 15 of 15
   * - ``make engine-budgets``
     - fails on 3 maximums
     - passes, 11.4 ps left at least

Flat setup is bound by ``s_axis_tvalid`` into ``u_dispatch.in_data[50]``
through the hold cells of the page data inputs (above), and the top's sign-off
setup, +37.2 ps, by the same path against the port's 360 ps budget. The top's sign-off
hold, +9.0 ps, is bound by ``s_axis_tdata[46]`` into ``u_dispatch.in_data[46]``
at FF.

The drop row was tried again with the installed sign-off 1.6d on the 1.1
release build (``signoff run --only ir``): 5.2091% on VDD and 6.263% on VSS,
the same model and figures, so the row stays with its "tool:" reason.

The landing checks (``.ci/run`` in a fresh clone with an empty HOME) passed
at commit 08025f1: 10 passed, 0 failed (16 min 28 s, run at low priority
beside the release run).

Not run or not checked
----------------------

- The top under ``--release``: with its drop item open it fails there, as
  in 1.0 and 1.1.
- The budget views themselves are not compared with anything: they are
  meant to differ from the measured views, and only the top's layout flow
  reads them. The check that the top holds the budgets is ``make
  engine-budgets`` on the flat design.
- The scan ports' shift maxima are held by the check alone (the least
  margin of the round, 11.4 ps on ``scan_en``), since the budget views carry
  the functional mode.
- The views' pulse-width arcs are not compared with the layout.
- The top's mutation survivor (``reset_held`` in the code builder) and the
  engine's three survivors are as in 1.1.
