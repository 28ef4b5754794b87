caledonia_seg plan
==================

caledonia_seg is the RoCEv2 transmit segmenter of one SmartNIC port. It takes SEND and
RDMA WRITE work requests from the send-queue scheduler, fetches their payload from host
memory, cuts each message into packets at the path MTU, puts IPv4 or IPv6, UDP, BTH,
RETH and ImmDt headers ahead of the payload and appends the ICRC. The NIC carries two
copies, one per port, so the block is laid out once.

The block is built in ASAP7 at 1.25 GHz (800 ps) at the slow corner (SS, 0.63 V, 100 C)
from release 1.5, and at 1.0625 GHz (941.176 ps) in releases 1.0 to 1.4, as one flat
hardened level, ``caledonia_seg``, of about 53,000 standard cells and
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
builder's lag and miss the rate at the host latency bound (section Rate). A context is
freed only when the header builder has taken its last descriptor and the gather walker
has issued its last host read. Until then, intake holds a gather-entry write to any entry that the message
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

Staging holds 128 beats (8 KB), the payload of two such packets. The gather walker
reserves a packet's 64 slots before it issues the packet's first read, and a slot comes back
to it when its beat leaves the input register or a bank for the read-ahead buffer or the
realigner. Gather pieces cost nothing on ``pld_*`` within the bounds given below under
Gather pieces, because the reads of one packet return as one packed stream. When the
payload runs straight through to the realigner, a reservation lasts ``L + 67`` cycles at a
host latency of ``L`` cycles:

.. list-table:: One reservation
   :header-rows: 1

   * - from
     - to
     - cycles
   * - reservation
     - first read taken on ``rdreq_*``
     - 2
   * - read taken
     - first beat taken on ``pld_*``
     - ``L``
   * - first beat
     - last beat
     - 63
   * - last beat taken
     - last beat out of the input register
     - 1
   * - slot freed
     - slot seen by the walker
     - 1

A packet's reservation waits until the packet two ahead of it has returned its last slot,
and at one packet every 66 cycles it is due 132 cycles after that packet's own. The rate
therefore holds while ``L + 67`` is at most 132, that is for ``L`` up to 65. Each cycle of
latency beyond 65 costs half a cycle a packet.

Up to 65 cycles the rate holds with a host of fixed latency, and the interface note
keeps 63 as its bound, the figure the neighbours have had since release 1.5, which leaves
two cycles of margin. The workload run uses 48. Its later phases run two pieces a packet at
30, 40, 48 and 63, a host that offers each packet's first beat a cycle early at 63, and an
early host at 30, 40, 48 and 63 with one piece and with two. ``make rate-sweep`` runs every
latency from 1 to 63 with a host of fixed latency on six gather patterns inside the bounds
below and four outside them, and with an early host and a host of varied latency on the six
inside. Above 63 we ran a copy of the sweep bench with its latency limit lifted (run r34):
66.00 cycles a packet at 64 and 65, 66.50 at 66, 67.00 at 67, 68.50 at 70 and 73.50 at 80,
the same for one, two and four pieces. Release 1.6 gave 66.50 at 64.

Each staging bank is single-port. Beat ``n`` goes to bank ``n mod 2`` and, once read, to
slot ``n mod 4`` of the read-ahead buffer. Each bank reads its own oldest beat as soon as
that beat's slot is free, and the two banks can read in the same cycle. A gap in the input
can put a write into the bank of a read. The write then wins, and the read goes in the next
cycle, which that bank has free because its writes are at least two cycles apart. A read
lands three cycles after it starts. The realigner takes beat ``n`` no sooner than four
cycles after beat ``n - 4`` has left slot ``n mod 4``, so a read that waited a cycle still
lands in time. The realigner therefore never waits for a beat that lay in its bank when its
slot came free, whatever gaps the input has. A beat that arrives later enters its slot, or
goes straight to the realigner, from the input register. So a host that offers beats
earlier than a host of fixed latency, or whose latency differs from read to read, keeps the
rate, as long as each beat comes at most ``L`` cycles after its reads or in the cycle after
the beat before it was taken. The sweep runs two such hosts at every latency. One offers a
beat as soon as ``L / 2`` cycles after its reads and holds each later beat back at random
in a fifth of the cycles, never past its fixed-latency time, which at times is later than
the bound allows. The other draws each read's latency from ``max(1, L - 23)`` to ``L``.

The bound must count from the beat before as it was taken, not from the cycle in which a
host of fixed latency would have offered it. A host that offers beats early gets its next
reads early too, and a host of fixed latency given those reads would be streaming well
behind them. A beat held back to that later time can leave staging empty while every read
that its 128 beats allow is already issued, and the output then idles (design review,
finding 82).

Each buffer slot has its own fill mux, from the input register or its bank's read data, so
a beat from the input register and a landing read no longer exclude each other. Two beats
can leave the banks in one cycle, but the walker takes one returned slot a cycle, so the
rest wait in a count. Beats enter the buffer only into free slots, so in any stretch of
cycles at most four more beats leave the banks than there are cycles, and the count never
exceeds four.

Gather pieces
~~~~~~~~~~~~~

The walker issues a packet's first read two cycles after its reservation and each further
piece in the next cycle. It loads the next entry's length and address, at offset zero, in
the cycle that cuts the current piece, and a skid register behind the read output lets a
read leave every cycle while ``rdreq_ready`` is high. Read ``k`` of a packet (counted from
0) is then taken ``k`` cycles after the first, and its first byte is byte ``s_k`` of the
payload. The packed stream needs that byte in payload beat ``floor(s_k / 64)``, which the
host offers ``floor(s_k / 64)`` cycles after the first beat at the earliest. The read is in
time when ``k`` is at most ``floor(s_k / 64)``, which holds for every read when every piece
but the packet's last covers at least 64 bytes. With a first piece of 100 bytes, for
example, the second read's first byte lies in beat 1, and the read is taken one cycle after
the first. Each further read that shares the packet's first beat adds a cycle of
effective latency, and a gather entry of length zero between two pieces costs the walker a
load cycle. The promise excludes both. In run r34 the two cycles of margin above 63 covered
them: 32 and 4,064 bytes, and 100, 0 and 3,996 bytes, kept 66.00 cycles a packet at every
latency up to 63, where release 1.6 gave 66.50 at 63 and at 62.

The walker reads a packet's gather entries into a queue of four as soon as it takes the
packet's job, and at full rate the packet then waits many cycles for its reservation, so a
packet of up to four pieces needs no memory access while its reads leave. A fifth and
later entry is read while the packet is cut, one a cycle, with the read data taken as the
next entry in the cycle it arrives. Intake's gather-entry writes take the gather memory
first, since intake needs two to three cycles a gather-entry request and, at sixteen
entries a message, all but a few of the 66 cycles a message; giving the walker's reads
priority cost intake so many cycles that sixteen pieces of 256 bytes ran at 78 cycles a
packet. An entry read that waits behind a write costs the walker two cycles. The promise
therefore stops at four pieces. In run r34 eight pieces of 64 bytes kept the rate at every
latency, and fifteen pieces of 64 bytes missed it from 60 cycles on (67.67 cycles a packet
at 63).

The promise also needs ``rdreq_ready`` high while a packet's reads leave. A read held back
is late by as many cycles, and so is every later read of the packet.

Latency
-------

