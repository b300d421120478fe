Releases
========

A release is a commit of the repository from which ``make signoff``, run in a
clean checkout with an empty build folder, gives the figures of the README.
Each later commit that records such a run changes records and documents only.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - Closed
     - Left open
   * - 1.0
     - ``dd090ea``
     - :doc:`r13_top_margins_release`
     - the engine (SIGNOFF PASS, also under ``--release``); every check of the
       top but its drop; flat timing of both modes; scan, four-state reset,
       instance, floorplan, channel and drop checks of the project's own;
       views written and read back
     - the top's drop row ("tool:"); top setup +2.1 ps against the +20 ps aim,
       bound by the engine view's second clock-to-output arc; views whose arcs
       miss the levels' own timing; engine port budgets of 364 ps and 0 ps
       that nothing derived
   * - 1.1
     - ``827f408``
     - :doc:`r14_measured_views_release`
     - timing views of both levels with every arc measured on the layout,
       held against each level's own timing (``make views-compare``, every
       view passes); engine port budgets derived from the top's paths; the
       top re-closed on both, with setup +47.3 ps and hold
       +9.0 ps at sign-off and flat setup +37.3 ps and hold
       +10.4 ps; the engine signed off again (SIGNOFF PASS, also under
       ``--release``)
     - the top's drop row ("tool:"); the engine's budget check on three
       maximums that the re-closed top exceeds (``engine-budgets`` in
       ``signoff/pending``)
   * - 1.2
     - ``08025f1``
     - :doc:`r15_budget_round_release`
     - engine port budgets derived by a make target into generated files and
       checked apart; the top's layout closed against budget views of the
       engine, so that ``make engine-budgets`` passes on every port (11.4 ps
       left at least); the engine signed off again (SIGNOFF PASS, also under
       ``--release``); top setup +37.2 ps and hold +9.0 ps at sign-off, flat
       setup +30.7 ps and hold +11.2 ps; view manifests without ``-dirty``
     - the top's drop row ("tool:"); the scan ports' shift maxima held by the
       check alone
   * - 1.3
     - ``75aa831``
     - :doc:`r16_top_drop_release`
     - the top signed off (SIGNOFF PASS, also under ``--release``): the
       engine's M6 supply wires published as rows of pin shapes, one for each
       via, so that sign-off takes each engine's current where it enters, and
       the drop row removed; the engine signed off on the new pins (also
       under ``--release``); budget views that keep the engine's drive (the
       top's slew on engine outputs) and hold the scan enable's shift maximum
       (60.8 ps left, 11.4 in 1.2); top setup +39.6 ps and hold +10.1 ps at
       sign-off, flat setup +35.6 ps and hold +11.2 ps
     - sign-off's drop figure below the own check's (0.68% against 1.59% on
       VDD), read as its mesh model; the shift maxima of ``scan_in`` and
       ``scan_out`` held by the check alone
   * - 1.4
     - ``543862d``
     - :doc:`r17_raw_limit_eco_release`
     - 1.3 plus the raw-limit ECO: pages over 3,584 coded bytes go raw; the
       1.3 sources unchanged and rebuilt to the same final DEFs; the change
       as patches applied to a copy of the tree, and as an all-layer ECO on
       the routed 1.3 engine (26 cells added, 25 removed, 0 moved, 88 nets
       rerouted, abstract unchanged); the 1.4 engine signed off (SIGNOFF
       PASS, also under ``--release``) with setup +58.7 ps and hold +9.3 ps;
       the 1.4 top passes every check but ``frozen``, flat setup +35.6 ps and
       hold +11.2 ps
     - the 1.4 top SIGNOFF OPEN: sign-off's frozen check stops on a top
       whose DEF equals 1.3's ("tool:" rows); as in 1.3, sign-off's drop
       figure below the own check's and the scan ports' shift maxima held by
       the check alone
