Top sign-off runs
=================

Three whole runs of the sign-off command followed the closed route of
:doc:`r11_top_route_closure`, each with 12 cores, in both modes at every
corner. Between them the engine was signed off again (SIGNOFF PASS, 29
checks) after the assertion guards of commit ac76f86. Those guards were the
second RTL change after the freeze: the top's netlist simulation from random
start states had stopped at once on the engine's assertion "copy A bank 0
claimed by two units", since each unit's state is random until the reset
reaches it. The checks now wait for a first reset, in code that synthesis
leaves out, and both synthesized netlists stayed byte-identical.

First whole run, commit 0a69c0d
-------------------------------

26 checks passed, among them structure, crossings, equivalence, slack
(setup +11.3 ps at SS, hold +5.2 ps at FF), electrical, routing (no router
violation), lvs, drc (410 of the die's 2,046 windows, 42 minutes), gatesim,
bench, coverage and mutants. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause and fix
   * - clocks
     - port_skew/func/SS/clk: 0.068979 ns (at most 0.04545),
       u_merge.m_axis_tkeep[27] at 0.6033, mean 0.5343
     - the timing ECO had lent two delay cells to a port register; port
       registers now take one BUFx2 at most, and the west branch runs 15 ps
       late instead (commit of this record's second run)
   * - levels
     - xpress_engine: report.json says PASS, but changed since:
       rtl/xpress_latency_check.sv, rtl/xpress_match.sv and 5 more
     - the engine's assertions were guarded after its last whole run (commit
       ac76f86); the engine was signed off again
   * - record
     - runs/signoff.csv has no row for xpress_top
     - the second run is made with ``--record``
   * - ir (open)
     - drop/VDD 5.21% (36.5 mV at u_engine_0), drop/VSS 6.27% (43.9 mV at
       u_engine_7), at most 2%
     - see below

The drop figures are open with a reason that starts with "tool:". In
sign-off's current file for VSS the current of each of engine 7's M6 supply
rails runs along the rail to x = 581.904 um, the engine's centre, with about
1.1 to 1.3 mA on the last 0.864 um of each rail. Sign-off's solver thus draws
each engine's whole current at its centre line, and its figure includes the
drop along the engine's own M6 wires, which the engine's own run judges
inside its 1% (0.64%). The top's own check, ``make top-ir``, reads 1.59% on
VDD and 1.44% on VSS on the same layout.

The same layout in the project's own flat timing (``make flat-timing``, both
levels bounded for M6 coupling) met setup and hold between registers (setup
+56.1 ps at SS, hold +12.8 ps at SS and +6.2 ps at FF) and failed on port
paths, whose budgets count from the SDC's mean clock arrival: flat, that mean
takes in the engines' scan flops, which ``scan_in`` reaches, and falls about
125 ps before the west registers at SS.

Second whole run, commit 48b4356
--------------------------------

The layout of commit 3dc333f (west branch 15 ps late, at most one BUFx2 of
lent delay on a port register) ended SIGNOFF OPEN: 28 checks passed and the
drop stayed open with its "tool:" reason. The excerpt is in
``signoff/reports/xpress_top.txt``, and ``--record`` wrote the top's figures
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (0a69c0d)
     - Second run (48b4356)
   * - setup at SS (ps)
     - +11.3
     - +6.0
   * - hold at FF (ps)
     - +5.2
     - +4.0
   * - worst port register after the mean at SS (ps)
     - 69.0 (fail)
     - within 45.45
   * - drop VDD / VSS
     - 5.21% / 6.27%
     - 5.21% / 6.27%
   * - power (mW)
     - 546.5
     - 546.3
   * - DRC windows, time
     - 410, 2,496 s
     - 410, 2,518 s
   * - mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Flat timing on the second run's layout met setup (+55.5 ps at SS) and hold
(+30.6 ps at SS, +10.3 ps at FF) between registers and failed on port paths
(output setup -68.8 ps at SS, input hold -29.9 ps at SS and -25.8 ps at FF),
with the west registers now 15 ps later against the engine-weighted mean.
The top's 36 scan chains shift through the final netlist, after the chain
tracer was taught the CKINVDC inverters that repair placed in chain 11 (the
check had failed on it). The four-state reset runs pass.

Not checked: switching neighbours of the M6 links (only grounded ones are
bounded), and flat timing of port paths against the port registers' own mean.

Third whole run, commit 55c4f5a
-------------------------------

The second run's global route still left 1,052 units of overflow, all in the
corner where the routing script cut M2 to M5 by 30% at the spine mouth, a cut
that the 25 um spine had needed. Without it the global route has no overflow
and detailed routing still ends clean, but the west registers' clocks came
later against the mean, and one BUFx2 of lent delay put m_axis_tkeep[29]
48.5 ps after it in a copy of the flow. Port registers now take lent delay
only while their clock comes no more than 8 ps after the mean, and none did.

The run ended SIGNOFF OPEN, with 28 checks passed and the drop open with
its "tool:" reason (5.21% VDD, 6.27% VSS). Setup was +0.8 ps at SS and hold
+5.1 ps at FF, DRC ran on 410 windows in 2,401 s, and ``--record`` wrote the
top's figures to ``runs/signoff.csv``. The excerpt in
``signoff/reports/xpress_top.txt`` is of this run. Its setup margin is less
than the second run's +6.0 ps, which was traded for a global route without
overflow.

On this layout the top's own drop check read 1.59% on VDD and 1.44% on VSS,
the 36 scan chains shift, every instance is approved (16.4% SLVT), and flat
timing met setup (+5.4 ps at SS) and hold (+26.3 ps at SS, +10.3 ps at FF)
between registers and failed on port paths (output setup -50.1 ps, input
hold -29.9 ps at SS and -26.2 ps at FF), as before.