A payload beat must leave within 10 cycles of its acceptance when nothing contends. The
path through the macros alone (input register, write, read, output register) takes four
cycles before realignment, so the realigner reads from a read-ahead buffer of four beats
that falls through when empty. A beat enters it straight from the input register when
no older beat waits in its bank and its slot is free, and is still written to its bank.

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
     - 800 ps (941.176 ps in releases 1.0 to 1.4)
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

The core cycle budget is tight for ASAP7 at SS. At 941 ps a flop's clock-to-output and
setup take about 90 ps, the uncertainty 28 ps and the derates about 40 ps, which leaves
about 780 ps of logic and wire, or 14 levels of simple gates. Release 1.5's budget at
800 ps is derived in the section Speed grade 1.25 GHz. Every output is driven from a
flop. Every input is registered in its first flop except four handshake inputs
(``req_valid``, ``pld_tvalid``, ``rdreq_ready`` and ``pkt_tready``), which enter logic
before it (section Speed grade 1.25 GHz). At 941 ps the input budgets left 471 ps for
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
   * - ``scan_enable``
     - as ``shift``
     - ``scan_mode`` 1
     - check only: times ``scan_en``

In ``shift`` every timed port takes 5 ns, half the shift period. ``tdo`` changes on the
falling edge of TCK, and its output delay counts from that edge.

Every mode but ``scan_enable`` holds ``scan_en`` by case analysis, so none of them times
the path from the ``scan_en`` pin to the SE pins of the scan flops and clock gates. The
``scan_enable`` mode is ``shift`` with ``scan_en`` left free. Its input delay is 0 to
5 ns like every other shift port, so its tree must reach every SE pin within the other
half of the shift period, and hold at every flop. No test runs in this mode, and its
other paths are those of ``shift`` and of capture at the shift rate, which it must meet
as well. The flow's own constraints time ``scan_en`` at the core clock with no input delay,
which is tighter, so the flow's repairs cover it.

Test
----

Every flop is a scan flop except the TAP controller, instruction register and data
registers, which reset asynchronously on ``trst_n`` and stay off the chains so that the
TAP keeps its state in test, and the unused spare flops (see Spare cells). The clock gates take ``scan_en`` as their test enable.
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


Spare cells
-----------

Once the base layers of a release are taped out, a fix can only be made in metal. The
block therefore carries spare cells from release 1.3 on, so that a later fix can rewire
them with M1 to M7 and vias alone. Sign-off judges such a fix with ``[frozen]`` keeping
``base_layers``: the same cells in the same places, fill included, so the fix may change
wires, vias and the metal fill on the layers that it names and nothing else. Every cell
that the fix needs must therefore already stand near where it is needed, with inputs that
a metal change can free and a clock that the timer sees.

Sizing from release 1.2's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's MigReq change is the one functional fix that this block has needed, so we
size the spares to rebuild it. It took five scan flops, seven gates (two AO32, one OA331,
one OA22 and three inverters) and three hold cells, near the context table and the header
builder. Built from spares, each complex gate becomes simple ones: an AO32 is a NAND3 and
two NAND2 (NAND-NAND), an OA331 is three NOR3 and an inverter, and an OA22 is an OAI22 and
an inverter.

The five registers sit behind clock gates (four context gates and the message-stage
gate), and the kit has no mux cell. A spare flop on the free-running tree then needs a
hold loop to act as a gated register: an AO22 selects the new value or the flop's own
output, with one inverter to turn QN into Q and one for the inverted enable. That is three
cells a register. The alternative is to move the spare flop's clock pin onto the leaf net
of the gate, which costs no cell but is a clock-tree exception in the later fix. The
basis counts the first, the larger:

.. list-table:: Release 1.2's change on spares
   :header-rows: 1

   * - kind
     - cone
     - hold loops
     - total
   * - scan flop (SDFHx1)
     - 5
     -
     - 5
   * - inverter
     - 5
     - 10
     - 15
   * - NAND2, NAND3
     - 4, 2
     -
     - 6
   * - NOR3
     - 3
     -
     - 3
   * - OAI22
     - 1
     -
     - 1
   * - AO22
     -
     - 5
     - 5
   * - delay cell
     - 3
     -
     - 3

That is 38 cells, or 23 where the clock pins move.

Mix and count
~~~~~~~~~~~~~

The spares stand in clusters. Each cluster holds the cells below, all low-Vt, of the
sizes that synthesis and repair use elsewhere in the block where the block has the
function:

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - for
   * - ``SDFHx1``
     - 2
     - registers, the design's own scan flop
   * - ``ICGx3``
     - 1
     - a new enable domain, the size that repair gave most of the design's gates
   * - ``INVx2``
     - 6
     - inversions, QN to Q, inverted enables
   * - ``BUFx2``
     - 4
     - repeaters on a long new net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - wide AND and OR terms
   * - ``AO22x1``
     - 2
     - a two-way mux, a register's hold loop
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms and their inverted forms
   * - ``XOR2x1``
     - 1
     - parity, compares, the CRC's kind of logic
   * - ``HB1xp67``, ``HB3xp67``
     - 2, 1
     - hold repair, the delay cells that the flow's hold repair uses
   * - ``TIELOx1``
     - 1
     - holds every spare input low

A cluster is 28 cells, 12.26 um of row or 3.31 um\ :sup:`2`, set as a block of four rows
about 3 um wide around its point, with the tie in the middle, so that every cell starts
within 2 um of the point. The clusters stand on a grid of 14 columns by 4 rows over the
core, at a pitch of 30.0 x 26.05 um, so 56 clusters: 1,512 spares and 56 tie cells.
Against about 64,500 placed cells that is 2.4% of the cells, and 185 um\ :sup:`2`, or 1.7%
of the cell area and 0.4 points of the core's utilization.

Up to release 1.6 a cluster held four inverters and two buffers. On the layout of the
staging repair (run r34) the context table's M and AckReq bits came to stand together
beside ``mig_req_q``, so release 1.2's and release 1.4's changes drew on the same few
clusters: their hold loops took every inverter there, and the AckReq nets, longer than the
40 um feed limit, found no free buffer for a repeater. Two more of each kind cover both
changes on that layout.

A cluster keeps off every macro's 2 um halo and off the pin-access strip that the
floorplan keeps free up to 5.5 um beyond a macro's pin edge. A grid point whose cluster
would touch either moves to the nearest place just outside, in the core and at least
10 um from the clusters already set, so no cluster is lost to a macro and none lands on
another where macros abut. On this floorplan 18 of the 56 points move. Estimated from the
grid, the worst standard-cell position then lies about 40 um (Manhattan) from a cluster's
centre, at the north end of the 8 um channel between ``u_rq_ram2`` and
``u_stage_b0_lo``, where no cluster fits. The spare check holds 45 um to the nearest spare
of every kind.

The reach of a fix is taken as 50 um from the register that a cell feeds. An x1 driver
over that much wire adds some tens of picoseconds at the slow corner, well inside the
260 ps of setup slack that release 1.2's new registers had. A longer new net takes a
spare buffer as a repeater. On the grid above, a standard-cell position has five clusters
within 50 um on average and at least three at 99% of positions. Fewer are in reach along
the south and west edges and in the channels between macros. Release 1.2's change, spread
over the context table and the header builder, draws on several clusters.

Ties and clocks
~~~~~~~~~~~~~~~

