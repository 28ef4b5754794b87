r23: release 1.4 signed off
===========================

``make signoff RECORD=1`` at ``8b462c0``, on eight CPUs, judged the ECO's configuration
(``caledonia_seg-eco``) on the layout that ``make`` built from release 1.3's rebuilt and
checked database (run r22). The configuration did not change during the run. The own
checks ran first and passed on the ECO's final netlist and layout: the scan shift through
all sixteen chains with the four new flops (chains 12 and 14 of 1,071 flops inverting,
13 and 15 of 1,072 not), BIST through the TAP, the four-state reset check, utilization,
SLVT, chain balance (1,070 to 1,072), core skew and the spare check.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  rtl          7 of 7 items passed, 473 s
   PASS  slack        144 of 144 items passed
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       26 of 26 items passed, 514 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caledonia_seg-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r20)
     - release 1.4 (r23)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 474)
     -
     - 253
   * - placed cells; cell area
     - 64,102; 11,016.0 um\ :sup:`2`
     - 64,102; 11,016.0 um\ :sup:`2`
   * - registers compared by equivalence
     - 17,165
     - 17,169
   * - setup, SS / TT / FF
     - +64.0 / +193.2 / +244.6 ps
     - +64.0 / +192.7 / +244.4 ps
   * - hold, SS / TT / FF
     - +12.2 / +5.7 / +1.3 ps
     - +11.9 / +6.1 / +2.0 ps
   * - hold ends under 3.5 ps at FF, each mode
     - 168
     - 119
   * - ``scan_en``: setup at SS, hold at FF
     - +4,259.1 / +62.3 ps
     - +4,257.6 / +62.1 ps
   * - power, TT (clock; leakage)
     - 104.01 mW (6.98; 1.384)
     - 104.07 mW (6.99; 1.384)
   * - IR drop, VDD / VSS
     - 1.698% / 1.601%
     - 1.698% / 1.601%
   * - core skew, SS / TT / FF
     - 37.4 / 27.4 / 26.3 ps
     - 37.3 / 27.5 / 26.3 ps
   * - wire length; vias
     - 805.4 mm; 778,628
     - 809.9 mm; 780,591
   * - coverage, lines / branches; mutants
     - 99.46% / 98.80%; 96.7%
     - 99.46% / 98.80%; 96.7%

Why the figures moved
---------------------

* Wire grew by 4.5 mm and vias by 1,963: the 25 nets of the change (the select alone is
  about 170 um, through two repeaters) and the 78 delay cells, each as much as 50 um from
  its end, with the routes of their tie nets cut.
* Power rose 0.06 mW, from the new wire and the four registers and their loops, which
  toggle with the packet stream's context.
* Hold at FF rose from +1.3 to +2.0 ps: the worst end of release 1.3
  (``pld_tdata[495]``) is behind a delay cell now, and the next, ``pld_tdata[306]`` into
  ``g_input[1].data_q[50]``, found no free delay cell within 50 um.
* Of release 1.3's 168 ends under 3.5 ps, 78 took a delay cell and left the list, and 90
  stayed. 29 port ends that had 3.5 to 4.3 ps came under it, by up to 0.8 ps, and 324 ends
  lost more than 0.5 ps. No clock net was routed again (the 16 nets that the router moved
  beyond the fix's own list are all signal nets), and the clock tree's cells and sinks are
  release 1.3's, but the extraction gives the clock leaves new coupling to the fix's
  wires beside them. On ``write_data[105]``, traced in one-corner sessions on both
  extractions, the capture clock arrives 0.6 ps later and the port budget's reference
  register, the register nearest the mean clock arrival, moved by 0.14 ps.
* Setup at TT and FF and the skew moved by under 0.5 ps for the same reason.

Paths through the fix
---------------------

``make eco-paths`` times every path through the 103 used spares, on the sign-off command's
parasitics, one corner a session:

.. code-block:: text

   worst func SS max 96.4 ps at through spare_5_1_hb3_0/Y, 111 paths, 0 under the 3.5 ps hold margin
   worst func FF min 9.9 ps at to spare_1_3_sdfh_1/SI, 111 paths, 0 under the 3.5 ps hold margin
   worst shift SS max 4581.3 ps at through spare_9_1_hb3_0/Y, 111 paths, 0 under the 3.5 ps hold margin
   worst shift FF min 9.9 ps at to spare_1_3_sdfh_1/SI, 111 paths, 0 under the 3.5 ps hold margin

The worst setup is a ``pld_tdata`` port path through an HB3 about 45 um from its end; the
AckReq path from the context number, through the decode, the merge, the select's two
repeaters and the rule, has +113.0 ps at SS. The first layout of r22, with the select
driven over its whole length by the NOR2, read +139.0 ps on the flow's extraction, so the
repeaters follow the reach rule of the plan and gain no slack. The worst hold, +9.9 ps, is
the new scan segment from ``u_gather_walker.address[55]`` into ``spare_1_3_sdfh_1``; the
register loops have +48.3 ps and more. The flow's extraction and sign-off's agree to 0.0 ps
on the 100 worst hold ends in ``func`` and ``shift`` (``make hold-compare``).

The make target ended without a failed step in 83 minutes. Nothing failed in this run.
