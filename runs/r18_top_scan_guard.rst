Top scan stitching guard, and a rebuild against release 1.4
==========================================================

The top's stitching script means to keep every flop fed from a port off the
end of a scan chain: such a flop may be a reset synchronizer's first stage,
whose output, sampled from an asynchronous pin, would then drive
``scan_out`` in functional mode. The guard never acted at the top. This
record gives the cause, the fix, a check that shows the fixed guard act, and
a rebuild that shows the released chains unchanged. The same commits correct
statements of the documents at the ports, registers and cycle budget; the
engine bench was run with a monitor to read the behaviour they state.

The fault
---------

``flow/xpress_top/place.tcl`` buffers every input and output port
(``buffer_ports``), places globally, and then sources
``flow/xpress_top/scan_chains.tcl``. Its test ``from_port`` counted a flop as
fed from a port only when the net on its D pin carried a port. After the
port buffers, the D pin of each flop that takes an input pin sits on the
buffer's output net, which carries none, so the test was false for every
flop and the loop that moves such a flop off a chain's tail never moved
one. The engine's copy of the guard works, since the engine buffers its
ports after stitching, in its clock tree step.

In the placed 1.4 top (rebuilt below) the only scan flops whose D pin is
driven by a port buffer are the two first stages, ``u_rst_sync.stage_n``
(from ``rst_n``, through ``input3``) and ``u_ctl_rst_sync.stage_n`` (from
``ctl_rst_n``, through ``input1``); neither ends a chain. The released
tails are ``u_slice_east.engine_in_valid[0]`` (chain 32),
``u_slice_east.engine_in_data[39]`` (33), ``u_slice_east.skid_beat[61]``
(34) and ``u_csr.s_axil_rdata[0]`` (35): held by where the nearest-neighbour
walk ended, not by the guard.

The fix and its check
---------------------

``from_port`` now follows the D net back through buffers (cells that the
Liberty marks as buffers) until it meets a port or another driver. The rule
is unchanged. Nothing else in the stitching changed, and the comment on the
engine-input report of the placement script now points to the committed
budgets instead of a 364 ps figure that no release uses.

``make top-scan-guard`` (``scripts/check_scan_guard.tcl``) reads the top's
scan database, buffers the ports as placement does, puts every scan flop at
one point beside the scan inputs and the two first stages at the far corner
of the core, so that the walk of each one's chain ends on it, stitches with
the script that ``GUARD_CHAINS`` names, and traces each chain from its
``scan_in`` port. It fails when a chain ends on a first stage, or when a
first stage is not second to last, where the guard moves it.

With the stitching script of ``543862d`` it failed::

   chain 34: 498 flops, tail u_rst_sync.stage_n$_DFF_P_, before it u_slice_east.stat_raw\[3\]$_DFF_P_
   fault: chain 34 ends on u_rst_sync.stage_n$_DFF_P_, fed from rst_n
   chain 35: 59 flops, tail u_ctl_rst_sync.stage_n$_DFF_P_, before it u_ctl_rst_sync.reset_out_n$_DFF_P_
   fault: chain 35 ends on u_ctl_rst_sync.stage_n$_DFF_P_, fed from ctl_rst_n
   SCAN GUARD FAIL: 2 faults, stitching by .../scan_chains_1.4.tcl

With the fixed script it passed, and it passed again as the
``top-scan-guard`` step of the run below::

   chain 34: 498 flops, tail u_slice_east.stat_raw\[3\]$_DFF_P_, before it u_rst_sync.stage_n$_DFF_P_
   chain 34: u_rst_sync.stage_n$_DFF_P_ moved off the tail
   chain 35: 59 flops, tail u_ctl_rst_sync.reset_out_n$_DFF_P_, before it u_ctl_rst_sync.stage_n$_DFF_P_
   chain 35: u_ctl_rst_sync.stage_n$_DFF_P_ moved off the tail
   SCAN GUARD PASS: no chain ends on a reset synchronizer's first stage, stitching by flow/xpress_top/scan_chains.tcl

The released chains are unchanged
---------------------------------

The build folders of earlier sessions were lost with the machine, so the
release was built again first:

