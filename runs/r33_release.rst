r33: release 1.6 from a clean checkout
======================================

Run r33 is ``make release`` from a clean checkout of commit ``7cdd8d8``, with an empty
build folder and the locked files beside the checkout, on eight CPUs: 78 minutes in all. It
rebuilt the flow from the RTL with the routed setup stage's lockup latch move, wrote the
views, ran the project's own checks and the sign-off command under its release bars, and
checked the final DEF and netlist against the hashes in ``flow/flow.mk``.

.. code-block:: text

   PASS  clocks       66 of 66 items passed, 2945 s
   PASS  faults       23 of 23 items passed, 447 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS caledonia_seg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS build/flow/6_final.def: the released file
   PASS build/flow/6_final.v: the released file

The routed setup stage moved ``scan_lockup_13_1`` (134.0 um from its ``reg_clk`` leaf
buffer) and ``scan_lockup_15_1`` (76.4 um) beside their clock drivers and put seven
buffers on their new output wires; the router ended with no violation. The clock-pin slew
that failed run r32 passes at every corner. The record check compared the run's figures
with run r32's, from the layout before the move, and passed all 24.

Own checks, all passing:

.. code-block:: text

   RATE SWEEP PASS 630 phases (build/sim/rate_sweep/rate_sweep.txt)
   SCAN SHIFT PASS: 16 chains, 2230 cycles
   MBIST PASS: pass bits 1111111111, mask 1111111111
   XCHECK PASS
   PASS utilization at RTL freeze    46.3% of 43774 um2 (46% within 1)
   PASS scan chain balance           1082 to 1083 flops
   PASS SLVT share of cells          4.4% (2861 of 65503 cells, at most 35%); 2.5% of cell area
   PASS skew SS                  36.7 ps over 17082 pins, at most 80
   PASS assignment MigReq          45 of 45 cells on free spares within 40.0 um of their registers
   PASS assignment AckReq          26 of 26 cells on free spares within 40.0 um of their registers

.. list-table:: r32 (recording run) against r33
   :header-rows: 1

   * - figure
     - r32
     - r33
   * - setup SS / TT / FF
     - +16.5 / +135.6 / +169.5 ps
     - +16.5 / +135.8 / +169.2 ps
   * - hold SS / TT / FF
     - +13.5 / +7.3 / +3.6 ps
     - +13.6 / +7.2 / +0.5 ps
   * - worst hold at FF
     - ``u_icrc`` stage flop to ``extra_icrc_q[1]``'s SI
     - ``u_mbist.bist_request[21]`` to ``u_stage_b0_hi``'s ``addr_in[4]``
   * - placed cells, cell area
     - 65,497, 11,148.1 um\ :sup:`2`
     - 65,503, 11,148.5 um\ :sup:`2`
   * - wire length
     - 805.0 mm
     - 804.9 mm
   * - power, TT
     - 120.44 mW
     - 120.44 mW

Hold at FF fell from +3.6 to +0.5 ps. On wires estimated from the placement, the setup
stage's repair found seven nets with slew or load misses, the latches' new output wires
among them, and buffered them without resizing a cell; the legalization and routing that
followed moved cells and wires around them. The stage does not time hold at FF again, and
the worst hold end at FF is now a BIST address path into a staging macro. It is inside
sign-off's limit but under the 3.5 ps that the routed hold repair keeps, and the README
lists it.
