r13: hold-buffer recovery on the frozen RTL and outline
=======================================================

Release 1.0 carried 13,001 hold buffers, 17.5% of its 74,336 placed cells. Run r13 is the
series of flow builds that took them out, each in a build folder of its own, on the RTL
of ``5dc8b6c`` and the frozen outline. The builds are numbered r13.1 to r13.7 below; the
flow of the last one is commit ``20ce126``, and run r14 rebuilt it to the same DEF, byte
for byte. ``runs/r14_signoff.rst`` compares the result with release 1.0.

Extraction against sign-off
---------------------------

The flow had extracted the routed block with the router's own extractor, and sign-off
extracts with openroad's, with the same rules file and via resistances. On the release 1.0
layout the router's SPEF held 17% more capacitance a net (median over 77,055 nets) and 2%
less resistance; setting the via resistances in the database changed nothing in it. The
extra capacitance slows every data path, so the flow read more hold slack than sign-off.
``flow/extract.tcl`` now extracts each routed stage in openroad from the stage's DEF as
sign-off does, and its SPEF equals sign-off's apart from the header.

``make hold-compare`` (``scripts/compare_hold.tcl``) timed the 100 worst hold endpoints at
FF on both SPEFs, flow minus sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - layout, mode
     - worst, sign-off's SPEF
     - worst, flow's SPEF
     - mean
     - median
     - smallest
     - largest
   * - release 1.0, ``func``
     - 9.6
     - 11.4
     - +1.2
     - +1.1
     - +0.5
     - +3.7
   * - release 1.0, ``shift``
     - 9.6
     - 11.4
     - +1.2
     - +1.1
     - +0.5
     - +3.7
   * - r13.3, ``func``
     - 9.1
     - 9.1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - r13.3, ``shift``
     - 9.1
     - 9.1
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The script's worst hold on sign-off's SPEF equalled the command's figure for both modes
(9.584 ps), and on release 1.0 every endpoint matched the command's own report to 0.05 ps.
With sign-off's SPEF, the router's timer read the worst ``func`` hold at FF as 9.66 ps where
openroad's read 9.58.

The routed hold repair times the nets that it splits on estimates until the next
extraction. For the 13,421 ends that the repair of r13.3 left under 20 ps at FF,
``make hold-compare`` with its ``ESTIMATE`` file read the next extraction 0.1 ps above the
estimate on average and 3.3 ps below it at worst, with none under 0. The margin is 3.5 ps.

Shift timing
------------

The platform's clock gates pass CLK to GCLK only under their enable condition, and the
timer drops the rising edge where case analysis holds ``scan_en`` at 1. The flow's shift
timing therefore reached 5,393 of the 17,123 scan inputs on release 1.0 (``make
hold-compare`` in ``shift`` at FF without the copies); sign-off, which drops that
condition, reached all of them. The layout now reads copies of the sequential libraries
without it, and the shift repair stage stops unless every scan input and lockup latch has
a timed hold check: 17,123 of 17,123 and 14 of 14 in r13.3 to r13.7, as sign-off counts.

Builds
------

.. list-table:: Hold buffers on the final layout by class (``make count-cells``)
   :header-rows: 1

   * - build
     - change
     - scan
     - functional
     - port
     - total
     - outcome
   * - release 1.0 (r12)
     -
     - 7,229
     - 2,970
     - 2,802
     - 13,001
     - SIGNOFF PASS
   * - r13.1
     - chains stitched again after the tree, a clock gate's leaves together; hold repaired
       only on the routed block, margin 2 ps, buffers alone
     - 246
     - 2,821
     - 3,369
     - 6,436
     - not signed off
   * - r13.2
     - delay cells allowed in the routed repairs
     - 219
     - 2,585
     - 1,710
     - 4,514
     - sign-off ``slack`` FAIL: setup -68.5 ps at SS in ``func``
   * - r13.3
     - every chain opens on a ``clk`` flop
     - not counted
     - not counted
     - not counted
     - 4,221 placed by the repairs
     - ``slack`` PASS (setup +44.1 ps, hold +9.1 ps); whole sign-off: ``equiv`` and
       ``rtl`` FAIL
   * - r13.4, r13.5
     - margin 3.5 ps, with and without the router's ``-hold_beyond 0``
     - not counted
     - not counted
     - not counted
     - 4,697 and 4,921 placed by the repairs
     - not signed off
   * - r13.6
     - restitch fixed; leaves in x order; margin 0 with ends aimed 3.5 ps beyond
     - not counted
     - not counted
     - not counted
     - 4,148 placed by the repairs
     - not signed off
   * - r13.7
     - margin 3.5 ps, only ends that miss it repaired
     - 80
     - 593
     - 1,097
     - 1,770
     - ``equiv`` and ``rtl`` PASS; the layout of r14

