caledonia_seg integration notes
===============================

These notes are for the chip team that places the two copies of caledonia_seg, one per
NIC port. The ports, formats and registers are specified in the interface note.

Neighbours
----------

* The host DMA engine lies to the north. Its read channel for this port must be in the
  core reset domain of the block: reads outstanding when ``rst_n`` is asserted are
  dropped, and no beat of them is offered on ``pld_*`` afterwards. It returns the reads
  of one packet as one packed byte stream in request order, with ``pld_tlast`` on the
  packet's last beat.
* The MAC transmit pipeline lies to the south. Its packet input must be reset by
  ``rst_n`` too, and must discard a packet whose ``pkt_tlast`` it has not seen. A core
  reset or the start of memory BIST can cut a packet in the middle. The block forwards
  payload as it arrives, so a gap in the host's payload shows as ``pkt_tvalid`` low
  inside a packet, and the MAC must buffer ahead of the wire to ride it out.
* The send-queue scheduler drives ``req_*`` and sees ``req_ready`` low while the core is
  in reset or held by memory BIST.

Size and supply
---------------

The die is 422.172 x 106.38 um (44,911 um\ :sup:`2`), and the core lies 1.08 um inside
it on every side. Signal pins stand on M5 at the north and south edges and on M4 at the
west edge; signals use M1 to M7. VDD and VSS come in on M9 straps, 1.5 um wide, one for
each net every 5 um. The block's static drop figures assume chip bumps in a 50 um
checkerboard over it, VDD and VSS alternating, the first centre a VDD bump 25 um in
from the south-west corner of the core.

Clocks and resets
-----------------

``clk``, ``reg_clk`` and ``tck`` are asynchronous to each other. ``tck`` may stop in
operation. At power-up, assert ``rst_n``, ``reg_rst_n`` and ``trst_n`` together for at
least eight cycles of ``clk`` and of ``reg_clk`` while both run. ``trst_n`` must not be
left floating: tie it to the chip TAP's reset.

After a memory BIST run, the functional logic stays in reset until ``rst_n`` is
asserted. Software then reloads the QP contexts, address vectors and gather entries,
since the run leaves every tested memory all zero.

Test
----

The block's TAP is a sub-TAP of the chip's, with BYPASS, MBIST_CTRL and MBIST_STATUS and
no IDCODE. ``scan_mode`` and ``scan_en`` are held at 0 in operation. The sixteen scan
chains, their lengths, order and lockup latches are listed in the scan chain description
(``caledonia_seg_chains.txt`` among the views). The TAP controller, its instruction
register and its data registers are not on the chains, and the description lists them
with that reason. The TAP's instructions and registers are specified in the interface
note.

Views
-----

The hand-off views are the GDS, the LEF, Liberty for the slow, typical and fast
corners, the scan-inserted netlist, SPEF for each corner, the SDC of each mode, the pin
order and the scan chain description. ``make views`` builds them under ``build/views``.
The pin order file lists every pin with its edge, its offset and its layer.
