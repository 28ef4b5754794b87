caledonia_seg plan
==================

caledonia_seg is the RoCEv2 transmit segmenter of one SmartNIC port. It takes SEND and
RDMA WRITE work requests from the send-queue scheduler, fetches their payload from host
memory, cuts each message into packets at the path MTU, puts IPv4 or IPv6, UDP, BTH,
RETH and ImmDt headers ahead of the payload and appends the ICRC. The NIC carries two
copies, one per port, so the block is laid out once.

The block is built in ASAP7 at 1.0625 GHz (941.176 ps) at the slow corner (SS, 0.63 V,
100 C) as one flat hardened level, ``caledonia_seg``, of about 53,000 standard cells and
ten SRAM macros. A partition would add views, budgets and flat timing for no gain at this
size, so there is one level. What is seen at the ports and registers is specified in the
interface note, which this plan does not repeat.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - job
     - memories
   * - request queue
     - 128 requests of 192 bits, first in first out
     - ``u_rq_ram0..2``, fakeregfile_128x64, two-port
   * - intake
     - pops a request, writes gather entries, reads QP context and address vector,
       allocates a message context and writes the next PSN back
     - ``u_qpc_ram``, ``u_av_ram``
   * - message contexts
     - ``NUM_CONTEXTS`` active messages in flops (4, range 4 to 10)
     -
   * - segmenter
     - picks a ready context round-robin at packet granularity, cuts the packet, picks
       the opcode and PSN, emits a descriptor and a read job
     -
   * - gather walker
     - reserves staging, walks the gather entries and issues one host read for each
       gather piece of the packet
     - ``u_sge_ram``
   * - payload staging
     - two 512-bit banks interleaved by beat, with a four-beat read-ahead buffer of flops
     - ``u_stage_b0_lo``, ``u_stage_b0_hi``, ``u_stage_b1_lo``, ``u_stage_b1_hi``
   * - header builder
     - header bytes from the descriptor and the context, IPv4 checksum included
     -
   * - realigner
     - packs header, payload and pad into 512-bit beats
     -
   * - ICRC
     - 512-bit parallel CRC-32 over the masked packet, appended after the pad
     -
   * - output
     - register slice and skid buffer to ``pkt_*``
     -
   * - register port
     - request/acknowledge port on ``reg_clk``, holding register, commands to the core
     -
   * - TAP and memory BIST
     - IEEE 1149.1 TAP on ``tck``, one March C- controller on ``clk``, a collar at each
       macro
     -

The RTL has two large sub-units under the top. ``cseg_control`` holds the request
queue, the configuration memories and their arbiter, intake, the context table, the
segmenter and the gather walker. ``cseg_datapath`` holds staging, the header builder,
the realigner, the ICRC and the output. The segmenter hands each packet to both halves
in one order: a descriptor to the header builder's FIFO and a read job to the gather
walker. The host returns each packet's payload as one packed byte stream in read order,
so payload arrives in descriptor order and the two meet without tags.

Message contexts
~~~~~~~~~~~~~~~~

Intake fills a free context with the message fields that the header builder needs and
with the segmenter's and the walker's starting state. The packet count is known at
allocation, so the next message's first PSN is written back to the QP context at once.
Contexts of one queue pair are served in allocation order: a context is not ready while
an older context of the same queue pair still has packets to cut. Descriptors and read
jobs leave the segmenter in one order, so the next message of a queue pair may be cut
as soon as the previous one has handed over its last packet. Waiting for the older
context to be freed instead would delay the next message's reads by the header
builder's lag and miss the rate at a host latency of 64 cycles. A context is freed only when the
header builder has taken its last descriptor and the gather walker has issued its last
host read. Until then, intake holds a gather-entry write to any entry that the message
still has ahead of it, so a rewritten entry can never reach a message in flight.

The segmenter reads, updates and writes back a context's state over three cycles. A
context picked in one cycle is not picked again until its update is written, so no PSN
is issued twice or skipped.

Configuration memories
~~~~~~~~~~~~~~~~~~~~~~

The QP context, address vector and gather entry memories are single-port. Intake, the
gather walker and the register port share them through one arbiter. The port of a
memory is granted for a whole read-modify-write, so intake's update of a QP context
cannot interleave with a register write, and the register port wins a tie. The register
port assembles a whole entry in its holding register and writes it once.

Rate
----

