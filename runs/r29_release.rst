r29: release 1.5 from a clean checkout
======================================

Run r29 is ``make release`` from a clean checkout of ``09be5c9`` with an empty build
folder and the locked files beside the checkout, on eight CPUs, in 77 minutes: the flow
from the RTL to GDS, the views, the project's own checks, the sign-off command under its
release bars, the reports, and the check of the final DEF and netlist against the hashes in
``flow/flow.mk``.

Result
------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   37 of 37 items passed, 1178 s
   PASS  slack        144 of 144 items passed, 1181 s
   PASS  faults       23 of 23 items passed, 388 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caledonia_seg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS build/flow/6_final.def: the released file
   PASS build/flow/6_final.v: the released file

The lock check passed, where release 1.4's run read it as not applicable, because the
locked files stood beside the checkout. The record check compared the run's figures with
those that run r28 recorded on its layout, which the slew fix changed by two buffers; all
20 were within the command's tolerances. Every own check passed: scan shift through the 16
chains (1,074 to 1,075 flops), BIST through the TAP and the four-state reset check with
``clk`` at 800 ps, utilization at RTL freeze (46.0%), the SLVT share (3.7% of cells),
skew on the rising edge (32.6, 24.7 and 22.8 ps at SS, TT and FF) and the spare check with
both changes assigned.

The final DEF (sha256 ``cff05cc5...63dbc``) and netlist (``831ec245...6f765``) equal those
of the layout built in the working folder after run r28, byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (release 1.4)
     - r29 (release 1.5)
   * - period
     - 941.176 ps
     - 800 ps
   * - setup SS / TT / FF, every core mode
     - +64.0 / +192.7 / +244.4 ps
     - +38.4 / +126.5 / +162.4 ps
   * - hold SS / TT / FF, every mode
     - +11.9 / +6.1 / +2.0 ps
     - +11.9 / +6.7 / +3.6 ps
   * - hold ends under 3.5 ps at FF (one-corner comparison)
     - 119
     - 0
   * - placed cells, cell area
     - 64,102, 11,016.0 um\ :sup:`2`
     - 65,628, 11,129.5 um\ :sup:`2`
   * - power at the workload (clock, leakage)
     - 104.07 mW (6.99, 1.384)
     - 115.56 mW (8.06, 1.401)
   * - static IR drop, VDD / VSS
     - 1.70% / 1.60%
     - 1.91% / 1.81%
   * - wire length
     - 809.9 mm
     - 807.9 mm

Why they moved: the period fell by 141 ps, and the timing repair spent the slack it needed
on SLVT (0.9% to 3.7% of cells) and sizing, so setup at SS has 38 ps left where release 1.4
had 64. Hold at FF rose to +3.6 ps because the routed hold repair now reads FF as sign-off
does, with 577 more hold buffers than release 1.3 (2,030). Power rose by 11% for a 17.6%
faster clock, since the macros' fixed 3 mW each and the leakage do not scale; clock power
rose by 15% with the faster clock and the tree's 952 buffers. IR follows power. The placed
cells grew by 1,526: 324 more spares, 577 hold buffers, 88 flops of the RTL fixes and the
repair buffers of a tighter clock.

Not checked in this run: the spare reach model (``make spare-reach``, run by hand on run
r28's layout, which differs from this one by two buffers away from any spare), and the host
latency bound, which no project check can fail at.
