Raw-limit ECO (release 1.4)
===========================

Release 1.4 is release 1.3 with one functional change, taken as an ECO on the
routed 1.3 engine. A page now goes out raw when its coded size would exceed
3,584 bytes (seven 512-byte sectors) instead of 4,096, since a page that needs
eight sectors saves no space in the store and only costs a decode. A page of
exactly 3,584 coded bytes is still sent coded. The 1.3 sources and flow
scripts are unchanged, so ``make`` still rebuilds 1.3 exactly, and the change
is a script on the routed 1.3 database.

The change at the ports
-----------------------

No port, register address, reset value or timing budget changes, and the
engine's outline, pins and abstract stay as they were. Only the decision at
the end of the code table build moves:

.. list-table::
   :header-rows: 1

   * - Coded size (bytes)
     - 1.3
     - 1.4
   * - 3,584 or less
     - coded
     - coded
   * - 3,585 to 4,096
     - coded
     - raw, counted by ``RAW_PAGES``
   * - over 4,096
     - raw
     - raw

A raw page is still 128 full beats with a length of 4,096 and the raw flag
set. ``CTRL.FORCE_RAW`` behaves as before, and ``RAW_PAGES`` counts every page
that goes raw, forced or not.

The patch
---------

The RTL, model, case generator, benches and documents of 1.4 are the 1.3 files
with the patches in ``eco/raw_limit/`` applied, in the order of their numbers
(``eco/raw_limit/README.rst``). ``make eco-tree`` applies them to a copy of
the tree under ``build/eco/raw_limit/tree`` and writes the case sets again
from the patched model there. The RTL change is two constants in the code
builder's decision register (``rtl/xpress_code_builder.sv``).

The ECO flow
------------

The engine has no spare cells, so this is an all-layer ECO: new cells are
placed in the rows and every routing layer of the engine may change. The steps
are made by ``make eco-engine`` and read as follows.

#. Synthesize the patched RTL with the settings of 1.3 (``make eco-synth``).
#. Compare the 1.3 and the patched netlists register by register
   (``scripts/eco_cone.py``, ``make eco-cone``). Registers keep their names
   in both, but gate and net names do not, so the script takes the fan-in cone
   of every register input and output port back to registers and ports, and
   compares the cones by structure. Synthesis restructures many cones that did
   not change in function, so each cone that differs in structure is simulated
   on the same 8,192 random vectors at its leaves in both netlists. The cones
   whose outputs differ are the patch.
#. Start from the routed and filled 1.3 engine
   (``build/xpress_engine/final/xpress_engine.odb``), take out the fill, add
   the patch's cells and nets, connect their leaves to the nets of the named
   registers, move each changed register input onto the new cone, and sweep
   every cell that then drives nothing (``flow/xpress_engine/eco_raw_limit.tcl``).
#. Place the new cells at the centre of the pins they join and legalize them
   with every 1.3 cell locked. Repair slew, setup and hold with every 1.3 cell
   marked don't-touch, and stop if any 1.3 cell moved or changed.
#. Route the nets whose pins changed in the incremental mode of the global
   router, and route them in detail. Mend antennas and route again if needed.
#. Put back every 1.3 filler that no new cell covers, fill the gaps that are
   left, check the routing and write the database, DEF and netlist.

The GDS, the engine's timing views, the abstract and the hand-off views are
then made by the 1.3 targets, run by ``make`` on the ECO's build folder
(``build/raw_limit``), in which the 1.3 top is copied unchanged.

Targets
-------

The targets of the ECO were set from the cone report of the patched
netlist before the first sign-off run of the ECO's configurations. The
patch changes the next state of 14 registers (``coded_size[12:0]`` and
``raw`` of the code builder). Their new cone holds 26 cells and 26 nets with
31 leaves, and the same register inputs had a cone of 27 cells in the 1.3
netlist. A trial of the frozen check on a scratch configuration, run
beforehand to learn whether it counts fill, gave 26 cells added, 25 removed
and 88 nets rerouted; the ceilings below come from the cone alone, at about
twice its count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ceiling
     - Derivation
   * - ``cells_moved``
     - 0
     - no 1.3 cell may move
   * - ``cells_added``
     - 52
     - 2 x 26 cells of the new cone, leaving room for repair buffers
   * - ``cells_removed``
     - 54
     - 2 x 27 cells of the old cone, which may hold buffers that the 1.3 flow added
   * - ``nets_rerouted``
     - 142
     - 2 x (26 new nets + 31 leaf nets that gain loads + 14 register inputs)

