Top margins, flat port budgets and the release run
==================================================

The top of commit 55c4f5a signed off with every check but the drop, at
+0.8 ps of setup (SS) and +5.1 ps of hold (FF). Its flat timing failed on port
paths only. This record reads the top's worst paths by class, gives what limits
each class, and the fixes that went into the layout of the release run.

Paths by class
--------------

The layout of commit dc467da is the layout of 55c4f5a rebuilt (sign-off's
slack check read the same +0.794 ps and +5.141 ps). A timing session on
sign-off's own layout and parasitics, with the engines as their views, sorted
every endpoint within 150 ps by where its path starts and ends. Ports to
ports and register-to-port paths are left out below: none came within 71 ps.

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Setup at SS, worst (ps)
     - Endpoints under 150 ps
     - Hold at FF, worst (ps)
   * - engine 5 into the west logic (merge)
     - +0.8
     - 199
     - over 150 (engine 4 into the merge: +37.8)
   * - engines 3 and 7 into the spine slice
     - +34.3
     - 6
     - over 97
   * - west logic into engine 5 (``out_ready``)
     - +35.5
     - 26
     - over 150
   * - page input ports into the dispatch
     - +44.9
     - 251
     - +11.2
   * - west logic into engine 1
     - +71.8
     - 18
     - over 99
   * - west logic to west logic
     - +68.6
     - 15
     - +10.8 (shift paths into scan inputs)
   * - scan inputs into the west logic
     - false path for setup in ``func``
     -
     - +5.1 (``scan_in[34]`` to ``u_merge.m_axis_tdata[32]/SI``)
   * - AXI4-Lite ports into the CSR
     - over 150
     -
     - +12.3
   * - spine slice to spine slice
     - over 150
     -
     - +12.9 (shift paths)

At TT no setup path came within 150 ps, and hold was +13.6 ps at the worst
(``scan_in[34]`` again).

What limits each class
----------------------

**Engine 5 into the merge.** The worst path runs from ``u_engine_5/clk`` to
``u_merge.low_keep[13]``, the same bit into ``m_axis_tkeep[29]``, and bits 9,
11, 25 and 27 alike::

     367.4 ^ u_engine_5/clk (xpress_engine)
   859.1 1226.5 v u_engine_5/out_keep[13] (xpress_engine)
   ... four inverters over 270 um of spine, OA21, NOR3, OAI22
         1394.6   data arrival time
         1395.4   data required time
            0.8   slack (MET)

The link itself takes 168 ps; the 859 ps is the engine view's clock-to-output
arc. The router's timing model writes a second arc on every output, and for
``out_keep[13]`` it reads 725.9 to 977.1 ps where the engine's own timing puts
the output 366.2 ps after the clock edge, from two flops (tools/README.rst,
"Engine timing views"). Flat, with the engine's netlist in place of its view,
the same register is reached with +148.4 ps. The class is bound by the view,
not by the spine.

