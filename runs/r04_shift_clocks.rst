r04: shift clocks balanced, hold closed in every mode
=====================================================

r02 left hold in ``shift`` missed by 118 ps at SS on 475 to 638 endpoints: data crossing
from ``reg_clk`` and ``tck`` into ``clk``, whose trees were about 110 ps apart, and
``rst_n`` into its synchronizer. This run adds the two fixes that r02 describes and a
hold pass on the routed block.

* The clock tree stage puts five BUFx4 at the root of ``reg_clk`` and five at the root of
  ``tck``; their mean latencies at SS then read 264.3 ps and 260.6 ps against 261.7 ps for
  ``clk``.
* Stage ``4_2_shift_hold`` repairs hold against ``constraints/shift.sdc``. On the balanced
  trees 17 endpoints missed, by 29.0 ps at SS and 20.9 ps at FF, and 381 buffers closed
  them to +12.1 ps and +5.8 ps.
* The routed repair (``flow/eco.tcl``) puts one BUFx2 before every endpoint under 8 ps of
  hold in its own extraction, where setup has 40 ps to spare. OpenROAD's extraction of the
  r02-style layout had read a scan input at -0.04 ps that this extraction read at +3 ps, so
  the margin allows for that. 93 endpoints took a buffer, and the route closed again with no
  marker.

.. list-table:: sign-off, worst slack over all paths
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - ``func``, ``capture``, ``mbist``, ``tap`` (r02)
     - +73.3
     - +16.4
     - +3.6
   * - ``shift`` (r02)
     - +4,443
     - -118.4
     - -78.8
   * - ``func``, ``capture``, ``mbist``, ``tap``
     - +54.3
     - +15.6
     - +6.5
   * - ``shift``
     - +4,241
     - +15.6
     - +6.5

``signoff run ... --only slack,electrical,clocks`` passed slack (120 of 120 items),
electrical (31 of 31) and clocks (55 of 55: skew 31.3 ps, port skew 24.2 ps against 47 ps,
clock slew 26.0 ps at TT against 60 ps, mean latency 264 ps). TNS is 0 in every mode and corner. The worst setup path at SS is no
longer ``req_valid`` into the request queue but ``scan_in[9]`` into the first flop of its
chain in the register port (+54.3 ps): outside shift the scan inputs keep half the core
period, and the hold buffers that shift asked on these inputs now stand in the path.

The flow's own extraction reads the routed block at +87.6 ps of setup at SS and +8.0 ps of
hold at FF with the flow constraints. The clock spread over register and macro clock pins
is 32.4 ps at SS and 29.0 ps at FF, against the 80 ps aimed at. The routed layout is
``r04_routed.png``.

Unchecked in this run: placement, macros, grid, routing and antennas, which passed on r02's
database and were not run again on this one, and DRC, LVS, IR and power, which stay for the
whole sign-off.
