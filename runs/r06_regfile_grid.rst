r06: M5 straps over the request-queue regfiles
==============================================

The first whole sign-off (r05) found the static drop over its limit at the request-queue
regfiles: VDD 2.93% and VSS 2.71% against 2.4%, at 104.5 mW of workload power. The three
regfiles draw 9 mW within 40 um under the request pins, and the core's M5 straps (one
pair every 5.4 um) cross each 8.4 um regfile only once a net, so their M4 supply bars
were fed through two narrow straps.

We gave the regfiles a macro grid of their own, with M5 straps every 1.08 um tied to the
core's M6, and ran the flow and sign-off's power and IR checks on it. The router still
finished with no violation.

.. list-table::
   :header-rows: 1

   * - grid
     - power (mW)
     - VDD drop
     - VSS drop
   * - core M5 straps only (r05)
     - 104.5
     - 2.93%
     - 2.71%
   * - regfile macro grid, M5 every 1.08 um
     - 104.5
     - 2.35%
     - 2.48%

VDD now passes. VSS still misses by 0.08 points, and its drop no longer sits at the
regfiles alone: 12 to 15 mV spread over the north edge of the control region, x 150 to
200 um, y 70 to 105 um. That strip lies 50 to 60 um from the nearest VSS bumps (at
x 125 and 225 um in the upper row), under a VDD bump, and above the upper bump row, and
it holds the request inputs, their registers and the regfiles. The M8 and M9 straps are
already as wide as the rules allow (r03). What is left is to move the request-queue
macros and their registers nearer a VSS bump, or to give that strip more M7 for supply;
both change the floorplan and were not tried in this run. The row stays open in
signoff/pending with this figure.
