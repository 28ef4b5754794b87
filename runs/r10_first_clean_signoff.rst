r10: whole sign-off from a clean checkout on the frozen outline
===============================================================

``make signoff RECORD=1`` ran in a fresh clone of commit ``758f2d7`` with an empty build
folder: synthesis, the flow to GDS, the four-state reset check on the RTL, the project's
own checks on the final netlist and layout, and the whole sign-off run on 8 cores. It
took 78 minutes in all.

The verdict was SIGNOFF FAIL with 29 checks passed and one failed: ``record`` failed
because the pending row of the missing record still stood while the run wrote the
figures. The row is removed in ``d089ac2`` together with the recorded
``runs/signoff.csv``. Nothing else failed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1823 s
   PASS  slack        120 of 120 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  faults       8 of 8 items passed, 223 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row caledonia_seg:record: remove the row
   SIGNOFF FAIL caledonia_seg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (trial core)
     - r10
   * - die
     - 45,253 um\ :sup:`2`
     - 44,911 um\ :sup:`2` (422.172 x 106.38 um)
   * - cells placed, cell area
     - 73,064, 11,645 um\ :sup:`2`
     - 74,336, 11,740 um\ :sup:`2`
   * - setup slack, worst mode and corner
     - +21.1 ps
     - +3.0 ps (``scan_in[4]``, outside shift)
   * - hold slack, worst mode and corner
     - -0.002 ps
     - +9.6 ps (FF)
   * - static drop VDD, VSS
     - 2.93%, 2.71%
     - 1.73%, 1.59%
   * - power on the workload
     - 104.6 mW
     - 104.7 mW
   * - clock skew and port skew (sign-off ``clocks``)
     -
     - 31.9 ps, 23.4 ps
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants killed, all and control
     -
     - 96.7%, 95.0%
   * - DRC deck, router
     - clean, 0
     - clean, 0 (151,108 markers in the 14 rules that stock blocks break too)

The own checks of that commit passed on the final netlist and layout: scan shift
through all sixteen chains (1,070 or 1,071 flops, 2,206 cycles), memory BIST started and
read through the TAP (pass bits 1111111111), the four-state reset check with TCK
stopped, utilization 45.9%, SLVT 0.5% of cells, chain balance 0.1%. Its skew figures
(44.9, 32.2 and 25.0 ps) came from the check as it was then, which left the clock
wires out (see r09); the check of ``4299416`` reads 35.9, 25.9 and 23.6 ps on this
layout.

Not covered by this run: the fault added for the skew check in ``4299416``, and the
chain description among the views. Run r11 covers both.
