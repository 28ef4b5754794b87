r32: release 1.6's recording run
================================

Run r32 is ``make signoff RECORD=1`` from a clean checkout of commit ``2033472`` (r31's
fixes: ``reg_rst_n``'s bound and the port buffers), with the locked files beside it, on
eight CPUs. Before its faults check ran, the checkout was brought to ``8064d71``, whose
only change that the run reads is the rewritten ``xcheck_rdreq_last_unreset`` fault; the
others are documents and a reason string of the sign-off configuration, which the command
had read at its start.

The flow reached GDS, every one of the project's own checks passed, and the sign-off
command failed one check:

.. code-block:: text

   FAIL  clocks       60 of 66 items passed, 3151 s
           fail slew/func/TT: 76.468 ps (at most 60), scan_lockup_13_1/CLK; 1 of 17480 pins over
   PASS  slack        144 of 144 items passed, 1434 s
   PASS  electrical   37 of 37 items passed, 1431 s
   PASS  faults       23 of 23 items passed, 465 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL caledonia_seg (not signed off): 28 passed; failed: clocks

The same pin failed in every mode at TT. ``runs/signoff.csv`` holds this run's figures.

Cause and fix
-------------

Chain 13 passes from ``reg_clk`` back to ``clk`` through ``scan_lockup_13_1``. The
stitching puts a lockup latch where the chain's next flop stands, but clocks it from the
launching flop's leaf: that leaf's buffer stood 134 um away, and the wire to the latch
gave 76.5 ps of clock slew at TT. ``scan_lockup_15_1`` stood 76 um from its buffer and
passed. The routed setup stage (``flow/eco_setup.tcl``) now moves a lockup latch that
stands more than 50 um from its clock driver beside that driver, and lets the repair
buffer the latch's output, which then carries the long wire. Both latches moved. A first
trial that moved them without the repair left slews of 823 and 620 ps at SS on the latch's
new output wire, so the repair runs there, on wires estimated from the placement.

No second recording run was made after the fix. The release run r33 rebuilds the layout
with it and compares its figures with these.

Figures
-------

.. list-table:: r29 (release 1.5) against r32
   :header-rows: 1

   * - figure
     - r29
     - r32
   * - setup SS, every core mode
     - +38.4 ps
     - +16.5 ps (``entry_read_pointer[1]`` to ``available[28]`` in the gather walker)
   * - hold FF, every mode
     - +3.6 ps
     - +3.6 ps
   * - power at the workload, TT
     - 115.56 mW
     - 120.44 mW
   * - synthesized cells
     - 53,270
     - 54,040
   * - cell area, placed
     - 11,129.3 um\ :sup:`2`
     - 11,148.1 um\ :sup:`2`
   * - wire length
     - 807.9 mm
     - 805.0 mm
   * - SLVT share
     - 3.7%
     - 4.4% (2,861 of 65,497 cells)
   * - utilization at RTL freeze
     - 46.0%
     - 46.3%
   * - skew SS / TT / FF
     - 32.6 / 24.7 / 22.8 ps
     - 36.7 / 29.8 / 26.2 ps

The worst setup path is the one of release 1.5 (an entry queue read and a 32-bit subtract
into ``available``), now with the fast path's load of the next entry as a second arm of
the register's input, and 22 ps less margin. Power is the mean over the whole workload
run, which now ends with the four two-piece phases and lasts 20.2 us, so the two figures are
not of one workload. Leakage (1.405 mW) and clock power (8.13 mW) are release 1.5's within
1%; the rest of the 4.9 mW is switching and the macros' internal power. Static IR drop is
1.96% on VDD and 1.80% on VSS.
