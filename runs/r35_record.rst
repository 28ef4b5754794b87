r35: release 1.7's recording run
================================

Run r35 is ``make signoff RECORD=1`` in a clean clone of commit ``1fa3dd0`` (the staging
repair with the spare mix of 28 cells), on eight CPUs, with the locked files beside it.
The clone had built the flow to GDS as run r34's second trial, and was brought to
``031f166`` before the sign-off step; the commits between change documents only, and the
flow's stages, keyed by the content of their inputs, did not run again.

Every one of the project's own checks passed, and the sign-off command passed every check:

.. code-block:: text

   PASS  slack        144 of 144 items passed, 1402 s
   PASS  mutants      2 of 2 items passed, 1409 s
   PASS  clocks       66 of 66 items passed, 3234 s
   PASS  faults       23 of 23 items passed, 459 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caledonia_seg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` holds this run's figures, nine workload figures of the early-host
phases among them, and ``flow/flow.mk`` the sha256 of its final DEF and netlist.

Figures
-------

.. list-table:: r33 (release 1.6) against r35
   :header-rows: 1

   * - figure
     - r33
     - r35
   * - setup SS, every core mode
     - +16.5 ps
     - +14.9 ps (``rdreq_ready`` to ``u_control.u_gather_walker.u_out_gate``)
   * - setup SS between registers
     - +16.5 ps
     - +22.5 ps (``entry_read_pointer[0]`` to ``address[31]`` in the gather walker)
   * - ``pld_tvalid`` setup at SS
     - +63.6 ps
     - +29.8 ps (into ``u_staging.leaving_backlog_q[1]``)
   * - hold SS / TT / FF, every mode
     - +13.6 / +7.2 / +0.5 ps
     - +9.5 / +8.2 / +3.6 ps
   * - synthesized cells, placed cells
     - 54,040, 65,503
     - 55,449, 67,162
   * - cell area
     - 11,148.5 um\ :sup:`2`
     - 11,338.3 um\ :sup:`2`
   * - hold buffers (scan, functional, port)
     - 1,954 (96, 976, 882)
     - 1,418 (86, 547, 785)
   * - power at the workload, TT
     - 120.44 mW over 20.2 us
     - 123.43 mW over 40.0 us
   * - IR drop VDD / VSS
     - 1.96% / 1.80%
     - 1.92% / 1.83%
   * - skew SS / TT / FF (own check)
     - 36.7 / 29.8 / 26.2 ps
     - 24.8 / 20.2 / 18.6 ps
   * - wire length
     - 804.9 mm
     - 816.2 mm
   * - spares; largest reach
     - 1,668; 39.1 um
     - 1,892; 39.2 um

The worst end is now ``rdreq_ready`` into the walker's read-output clock gate, 41.0 ps
below release 1.6's figure for that input; its path was not studied further. ``pld_tvalid`` loses 33.8 ps through staging's credit count (design
review, finding 83). The workload run is twice as long with the nine new phases, so the
power figures are not of one workload.

What was not checked here: the rate sweep ran one seed; the reader's extended sweep with
seeds 1 to 4 ran on the RTL only. The release run r36 rebuilds this layout from a clean
checkout and compares its figures with these.