The rate target is one 4,096-byte WRITE packet every 66 cycles. A 4,096-byte IPv6 WRITE
ONLY packet is 76 + 4,096 + 4 = 4,176 bytes, or 65.25 beats, so 66 beats. One packet
every 66 cycles therefore leaves no idle beat on ``pkt_*``, and the header builder must
have the next header ready when the last beat of a packet leaves. The payload of such a
packet is 64 beats on ``pld_*``, so the input runs at 64/66 of its peak.

Staging holds 128 beats (8 KB). A packet's 64 slots are reserved when its first read is
issued and freed as its beats move into the read-ahead buffer, so a reservation lasts
the host latency, plus 66 cycles of draining, plus a few cycles of pipeline. At one
packet every 66 cycles two reservations overlap while the host latency is under about
60 cycles, which covers the 48 cycles of the workload run. Gather pieces cost nothing on
``pld_*``, because the reads of one packet return as one packed stream.

Each staging bank is single-port. Beat ``n`` goes to bank ``n mod 2``, so a write and a
read meet different banks in steady state. When they meet one bank, the write wins and
the read waits a cycle, and the read-ahead buffer absorbs the lost cycle.

Latency
-------

A payload beat must leave within 10 cycles of its acceptance when nothing contends. The
path through the macros alone (input register, write, read, output register) takes four
cycles before realignment, so the realigner reads from a read-ahead buffer of four beats
that falls through when empty. A beat enters it straight from the input register when
no older beat waits in the banks, and is still written to its bank.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register at ``pld_*``
     - 1
   * - read-ahead buffer, falling through
     - 0
   * - realigner, one stage
     - 1
   * - ICRC feed-forward, loop and last-beat correction (delay line)
     - 5
   * - output register at ``pkt_*``
     - 1
   * - a payload beat split across two output beats
     - 1
   * - total, against a limit of 10
     - 9

ICRC
----

The CRC state update takes one 512-bit beat per cycle, and it is a loop that no added
stage removes. Only the 32x32 state matrix sits inside the loop. The beat's own
contribution is a feed-forward XOR tree pipelined ahead of it, and the eight bytes of
ones that stand in for the LRH are folded into the starting state. A last beat of ``k``
bytes is taken as a full beat with zeros after byte ``k``, and the state is then moved
back by ``64 - k`` zero bytes with inverse matrices. Since ``k`` is a multiple of four,
four conditional steps (4, 8, 16 and 32 bytes) do it, pipelined after the loop. Every
beat passes a delay line as long as the CRC path, so the last beat can take its ICRC
and the stream stays free of gaps. When the last beat is full, the ICRC takes one more
beat and the stream upstream waits a cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 941.176 ps
     - everything but the register port and the TAP
   * - ``reg_clk``
     - 10 ns
     - register port
   * - ``tck``
     - 40 ns
     - TAP controller and its registers

The three are asynchronous. Setup uncertainty is 28 ps and hold uncertainty 8 ps on
every clock, with 5% on-chip variation on cells and nets and 10% on the macros, which
have typical views only. Crossings use two-flop synchronizers behind a wrapper, with a
four-phase level handshake for register commands and for BIST start. The register
holding data is held stable while a command is pending, so the core takes it as
qualified data.

The core clock enters at the middle of the north edge. Its tree is built for 80 ps of
skew over every register and macro clock pin of the ``clk`` domain at each corner. The
clock gates lead their registers by design and are held by the gating checks instead.
The macros' clock pins hang on the register tree, not on a tree of their own.

The core cycle budget is tight for ASAP7 at SS. A flop's clock-to-output and setup take
about 90 ps, the uncertainty 28 ps and the derates about 40 ps, which leaves about
780 ps of logic and wire, or 14 levels of simple gates. Every port is registered in its
first flop and every output is driven from a flop. The input budgets leave 471 ps for
``req_*``, 518 ps for ``rdreq_*`` and 565 ps for ``pld_*`` and ``pkt_*`` from the pin to
that flop, which covers the pin buffer and up to 100 um of wire.

Macro paths
~~~~~~~~~~~

The macro Liberty gives 218 ps from clock to output and 50 ps of setup and hold, taken
10% worse at sign-off. Every macro input comes from a flop through the BIST collar's mux
alone, and every output goes to a flop first, so a macro path holds one mux and its wire
and is short. The 50 ps hold at each macro input needs a few hold buffers in the
staging channels.

Hold
~~~~