Every input of a cluster's gates, and the D, SI and SE pins of its flops and the enable
and test enable of its clock gate, go to one ``TIELOx1`` of the cluster. The tie net is
routed like any signal net, on whatever layers the router takes, so a fix takes the list
of layers that it may change from the wires that it cuts. A fix cuts a pin off that net
and wires it where it is needed. Each cluster has its own tie so that cutting pins in one
cluster never reaches another, and a tie's output is never used by the function.

The spare flops and the spare clock gate are clocked from the core clock tree, on the
free-running branch. A spare flop with a tied clock is an unclocked register, which the
timer reports, and a fix that used it would have to add a sink to the clock tree, a
clock-tree exception under ``[frozen]``. Clocked from the tree, the flops run without an
enable, which is why the basis counts a hold loop for a gated register. The spare gate's
output stays unconnected until a fix uses it. Spares on ``reg_clk`` or ``tck`` are not
planned: a fix there moves a spare flop's clock pin onto that clock's tree.

Spare flops join no scan chain. Their SE is tied low, and they neither shift nor need to
be observed. A spare flop is off the chains only while it is unused, with its D, SI and SE
on its cluster's tie and its QN driving nothing. The restitch, the shift stage's count of
timed scan inputs, the chain description, the cell count's checks of other cells, scan
segments and their clock relations, and the hold comparison's count of scan inputs leave
out such flops, and the chain description lists them as off-chain with that reason. A
spare flop that a fix has used is a register like any other, so it must be on a chain, and
the chain description and the cell count fail otherwise. The restitch also removes buffers
and inverters left without a load, and it must leave the spares alone.

Flow stage
~~~~~~~~~~

``flow/spares.tcl`` runs as stage ``3_4_spares``, after detailed placement and before the
clock tree. Placing the clusters after global placement would not hold them, because the
incremental global placement of the port buffers and lockup latches moves every cell
that is not fixed. The stage finds the core, rows and macros by query, creates each
cluster at its grid point under the names ``spare_<column>_<row>_<kind>_<n>`` (columns
from the west, rows from the south, the kind in lower case, such as
``spare_7_2_nand2_1``), legalizes
it with the rest of the placement, and fixes the spares in place (placement status
FIRM), so that the detailed placement of every later stage works around them. It then
sets ``dont_touch`` on the gates, ties and tie nets, so that no repair, resize or
hold-buffer step uses, sizes or buffers them. The spare flops and the spare clock gate
are left free for the tree builder, which must connect their clock pins and stops on a
``dont_touch`` sink, and the clock tree stage sets ``dont_touch`` on them once the tree is
built. A fix clears ``dont_touch`` on a spare before it cuts a pin of it. The stage fails
if a spare lands more than 6 um from its grid point.

Cost
~~~~

The spares cost 185 um\ :sup:`2` of cells and 0.4 points of utilization. At the slow
corner their leakage is about 1.6% of the cells' (estimate, in proportion to area). The
112 spare flops and 56 clock gates add 168 clock pins to the core tree, about 1% of its
sinks. Their clock power at the workload is estimated at 0.2 mW, 0.2% of the block's,
and is measured in the sign-off power figure. Each tie net runs inside its cluster, so
the spares add about 56 x 12 um of signal wire and a few clock branches.

Checks
~~~~~~

``scripts/check_spares.tcl`` measures the spares on a layout: the count of each kind
against 56 times the cluster, the share of the cells and of the cell area, the largest
distance from a standard-cell position (sampled every 2 um over the rows) to the nearest
spare of each kind against 40 um (45 um before release 1.5), and an assignment of release
1.2's change, hold loops included, onto free spares within 40 um (50 um before release 1.5)
of the registers that they would feed, every new net held within 40 um by repeaters from
release 1.5 on, and of release 1.4's change after it. Release 1.2's registers are the
``fields[256]`` flops of the four contexts and ``mig_req_q`` and ``data_q[78]`` in the
header builder. The inverter of ``mig_req_q``'s QN feeds the gates of both ``data_q[78]``
copies, and stands either within reach of both or beside one, its net to the other copy's
gate then held within 40 um by repeaters. It fails when a kind is short, a distance is over its limit or a cell of
the change finds no spare in reach. On a layout where a fix has used spares, it counts the
used and free spares by kind and by cluster, fails on a used spare with an input still on
a tie, and gives the reach and the assignment over the free spares as figures, not as
limits, so that the report says what the reserve can still take. CI builds through the spare stage and runs it on that
stage's database beside the floorplan check, early sign-off and equivalence, and
``make signoff`` runs it on the final one. A layout with one cluster removed must fail it.


Releases
--------

Release 1.0 and release 1.1 are laid out from the RTL with this flow. Release 1.2 added
BTH M, taken from bit ``[126]`` of the QP context (interface note, section Messages and
packets), as a functional ECO on release 1.1's routed database: its RTL, bench and model
changes were patches applied to a copy, and a script copied the changed cones into the
layout, with its own sign-off configuration. Its plan, scripts and figures stand at its
commit.

Release 1.3 is a new base-layer spin. Release 1.2's function is in the RTL itself, so
intake copies bit ``[126]`` into the message fields, the context table stores it as
``fields[256]``, and the header builder registers it as ``mig_req_q`` and puts it into
BTH byte 1. The block is laid out again from that RTL with release 1.1's flow, the
spare-cell stage added, on the same outline, floorplan, pins and clocks. ``scan_en`` is
timed from its port in the check-only mode ``scan_enable`` (see Modes).

Release 1.4 is a metal-only fix on release 1.3's routed database: periodic AckReq, below.

Release 1.5 is a new full-layer spin at 1.25 GHz, with release 1.4's function written into
the RTL (section Speed grade 1.25 GHz).

Periodic AckReq
---------------

Release 1.4 takes bit ``[127]`` of the QP context, reserved until release 1.3, as
periodic AckReq (interface note, section Messages and packets). A message whose copy of
the bit is 1 asks for an acknowledge on every packet whose PSN ends in four ones (PSN mod
16 = 15), as well as on its last or only packet, so the requester's retry window holds at
most 16 packets of a long message instead of the whole of it. Intake reads the bit with
the rest of the QP context when it takes the message, exactly as it reads M (bit
``[126]``). With the bit at 0 every packet is release 1.3's.

Release 1.3 is taken as taped out in its base layers, so the change is made in metal on
release 1.3's spare cells. Release 1.3's RTL, bench, model and flow stay as they are, so
``make`` rebuilds its routed database byte for byte, and the build checks its DEF against
the hash of runs r20 and r21 before the edit starts. The RTL, bench and model changes are
patches applied to a copy, and the patched RTL is what the fix is proved against.

Change in the RTL
~~~~~~~~~~~~~~~~~

The patched RTL carries the bit as M is carried. The QP context's ``reserved`` field
becomes ``ack_periodic``, intake copies it into the message fields beside ``mig_req``, and
the context table stores it as the first message field, ``fields[257]`` of each context
(every other field keeps its index). The header builder loads the AckReq register with
the rule where the packet's PSN is:

.. code-block:: systemverilog

   ack_request_q <= context_desc_q.ack_request | (header_message.ack_periodic & (&context_desc_q.psn[3:0]));

Cone on release 1.3's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.3's final netlist the change needs four registers and one changed
input:

