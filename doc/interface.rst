caledonia_seg interface
=======================

caledonia_seg turns SEND and RDMA WRITE work requests into RoCEv2 packets for one
SmartNIC port. This note gives what is seen at its ports and registers: the formats,
the handshakes, the order of events where two requests meet on one address or
resource, and what each reset does. It is written so that a testbench can be built
from it alone.

Conventions
-----------

* Every data port is sampled on the rising edge of its clock. A valid/ready transfer
  takes place in a cycle in which both are high. A source holds valid and its data
  until the transfer takes place.
* Byte ``i`` of a 512-bit stream beat is ``tdata[8*i+7:8*i]``. Byte 0 is sent first.
  ``tkeep`` bit ``i`` marks byte ``i``.
* Multi-byte fields of a packet are big-endian (network order), except the ICRC.
* Bit fields of requests and memory entries are given as ``[high:low]`` of the word.
* ``clk`` is the core clock, 800 ps (1.25 GHz) from release 1.5 and 941.176 ps
  (1.0625 GHz) in releases 1.0 to 1.4. Every figure given in cycles holds at both.
  ``reg_clk`` is 10 ns and ``tck`` 40 ns. The three are asynchronous to each other.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``req_valid``, ``req_ready``, ``req_data[191:0]``
     - in, out, in
     - ``clk``
     - work requests and gather-entry writes from the send-queue scheduler
   * - ``rdreq_valid``, ``rdreq_ready``
     - out, in
     - ``clk``
     - host read requests to the host DMA engine
   * - ``rdreq_addr[63:0]``, ``rdreq_len[12:0]``, ``rdreq_lkey[31:0]``, ``rdreq_last``
     - out
     - ``clk``
     - host address, length in bytes (1 to 4,096), local key, last read of a packet
   * - ``pld_tvalid``, ``pld_tready``, ``pld_tdata[511:0]``, ``pld_tkeep[63:0]``, ``pld_tlast``
     - in, out, in, in, in
     - ``clk``
     - payload returned by the host DMA engine
   * - ``pkt_tvalid``, ``pkt_tready``, ``pkt_tdata[511:0]``, ``pkt_tkeep[63:0]``, ``pkt_tlast``
     - out, in, out, out, out
     - ``clk``
     - packets to the MAC transmit pipeline
   * - ``reg_clk``, ``reg_rst_n``
     - in
     -
     - register port clock and its reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - register acknowledge and read data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - ``tck``
     - IEEE 1149.1 test access port; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_mode``, ``scan_en``
     - in
     -
     - test mode and scan shift enable; both 0 in operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - all
     - scan chain inputs and outputs

Work requests
-------------

A request is one 192-bit word on ``req_*``. Its kind is in ``req_data[3:0]``.

.. list-table:: Request kinds
   :header-rows: 1

   * - kind
     - request
   * - 0
     - SEND
   * - 1
     - SEND with immediate
   * - 2
     - RDMA WRITE
   * - 3
     - RDMA WRITE with immediate
   * - 8
     - gather-entry write
   * - other
     - taken from the queue and discarded

.. list-table:: Work request (kinds 0 to 3)
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - kind
   * - ``[4]``
     - solicited event
   * - ``[7:5]``
     - reserved, ignored
   * - ``[15:8]``
     - queue-pair index (QP context entry)
   * - ``[23:16]``
     - first gather entry
   * - ``[27:24]``
     - number of gather entries minus one (1 to 16 entries)
   * - ``[31:28]``
     - reserved, ignored
   * - ``[63:32]``
     - message length in bytes, 0 to 2\ :sup:`31`; the result for a longer one is
       undefined
   * - ``[95:64]``
     - immediate data (kinds 1 and 3)
   * - ``[127:96]``
     - R_Key (kinds 2 and 3)
   * - ``[191:128]``
     - remote virtual address (kinds 2 and 3)

.. list-table:: Gather-entry write (kind 8)
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - 8
   * - ``[15:4]``
     - reserved, ignored
   * - ``[23:16]``
     - gather entry index
   * - ``[63:24]``
     - reserved, ignored
   * - ``[95:64]``
     - length in bytes
   * - ``[127:96]``
     - L_Key
   * - ``[191:128]``
     - host address

