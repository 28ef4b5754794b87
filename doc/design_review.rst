caledonia_seg design review
===========================

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who worked concrete cases through it. A second reading of the plan later
added findings 14 to 16, and a reading of the change for release 1.1 (chains stitched
again by clock leaf, hold repaired only on the routed block) added findings 17 to 22. A
reader who had no part in release 1.2 (BTH MigReq as a functional ECO) had the
requirements, the interface change and the ECO plan, and added findings 23 to 35. A
reader who had no part in the spare-cell section of the plan (release 1.3) had the
requirements and that section, worked cases through it on release 1.3's placement, and
added findings 36 to 47. A reader who had no part in release 1.4 (periodic AckReq as a
metal-only fix on release 1.3's spares) had the requirements, the section Spare cells, the
change and the new plan section, and added findings 48 to 51; findings 52 to 58 came up
while the fix was built. For release 1.5 (the 1.25 GHz speed grade), findings 59 to 63 are
the cases known before the work began, and a reader who had no part in the plan's section
for the grade had the requirements, the plan, the job and the first layouts at 800 ps,
worked cases through the section and added findings 64 to 72. For release 1.6 (the rate
with packets of several gather pieces), findings 73 and 74 are the defect as found, 75 and
80 came up while it was mended, and a reader who had no part in the repair had the
requirements, the plan's section Rate, the interface note's promise, the RTL change and the
rate sweep bench, worked cases through them and added findings 76 to 79. For release 1.7
(the rate with hosts that offer payload early), finding 77 is mended, 81 came up while the
repair was laid out, and a reader who had no part in the new staging reads had the plan's
sections Rate and Latency, the interface note's promise and the RTL change, ran the unit
alone against a model of the beat stream, and added findings 82 and 83. Each row gives the failing case, its severity, the fix now in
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
     - Closed in release 1.3. The check-only mode ``scan_enable`` is ``shift`` with
       ``scan_en`` free, with 0 to 5 ns of input delay like every other shift port, so
       sign-off times its paths to every SE pin of the scan flops and clock gates at SS, TT
       and FF.
     - sign-off ``slack`` in ``scan_enable``, run r20
   * - 22
     - The plan described the second stitch but not the hold repair on the routed block
       or its margin.
     - minor
     - The plan's section Hold gives both, with the margin's basis.
     - this document
   * - 23
     - A directed run for M would be the bench's thirteenth, and the sign-off command's
       design check allows twelve, so the ECO's configuration could never pass.
     - serious
     - No new run. The scoreboard checks M on every packet of every run, the random runs
       draw bit ``[126]`` with the other reserved bits, and the rewrite cases join the
       register-port run.
     - sign-off ``design`` and ``bench`` on the ECO's configuration (twelve runs)
   * - 24
     - The patch turns the gates that drive bit 6 of BTH byte 1 into AO32s, so the two
       AND-type gates of the layout drive nothing; removing them removes start cells,
       which the frozen placement counts, so an exception of new cells alone fails.
     - serious
     - The ECO script lists the gates that it removes (``_084845_``, ``_085759_``), and the
       frozen exceptions name them and the new registers; repair adds cells only, with the
       base cells locked.
     - sign-off ``frozen`` (placement allows 2 changes, clock tree 5) and goal
       ``cells_moved`` 0
   * - 25
     - The command's mutants are drawn from each expression's text, so about five new lines
       among some 1,176 are seldom drawn, and the check passes with a bench that never
       looks at M.
     - serious
     - Project faults on top of the ECO patch: M held at 0, M from bit ``[127]``, M read from
       the QP context memory at each packet, M from context 0 alone, M held at 0 in the IPv6
       layout.
     - sign-off ``faults`` on the ECO's configuration
   * - 26
     - Hold repaired before the changed nets are routed works on estimates, beside release
       1.1's worst hold (+3.7 ps at FF into the context field flops that the new flops
       join).
     - serious
     - The changed nets are routed and extracted first, only ends that miss 3.5 ps are
       repaired, and routing and extraction follow until no end misses.
     - run r16 (one scan input at 0.0 ps repaired, none left); ``make hold-compare``;
       sign-off ``slack`` at FF
   * - 27
     - A read-modify-write of a live QP's context lets intake take a message between the
       read and the write; the write restores the old next PSN and the next message
       repeats PSNs, which the responder drops as duplicates.
     - serious
     - The interface note allows bit ``[126]`` to change only on a quiesced QP and says why.
     - bench ``regport``: a quiesced rewrite between two messages, PSNs checked to continue
   * - 28
     - Fill leaves no free site, so the new cells cannot be legalized, and removing fill
       would count as removed start cells under the frozen placement.
     - serious
     - None needed. Fill is taken out before the edit and placed again after it, and the
       frozen check counts neither; the new cells get their supplies by ``global_connect``.
     - run r16: frozen placement with 2 changes (the removed gates), ``cells_added`` 15
   * - 29
     - The plan's net bound added its terms to 47 where they make 42, and gave repair a
       factor where it should give two nets a repair cell.
     - minor
     - 42 nets, and two more for each of the twelve repair cells that the cell bound
       leaves: at most 66.
     - goal ``nets_rerouted`` (48 in run r16)
   * - 30
     - The interface note kept release 1.1's scan figures; five chains that passed a bit
       unchanged now invert it, so a chain flush written from the note fails on them.
     - serious
     - The note gives 17,128 flops, chains 5, 7 to 12 and 15 of 1,071, and which chains
       gained a flop; scan shift and BIST run on the ECO's final netlist.
     - scan shift on the final netlist, which reads the chain list; fault
       ``eco_chain_flop_unlisted`` (a new flop left out of the list fails chain 7)
   * - 31
     - A write during a message is caught only if it lands while the message still has
       headers to build, which a short message does not allow.
     - minor
     - The in-flight case holds an eight-packet message after its first packet, writes the
       entry with bit ``[126]`` flipped and the next PSN that intake wrote back, then sends
       a three-packet message.
     - bench ``regport``; fault ``eco_mig_req_per_packet``
   * - 32
     - The quiesced rule as first written let a request still waiting in the queue, or one
       posted before the write's acknowledge, be taken around the write; the result is lost
       messages, not only repeated PSNs.
     - minor
     - The rule asks that every posted request has sent its last packet, the entry was read
       after that, and nothing is posted until the acknowledge, and says the messages are
       lost.
     - the interface note
   * - 33
     - The hold repair rounds had no end.
     - minor
     - At most four rounds; the step fails if an end still misses.
     - run r16 (two rounds)
   * - 34
     - The changed registers are found by matching 256 random values, which is no proof: a
       net that differs only under a rare condition can match.
     - minor
     - None in the script. Sign-off proves the final netlist equal to the patched synthesis
       and compares it with the patched RTL.
     - sign-off ``equiv`` and ``rtl`` on the ECO's configuration; fault
       ``eco_mig_req_unconnected``
   * - 35
     - The new cone runs from the QP context read register in the west to the header
       registers near x 217 um, and an x1 driver over more than about 150 um of wire would
       break the slew limit at SS.
     - minor
     - None needed if each hop is short. New cells are placed at the centre of what they
       connect to.
     - sign-off ``electrical``
   * - 36
     - The restitch removes every buffer, delay cell and inverter whose output drives
       nothing, and a spare's output drives nothing: 504 spares a layout would be deleted,
       or, being ``dont_touch``, stop the stage (ODB-0362, reproduced on one cluster).
     - serious
     - The removal leaves spares alone, and the plan lists it among the steps that do.
     - run r19 (the flow to GDS with spares); the spare check on the final layout
   * - 37
     - Release 1.1's scan scripts take every SDF cell for a chain flop: the restitch would
       stitch the 112 spare flops, the cell count would fail its checks of other cells,
       scan segments and clock relations, and the hold comparison would count 112 scan
       inputs too many.
     - minor
     - The plan names each step that leaves out unused spare flops, and the chain
       description lists them as off-chain with the reason.
     - run r19; ``make count-cells``; the chain description check
   * - 38
     - Spares left out by name alone hide a spare flop that a fix has used as a register
       but left off the chains.
     - minor
     - A spare flop is off the chains only while unused (D, SI and SE on its tie, QN
       unloaded). A used one must be on a chain.
     - the chain description check
   * - 39
     - The plan gave a tied clock's unconstrained D, SI and SE pins as the reason to clock
       the spares. With every pin tied the timer reports no endpoint, only an unclocked
       register.
     - minor
     - The reason is restated: an unclocked register, and the clock-tree exception that a
       fix would need to clock it. Spares stay on the free-running tree.
     - this document
   * - 40
     - Release 1.2's five registers sit behind clock gates and the kit has no mux cell, so
       a spare flop on the free-running tree needs a hold loop per register.
     - minor
     - The basis counts an AO22 and two inverters per register (38 cells in all), or the
       move of the spare's clock pin onto the gate's leaf (23 cells).
     - the spare check's assignment on the final layout
   * - 41
     - ``dont_touch`` on the spare clock gate stops the tree builder (ODB-0370), and every
       later pin change on a ``dont_touch`` cell is refused.
     - minor
     - The gate stays free with the flops until the tree is built. A fix clears
       ``dont_touch`` before it cuts a pin.
     - run r19
   * - 42
     - Spares placed after global placement are moved by the incremental global placement
       of the port buffers and lockup latches.
     - minor
     - The stage follows detailed placement, the spares are FIRM, and every later step only
       legalizes around them.
     - run r19 (no spare moved from the spare stage to the final layout)
   * - 43
     - Grid points moved 4 um off a macro land in the pin-access strip kept free 2.5 to
       5.5 um off its pin edge, and two landed 1.26 um apart.
     - minor
     - A point moves 8 um off a pin edge and 4 um off any other, and steps on by 6 um
       where it meets another point. The worst distance becomes 39.6 um, and the limit
       45 um.
     - the spare check
   * - 44
     - Legalized as one 11.3 um row, three spares landed 6.1 um from their grid point,
       over the stage's own 6 um bound.
     - minor
     - Each cluster is three rows of eight cells (3.2 um at worst in a trial).
     - run r19
   * - 45
     - The reach figure, three clusters within 50 um at 99% of positions, read 98.5% on
       release 1.3's placement, with the shortfall along the south and west edges.
     - minor
     - The plan gives the figure and where reach is short.
     - the spare check's assignment
   * - 46
     - CI built only to the scan stitch, so its floorplan check, early sign-off and
       equivalence never saw a spare.
     - minor
     - CI builds through the spare stage and runs them on its database, with the spare
       check.
     - ``make check``
   * - 47
     - The plan called the tie nets short M1 and M2 nets, but the router starts signal
       routing on M2 and took M3 for 14 of release 1.1's 17 tie nets, so a fix that took
       its layer list from the plan would be too narrow.
     - minor
     - Tie nets are routed like any signal net, and a fix takes its layer list from the
       wires that it cuts.
     - this document
   * - 48
     - The merge of M's four registers uses an OA331 and an OA22. If a context's OR group
       held two select nets (a low-bit decode and an upper-bit term), the fix could take
       only one: context number 6 would then read context 2's bit, or a context-0 packet
       at PSN 0x00000F would take context 2's bit in ordinary traffic.
     - serious
     - On release 1.3's netlist each group holds one inverted select and the register's
       QN (twice in the OA331), which the plan now states. The fix script stops unless a
       group holds exactly one other net, and the edit is proved against the patched RTL
       with the context number free.
     - equivalence in run r23; the random runs, which draw bit ``[127]`` for each QP
   * - 49
     - The inverted select runs about 170 um from the context table to the header builder
       on one x1 NOR2, over three times a spare's 50 um reach, and the plan's setup
       argument named the old AckReq path instead of the new one from the context number.
     - moderate
     - Two spare BUFx2 repeat it at its thirds (clusters 3, 2 and 4, 1). The plan names the
       context number's path as the one to judge.
     - the paths report through the fix's cells, and sign-off's slack and slew, in run r23
   * - 50
     - Mending release 1.3's 168 hold ends under 3.5 ps takes 78 of the 168 delay cells and
       empties the north-east band under the staging macros, so 13 grid points have no
       delay cell within 50 um, while 90 ends stay under the margin.
     - moderate
     - None to the scope: release 1.4 mends each end with a delay cell in reach, as it was
       asked. The spare check gives the reach over free spares and whether a change of
       release 1.2's size still fits, and the README lists the band without a delay cell.
     - the spare check on the ECO's layout in run r23
   * - 51
     - The nets estimate left out the old D net of ``ack_request_q``, and the edit's own
       count equalled the estimate, so it could not test the goal of twice the estimate.
     - minor
     - The estimate counts that net (237 with the repeaters). The goal is judged on the
       sign-off command's count of nets whose wires differ from release 1.3's.
     - the frozen check and goals in run r23
   * - 52
     - The ``scan_en`` tree has nets that carry its complement (the clock tree stage's
       ``scan_enable_inverted`` trunk and about ten others). A spare flop whose SE lands on
       one would shift in functional mode and capture in shift.
     - serious
     - The fix traces each SE net back to ``scan_en`` and takes it only with an even
       number of inversions. The cell count fails on a used spare flop whose SE is
       inverted.
     - the fault that puts a used spare's SE on an inverted net (scan shift fails); the cell
       count
   * - 53
     - Release 1.3's faults patch ``rtl/``, which never reaches the copy that the ECO's
       bench compiles, so under the ECO's configuration every run would pass and the
       faults check fail. Its layout faults act on release 1.3's stage files.
     - moderate
     - The ECO's configuration has its own faults: the RTL ones patch the copy, the layout
       ones act on the ECO's DEF, netlist and chain list, and five more cover the change.
     - the faults check of the ECO's configuration in run r23
   * - 54
     - Chains 12 to 15 each gain a flop, so the load grows to 1,072 shift cycles and those
       chains change their inversion. A pattern set made from release 1.3's figures would
       misread them.
     - moderate
     - The interface note gives release 1.4's chain lengths, pad bits, inversions and the
       spare flops on the chains, and the chain description lists them.
     - the scan shift simulation on the ECO's netlist with its chain description
   * - 55
     - The spare check took every spare for free, so on the ECO's layout it would count
       used spares as reserve, and the hold comparison dropped every spare SI by name,
       a used spare's included.
     - moderate
     - The checks class spares as used or free by their connections. The spare check
       counts both by kind and cluster, fails on a used spare with an input on a tie, and
       measures reach over free spares. Used spare flops count as registers.
     - the spare check and the cell count on the ECO's layout; test layouts with a used
       spare, a tied input and an inverted SE
   * - 56
     - The fix edits whatever release 1.3 database the build holds. A rebuild that differed
       from the released one (another tool version) would take a metal fix onto base
       layers that were never taped out.
     - serious
     - The build checks release 1.3's DEF against the hash of runs r20 and r21 before the
       edit, and the frozen check starts from that DEF.
     - every build of the fix (runs r23 to r25)
   * - 57
     - The fix's own session, with both corners loaded and the SPEF read after the SDC,
       listed 0 and then 51 hold ends under 3.5 ps at FF, where sign-off reads 168.
     - moderate
     - The ends and their setup slack are listed in one-corner sessions with the SPEF read
       before the SDC, as sign-off times them. The list then matches sign-off's count.
     - the hold-end counts of release 1.3's and the ECO's sign-off reports
   * - 58
     - The first mapping loaded the four registers from the QP context macro's own read
       pin (``rd_out[127]``). The RTL reads the memory wrapper's output register, which
       holds the word that intake read, while the macro's pin can change with the
       write-back that follows. The bench does not run on the layout, and the equivalence
       checks failed on the four registers and on ``ack_request_q``.
     - serious
     - The registers take the Q of ``u_qpc_ram.read_data[127]`` from the inverter that
       already makes it for the write-back, as M's take bit 126.
     - equivalence and the comparison with the RTL in run r23
   * - 59
     - Release 1.5's outline stays at 43,774 um\ :sup:`2` of core and utilization at RTL
       freeze must stay at 46% within one point. Release 1.3 filled 45.9%, so about
       480 um\ :sup:`2` (5.5% of the cell area) was left. A synthesis that upsized some 200
       failing cones at 800 ps, or an added 512-bit stage (about 170 um\ :sup:`2`), would
       break the floorplan check in CI from the first landing.
     - serious
     - The outline and the 46% stay. Timing is won by structure (RTL at the cause of each
       failing class), placement and threshold voltage before cell size, and the plan's
       section Speed grade 1.25 GHz derives the area.
     - the floorplan check in CI (46.0% in runs r26 and r27)
   * - 60
     - The BIST and reset benches ran ``clk`` at a fixed 941 ps and took no period, so BIST
       "at core speed" would have been shown at 1.0625 GHz on the 800 ps netlist.
     - moderate
     - Both benches take ``+period_ns``, which make passes from the design's core period,
       and stop without it. No check was taken out of them.
     - BIST through the TAP and the reset check on the final netlist at 800 ps (runs r26
       and r27)
   * - 61
     - Scaling the port delays with the period (to 50%, 45% and 40% of 800 ps) would cut
       the specification's 470, 423 and 376 ps by 56 to 70 ps and ease the block's side of
       every port. Kept in ps, the ``rdreq_*`` outputs read about -27 ps on release 1.3's
       layout with the period alone moved.
     - moderate
     - The delays stay in ps. The plan's port budget table gives what the block keeps at
       each group, and the registers that drive ``req_ready`` and ``rdreq_*`` stand under
       their pins.
     - the sign-off's port budgets at SS in every core mode (runs r26 and r27)
   * - 62
     - The host latency bound was stated three ways: under about 60 cycles in the plan's
       section Rate, up to 64 cycles in the interface note, and 48 in the workload run.
       Derived from the RTL, a reservation lasts the host latency plus 67 cycles, and at
       exactly 64 cycles every second packet's first beat misses the read-ahead buffer's
       fill and loses a bank cycle, so the rate is 66.5 cycles. At 1.25 GHz a host fixed in
       ns takes 17.6% more cycles.
     - moderate
     - The bound is 63 cycles, stated once in the section Rate and the same in the
       interface note, with 50.4 ns at 1.25 GHz against 59.3 ns at 1.0625 GHz.
     - the workload run (48 cycles); a sweep of the host latency from 2 to 80 cycles on a
       copy of the bench, outside the repository, since the locked bench fixes the latency
       at 48 and no project check can fail at the bound
   * - 63
     - The spare reach (45 um, 50 um for an assignment) was derived from 260 ps of setup
       slack at 941 ps. Release 1.4's AckReq path through 170 um of select and two BUFx2
       read +113 ps at SS, which is -28 ps at 800 ps, while the distance-only assignment
       would still pass, so the reserve would fail at the next metal fix with the base
       layers frozen.
     - serious
     - The reach is derived again at 800 ps from a path of release 1.2's depth with setup at
       SS shown positive (section Spare reserve at 800 ps), more delay cells stand where
       release 1.4's mends emptied the reserve, and the spare check assigns both release
       1.2's and release 1.4's changes within the new limits.
     - the spare check's reach and both assignments on release 1.5's layout (run r29)
   * - 64
     - The cycle budget takes the mean insertion as 453 ps at SS and 361 ps at FF from the
       project's skew check, which reads the falling edge (finding 65). Run r27's rising-edge
       insertion is 261.0 to 297.3 ps at SS (mean 273.1 ps, the sign-off's own clock arrival
       figure) and 149.4 to 174.5 ps at FF (mean 162.0 ps). The derate terms are then 27.3 ps
       at SS, not 45.3 ps, and 16.2 ps at FF, not 36.1 ps. Logic keeps 601.9 ps, not
       583.8 ps, and a pair parting at the root with no logic is bounded at -22.9 ps, not
       -43.8 ps. On run r27's sign-off parasitics, 24 flop pairs whose clocks part at
       ``clkbuf_0_clk`` and whose QN drives the next SI directly read +6.7 to +39.5 ps of hold
       at FF, none with a hold cell (worst ``u_av_ram.read_data[176]`` to ``read_data[222]``,
       4.1 um apart). The plan says such a pair needs about 44 ps of delay.
     - moderate
     - The cycle budget tables are derived again from the rising-edge insertion (273 ps
       at SS and 162 ps at FF in run r27), and the FF row is a bound that the routed repair
       checks, not delay that every root pair needs.
     - the skew check on the rising edge and sign-off hold at FF in every mode (run r29)
   * - 65
     - ``scripts/check_clock_skew.tcl`` takes ``sta::vertex_worst_arrival_path max`` at each
       clock pin. That is the falling edge, so each pin reads (early rise + 400 ps + late
       fall) / 2 at 800 ps. On run r27 it reports 33.1 ps over 462.6 to 495.7 ps at SS. The
       rising edge, taken midway between early and late, gives 36.4 ps over 261.0 to
       297.3 ps (FF: 26.8 ps reported, 25.2 ps on the rising edge). A tree whose rising edges
       spread more than its falling edges passes with a low figure, and every insertion delay
       quoted from the check is half a period high.
     - moderate
     - The check reads the early and late arrival of each pin's rising edge from the rising
       edge of ``clk``. On run r28's layout it gives 32.6 ps at SS over 262.8 to 295.5 ps,
       and 22.8 ps at FF. No test layout with differing rise and fall skews was made; the
       slowed-buffer fault still fails the check.
     - ``make clock-skew`` (run r29); the fault ``clock_buffer_slowed``
   * - 66
     - The port section charges every port the derate of the whole insertion on both sides.
       For an output the timer takes the launching register late and the reference register
       late as well (run r27: reference arrival 293.9 ps with the derate, 279.9 ps without),
       so an output loses no derate. ``rdreq_addr[1]`` in run r27 at SS launches at 292.2 ps,
       arrives at 555.5 ps against 642.9 ps required and keeps +87.3 ps. The table leaves
       222.3 ps after 81.4 ps of clock to QN, which predicts +40.4 ps for the same cells (QN
       112.1 ps at 9.8 fF, then 151.2 ps through INVx5, BUFx6f and 64.7 ps of wire). With
       267.6 ps left, the same sum gives +87.4 ps, and for ``rdreq_len[4]`` +53.2 ps, as
       sign-off reads them. Inputs lose 27.3 ps of derate at SS, not 45 ps.
     - moderate
     - The port table is derived again: outputs keep the period less the delay, clock to
       QN and uncertainty, inputs the period less the delay, setup, uncertainty and 27.3 ps,
       with the ``rdreq_addr[1]`` path worked through against sign-off's +87.3 ps.
     - ``make port-slack`` at SS and FF (runs r27 to r29)
   * - 67
     - The plan says the registers that drive ``req_ready`` and ``rdreq_*`` stand under their
       pins with nothing but the pin buffer after them. In run r27 each of the 111 ``rdreq_*``
       outputs is driven from a register 50 to 171 um from its pin (median 99 um), through an
       inverter and one or two buffers. 94 of them stand at x 42 to 104 um, west of pins at
       x 139 to 162 um, and 17 stand at the south edge. ``rdreq_len[4]``'s register is at
       (108.1, 2.7) um, 136 um from its pin, and keeps +53.2 ps, the group's worst. Nothing in
       the flow places these registers or checks where they stand.
     - moderate
     - The plan drops the statement and gives where the registers stand. ``make
       port-slack`` reports each group's worst slack at every sign-off, and the sign-off's
       port budgets fail a negative one; no margin is held beyond that, which stays a listed
       weakness.
     - ``make port-slack``; the sign-off's port budgets
   * - 68
     - The port table gives ``pld_*`` the most room of any input (325.7 ps), the section
       names ``req_ready`` and ``rdreq_*`` as the tight ports, and the section Clocks says
       every port is registered in its first flop. In run r27 the tightest port group at SS is
       the payload input. ``pld_tvalid`` reaches ``u_staging.count_q[2]`` through eight gates
       (accept, the bank conflict, ``read_issue``, ``reserve``, ``count_next``) and keeps
       +47.5 ps, against +53.2 ps for the read request outputs and +58.7 ps for the request
       inputs. ``pld_tvalid`` also drives the bank controls and the input clock-gate enables
       in the same cycle, and ``req_valid``, ``rdreq_ready`` and ``pkt_tready`` also enter
       logic before a flop.
     - moderate
     - The plan lists the four inputs that enter logic before a flop, with what they drive
       and their slack. Forming the staging count ahead for both values of accept is the
       fix at the cause; it is not made in release 1.5, where the payload inputs keep
       +47.5 ps, and stays a listed item.
     - ``make port-slack`` at SS (payload in)
   * - 69
     - The section Pipeline offers a register between the read-ahead buffer and the
       realigner, and says that one skid entry covers any added stage enabled by ``advance``.
       Take a register on ``head_data`` and ``head_valid`` enabled by ``advance``, with
       ``head_pop`` still taken from the realigner's emit. In cycle t it holds beat n, the
       realigner emits n and pops n from staging. At the next edge it loads staging's head of
       cycle t, which is still n, so n is sent twice and n+1 is popped unseen, and the packet
       leaves with an ICRC computed over the wrong payload.
     - moderate
     - The plan says that a stage ahead of the realigner's emit must be a handshake stage
       with its own valid, and that only stages after the realigner's output register may
       be enabled by ``advance`` alone. Release 1.5 adds no stage.
     - bench ``latency`` and ``random`` on any RTL that adds the stage
   * - 70
     - The reach is derived with the placement estimate of 0.173 fF and 32.3 ohm a micron,
       with both flops on one clock leaf. On run r27's sign-off parasitics, routed two-pin
       nets of 40 to 60 um carry a median of 0.205 fF per micron of Manhattan length (90th
       percentile 0.363 fF, 326 nets). The same model on run r28's layout gives the plan's
       +101.4 ps at 45 um. At 0.205 fF a micron it gives +22.4 ps at 45 um and zero at
       46.6 um, and with resistance and capacitance both 20% higher it gives +2.0 ps and zero
       at 45.0 um. The margin must also hold the skew and the derate of the clock branches
       that the two flops do not share, 36.4 ps and up to 27.3 ps at SS in run r27 (81.8 ps
       by the plan's own cycle budget), and the 23 ps spread of the spare flops.
     - serious
     - ``make spare-reach`` takes its wires from the extraction of the layout's routed
       two-pin nets of 40 to 60 um (0.199 fF and 22.6 ohm a micron on run r28's layout) and
       takes the core clock's spread at SS (86.7 ps) off the slack. The path reaches zero
       at 42.2 um, and the feed and reach limits are 40 um.
     - ``make spare-reach`` on run r28's layout; the spare check (run r29)
   * - 71
     - Release 1.2's change, as the spare check assigns it (run r27, and the CI build of run
       r28's spare stage), puts the four context flops by ``g_store[i].fields[256]`` (clusters
       1, 3 and 1, 2, x 43 to 46 um). It puts the merge's NOR3, INV and OAI22 by ``mig_req_q``
       (clusters 6, 3, 5, 3 and 4, 3, x 154 to 190 um). Each cell is held within 45 um of the
       register that it feeds, not of the cell that drives it, so each context flop's QN runs
       about 110 to 175 um to its merge gate with no repeater. Built at those spares'
       positions with the reach model's estimate, ``spare_1_3_sdfh_1`` to ``spare_6_3_nor3_0``
       (145 um) loads the x1 QN with 27.4 fF and slews 351 ps at SS (32.4 fF and 413 ps with
       20% more resistance and capacitance). The sign-off limits are 23.04 fF and 320 ps.
       Setup keeps +223 ps. The plan's statement that every net d long is the worst that an
       assignment within d allows is false.
     - serious
     - The spare check holds every new net of a change within the feed limit with chains
       of free BUFx2, counted as cells, and tries the merge near ``mig_req_q`` and near the
       contexts. On run r28's layout the merge near the contexts fits: 50 cells, 12 of them
       repeaters.
     - the spare check, which fails when a chain of repeaters cannot be found (shown on a
       layout without the spare BUFx2)
   * - 72
     - The area table gives run r27's synthesized area with macros as 19,877.6 um\ :sup:`2`
       and 46.0% of the 43,774 um\ :sup:`2` core, but 19,877.6 um\ :sup:`2` is 45.4% of it.
       The floorplan check's 46.0% sums LEF cell outlines (20,145.2 um\ :sup:`2` for run r27's
       netlist), while the area column is the synthesis Liberty area. The room left to 47% is
       428 um\ :sup:`2`, not the 480 um\ :sup:`2` counted from release 1.3's 45.9%.
     - minor
     - The area table gives the floorplan check's LEF-outline area beside the synthesis
       area, and the room left to 47% (428 um\ :sup:`2`).
     - the floorplan check (utilization at synthesis)
   * - 73
     - Back-to-back 4,096-byte WRITEs read as 100 and 3,996 bytes: the gather walker took
       two cycles a piece (a load cycle, and a piece only into an empty read register), so
       the second read, which holds bytes of payload beat 1, came a cycle late. 66.03
       cycles a packet at host latencies of 30 to 48 and 66.57 at 63.
     - serious
     - The cutter loads the next entry at offset zero in the cycle that cuts the current
       piece, and a skid register behind the read output lets a read leave every cycle.
       The plan's section Rate derives the bound on pieces.
     - bench ``workload`` (two-piece phases at 30, 40, 48 and 63); ``make rate-sweep``
       (run r30)
   * - 74
     - A one-cycle gap in the payload input moved the next write into the bank of the next
       staging read, which waited a cycle. Two such waits close together (at 40 cycles of
       latency, a gap inside a packet and one at its boundary) emptied the read-ahead
       buffer.
     - serious
     - Each bank reads its own oldest beat into a fixed slot of the buffer (finding 77).
     - ``make rate-sweep``; bench ``workload``
   * - 75
     - Giving the walker's entry reads priority over intake's gather-entry writes, so that
       a packet of sixteen pieces is cut one a cycle: intake needs three cycles a
       gather-entry request, 58 of 66 cycles at sixteen entries a message, and sixteen
       pieces of 256 bytes ran at 78.00 cycles a packet at every latency.
     - serious
     - Intake keeps the gather memory first. The promise stops at four pieces, the entries
       read ahead while a packet waits for its reservation.
     - ``make rate-sweep`` patterns ``g``, ``x`` and ``y`` (outside the promise, printed)
   * - 76
     - A zero-length entry between two pieces (100, 0 and 3,996 bytes) sends the walker
       through its load state, and the second read is taken three cycles after the first:
       66.50 cycles a packet at 62. Fourteen zero-length entries between two pieces gave
       73.47 at 63. The promise counted pieces and so included these lists.
     - serious
     - The promise excludes a zero-length entry between a packet's first piece and its
       last; the integration notes give the rule for software.
     - ``make rate-sweep`` pattern ``z`` (outside the promise, printed)
   * - 77
     - A host that holds each beat back at random in a fifth of the cycles, never past its
       fixed-latency time, leaves gaps inside a packet. The older beat of a swapped staging
       pair still lands a cycle late, and the rate missed at 50 of the 63 latencies (66.07
       to 66.33 cycles a packet at 10 to 63); release 1.5 missed at 50 too. A latency of 63
       and 62 on alternate packets of two-packet messages gave 66.27.
     - serious
     - Beat ``n`` goes to slot ``n mod 4`` of the read-ahead buffer, and each bank reads
       its own oldest beat as soon as that slot is free, both banks in one cycle if need
       be. A read that meets a write goes a cycle later and still lands before the
       realigner reaches its beat (plan, section Rate). The promise covers every host that
       offers no beat later than one of fixed latency ``L`` up to 63.
     - bench ``workload`` (nine phases of early hosts, 66.00 each); ``make rate-sweep``
       with an early and a varied host at every latency (run r34)
   * - 78
     - The plan said a first piece under 64 bytes puts a packet one cycle over the
       reservation's budget at 63 cycles. The budget is ``L + 67`` of 132, so it does not;
       the packet falls into the 64- and 66-cycle cases instead (32 and 4,064 bytes: 66.50
       at 63).
     - minor
     - The plan says so.
     - the reader's runs
   * - 79
     - The plan said a cycle of ``rdreq_ready`` low costs one more cycle while the skid
       register drains. Three pieces of 64 bytes at 48 with the ready low after the first
       read: the reads moved from offsets 0, 1, 2, 3 to 0, 2, 3, 4, exactly the one cycle.
     - minor
     - The plan says that a read held back delays every later read of the packet by as
       much.
     - the reader's runs
   * - 80
     - Every reset at its minimum length: the core side of the register crossing leaves
       reset about eight core cycles after power-up, while the register side's request is
       unknown until the register-port reset has passed its synchronizer. On the netlist
       the command state stayed unknown and a STATUS read was never acknowledged.
     - serious
     - ``reg_rst_n`` also passes a synchronizer into ``clk`` and holds the core side of the
       crossing.
     - the four-state reset check on the final netlist (runs r30 and r31)
   * - 81
     - On the layout of the staging repair (run r34) the spare check failed both changes.
       The context table's M and AckReq bits stood together beside ``mig_req_q``, so both
       changes drew on the same few clusters: the hold loops took every inverter there, and
       the AckReq nets longer than 40 um found no free buffer for a repeater (30 of 35
       cells). The two ``data_q[78]`` copies stood 39.7 um apart (Manhattan), so no cluster
       lay within 40 um of both for the inverter of ``mig_req_q``'s QN.
     - serious
     - Six inverters and four buffers a cluster (28 cells). The inverter may stand beside
       one header copy, its net to the other copy's gate held within 40 um by repeaters.
     - the spare check in CI and at sign-off (runs r34 and r35)
   * - 82
     - Read with the beat before counted at the cycle in which a host of fixed latency
       would have offered it, the host bound lets a host hold a beat while staging is
       empty. A host that drew each read's latency from 1 to ``L`` and held beats at random
       up to that cycle gave 66.53 cycles a packet at 61 (64 and 4,032 bytes, seed 3). The
       block had issued every read that its 128 beats of staging allow, and the host held
       beat 120 though its read was 60 cycles old.
     - serious
     - The interface note counts the cycle after the beat before from the edge that took
       it. Under that bound the reader's hosts, one that holds a beat only until ``L``
       after its reads among them, kept 66.00 in 4,536 phases (seeds 1 to 4).
     - the reader's copy of the sweep bench; ``make rate-sweep`` (its varied host keeps the
       bound, its early host goes beyond it)
   * - 83
     - Synthesis of the new staging put ``pld_tvalid`` into the credit count
       (``leaving_backlog_q``) at -99.7 ps before layout, where release 1.6's worst
       ``pld_tvalid`` path read -42.3 ps: the count adds both banks' reads after the accept
       has masked them. The head's valid flag into the realigner went from +18.9 to -46.1 ps
       through the 8-bit compare of the input beat with the head.
     - minor
     - None in the RTL. On the routed block ``pld_tvalid`` keeps +29.8 ps at SS, the worst
       end is ``rdreq_ready``'s at +14.9 ps and the worst path between registers the gather
       walker's at +22.5 ps (run r35). Forming the count for both values of the accept would
       win back most of the input's loss.
     - sign-off ``slack``; ``make port-slack`` (run r35)
