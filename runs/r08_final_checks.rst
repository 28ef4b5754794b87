r08: the regfile grid and the wider hold margin
===============================================

The flow of commit ``948ac4d`` (regfile M5 straps from r06, hold ECO margin of 12 ps)
was run to GDS in a separate work tree, and sign-off's slack, electrical, power, IR and
routing checks and the project's own checks ran on its routed block.

.. list-table::
   :header-rows: 1

   * - check
     - r07
     - r08
   * - setup slack, worst mode and corner
     - +21.1 ps
     - +21.8 ps
   * - hold slack, worst mode and corner
     - -0.002 ps
     - +3.6 ps
   * - slack items
     - 115 of 120
     - 120 of 120
   * - router violations
     - 0
     - 0
   * - power on the workload
     - 104.6 mW
     - 104.7 mW
   * - static drop, VDD and VSS
     - 2.93%, 2.71%
     - 2.35% (pass), 2.48%

``make own-checks`` on the routed netlist and layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all sixteen chains
     - pass, 1,070 or 1,071 flops a chain, 2,206 cycles
   * - memory BIST started and read through the TAP
     - pass, pass bits 1111111111
   * - four-state reset check, TCK stopped
     - pass
   * - utilization of the synthesized cells and macros on the trial core
     - 45.6% of 44,114 um\ :sup:`2`
   * - SLVT share of cells
     - 0.4%
   * - core-domain skew over register and macro clock pins
     - 45.1 ps at SS, 31.9 at TT, 24.6 at FF, against 80 (parasitics estimated from
       placement, not the routed SPEF)

Not run on this block: the rest of the whole sign-off (the run takes over an hour) and
the faults, which r07's fixes passed on the earlier block. VSS drop stays open.
