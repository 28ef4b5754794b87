r22: release 1.4's fix built on release 1.3's spares
====================================================

Release 1.4 takes bit ``[127]`` of the QP context as periodic AckReq, made in metal on
release 1.3's routed database (plan, section Periodic AckReq). This record covers the
builds of the fix and the trial sign-off runs on them, up to the configuration that the
recorded run r23 judged.

Release 1.3's database
----------------------

The build folder still held r20's layout. Its ``6_final.def`` read sha256
``1985ed4b500ed1569248da63338db92785acf688dcd627a1522b41322056cba4`` before anything was
run, the value that the clean rebuild of ``1eec8fc`` gave (run r21 reported its DEF byte
for byte r20's). The first ``make`` in the new checkout reran the stages from
``6_1_eco`` on, because every SPEF carries a ``*DATE`` line: the extraction of
``5_4_fill`` was redone (the checkout's files are newer than the build), its content
changed by that line alone, and the stage hashes that include it changed. The stages
repeated exactly, and the rebuilt ``6_final.def`` and ``6_final.v`` hash as before
(``92f39ea1...`` for the netlist). ``build/eco/base_def.checked`` records both, and the edit
depends on it.

Hold ends of release 1.3
------------------------

The edit first listed the ends under 3.5 ps at FF in its own session, with both corners
loaded, and found none. A one-corner session found 51, with the SPEF read after the SDC.
Sign-off reads 168. With the SPEF read before the SDC, as sign-off and
``scripts/compare_hold.tcl`` do, the port budgets take the same reference register, and
``eco/hold_ends.tcl`` lists 168 ends, worst +1.341 ps at
``u_datapath.u_staging.g_input[1].data_q[239]/D``, exactly sign-off's figure. Their setup
slack at SS is 296 to 397 ps. Design review finding 57.

The edit
--------

``eco/spares.tcl`` ran on eight threads in about two minutes, global and detailed routing
of the changed nets included. The router's ECO pass started from 65 violations and ended
with none in its sixth iteration. Every cell, fill included, is where it was (the stage
compares all 728,609 instances).

* 25 spares take the change, in clusters 1,3, 2,3, 2,2, 5,0, 3,2 and 4,1.
* The four registers join chains 12 to 15, after ``traffic_class_q[1]`` (chain 14),
  ``u_gather_walker.address[55]`` (15), ``sge_write_pin`` (13) and ``qpc_data_pin[33]``
  (12), each with that flop's SE net, every one traced to ``scan_en`` with no inversion.
* 78 of the 168 hold ends take a delay cell (53 HB1, 25 HB3) within 50 um. 90 are left:
  no free delay cell lies within 50 um of them.
* 237 nets lose their wires and are routed again.

Trial sign-off runs
-------------------

The first frozen check listed M1 to M7 and their vias under ``layers`` and failed 13
items, such as ``layer/M1: 219 changes``: ``layers`` names the layers that must stay as
they were, so the configuration now lists ``V7``, ``M8``, ``V8``, ``M9``, ``V9`` and
``Pad``. That run's figures: no cell added, removed, moved or resized, 250 nets rerouted.

The first whole run failed ``equiv`` and ``rtl`` on ``ack_request_q``, with the four
``fields[257]`` registers of the patched RTL left without a partner:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 729 s
           fail registers: 1 of 17165 registers' next states differ from the RTL: u_datapath.u_header_builder.ack_request_q
   FAIL  equiv        5 of 6 items passed, 968 s
           fail registers: 1 of 17165 registers' next states differ from the synthesised netlist: u_datapath.u_header_builder.ack_request_q

Listing the four registers under ``[[retimed]]`` in a scratch configuration changed
nothing in ``equiv``, and ``rtl``'s random runs then differed in cycle 45; it was not
kept. Naming the spare's Q net after the RTL register let ``rtl`` pair the four and show
that their next states differ. The cause was the mapping: it loaded the registers from the
macro's read pin ``rd_out[127]``, while the RTL reads the wrapper's output register
``u_qpc_ram.read_data[127]``. With the registers loaded from that register's Q (taken from
the inverter that already makes it for the write-back), both checks pass with the spare
flops and their nets under their own names, so no name is given to them. Design review
finding 58.

The same runs passed every other check, among them frozen (12 of 12), placement, routing,
DRC, LVS, gatesim (24 of 24), crossings, power, IR, electrical, corners and slack (144 of
144). The paths through the fix's cells, on the flow's SPEF of that layout, had hold at FF
of +9.9 ps at worst (the new scan segment into ``spare_1_3_sdfh_1``) and setup at SS of
+105.7 ps at worst (through an HB3 on a port path), +139.0 ps on the AckReq path from the
context number.

Two other faults were found on the way. Release 1.3's rules, which the ECO's build reuses
for its GDS, SPEF and views, take the final database as given (``-o``), so they kept the
GDS of an earlier edit: the ECO's build now removes those results whenever its final
database is remade. An outside reading of the plan section asked for repeaters on the
170 um select net (finding 49); two spare buffers now carry it.

Left open
---------

* The SPEF's date line makes the routed stages of release 1.3 run again after a fresh
  checkout. They repeat exactly, so only time is lost. Release 1.3's scripts stay as they
  are.
* 90 of release 1.3's hold ends stay under the 3.5 ps margin, from +2.5 to +3.5 ps in
  release 1.3's reading, every one meeting hold.
