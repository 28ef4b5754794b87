r31: the first whole sign-off of release 1.6
============================================

Run r31 is ``make signoff RECORD=1`` at commit ``e87ad91`` with later documents (the rate
repair and the register-port reset), on eight CPUs. The flow reached GDS, every one of the
project's own checks passed on the final netlist and layout, and the sign-off command
failed three checks: 26 passed, and frozen, antenna, rebuilt, levels and record were not
applicable.

.. code-block:: text

   FAIL  electrical   36 of 37 items passed, 1432 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_req
   FAIL  slack        133 of 144 items passed, 1441 s
           fail setup/func/SS: -4.5975 ns (at least 0), reg_rst_n to u_reg_reset_core_sync.stage[0]$_DFF_P_/D; 1 of 36548 endpoints miss, by 4.598 ns in all
   ERROR faults       22 of 23 items passed, 533 s
           error xcheck_rdreq_last_unreset: patch exited with 1: 1 out of 1 hunk FAILED

The same setup miss stood in ``capture``, ``mbist`` and ``tap`` at every corner. It was the
only failing endpoint of each.

Causes and fixes
----------------

* The new synchronizer of ``reg_rst_n`` on ``clk`` was timed as a ``reg_clk`` to ``clk``
  crossing, with the port's 5 ns input delay inside the one-period bound of 800 ps.
  Synthesis had warned of it (the clock missed by 4,061 ps, from ``reg_rst_n`` to
  ``u_reg_reset_core_sync.stage[0]``). Commit ``c0c268a`` bounds the path to the port
  budget plus one core period (5,800 ps), as ``trst_n``'s path into its synchronizer on
  ``clk`` already was. Synthesis then read the clock missed by 11 ps by its estimate, the
  figure of release 1.5's RTL.
* Timing-driven global placement had put a buffer of its own on six input ports' nets.
  ``buffer_ports`` left those ports out, and by the end of the placement stage
  ``reg_req``'s buffer was gone, so the port met an AND gate. Commit ``4dcf011`` removes
  such buffers before ``buffer_ports``. In a trial build of that commit every one of the
  849 inputs but ``scan_en`` drives exactly one buffer, and ``scan_en`` drives one inverter,
  as in release 1.5.
* The fault that takes ``rdreq_last``'s reset away was written against release 1.5's read
  output and no longer applied. Since the walker now loads ``rdreq_last`` in every idle
  cycle, taking its reset line out alone would leave it known after reset, so commit
  ``8064d71`` also moves it into the read register behind its clock gate; ``make
  xcheck-rtl`` then fails with ``rdreq_last`` unknown. The other 22 faults failed their
  runs.

Own checks
----------

.. code-block:: text

   RATE SWEEP PASS 630 phases (build/sim/rate_sweep/rate_sweep.txt)
   SCAN SHIFT PASS: 16 chains, 2230 cycles
   MBIST PASS: pass bits 1111111111, mask 1111111111
   XCHECK PASS
   PASS utilization at RTL freeze    46.2% of 43774 um2 (46% within 1)
   PASS scan chain balance           1082 to 1083 flops
   PASS SLVT share of cells          11.3% (7441 of 65930 cells, at most 35%); 6.9% of cell area
   PASS skew SS                  37.1 ps over 17082 pins, at most 80
   SPARES PASS

The four-state reset check passed on the final netlist with every reset at its minimum
length, which run r30 could not show before the register-port reset fix. The SLVT share
rose from release 1.5's 3.7% to 11.3%, most of it in the realigner, the gather walker and
staging, while the flow's repair had the reset path's miss of 4.6 ns as its worst path
throughout. With that path bounded, run r32's share is 4.4%.

The run wrote its figures to ``runs/signoff.csv`` (the record check is not applicable in a
recording run); they were not committed, and run r32's replace them.
