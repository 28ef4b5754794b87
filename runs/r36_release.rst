r36: release 1.7 from a clean checkout
======================================

Run r36 is ``make release`` from a clean checkout of commit ``b287bac``, with an empty
build folder and the locked files beside the checkout, on eight CPUs: 88 minutes in all,
beside a ``make check`` on four other CPUs. It rebuilt the flow from the RTL, wrote the
views, ran the project's own checks and the sign-off command under its release bars, and
checked the final DEF and netlist against the hashes that run r35 left in ``flow/flow.mk``.

.. code-block:: text

   PASS  clocks       66 of 66 items passed, 3344 s
   PASS  faults       23 of 23 items passed, 466 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS caledonia_seg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS build/flow/6_final.def: the released file
   PASS build/flow/6_final.v: the released file

The layout is r35's byte for byte, and every figure of the sign-off report equals r35's
but the RTL simulation time (25.9 s against 21.9 s). The record check compared 33 figures
with r35's, the nine early-host workload figures among them.

Own checks, all passing:

.. code-block:: text

   RATE SWEEP PASS 1386 phases (build/sim/rate_sweep/rate_sweep.txt)
   SCAN SHIFT PASS: 16 chains, 2232 cycles
   MBIST PASS: pass bits 1111111111, mask 1111111111
   XCHECK PASS
   PASS utilization at RTL freeze    46.7% of 43774 um2 (46% within 1)
   PASS scan chain balance           1083 to 1084 flops
   PASS SLVT share of cells          3.9% (2603 of 67162 cells, at most 35%); 1.9% of cell area
   PASS skew SS                  24.8 ps over 17091 pins, at most 80
   PASS assignment MigReq          45 of 45 cells on free spares within 40.0 um of their registers, 7 of them repeaters
   PASS assignment AckReq          31 of 31 cells on free spares within 40.0 um of their registers, 8 of them repeaters

The figures against release 1.6 are in ``runs/r35_record.rst`` and the README.
``r36_routed.png`` is the routed block as ``flow/picture.tcl`` draws it, reduced to 1,000
pixels and 64 colours.

Not run here: the rate sweep with more than one seed, and any host beyond the bound of the
interface note but the sweep's early host.
