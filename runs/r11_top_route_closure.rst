Top route closure
=================

The first routed top (:doc:`r09_top_route_signoff`) left 813 router faults
where the links enter the spine, missed setup by 225 ps and dropped 6.3% on
VDD at sign-off. This record covers the runs that closed its route, on the
engine views of commit 6bcb98f (extracted for timing, with the reserved M6
tracks filled), all with four threads.

Causes and fixes
----------------

The views written before 6bcb98f carried no wires, so the engines' outputs
looked 110 ps earlier than they are. With the new views the engines' clock
insertion rose to 539 ps at SS, and the control clock's branch needed 31
delay buffers to match it, over the old bound of 30.

Cutting the rows over the first 16.2 um of the spine left the mouth free of
cells, but the global route of the first try overflowed: the router's noise
cures buffered 7,277 nets into or over the engines (7,899 buffers). With the
cures off, repair added 233 buffers and the route closed (tools/README.rst).

A trial that gave the 5,044 top nets spanning 40 um or more the layers M4 to
M7 failed in detailed routing, with 134,714 shorts on M6 in the first pass,
and the router stopped ("does not close"). The reserved M6 tracks over the
engines cannot carry all of them. It was dropped.

Without it, detailed routing of the 25 um spine converged slowly and still
had 370 faults after six passes, all at the spine mouth. A copy of the flow
with a 36 um spine routed clean in 46 seconds. The top is now 658.8 x 300.78
um (198,154 um2, 3.7% over the frozen outline), with the spine at 36 um.

Routed, the worst setup path ran from engine 5's ``out_keep`` to the merge,
where the engine's view gives the output 867 ps after its clock pin. The new
timing ECO gives such west registers delay cells on their clock pins until
the flow reads 25 ps of slack, then repairs hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route after repair (ps)
     - Router faults
     - Routed setup / hold (ps)
   * - first try
     - mouth rows cut, M4-M7 for long nets, M7 at 2.16 um
     - overflow, GRT-0232
     - not routed
     - n/a
   * - noise cures off
     - as above
     - -281.4
     - 84,372, router stopped
     - n/a
   * - M7 at 4.32 um
     - as above
     - n/a
     - 76,444, router stopped
     - n/a
   * - no layer ranges
     - 25 um spine
     - -136.8
     - 370 after six passes (stopped)
     - n/a
   * - 36 um spine
     - M7 at 4.32 um
     - -60.4
     - 1 (rectangles-only on M7)
     - -11.3 / +11.4 (after ECO)
   * - M7 at 2.16 um, to the die edge
     - commit 8de7b6c
     - -48.1
     - 0
     - -5.9 / +9.8
   * - clock time lent
     - commit 0a69c0d
     - -48.1
     - 0
     - +29.0 / +6.2

Setup is at SS and hold at FF, in the flow's extraction. Sign-off read the
run of 8de7b6c at -23.3 ps on six endpoints (engine 5 and engine 1 into the
merge); the run of 0a69c0d is in :doc:`r12_top_signoff`.

The top's own drop check (``make top-ir``, each engine at its signed-off
67.5 mW) read 2.06% on VDD with the M7 straps at 4.32 um and 1.59% with
2.16 um, which is taken.

Not checked here: the partial sign-off run on the layout of 8de7b6c was
stopped after 25 checks, before routing, lvs, ir, drc and mutants, when the
next layout was written over its inputs.