Hold is repaired once, on the routed block, on parasitics extracted as sign-off extracts
them: first under the operating constraints and then under the shift constraints, where
the three clocks run in phase and the chains cross between them. Estimates from the
placement or the global routes are not used for hold: release 1.0 repaired on them with
margins, and 5,657 of its 6,403 buffered scan segments met hold on the routed wires
without their buffers. The repair times the nets
that it splits on estimates until the next extraction, and its margin of 3.5 ps covers the
largest error of those estimates seen in the flow (3.3 ps at FF). Only ends that miss the
margin on the extracted wires are repaired; those that meet it keep their slack as it is.

A scan segment has only a flop's clock-to-output, about 33 ps at FF, against the scan
input's hold time, the 8 ps uncertainty, and the skew and derate of the clock branches
that the two flops do not share. Within one leaf of the tree those branches are a few
microns of wire and the segment keeps about 18 ps without a buffer, so the chains are
stitched by clock leaf (see Test).

Resets
------

Each clock domain has its own reset port. The core and register-port resets pass a
three-stage synchronizer of plain flops and then act synchronously, so that all flops
can be scan flops (ASAP7 has no scan flop with an asynchronous reset). ``trst_n``
resets the TAP controller, its instruction register and its data registers
asynchronously, as IEEE 1149.1 requires, because TCK need not run in operation. It is
also synchronized into ``clk``, where it holds the BIST controller and the core side of
the TAP crossings.

The minimum lengths in the interface note are eight cycles of the reset's own clock. Three
of them fill the synchronizer and the rest leave margin. Every pipeline is cleared by one
synchronous reset cycle, and a handshake between clocks recovers from either side's
reset without a minimum: a register command cut by the core reset is carried out after
it, and one cut by the register-port reset completes or not on the core side, while the
register side waits for the acknowledge to fall before it starts the next.

Starting memory BIST holds the functional logic in reset. The hold ends only when the
run has ended and ``rst_n`` has been asserted, which also clears the host DMA read
channel, so payload that the host held over a BIST run can never be paired with a new
packet.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - purpose
   * - ``func``
     - as above
     - ``scan_mode`` 0, ``scan_en`` 0
     - operation
   * - ``shift``
     - all three at 10 ns, in phase
     - ``scan_mode`` 1, ``scan_en`` 1
     - scan shift at 100 MHz
   * - ``capture``
     - as ``func``
     - ``scan_mode`` 1, ``scan_en`` 0
     - scan capture at speed
   * - ``mbist``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, collar select 1
     - memory BIST at core speed
   * - ``tap``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0
     - TAP access

In ``shift`` every timed port takes 5 ns, half the shift period. ``tdo`` changes on the
falling edge of TCK, and its output delay counts from that edge.

Test
----

Every flop is a scan flop except the TAP controller, instruction register and data
registers, which reset asynchronously on ``trst_n`` and stay off the chains so that the
TAP keeps its state in test. The clock gates take ``scan_en`` as their test enable.
Sixteen chains are stitched by placement after a first global placement and stitched
again once the clock tree is built. The second stitch takes whole clock leaves by height,
so that consecutive flops share a leaf buffer or clock gate wherever the placement allows,
and a scan segment keeps the pessimism credit of its common clock path. Chain lengths are
within 1% of each other, with a lockup latch wherever a chain passes from one clock to
another. Every chain opens and ends on a ``clk`` flop, and none ends on a synchronizer's
first stage. ``scan_mode`` blocks the start
of a BIST run.

Memory BIST runs March C- on all ten macros at once, each over its own depth, from one
controller with a sequencer for each depth (64, 128 and 256 words). The collar at each
macro holds a mux on every input and a comparator on the registered output. The TAP
starts a run and reads a pass bit for each macro.

Floorplan
---------

The outline is a strip about four times as long as it is high, between the host DMA
engine to the north and the MAC transmit pipeline to the south.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - holds
     - pins
   * - test and control, about 45 um
     - register port, TAP, BIST controller, synchronizers
     - west edge: ``reg_*``, TAP, ``scan_*``
   * - configuration memories, about 90 um
     - ``u_qpc_ram`` and ``u_sge_ram`` upright and flush with the south edge,
       ``u_av_ram`` flush with the north edge
     -
   * - control, about 90 um
     - request queue macros below the ``req_*`` pins, between a VDD and a VSS bump,
       intake, contexts, segmenter, gather walker
     - north edge: ``req_*``, ``rdreq_*``, ``clk``, ``rst_n``
   * - datapath, about 195 um
     - the four staging macros in a row flush with the north edge around two 30 um
       channels; read muxes, read-ahead buffer, realigner, header merge, ICRC and output
       below them
     - north edge: ``pld_*`` over the whole region; south edge: ``pkt_*``

