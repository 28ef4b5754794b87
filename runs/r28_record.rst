r28: the recording run of release 1.5, and its slew miss
========================================================

Run r28 is ``make signoff RECORD=1`` at ``75d9448``: run r27's RTL with the routed hold
repair at FF alone, the setup stage, the new spare stage (1,668 spares with the delay rows)
and the views with the ``scan_enable`` SDC, on eight CPUs. The flow took 5.5 minutes from
the spare stage on, and the sign-off with the project's own checks 61 minutes.

Result
------

Every check passed but one: sign-off's slew check at SS found two nets over the 320 ps
limit in every mode, so the run ended in SIGNOFF FAIL (28 passed, faults 23 of 23). The
record check was not applicable, since the run recorded.

.. code-block:: text

   FAIL  electrical   31 of 37 items passed, 1210 s
           fail slew/func/SS: 2 pins over; worst rebuffer7497/Y 0.4023 ns (at most 0.32), rebuffer7495/Y 0.3735 ns (at most 0.32)
   SIGNOFF FAIL caledonia_seg (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

Both are HB1xp67 delay cells under the names of setup repair buffers. The routed hold
repair, now in a session of the fast corner alone, had sized two repair buffers down to
delay cells on nets that they then drive too slowly at SS, which that session does not
see. With both corners loaded, as before, the repair had seen the slow corner's slew.

The hold repair did what it was changed for: hold at FF was +3.6 ps in every mode, where
run r27 had +2.3 ps at a register port input, and the project's one-corner comparison on
sign-off's FF extraction listed no end under 3.5 ps in func, shift, capture, mbist or tap.
Setup at SS was +38.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - setup SS / TT / FF, every core mode
     - +36.6 / +127.7 / +163.5 ps
     - +38.4 / +126.5 / +162.4 ps
   * - hold SS / TT / FF, every mode
     - +10.5 / +7.7 / +2.3 ps
     - +11.9 / +6.7 / +3.6 ps
   * - spare cells
     - 1,344
     - 1,668
   * - SLVT share of cells
     - 2.2%
     - 3.7% (2,399)
   * - power at the workload, TT (clock, leakage)
     - 114.98 mW (7.41, 1.390)
     - 115.56 mW (8.06, 1.401)
   * - static IR drop, VDD / VSS
     - 1.90% / 1.81%
     - 1.91% / 1.81%

Fix
---

Commit ``e9cc916`` lets the setup stage (``6_3_eco_setup``, in a session of the slow corner
alone) also read slew and load at SS and buffer the nets that miss, with every hold cell
kept in its size. It found the same two nets and inserted one buffer on each. The flow's
final report then lists no slew, load or fanout violation, setup at SS is +38.0 ps and hold
at FF +3.6 ps on the flow's extraction. The final DEF and netlist of that layout are the ones
whose hashes stand in ``flow/flow.mk``.

The figures that this run recorded (``runs/signoff.csv``) are those of the layout before
the two buffers. No further recording run was made: the release run (r29) compares its
figures with them under the sign-off command's tolerances.

What went wrong in the run itself
---------------------------------

The layout with the slew fix was built in the same build folder while this run's last own
reports were still running. The path report, port slack, cell count and scan enable report
at its end therefore read the new DEF with this run's extraction, and are not this run's
figures. The release run gives them for the released layout.