1. A clean clone of ``543862d`` with an empty build folder ran
   ``make engine-gds``, ``make engine-views`` and ``make top-final``
   (``THREADS=8``), and then the top's netlist and SPEF views. The netlist
   ``xpress_top.v``, ``xpress_top.pg.v`` and the SS, TT and FF SPEF files
   have the sha256 of ``signoff/reports/views_xpress_top.manifest``, so this
   is the released layout. Its final DEF has sha256 ``405af2e6...``.
2. The fixed flow was run on a copy of that build. The place stage ran again
   (its script changed) and wrote ``place.odb`` and ``place.def`` with the
   same sha256 as the release build's (``2863b6b4...``, ``ac77ff8e...``), so
   no later stage ran again.
3. A clean clone of ``104c829`` (the fix and the document corrections) with
   an empty build folder ran ``make signoff`` (below). Its final top DEF has
   the sha256 ``405af2e6...`` of step 1.

``make top-scan-chains`` (``scripts/list_scan_chains.tcl``) traces the top's
four chains of a database through the buffers and inverters that repair
inserted, and lists them flop by flop. The lists of step 1's and step 3's
final databases are equal: 1,551 flops, 497, 497, 498 and 59 in chains 32
to 35, the same flops in the same order.
``signoff/reports/top_scan_chains.txt`` is the list of step 3. The lister
stopped with "chain 32 does not end at scan_out[32]" on the scan stage's
database, which has no chains yet. Its first version followed buffers only
and stopped in chain 32 at an inverter pair that repair had inserted; it now
follows inverters as well.

Since the chains and the layout are unchanged, the top was not laid out or
signed off anew for this change; the run below repeats the release's
sign-off on the same layout.