Requests are taken in order. A queue of 128 requests stands between ``req_*`` and the
intake, so ``req_ready`` stays high while the queue has room and the block is out of
reset.

Configuration memories
----------------------

Three memories hold configuration. Software loads the QP contexts and address vectors
through the register port. Gather entries are written by gather-entry write requests
or through the register port. None of the three is cleared by a reset. Memory BIST
erases those that a run tests (see `Memory BIST`_).

.. list-table:: QP context, 256 entries of 128 bits
   :header-rows: 1

   * - bits
     - field
   * - ``[23:0]``
     - next PSN
   * - ``[47:24]``
     - destination QP number
   * - ``[50:48]``
     - path MTU: 0 is 256, 1 is 512, 2 is 1,024, 3 is 2,048, 4 to 7 are 4,096 bytes
   * - ``[51]``
     - 1 for IPv6, 0 for IPv4
   * - ``[57:52]``
     - address vector index
   * - ``[73:58]``
     - P_Key
   * - ``[89:74]``
     - UDP source port
   * - ``[97:90]``
     - IPv6 traffic class, or IPv4 type of service
   * - ``[117:98]``
     - IPv6 flow label
   * - ``[125:118]``
     - IPv6 hop limit, or IPv4 time to live
   * - ``[126]``
     - MigReq, sent as BTH M
   * - ``[127]``
     - periodic AckReq from release 1.4, which adds BTH AckReq at every PSN mod 16 = 15
       of the message. Releases 1.0 to 1.3 keep the bit reserved, read as written.

.. list-table:: Address vector, 64 entries of 256 bits
   :header-rows: 1

   * - bits
     - field
   * - ``[127:0]``
     - destination IP address (IPv4 in ``[31:0]``)
   * - ``[255:128]``
     - source IP address (IPv4 in ``[159:128]``)

An IPv6 address is stored with its first byte in the top bits of its field
(``[127:120]`` for the destination), so the field reads as the address written in hex.
An IPv4 address is stored the same way, its first byte in ``[31:24]`` (destination) and
``[159:152]`` (source).

.. list-table:: Gather entry, 256 entries of 128 bits
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - host address
   * - ``[95:64]``
     - length in bytes
   * - ``[127:96]``
     - L_Key

Messages and packets
--------------------

Intake takes a work request when a message context is free. It reads the QP context and
its address vector, gives the message ``n = max(1, ceil(length / MTU))`` packets with
PSNs from the QP context's next PSN upwards (modulo 2\ :sup:`24`), and writes
``next PSN + n`` back. The message's packets carry ``MTU`` bytes of payload each, the
last one the rest. A zero-length message is one packet without payload.

Every packet of a message carries as BTH M the MigReq bit (``[126]``) that intake read with
the rest of the message's QP context, so all packets of one message carry the same M. A
register write to the QP context while a message is active therefore changes M from the next
message that intake takes. M is not a variant field, and the ICRC covers it. Releases 1.0 and
1.1 send M 0 on every packet.

BTH AckReq (the A bit) is set on the last or only packet of every message. From release
1.4 it is also set on every packet whose PSN has its four low bits all ones
(PSN mod 16 = 15) when the message's periodic AckReq bit (``[127]``) is 1. The last or
only packet carries AckReq whatever the bit holds, so a one-packet message always carries
it. Intake reads the bit with the rest of the QP context when it takes the message, as it
reads M, so all packets of one message use the same value. A register write changes it
from the next message that intake takes, and the quiesced-QP rule of `Register port`_
applies to it as to M. With the bit at 0 every packet is exactly as in release 1.3.
AckReq is not a variant field, and the ICRC covers it. The rule holds across the PSN wrap
at 2\ :sup:`24`, as the first example below shows.

.. list-table:: AckReq examples
   :header-rows: 1

   * - message
     - bit ``[127]``
     - PSNs that carry AckReq
   * - 25 packets from PSN 0xFFFFF8
     - 1
     - 0xFFFFFF, 0x00000F and the last, 0x000010
   * - 25 packets from PSN 0xFFFFF8
     - 0
     - the last, 0x000010
   * - 20 packets from PSN 0x000011
     - 1
     - 0x00001F and the last, 0x000024
   * - one packet at PSN 0x000005
     - 0 or 1
     - 0x000005

