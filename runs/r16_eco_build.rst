r16: the MigReq ECO on release 1.1's routed database
====================================================

Release 1.2 adds BTH M from QP context bit ``[126]`` as a functional ECO. This run built it
with ``make eco`` at ``eb9aa9c`` on eight CPUs (``taskset -c 0-7``): release 1.1's stages
rebuilt to its final database, the patched copy synthesized, the cones found and copied in,
hold repaired, and the GDS, picture and sixteen views written. The ECO's own part took
about four minutes, and the whole make about eleven. Release 1.1's rebuilt DEF is byte for
byte the routed DEF of run r14 (sha256 ``3a99db6d...``, ``make eco-base-def``).

Release 1.1's bench on the patched RTL
--------------------------------------

Release 1.1's unpatched bench was run once on the patched RTL, all twelve runs. Ten fail,
each first on bit 6 of BTH byte 1, which release 1.1's scoreboard expects at 0. The two
``bist_fault`` runs, which send no packets, pass:

.. code-block:: text

   workload      QP 10 PSN 0x893282: byte 49 (header) is 0x40, expected 0x00
   latency       QP 20 PSN 0x893282: byte 29 is 0x70, expected 0x30
   random 1      QP 121 PSN 0xdb6a9c: byte 49 is 0x40, expected 0x00
   random 2      QP 69 PSN 0x2d9ef6: byte 29 is 0x40, expected 0x00
   gather        QP 40 PSN 0x893282: byte 29 is 0x40, expected 0x00
   resets 1      QP 50 PSN 0x893282: byte 29 is 0x40, expected 0x00
   resets 2      QP 51 PSN 0xfffffe: byte 49 is 0x40, expected 0x00
   regport       QP 70 PSN 0xd78f34: byte 49 is 0x40, expected 0x00
   bist          QP 51 PSN 0xfffffe: byte 49 is 0x40, expected 0x00
   tck_stopped   QP 50 PSN 0x893282: byte 29 is 0x40, expected 0x00

Byte 29 is BTH byte 1 in an IPv4 packet, and byte 49 in an IPv6 one. The patched bench
passes all twelve runs (packet cycles 66.00, beat latency 9), with coverage of 99.5% of
lines and 98.8% of branches and mutants 29 of 30 and 19 of 20.

Cones
-----

``eco/cones.tcl`` simulated release 1.1's final netlist (63,079 instances) and the patched
synthesis (53,035) on the same random values:

.. code-block:: text

   cones: 7 registers changed or new (5 new), 7 gates to copy, 15 leaves
     {u_datapath.u_header_builder.g_header[1].data_q[78]$_DFF_P_} changed D
     {u_datapath.u_header_builder.g_header[2].data_q[78]$_DFF_P_} changed D
     {u_control.u_context_table.g_store[3].fields[256]$_DFF_P_} new
     ... (contexts 2 to 0)
     {u_datapath.u_header_builder.mig_req_q$_DFF_P_} new

Its first version read release 1.1's synthesized netlist as the base. It matched a context
decode to an inverter that the placement repair had replaced, so the layout edit stopped on
a missing instance. The base is now the final netlist, so every net taken from the base
exists in the layout, and a net is taken from a register or a gate ahead of any buffer. Two
further first-run faults stopped the script on release 1.1's own cells: the scan outputs
and the lockup latches, which only the layout has, are now left out of the comparison.

Layout edit and hold repair
---------------------------

.. code-block:: text

   added 12 (5 SDFHx1, 2 AO32x1, 1 OA331x1, 1 OA22x2, 3 INVx1), removed 2 (_084845_, _085759_), rerouted 35
   chain 8: g_store[3].fields[256] between g_store[3].fields[198] and dest_ip_q[26]
   chain 11: g_store[2].fields[256] between g_store[2].fields[231] and g_store[2].fields[212]
   chain 12: g_store[1].fields[256] between pkey_q[15] and hop_limit_q[3]
   chain 9: g_store[0].fields[256] between g_store[1].fields[199] and g_store[1].fields[217]
   chain 7: mig_req_q between g_store[3].fields[58] and g_store[3].fields[228]
   base placement: 68802 cells in place
   [INFO DRT-0199]   Number of violations = 0.

Each new field register is clocked from the leaf of its nearest neighbour on the same
context's gate (``clknet_leaf_*__018925_`` to ``__018928_``), and ``mig_req_q`` from the leaf
of ``remote_address_q[19]`` on the message-stage gate. The first repair round found one
end under the 3.5 ps margin, the scan input of ``g_store[0].fields[256]`` in ``func`` at the
fast corner (0.0 ps), and added three ``HB1xp67`` cells (``eco_hold15512`` to ``15514``).
The second round found none in either mode.

.. list-table:: Flow timing on its own extraction
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, fast
   * - release 1.1 ``6_final``
     - +60.6 ps
     - +3.7 ps
   * - after the edit, ``func``
     - +60.6 ps
     - +0.1 ps
   * - after one repair round
     - +60.6 ps
     - +3.7 ps

Frozen check
------------

A first run of the sign-off command's ``frozen``, ``placement`` and ``goals`` on the result
gave:

.. code-block:: text

   pass placement: 0 changes
   pass clock_tree: 0 changes
   fail listed: 1 frozen.except names that match no change: eco_*
   note: placement: frozen.except allows 2 changes
   note: clock_tree: frozen.except allows 5 changes
   figures: cells_added=15 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=48

Added cells change no start cell, and fill is counted neither as added nor as removed, so
the exception for the ``eco_`` cells matched nothing and was taken out. The two removed
gates and the five new registers, which join the clock tree as sinks, are the only
exceptions. The goals then read 15 cells added (at most 24), none moved, and 48 nets
rerouted (at most 66).

Own checks seen to fail
-----------------------

* ``make eco-base-def`` with the ECO's DEF in place of release 1.1's:
  ``FAIL build/eco/6_final.def is not release 1.1's (run r14)``.
* The scan shift simulation of the ECO's final netlist with ``mig_req_q`` left out of the
  chain list (``tests/faults/eco_chain_flop_unlisted.tcl``): ``FAIL chain 7: 1070 flops,
  not inverting, 578 of 1136 bits wrong``.
* The patched bench with M taken from context 0 alone fails six runs, and with M held at 0
  in the IPv6 layout nine, ``regport`` among them in both.
