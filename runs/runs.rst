Runs
====

Every run that decided something, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, with ideal clocks
before the clock tree. Hold is at the fast corner. A record of each run is
in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_first_synthesis`
     - 4dd1878
     - engine
     - synthesis at 1, 2, 3 candidates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,257 / 9,277 / 11,357
   * - :doc:`r02_first_placement`
     - 4dd1878
     - engine
     - placement
     - -171.0
     - -24,808.7
     - -10.3
     - not run
     - not run
     - 10,056 placed, 54.4%
   * - :doc:`r03_placement_rtl_fixes`
     - cb68670
     - engine
     - placement, before setup repair
     - -50.8
     - -692.0
     - -10.2
     - not run
     - not run
     - not recorded
   * - :doc:`r04_placement_repair`
     - e946dd7
     - engine
     - placement with setup repair
     - +126.9
     - 0
     - -10.1
     - not run
     - not run
     - 4,023 movable + 6,309 fixed, 54.4%
   * - :doc:`r05_engine_routed_signoff`
     - b9117a2
     - engine
     - routed, GDS, full sign-off
     - +84.8
     - 0
     - +10.4
     - 0
     - 0
     - 19,148 die, 4,173 cells, 6,180 macros
   * - top placement (in :doc:`r06_top_placement`)
     - bdf1ce2
     - top
     - placement
     - +77.5
     - 0
     - +15.9
     - 0 (global route)
     - not run
     - 191,040 die, 1,312 own cells
   * - :doc:`r07_engine_eco_and_own_checks`
     - 0bcffd6
     - engine
     - routed, slew ECO
     - +116.4 (flow extraction)
     - 0
     - +10.7
     - 0
     - 0
     - unchanged
   * - :doc:`r08_rtl_freeze` (engine sign-off)
     - the commit that records it
     - engine
     - full sign-off, SIGNOFF PASS
     - +122.7
     - 0
     - +11.0
     - 0
     - 0 (DRC deck and router)
     - 19,148 die, 4,176 cells
   * - :doc:`r09_top_route_signoff`
     - 5c7d2b4
     - top
     - routed, GDS, sign-off stopped in DRC
     - -225.2
     - -5,526 (flow)
     - +4.8
     - 1,070 tracks against the cut corner capacity
     - 813 (router)
     - 191,041 die, 82% used
   * - :doc:`r10_code_builder_case`
     - the commit that adds it
     - engine
     - full sign-off after the RTL change, SIGNOFF PASS
     - +96.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,148 die, 4,214 cells
   * - :doc:`r11_top_route_closure`
     - 0a69c0d
     - top
     - routed, timing ECO, GDS
     - +29.0 (flow extraction)
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 198,154 die, 36 um spine
   * - :doc:`r12_top_signoff`
     - 48b4356
     - top
     - whole sign-off, SIGNOFF OPEN (drop, "tool:")
     - +6.0
     - 0
     - +4.0
     - 1,052 (global route), cleared
     - 0 (router, deck, LVS)
     - 198,154 die, 546.3 mW
   * - :doc:`r12_top_signoff` (third run)
     - 55c4f5a
     - top
     - whole sign-off, SIGNOFF OPEN (drop, "tool:")
     - +0.8
     - 0
     - +5.1
     - 0
     - 0 (router, deck, LVS)
     - 198,154 die, 546.1 mW
   * - :doc:`r13_top_margins_release` (trials)
     - dc467da
     - top
     - ECO and routing trials in a copy of the flow, slack and clocks checks
     - -2.1 to +2.7
     - 0
     - +10.6 to +11.1
     - 0
     - 0 to 14 router shorts
     - n/a
   * - :doc:`r13_top_margins_release` (release, engine)
     - dd090ea
     - engine
     - make signoff from a clean checkout, SIGNOFF PASS; PASS with --release
     - +96.9
     - 0
     - +10.7
     - 0
     - 0 (router, deck, LVS)
     - 19,148 die, 67.6 mW
   * - :doc:`r13_top_margins_release` (release, top)
     - dd090ea
     - top
     - make signoff from a clean checkout, SIGNOFF OPEN (drop, "tool:")
     - +2.1
     - 0
     - +11.1
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 546.1 mW
   * - :doc:`r14_measured_views_release` (engine, budgets)
     - 5980b0f
     - engine
     - sign-off slack and electrical checks on the derived budgets
     - +32.9
     - 0
     - +10.6
     - 0
     - 0 (router)
     - 19,148 die
   * - :doc:`r14_measured_views_release` (release run, cf08c68)
     - cf08c68
     - top
     - make signoff from a clean checkout, SIGNOFF FAIL (slew on 2 pins), drop open
     - +47.3
     - 0
     - +9.0
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 545.7 mW
   * - :doc:`r14_measured_views_release` (release, engine)
     - 827f408
     - engine
     - make signoff from a clean checkout, SIGNOFF PASS; PASS with --release
     - +32.9
     - 0
     - +10.6
     - 0
     - 0 (router, deck, LVS)
     - 19,148 die, 67.5 mW
   * - :doc:`r14_measured_views_release` (release, top)
     - 827f408
     - top
     - make signoff from a clean checkout, SIGNOFF OPEN (drop, "tool:")
     - +47.3
     - 0
     - +9.0
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 545.7 mW
   * - :doc:`r15_budget_round_release` (1.1 budgets, 1.1 top)
     - 827f408 build
     - flat
     - make engine-budgets with the 1.1 budgets, fails on 3 maximums
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - in_last 89.6 ps looser
   * - :doc:`r15_budget_round_release` (top, budget views, first)
     - eb464e0 + 9726a12
     - top
     - sign-off slack and clocks; engine-budgets passes
     - +49.4
     - 0
     - +6.1
     - 0
     - 0 (router)
     - hold under the 8 ps aim; flat hold +7.9
   * - :doc:`r15_budget_round_release` (release, engine)
     - 08025f1
     - engine
     - make signoff from a clean checkout, SIGNOFF PASS; PASS with --release
     - +59.6
     - 0
     - +9.4
     - 0
     - 0 (router, deck, LVS)
     - 19,148 die, 67.5 mW
   * - :doc:`r15_budget_round_release` (release, top)
     - 08025f1
     - top
     - make signoff from a clean checkout, SIGNOFF OPEN (drop, "tool:"); engine-budgets passes
     - +37.2
     - 0
     - +9.0
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 545.5 mW
   * - :doc:`r16_top_drop_release` (1.2 top, split-pin abstract)
     - 08025f1 build + c8b376f abstract
     - top
     - sign-off ir alone; OpenROAD's solver and make top-ir on the same layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 0.65% / 0.72% (sign-off), 1.00% / 1.29% (OpenROAD), 1.59% / 1.44% (own)
   * - :doc:`r16_top_drop_release` (top, new abstract, first)
     - c8b376f with the scan-enable binding of af47c2a
     - top
     - sign-off up to electrical: slew fails on 2 engine outputs
     - not read
     - 0
     - not read
     - 0
     - 0 (router)
     - flat budget-view tables read as ideal drivers
   * - :doc:`r16_top_drop_release` (top, working build)
     - af47c2a
     - top
     - whole sign-off; levels and record fail (engine run on an older GDS, engines at 0 W)
     - +39.6
     - 0
     - +10.1
     - 0
     - 0 (router, deck, LVS)
     - drop 0.68% / 0.71% with the engine run again
   * - :doc:`r16_top_drop_release` (release, engine)
     - 75aa831
     - engine
     - make signoff from a clean checkout, SIGNOFF PASS; PASS with --release
     - +59.6
     - 0
     - +9.4
     - 0
     - 0 (router, deck, LVS)
     - 19,148 die, 67.5 mW
   * - :doc:`r16_top_drop_release` (release, top)
     - 75aa831
     - top
     - make signoff from a clean checkout, SIGNOFF PASS; PASS with --release
     - +39.6
     - 0
     - +10.1
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 545.7 mW; drop 0.68% / 0.71% (sign-off), 1.59% / 1.44% (own)
   * - :doc:`r17_raw_limit_eco_release` (release, 1.3 engine)
     - 543862d
     - engine
     - make signoff from a clean checkout, 1.3 rebuilt (final DEF equal to
       r16's), SIGNOFF PASS
     - +59.6
     - 0
     - +9.4
     - 0
     - 0 (router, deck, LVS)
     - 19,148 die, 67.5 mW
   * - :doc:`r17_raw_limit_eco_release` (release, 1.3 top)
     - 543862d
     - top
     - the same run, final DEF equal to r16's, SIGNOFF PASS
     - +39.6
     - 0
     - +10.1
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 545.7 mW
   * - :doc:`r17_raw_limit_eco_release` (release, 1.4 engine)
     - 543862d
     - engine, ECO
     - the raw-limit ECO on the routed 1.3 engine, SIGNOFF PASS
     - +58.7
     - 0
     - +9.3
     - 0
     - 0 (router, deck, LVS)
     - 19,148 die, 67.5 mW; 26 cells added, 25 removed, 0 moved, 88 nets rerouted
   * - :doc:`r17_raw_limit_eco_release` (release, 1.4 top)
     - 543862d
     - top, ECO
     - the 1.3 top with the ECO'd engine, SIGNOFF OPEN on the frozen check's
       "tool:" rows; SIGNOFF FAIL with --release (repeat run of 2026-12-21)
     - +39.6
     - 0
     - +10.1
     - 0
     - 0 (router, deck, LVS)
     - 198,150 die, 545.7 mW; DEF equal to 1.3's
   * - :doc:`r18_top_scan_guard` (top placement)
     - ab8034d
     - top
     - placement with the fixed stitching guard on the release's database:
       place.odb equal to the release build's by sha256, chains unchanged
     - as r17
     - as r17
     - as r17
     - not run
     - not run
     - as r17
   * - :doc:`r18_top_scan_guard` (make signoff)
     - 104c829
     - engine, top, ECO
     - make signoff from a clean checkout: final top DEF equal to the
       release's, 46 pass and 1 open (the 1.4 top's "tool:" rows)
     - +59.6 / +39.6 / +58.7
     - 0
     - +9.4 / +10.1 / +9.3
     - 0
     - 0 (router, deck, LVS)
     - as r17
