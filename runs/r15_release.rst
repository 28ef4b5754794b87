r15: release 1.1
================

``make release`` ran in a fresh clone of commit ``e9eb70e`` with an empty build folder,
under ``taskset -c 0-7``, so on eight CPUs. It rebuilt the block from the RTL to GDS,
built and checked the sixteen hand-off views, ran the project's own checks, the sign-off
command with its release bars, the path report and the cell count. It took 90 minutes and
ended:

.. code-block:: text

   PASS  slack        120 of 120 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  sdc          49 of 49 items passed, 3995 s
   PASS  faults       10 of 10 items passed, 264 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caledonia_seg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The routed DEF is byte for byte r14's, so every figure of ``runs/r14_signoff.rst`` stands,
and the ``record`` check found every recorded figure within its bar. The own checks passed
in the same run: scan shift through all sixteen chains (2,206 cycles), BIST through the TAP
(pass bits 1111111111), the four-state reset check, the targets (utilization 45.9% at
freeze, SLVT 0.6%, chains of 1,070 to 1,071 flops) and the core-domain skew (36.4, 28.5 and
27.7 ps at SS, TT and FF on the run's own final SPEF). The fault on a slowed clock buffer,
which r14 ran on a stale SPEF, ran here on the right one and was caught.

The clone had no lock folder beside it, so ``lock`` was not applicable there; ``signoff
lock`` passes in the working repository. ``make check`` (eight steps) passed in a fresh
clone of ``cb81e09`` with an empty environment in 13 minutes, beside this run on seven
other CPUs.
