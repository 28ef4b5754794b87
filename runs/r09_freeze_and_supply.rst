r09: RTL freeze, the fixed outline and the third IR attempt
============================================================

RTL freeze
----------

The RTL is frozen at commit ``5dc8b6c``. The whole sign-off r07 and the checks of r08
called for no RTL change: the bench passes every run, coverage is 99.5% of lines and
98.8% of branches, mutants meet both bars, equivalence and the netlist simulations pass.
From here an RTL change needs a reason from a report, a review or a failing test.

The outline follows from 46% utilization of the synthesized netlist, macros included.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (53,182) and macros
     - 8,679 + 11,432 = 20,111 um\ :sup:`2`
   * - core
     - 420.012 x 104.22 um (386 rows), 43,774 um\ :sup:`2`
   * - utilization
     - 45.9%
   * - die, 1.08 um beyond the core on each side
     - 422.172 x 106.38 um, 44,911 um\ :sup:`2` (``die_area_um2``)

The trial core was 420.012 x 105.03 um. Only the north edge moves: the macros flush with
it come down by 0.82 um, onto the same 48 nm grid of M4 tracks as before, and the bump
array, pins and scan chains keep their places. The sign-off configuration now holds the
outline as goals on ``die_area_um2`` and ``core_area_um2``.

Static drop, third attempt
--------------------------

r08 left VSS at 2.48% against 2.4%, worst at ``u_rq_ram1``. Two facts in its reports
gave the cause:

* The configuration adds its 3 mW to each macro's own Liberty power. The regfiles have
  two clock pins and 5.8 mW in Liberty, so each is charged 8.8 mW, and the three together
  26.5 mW within 50 um. The other macros are charged about 6 mW.
* In r08's current map one M6-to-M7 via stack beside ``u_rq_ram2`` carried 2.0 mA, and
  the M6 strap into it 1.6 mA. The core's M7 straps, one a net every 10.8 um, cross each
  8.4 um regfile at most once, so the regfiles' current crowded into a few stacks. Even
  VDD, with a bump right above the regfiles, dropped 14 mV there.

The drop estimate of the flow (``make flow-ir``) charged a flat 3 mW a macro. It now
charges Liberty's power and 3 mW, as sign-off does, and read VDD 2.12% and VSS 2.69% on
r08's block against sign-off's 2.35% and 2.48%. We compared grids on the frozen outline
with it, each run through the clock tree in a work tree of its own:

.. list-table::
   :header-rows: 1

   * - grid and placement
     - VDD estimate
     - VSS estimate
   * - r08 grid
     - 2.02%
     - 2.25%
   * - regfiles with their own M6 (2.7 um) and M7 (2.18 um) straps
     - 1.55%
     - 2.14%
   * - core M7 straps every 5.4 um instead of 10.8
     - 1.70%
     - 1.99%
   * - both
     - 1.50%
     - 2.02%
   * - both, request queue 5.4 um east
     - 1.63%
     - 1.96%
   * - both, request queue 10.8 um east (kept)
     - 1.78%
     - 1.81%

With both grid changes the VSS worst moved off the regfiles to the cells between them,
50 to 60 um from the VSS bumps at x 125 and 225 um and right under the VDD bump at
x 175 um. Moving the group by whole strap pitches, so that the regfiles' pin edges keep
their places between M5 strap pairs, balanced the two rails at 10.8 um, where the group
is centred between the two bumps. The ``req_*`` pins stay where they were.

Sign-off's ``ir``, ``grid``, ``drc`` and ``slack`` on that routed block:

.. list-table::
   :header-rows: 1

   * - check
     - r08
     - r09
   * - static drop VDD
     - 2.35%
     - 1.73% (12.1 mV at the clock buffer of ``u_rq_ram2``)
   * - static drop VSS
     - 2.48% (fail)
     - 1.59% (11.1 mV at the clock buffer of ``u_rq_ram1``)
   * - grid
     - not run
     - 7 of 7
   * - drc
     - not run
     - 3 of 3
   * - setup slack, worst mode and corner
     - +21.8 ps
     - +3.0 ps (``scan_in[4]`` to a synchronizer's scan input, outside shift)
   * - hold slack, worst mode and corner
     - +3.6 ps
     - +9.6 ps
   * - router violations
     - 0
     - 0

The IR row is taken off the pending list. The new worst setup path is a scan input that
the configuration times at half the core period outside shift; it passes, with little to
spare.

A weakness of our own skew check came up on the way: with the clocks still ideal when
parasitics were estimated from placement, the clock nets got no wires, so r08's figures
(45.1, 31.9 and 24.6 ps) were cell delays alone. The check now propagates the clocks
first, fails when the tree's largest net has no wire capacitance, and reads the router's
SPEF on the routed layout: 35.9, 25.9 and 23.6 ps at SS, TT and FF on this block.
