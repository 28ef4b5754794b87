r27: the RTL fixes at 800 ps through the whole sign-off
=======================================================

Run r27 is commit ``e6a9ef0`` (the four RTL fixes of run r26's failing classes) through
the unchanged flow and ``make signoff``, on eight CPUs: 8 minutes to GDS and 68 minutes for
the sign-off command and the project's own checks. The flow repeats exactly: a second
build of the same commit in another folder gave the same placement DEF and the same final
timing.

Placement and flow
------------------

At placement, before the clock tree, no setup end fails in func at SS (worst +10.9 ps,
against -86.7 ps and 27 ends in r26). After the clock tree and its repair the flow read
+28.1 ps at SS, and +18.9 ps at global route, inside the 5% at which we allow routing.

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r27
   * - synthesized cells, registers
     - 52,795, 17,169
     - 53,280, 17,233
   * - utilization at RTL freeze
     - 46.0%
     - 46.0%
   * - failing ends at placement, worst
     - 27, -86.7 ps
     - 0, +10.9 ps
   * - cells moved to another flavour by the tree stage's repair
     - 5,778
     - 5,969 (4,835 up, 6,116 down in size)
   * - setup at SS, hold at FF, flow's extraction
     - +43.8, +3.6 ps
     - +36.1, +3.6 ps
   * - SLVT share of cells at the end
     - 6.0%
     - 2.2% (1,440 cells)

The routed margin is 7.7 ps smaller, reached with a third of the SLVT cells. The worst
register path is now the gather walker's ``available[31]`` (an entry-queue read select
and a 32-bit subtract, +36.6 ps at SS in sign-off), where r26's was the configuration
memory's data pins.

Sign-off
--------

Every check passed but ``record``, which still held release 1.3's figures (period
0.94118 ns, power 104.01 mW, setup +64.0 ps and the bench's times in ns), so the run ended
in SIGNOFF FAIL with 29 passed and that one failure. Faults: 23 of 23 failed their runs.
Mutants: 96.7% of all and 95.0% of control mutants killed (survivors 14 and 96, as in
release 1.4). Coverage: lines 99.5%, branches 98.8%.

.. code-block:: text

   FAIL  record       15 of 20 items passed, 0 s
           fail period_ns: 0.8, recorded as 0.94118 (within 0.0188)
           fail power_mw: 114.98, recorded as 104.01 (within 2.08)
           fail setup_slack_ns: 0.0366, recorded as 0.064 (within 0.016)
   SIGNOFF FAIL caledonia_seg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Sign-off figures, r23 (release 1.4) against r27
   :header-rows: 1

   * - figure
     - r23
     - r27
   * - setup SS / TT / FF, every core mode
     - +64.0 / +192.7 / +244.4 ps
     - +36.6 / +127.7 / +163.5 ps
   * - hold SS / TT / FF, every mode
     - +11.9 / +6.1 / +2.0 ps
     - +10.5 / +7.7 / +2.3 ps
   * - power at the workload, TT (clock, leakage)
     - 104.07 mW (6.99, 1.384)
     - 114.98 mW (7.41, 1.390)
   * - static IR drop, VDD / VSS
     - 1.70% / 1.60%
     - 1.90% / 1.81%
   * - placed cells, cell area
     - 64,102, 11,016.0 um\ :sup:`2`
     - 64,378, 11,049.7 um\ :sup:`2`
   * - wire length
     - 809.9 mm
     - 807.5 mm

The plan estimated 116.9 mW and 1.91 to 2.00% of drop from release 1.4's netlist; the
measured figures are lower because the new netlist has fewer cells on the busiest paths.

The project's own checks all passed: scan shift through the 16 chains (1,074 to 1,075
flops, 17,196 in all), BIST through the TAP and the reset check with ``clk`` at 800 ps,
utilization, SLVT share, skew (33.1, 26.4 and 26.8 ps at SS, TT and FF) and the spare check
under release 1.3's rule. ``scan_en`` reaches every scan enable pin with at least +90.0 ps
of hold at FF, the worst at a ``reg_clk`` flop of the register port, so no hold repair of
``scan_en`` into the ``reg_clk`` and ``tck`` flops is needed.

What is still open
------------------

* Hold at FF is +2.3 ps at worst (a register port input), under the flow's 3.5 ps margin.
  The flow's routed hold repair reads hold with both corners loaded and missed it. Port
  slack by group at FF (``make port-slack``) gives the register port's inputs +2.3 ps and
  the payload inputs +3.8 ps.
* The spare reserve is still release 1.3's design, judged by the 45 um reach that was
  derived at 941 ps.
* The recorded figures are release 1.3's, so ``record`` fails until a run records.
