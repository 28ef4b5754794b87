r02: clock tree, routing and the first sign-off of the layout
=============================================================

The flow now runs past placement: clock trees and the scan enable tree, timing repair at
both corners, global and detailed routing, the antenna check, fill, a repair of the routed
block and the final database, then the GDS. ``make`` builds it all.

Clock tree
----------

The macros' clock pins leave ``clk`` while the tree is built and then join it, each through
a buffer of its own fed from the net above the leaf buffer nearest the pin. With a buffer of
the leaf's size the regfiles, whose two clock pins load 50 fF, saw 130 ps of clock slew and
arrived last, so the spread over register and macro pins was 70 ps at SS. A BUFx12f at each
macro gave 56 ps of slew at SS and a spread of 32 ps.

.. list-table::
   :header-rows: 1

   * - macro clock buffer
     - spread SS (ps)
     - spread FF (ps)
     - worst macro clock slew SS (ps)
   * - size of the nearest leaf buffer
     - 69.5
     - 42.5
     - 129
   * - BUFx12f
     - 31.9
     - 27.9
     - 56

The placement repair had chained the ``scan_en`` buffers and inverters up to 18 deep, with
175 ps of slew at the far end. The clock tree stage replaces them with a tree of its own,
split in four by place at each level, 24 loads at most on a leaf: 1,364 buffers over 17,169
loads, six levels. Hold repair after the tree added about 9,600 buffers, most of them on
scan paths from one flop's QN to the next one's SI at FF.

Routing
-------

The first detailed route ended with 664 markers after six rounds, all on M4 at the pin edges
of ``u_rq_ram1`` and ``u_rq_ram2``. The regfiles' M4 pins are 24 nm squares at a dense pitch
between their M4 supply bars, and an M5 strap pair of the core grid ran 0.38 um outside the
edge of one and 0.7 um inside the other, so the router had no room to drop onto the pins.
``u_rq_ram0``, whose edge lay 2.7 um from the nearest pair, was clean. Both macros moved so
that each pin edge stands between two strap pairs; the route then closed with no marker.

The wider M8 and M9 straps of r03 first stood 0.5 um apart and left 208 spacing markers on
those layers; at 1 um apart the route is clean.

The first routed repair reacted to a hold miss of 29 ps at the address vector memory's
inputs that was not there: the router's extraction does not reach the timer unless it is
written as SPEF and read back, so the report had timed the block without wires and the
repair added 228 buffers for nothing. The routed stages now write and read the SPEF; with it
the flow's constraints show setup +72.6 ps at SS and hold +4.6 ps at FF, and the repair
stage leaves the database as it is.

.. list-table:: flow constraints, all modes together
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - clock tree, estimated wires
     - +68.6
     - +11.9
     - +238.9
     - +5.0
   * - global route
     - +66.9
     - +10.8
     - +230.7
     - +6.9
   * - routed, extracted
     - +72.6
     - +16.1
     - +240.4
     - +4.6

Global routing left 428 gcell edges over the adjusted capacity (0.25 taken off M2 to M7),
none over the real one. The area after routing was 23,356 um\ :sup:`2` (53%).

Sign-off of the layout
----------------------

``signoff run ... --only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``
on this database passed placement, grid, macros, electrical and routing, found no antenna
rules in the kit, and failed four slack items, all in ``shift``::

    fail hold/shift/SS: -0.11842 ns (at least 0), trst_n to u_tap_reset_sync.stage[0]$_DFF_P_/D; 475 of 36159 endpoints miss
    fail hold/shift/TT: -0.094084 ns (at least 0), trst_n to u_tap_reset_sync.stage[0]$_DFF_P_/D; 557 of 36159 endpoints miss
    fail hold/shift/FF: -0.078793 ns (at least 0), trst_n to u_tap_reset_sync.stage[0]$_DFF_P_/D; 638 of 36159 endpoints miss
    fail output_hold/shift/FF: -0.002111 ns (at least 0), u_reg_port.reg_rdata[20]$_DFFE_PP_/QN to scan_out[13]; 2 of 741 endpoints miss

The other four modes met: setup +73.3 ps at SS and hold +3.6 ps at FF. In ``shift`` the
three clocks run in phase, so the data that cross from ``reg_clk`` and ``tck`` into ``clk``
are held to hold checks there, while the flow's constraints, like those of the functional
modes, leave crossings without one. The ``reg_clk`` and ``tck`` trees were about 110 ps
shallower than the core's at SS, so every crossing missed by about that much.

The fix is in two parts. The clock tree stage puts buffers at the roots of ``reg_clk`` and
``tck`` until each tree's mean latency at SS comes within 10 ps of the core clock's (five
BUFx4 each). A new stage, ``4_2_shift_hold``, then repairs hold against the shift
constraints: on the balanced trees 17 endpoints missed, by 29 ps at most, and 381 buffers
closed them with 5 ps in hand. ``rst_n``, whose hold the functional constraints leave out,
is mended there too.
