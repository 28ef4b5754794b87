caledonia_seg design review
===========================

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who worked concrete cases through it. A second reading of the plan later
added findings 14 to 16, and a reading of the change for release 1.1 (chains stitched
again by clock leaf, hold repaired only on the routed block) added findings 17 to 22. Each row gives the failing case, its severity, the fix now in
the plan and the interface note, and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Gather pieces that end inside a beat cost extra beats on ``pld_*``: four entries
       of 1,025, 1,025, 1,025 and 1,021 bytes make a 4,096-byte packet take 67 beats,
       so the 66-cycle rate fails on the payload bus itself.
     - serious
     - The reads of one packet return as one packed byte stream, with ``pld_tlast`` on
       the packet's last beat and ``rdreq_last`` on its last read.
     - bench ``random`` (unaligned multi-entry lists at full rate); ``workload``
   * - 2
     - Gather entries could only be written through the 100 MHz register port, at 85 to
       128 core cycles an entry, so one message per 66 cycles could not be fed.
     - serious
     - Gather-entry write requests on ``req_*``, in order with the work requests, held
       while an active message still needs the entry.
     - bench ``random`` (a fresh entry per message), ``gather``
   * - 3
     - A core reset alone with reads outstanding pairs stale payload with the first new
       packet, which leaves with a valid ICRC.
     - serious
     - The host DMA read channel is in the core reset domain and drops outstanding
       reads; the integration notes say so and the bench's host models it.
     - bench ``resets``
   * - 4
     - A TAP reset through a TCK synchronizer leaves the TAP and MBIST_CTRL random when
       TCK is stopped, which can start BIST in traffic.
     - serious
     - ``trst_n`` resets the TAP asynchronously and is synchronized into ``clk`` for the
       BIST controller; the TAP flops stay off the chains.
     - bench ``tck_stopped``; four-state reset check on the RTL and the netlist
       (``make xcheck-rtl``, ``make xcheck-netlist``)
   * - 5
     - BIST started in traffic switches the collars under live pointers and leaves
       zeroed memories that intake still uses.
     - serious
     - BIST start holds the functional logic in reset; BIST erases the memories and
       software reloads them.
     - bench ``bist``
   * - 6
     - Intake's next-PSN write-back and a register write to the same QP context
       overwrite each other.
     - serious
     - Each memory's port is granted for a whole read-modify-write; whole-entry
       register writes; the interface note gives the grant order.
     - bench ``regport``
   * - 7
     - 16 um staging channels cannot hold the input registers, collar muxes, read muxes
       and hold buffers (53 to 70% full before taps).
     - serious
     - Channels of 30 um; read muxes at the channel mouths.
     - every layout run from r02 on places and routes the channels with no router
       violation (r10: no DRC marker either); channel density itself is not measured
   * - 8
     - 579 ``pld_*`` pins do not fit over 32 um of channels.
     - serious
     - ``pld_*`` spread over the datapath's whole north edge in bit order, routed over
       the macros on M5 to M7.
     - floorplan check, pin sides: passes in CI and on the final layout (r10)
   * - 9
     - Static IR with 50 um checkerboard bumps drops about 2.7% against the 2.4% check.
     - serious
     - M8 and M9 straps sized for the current of one bump, feed points under each bump,
       drop estimated at the floorplan.
     - drop estimate (``make flow-ir``), then sign-off ``ir``: 2.93% and 2.71% in r05,
       2.35% and 2.48% in r08, VDD 1.73% and VSS 1.59% in r09 and r10
   * - 10
     - The staging bypass was lost at the first packet boundary of a streaming message,
       and every later beat took 12 cycles.
     - minor
     - A four-beat read-ahead buffer that falls through when empty.
     - bench ``latency``
   * - 11
     - The latency budget left out a payload beat split across two output beats.
     - minor
     - One-stage realigner; the budget counts the split beat; 9 of 10.
     - bench ``latency``
   * - 12
     - Skew measured over clock-gate pins can never meet 80 ps.
     - minor
     - Skew is measured over register and macro clock pins; gates are held by the
       gating checks.
     - ``make clock-skew`` on the routed block with its SPEF: 35.9, 25.9 and 23.6 ps at
       SS, TT and FF (r09, r10)
   * - 13
     - TAP port delays of 20 ns cannot close in shift, where TCK runs at 10 ns.
     - minor
     - In shift every timed port takes 5 ns; the TDO flop stays off the chains.
     - sign-off ``slack`` in ``shift``: passes since r04, and in r10 and r11
   * - 14
     - A one-packet message with three gather entries is freed when the header builder
       takes its descriptor, while the walker has issued only the first read; a
       gather-entry write to its third entry then goes ahead, and the packet carries
       another message's data with a valid ICRC.
     - serious
     - A context is freed only when its last descriptor has been taken and its last
       host read issued; gather-entry writes are held until then.
     - bench ``gather``, which fails on the old rule planted as a fault; message model
       (counterexample of the old rule)
   * - 15
     - A host read outstanding when BIST starts keeps its beats, because the host drops
       reads only on ``rst_n``; after BIST they are paired with the first new packet.
     - serious
     - The functional hold lasts until the run has ended and ``rst_n`` has been
       asserted.
     - bench ``bist``, which fails on a hold released at the end of the run
   * - 16
     - A core reset in mid-packet leaves the MAC with an open packet, to which it joins
       the next packet.
     - serious
     - The MAC's packet input is reset by ``rst_n`` and discards the unfinished packet;
       the interface note and integration notes say so; the bench's sink models it.
     - bench ``resets``: the sink discards the cut packet, and the next packet must
       start clean (it fails on an output valid kept through the reset)
   * - 17
     - The interface note fixed which chains hold ``reg_clk`` and ``tck`` flops, their
       lengths and nine lockup latches; after the second stitch a chain's members follow
       the height of its clock leaves, so a scan test written from the note fails on the
       first positions of those chains and on the latch count.
     - serious
     - The interface note gives the rules (every chain opens and ends on a ``clk`` flop, a
       latch at each change of clock) and the figures of the release, and the chain
       description gives each chain.
     - scan shift on the final netlist, which reads the chain list; the chain description
       view, checked against the final database
   * - 18
     - Ordering each pass by clock gate first let two gates with overlapping leaves send a
       chain back west, with segments of up to about 185 um that are timed at core speed
       outside shift.
     - minor
     - Leaves are taken by x along each pass, and the flops of a leaf by nearest neighbour
       from where the previous leaf ended.
     - run r13: longest segment 136 um, scan wire 47.7 mm against 71.7 mm before the fix;
       sign-off ``slack`` in every mode
   * - 19
     - The hold margin of 2 ps lay below the largest error of the repair's own estimates
       (3.3 ps at FF), so an end left just above the margin could miss at sign-off.
     - minor
     - The margin is 3.5 ps, and only ends that miss it on the extracted wires are
       repaired.
     - sign-off ``slack``, hold in every mode and corner; ``make hold-compare`` with the
       repair's estimates
   * - 20
     - The operating and shift repairs each protect setup only under their own
       constraints, and nothing times the other modes between them and sign-off.
     - minor
     - None in the flow. Sign-off times every mode at every corner on the final layout,
       and ``make flow-report`` does so with the flow's parasitics.
     - sign-off ``slack``, every mode and corner
   * - 21
     - ``scan_en`` is held by case analysis in every mode, so its tree to the scan flops and
       clock gates is never timed against its 5 ns budget.
     - minor
     - Open. It was so in release 1.0 as well; a check-only shift mode with ``scan_en``
       free would time it.
     - none
   * - 22
     - The plan described the second stitch but not the hold repair on the routed block
       or its margin.
     - minor
     - The plan's section Hold gives both, with the margin's basis.
     - this document

