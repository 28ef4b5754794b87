r26: the first synthesis and layout at 800 ps
=============================================

Release 1.5 moves ``clk`` to 800 ps. Run r26 is release 1.4's function (the periodic
AckReq rule written into the RTL) through the unchanged flow with the constraints at
800 ps, at commit ``ac38be5`` (the RTL of ``108ec3b``), on eight CPUs. The flow took 6
minutes to GDS. Its purpose was to measure what fails at the new period before anything
else changed.

Synthesis and placement
-----------------------

Synthesis at 800 ps gave 52,795 cells (17,169 registers) and 19,847.6 um\ :sup:`2` with the
macros, against 53,035 cells and 19,830.2 um\ :sup:`2` at 941 ps. Utilization at RTL freeze
stayed at 46.0% of the core. The synthesis estimate missed the clock by 11 ps on the
``req_ready`` port path::

    Note: [FLOW-040] 52795 cells, 17169 of them registers, area 19847.6; the clock of 800 ps
    is missed by 11 ps, by an estimate of the layout

At placement, before the clock tree and its timing repair (``make failing-units``, func at
SS with ideal clocks and wires estimated from placement), 27 setup ends failed, all in four
units and none in the realigner, ICRC or staging:

.. code-block:: text

   count failing setup ends 27
   unit configuration memory     ends     1 worst    -17.1 ps  register to register 1
   unit gather walker            ends    18 worst    -19.8 ps  register to register 18
     register u_control.u_gather_walker.saved_offset    ends 12
     register u_control.u_gather_walker.available       ends  3
     register u_control.u_gather_walker.address         ends  2
     register u_control.u_gather_walker.work_offset     ends  1
   unit header builder           ends     5 worst    -86.7 ps  register to register 5
     register u_datapath.u_header_builder.address_sum_q ends  3
     register u_datapath.u_header_builder.dest_sum_q    ends  2
   unit request queue            ends     3 worst    -53.8 ps  port to register 3

The causes, read from the worst paths:

* header builder: synthesis built the IPv4 checksum's 17-bit sums as ripples of full-adder
  cells, about 45 ps a bit, so ``source_sum_q`` reached ``address_sum_q`` at 821 ps against
  734 ps required;
* request queue: ``req_valid`` (470 ps of input delay) entered the ``stored_count`` adder
  at its lowest bit;
* gather walker: the 32-bit sum ``work_offset + work_remaining`` lay in the cut cycle in
  series with the write-back select of ``saved_offset``;
* configuration memory: the QP context's write-back data were ``next_psn +
  packet_count``, a 24-bit sum from the memory's output register into the collar's data
  pins.

Flow and sign-off
-----------------

The clock tree stage's timing repair closed all of them by sizing and threshold voltage
(5,778 cells moved to another flavour, 489 buffers), from -107.2 ps to +22.3 ps with the
clock tree in. The routed block came out at +43.8 ps of setup at SS and +3.6 ps of hold at
FF on the flow's extraction, 0 router DRC markers, with 6.0% of the cells in SLVT.

The sign-off command then ran on that layout. Every check that finished passed, in all six
modes: lock, size, structure, design, coverage, grid, crossings, equivalence, bench, LVS,
RTL, placement, power, macros, gate-level bench, DRC, parasitics, electrical, slack (144
items), corners, IR, mutants, routing, exceptions, constrained, clocks, SDC and goals.
Slack as its reports give it, every mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func/capture/mbist/tap
     - hold, every mode
   * - SS
     - +40.6 ps
     - +14.2 ps
   * - TT
     - +116.7 ps
     - +7.1 ps
   * - FF
     - +156.3 ps
     - +3.6 ps

The project's own checks passed on it too: scan shift through the 16 chains (1,070 to
1,071 flops), BIST through the TAP with ``clk`` at 800 ps, the reset check at 800 ps,
utilization, the SLVT share (6.0% of cells, 3.6% of cell area), skew (36.5 ps at SS) and
the spare check.

The run was stopped during the faults check. The RTL fixes below had been applied to the
working tree by then, and the faults check patches the RTL of the working tree, so its
result would not have described this layout. The faults were run on this layout alone
before that, with ``signoff run --only faults``: 23 of 23 failed their runs.

Decision
--------

The repair closes 800 ps by cell choice alone, but the job prefers a fix at the cause, and
each of the four classes has a structural cause. Commit ``e6a9ef0`` changes the RTL of
each, keeping every port's cycle behaviour: the checksum sums in byte lanes, the queue
count formed ahead of ``req_valid``, the end offset registered at the entry load, and the
written-back PSN registered a cycle ahead. Run r27 measures it.