The staging macros stand in two facing pairs, ``u_stage_b0_lo`` (MY) with
``u_stage_b1_lo`` (R0) around one channel and the two ``_hi`` macros around the other,
so each channel serves one 256-bit half. The ``pld_*`` pins are spread over the
datapath's north edge in each channel's bit order and reach the channels over the macros
on M5 to M7. The realigner and ICRC cross the remaining 58 um to the south edge with
byte 0 at the west. Macros keep their pin edge upright, stand at least 14 um from a core
edge or flush with it, and obstruct M1 to M4 only.

Size
~~~~

The macros take 11,432 um\ :sup:`2` (five of 1,556, two of 1,404 and three of
281 um\ :sup:`2`). With 7,000 to 8,500 um\ :sup:`2` of cells at 46% utilization the core
is about 42,000 um\ :sup:`2`, so the trial core was 420 x 105 um.

The outline is fixed at RTL freeze from the synthesized netlist: 8,679 um\ :sup:`2` of
cells and the macros, 20,111 um\ :sup:`2` in all, fill 45.9% of a core of
420.012 x 104.22 um (386 rows, 43,774 um\ :sup:`2`). The die adds 1.08 um on each side,
422.172 x 106.38 um or 44,910 um\ :sup:`2`.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - planned
     - synthesized at 8 contexts
   * - message contexts and scheduler
     - 11,000
     - 9,447
   * - ICRC with delay line
     - 12,000
     - 12,035
   * - realigner
     - 9,000
     - 5,391
   * - header builder
     - 4,000
     - 4,829
   * - intake, gather walker, configuration memory arbiter
     - 5,000
     - 10,511
   * - staging, read-ahead buffer, collars, output
     - 6,000
     - 14,309
   * - BIST, TAP, register port, request queue
     - 5,500
     - 5,232
   * - total
     - 52,500
     - 61,906

A context costs about 1,590 cells, against the 1,300 planned, and the gather walker,
the arbiter and staging came out larger than planned. ``NUM_CONTEXTS`` is therefore
4, the low end of its range, where the block synthesizes to 53,182 cells. The planned
size of the block is corrected to 53,000 cells. No logic is added or removed to reach a
size.


Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps that also
reach the macros' M4 supply pins, and M7, M8 and M9 straps up to the bumps. The bumps
form a 50 um array over the block with VDD and VSS alternating in a checkerboard, the
first centre 25 um in from the south-west core corner. A 420 x 104 um core holds two
rows of eight, so each rail has eight bumps and each bump serves about
5,500 um\ :sup:`2`. IR analysis feeds each rail at points on the M9 straps under its
bumps.

The static drop limit is 3% at 1.25 times the heaviest load. Static drop is linear in
current, so it is checked as 2.4% at the measured load of the workload run
(back-to-back 4,096-byte WRITEs, all payload banks active), with each macro drawing
3 mW. The datapath region runs at about 1.5 W/mm\ :sup:`2`, so the M8 and M9 straps are
sized for the current of one bump and the drop is estimated at the floorplan.

The sign-off configuration adds its 3 mW to each macro's own Liberty power, so the
request-queue regfiles (two clock pins, 5.8 mW in Liberty at the workload) are charged
8.8 mW each and the other macros about 6 mW. The three regfiles are then the densest load
of the block. They get their own M5, M6 and M7 straps down from the M8 straps, and stand
between the VDD bump at x 175 um and the VSS bump at x 225 um of the upper row, so that
neither rail carries their current far on M8 and M9.


Release 1.2: MigReq ECO
-----------------------

Release 1.2 sends BTH M from bit ``[126]`` of the QP context (interface note, section
Messages and packets). It is a functional ECO on release 1.1's routed database. Release
1.1's RTL, bench, flow, constraints and model stay as they are, so make still rebuilds its
DEF byte for byte. The RTL, bench and model changes are patches in ``eco/`` that make
applies to a copy in ``build/eco/src``, and the ECO has its own sign-off configuration,
``caledonia_seg-eco``, under the same limits.

RTL change
~~~~~~~~~~