The engine's configuration (``signoff/xpress_engine_eco.toml``) keeps the
engine's ports, pins, pin order, outline, placement and clock tree against the
1.3 DEF. Its only exceptions are the cells of the old cone that the sweep
removes, each named in the configuration. The engine must also give setup of
at least +50 ps (1.3: +59.6 ps), hold of at least +8 ps (1.3: +9.4 ps), a drop
within 1%, DRC and LVS clean, and the 1.3 bars on the bench, coverage and
mutants of the patched RTL.

The top's configuration (``signoff/xpress_top_eco.toml``) keeps everything
that the frozen check offers (ports, netlist, clock tree, placement, base
layers, pins, pin order and outline) and every layer against the 1.3 top, with
0 cells added, removed or moved and 0 nets rerouted. The engine in it is the
ECO'd engine's GDS and views, and its ``levels`` check reads the engine's ECO
run.

Scan
----

The patch adds no register. The 14 registers whose next state changed keep
their scan cells, their places and their places in the chains, since only
their D inputs move to the new cone, so the engine's four chains are those of
1.3 (``make eco-engine-scan-shift``).

The top's frozen check
----------------------

Sign-off's ``frozen`` check stops on the 1.4 top with "frozen.start is the
final layout itself", because the top's final DEF is the 1.3 file byte for
byte, which is what an unchanged top means. The check and the four goals that
read its figures stand in ``signoff/pending`` as "tool:" rows, and
``make eco-top-frozen``, which holds the 1.4 top's DEF equal to 1.3's, stands
in for them. The top's configuration is therefore SIGNOFF OPEN, and fails
under ``--release``, which allows nothing open (SIGNOFF FAIL in run record
r17), while every other check of it passes.

Results
-------

The figures come from the release run of 1.4 (run record "Raw-limit ECO and
release 1.4").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - cells added, removed, resized, moved (``frozen``)
     - n/a
     - 26, 25, 0, 0
   * - nets rerouted (``frozen``)
     - n/a
     - 88
   * - placed cells of the engine
     - 30,364
     - 30,365
   * - engine setup at SS, hold at FF (sign-off)
     - +59.6 ps, +9.4 ps
     - +58.7 ps, +9.3 ps
   * - engine power at TT, workload
     - 67.54 mW
     - 67.55 mW
   * - engine drop, VDD and VSS
     - 0.77%, 0.78%
     - 0.77%, 0.78%
   * - top setup at SS, hold at FF (sign-off)
     - +39.6 ps, +10.1 ps
     - +39.6 ps, +10.1 ps
   * - flat setup at SS, hold at FF
     - +35.6 ps, +11.2 ps
     - +35.6 ps, +11.2 ps
   * - top's own drop check, VDD and VSS
     - 1.59%, 1.44%
     - 1.59%, 1.44%
   * - engine port budgets, least margin
     - 32.7 ps
     - 38.1 ps

Sign-off samples 39 of the engine's 195 DRC windows of about 10 um. Two of
the windows that the ECO's run drew, (88.6, 39.9) to (98.5, 59.8) um, hold 24
of the 26 added cells, and the other two lie in the windows west of them,
which a run of the deck alone with ``--seed 5`` drew. Every run of the deck
passed (the run record lists the draws). The router's own check of the whole
engine reports no violation.

Taking the ECO into a chip
--------------------------

The engine's GDS, netlist, parasitics and timing views change. Its LEF
abstract does not, so the top's layout and any chip floorplan built on the 1.3
abstract stay valid. Take the engine's views from ``build/raw_limit/views``
(``make eco-handoff``), which hold the 1.3 top with the ECO'd engine.