**West logic into engines 1 and 5.** Flat, with the M6 coupling bound, the
design's worst path between registers is the page link into engine 1:
``u_dispatch.in_data[42]`` to ``u_engine_1/u_link_in.beat_data[42]`` at
+5.4 ps (engine 5's copy +6.7 ps). On the top's side an INVx1 (101.2 ps) and
a BUFx2 (161.6 ps) drive the spine wire, and inside the engine the port buffer
takes 113.3 ps and three hold delay cells 103 ps. The views read the same path
at +71.8 ps: they carry no coupling bound and no part of the wire inside the
engine, so the router's repair never worked on it. ``out_ready`` of engine 5
(``u_merge.serve[5]`` through the AND2x2 of ``west_ready``) is +35.5 ps in
the views and +31.4 ps flat.

**Port inputs and hold.** The page input ports reach the dispatch with 44.9 ps
of setup; they count from the reference register of the top's own timing.
Hold at FF is bound by ``scan_in[34]``, which the router's timer read at 8.6 ps
where sign-off read 5.1 ps, so a 5 ps hold margin in the ECO was too small.

**Clock delay lent by the ECO.** Since runs r11 the ECO lent no delay cell to
any register (``delay cells lent to engine links: 0``). It counted every
register in the fan-out of an input as a port register, and ``scan_en``
reaches every scan flop, so 1,559 of the top's registers were port registers
and took no delay.

Trials
------

Each trial ran in a copy of the flow from the routed top of dc467da.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router's timer, SS setup / FF hold (ps)
     - Sign-off slack check, setup / hold (ps)
     - Flat, setup / hold between registers (ps)
     - Router violations
     - Taken
   * - engine views from OpenROAD's model writer
     - +64.3 / +10.4
     - not run
     - -30.8 / +10.3
     - 0
     - no: the engines were clocked about 38 ps late
   * - ECO setup margin 40 ps
     - +18.2 / +12.3
     - not run
     - not run
     - 14 shorts at the spine mouth
     - no
   * - setup margin 45 ps at global route
     - +8.9 / +12.2
     - -2.1 / +10.7
     - +59.8 / +10.3
     - 0
     - no: the view-bound keep paths got worse
   * - the same, with delay lent past the scan ports
     - +14.7 / +12.6
     - +2.7 / +10.6
     - not run
     - 2 shorts at the spine mouth
     - no
   * - setup margin 45 ps at global route, delay lent, shorts rerouted
     - +13.7 / +12.6
     - not run
     - not run
     - 1 short at the spine mouth
     - no
   * - delay lent past the scan ports, hold margin 12 ps, shorts rerouted
     - +5.8 / +12.6
     - +2.1 / +11.1
     - +4.8 / +10.3
     - 0
     - yes, commit 4c7ca6f

The taken layout lends one HB1xp67 each to ``u_merge.low_keep[9]`` and
``low_keep[13]``. The port registers ``m_axis_tkeep[29]`` and ``[25]``, on the
same bits, stand 21 ps after the mean clock arrival; one more delay cell
(about 28 ps) would put them past sign-off's port-skew bound of 45.45 ps, so
they keep their clock and bound setup at about +2 ps. Twice the ECO's router
left shorts on M2 and M4 at x = 48.5 to 48.8 um, the first sites east of the
cut rows of the spine mouth; the ECO now routes the nets of a short again from
scratch, up to twice, which cleared the one short of the taken trial.

The aim of +20 ps of setup at sign-off is not met. It is bound by the engine
view's second clock-to-output arc on ``out_keep`` (about 490 ps above any path
of the engine) into registers that sit at the ports. Flat timing of the real
netlists puts the same paths above +100 ps, and its own worst path between
registers (the page link into engine 1) at +4.8 ps. Moving the west branch
later would help the view and hurt that flat path one for one. The trial with
a 45 ps setup margin at global route took that flat path to +59.8 ps, which
shows the room there, but lost 2.9 ps on the view-bound paths.

Flat port budgets
-----------------