.. list-table:: Opcodes (reliable connection)
   :header-rows: 1

   * - packet
     - SEND
     - SEND with immediate
     - WRITE
     - WRITE with immediate
   * - only (n = 1)
     - 0x04
     - 0x05
     - 0x0A
     - 0x0B
   * - first
     - 0x00
     - 0x00
     - 0x06
     - 0x06
   * - middle
     - 0x01
     - 0x01
     - 0x07
     - 0x07
   * - last
     - 0x02
     - 0x03
     - 0x08
     - 0x09

Each packet is the IP header, the UDP header, BTH, RETH on a WRITE's first or only
packet, ImmDt on the last or only packet of a request with immediate, the payload, zero
to three pad bytes of zero to make the payload a multiple of four bytes, and the ICRC.

.. list-table:: Header fields
   :header-rows: 1

   * - header
     - field and value
   * - IPv4
     - version 4, IHL 5, TOS from the QP context, total length, identification 0, flags
       0x4000 (don't fragment), TTL from the QP context, protocol 17, header checksum,
       source and destination from the address vector
   * - IPv6
     - version 6, traffic class, flow label and hop limit from the QP context, payload
       length, next header 17, source and destination from the address vector
   * - UDP
     - source port from the QP context, destination port 4791, length, checksum 0
   * - BTH
     - opcode; SE set on the last or only packet of a request whose solicited bit is set
       and whose kind is SEND, SEND with immediate or WRITE with immediate; M from the
       message's QP context; PadCnt;
       TVer 0; P_Key; reserved byte 0; destination QP; AckReq set on the last or only
       packet and, where the message's periodic AckReq bit is 1, at every PSN mod 16 = 15;
       reserved bits 0; PSN
   * - RETH
     - remote virtual address, R_Key, DMA length (the message length)
   * - ImmDt
     - the request's immediate data, ``req_data[95:88]`` first

The IPv4 total length counts the IP header through the ICRC. The UDP length and the IPv6
payload length count the UDP header through the ICRC.

.. list-table:: Header lengths in bytes, without the ICRC
   :header-rows: 1

   * - packet
     - IPv4
     - IPv6
   * - SEND, or WRITE middle or last
     - 40
     - 60
   * - WRITE first or only
     - 56
     - 76
   * - last or only with immediate
     - 44
     - 64
   * - WRITE only with immediate
     - 60
     - 80

ICRC
~~~~

The ICRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final complement) over these bytes, in order: eight bytes of 0xFF, then the
packet from its IP header through the pad with these fields set to all ones:

* IPv4: type of service, time to live and header checksum;
* IPv6: traffic class, flow label and hop limit;
* UDP checksum;
* the BTH reserved byte (byte 4 of BTH).

The CRC value is sent least significant byte first, so the four ICRC bytes are those that
a software CRC-32 (as in zlib) returns, in little-endian order.

Packet stream
~~~~~~~~~~~~~

A packet on ``pkt_*`` starts in byte 0 of a beat. Every beat but the last is full. The
last beat, marked by ``pkt_tlast``, holds bytes 0 to ``k - 1`` with ``tkeep`` set for
exactly those bytes. Packets leave in the order below, and nothing else leaves.

The block forwards payload as it arrives, so ``pkt_tvalid`` can fall inside a packet
when the host leaves a gap in its payload. The MAC's packet input must accept such
gaps.

Order
~~~~~

* Requests are taken in order, and intake allocates contexts in request order.
* Packets of one queue pair leave in PSN order, and the packets of two messages of one
  queue pair never interleave. A message's first packet leaves on ``pkt_*`` after the
  previous message's last packet, and its host reads may be issued before that.
* Packets of messages on different queue pairs interleave at packet granularity. The
  segmenter picks among the messages that may send next in round-robin order. A message
  is not among them from its pick until its context update is written, and then waits for
  the next round, so another message can send at most twice between two of its packets.
  Up to 18 packets already cut leave ahead of a newly allocated message's first packet.
  Which free context intake allocates, and so how packets of different queue pairs
  interleave, is free. Order is defined only within a queue pair.
