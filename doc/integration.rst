caledonia_seg integration notes
===============================

caledonia_seg is one hardened block, placed twice on the NIC, once per port. These notes
give what the chip team needs to place, connect, time and test each copy. The ports,
formats, registers and test procedures are specified in the interface note, and these notes
point to it rather than repeat it.

Neighbours
----------

The block keeps its stated rate, one 4,176-byte packet of a 4,096-byte RDMA WRITE every
66 cycles, only when both neighbours on the data path keep up and the gather lists allow it:

* The host DMA engine must take every read at once (``rdreq_ready`` high whenever
  ``rdreq_valid`` is) and offer each payload beat at most 63 ``clk`` cycles after the last
  read that holds its bytes was taken, which is 50.4 ns at 1.25 GHz against 59.3 ns at
  1.0625 GHz. The host may offer any beat sooner, and its latency may differ from read to
  read. Staging holds 128 beats (8 KB), which covers that latency at full rate with two
  cycles to spare. A longer latency lowers the rate (interface note, section Rate and
  latency) but never loses data. The bound is fixed in cycles, so a host whose latency is
  fixed in nanoseconds must be checked again at this grade: one that takes 59.3 ns takes
  75 cycles at 1.25 GHz, and the block then sends a packet every 71 cycles (56.8 ns).
  Releases 1.0 to 1.4 have the same bound in cycles, which their notes gave as 64.
* The MAC transmit pipeline must hold ``pkt_tready`` high. The rate falls while it is
  low.
* Software must build gather lists that read each packet as at most four pieces, every
  piece but a packet's last of 64 bytes or more, with no entry of length zero between a
  packet's first piece and its last. A piece is the part of one gather entry that a
  packet reads. Lists beyond that are carried out in full but may lower the rate.

The host returns the reads of one packet as one packed byte stream in request order,
with ``pld_tlast`` on the packet's last beat. Its read channel for this port must be in
the block's core reset domain: reads outstanding when ``rst_n`` is asserted are dropped,
and no beat of them is offered on ``pld_*`` afterwards. The block holds ``pld_tready``
high whenever its functional logic is out of reset, because it issues a read only when
staging has room for the whole packet.

The MAC's packet input must be reset by ``rst_n`` too, and must discard a packet whose
``pkt_tlast`` it has not seen, since a core reset or the start of memory BIST can cut a
packet in the middle. The block forwards payload as it arrives, so a gap in the host's
payload shows as ``pkt_tvalid`` low inside a packet, and the MAC must buffer ahead of the
wire to ride it out.

The send-queue scheduler drives ``req_*`` and sees ``req_ready`` low while the core is in
reset or held by memory BIST.

Port budgets
------------

Each port's external delay is the part of the ``clk`` period (800 ps) that the neighbour
uses, in both directions of an interface. The delays are release 1.4's in picoseconds,
so at 1.25 GHz the block keeps 141 ps less of every core-clock port's cycle. We count
them from the mean clock arrival at the block's own registers, so the chip's clock tree
must deliver ``clk`` to the block's pin early by the block's insertion delay (below), and
the Liberty views carry that latency in their arcs. Every input is taken to be driven by a BUFx2_ASAP7_75t_L and
every output to load 10 fF. Every port has its own buffer at the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - external delay
     - clock
     - block keeps
   * - work requests
     - north
     - ``req_*``
     - 470 ps
     - ``clk``
     - 330 ps
   * - host read requests
     - north
     - ``rdreq_*``
     - 423 ps
     - ``clk``
     - 377 ps
   * - payload
     - north
     - ``pld_*``
     - 376 ps
     - ``clk``
     - 424 ps
   * - packets
     - south
     - ``pkt_*``
     - 376 ps
     - ``clk``
     - 424 ps
   * - register port
     - west
     - ``reg_*``
     - 5 ns
     - ``reg_clk``
     - 5 ns
   * - TAP
     - west
     - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - 20 ns (``tdo`` from the falling edge)
     - ``tck``
     - 20 ns
   * - scan
     - west
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns in shift, 400 ps (half the core period) otherwise
     - ``clk``
     - 5 ns in shift, 400 ps otherwise

