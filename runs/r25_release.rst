r25: release 1.4 from a clean checkout
======================================

``make release`` ran from a clean checkout of ``b32c373`` with an empty build folder, on
the machine's fifteen CPUs (the flow at its fixed eight threads, sign-off with ``-j 8``),
with no lock folder beside it, so ``lock`` was not applicable; ``signoff lock`` passes in the
repository. It took 89 minutes.

It rebuilt release 1.3 from the RTL and checked its DEF before the edit:

.. code-block:: text

   release 1.3 DEF: build/flow/6_final.def is that of runs r20 and r21
   ends func FF: 168 under 3.5 ps
   ends shift FF: 168 under 3.5 ps

The fix's final DEF hashes ``337ce50b...``, byte for byte r23's and r24's, and the patched
copy and its synthesis were built before sign-off. The own checks passed on the ECO's
netlist and layout (scan shift through all sixteen chains, BIST through the TAP, the
four-state reset checks on the patched RTL and on the netlist, targets, skew and the spare
check). Sign-off, with the release bars:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 430 s
   PASS  slack        144 of 144 items passed, 1278 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       26 of 26 items passed, 410 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caledonia_seg-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The steps after the sign-off command ended without a failure. The paths through the fix
and the hold ends under the margin equal r23's:

.. code-block:: text

   worst func SS max 96.4 ps at through spare_5_1_hb3_0/Y, 111 paths, 0 under the 3.5 ps hold margin
   worst func FF min 9.9 ps at to spare_1_3_sdfh_1/SI, 111 paths, 0 under the 3.5 ps hold margin
   hold ends build/signoff/caledonia_seg-eco func FF: 119 of 36930 under 3.5 ps

Every figure that r23 recorded was compared and met (the ``record`` check). Nothing
failed in this run.
