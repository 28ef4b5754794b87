r07: whole sign-off on the restitched block
===========================================

The whole sign-off ran on the block of commit ``8c55669``: chains stitched by clock with
each synchronizer's stages together, shift-mode hold repaired, and the r05 crossing
entries corrected. It took 71 minutes, most of them in single-threaded timing audits.

.. list-table::
   :header-rows: 1

   * - checks
     - verdict
   * - lock, size, structure, design, coverage, bench, mutants, gatesim, equiv, rtl,
       placement, macros, grid, routing, drc, lvs, power, parasitics, electrical,
       corners, exceptions, clocks, constrained, sdc, goals
     - pass
   * - crossings
     - fail: 19 of 20; the MBIST mask in ``capture``
   * - slack
     - fail: hold at FF, -0.002 ps at one payload input register, every mode
   * - ir
     - fail: VDD 2.93%, VSS 2.71% (this database predates r06)
   * - faults
     - error: three own checks could not pass on a clean copy
   * - record
     - error: no ``runs/signoff.csv`` yet

Main figures: 53,172 cells synthesized, die 45,253 um\ :sup:`2`, core 44,114
um\ :sup:`2`, cell area 11,645 um\ :sup:`2`, 104.6 mW on the workload, setup slack
+21 ps, hold slack -0.002 ps, 66 cycles a packet and 9 cycles of latency.

Fixes that followed, each in the flow or the configuration at ``948ac4d`` or later:

* In scan capture ``scan_mode`` blocks the BIST start, so the mask register never loads
  and nothing qualifies its crossing; it is listed as such for that mode. ``crossings``
  then passed, 21 of 21.
* The router's extraction read the missing endpoint above the ECO's 8 ps margin. The
  margin is now 12 ps (1,801 endpoints buffered instead of 245, no router violation),
  and r08 reads hold +3.6 ps.
* Each own check's fault now damages the built netlist or layout in place, so the clean
  copy passes; ``faults`` then passed, 8 of 8.
* IR: see r06 and r08.