Flat timing now counts port budgets from the register that the top's own
timing takes as reference (``u_counters.framing_errors[17]`` for ``clk``,
``u_csr.aw_addr[8]`` for ``ctl_clk`` on dc467da), instead of the flat mean,
which fell about 125 ps before the west registers (runs r12). On dc467da the
reference's clock arrived 557.0 ps flat and in the top's own timing, against a
mean of 541.3 ps, and flat timing passed in both modes (setup +5.4 ps at SS;
hold +7.3 ps at FF with ports, +10.3 ps between registers). A reference file
naming a register that does not exist failed the run.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=12 ENGINE_SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit dd090ea with an
empty build folder, and ``signoff run --release`` followed on both levels. A
first such run at 98fe0cb gave the same figures and listed the views'
read-back as failed although it had passed: ``make signoff`` looked for
another verdict line than the read-back prints. dd090ea fixes that line and
the text of the drop row, and the run was made again. Its summary (the drop
row's text shortened)::

   pass     engine-gds                0m57s
   pass     engine-final-picture      0m03s
   pass     engine-views              0m09s
   pass     top-route                 4m18s
   pass     top-gds                  14m09s
   pass     top-final-picture         0m08s
   pass     engine-signoff            8m56s  SIGNOFF PASS xpress_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass     engine-excerpt            0m00s
   open     top-signoff              25m56s  SIGNOFF OPEN xpress_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record; pending: xpress_top:ir (tool: ...)
   pass     top-excerpt               0m00s
   pass     engine-scan-shift         1m19s
   pass     top-scan-shift            1m56s
   pass     reset-fourstate           0m01s
   pass     engine-cells-report       0m00s
   pass     top-cells-report          0m01s
   pass     engine-check-floorplan    0m01s
   pass     top-check-channels        0m00s
   pass     top-ir                    0m04s
   pass     flat-timing               0m18s
   pass     views                     0m28s
   pass     views-readback            0m35s
   make signoff at commit dd090ea: 20 pass, 1 open

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (55c4f5a)
     - Release (dd090ea)
   * - top setup at SS (ps)
     - +0.8
     - +2.1
   * - top hold at FF (ps)
     - +5.1
     - +11.1
   * - worst port register from the mean at SS (ps)
     - within 45.45
     - 19.9
   * - flat timing, setup / hold with ports (ps)
     - -50.1 / -29.9
     - +4.8 / +10.3
   * - top drop, sign-off VDD / VSS
     - 5.21% / 6.27%
     - 5.21% / 6.27% (open, "tool:")
   * - top drop, ``make top-ir`` VDD / VSS
     - 1.59% / 1.44%
     - 1.59% / 1.44%
   * - top power (mW)
     - 546.1
     - 546.1
   * - top DRC windows, time
     - 410, 2,401 s
     - 410, 1,553 s
   * - engine setup / hold (ps)
     - +96.9 / +10.7
     - +96.9 / +10.7

``make views`` wrote the hand-off views of both levels, and ``make
views-readback`` read every one back in the timer and the layout viewer
(``VIEWS READBACK PASS``). The manifests name commit dd090ea as dirty, since
``--record`` had already rewritten ``runs/signoff.csv`` in the checkout; that
file is committed after the run. The landing checks (``.ci/run`` in a fresh
clone with an empty HOME) passed 10 of 10 at 98fe0cb and again at 37c025a,
the commit that records this run (845 s of checks).

Sign-off's current file for VSS shows the drop item's cause. Along one of
engine 7's 56 M6 rails (y = 67.6 um) the current grows toward the engine's
centre line at x = 581.904 um, and the 112 rail pieces that end on that line
carry 96.56 mA in sum, engine 7's whole current (67.59 mW at 0.7 V)::

   M6,516.2400,67.6000,M6,518.4000,67.6000,1.847e-06
   M6,540.0000,67.6000,M6,542.1600,67.6000,2.565e-05
   M6,576.7200,67.6000,M6,578.8800,67.6000,1.642e-04
   M6,578.8800,67.6000,M6,581.0400,67.6000,3.286e-04
   M6,581.0400,67.6000,M6,581.9040,67.6000,7.626e-04
   M6,581.9040,67.6000,M6,583.2000,67.6000,6.964e-04
   M6,583.2000,67.6000,M6,585.3600,67.6000,3.360e-04
   M6,600.4800,67.6000,M6,602.6400,67.6000,2.215e-05
   M6,648.0000,67.6000,M6,650.1600,67.6000,1.220e-06

The router's own solver spreads the
engine's current over its supply pins instead (tools/README.rst).

Under the release bars the engine gave SIGNOFF PASS (29 checks) and the top
gave SIGNOFF FAIL: 29 checks passed, the record among them, and the drop
failed, since an open item fails under those bars

Per rail, the engine's sign-off and the top's own check add to 2.23% on VDD
(0.64% + 1.59%) and 2.00% on VSS (0.56% + 1.44%), against the specification's
3%.

Not run: sign-off's drop with the engine's current on its pins, which its
solver does not offer; switching neighbours of the M6 links (only grounded
ones are bounded).