The block's own registers, uncertainty and clock derates take about 100 ps of what an
input keeps and about 155 ps of what an output keeps at SS. The plan's section Speed grade
1.25 GHz gives the budget for each port. In shift every timed port takes 5 ns, half the
10 ns shift period. ``rst_n``, ``reg_rst_n`` and ``trst_n`` are asynchronous, and the SDC
of each mode bounds their paths into the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay at SS, TT, FF
   * - ``clk``
     - 800 ps (941.176 ps in releases 1.0 to 1.4)
     - 270 to 306, 199 to 229, 159 to 185 ps
   * - ``reg_clk``
     - 10 ns
     - from the Liberty views
   * - ``tck``
     - 40 ns, 10 ns in shift
     - from the Liberty views

The ``clk`` figures are the earliest and latest arrival of the rising edge over the register
and macro clock pins, with routed parasitics, from release 1.6's layout (run r33). The three clocks are asynchronous to each
other, and ``tck`` may stop in operation. The block's uncertainty budget is 28 ps for
setup and 8 ps for hold on every clock.

At power-up, assert ``rst_n``, ``reg_rst_n`` and ``trst_n`` together, with ``clk`` and
``reg_clk`` running, for at least eight cycles of ``clk`` and of ``reg_clk``. They may be
released in any order. ``trst_n`` must not be left floating: tie it to the chip TAP's
reset. Software then loads the QP contexts, address vectors and gather entries through
the register port before the scheduler sends work requests. A register command issued
while the core is still in reset waits for it.

After a memory BIST run, the functional logic stays held in reset until ``rst_n`` has
been asserted:

#. Read MBIST_STATUS until done is 1.
#. Assert ``rst_n`` for at least eight ``clk`` cycles. The host DMA engine's read channel
   drops its outstanding reads with it.
#. Reload the QP contexts, address vectors and gather entries, since the run leaves every
   tested memory all zero.
#. Send traffic.

The minimum lengths, and what a reset of one domain alone does to the others, are given
in the interface note, section Resets.

Test
----

The block's TAP is a sub-TAP of the chip's, with BYPASS, MBIST_CTRL and MBIST_STATUS and
no IDCODE. Its registers, their reset values and the BIST procedure as a TAP sequence are
specified in the interface note, section Test access port and memory BIST. The scan
procedure (shift, capture, the TAP held in reset, and the flops left off the chains) is in
its section Test modes. ``scan_mode`` and ``scan_en`` are held at 0 in operation.

The sixteen chains are listed in the scan chain description
(``caledonia_seg_chains.txt``), which the build writes from the final database and checks
against it. The file is one record per line:

* ``chain``: the chain's number, its ``scan_in`` and ``scan_out`` ports, its length, whether
  it inverts end to end, and its clock domains in shift order;
* ``lockup``: each lockup latch with the two domains that it joins and the flop it follows;
* ``flop``: each scan flop in shift order from ``scan_in``, with its clock;
* ``off_chain``: each flop left off the chains, with its clock and the reason.

For the timing views, the modes are ``func`` (operation), ``shift`` (scan shift at
100 MHz), ``capture`` (scan capture at speed), ``mbist`` (memory BIST at core speed) and
``tap`` (TAP access). Sign-off also times a check-only mode, ``scan_enable``, which is
``shift`` with ``scan_en`` left free, so that the path from the ``scan_en`` pin to every
scan flop and clock gate is timed against half the shift period. Each of the six has its
own SDC among the views, ``scan_enable``'s from release 1.5 on, so the chip can time its
own ``scan_en`` distribution into the block in the same way. That distribution must
leave the block's pin within 5 ns of the shift clock's rising edge.

Spare cells
-----------

From release 1.3 the block carries 1,344 spare cells in 56 clusters over the core, for
fixes made in metal alone once the base layers are taped out. They are tied off, take no
part in the function or the chains, and their flops and clock gates are clocked by
``clk``. A fix made in metal keeps the block's outline, pins, cells and fill, so the chip
needs only the block's new GDS, netlist, timing models and parasitics. The plan's section
Spare cells gives the mix, the grid and the rules that such a fix follows.

Release 1.4 is such a fix (periodic AckReq, plan section Periodic AckReq). It uses 103 of
the 1,288 spare cells: 25 for the change, among them four scan flops that join chains 12
to 15, and 78 delay cells on port hold ends. Its outline, pins, pin order, cells, fill,
clock tree and the layers above M7 are release 1.3's, so the chip takes its new GDS,
netlist, scan chain description, timing models and parasitics. Its chains are longer by
one flop in chains 12 to 15, so a scan load takes 1,072 shift cycles (interface note,
section Test modes).