* Up to ``NUM_CONTEXTS`` messages (4 in this build) are active at once. Intake waits for
  a free context.

Host reads and payload
----------------------

The block issues host reads on ``rdreq_*`` for each packet's payload, in packet order.
Each read covers the part of one gather entry that falls in the packet, so a packet of a
message with several entries can take several reads. ``rdreq_last`` marks the packet's
last read. A message's gather list starts at its first gather entry and continues at
the next index (modulo 256). Entries of length zero are skipped. If a message is longer
than its gather list, the rest is read from the list's last entry (first entry plus
count minus one, modulo 256), starting after its length, even when that length is zero.
Within one packet, that entry's own bytes and those past its length are one read. A
packet without payload has no read.

The host returns the payload in read order as one packed byte stream for each packet:
the packet's payload starts at byte 0 of a beat, each read continues at the byte after
the previous read's last byte, and ``pld_tlast`` marks the packet's last beat, the only
one that can be partial. A packet of ``L`` bytes therefore takes exactly
``ceil(L / 64)`` beats. The block counts beats from the packet length, and does not read
``pld_tkeep`` or ``pld_tlast``.

A read is issued only when staging has room for every beat of its packet, so
``pld_tready`` is high whenever the core is out of reset. The host DMA read channel of
this port is in the core reset domain: reads outstanding when ``rst_n`` is asserted are
dropped there.

A gather-entry write to an entry that an active message still has ahead of it is held,
with the queue behind it, until the gather walker has issued the message's last read
from that entry. An entry is ahead of a message from the message's allocation until the
walker has issued the message's last read from it. Whether a write is held for a listed
entry that the message never reads is free. A context stays allocated, and its gather
entries held, until the message's last packet descriptor has been taken by the header
builder and its last host read has been issued. A message without payload issues no
read and is freed once its descriptor has been taken.

Rate and latency
----------------

* Back-to-back 4,096-byte IPv6 RDMA WRITEs at a path MTU of 4,096 bytes leave one
  packet (4,176 bytes, 66 beats) every 66 cycles, with no idle cycle on ``pkt_*``, while
  all of these hold:

  - ``pkt_tready`` is high, and ``rdreq_ready`` is high whenever ``rdreq_valid`` is.
  - Each packet is read as at most four pieces, every piece but a packet's last covers at
    least 64 bytes, and no gather entry of length zero lies between a packet's first piece
    and its last. A piece is the part of one gather entry that the packet reads, and each
    piece is one read.
  - For one ``L`` of at most 63 cycles (50.4 ns at 1.25 GHz), the host offers each
    payload beat at most ``L`` cycles after the last of the reads that hold its bytes was
    taken, or in the cycle after the beat before it if that is later. The count is the
    number of ``clk`` edges from the one that takes the read on ``rdreq_*`` to the one
    that takes the beat on ``pld_*``, and the cycle after the beat before it counts from
    the edge that took that beat. Within this bound a host may offer any beat sooner, and
    its latency may differ from read to read.

  A host of fixed latency ``L`` from 65 cycles on gives ``66 + (L - 65) / 2`` cycles a
  packet.
* Without contention (``pkt_tready`` high and no other packet queued ahead), every byte
  of a payload beat leaves on ``pkt_*`` at most 10 cycles after the beat was accepted on
  ``pld_*``. The count is the number of ``clk`` edges from the one that accepts the beat
  to the one that takes the output beat holding its last byte. Where the packet's next
  payload beat is accepted later, the count runs from that beat.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``reg_clk``. The master
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them
until ``reg_ack`` is high. The block raises ``reg_ack`` when the access is done, with
``reg_rdata`` valid for a read, and holds both until ``reg_req`` falls. Every access but
a command to memories 0 to 2 raises ``reg_ack`` on the second rising edge of ``reg_clk``
after ``reg_req`` rises. Such a command, while the core is active, raises it within six
edges. A request that is already high at the third rising edge of ``reg_clk`` after
``reg_rst_n`` is sampled high counts as rising at that edge. The block lowers ``reg_ack``
on the second rising edge of ``reg_clk`` after ``reg_req`` falls. A new request may start
once ``reg_ack`` is low.

