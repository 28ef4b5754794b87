r14: the recovered layout signed off and recorded
=================================================

``make signoff RECORD=1`` ran at commit ``3ca3a03`` on eight CPUs. It rebuilt the flow
folder (its DEF is byte for byte that of r13.7), built the views, ran the project's own
checks, the sign-off command, the path report and the cell count, and wrote
``runs/signoff.csv``. It took 71 minutes and ended:

.. code-block:: text

   PASS  slack        120 of 120 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  routing      6 of 6 items passed, 1658 s
   PASS  clocks       55 of 55 items passed, 3102 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 227 s
   SIGNOFF PASS caledonia_seg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The flow folder still held the release 1.0 layout's SPEF from before the rebuild, because
only ``flow-route`` built the final SPEF and ``make signoff`` asks for ``flow-gds``. The own
skew check and the fault on a slowed clock buffer read that stale file in this run. Commit
``e9eb70e`` makes ``flow-gds`` build the SPEF; the skew check was then run again on r14's
layout with its own extraction, and those are the figures below. No other check reads the
file, and the layout did not change.

Before and after
----------------

Release 1.0 is r12 (the same layout as r10 and r11); release 1.0's skew was measured again
here on the sign-off command's extraction of that layout (``make clock-skew`` with
``SIGNOFF_SPEF`` set), since its recorded figures came from the router's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - r14
     - source
   * - hold buffers (scan / functional / port)
     - 13,001 (7,229 / 2,970 / 2,802)
     - 1,770 (80 / 593 / 1,097)
     - ``make count-cells``
   * - hold buffers per scan segment, 0 / 1 / 2 / 3 to 5
     - 10,729 / 5,726 / 592 / 101
     - 17,082 / 62 / 9 / 0
     - ``make count-cells``
   * - scan segments within one clock leaf / across the tree
     - 8,205 / 8,623
     - 16,486 / 590
     - ``make count-cells``
   * - placed cells, cell area
     - 74,336, 11,739.8 um\ :sup:`2`
     - 63,069, 10,853.7 um\ :sup:`2`
     - ``make count-cells``
   * - routed utilization
     - 53.3%
     - 51.3%
     - ``make count-cells``
   * - power at the workload, TT; leakage
     - 104.75 mW; 1.392 mW
     - 103.43 mW; 1.380 mW
     - sign-off ``power``, run ``test=workload``
   * - switching / internal power
     - 13.88 / 59.47 mW
     - 13.74 / 58.31 mW
     - sign-off ``power``
   * - worst setup, every mode and corner
     - +3.0 ps
     - +48.3 ps
     - sign-off ``slack``
   * - worst hold, every mode and corner
     - +9.6 ps
     - +3.7 ps
     - sign-off ``slack``
   * - core-domain skew SS / TT / FF
     - 34.4 / 26.2 / 26.4 ps
     - 36.4 / 28.5 / 27.7 ps
     - ``make clock-skew``
   * - static IR drop VDD / VSS
     - 1.73% / 1.59%
     - 1.73% / 1.59%
     - sign-off ``ir``
   * - routed wire length
     - 807.9 mm
     - 820.0 mm
     - sign-off ``routing``

Both power figures come from the same workload run of the bench on each final netlist.
Macros draw 69.0 and 69.1 mW of them; the logic's own power fell by 1.4 mW. The worst
setup path is now ``req_valid`` into ``u_control.u_request_queue.stored_count[7]`` at SS;
the worst hold path, at FF in every mode, is a scan segment from
``u_control.u_config_memory.sge_data_pin[44]`` to
``u_control.u_context_table.g_store[2].fields[234]/SI``, which the shift repair left at its
margin.

Every target of the job is met but one that no target names: hold at FF has 5.9 ps less
slack and skew 1.3 to 2.3 ps more than release 1.0, and the chains add 12 mm of wire.

Extraction and margin on the final layout
-----------------------------------------

``make hold-compare`` in ``func`` and ``shift`` at FF found the flow's final SPEF and the
sign-off command's equal on every endpoint (difference 0.0 ps on the worst 100), with the
worst hold 3.7 ps on both. The flow's shift timing and sign-off's both time all 17,123 scan
inputs and 14 lockup latches.

Set beside the extraction of its result, the operating-mode repair's estimates read 0.4 ps
low on average over the 16,755 ends it left under 20 ps at FF, and 4.1 ps high at worst, at
an end well clear of the margin. On the 92 ends that it left under 5 ps, which the margin
guards, the extraction read at most 0.3 ps below the estimate, and no end missed.

Functional hold
---------------

``make hold-paths`` (``func``, FF, sign-off's SPEF) finds 803 functional endpoints with
hold buffers on their worst path, carrying 574 buffers. The ten with the least slack are
all SRAM inputs, each with one hold buffer:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - buffer delay
     - without it
   * - ``u_rq_ram0`` ``raddr_in[6]``
     - 6.9
     - 20.2
     - -13.4
   * - ``u_rq_ram0`` ``raddr_in[0]``
     - 7.1
     - 14.0
     - -6.9
   * - ``u_rq_ram1`` ``waddr_in[6]``
     - 7.5
     - 20.4
     - -13.0
   * - ``u_rq_ram1`` ``raddr_in[6]``
     - 7.7
     - 20.2
     - -12.6
   * - ``u_rq_ram1`` ``raddr_in[0]``
     - 7.8
     - 14.0
     - -6.2
   * - ``u_stage_b0_lo`` ``wd_in[97]``
     - 8.0
     - 14.2
     - -6.1
   * - ``u_rq_ram0`` ``waddr_in[6]``
     - 8.1
     - 20.4
     - -12.3
   * - ``u_stage_b0_lo`` ``wd_in[53]``
     - 8.3
     - 14.0
     - -5.7
   * - ``u_rq_ram0`` ``waddr_in[3]``
     - 8.5
     - 28.3
     - -19.8
   * - ``u_rq_ram0`` ``waddr_in[4]``
     - 8.6
     - 16.9
     - -8.3

Each check has the macro's 50 ps hold time and the 8 ps uncertainty against a flop's
clock-to-output and under 75 ps of data path, with the macro's clock about 35 ps after the
launching flop's and about 15 ps of pessimism credit back. The macro hold time sets the
need; "without it" leaves out the wire changes that removing the buffer would bring.

Of the 574 buffers, 540 serve macro inputs, and 510 lie on paths that miss hold without
them. 64 lie only on paths that would meet hold without them, 62 of those on no port path:
they went in while their ends were under the margin on the repair's estimates, and 14 of
their ends would meet hold by under 2 ps without them. In release 1.0 the 3,338 functional
endpoints with hold buffers carried 2,519, and 2,862 of those endpoints met hold without
them.

Not done or not checked
-----------------------

* The skew and the clock-buffer fault of this run read the stale SPEF (above); the skew
  was measured again, the fault was not run again by the command here and is in the
  release run.
* ``scan_en``'s tree is not timed in any mode (design review, finding 21).