Size, pins and supply
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 422.172 x 106.38 um (44,911 um\ :sup:`2`)
   * - core
     - 420.012 x 104.22 um, 1.08 um inside the die on every side
   * - utilization
     - 45.9% of the core by the synthesized cells and macros at RTL freeze, the basis of
       the outline
   * - north edge
     - ``req_*``, ``rdreq_*``, ``pld_*``, ``clk``, ``rst_n`` on M5
   * - south edge
     - ``pkt_*`` on M5
   * - west edge
     - register port, TAP and scan on M4
   * - signal routing
     - M1 to M7
   * - supply
     - M8 and M9 straps for VDD and VSS, 1.5 um wide, one per net every 5 um
   * - macros
     - obstruct M1 to M4, and M5 to M7 cross them

The block's own supply grid runs from the M1 and M2 rails through M5, M6 and M7 straps to
the M8 and M9 straps, which the chip's bumps feed. The static drop figures assume bumps
in a 50 um checkerboard over the block, VDD and VSS alternating, the first centre a VDD
bump 25 um in from the south-west corner of the core, each rail fed on the M9 straps under
its bumps. With that feed release 1.4 drops 1.70% on VDD and 1.60% on VSS at its measured
heaviest load (run r23), against 2.4% for its share of the 3% limit at 1.25 times that
load. Release 1.5, with the grid unchanged, drops 1.91% on VDD and 1.81% on VSS at its
heaviest load at 1.25 GHz (run r29), and release 1.6 1.96% and 1.80% (run r33). The drop of the chip's grid above the bumps adds to these.

Figures that are estimates
--------------------------

The SRAM macros have typical-only Liberty models, which sign-off derates by 10% at every
corner. Every figure that rests on them is an estimate:

* timing of paths that start or end at a macro (in release 1.3 the worst was 185 ps of
  setup slack into a macro and 537 ps out of one, func at SS, run r20);
* the power figure. Release 1.6 draws 120.44 mW at TT and 1.25 GHz, the mean over a
  workload run that now includes four phases of packets read as two pieces (leakage
  1.41 mW, clock 8.13 mW; run r33). Release 1.5 drew 115.56 mW over the shorter run
  (92.4 mW per GHz; leakage 1.40 mW, clock 8.06 mW; run r29), against 104.07 mW at 1.0625 GHz for
  release 1.4 (run r23). Of release 1.4's figure 39.0 mW is the macros' own Liberty power
  and 30.0 mW the 3 mW that sign-off charges each macro, which does not grow with the
  clock;
* the static drop figures, which charge each macro its Liberty power plus 3 mW.

Views
-----

``make views`` builds every view under ``build/views`` from the final database, and fails
if a view is missing, empty or malformed. Nothing built is committed. Releases 1.0 to 1.6
share ports, pins, pin order and outline (release 1.5's pin order file equals release
1.3's and 1.4's byte for byte, and release 1.6's pin placement equals release 1.5's byte for
byte in the pin stage's DEF), so a copy of the block can change release
without a change to the chip's floorplan. The netlist, timing models, parasitics, chain
description and the abstract's routing obstructions differ between releases.

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - corner or mode
   * - ``caledonia_seg.gds``
     - the layout that sign-off judged; the SRAM macros are empty cells of their names
     -
   * - ``caledonia_seg.lef``
     - the abstract: outline, pins, obstructions and supply pins
     -
   * - ``caledonia_seg.v``
     - the scan-inserted netlist of the final layout
     -
   * - ``caledonia_seg_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, each written with its own corner alone loaded
     - SS, TT, FF
   * - ``caledonia_seg_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics
     - SS, TT, FF
   * - ``caledonia_seg_func.sdc`` and the other modes
     - the constraints of each mode, written from the layout
     - ``func``, ``shift``, ``capture``, ``mbist``, ``tap``, ``scan_enable``
   * - ``caledonia_seg_pins.txt``
     - the pin order: every pin with its edge, its offset from the die's south-west corner
       and its layer
     -
   * - ``caledonia_seg_chains.txt``
     - the scan chain description
     -

The timing models leave out exceptions that name a ``-through`` or ``-to`` point inside
the block, so the chip's timing should use the netlist and SPEF where those paths matter.
The three SPEF files come from one set of extraction rules, which has no corners, so they
differ only in rounding.