Addresses are byte addresses of 32-bit registers. ``reg_addr[1:0]`` is ignored.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x0000 to 0x001C
     - HOLD0 to HOLD7
     - read, write
     - holding register, HOLD\ *i* is bits ``[32i+31:32i]`` of an entry; cleared by
       ``reg_rst_n``
   * - 0x0020
     - CMD
     - write, reads return 0
     - ``[7:0]`` entry index, ``[9:8]`` memory (0 QP context, 1 address vector, 2 gather
       entry, 3 none), ``[16]`` 1 to write the holding register to the entry, 0 to read
       the entry into the holding register. Other bits are ignored.
   * - 0x0024
     - STATUS
     - read
     - ``[0]`` core active: the core is out of reset and not held by memory BIST.
       ``[31:1]`` read 0.
   * - other
     -
     - read, write
     - reads return 0; writes have no effect

A CMD write is acknowledged only once the command has taken effect in the core. A write
command writes the whole entry at once, so no entry is ever seen half written. A read
command loads the entry into HOLD0 upwards and clears the holding register's bits above
the entry's width. The index of an address vector is ``[5:0]``. A command to memory 3 is
acknowledged at once and does nothing, also while the core is in reset or held. Any other
command waits while the core is in reset or held by memory BIST.

Intake updates a QP context by a read-modify-write, and the memories have one port,
which is granted for the whole of an agent's read-modify-write. A register write to a QP
context and intake's update of the same context therefore take effect in grant order:

* if the register write is granted first, the message uses the written PSN and the
  context is left at the written PSN plus the message's packet count;
* if intake is granted first, the message uses the old PSN and the register write then
  replaces the whole entry, so the next message starts at the written PSN.

When both ask in the same cycle the register port is granted first.

Software may change MigReq or periodic AckReq only on a quiesced QP. Every request posted
to the QP must have sent its last packet, the entry must have been read after that, and no
request of the QP may be posted until the write is acknowledged. Intake writes the next
PSN back for every message it takes, and a register write replaces the whole entry, next
PSN included. A read-modify-write of a live QP can therefore write back an old next PSN,
and the QP then sends PSNs again that have already been sent. The responder takes them as
duplicates, so those messages are acknowledged but never executed.

A register write to a gather entry does not wait for messages that use it; software must
not rewrite an entry that an active message uses, and should use gather-entry write
requests instead.

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001.
Data registers shift least significant bit first. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside the Shift-IR and Shift-DR states.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - MBIST_CTRL
     - 11 bits: ``[0]`` start, ``[10:1]`` macro mask (1 to test); captures its value
   * - 0b0010
     - MBIST_STATUS
     - 12 bits, read only: ``[0]`` running, ``[1]`` done, ``[11:2]`` pass for each
       macro
   * - 0b1111 and all others
     - BYPASS
     - 1 bit, captures 0

.. list-table:: Macro order in the mask and status
   :header-rows: 1

   * - bit
     - macro
   * - 0 to 3
     - ``u_stage_b0_lo``, ``u_stage_b0_hi``, ``u_stage_b1_lo``, ``u_stage_b1_hi``
   * - 4
     - ``u_av_ram``
   * - 5, 6
     - ``u_qpc_ram``, ``u_sge_ram``
   * - 7 to 9
     - ``u_rq_ram0``, ``u_rq_ram1``, ``u_rq_ram2``

``trst_n`` resets the TAP controller and every TAP register asynchronously, so the TAP
needs no ``tck`` edges to come out of reset. MBIST_STATUS is read from the BIST
controller, which ``trst_n`` resets through a synchronizer on ``clk``, so it reads 0 only
after a ``trst_n`` during which ``clk`` ran (see `Resets`_). Test-Logic-Reset reached
through TMS selects BYPASS and leaves the data registers as they were. ``rst_n`` and
``reg_rst_n`` reset none of these registers.

.. list-table:: TAP register resets
   :header-rows: 1

   * - register
     - after ``trst_n``
     - after Test-Logic-Reset through TMS
   * - TAP controller
     - Test-Logic-Reset
     - Test-Logic-Reset
   * - instruction register
     - 0b1111 (BYPASS)
     - 0b1111 (BYPASS)
   * - MBIST_CTRL
     - 0x000
     - unchanged
   * - MBIST_STATUS
     - 0x000
     - unchanged
   * - BYPASS
     - 0
     - unchanged, and loaded with 0 at Capture-DR
   * - ``tdo``
     - 0
     - 0

