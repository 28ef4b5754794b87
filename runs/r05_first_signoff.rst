r05: first whole sign-off run
=============================

We ran the whole sign-off on a copy of the routed block of r04's flow (before r04's
shift-hold fix reached that copy, and before the scan chains were stitched by clock). We
stopped it once every check but the last timing audits (exceptions, constraints, SDC,
clocks), the faults and the goals had reported, so that the next database could take
the machine.

.. list-table::
   :header-rows: 1

   * - checks
     - verdict
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, placement,
       macros, grid, routing, drc, lvs, power, parasitics, electrical, corners
     - pass
   * - structure
     - fail: 67 unread inputs not listed
   * - crossings
     - fail: chains ending on a synchronizer's first stage or on a register-port flop,
       first stages feeding lockup latches, and five crossings without an entry
   * - slack
     - fail: hold in ``shift`` only, -118 ps at SS (the r02 miss that r04 fixed)
   * - ir
     - fail: VDD 2.93%, VSS 2.71%, against 2.4%

Some lines of the report::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 67 unread inputs not listed under [[allow]] what = "unread_input": pld_tkeep[0], ...
    fail reset/reg_rst_n: reg_rst_n to u_reg_reset_sync.stage[0]: stage 1 of 2 (u_reg_reset_sync.stage[0]) must
         feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_0, u_reg_reset_sync.stage[1]
    fail synchroniser/u_mbist.running: ... stage 1 of 2 (u_tap.u_running_sync.stage[0]) ... feeds scan_out[5]
    fail drop/VDD: 2.9327 % (at most 2.4), 20.5 mV at u_control.u_request_queue.u_rq_ram2.u_macro (205.256, 89.424)
    fail drop/VSS: 2.7126 % (at most 2.4), 19 mV at u_control.u_request_queue.u_rq_ram1.u_macro (192.616, 89.04)
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

Causes and fixes:

* The unread inputs are ``pld_tkeep``, ``pld_tlast`` and ``reg_addr[1:0]``, which the
  specification leaves unread. They are now listed with that reason.
* The chains were cut by height and ran out and back from the west edge, so some ended on
  register-port or TAP flops, some on a synchronizer's first stage, and a first stage
  could be followed by a lockup latch. The stitching now keeps each synchronizer's stages
  together in order, opens each chain with the register-port and TAP flops, and ends it
  on a single core flop. Chains are still 1,070 or 1,071 flops.
* Three crossing entries named the wrong registers (the core-active level leaves the
  registered functional reset, and the MBIST mask is qualified data apart from the
  start bit), and the asynchronous TAP reset at the ``tdo`` flop had no entry.
* The static drop estimated at the floorplan (1.3%) had used a vectorless power estimate.
  At the workload's activity the three request-queue regfiles, 9 mW within 40 um under
  the request pins, drop 15 to 20 mV where the rest of the block drops 5. The core's M5
  straps cross each regfile only once a net.