Intake copies bit ``[126]`` into the message fields that it writes when it allocates a
context, the context table stores it with the other fields, and the header builder
registers it with the message stage and puts it into BTH byte 1. The new field stands
first in both structures, above the old top bit, so the field flops of the context table,
named by struct bit, keep their names, and the new ones are ``fields[256]``.

Cones
~~~~~

No tool computes a functional patch, so ``eco/cones.tcl`` finds it. It simulates release
1.1's final netlist and the patched synthesis on the same 256 random values at every
register output, input port and macro output of the same name, and compares the values
at each register's data and enable pins. The registers whose values differ, or that the
patch adds, are changed. For each, the gates of the patched synthesis are followed back to
registers, ports and macro outputs, except that a net whose values a net of the layout
already has is taken from the layout.

The patched synthesis gives seven changed or new registers and seven gates:

.. list-table::
   :header-rows: 1

   * - register
     - change
     - gates copied
   * - ``g_store[0..3].fields[256]`` (context table)
     - new, from the QP context read register of bit 126
     - none (an inverter of the layout serves)
   * - ``mig_req_q`` (header builder, message stage)
     - new, a four-way mux of the field by context id
     - OA22, OA331 and an inverter (the layout's context decodes serve)
   * - ``g_header[1].data_q[78]``, ``g_header[2].data_q[78]``
     - bit 6 of BTH byte 1 in the IPv4 and IPv6 header layouts
     - two AO32 and two inverters, in place of two AND gates of the layout

The estimate is therefore 12 cells added (five registers, seven gates), before hold
repair, and the ECO's target allows twice that, 24. The two AND-type gates that fed the
changed header registers (``_084845_`` and ``_085759_``) drive nothing after the edit and
are removed.

Layout edit
~~~~~~~~~~~

``eco/insert.tcl`` works on release 1.1's ``6_final.odb``:

* the cones are copied in under an ``eco_`` prefix, and the new registers get the scan
  master of the registers on their clock gate and their register names;
* the dead base gates are removed and listed;
* new cells start at the centre of what they connect to, a new register beside the
  nearest register of its own clock gate, and are legalized with every base cell locked;
* each new register takes the clock net and scan enable net of the nearest register on
  its own clock gate, so its enable, leaf buffer and skew are theirs;
* each new register goes to its own chain of 1,070 flops, between the two neighbouring
  core flops whose scan segment it lengthens least, so the chains become eight of 1,070
  and eight of 1,071 flops, and the chain list is written again;
* only the nets whose pins changed lose their wires, and are routed again.

Hold is then repaired on the routed wires. Each round extracts the stage as sign-off
does, counts the ends that miss release 1.1's 3.5 ps margin or setup, repairs only those by
adding cells (base cells locked), routes and extracts again, first in ``func`` and then in
``shift``, with the slow and fast corners loaded. The rounds stop when neither mode has a
miss, and the step fails if one is left after four rounds. Release 1.1's worst hold, +3.7 ps
at FF, is a scan segment into the context field flops that the new registers join.

Frozen layout
~~~~~~~~~~~~~

The ECO's sign-off configuration compares its final DEF with release 1.1's and keeps
ports, pins, pin order, outline, placement and clock tree. It excepts only the five new
registers, which join the clock tree as sinks, and the two removed gates. Added cells
change no start cell, so the copied gates and repair cells need no entry.
Its own targets are no cell moved, at most 24 cells added, and at most 66 nets rerouted:
the twelve outputs of new cells, at most fifteen cone leaves, the clock and scan enable
nets of five registers and the five scan segments that they split make 42 nets, and each
of the twelve repair cells that the cell bound leaves may split two more. The outline
goals are release 1.1's. Fill is not counted as added or removed cells.

Tests
~~~~~

The bench keeps its twelve runs. Its scoreboard checks M on every packet of every run,
and the register-port run rewrites bit ``[126]`` of a quiesced QP between two messages and
writes the entry while a message of the QP is in flight. Three project faults, each a
patch on top of the ECO's, must fail the bench: M held at 0, M taken from bit ``[127]``,
and M read from the QP context memory at each packet. Two more cover the new mux and the
IPv6 layout (M taken from context 0 alone, and M held at 0 in the IPv6 layout). Another
leaves the new field registers' data input unconnected in the final DEF and must fail the
equivalence check, and one leaves a new flop out of the chain list, which the scan shift
simulation of the final netlist must fail. The project's own checks (scan shift, BIST
through the TAP, the four-state reset check, targets and skew) run on the ECO's final
netlist and layout.