``make signoff`` at ``104c829``
-------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 ENGINE_SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` with ``MAKEFLAGS=-j4``, in the clean clone of
step 3, took 2 h 23 min 35 s and gave (long lines cut):

.. code-block:: text

   pass     engine-gds                0m48s
   pass     engine-final-picture      0m03s
   pass     engine-views              2m29s
   pass     top-route                 1m54s
   pass     top-gds                   1m34s
   pass     top-final-picture         0m04s
   pass     views                     7m24s
   pass     views-readback            0m36s
   pass     views-compare            19m30s
   pass     engine-signoff            9m38s  SIGNOFF PASS xpress_engine: 28 passed; not applicable: frozen, an...
   pass     engine-excerpt            0m00s
   pass     top-signoff              21m18s  SIGNOFF PASS xpress_top: 29 passed; not applicable: frozen, anten...
   pass     top-excerpt               0m00s
   pass     engine-scan-shift         0m42s
   pass     top-scan-shift            2m16s
   pass     top-scan-guard            0m02s
   pass     reset-fourstate           0m01s
   pass     engine-cells-report       0m00s
   pass     top-cells-report          0m01s
   pass     engine-check-floorplan    0m01s
   pass     top-check-channels        0m00s
   pass     top-ir                    0m06s
   pass     flat-timing               0m23s
   pass     engine-budgets            0m34s
   pass     eco-tree                  0m09s
   pass     eco-bench-13              0m58s
   pass     eco-engine                0m18s
   pass     eco-gds                   0m18s
   pass     eco-views                 2m47s
   pass     eco-top-gds               0m42s
   pass     eco-handoff               8m20s
   pass     eco-views-readback        0m48s
   pass     eco-views-compare        22m24s
   pass     eco-abstract-check        0m04s
   pass     eco-engine-signoff       10m36s  SIGNOFF PASS xpress_engine_eco: 29 passed; not applicable: antenn...
   pass     eco-engine-excerpt        0m00s
   open     eco-top-signoff          22m01s  SIGNOFF OPEN xpress_top_eco (not signed off): 28 passed; open: fr...
   pass     eco-top-excerpt           0m00s
   pass     eco-top-frozen            0m00s
   pass     eco-equivalence           0m08s
   pass     eco-engine-scan-shift     0m43s
   pass     eco-top-scan-shift        2m12s
   pass     eco-reset-fourstate       0m03s
   pass     eco-engine-cells-report   0m01s
   pass     eco-top-ir                0m07s
   pass     eco-flat-timing           0m26s
   pass     eco-engine-budgets        0m44s
   make signoff at commit 104c829: 46 pass, 1 open

Every figure of the release run (r17) came out again: 1.3 engine SIGNOFF
PASS (28 checks, setup +59.6 ps, hold +9.4 ps, 67.545 mW), 1.3 top SIGNOFF
PASS (29, +39.6 ps, +10.1 ps, 545.67 mW, 4,083 B/kcycle), 1.4 engine
SIGNOFF PASS (29, +58.7 ps, +9.3 ps), 1.4 top SIGNOFF OPEN with 28 passed,
flat timing, scan shift through 4 and 36 chains, ``MOVED CASES MATCH`` and
the abstract equal to 1.3's. The hand-off views of both releases have the
sha256 of the manifests in ``signoff/reports/`` (36 files of each release),
except the four GDS files (same sizes, other hashes; a
GDS carries the time it was written, and they were not compared record by
record). ``runs/signoff.csv`` in the clone was unchanged by ``--record``.

The 1.4 top's sign-off ran with sign-off 1.6d, the version of run record
r17: the ``frozen`` check stopped again with "frozen.start is the final
layout itself", so its "tool:" rows stay, and ``make eco-top-frozen``
passed. The ``--release`` runs of the four configurations were not repeated.

What the documents now state, and what was read
-----------------------------------------------

A monitor module was bound into the engine bench for one scratch build (it
is not part of the project) and run on the ``cases`` parts 0 to 2 and on
``force_raw +pages=6``, 19 pages in all, with ``out_ready`` held high:

.. list-table::
   :header-rows: 1

   * - Statement
     - Read
   * - match phase at most 4,096 plus the pipeline depth (16), fewer when
       the page ends in a match
     - 3,924 to 4,109 cycles with ``stat_phase`` 2
   * - emit at most 32 + tokens + 8; a raw page two cycles
     - 32 + tokens + 7 or + 8 on the 12 coded pages; 2 on the 7 raw pages
   * - ``stat_raw`` in the first cycle with ``stat_phase`` 4
     - 7 pulses, each with ``stat_phase`` 4 and 3 the cycle before
   * - ``stat_overflow`` in the second cycle with ``stat_phase`` 3
     - 1 pulse, with 3 the cycle before and 2 the cycle before that
   * - ``stat_page_done`` one cycle after the last output beat is taken;
       ``in_ready`` rises one cycle later
     - on all 19 pages: ``stat_page_done`` one cycle after the last beat,
       ``in_ready`` two

``in_ready`` does not rise with ``stat_page_done`` but one cycle after it:
the engine's control registers ``link_open`` from the last beat, and the
link registers ``in_ready`` from that. The document states the cycle that
was read.

The other statements were read from the RTL and not simulated: ``CTRL``
clears at the third ``ctl_clk`` edge after ``ctl_rst_n`` falls (two
synchronizer flops, then the register's synchronous reset), the framing
error is counted from the beat that ends a misframed page (the dispatch's
``framing_error`` register), unnamed register bits read as 0, and at most
nine pages are in flight (the dispatch counts an engine busy until the merge
has taken its last link beat). The throughput definition in the README is
that of the top bench's workload run: 4,096 bytes for each page between the
ninth and the twenty-fifth first beat, over the cycles between them, with
the workload set's 2,003 to 2,048-token pages back to back and
``m_axis_tready`` held high.

``eco/raw_limit/04-doc.patch`` was written again with ``diff -u`` from the
corrected documents, since two of its hunks hold sentences that changed;
``make eco-tree`` applies it without fuzz, and the run above built 1.4 from
it.

What was not run, and weaknesses
--------------------------------

- The guard check places flops at two points, not as a placer would, and it
  checks the two first stages by name; a new flop fed from a port would be
  moved by the guard but is not named by the check.
- ``make top-scan-guard`` and ``make top-scan-chains`` need the top's
  layout databases and are not landing checks (CI builds the engine to
  placement only); the guard runs as a step of ``make signoff``.
- The monitor's readings cover the 19 pages named above, not every page
  shape; the statements read from the RTL were not simulated.
- The faults of ``scripts/scan_shift.py`` listed in r17 remain.
