r34: staging reads for a host that offers payload early
=======================================================

Run r34 is the RTL work of commit ``9da16a2`` (staging), judged by the locked bench, the
rate sweep with its new hosts, a copy of the sweep with the latency limit lifted, and a
trial layout of ``0aebfbf`` to GDS, then of ``1fa3dd0`` with the new spare mix.

Rate
----

The locked bench's workload test now ends with nine phases of 40 WRITEs: each packet's
first beat a cycle early at a host latency of 63, and a host that offers beats up to
``L / 2`` cycles early and holds each later beat back at random in a fifth of the cycles,
never past its fixed-latency time, at 30, 40, 48 and 63 with one piece and with 100 and
3,996 bytes. ``signoff run --only bench`` on release 1.6's RTL (commit ``41fc67b``) and on
``9da16a2``:

.. list-table:: Workload phases (cycles a packet)
   :header-rows: 1

   * - phase
     - release 1.6
     - ``9da16a2``
   * - first beat a cycle early, 63
     - 66.00
     - 66.00
   * - early host, one piece, 30 / 40 / 48 / 63
     - 66.27 / 66.30 / 66.27 / 66.30
     - 66.00 each
   * - early host, 100 + 3,996, 30 / 40 / 48 / 63
     - 66.20 / 66.27 / 66.33 / 66.17
     - 66.00 each

Each lost cycle came from a one-cycle gap in the input. It put the next write into the
bank of the next read, the write won, and the swapped pair that followed brought the older
beat a cycle late. With a read-ahead buffer of four beats and three cycles from a read to
its data, the realigner had no beat in hand to cover it. Staging now keeps beat ``n`` in
slot ``n mod 4`` of the buffer, and each bank reads its own oldest beat as soon as that
slot is free, both banks in one cycle if need be. A read that meets a write goes a cycle
later and still lands when the realigner reaches the beat. Each slot has its own fill mux,
and the staging credits of two beats leaving in one cycle wait in a count.

The rate sweep now runs an early host and a host of varied latency (each read's latency
drawn from ``max(1, L - 23)`` to ``L``) on the six patterns inside the promise, beside the
fixed host on all ten: 1,386 phases. On release 1.6's RTL it failed 394 phases, 363 of the
early host (66.03 to 66.57 cycles a packet, all six patterns, from ``L`` = 3) and 31 of the
varied host (66.03 to 66.07). On ``9da16a2`` every phase passed, in 49 s on four threads.

A copy of the sweep bench with the latency limit lifted gave these figures for the six
patterns inside the promise with the fixed host, the same for each:

.. list-table:: Above 63 cycles (cycles a packet)
   :header-rows: 1

   * - ``L``
     - release 1.6 (run r30)
     - ``9da16a2``
   * - 64
     - 66.50
     - 66.00
   * - 65
     - 66.00
     - 66.00
   * - 66, 67, 70, 80
     - 66.50, 67.00, 68.50, 73.50
     - 66.50, 67.00, 68.50, 73.50

At 64 the first beat of every second packet used to reach staging while the packet before
was still landing, and the shared fill bus sent it through its bank. With a mux a slot it
enters its slot at once. Outside the promise, fifteen pieces of 64 bytes now miss from 60
cycles on (67.67 at 63; from 58 before), a zero-length entry between 100 and 3,996 bytes
keeps 66.00 at every latency (66.50 at 62 before), and a copy of the sweep with 32 and
4,064 bytes in place of 64 and 4,032 kept 66.00 at every latency with all three hosts
(66.50 at 63 before).

The locked bench passed all twelve runs on ``9da16a2``, with a beat latency of 9 cycles,
and the four-state reset check passed on the RTL. ``make check``'s sign-off part passed
lock, design, bench, coverage and mutants; the two survivors are the ones listed before
(``av_enable_pin`` held at 1, and the walker's fetch-stop condition held at 0, now
numbered 94).

Trial layout and spares
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r33 (release 1.6)
     - r34 trial
   * - synthesized cells, registers
     - 54,050, 17,357
     - 55,459, 17,366
   * - synthesis area with macros
     - 19,982.2 um\ :sup:`2`
     - 20,161.3 um\ :sup:`2`
   * - utilization at synthesis (floorplan check)
     - 46.3%
     - 46.7%
   * - flow's setup at SS after the routed setup stage
     - +15.8 ps
     - +40.1 ps, then +15.5 ps with the new spare mix
   * - flow's hold at FF, final
     - +0.5 ps
     - +3.1 ps, then +3.6 ps

The new staging adds about 1,400 cells and 180 um\ :sup:`2`. The first layout
failed the floorplan check's spare assignments:

.. code-block:: text

   ASSIGN g_header[1].data_q[78]+g_header[2].data_q[78] INV mig_req_q QN  INVx2  -  none free within 40.0 um
   FAIL assignment MigReq   43 of 44 cells on free spares within 40.0 um of their registers, 6 of them repeaters, ...
   ASSIGN scan flop periodic_1 net  repeater  BUFx2  -  no chain of free ones within 40.0 um of each other reaches merge contexts 0, 1 ...
   FAIL assignment AckReq   30 of 35 cells on free spares within 40.0 um of their registers, 7 of them repeaters, ...

The context table's M bits moved from x = 42 um (release 1.6) to x = 94 um, and its AckReq
bits from y = 15 to 28 um to x = 104 um, y = 54 to 59 um, beside ``mig_req_q`` at
(105.7, 75.1). Both changes then draw on clusters 2 and 3 of the grid, whose inverters the
hold loops took and whose buffers the first change's repeaters took. The header
builder's two ``data_q[78]`` copies stand at x = 163.9 and 202.2 um, y = 53 to 55 um,
39.7 um apart (Manhattan), and no cluster row lies near y = 54, so no inverter stands
within 40 um of both.

Commit ``1fa3dd0`` gives each cluster six inverters and four buffers (28 cells), and lets
the check place the inverter of ``mig_req_q``'s QN beside one header copy, its net to the
other copy's gate held within the feed limit by repeaters. A scratch run of the spare
stage on the first layout's placement showed each part alone falls short: the new mix with
the old model left the inverter unplaced, and the new model with the old mix left AckReq 7
buffers short. With both, the layout rebuilt from the spare stage passed:

.. code-block:: text

   PASS clusters complete          0 of 56 clusters differ from the 28-cell mix or the band's 40
   SHARE cells 1892 of 64574 placed cells (2.93%), 1836 spares and 56 ties
   PASS assignment MigReq          45 of 45 cells on free spares within 40.0 um of their registers, 7 of them repeaters, from 9 clusters, longest of 45 new nets 39.2 um, INV near header_1, OA331 near the contexts
   PASS assignment AckReq          31 of 31 cells on free spares within 40.0 um of their registers, 8 of them repeaters, from 8 clusters, longest of 29 new nets 38.9 um

The spare check on the final DEF gave the same two lines. The first layout was not taken
further; run r35 is the sign-off of the second.