* the four ``fields[257]`` registers, one for each context, each loaded from bit 127 of the
  QP context memory's read register (``u_qpc_ram.read_data[127]``, the wrapper's output
  register behind the macro) when its context is allocated, as M's registers take bit
  126. An inverter of release 1.3 already makes that register's Q for the write-back, and
  the fix takes its output. In release 1.3 the context's field registers sit behind the
  clock gate ``g_store[i].u_fields_gate``, whose enable is the allocation select of that
  context;
* the D input of ``ack_request_q``, which today is an inverter of ``context_desc_q[0]``
  (the descriptor's AckReq), and becomes AckReq or the context's bit with
  ``psn[3:0]`` = 15.

The read of the stored bit for the packet's context is the one that M already has. M's
four registers (``fields[256]``) are merged by one OA331 and one OA22. Each OR group of
them holds one context's inverted select and that register's QN (on two inputs of the
OA331's groups of three). The fix takes those four inverted selects, found as the input of
each group that is not the ``fields[256]`` QN, and stops if a group holds any other net. The
select decodes all four bits of the context number, as the RTL's merge does, so a context
number of 4 or more reads 0, and the equivalence check proves the edit against the
patched RTL with the context number free.

The cone maps onto spare kinds as follows. The spare flops are on the free-running tree,
so each register holds its value through an AO22 loop (the kit has no mux cell):
``D = AO22(select_i, read_data[127], select_i', Q)``, with one inverter for the inverted
select and one to make Q from QN. The cluster has no tie-high, so every gate below uses all
its inputs, and the OAI22 of the rule takes AckReq' on both of its B inputs:

.. list-table:: The change on spares
   :header-rows: 1

   * - function
     - spares
     - inputs
   * - context register ``i`` (4)
     - SDFHx1, AO22x1, 2 INVx2 each
     - ``read_data[127]``, the context's gate enable, its own QN
   * - contexts 0 and 1, 2 and 3 merged
     - 2 OAI22x1
     - ``OAI22(sel0', QN0, sel1', QN1)`` is 1 where context 0 or 1 is read and holds 1
   * - select inverted
     - NOR2x1
     - the two merges
   * - repeaters on the inverted select
     - 2 BUFx2
     - at the first and second third of its 170 um
   * - PSN bits 0 and 1, 2 and 3 all ones
     - 2 NOR2x1
     - the QN of ``context_desc_q[19]`` to ``[22]`` (PSN bits 0 to 3)
   * - PSN not 15
     - NAND2x1
     - the two NOR2
   * - rule
     - OAI22x1
     - ``OAI22(select', PSN not 15, AckReq', AckReq')`` = AckReq + select & PSN = 15

That is 25 spares: 4 flops, 4 AO22, 8 inverters, 3 OAI22, 3 NOR2, a NAND2 and 2 buffers. The old
driver of ``ack_request_q``'s D, an inverter, stays in place with its output open, as an
unused spare's does.

Spares used
~~~~~~~~~~~

The fix script finds every object by query. Each register takes the nearest free spare
flop to M's register of its context, and its loop cells come from the same cluster. The
merge takes the nearest free OAI22 and NOR2 to the first register, and the PSN and rule
gates the nearest to ``ack_request_q``. Two clusters (1, 3 and 2, 3) hold the four
registers with their loops, and the rule's gates sit in cluster 5, 0, about 18 um from
``ack_request_q``. The one long new net, the inverted select, runs about 170 um
(Manhattan) from the context table to the header builder's packet registers. That is more
than three times the 50 um reach of a spare's x1 output, so it takes a spare buffer at each
third of the way, the nearest free one to that point (clusters 3, 2 and 4, 1).

.. include:: eco_spares.rst

Scan
~~~~

A used spare flop is a register and joins a chain. Each follows the chain flop whose
segment it lengthens least, one register a chain, the chains of 1,070 flops first: the
script takes the segment's net onto the spare's SI, and puts the spare's QN on the next
flop's SI. The spare's SE is taken from the net on the SE pin of the flop that it follows.
The ``scan_en`` tree also has nets that carry its complement (the clock tree stage's
``scan_enable_inverted`` trunk and about ten others). A flop on one of them would shift in
functional mode and capture in shift, so the script traces each SE net back to
``scan_en`` through its buffers and inverters, and takes it only with an even number of
inversions. The four registers go to chains 12 to 15. Chains 12 and 14 grow to 1,071 flops
and chains 13 and 15 to 1,072, so a load takes 1,072 shift cycles, and each of the four
chains now inverts where it did not, or the reverse (interface note, section Test modes).
Chain lengths stay within 0.2% of each other. The chain description lists the four
spares on their chains and the other 108 spare flops off them.

Nets and layers
~~~~~~~~~~~~~~~

Every used spare input is cut from its cluster's tie and joined to its net. The tie nets
and every net whose pins change lose their wires and are routed again in the router's ECO
mode; every other wire is kept. Signals route on M2 to M7 as in the flow. M1 and V1 change
only where the router reaches a cell pin or a tie is cut. The supply layers M8 and M9,
their vias and the power grid stay as they are, and so do every cell and fill cell.

We estimate the nets that the fix routes again from the mapping above. The change has
25 new nets, 22 existing nets that gain or lose a pin (the stored bit, four enables, four
inverted selects, five descriptor QN, four scan enables and four scan segments), the old
D net of ``ack_request_q``, which loses its wires, and the tie nets of its 6 clusters, 54
in all. Each hold end that takes a delay cell adds two (its old net and the cell's
output), and each further cluster whose delay cells are used adds its tie net: 78 ends in
27 further clusters give 183. The estimate is 237 nets. The sign-off command counts the
nets whose wires differ from release 1.3's, which also takes in neighbours that the router
moved, and the fix's goal allows twice the estimate.

Timing
~~~~~~

The registers' D paths start at the intake's allocation select and the macro's read data,
as M's registers' do, and their loops start and end at the same flop. The rule's path from
a register, or from the context number through the select decode, to ``ack_request_q``
crosses the 170 um net and its two repeaters. It starts at the descriptor's context
number, through the select decode that M's read uses, so it is the AckReq register's
longest path. We expect it to keep more than the block's worst setup slack (+64 ps at SS),
since the decode already serves the header fields in the same cycle, and the sign-off
timing and the paths report through the fix's cells give its figure. Every new path must keep the project's hold margin of 3.5 ps at FF: the loop
has a flop's clock-to-output and two gates, and the scan segments into and out of a spare
flop run between flops of one cluster's neighbourhood, so each is expected to have tens of
picoseconds. Hold would be mended only with the spare delay cells (HB1, HB3) and routing;
no cell is added, moved or resized.

Hold ends of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 signs off with hold at FF of +1.3 ps, but 168 ends lie under the 3.5 ps
margin in sign-off's reading: 141 ``pld_tdata`` and 27 ``req_data`` input paths into the
staging and request-queue registers. The routed repair of the flow timed both corners in
one session, which read these ends about 2 ps better than sign-off does, one corner at a
time. The fix lists them in one-corner sessions as sign-off reads them, and puts a free
spare delay cell ahead of each end's D pin, the least slack first: the nearest HB1 within
50 um, else the nearest HB3, where setup at SS keeps at least 200 ps before the edit (the
least among the 168 is 296 ps). Each cluster has two HB1 and one HB3, and the ends crowd
under the staging macros and the ``req_*`` pins, so the delay cells in reach run out: 78
ends are mended and 90 are left under the margin with that reason, still meeting hold.

Cost to the reserve
~~~~~~~~~~~~~~~~~~~

The spare check on release 1.4's layout (run r23) counts 103 used and 1,185 free spares, a
used spare in 33 of the 56 clusters. Clusters 1, 3 and 2, 3 give up both flops, both AO22
and all four inverters; 2, 2, 3, 2, 4, 1 and 5, 0 one to four gates each. The hold ends take
every delay cell of 25 clusters, in columns 4 to 13 under the staging macros and the
request queue (rows 1 to 3, and cluster 10, 0), two HB1 of 12, 1 and one of 11, 0.

.. list-table:: Spares left after release 1.4
   :header-rows: 1

   * - kind
     - used
     - free
   * - ``SDFHx1``, ``AO22x1``
     - 4 each
     - 108 each
   * - ``INVx2``
     - 8
     - 216
   * - ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``OAI22x1``
     - 2, 1, 3, 3
     - 110, 111, 109, 53
   * - ``HB1xp67``, ``HB3xp67``
     - 53, 25
     - 59, 31
   * - ``ICGx3``, ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``XOR2x1``
     - 0
     - 56 each

A change of release 1.2's size still fits: its 38 cells, hold loops included, find free
spares within 50 um of their registers in 8 clusters. Over the free spares, a standard-cell
position lies up to 53 um from a flop, an inverter or an AO22 at the north-west corner
beside clusters 1, 3 and 2, 3, and up to 105 um from a delay cell in the north-east, so a
later hold fix there has no delay cell in reach and must take its delay from routing or
from cells further away.


Speed grade 1.25 GHz
--------------------

Release 1.5 is the block's faster grade. ``clk`` runs at 800 ps (1.25 GHz) at SS, 0.63 V
and 100 C, with the same 28 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. It is a full-layer spin (synthesis, placement, spares, clock tree and routing)
in the outline and floorplan of releases 1.0 to 1.4, with release 1.4's periodic AckReq
written into the RTL. ``reg_clk``, ``tck`` and scan shift keep their periods. The port
delays stay the specification's in picoseconds, because they stand for the neighbours'
own paths, so the block keeps less of the cycle at its ports. The rate and the payload
latency stay in cycles. One 4,096-byte packet every 66 cycles is one every 52.8 ns,
against 62.1 ns at 1.0625 GHz, and 10 cycles of latency are 8.0 ns. The netlist must
still fill 46% of the core within one point, so timing comes from logic structure,
placement and threshold voltage before cell size.

Cycle budget
~~~~~~~~~~~~

The registers are SDFHx1_ASAP7_75t_L. At SS their Liberty gives 77.5 ps from clock to QN
at a 40 ps clock slew and 2.88 fF of load (about three gate inputs and their wire), and
25 ps of setup at 40 ps slews, the worst of the cell's setup tables. The tree is built with
50 ps of skew as its target, and the project's skew check holds 80 ps. That check read the
falling edge at each clock pin until it was corrected, which put the insertion delays
quoted from it about 180 ps high at SS and 200 ps high at FF (435.2 to 471.7 ps at SS on
the first layout at 800 ps). It now reads the early and late arrival of the rising edge,
as sign-off does.

.. list-table:: Rising-edge insertion of the register and macro clock pins, ps
   :header-rows: 1

   * - layout
     - corner
     - skew
     - insertion
     - mean
   * - run r27, first layout at 800 ps
     - SS
     - 36.4
     - 261.0 to 297.3
     - 273.1
   * - run r27
     - FF
     - 25.2
     - 149.4 to 174.5
     - 162.0
   * - run r28, the skew check
     - SS
     - 32.6
     - 262.8 to 295.5
     -
   * - run r28, the skew check
     - FF
     - 22.8
     - 158.9 to 181.6
     -

The mean at SS is also the sign-off's own clock arrival figure. The derates act on the
clock branches that the two registers do not share, and the root's delay is credited, so a
pair that parts at the root of the tree loses at most 5% of the 273 ps mean insertion on
each side.

.. list-table:: Register to register at SS, ps
   :header-rows: 1

   * - item
     - 941.176 ps
     - 800 ps
   * - period
     - 941.2
     - 800.0
   * - clock to QN, 77.5 ps late by 5%
     - 81.4
     - 81.4
   * - setup
     - 25.0
     - 25.0
   * - setup uncertainty
     - 28.0
     - 28.0
   * - skew, run r27
     - 36.4
     - 36.4
   * - derates on separate clock branches, 2 x 5% of 273 ps
     - 27.3
     - 27.3
   * - left for logic and wire, late by 5%
     - 743.1
     - 601.9
   * - the same before the derate
     - 707.7
     - 573.2

That is about 10 levels of simple gates with their wire at SS, against 12 at 941 ps. A
pair on one clock leaf keeps the derate and most of the skew, about 60 ps more. None of
the fixed items depends on the period, so the whole 141 ps comes out of the logic.

Hold is checked at FF and does not depend on the period. The same flop gives 37.5 ps from
clock to QN at a 20 ps clock slew, taken early by 5%, and needs 5.6 ps of hold.

.. list-table:: Register to register at FF, ps
   :header-rows: 1

   * - item
     - registers on one leaf
     - registers parting at the root, bound
   * - clock to QN, 37.5 ps early by 5%
     - 35.6
     - 35.6
   * - hold of the D pin
     - -5.6
     - -5.6
   * - hold uncertainty
     - -8.0
     - -8.0
   * - the flow's hold margin
     - -3.5
     - -3.5
   * - skew, run r27
     -
     - -25.2
   * - derates on separate clock branches, 2 x 5% of 162 ps
     -
     - -16.2
   * - slack with no logic between them
     - 18.5
     - -22.9

A path between neighbours on one leaf, such as a scan segment, therefore needs no hold
buffer. The root column is a bound, not the delay that every pair parting at the root
needs. It charges the pair the whole skew and the derate of the whole insertion, while two
clock pins that stand close together mostly arrive close together even on different
branches. The routed hold repair times each such path at FF on the routed parasitics and
adds delay only where it reads less than the margin. On run r27's sign-off parasitics,
24 flop pairs whose clocks part at ``clkbuf_0_clk`` and whose QN drives the next scan
input directly read +6.7 to +39.5 ps of hold at FF, and none has a hold cell. The least
of them, ``u_av_ram.read_data[176]`` to ``read_data[222]``, stand 4.1 um apart.

Macro paths are estimates, because the SRAMs have typical-only Liberty: 218 ps from clock
to output and 50 ps of setup, both taken 10% worse. Their clock pins hang on the register
tree, so they take the same skew and derates as a register.

.. list-table:: Macro paths at SS, ps (estimates)
   :header-rows: 1

   * - path
     - taken by the registers, the macro and the margins
     - left at 941.176 ps
     - left at 800 ps
   * - flop through the collar mux into a macro
     - 81.4 + 55.0 + 28.0 + 36.4 + 27.3 = 228.1
     - 713.1
     - 571.9
   * - macro output to its register
     - 239.8 + 25.0 + 28.0 + 36.4 + 27.3 = 356.5
     - 584.7
     - 443.5

Release 1.3's worst macro paths had 185 ps of setup slack into a macro and 537 ps out of
one at 941 ps (run r20), which is about 44 ps and 396 ps at 800 ps on the same wires. The
path into a macro is the one to watch.

Ports
~~~~~

Each port delay counts from the mean clock arrival at the block's registers, as the
sign-off's port budgets do, and the timer takes that reference arrival late. For an output
it takes the launching register late as well, so the derate falls on both ends of the
path and an output loses none of it, only its register's offset from the reference. In
run r27 the reference arrives at 293.9 ps at SS with the derate and at 279.9 ps without.
For an input the capturing register is taken early, so an input loses the derate of the
whole insertion on both sides, 27.3 ps at SS. An output therefore keeps the period less
its delay, the clock to QN of the register that drives it and the uncertainty. An input
keeps the period less its delay, the register's setup, the uncertainty and the 27.3 ps.
Both periods in the table take run r27's insertion.

.. list-table:: Port budgets at SS, ps
   :header-rows: 1

   * - ports
     - delay
     - block keeps, 941.176 ps
     - block keeps, 800 ps
     - left for the pin buffer, wire and logic, 941.176 ps
     - the same, 800 ps
   * - ``req_valid``, ``req_data`` in
     - 470
     - 471.2
     - 330.0
     - 390.9
     - 249.7
   * - ``req_ready`` out
     - 470
     - 471.2
     - 330.0
     - 361.8
     - 220.6
   * - ``rdreq_*`` out
     - 423
     - 518.2
     - 377.0
     - 408.8
     - 267.6
   * - ``rdreq_ready`` in
     - 423
     - 518.2
     - 377.0
     - 437.9
     - 296.7
   * - ``pld_*`` in
     - 376
     - 565.2
     - 424.0
     - 484.9
     - 343.7
   * - ``pld_tready`` out
     - 376
     - 565.2
     - 424.0
     - 455.8
     - 314.6
   * - ``pkt_*`` out
     - 376
     - 565.2
     - 424.0
     - 455.8
     - 314.6
   * - ``pkt_tready`` in
     - 376
     - 565.2
     - 424.0
     - 484.9
     - 343.7
   * - ``scan_in`` outside shift
     - 470, then 400
     - 471.2
     - 400.0
     - 390.9
     - 319.7
   * - ``scan_out`` outside shift
     - 470, then 400
     - 471.2
     - 400.0
     - 361.8
     - 290.6

Sign-off agrees with the table. ``rdreq_addr[1]`` in run r27 launches at 292.2 ps at SS,
1.7 ps ahead of the reference. Its clock to QN takes 112.1 ps into 9.8 fF, and the INVx5,
the BUFx6f and 64.7 ps of wire take 151.2 ps more. The table's 267.6 ps with the 81.4 ps
of clock to QN and the 1.7 ps offset added back, less those 263.3 ps, leaves +87.4 ps.
Sign-off reads +87.3 ps (arrival 555.5 ps against 642.9 ps required).

The scan ports outside shift take half the core period, so their delay moves with it. The
register port (5 ns of ``reg_clk``), the TAP (20 ns of ``tck``) and every port in shift
(5 ns of the 10 ns shift clock) keep their budgets.

In the table ``req_ready`` keeps the least room, and ``req_valid`` and ``req_data`` keep
less than the ``rdreq_*`` outputs. Nothing in the flow places the registers that drive
the ``rdreq_*`` outputs. In run r27 each of the 111 ``rdreq_*`` outputs is driven from a register 50 to
171 um from its pin (median 99 um), through an inverter and one or two buffers.
``rdreq_len[4]``'s register stands 136 um from its pin and keeps +53.2 ps, the group's
worst. The port slack by group (``make port-slack``, run at every sign-off at SS and FF)
reports each group's worst setup and hold slack, and sign-off fails on any negative one.

Four inputs enter logic before their first flop:

.. list-table:: Inputs that enter logic before a flop, run r27 at SS
   :header-rows: 1

   * - input
     - logic it drives in the same cycle
     - worst setup slack of its input group
   * - ``pld_tvalid``
     - staging's accept, then the bank conflict, ``read_issue``, the reservation and
       ``count_next`` into ``u_staging.count_q`` (eight gates), the bank controls and the
       input clock-gate enables
     - +47.5 ps
   * - ``req_valid``
     - the request queue's accept, which chooses between the two stored counts formed
       ahead, and the write valid
     - +58.7 ps
   * - ``pkt_tready``
     - the enables of the output register and the skid register
     - +63.1 ps
   * - ``rdreq_ready``
     - the next ``rdreq_valid`` alone
     - +109.2 ps

The tightest port group at SS is therefore the payload input, not an output.
``pld_tvalid`` reaches ``u_staging.count_q[2]`` through eight gates and keeps +47.5 ps,
against +53.2 ps for the read request outputs and +58.7 ps for the request inputs. The RTL
fix is the one the request queue already has. Staging's count is formed ahead for both
values of accept, so that ``pld_tvalid`` only chooses between them. We do not make it in
release 1.5, because the port keeps +47.5 ps, and it stays among the release's open
items. From release 1.7 staging has no such count. ``pld_tvalid`` masks each bank's read
decision and then reaches the credit count that sums both banks' reads, and keeps +29.8 ps
at SS in run r35 (design review, finding 83).

Failing paths and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized and placed release 1.4's function at 800 ps with the flow unchanged (run
r26) and listed every setup end that failed at placement, before the clock tree and its
timing repair, in func at SS with ideal clocks and wires estimated from placement (``make
failing-units``). Synthesis itself estimated a miss of 11 ps. At placement 27 ends failed,
in four units, and none in the realigner, the ICRC or staging:

.. list-table:: Failing ends at placement, run r26
   :header-rows: 1

   * - unit and class
     - ends
     - worst
     - cause
     - fix
   * - header builder, register to register
     - 5
     - -86.7 ps
     - the IPv4 checksum's 17-bit sums were built as ripples of full-adder cells, about
       45 ps a bit
     - RTL: the sums run in byte lanes that meet only in the last one, so no stage
       carries through more than 11 bits
   * - request queue, port to register
     - 3
     - -53.8 ps
     - ``req_valid`` (470 ps of input delay) entered the ``stored_count`` adder at its
       lowest bit
     - RTL: the count with and without a request is formed ahead, and the request only
       chooses
   * - gather walker, register to register
     - 18
     - -19.8 ps
     - the 32-bit sum of the entry offset and the packet's rest lay in the cut cycle, in
       series with the write-back select
     - RTL: the end offset is registered at the entry load; the credits kept and spent
       are formed beside the compare
   * - configuration memory, register to register
     - 1
     - -17.1 ps
     - the QP context's write-back data were the next PSN plus the packet count, a 24-bit
       sum from the memory's output register into the collar's data pins
     - RTL: the PSN written back is registered a cycle ahead in intake

Every fix keeps each port's cycle behaviour, and the locked bench's twelve runs gave
identical port traces before and after. Intake now loads the QP context collar's data
register with the last message's PSN during a read, where it held the read word's PSN plus
the count. The memory ignores data on a read, so nothing at the ports differs. No path was
left for a floorplan change, so no macro or unit moved. With the four fixes no end fails at
placement (worst +10.9 ps).

The clock tree stage's timing repair then sizes cells and moves them between LVT and
SLVT, with the tree's skew, 5% OCV and the uncertainty in. Run r26 reached routing with
6.0% of its cells in SLVT, and run r27, with the fixes, with 2.2% (1,440 cells). The
released layout (runs r28 and r29, with the new spares and hold repair) has 3.7% (2,399
cells, 1.7% of the cell area). SLVT cells count for the unit whose registers they feed
(``make check-targets``): in the released layout the realigner 691, the gather walker 342,
staging 266, the header builder 236, the ICRC 224, the configuration memory 219 and the
context table 133, the rest under 70 each. We use no useful skew and no blanket swap. Routing starts once the tree stage reads setup at SS
within about 5% of the period (40 ps). Run r27 read +28.1 ps there and +18.9 ps at global
route.

Area
~~~~

The outline is release 1.0's, fixed at RTL freeze by 46% utilization, and the floorplan
check holds utilization at synthesis to 46% within one point. Synthesis reports the
Liberty area of its cells, while the floorplan check sums the cells' LEF outlines, which
are about 1.3% larger, and the check's figure is the one held. Synthesis at 800 ps keeps
its register and adder choices to the timing, so the area barely moves:

.. list-table:: Synthesis, cells and macros over the 43,774 um\ :sup:`2` core
   :header-rows: 1

   * - run
     - cells
     - Liberty area with macros (synthesis)
     - LEF area with macros (floorplan check)
     - utilization at synthesis (floorplan check)
   * - release 1.4, 941 ps
     - 53,035
     - 19,830.2 um\ :sup:`2`
     - 20,097.8 um\ :sup:`2`
     - 45.9%
   * - r26, 800 ps
     - 52,795
     - 19,847.6 um\ :sup:`2`
     - netlist not kept
     - 46.0%
   * - r27, 800 ps with the RTL fixes
     - 53,280
     - 19,877.6 um\ :sup:`2`
     - 20,145.2 um\ :sup:`2`
     - 46.0%

The fixes add 88 flops (the checksum lanes, the end offset and the written-back PSN) and
30 um\ :sup:`2` of Liberty area. Run r27's netlist leaves 428 um\ :sup:`2` of LEF area
below the 47% ceiling. Threshold voltage rather than size carries the rest of the timing:
the repair moved more cells down in size than up.

Pipeline
~~~~~~~~

The payload latency stays at most 10 cycles, of which release 1.4 spends 9 (section
Latency), and the rate stays one 4,096-byte packet every 66 cycles. One cycle of latency
is left for the realigner, the ICRC and staging together. No unit takes it yet. In the
first placement at 800 ps none of the three had a failing setup end, so we add a stage only
if the layout at 800 ps needs one, in the unit that fails, with the run that shows it.

An added stage has these effects:

* Latency. Any stage on the payload path makes it 10 cycles, the limit, and leaves none
  for a later change.
* Staging reservation. A stage in the realigner or the ICRC, or a handshake stage between
  the read-ahead buffer and the realigner, lies after the point where a beat's slot is
  freed. A reservation still lasts ``L + 67`` cycles and the host latency bound stays
  63 cycles. A register on the returned slot (``stage_slot_free``, from staging in the
  datapath to the gather walker in the control region) would lengthen every reservation to
  ``L + 68`` and take a cycle off the bound, so the slot is returned from one register as
  now.
* Back-pressure. The output holds one register and one skid register. Its ready to the
  ICRC is the skid register's empty flag, and the ICRC's ``advance`` (that ready, unless
  the ICRC sends an extra beat for a full last beat) holds the ICRC's delay line, its CRC
  path and the realigner in the same cycle. When ``pkt_tready`` falls, the beat on its way
  goes into the skid register, and from the next cycle every stage holds. One skid entry
  therefore covers any depth of stages after the realigner's output register, as long as
  each is enabled by ``advance``. A free-running stage would need a further skid entry.
  The cost lies on ``advance`` itself, which already enables the clock gates of the five
  delay-line stages and the realigner, and gains two more gates of 256 bits with each
  stage.
* Stages ahead of the realigner. The realigner pops staging's head when it emits a beat,
  so a stage ahead of that emit must be a handshake stage with its own valid. A register
  on ``head_data`` and ``head_valid`` enabled by ``advance`` alone would fail. While it
  holds beat n, the realigner emits n and pops n from staging, and at the next edge the
  register loads staging's head of that cycle, which is still n. Beat n would be sent
  twice and beat n+1 popped unseen, and the packet would leave with an ICRC computed over
  the wrong payload. The handshake stage pops the staging head when it is empty or when
  the realigner takes its beat, and holds otherwise, whatever ``advance`` does. Only
  stages after the realigner's output register may be enabled by ``advance`` alone. Any
  RTL that adds such a stage runs the bench's ``latency`` and ``random`` tests, the
  latter with ``pkt_tready`` stalls.

Host side
~~~~~~~~~

Staging stays at 128 beats, so the host latency bound stays 63 cycles (section Rate). A
host whose latency is fixed in nanoseconds takes 17.6% more cycles at the faster clock.

.. list-table:: Host latency at both grades
   :header-rows: 1

   * - item
     - 1.0625 GHz
     - 1.25 GHz
   * - bound on the host latency
     - 63 cycles, 59.3 ns
     - 63 cycles, 50.4 ns
   * - the workload run's host latency
     - 48 cycles, 45.2 ns
     - 48 cycles, 38.4 ns
   * - a host that returns its first beat in 45.2 ns
     - 48 cycles
     - 57 cycles, within the bound
   * - a host that returns its first beat in 59.3 ns
     - 63 cycles
     - 75 cycles, 71 cycles a packet (56.8 ns)

A host that met the bound at 1.0625 GHz with no margin therefore costs the faster grade
its rate, though its packets still leave sooner than at 1.0625 GHz.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.4 drew 104.07 mW at the workload at TT and 1.0625 GHz (run r23). From the
sign-off's power per instance, 72.7 mW of it is dynamic and scales with the clock, while
leakage and the fixed 3 mW that sign-off charges each macro do not. With release 1.4's
netlist and the workload's activity per cycle, 1.25 GHz gives the estimates below.

.. list-table:: Power at the workload, TT, mW (estimate at 1.25 GHz)
   :header-rows: 1

   * - part
     - release 1.4, 1.0625 GHz
     - 1.25 GHz
   * - cells, internal and switching
     - 34.94
     - 41.10
   * - macros, internal and switching from their Liberty
     - 37.75
     - 44.41
   * - leakage (cells 0.09, macros 1.29)
     - 1.38
     - 1.38
   * - 3 mW charged to each of the ten macros
     - 30.00
     - 30.00
   * - total
     - 104.07
     - 116.89
   * - per GHz
     - 97.9
     - 93.5

The leakage is release 1.4's, at 0.9% SLVT cells. Every SLVT cell that the spin adds
raises it.

Static drop is linear in current, and the IR check uses the same power per instance. With
the grid unchanged, the drop of release 1.4 (1.70% on VDD and 1.60% on VSS, run r23)
grows by the load, 12.3% for the block as a whole. A point whose current is all logic
grows by the full 17.6%, and the request-queue regfiles, the densest load, by 11.4%.

.. list-table:: Static IR drop at the heaviest load (estimate at 1.25 GHz)
   :header-rows: 1

   * - rail
     - release 1.4, 1.0625 GHz
     - 1.25 GHz, by the whole load
     - 1.25 GHz, all logic
     - limit
   * - VDD
     - 1.70%
     - 1.91%
     - 2.00%
     - 2.4%
   * - VSS
     - 1.60%
     - 1.80%
     - 1.88%
     - 2.4%

Even the worst case keeps 0.40 points of margin, so the grid stays as it is. Should the
routed figure leave under 0.3 points, the change stays on M5 to M7 over the region of the
worst drop (straps at a finer pitch there), and the bumps and the M8 and M9 straps stay.
These are estimates from release 1.4's netlist and the macros' typical models, and the
routed sign-off figures of release 1.5 replace them.

Crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~

Every constraint that follows from the core period was derived again, and each keeps its
written reason in its SDC file.

.. list-table:: Constraints that follow from the core period, ps
   :header-rows: 1

   * - constraint
     - 941.176 ps
     - 800 ps
     - reason
   * - ``clk`` to and from ``reg_clk`` and ``tck``, maximum delay without clock latency,
       no hold check (``clocks.sdc``)
     - 941
     - 800
     - one core period, since every crossing passes a two-flop synchronizer or is held
       data qualified by one
   * - ``rst_n`` to its synchronizer, no hold check (``host.sdc``)
     - 941
     - 800
     - one core period to the first stage of a three-stage synchronizer
   * - ``trst_n`` to its synchronizer on ``clk`` (``test_access.sdc``)
     - 20,941
     - 20,800
     - the 20 ns TAP budget plus one core period
   * - ``scan_in`` and ``scan_out`` outside shift (``scan_idle.sdc``, and the sign-off's
       port budgets)
     - 470
     - 400
     - half the core period, so every end stays timed while the ports carry nothing

The rest do not follow from the core period and stay as they are: ``trst_n`` to the
``tdo`` flop (one ``tck`` period, 40 ns, and one shift period in shift), the TAP ports
(20 ns), the register port (5 ns) and every port in shift (5 ns). The BIST has no exception
of its own, because ``mbist`` times the core clock with the collar selects held by case
analysis. The clock gates' enables are timed by the gates' own setup checks against the
core clock. The port budgets count from the register nearest the mean clock arrival,
which the sign-off's constraints find on each layout, so they hold no number of their own. We
read every SDC and found no value derived from 941 ps left.

Flow at the new grade
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's base layers are new, so the flow's known weaknesses are fixed in this spin:

* The routed hold repairs (stages ``6_1_eco`` in operation and ``6_2_eco_shift`` in shift)
  load the fast corner alone and read the SPEF before the SDC, as sign-off times them. With
  both corners loaded the port budgets counted from a register chosen for both corners, and
  the repair read port-end hold from 8 ps below sign-off's reading to 0.8 ps above it. On
  run r27's layout that left three register port inputs at +2.3 to +2.8 ps at FF. Input
  ports' nets and buffers stay out of the repair, since a delay cell there lies on every
  path from the port: without that, the repair turned 92 input buffers into delay cells and
  setup at SS fell by 26 ps on ``req_valid``.
* A stage of its own (``6_3_eco_setup``) then reads setup at SS alone and repairs only a
  miss, keeping every hold cell. The project's one-corner comparison (``make
  hold-compare``) and sign-off's slack then list no hold end under 3.5 ps at FF.
* ``scan_en`` needs no hold repair into the ``reg_clk`` and ``tck`` flops. Its budget counts
  from the core clock's mean arrival (143 ps at FF) and its tree takes about 116 ps, against
  163 to 173 ps of clock latency at those flops, and run r27 read at least +88 ps of hold at
  FF into every scan enable pin of those domains.
* The ``scan_enable`` mode's SDC joins the hand-off views.
* Stage stamps hash a SPEF without its date line, so a fresh checkout reruns no routed
  stage.
* The final DEF's and netlist's sha256 stand in ``flow/flow.mk`` and the release run's
  record, and ``make release`` checks the rebuild against them, so that a later metal fix
  starts from the signed-off layout.

Spare reserve at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters stay as release 1.3 placed them (section Spare cells): the same kinds,
after detailed placement and before the tree. Their reach rule came from 260 ps of setup
slack at 941 ps. Release 1.4's AckReq select ran 170 um through two BUFx2 and read
+113 ps at SS, which would be -28 ps at 800 ps, so the rule is derived again at the new
period.

``make spare-reach`` builds a path of release 1.2's depth on the layout from new cells of
the spare kinds (SDFHx1, NOR3, INV, OAI22, INV, NAND3, NAND2 and the AO22 of a hold loop
into SDFHx1), each taken on its slowest input, and times it in func at SS with the 28 ps
uncertainty and 5% OCV. Its wires take the median resistance and capacitance a micron of
the layout's own routed two-pin nets 40 to 60 um long, read from the extraction: on run
r28's layout 337 nets give 0.199 fF and 22.6 ohm a micron (0.139 to 0.298 fF between the
10th and 90th percentiles), where the placement estimate has 0.173 fF and 32.3 ohm. Both
flops of the path share one clock leaf, so the spread of the core clock at SS, from the
earliest early to the latest late rising arrival over all register clock pins (86.7 ps), is
taken off the slack. With every gate in a cluster of its own, all eight nets are d long:

.. list-table:: Setup at SS of a release 1.2 path with every net d long, ps (run r28's layout)
   :header-rows: 1

   * - d (um)
     - 20
     - 30
     - 35
     - 40
     - 45
     - 50
   * - slack
     - +344.8
     - +231.5
     - +173.3
     - +114.3
     - +54.3
     - -7.1
   * - less the clock spread
     - +258.1
     - +144.8
     - +86.6
     - +27.6
     - -32.4
     - -93.8

The path reaches zero at 42.2 um, so every new net of a change is held to 40 um (the feed
limit), and a longer one takes BUFx2 repeaters at most 40 um apart. A 170 um net with three
of them keeps +232 ps after the clock spread, so the cluster gains no stronger repeater
kind. The reach of every kind is held to the same 40 um, so that a spare of each kind
stands within one net's length of any position. The 14 x 4 grid gives 39.3 um at worst (at
the north end of the channel between ``u_rq_ram2`` and ``u_stage_b0_lo``), with 0.7 um to
spare, so the grid stays, and a cluster moved further by a floorplan change would break the
rule.

Release 1.4's hold mends used 78 delay cells under the staging macros and left 90 of
release 1.3's 168 hold ends with none in reach. The clusters within one grid pitch of the
staging and request queue macros (27 of the 56, found by query of those macros) take a
fifth row of 8 HB1xp67 and 4 HB3xp67. The reserve grows from 1,344 to 1,668 cells (2.5% of
the placed cells and 193 um\ :sup:`2`, 0.05 points of the core more than before).
Replayed on release 1.3's 168 hold ends, found by name in run r27's layout, with release
1.4's nearest-first rule (a script outside the repository), the old reserve mends 72 and
the new one all 168.

The spare check assigns release 1.2's change first and release 1.4's on the spares that are
left. Each cell stands within 40 um of the registers it feeds, every new net (cell to cell,
and to and from existing registers) is held within 40 um by chains of free BUFx2, and the
repeaters count as cells of the change. Release 1.2's OA331 merge is tried near
``mig_req_q`` and near the four contexts' registers. On run r28's layout the merge near
``mig_req_q`` is one NOR3 and one BUFx2 short, because each of the four context flops'
outputs would run 118 to 138 um to it. Near the contexts it fits: 50 cells, 12 of them
repeaters, from 14 clusters, the merge's one output running 140 um through six repeaters.
Release 1.4's change fits in 27 cells, 4 of them repeaters on its 143 um select, from 7
clusters.