Memory BIST
~~~~~~~~~~~

An Update-DR of MBIST_CTRL that changes ``start`` from 0 to 1 starts a run, unless one
is running or ``scan_mode`` is 1. A run tests the macros of the mask at once, each over
its own depth, with March C-: write 0 up; read 0 and write 1 up; read 1 and write 0 up;
read 0 and write 1 down; read 1 and write 0 down; read 0. It takes under 3,000 ``clk``
cycles. MBIST_STATUS then reads running 0, done 1, and a pass bit of 1 for each tested
macro that read what was written. A macro outside the mask reads 0. Done and the pass
bits hold until the next start or ``trst_n``.

Starting a run holds the core's functional logic in reset. Every functional port is then
idle, from the eighth rising edge of ``clk`` after the ``tck`` edge that leaves Update-DR
at the latest: ``req_ready``, ``rdreq_valid``, ``pld_tready`` and ``pkt_tvalid`` are low.
The hold lasts until the run has ended and ``rst_n`` has then been asserted, which also
clears the host read channel. A core reset that is still asserted when the run ends
releases it too. A run leaves every tested memory all zero, so software reloads QP
contexts, address vectors and gather entries before traffic resumes. A macro outside the
mask keeps its contents. A register command to memories 0 to 2 waits while the hold
lasts.

BIST procedure
~~~~~~~~~~~~~~

A test pattern starts a run of all ten macros and reads its result in the steps below,
with ``clk`` and ``tck`` at their operating periods. TMS and TDI change on the falling
edge of ``tck`` and are sampled on the rising edge. TDO is strobed before each rising
edge. Each step after the reset starts and ends in Run-Test/Idle. The bits are listed one
per ``tck`` cycle in time order, grouped into the walk to the shift state, the shift and
the walk back. TDI is 0 where nothing is shifted.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 14 30 8 16 16 16

   * - step
     - TAP states entered
     - cycles
     - TMS
     - TDI
     - TDO
   * - 1 reset
     - ``trst_n`` low for its minimum length, then Run-Test/Idle
     - 1
     - ``0``
     - ``0``
     - ``0``
   * - 2 select MBIST_CTRL
     - Select-DR, Select-IR, Capture-IR, Shift-IR, Exit1-IR, Update-IR, Run-Test/Idle
     - 10
     - ``1100 0001 10``
     - ``0000 1000 00``
     - ``0000 1000 00``
   * - 3 start
     - Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
     - 16
     - ``100 00000000001 10``
     - ``000 11111111111 00``
     - ``000 00000000000 00``
   * - 4 wait
     - Run-Test/Idle
     - 100
     - 0 throughout
     - 0 throughout
     - 0 throughout
   * - 5 select MBIST_STATUS
     - as step 2
     - 10
     - ``1100 0001 10``
     - ``0000 0100 00``
     - ``0000 1000 00``
   * - 6 read
     - as step 3
     - 17
     - ``100 000000000001 10``
     - ``000 000000000000 00``
     - ``000`` result ``00``

In step 2 TDO gives the captured 0b0001. Step 3 shifts in start 1 and mask 0x3FF
(MBIST_CTRL 0x7FF), and TDO gives the value MBIST_CTRL held before. The run starts on the
rising edge that leaves Update-DR. It ends within the run time given above, and done
then needs two ``tck`` cycles to reach MBIST_STATUS. The wait of 100 ``tck`` cycles (4 us,
or 5,000 ``clk`` cycles at 800 ps) covers this with margin, and MBIST_STATUS is captured
113 ``tck`` cycles after the start. With a slower ``clk`` the wait must still cover the
run time. A pattern can instead repeat step 6 until done reads 1.

.. list-table:: MBIST_STATUS results, TDO in the twelve shift cycles of step 6
   :header-rows: 1

   * - case
     - MBIST_STATUS
     - TDO, bit 0 first
   * - no run since ``trst_n``
     - 0x000
     - ``000000000000``
   * - run in progress
     - 0x001
     - ``100000000000``
   * - all ten macros pass
     - 0xFFE
     - ``011111111111``
   * - ``u_av_ram`` fails, the others pass
     - 0xFBE
     - ``011111011111``

