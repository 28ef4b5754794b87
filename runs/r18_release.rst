r18: release 1.2
================

``make release`` ran in a fresh clone of commit ``3007651`` with an empty build folder,
under ``taskset -c 0-7``, so on eight CPUs. It rebuilt release 1.1 from the RTL to its
routed database and checked that its DEF is run r14's byte for byte, built the patched copy
and the ECO on that database with its GDS, picture and sixteen views, ran the project's own
checks on the ECO's final netlist and layout, the sign-off command on the ECO's
configuration with its release bars, the path report, the hold comparison and the paths
through the ECO's registers. It took 94 minutes and ended:

.. code-block:: text

   release 1.1 DEF: build/flow/6_final.def is run r14's
   PASS  frozen       7 of 7 items passed, 388 s
   PASS  slack        120 of 120 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1839 s
   PASS  sdc          49 of 49 items passed, 3604 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 207 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caledonia_seg-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The ECO's routed DEF is byte for byte that of runs r16 and r17, so the figures of
``runs/r17_eco_signoff.rst`` stand, and the ``record`` check found every recorded figure
within its bar. The frozen check gave the same figures: 15 cells added, 2 removed, 0
resized, 0 moved and 48 nets rerouted, against the goals of at most 24 added, none moved and
at most 66 rerouted. All seven faults of the configuration were caught.

The own checks passed in the same run: scan shift through all sixteen chains (2,206
cycles), BIST through the TAP (pass bits 1111111111), the four-state reset check on the
patched RTL and on the netlist, the targets (utilization 45.9% at freeze, SLVT 0.6%, chains
of 1,070 to 1,071 flops) and the core-domain skew (36.4, 28.6 and 27.8 ps at SS, TT and FF).
The flow's hold equals sign-off's on the 100 worst ends in ``func`` and in ``shift`` at FF
(0.0 ps), and the paths through the ECO's registers are those of r17.

The clone had no lock folder beside it, so ``lock`` was not applicable there; ``signoff
lock`` passes in the working repository. ``make check`` (nine steps) passed in a fresh
clone of ``3007651`` with an empty environment in 12 minutes, beside this run on seven
other CPUs.
