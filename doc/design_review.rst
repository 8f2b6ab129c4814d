.. ===========================================================================
.. design_review.rst  faults found in the plan and their cover
.. ===========================================================================

==========================
Ossipee L1D design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same material
(rows S1 to S3). Rows after R11 were found during the design. Rows E1 to E6
are from the review of the late change (the specification, section 11)
against the specification, made before its RTL was written, and row E7 from
its sign-off run. Rows C1 to C19 are faults of the flow found in the routed
and signed-off layouts. Rows F1 to F4 are faults of the top's RTL found in
simulation at the ports of ``l1d`` after the layout, by legal inputs. Each
finding is a failing case worked through the plan, with its fix and the test
or run that covers it. Bench runs are named by their plusargs, and flow runs
by their records in ``runs/``. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Two lines of one set with one hash, or two virtual addresses of one line, retrain each other at a fixed phase, and neither load completes.
     - high
     - A 16-cycle retrain hold in each set.
     - ``test=predict`` (colliding lines, synonyms); pipeline model
   * - R2
     - A fill of a line whose hash another way of the set holds leaves two ways predicting, so a one-hot select returns another way's data.
     - high
     - The last beat clears every other way with its hash, and a fill wins over a retrain at the same edge.
     - ``test=predict`` (colliding fill); one-hot assertion in ``l1d_bank``
   * - R3
     - The miss entry is freed at the last beat, so loads that read the old tags enter the line again and refetch a hot line.
     - high
     - The entry is marked filled and kept until the last beat has passed W. A miss on a filled entry replays.
     - ``test=misses`` (hot line across its fill); message model
   * - R4
     - A fill's way needs the tag compare, which ends after the first write edge.
     - medium
     - The way is chosen in B1 from a compare of the fill tag and written at the B2 edge.
     - ``test=misses`` (fill of a valid line); bank placement record
   * - R5
     - A synchronous reset does not reach gated registers, so the first load after reset can hit garbage.
     - high
     - The registered reset is ORed into every gate enable, and the minimum reset length covers every stage.
     - ``test=reset_core``; gate simulation from random starts (open, needs the final netlist)
   * - R6
     - A fill cut by a core reset completes over an older line.
     - high
     - After a core reset, beats are dropped until a beat 0.
     - ``test=reset_core`` (reset in each beat); message model
   * - R7
     - A faulting translation hangs the DTLB miss.
     - high
     - ``tlbfill_fault`` ends the miss and installs nothing.
     - ``test=dtlb`` (fault, then a normal refill)
   * - R8
     - The bank estimate was mis-added, and the outline fits only the low figure.
     - medium
     - The outline is drawn from the first synthesis at 54%.
     - First synthesis and bank floorplan records in ``runs/``
   * - R9
     - North and south pins on M5 would sit inside the banks.
     - medium
     - North and south pins on M7 over the centre.
     - Floorplan check; top global route (open)
   * - R10
     - Stage T strings the fifth lookup, the DTLB and the strip wire into one cycle.
     - medium
     - The page-crossing load is picked and its page + 1 registered in A, and the launch registers sit at the strip centre.
     - Placed timing of stage T at ``TLB_ENTRIES`` 12 and 24
   * - R11
     - Hash aliasing in a random working set takes the workload under 3.0 loads a cycle.
     - medium
     - The workload runs over contiguous pages, and the run prints its replays by cause.
     - ``test=workload`` figures and replay counts
   * - R12
     - The top's own logic was planned at 20,000 cells. Five DTLB lookups over every entry, 64 miss queue line compares and one inverter for each QN-only scan flop give 36,610 at 12 entries.
     - medium
     - ``TLB_ENTRIES`` set to 12 and the planned size corrected, without padding or cutting function. The locked ceiling of 40,000 still holds.
     - First synthesis record in ``runs/``
   * - S1
     - Two line-crossing loads retrain two banks against each other with the holds in step, and neither completes.
     - high
     - One retrain owner, picked by age, sends a permission bit that retrains regardless of the hold.
     - ``test=predict`` (two-bank case); pipeline model with two banks
   * - S2
     - A younger faulting load retakes the only DTLB miss slot on every loop and starves an older load.
     - high
     - The oldest refused page is recorded and requested first when the slot frees.
     - ``test=dtlb`` (starvation case); message model
   * - S3
     - Fills requested before a core reset answer new misses, break the miss handshake and refetch a line repeatedly.
     - high
     - The L2 and the L2 TLB cancel this core's requests and answers during its reset (interface rule).
     - ``test=reset_core`` (handshake and one-request checks); message model
   * - R13
     - With a replay loop that varies from 6 to 10 cycles, the pipeline model finds a load that replays without end despite the hold and the owner.
     - high
     - While a retrain owner is valid, every request carries ``req_owned`` and only the owner's requests (``req_force``) retrain, whatever the hold.
     - Pipeline model, runs ``pipeline_loop_6_9``, ``pipeline_loop_6_10`` and ``pipeline_loop_8_18`` (pass, cut down as in the specification, section 12) and ``pipeline_no_owned`` (rule removed, caught at 6 to 10). The bench's reference model follows the rule, and runs ``predict`` and ``ways`` check retrains with and without an owner.
   * - R14
     - An L2 TLB that answers before a waiting older load has looked up again leaves that load unrecorded, so a younger faulting load can still starve it.
     - medium
     - The L2 TLB answers no earlier than 20 cycles after it accepts a request, later than the longest replay loop of 18 cycles, so every waiting load looks up again and is recorded before the slot frees. Closed by an interface rule (Ossipee L1D interface, section 3, Fill and miss), with no RTL change.
     - Message model, runs ``messages`` (slow L2 TLB, pass) and ``messages_fast_l2tlb`` (rule removed, older load starved). The bench's L2 TLB follows the rule, and a check on the ports fails any refill offered earlier (seen failing with ``+tlb_latency_min=19 +tlb_latency_max=19``, ``make bench-cases``). ``test=dtlb`` (starvation case) runs at the shortest answer time the rule allows.
   * - E1
     - The sustained workload's 8 contiguous pages are taken to have distinct hashes, but contiguous pages can collide under either hash (frozen: VPN 0x7FF and 0x800 both hash to 0x20; new: VPN 0x1F9 and 0x200 both hash to 0x01), and such a working set mispredicts once warm.
     - low
     - The working set starts on an 8-page boundary, and the specification says so (section 10). Its pages then differ only in VA[14:12] and have distinct hashes under both hashes.
     - ``test=workload`` replays by cause, on the frozen bench and the ECO bench
   * - E2
     - A fill that writes its prediction tag without VA[25:24] is retrained by the first load after it and hits from then on, so a test that only requires hits once warm passes it.
     - high
     - The directed tests require no mispredict from the first load after each fill.
     - The ECO bench's case 1 (VPN 0x0000, 0x1000, 0x2000 and 0x3000)
   * - E3
     - A retrain that writes a hash without VA[25:24] writes 0x00 for a line on VPN 0x1000, which is looked up as 0x15, so its load replays without end.
     - high
     - The retrain writes the 6-bit hash that the lookup used, carried from B1 to B2. No change beyond the hash, because the carried value is already the computed hash.
     - The ECO bench's case 2 (VPN 0x1000 retrained, then hits)
   * - E4
     - A same-hash clear that compares the frozen hash leaves two ways of a set predicting one new hash (VPN 0x1000 and 0x0015 both hash to 0x15), so the data of the wrong way is returned.
     - high
     - The clear on a fill's last beat and on a retrain compares the new hash, because both take the matching ways from the B1 lookup.
     - The ECO bench's case 2; one-hot assertion in ``l1d_bank``
   * - E5
     - The hash grows from one XOR2 level to two XOR levels ahead of the prediction compare in B1, about 25 to 35 ps at SS, against about +40 ps of bank setup slack in the frozen layout.
     - medium
     - None in the RTL, because the margin is positive on paper. The bank is timed again after the ECO route.
     - The ECO bank's sign-off run
   * - E6
     - At the top, the 32 nets that drive ``req_vtag[13:12]`` and ``fill_vtag[13:12]`` of the eight banks were never timed as paths, because the bank did not register them. With the new bank views they are.
     - medium
     - None in the RTL. The top is timed with the new bank views against the bank's input budget.
     - The ECO bank's sign-off run, with the top timed on its views
   * - E7
     - From an all-ones power-up, every way's prediction tag equals the new hash of an all-ones address (the frozen hash gives 0 there), so the one-hot assertion on the prediction fires before reset in the gate-level runs of the top (24 runs; the 72 from random power-up states pass).
     - low
     - The assertion is checked only out of reset (gated by ``rst_q``), in the ECO RTL patch. Synthesis ignores assertions, and the ECO bank's layout stage came out byte-identical.
     - ``signoff run signoff/l1d_eco.toml --only gatesim`` on eco-top-60's netlists with the new patch (every run passes), and the ECO bank's whole sign-off run at commit b0c3a69 (PASS), ``runs/closure.rst``, section 7.4
   * - C1
     - Global route passed nets that extraction read slower: setup fell 20 ps in the bank and 90 ps at the top, and 227 pins missed slew.
     - high
     - Compared by net and layer (``make rc-correlation``). The kit's layer RC is within 3% of extraction on M3 to M5 and pessimistic on M2, and the loss lies in long high-fanout nets (sink slew up to 27 ps worse at the 90th percentile). Electrical repair now aims 20% inside the slew and capacitance limits at every stage.
     - ``runs/correlation.rst``; run bank-route-5 (``runs/closure.rst``)
   * - C2
     - One BUFx24 drove 101 scan-enable pins in the bank, at 0.338 ns of slew against 0.32 once extracted.
     - high
     - The scan enable is built as a tree of at most 24 pins and 30 um a leaf before the clock tree, at both levels.
     - Run bank-route-5: no SE pin over the limit in the bank's sign-off run
   * - C3
     - The bank clock feed at the top was within 2 ps at the tree stage, and routing moved banks 1 and 5 up to 36.2 ps after the top registers' mean at FF.
     - high
     - The feed nets are routed at double spacing (``clock_feed`` rule), and the top's ECO stage balances the feed on the extracted route (row C16).
     - The top's flat timing and bank clock offset, ``runs/closure.rst``, section 9
   * - C4
     - A clock leaf at the top's reset synchronizer read 64.5 ps of slew at TT against 60.
     - medium
     - Every stage from the tree on loads TT, reports each leaf's slew margin and steps up leaf drivers within 12 ps of the limit.
     - Run bank-route-5 (46.3 ps at sign-off) and the top's run, ``runs/closure.rst``
   * - C5
     - The top's setup after the ECO swaps and flat setup at SS stood within 6 ps and 0.1 ps of the limit, on stage T.
     - medium
     - Not changed: no placement or RTL change was made in this pass. The SLVT swap remains the finishing step.
     - Open, ``signoff/pending``
   * - C6
     - Hold at two top inputs lost its global-route margin in detailed routing (-5.8 ps at FF).
     - medium
     - The ECO stage repairs hold and slew with buffers and routes them (incremental, or full from the guides), and swaps again on the extracted route. The top routes in full (``ECO_ROUTE_MODE_l1d``); the bank, whose only miss the late change mends, keeps swaps only.
     - Run top-60: slew misses 38 to 7, setup +8.3 ps; one hold miss of -7.3 ps that the full route itself moved (``runs/closure.rst``, section 6)
   * - C7
     - The bank's detailed route took 100 minutes, with about 5,800 violations after its first pass.
     - medium
     - Layer adjustments moved demand from M2 and M3 to M4 and M5 (73 minutes). The violations sit where the way-prediction flops, their scan hold cells and clock buffers reach 81 to 95% density, which the tree's 64 to 68 ps of skew causes.
     - Run bank-route-5, ``runs/closure.rst``, section 2.2
   * - C8
     - The top's abstract kept no blockage on M8, above its routing layers, so a parent could route over the top's M8 straps.
     - high
     - The views keep every blockage above the routing layers except on the supply pin layer.
     - The top's views, ``make views``
   * - C9
     - In the flat netlist the top's input ports missed hold by 16.9 ps at FF, while the top's own run saw 1.2 ps. The SDC counts port budgets from the mean clock arrival at the registers, and the flat mean takes in the banks' registers, which the clock feed puts about 16 ps later.
     - high
     - The ECO stage puts a delay cell in front of each register input that an input port reaches within 20 ps of hold at FF (``ECO_PORT_HOLD_MARGIN_l1d``), where its setup keeps twice the cell's delay and 20 ps. The cause, the feed offset, stays open.
     - Run top-60 (216 cells) and its flat timing, ``runs/closure.rst``, section 6
   * - C10
     - Two gated clock leaves at the top (``u_regs.access_clk``, ``u_shadow3.pipe[0]``) read 92.2 and 86.9 ps of slew at TT against 60 with a BUFx24 driver: the tree put the driver at one end of a 74 um row of sinks, so the slew comes from the wire.
     - medium
     - The tree's plan splits every register leaf whose sinks span more than 30 um either way at its widest gap; the driver moves to the middle of its group and a copy of it, fed from the same net, drives each other group (26 leaves, 28 buffers). Moving and stepping up the drivers in the ECO stage (run top-59) had lengthened their routed nets and lost 50 ps of hold, and was not kept.
     - Run top-61: worst leaf slew at TT 32.3 ps at the tree stage and 43.3 ps at global route (57.9 and 109.9 ps on top-58's tree), 35.5 ps after the ECO stage, and no clock pin over the limit in the sign-off run (``runs/closure.rst``, section 7)
   * - C11
     - The top's ``scan_mode`` port net ran 276 um unbuffered from the port on the east edge to a reset synchronizer on the west edge, 0.375 ns of slew at SS against 0.32 (run eco-top-60). The SDC holds it constant, and the flow's port buffering and repair skip a constant net.
     - medium
     - The tree's plan buffers each port held constant (``static_ports``): a buffer at the middle of each group of loads within 30 um, fed by a chain of buffers at most 60 um apart (6 buffers for ``scan_mode``). Lifting its case analysis in the flow, as for the scan enable, was tried first and timed ``scan_mode`` into the reset of both clock domains, 251 ps short at the tree stage, and was not kept.
     - Run top-61: no ``scan_mode`` pin over the slew limit in the flow's final report or in the sign-off run (``runs/closure.rst``, section 7)
   * - C12
     - The top's ECO stage repaired slew to 10% inside the limit before its route, and the full route then left outputs up to 2% over the limit (run eco-top-60). With 20% and a driver swap after the route, top-61 still left 17 pins over it, on two nets that the stage's own repair created: the timer sees no wire on a net until it is routed (a BUFx6f on 15 loads read 0.435 ns).
     - medium
     - The top's stage repairs 20% inside the limits with a 10 ps hold margin, and after its route swaps the LVT driver of each net over the slew limit to SLVT where its output keeps the hold guard. A wire length bound on every net (90 um) cleared the 17 pins on top-61's database but added 2,384 buffers, and the late change's route with it failed (run eco-top-61). The bound now applies only to the nets that the stage creates or changes, every other net being do-not-touch for that repair: at 90 um (run top-62) 4 pins stayed over, on a changed net of 82 um and a new one whose longest path is about 64 um, so make sets 60 um for the top (commit 7e3d4c0). Routed with 60 um in run release-3: 19 pins stay over, on nets of the stage's own (row C17). Open.
     - Runs top-61, eco-top-61 and top-62, ``runs/closure.rst``, sections 7.2, 7.5 and 8.2
   * - C13
     - The SDC's port reference, the register nearest the mean clock arrival, is picked when the SDC is read. The ECO stage read it before the extraction, so its pick was made on wires of no length: on top-61 its port hold repair saw 20 inputs within 20 ps of hold, where sign-off found 192 endpoints up to 18.5 ps short at FF.
     - high
     - In the modes with buffers the stage reads the SDC after the extraction (427 inputs within 20 ps on the same database, hold -18.2 ps at FF, as sign-off reads it).
     - Run top-62: sign-off's slack check passes at the top (hold +2.1 ps at FF), and flat timing misses on 2 endpoints only (-10.4 ps at FF), ``runs/closure.rst``, section 8.2
   * - C14
     - The frozen bank missed slew at FF on 22 loads of one BUFx10 net of 59 loads (0.333 ns against 0.32): 6.2 kOhm of extracted wire on a net that global route passed. Fourteen of the bank's 96 nets of more than 33 loads read 250 to 333 ps once routed.
     - high
     - Repair bounds the bank's fanout at 32 (``repair_max_fanout``), which acts from the timing-driven global placement on (211 cells).
     - Run bank-route-6: no slew miss after the route, setup +9.0 ps and hold +5.8 ps, and the bank's sign-off run reads SIGNOFF PASS (``runs/closure.rst``, section 8.1)
   * - C15
     - The top's full ECO route moves every port net's wire: ``fill_data[73]``'s drive and wire went from 32.6 to 19.5 ps of delay, so an input that stood at +20.8 ps, outside the 20 ps port hold margin, ended at +2.1 ps at the top and -10.4 ps in the flat netlist (run top-62).
     - high
     - The top's port hold margin is 35 ps (504 delay cells on top-61's route), with a trigger of 20 ps under which an input must stand before any cell is added, so that the late change's pass over the closed top need not route again (commit 7e3d4c0). Run release-3 routed it with 470 delay cells: hold +6.8 ps at FF by the flow.
     - Open: run top-62, ``runs/closure.rst``, section 8.2
   * - C16
     - Flat timing's bank clock offset read -25.3 to -31.4 ps at SS (banks 3 and 7 over the 30 ps of the specification, section 8) and -9.0 to -13.5 ps at FF on top-62. The tree aims the feed on the kit's clock wire RC (51.4 ohm/um), and the routed feed nets extract at about 20 ohm/um: the bank pins arrive 35 to 41 ps earlier at SS after the route than at global route, while the top registers' mean stays within 1 ps.
     - high
     - The top's ECO stage measures the eight offsets on its extraction and, when their mean is more than 10 ps early, puts delay cells ahead of the feed's root buffer, as many as the mean over one cell's measured delay, routed with the stage's other changes under the ``clock_feed`` rule (``eco_feed_balance``). Flat timing judges the offset in ``func`` at SS and FF.
     - Run release-3: 2 delay cells; the banks read +6.5 to +16.1 ps from the top registers' mean at SS and FF by the flow's measure, against -48.7 to -17.3 ps before; flat timing reads +9.1 to +19.6 ps at SS and FF, and top-to-bank skew at SS -11.0 to +6.1 ps (``runs/closure.rst``, sections 9 and 10).
   * - C17
     - After the top's ECO stage and its full route (run release-3), setup read -24.6 ps at SS on stage T and 19 pins missed slew. Two BUFx2 that the stage's 60 um wire bound put in series on one net carry 207 ps of the worst path, at 182 and 209 ps of slew: the stage's repairs timed the nets that it builds with no wire at all, since it read its extraction and made no estimate.
     - high
     - The stage estimates every net after its feed and port edits and reads its extraction, less the nets those edits changed, over the estimate, so that its own nets are timed on the placement's estimate and every other net on the extraction; after the wire bound a setup repair runs with every other net do-not-touch (commits e8d9767, 1e177d4). A net that the full route lengthens is not covered (row C19).
     - Run top-63: before its route the stage read setup +22.6 ps, hold +7.1 ps and no slew or capacitance miss on that timing; after the route and 220 swaps, setup +9.9 ps at SS and hold +8.9 ps at FF (``runs/closure.rst``, section 11)
   * - C18
     - Flat timing of release-3 missed setup at SS by 122.5 ps on 7 endpoints through one net, an inverter driving ``fill_vtag[10]`` of all eight banks with 93.5 fF of wire: the bank's timing model had no slew limit, so no stage of the top and not its sign-off run checked slew at a bank's pin, and its scalar setup constraints hold no delay of the bank's first buffer at a slow input slew.
     - high
     - The view script writes the kit's pin slew limit (320 ps, read from the kit's cell libraries for the corner, one value required) as the model's ``default_max_transition``, for the bank's views and the top's hand-off views (commit e8d9767).
     - Run top-63: the top's repair buffers the banks' input nets from placement on; flat timing, ``runs/closure.rst``, section 11
   * - C19
     - After the top's ECO stage the slew misses rose from 10 to 42 in top-63, on nets that the stage created or changed, such as ``net13660`` (the wire bound's BUFx16f on 33 loads) and ``_08582_`` (one INVx2 with 50.6 fF of wire to pins about 40 um apart): their routed wire is far longer than the placement's estimate on which the stage repaired them; the likely cause, the incremental global route's guides through the busy centre, was not checked. The same 42 pins miss after an incremental route as after the full one.
     - high
     - After its route and swaps the stage runs up to two electrical rounds on the extraction (commit 6de1203): the loads of each net whose wire, not its driver, makes the slew go to a buffer at their centre; repair_design and a hold repair follow, with only the round's own nets on the estimate; the changed nets are routed again incrementally and swapped again; a round stands only if it leaves no more misses and hold no worse. The wire's detours (295 um of M7 on ``_08582_``) point at horizontal congestion in the strip's centre, which was not read from the congestion map and stays.
     - Run top-64: one round (15 buffers at far loads, 30 cells, 63 nets, 40.5 minutes of routing) left no slew or capacitance miss in the flow, with setup +15.2 ps and hold +7.2 ps; trials and sign-off in ``runs/closure.rst``, section 12
   * - F1
     - A register transfer met by a core reset after the register side's acknowledge synchronizer had taken the core's level, and before ``reg_ack`` rose, was acknowledged during the reset, and its write was lost. ``CTRL`` read 0x1F after the reset, for 22 of 48 reset offsets from 0 to 29 ns after ``reg_req`` rose.
     - high
     - A third ``l1d_reset_sync`` (``u_core_reset_reg_sync``) takes ``rst_n`` into the ``reg_clk`` domain, and the register side takes the synchronized acknowledge only while it shows the core out of reset. The reset clears the core side's acknowledge level and undoes its access, the request level stays high, and the core side carries the access out again once the reset ends, so the transfer is acknowledged after the reset and its write takes effect then.
     - ``test=reset_core`` (the core reset swept over a write's and a read's acknowledge)
   * - F2
     - In a register reset the held words followed the pins at every ``reg_clk`` edge, while the core side, just out of its own reset, still saw the request for two edges, so it wrote 0 to ``CTRL``, a value never written (both resets, the core released within two core cycles of the register reset's first edge). In the same way the snapshot was reloaded at every core edge of a core reset.
     - high
     - The held words are loaded only at a capture, never during a register reset, and the snapshot only at an access, not during a core reset. Neither has a reset value, and the gate of the held words is not opened by the reset.
     - ``test=reset_reg`` (both resets, the requester's words changing in the register reset, the core's release swept across its first edge)
   * - F3
     - A miss queue entry entered at the edge at which its line's last fill beat was accepted was marked filled at the next edge, at which it also offered its request, and asked for the line again, since the mark took precedence over setting the sent flag (an unrequested fill, and a load of its line that misses at beat 3's edge). Longer traffic gave up to 21 requests of one line in 1,400 cycles.
     - high
     - An entry is marked sent at every edge at which its request is offered, whatever else happens to it at that edge, so no entry asks for its line twice.
     - ``test=misses`` (the load's writeback swept from six edges before to two edges after the last beat, requests counted for each entry)
   * - F4
     - With both resets at their minimum lengths from power-up, the core side acted on the register side's request level and held words as soon as its own reset ended, before the register reset's first ``reg_clk`` edge had cleared the level and the request synchronizer had passed that on. A power-up request level with the held words of a ``CTRL`` write then wrote ``CTRL`` (0x01 or 0x03 read after both resets, from about one power-up state in a hundred), and other states cleared a counter or took a snapshot.
     - high
     - A fourth ``l1d_reset_sync`` (``u_reg_reset_core_sync``) takes ``reg_rst_n`` into the ``clk`` domain, registered once as ``reg_rst_q``. While it is high the core side makes no access and holds its acknowledge level low, so it takes only requests that the register side captured after its reset, and the register side sees only acknowledges given for them.
     - ``test=reset_reg`` (both resets from a deposited power-up request, ``reg_clk``'s first edge swept across the core's release)