A read taken before the run ends gives running 1 and done 0, and the pass bits read 0
until done is 1. Running and done pass separate synchronizers, so one read taken just as
the run ends can show both set or neither. Done 1 marks the end of the run.

MBIST_CTRL keeps start at 1 after a run, and a run starts only when start changes from 0
to 1. A second run therefore needs two scans of MBIST_CTRL, each like step 3 with the
instruction left in place: first 0x7FE (start 0, TDO gives 0x7FF), then 0x7FF (TDO gives
0x7FE). Step 1 can also be five ``tck`` cycles with TMS 1 followed by one with TMS 0, but
that leaves MBIST_CTRL as it was, so the pattern then writes start 0 first in the same
way. The BIST controller has no reset but ``trst_n``, so a pattern that starts from
power-up uses step 1 as given.

Runs in a row need no ``rst_n`` between them. After the last run, ``rst_n`` must be
asserted for its minimum length to release the functional logic, and the memories are
reloaded.

Resets
------

Each reset is asynchronous at its port. The core and register-port resets pass a
three-stage synchronizer. The core reset is then registered once more together with the
memory BIST hold. Counting the edge that samples the reset as the first, the functional
ports are idle from the fifth rising edge of ``clk`` after ``rst_n`` is sampled low, and
the core leaves reset on the fifth rising edge after it is sampled high. ``reg_ack`` is
low from the fourth rising edge of ``reg_clk`` after ``reg_rst_n`` is sampled low,
counted in the same way.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - other domains
   * - ``rst_n``
     - 8 ``clk`` cycles
     - request queue, intake, contexts, segmenter, gather walker, staging, header
       builder, realigner, ICRC, output, the core side of the register port, the memory
       BIST hold once a run has ended
     - a register command in progress waits and is carried out once the core is out of
       reset; the TAP and a BIST run go on
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the register port and the holding register; through a synchronizer into ``clk``,
       the core side of the register port
     - a command in progress may or may not take effect; traffic goes on
   * - ``trst_n``
     - 8 ``clk`` cycles, with or without ``tck``
     - TAP controller, instruction register, MBIST_CTRL; through a synchronizer, the
       BIST controller and the core side of the TAP crossings
     - a BIST run stops and its status clears; the functional hold stays until
       ``rst_n``; traffic goes on

While the core reset acts, ``req_ready``, ``rdreq_valid``, ``pld_tready`` and
``pkt_tvalid`` are low, and ``reg_ack`` is low while the register-port reset acts. A
transfer in the cycles between the port's assertion and the reset acting may be lost
with the traffic that the reset drops. At power-up all three resets are asserted
together for their minimum lengths with ``clk`` and ``reg_clk`` running.

A core reset drops every queued request, every active message, staged payload and the
packet being sent, which leaves ``pkt_*`` without its ``pkt_tlast``. The MAC's packet
input must be reset by ``rst_n`` too and discard the unfinished packet. A QP context
whose update was cut by the reset keeps either its old or its new next PSN.

Test modes
----------

Scan test runs with ``scan_mode`` at 1 throughout, ``scan_en`` at 1 for shift and 0 for
the capture cycle. Both are 0 in operation. In the block, ``scan_mode`` only blocks the
start of a memory BIST run, and ``scan_en`` is the test enable of every clock gate.

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 17,320 scan flops in
release 1.6.

.. list-table:: Chains of release 1.6
   :header-rows: 1

   * - chains
     - flops
     - pad bits in a load
     - ``scan_out`` gives the bit at ``scan_in``
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - 1,082
     - 1
     - unchanged
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 1,083
     - 0
     - inverted

Releases 1.0 and 1.1 have 17,123 flops and release 1.2 has 17,128 in another order.
Release 1.3 has 17,128 flops, with the odd chains of 1,071 and the even ones of 1,070,
release 1.4 has 17,132, four of them spare flops on chains 12 to 15, and release 1.5 has
17,196 in chains of 1,074 and 1,075. Each release therefore
has its own scan chain description among the hand-off views (``caledonia_seg_chains.txt``),
which lists each chain's ports, length and lockup latches, and its flops in shift order
with their clocks.

