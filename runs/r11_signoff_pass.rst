r11: SIGNOFF PASS from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit ``d089ac2`` with an empty build folder,
as r10 did, now with the recorded figures, no pending row, the skew check reading the
router's SPEF and the fault that fails that check. It took 82 minutes and ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1715 s
   PASS  slack        120 of 120 items passed, 1511 s
   PASS  faults       9 of 9 items passed, 268 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caledonia_seg: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The routed DEF is byte for byte r10's, and every figure of the report but the RTL
simulation's run time is equal: synthesis and the flow repeat exactly at their pinned
thread counts. The figures are those of r10's table.

Own checks
----------

``make own-checks`` passed within that run. Reading its logs afterwards showed that the
floorplan check, which ``check-targets`` runs first on the same layout, had stopped with a
Tcl error at its last item (signal wires above M7): the database offers no list of a
wire's shapes in Tcl, and the placed layouts of CI have no wires, so it had never run
there. ``check-targets`` judged only the items printed before the stop and passed.
Commit ``88c4450`` reads the routed layers from the DEF instead, makes ``check-targets``
fail when the floorplan check prints no verdict (seen failing on a report with the
verdict cut off), and adds an M8 wire to the bad floorplan case, which
``check-floorplan-fails`` now requires to fail by name.

``make own-checks`` at ``88c4450`` on r11's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all sixteen chains, final netlist
     - pass, 1,070 or 1,071 flops a chain, 2,206 cycles
   * - memory BIST started and read through the TAP, final netlist
     - pass, pass bits 1111111111
   * - four-state reset check, TCK stopped, final netlist
     - pass
   * - floorplan check on the routed layout
     - all items pass; no signal wire above M7
   * - utilization, SLVT share, chain balance
     - 45.9%, 0.5% of cells, 1,070 to 1,071 flops
   * - core-domain skew, routed SPEF
     - 35.9 ps at SS, 25.9 at TT, 23.6 at FF

``signoff run --only faults`` at ``88c4450``: 9 of 9. ``make views`` at ``88c4450``
builds every view, the chain description among them.

Not run at ``88c4450``: the whole sign-off. The commits after ``d089ac2`` change only
the own checks, their test case, CI and documents, not the RTL, the constraints or the
flow's stages, so the layout that r11 signed off is the one these checks read.
