r30: the rate with several gather pieces, and resets at their minimum length
============================================================================

Run r30 is the RTL work of commits ``1acabed`` (gather walker and staging) and ``e87ad91``
(register-port reset), judged by the locked bench, the new rate sweep (``make
rate-sweep``), the four-state reset check and one trial layout of ``1acabed`` to GDS.

Rate
----

The locked bench's workload test ends with four phases of 40 WRITEs read as 100 and 3,996
bytes. On release 1.5's RTL (commit ``6c04e68``) they gave:

.. code-block:: text

   FIGURE packet_cycles_two_pieces_latency_30 66.03
   FIGURE packet_cycles_two_pieces_latency_40 66.03
   FIGURE packet_cycles_two_pieces_latency_48 66.03
   FIGURE packet_cycles_two_pieces_latency_63 66.57

A trace showed the packet's two reads taken two cycles apart: the cutter spent a cycle
loading each entry and loaded a piece only into an empty read register. The second read
covers bytes of payload beat 1, so beat 1 came a cycle after beat 0 would have let it.
Staging then lost a read cycle on that one-cycle gap, because the next write met the next
read's bank and won. The rate sweep, written from the interface note, failed 140 of its 378
phases inside the promise on that RTL: patterns a, b, c and e, at 25 to 61 of the 63
latencies each. Four pieces of about 1 KB and a single piece kept the rate.

The first repair also gave the walker's entry reads priority over intake's gather-entry
writes, so that a packet of sixteen pieces could be cut one a cycle. Intake needs three
cycles a gather-entry request, which at sixteen entries a message is 58 of the 66 cycles,
and it lost about 22 cycles a packet to the walker: sixteen pieces of 256 bytes then ran at
78.00 cycles a packet with 360 idle cycles in every phase. The priority was dropped, and
the promise was bounded at four pieces, the entries that the walker reads ahead.

.. list-table:: Rate sweep (cycles a packet, worst over latencies 1 to 63)
   :header-rows: 1

   * - pattern
     - release 1.5 RTL
     - ``1acabed``
   * - 100 and 3,996 (a)
     - 66.57 at 63
     - 66.00
   * - 64 and 4,032 (b)
     - 66.57 at 63
     - 66.00
   * - three of 64 and 3,904 (c)
     - 68.00, misses at 61 latencies
     - 66.00
   * - two packets, second starting inside an entry (e)
     - 66.77, idle cycles at 29 latencies
     - 66.00
   * - eight of 64 and 3,584 (g, outside)
     - 69.00, misses at 58 latencies
     - 66.00
   * - fifteen of 64 and 3,136 (x, outside)
     - up to 72.50
     - 66.33 at 58 to 67.67 at 63
   * - sixteen of 256 (y, outside)
     - 66.00
     - 66.00

With staging as in release 1.5 and the new walker, the sweep also passed every phase
inside the promise, so the walker's cycle a piece is what mends the bench's case. The
staging change is kept because a one-cycle gap at a packet boundary still reaches it; the
random run of the locked bench exercises its swapped reads (a mutant that holds the swap
off fails that run). A probe of pieces of 64 bytes at latencies 40 to 63 kept the rate
with up to nine pieces and missed from 60 cycles on with thirteen. Above 63, a copy of the
sweep bench gave 66.50 at 64 and 66, 66.00 at 65, 67.00 at 67, 68.50 at 70 and 73.50 at
80, as release 1.5 did with one piece.

The locked bench passes all twelve runs on ``1acabed`` and on ``e87ad91``, with 66.00 in
every workload figure and a beat latency of 9 cycles.

Resets at their minimum length
------------------------------

The reset check now holds ``rst_n`` and ``trst_n`` for eight ``clk`` cycles and
``reg_rst_n`` for eight ``reg_clk`` cycles. It passed on the RTL and hung on the
synthesized and placed netlists of the repair's first version, the one with priority for
the walker's reads, whose register port is that of release 1.5: no control output was unknown, but the
STATUS read was never acknowledged and the check's watchdog ended it. The old stimulus
(all three held 100 core cycles) passed the same placed netlist. Holding ``rst_n`` 100
cycles with ``reg_rst_n`` at its minimum passed, and holding ``reg_rst_n`` 20 cycles with
``rst_n`` at its minimum hung, so the short core reset was the trigger.

The core side of the register crossing left reset about eight core cycles after
power-up, while the register side's request was unknown until the register-port reset had
passed its synchronizer, three ``reg_clk`` edges later. The core side sampled that request,
and its command state stayed unknown. The RTL run passed because an unknown condition of
an ``if`` reads as false there. Commit ``e87ad91`` synchronizes ``reg_rst_n`` into ``clk``
as well and holds the core side of the crossing with it. The check then passed on the
synthesized netlist of ``e87ad91``, with the new stimulus and the old. A scratch copy of the
RTL whose request-queue counters take their reset only after twelve low samples passed the
old stimulus and failed the new one, so the new stimulus is the stronger check.

Trial layout
------------

The flow took ``1acabed`` to GDS in 14 minutes on eight CPUs.

.. list-table::
   :header-rows: 1

   * - figure
     - r27 (release 1.5's RTL fixes)
     - r30 trial
   * - synthesized cells, registers
     - 53,280, 17,233
     - 54,134, 17,354
   * - synthesis area with macros
     - 19,877.6 um\ :sup:`2`
     - 19,977.4 um\ :sup:`2`
   * - setup in func at SS at global route
     - +18.9 ps
     - +17.3 ps (``rdreq_last`` to its port)
   * - routed hold repair, buffers in operation and in shift
     - not recorded
     - 1,487 and 17

The skid register and the swap state add about 120 registers and 100 um\ :sup:`2`. The
flow's setup stage after the routed hold repairs found setup met at SS and repaired three
slew misses. Sign-off was not run on this layout; run r31 runs it on ``e87ad91``'s.