Shift
~~~~~

* ``clk``, ``reg_clk`` and ``tck`` all pulse in shift, in phase, at 10 ns (100 MHz). The
  only ``tck`` flops on the chains are the four stages of the two BIST status
  synchronizers, all in chain 14.
* Every scan port has half the shift period. ``scan_in`` changes no later than 5 ns after
  a rising edge and holds until the next one, and ``scan_out`` is valid from 5 ns after a
  rising edge until the next.
* A load takes 1,083 shift cycles and unloads the previous pattern at the same time. A
  chain of ``n`` flops takes ``1,083 - n`` pad bits first, which appear on its
  ``scan_out`` in the last ``1,083 - n`` of the 1,083 cycles.
* The scan flops (SDFH) drive the chain from their inverted output, so a bit is inverted
  at every flop it leaves. On a chain of ``n`` flops the ``k``-th flop from ``scan_in``
  loads the bit shifted in inverted ``k - 1`` times, and the value it captures reaches
  ``scan_out`` inverted ``n - k + 1`` times. A chain of an even number of flops therefore
  passes a bit from ``scan_in`` to ``scan_out`` unchanged, and one of an odd number inverts
  it. Each release's chain table gives which chains invert.
* Every chain opens and ends on a ``clk`` flop. Chains 8 and 12 to 15 pass after their
  first flop to ``reg_clk`` through a lockup latch and come back to ``clk`` through a
  second, and chain 14 passes from ``reg_clk`` to ``tck`` through a third before it
  returns, eleven latches in all. A latch is open while its launching clock is low, so it
  adds no shift cycle and no inversion. The scan chain description gives each chain's
  flops and latches in order.

Capture
~~~~~~~

In the capture cycle ``scan_en`` is 0 and the clock gates follow their functional
enables. One clock pulses: ``clk``, ``reg_clk`` or ``tck``. ``clk`` can pulse twice,
one core period apart, to launch and capture at speed. Paths between the three clocks
are timed for setup only and have no hold check, so two clocks must not pulse in the same
capture cycle. ``scan_en`` changes like ``scan_in``, within 5 ns after a rising edge, so
the first capture pulse comes at least one shift period after the last shift pulse.

``rst_n`` and ``reg_rst_n`` reach only the first stage of their synchronizers, which are
scan flops, so in scan test they are ordinary data inputs.

TAP in scan test
~~~~~~~~~~~~~~~~

``trst_n`` must be held low and TMS at 1 throughout scan test. The TAP then stays in
Test-Logic-Reset with its registers at their reset values, MBIST_CTRL gives start 0 to
the BIST start synchronizer, and ``tdo`` stays 0. With ``trst_n`` high, the ``tck`` pulses
of shift would move the TAP controller, and MBIST_CTRL would keep whatever it held, which
capture loads into the start synchronizer.

The chains leave out 37 flops, all of the TAP:

* the TAP controller (4 flops)
* the instruction register and its shift stage (8)
* MBIST_CTRL (11)
* the shift register of MBIST_CTRL and MBIST_STATUS (12)
* BYPASS (1)
* the ``tdo`` flop (1), which also changes on the falling edge of ``tck``

They reset asynchronously on ``trst_n``, and ASAP7 has no scan flop with an asynchronous
reset. Shift and capture never load them, so the TAP keeps its reset state through scan
test. The chain description lists them with this reason.

The block also holds 112 spare scan flops for later fixes made in metal alone, two in each
of 56 clusters of spare cells, all clocked by ``clk``. Their D, SI and SE are tied low, so
they load 0 at every edge and affect no chain or output. The chain description lists them
as off the chains with the TAP flops, 149 entries. In release 1.4 four of them were the
periodic AckReq registers and stood on chains 12 to 15; from release 1.5 those registers
are ordinary flops of the context table.

After scan test
~~~~~~~~~~~~~~~

Every chain flop holds an arbitrary value after scan test, and the memories may have been
written, since their enables come from chain flops. ``scan_mode`` and ``scan_en`` return
to 0, the three resets are asserted as at power-up (see `Resets`_), and software reloads
the configuration memories before traffic.