r13.2 failed setup on ``scan_in[14]`` into ``u_reg_port.hold[114]/SI``. A chain that opened
on a ``reg_clk`` flop put the shift repair's hold delay (a delay cell, 112 ps at SS) on the
path that outside shift has only the crossing's one-period bound from ``scan_in``'s 470 ps
budget. Every chain now opens on a ``clk`` flop, where the same path has a whole period.

r13.3's whole sign-off found ``u_datapath.u_header_builder.hop_limit_q[2]``'s next state
changed. Walking back from ``scan_out`` through buffers, the restitch had moved the input of
a setup-repair buffer that also fed the flop's logic onto the chain's new last flop. It now
stops at a buffer whose output has other loads, and r13.7's ``equiv`` and ``rtl`` pass.
The project's scan shift simulation had passed on r13.3, since the chains themselves were
right.

A reading of the change (findings 17 to 22 of the design review) showed that keeping a
clock gate's leaves together sent chains back west. r13.6 takes leaves by x and the flops
of a leaf by nearest neighbour: the scan wire (the sum of Manhattan distances between
consecutive flops) fell from 71.7 to 47.7 mm, against 39.9 mm in release 1.0, and the
longest segment is 136 um.

The router's hold repair keeps a reserve at ends that already meet the margin. Raising the
margin from 2 to 3.5 ps added about 500 buffers (r13.4, r13.5), and aiming the missed ends
beyond a zero margin still padded ends that met it: the shift repair of r13.6 placed 567
buffers for six missed ends. With only missed ends repaired (r13.7) the two repairs placed
1,588 and 13.

Chains by clock subtree
-----------------------

.. list-table:: Scan segments by clock relation (``make count-cells``)
   :header-rows: 1

   * - relation
     - release 1.0 segments
     - hold buffers
     - r13.7 segments
     - hold buffers
   * - one leaf net
     - 8,205
     - 1
     - 16,486
     - 0
   * - one clock gate, two leaves
     - 288
     - 74
     - 45
     - 0
   * - across the tree
     - 8,623
     - 7,093
     - 590
     - 57
   * - from ``scan_in`` or to ``scan_out``
     - 32
     - 61
     - 32
     - 23

Port hold
---------

Each ``pld_tdata`` bit carried 3.7 hold buffers in release 1.0, 2.2 in r13.3 and 1.5 in
r13.7; ``req_data`` bits carry 1.4 in r13.7. The capture flops (``g_input[h].data_q``) sit behind the two
``g_input`` clock gates and arrive within about 6 ps of the mean clock arrival, which the
port budget counts from. The need comes from the derate on the clock branches that the
reference register and the capture flop do not share, with no pessimism credit across the
port: for ``pld_tdata[5]`` at FF, 25.3 ps of derate and 5.8 ps of skew, against a 0 ps
minimum input delay. Without buffers the paths missed hold at FF by 23 ps on average and
41.8 ps at worst; setup on them has 305 to 363 ps at SS.

The only shorter branch that the tree allows moves the two ``g_input`` clock gates, with the
staging macros' clock buffers, one level up. On a copy of release 1.0's clock-tree stage
with placement estimates it removed about 800 of the hold buffers, kept setup on these
ports above 300 ps, and put the input register 33.5 ps ahead of the mean, against the
47 ps window that sign-off allows a port register. It also raised the ``clk`` spread at SS
from 43.6 to 72.3 ps, because the upper nets took the long new branches, so the core-domain
skew of release 1.0 (35.9 ps) would not be kept. It was not built.

Not done or not checked
-----------------------

* r13.1, r13.4, r13.5 and r13.6 were not timed by sign-off; their counts are the flow's.
* The port-branch trial ran on placement estimates only, and sign-off's port-register
  check was not run on it.
* ``scan_en``'s tree is held by case analysis in every mode and is not timed (design review
  finding 21), as in release 1.0.
