r17: sign-off of the MigReq ECO, recorded
=========================================

``make signoff RECORD=1`` ran at ``eb9aa9c`` on eight CPUs (``taskset -c 0-7``) on the
layout of run r16. It ran the four-state reset check on the patched RTL, the project's own
checks on the ECO's final netlist and layout, the sign-off command on the ECO's
configuration with recording, and the path report. It took 65 minutes and ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  slack        120 of 120 items passed, 1191 s
   PASS  sdc          49 of 49 items passed, 3267 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 254 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caledonia_seg-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed: scan shift through all sixteen chains (2,206 cycles; chains 5, 7 to
12 and 15 of 1,071 flops invert, the others of 1,070 do not), BIST through the TAP with all
ten pass bits, the four-state reset check on the RTL and the netlist, the targets
(utilization 45.9% at freeze, SLVT 0.6%, chains of 1,070 to 1,071 flops) and the
core-domain skew (36.4, 28.6 and 27.8 ps at SS, TT and FF).

The configuration was changed after the run started, so the run judged the goal of at most
94 rerouted nets and four faults. The bound is now 66 (design review, finding 29), which
the 48 rerouted nets meet, and three faults were added. ``signoff run
signoff/caledonia_seg_eco.toml --only faults`` then passed all seven at ``8969d7d``: each
bench fault fails its run, the unconnected field registers fail ``equiv`` (4 of 17,167
registers differ), and the unlisted chain flop fails the scan shift on chain 7.

Frozen figures
--------------

.. code-block:: text

   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass listed: 0 frozen.except names that match no change
   cells_added=15 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=48

Release 1.1 against 1.2
-----------------------

From ``make release-figures`` on r14's report and this run's, with the project's own
checks beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r17)
   * - cells added, removed, resized, moved
     -
     - 15, 2, 0, 0
   * - nets rerouted
     -
     - 48
   * - synthesized cells
     - 53,172
     - 53,025 (the patched synthesis)
   * - placed cells
     - 63,069
     - 63,082
   * - cell area (um\ :sup:`2`)
     - 10,853.7
     - 10,856.2
   * - routed utilization
     - 51.29%
     - 51.30%
   * - setup slack, every mode at SS / TT / FF (ps)
     - +48.3 / +160.9 / +221.1
     - +49.3 / +161.6 / +221.0
   * - setup slack in ``shift``, SS (ps)
     - +4,376.2
     - +4,376.2
   * - hold slack at SS / TT / FF, all modes but ``shift`` (ps)
     - +13.7 / +8.8 / +3.7
     - +13.7 / +9.0 / +3.7
   * - hold slack in ``shift`` at SS / TT / FF (ps)
     - +13.2 / +6.2 / +3.7
     - +13.3 / +6.3 / +3.7
   * - power at the workload, TT (leakage)
     - 103.43 mW (1.380 mW)
     - 103.43 mW (1.380 mW)
   * - static IR drop, VDD / VSS
     - 1.73% / 1.59%
     - 1.73% / 1.59%
   * - core-domain skew, SS / TT / FF
     - 36.4 / 28.5 / 27.7 ps
     - 36.4 / 28.6 / 27.8 ps
   * - routed wire
     - 820.0 mm
     - 820.7 mm
   * - chains
     - 17,123 flops, 1,070 to 1,071
     - 17,128 flops, 1,070 to 1,071

The worst hold at FF is still a scan segment into the context field flops, now
``g_store[0].fields[3]/SI`` at +3.66 ps (r14: +3.67 ps into ``g_store[2].fields[234]/SI``).
Power moved by 0.0001 mW, which the workload run's activity on the new flops and gates
explains; the workload's QPs draw bit ``[126]`` like the other QP fields.

Hold on two extractions
-----------------------

``make eco-figures`` set the flow's final SPEF beside the sign-off command's at FF:

.. code-block:: text

   func   summary 100 worst endpoints, flow minus reference (ps): mean +0.0, median +0.0, smallest +0.0, largest +0.0
   shift  summary 100 worst endpoints, flow minus reference (ps): mean +0.0, median +0.0, smallest +0.0, largest +0.0
   shift  count reference  36944 hold endpoints ..., scan inputs 17128 of 17128, lockup latch inputs 14 of 14

Paths through the ECO's registers
---------------------------------

From ``make eco-paths`` on the sign-off command's parasitics (``eco/report_new_paths.tcl``),
the worst of each kind:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, ``func`` at SS
     - +260.0 ps
     - ``context_desc_q[52]/QN`` (the context id) through the layout's context decode and
       the new mux to ``mig_req_q/D``
   * - setup from a new field register, ``func`` at SS
     - +554.7 ps
     - ``g_store[3].fields[256]/QN`` to ``mig_req_q/D``
   * - setup into a changed header register, ``func`` at SS
     - +533.8 ps
     - to ``g_header[2].data_q[78]/D`` through its AO32
   * - hold, ``func`` and ``shift`` at FF
     - +11.2 ps
     - ``g_store[3].fields[58]/QN`` to ``mig_req_q/SI`` (a scan segment)
   * - hold on a data input, ``func`` at FF
     - +30.0 ps
     - ``u_qpc_ram.read_data[126]/QN`` to ``g_store[0].fields[256]/D``

The scan input of ``g_store[0].fields[256]``, which the repair padded with three delay cells
in r16, has +11.4 ps.

The path report of ``func`` at SS gives +87.7 ps register to register, +536.1 ps out of a
macro and +185.8 ps into one (estimates), as in r14 within 0.3 ps.
