Niter-PFX design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and the specification was reviewed again in the same way after it had settled the plan's open figures. The ECO's specification was reviewed in the same way, with only the requirements, the plan and the specification, before any ECO logic was written. A further set of cases came from a second reading of the plan against the requirements. Each row gives the failing case, its severity, the fix, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``+test=NAME``), and their contents are listed in the testbench section of the README.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back beats of four 4-DW reads toward an insert-mode egress grow to 20 DWs a beat, overrun a 32-DW window and push headers to t+12.
     - serious
     - R9 makes up to two beats a cycle into the egress buffer, credits are reserved in output beats, and the latency bound under insertion bursts is stated.
     - ``review`` (burst of every DW checked, worst latency reported), ``workload`` (latency at line rate)
   * - DR-2
     - Ten 17-DW edited writes, each followed by an idle cycle, make twenty output beats, while the first credit rule reserved 1.25 beats each; with the crossbar stopped, beats are lost.
     - serious
     - Every beat in flight or credited reserves two output beats until R9 has placed it; a residue reserves one more.
     - ``review`` (crossbar withholds credits during gapped insertion traffic; scoreboard and buffer overflow assertion)
   * - DR-3
     - A 1-DW continuation and four insert-mode TLPs, then four 3-DW TLPs, give an output beat with five starts.
     - serious
     - A start that would be the (SLOTS+1)-th of its output beat moves to the next output beat.
     - ``review`` (the directed case), assertion on ``tx_sop`` in every run
   * - DR-4
     - The transaction layer spends its last credit on a beat whose last TLP starts at DW 15; the walk lacks the header and a legal request would get UR.
     - serious
     - The beat waits in R1 until the next beat arrives; no interface rule is needed.
     - ``next_beat`` (starts at DWs 6 to 15, one credit, next beat delayed 1 to 20 cycles)
   * - DR-5
     - A strip-mode write with two local prefixes and a late next beat would leave two empty DWs inside the TLP.
     - serious
     - Stripped DWs become idle in place and the start moves; the offset changes only at starts; a partial beat is sent only at a TLP end.
     - ``review`` (strip-mode long TLPs with gaps), the no-hole check in every run
   * - DR-6
     - After power-up credits flow at once and undefined table data steers traffic; after a clear an inserted zero DW parses as a header.
     - serious
     - No credit before CTRL.ENABLE, an invalid function entry blocks with its own reason, the template is always a local prefix, ``tx_reason`` has four bits.
     - ``registers`` (no credit before ENABLE, traffic after a clear), the four-state reset simulation
   * - DR-7
     - ``rst_n`` of the block alone during a crossbar stall loses the held egress credits and cuts a TLP at ``tx``.
     - serious
     - ``rst_n`` is the core reset of the whole port; the integration notes require the transaction layer and crossbar port to take it.
     - ``resets`` (``rst_n`` alone in mid-traffic and during a stall, at 40 ns, access in the first cycle after)
   * - DR-8
     - The plan put the macro pins on the lower half of the left edge; they run along the whole left edge.
     - minor
     - Mirrored pairs share one vertical pin channel; the first floorplan must show the channels carry their wires.
     - floorplan check in CI (orientation), global-route congestion of the first placement
   * - DR-9
     - The bus was planned across the macros on M5 to M7, of which only M6 is horizontal.
     - minor
     - The bus stays in the centre band.
     - global-route congestion map
   * - DR-10
     - Marks and sideband were gated by valid but not reset, so they were unknown after reset.
     - minor
     - ``tx_*`` marks and sideband are zero while ``tx_valid`` is low.
     - four-state reset simulation, per-cycle check in every run

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The crossbar grants 64 credits and returns each in 8 cycles; 40 back-to-back beats of four 4-DW insert-mode TLPs fill the 8-beat buffer while the budget still returns credits, and a beat is lost.
     - serious
     - A credit is returned only while the free entries alone cover one extra beat for every outstanding beat; the buffer is 16 beats so that this still allows the full beat rate.
     - ``cases`` (the stated traffic, no lost DW, overflow assertion)
   * - S-2
     - One 16-DW insert-mode TLP, then beats of four 4-DW insert-mode TLPs, take the residue to 13 and the next beat to 33 DWs in a 32-DW window.
     - serious
     - The window is sized for the worst case with a moved start: 36 DWs.
     - ``cases`` (the mixed sequence)
   * - S-3
     - A completion is looked up by its Requester ID, the host's, whose entry is not valid, and is blocked.
     - serious
     - The function ID is header DW 1 bits 31:16, which is the Completer ID of a completion; PASID and TPH rules apply to requests only.
     - ``cases`` (invalid Requester ID entry, valid Completer ID entry)
   * - S-4
     - The crossbar leaves reset before the block and grants credits that the block ignores.
     - serious
     - The crossbar's first credit comes no earlier than the eighth ``clk`` edge after ``rst_n`` rises; the block releases on the second or third.
     - ``cases`` (first credit at the eighth edge, exactly the granted beats sent)
   * - S-5
     - Gaps between the beats of a TLP hold DWs in the residue and push latency past 11 cycles.
     - serious
     - Interface rule: while it holds credits, the transaction layer sends the beats of a TLP in consecutive cycles.
     - ``cases`` (per-DW latency with gaps only when credits lack), ``workload``
   * - S-6
     - Requester IDs that differ only in bits 15:10 share a function entry, so another host's function passes as this one's.
     - serious
     - The function entry stores Requester ID bits 15:10; a mismatch blocks as an invalid function.
     - ``cases`` (two IDs differing only in those bits)

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - A deferred start behind four starts placed at 16 and beyond leaves a residue with five starts, so an output beat carries five.
     - serious
     - The starts rule applies to every output beat, the deferred start included. A search of the placement rule found no sequence that needs a start moved to 32; an assertion holds every start below it.
     - ``review`` and ``random`` with the ``tx_sop`` assertion
   * - V-2
     - After ``presetn`` alone, a new access could change the held address under a table command that still waits for a clear.
     - serious
     - The core side copies each access when it takes it and finishes a cut-off access without acknowledging it.
     - ``resets`` (``presetn`` across a table command)
   * - V-3
     - Back-to-back insert-mode beats keep a beat in the egress buffer and push DWs to t+12 with credits available.
     - serious
     - No fix: the output carries at most 16 DWs a cycle. The contract now names the backlog, and 11 cycles hold at line rate.
     - ``review`` (burst latency reported), ``workload`` (line-rate latency)
   * - V-4
     - The credit count mixed input and output beats.
     - minor
     - N counts input beats only.
     - ``cases`` and ``review`` (no overflow)
   * - V-5
     - ``tx_valid`` cannot fall at the very assertion of a synchronous reset.
     - minor
     - The outputs reach their reset values at the first edge after assertion, and clocks must run during reset.
     - ``resets``
   * - V-6
     - The utilization basis and the macro orientation were stated ambiguously.
     - minor
     - Utilization counts synthesized cells before the scan swap; pin edges face their mirrored partner.
     - floorplan check in CI
   * - V-7
     - The interface did not say whether a register or table write cut off by ``rst_n`` may still be carried out after the release, and a replayed table write with reset values would zero function entry 0 in every copy.
     - serious
     - A cut-off write is never carried out after the reset ends. The RTL already behaved so; the bench now checks it at six points of a table write.
     - ``resets``
   * - V-8
     - A malformed TLP had no stated queue class.
     - minor
     - It takes its egress port's default queue class, as other TLPs without the TPH rule do.
     - not checked by the bench
   * - V-9
     - From a random start, with a core reset synchronizer that did not assert at once (a mutant in the ``resets`` run, random start seed 7), ``rst`` was still low at the first ``clk`` edge and the egress buffer's overflow assertion judged the random count. The fault was in the check, not in the design.
     - minor
     - The assertion holds only after ``rst`` has been high once. The gate is for simulation only, so the synthesized netlist is unchanged. With the gate, the same mutant runs on and the bench's own reset checks fail it (12 errors).
     - ``resets`` (random start), overflow cases in ``cases`` and ``review``

ECO review
----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A completion with a PASID prefix and PMR set, or a request without a PASID prefix whose header bit could be read as ER, reaches a permission term that the plan stated without qualifiers, while the permission registers hold unknown data from ways that were not read.
     - serious
     - The term is qualified by ``pasid_request5``, the registered request-with-PASID flag, and is the last condition, so it also needs a hit in the function's partition.
     - ``permissions`` (completion, prefix-less request and message cases)
   * - E-2
     - A reason-9 request toward an insert-mode egress would still get its template DW if only the block and reason registers took the new logic.
     - serious
     - The changed R6 registers are named: block, reason, idle and replace masks, and insertion. The ECO netlist is proved equal to the patched RTL.
     - ``permissions`` (insert and strip egress), equivalence of the ECO netlist
   * - E-3
     - The plan's timing argument added a select and an AND-OR in series to the critical R6 path, which can exceed 71 ps at SS.
     - serious
     - The term starts at new R5 registers and is ready early. The reserve covers only the extra input into the existing block, reason and action logic. The plan now says so.
     - sign-off timing of the ECO database: R6 fell from 144.5 to 42.9 ps, so the cones took 101.6 ps, more than the 71 ps kept, and R6 still meets timing
   * - E-4
     - Nothing held the 71 ps reserve on the frozen database, and the ECO replaces the R6 cones with newly synthesized logic.
     - serious
     - The project's target check fails below 71 ps at R6 on every rebuild, and the flow repairs R6 against that margin. The ECO stage repairs timing on the changed paths.
     - ``check-targets``, sign-off timing of the ECO database
   * - E-5
     - A new permission register hung on a gated clock leaf keeps an old permission while its gate is closed, and blocks the next TLP wrongly.
     - serious
     - Every new register loads each cycle and is hung on a leaf of the ungated core clock tree.
     - ECO stage (clock hookup), ``permissions`` on the ECO netlist in gate-level simulation
   * - E-6
     - Selecting way 0's permissions needs the per-way hit in R5.
     - minor
     - No change: R5 holds the hit of each way. The plan states it.
     - ``permissions`` (both ways hit)
   * - E-7
     - The event-count register of counter 9 was missing from the list of changed registers, and the number of new flip-flops was not given.
     - minor
     - The plan lists the event count and gives 51 new flip-flops.
     - equivalence of the ECO netlist, ``permissions`` (counter)
   * - E-8
     - The spare cells beside the PASID macros were not used by the described method.
     - minor
     - A new gate takes a spare of its type where one is near its place. The others remain for a later change.
     - ECO stage report
   * - E-9
     - The interface's words on the precedence of reason 9 mixed codes and order positions.
     - minor
     - Reworded: reason 9 is given only when no earlier row of the table blocks.
     - ``permissions``
   * - E-10
     - The interface said the databases differ only in reason 9, but the ECO lengthens scan chains.
     - minor
     - The interface states that the chain lengths differ.
     - scan shift check on the ECO netlist
   * - E-11
     - The rule for a counter write against passing blocked TLPs was given in an internal cycle.
     - minor
     - A pin-level rule is added to the interface.
     - ``permissions`` (clear with reason-9 TLPs in flight)
   * - E-12
     - The macro clock-to-output of 240 ps is optimistic if the macro slows from TT to SS like the cells (about 315 ps).
     - minor
     - No change to the design. The plan marks the figure as an estimate. The ECO adds no logic to the read cycle.
     - not checked: the macros have only a typical view

Release review
--------------

Release 1.0 was built as a new user would build it, from a fresh clone with an empty ``build/`` and an empty HOME, with one ``make signoff``, and its documents and records were read against that run. Rows R-2 to R-4 come from extra mutant draws, whose survivors and tests the run record "Extra mutant draws" lists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The README and the integration notes called the 213.6 mW of macro power the fakeram Liberty's, above the 88 mW of the specification. It is the Liberty's 125.6 mW plus the 88 mW that the limits add for IR analysis, so IR drop is read at 227 mW where the specification's macro figures alone give 101.5 mW.
     - minor
     - The README, the integration notes and the run records give the split from sign-off's per-instance power table and say that the share of the 3% left to the top is a lower bound.
     - sign-off's power check of the release 1.0 run (per-instance table)
   * - R-2
     - An extra mutant draw (seed 2) left three survivors in frozen logic: a select term of the offset shifter for a start moved a whole beat behind a 12-DW residue with insertions, the APB address register loaded outside its start, and the APB reset synchronizer's first stage stuck at 0. The interface did not say what ``presetn`` does to a waiting request.
     - minor
     - The interface states that a request cut off by ``presetn`` is carried out as made or not at all, never with values that the bus carried after ``presetn`` fell, and that the next access runs normally. Two bench cases were added. The early APB release lets an access whose setup phase began before the first ``pclk`` edge after ``presetn`` rises complete one ``pclk`` cycle sooner with the same result. The interface (Resets) releases the APB side within two ``pclk`` edges and fixes no wait states, so that mutant stays a survivor that no test can kill.
     - ``review`` (long residue), ``resets`` (``presetn`` cutting a waiting write); run record "Extra mutant draws"
   * - R-3
     - A further draw (seed 3) was caught only 22 of 30, below the bar: four-DW headers one DW short, some start and prefix-count layouts of the walk, the second output beat of a double write at every egress buffer entry, and the credit budget with the crossbar's credits withheld were never produced, nor were the starts-rule terms for a deferred start behind a full residue and a bound term behind an absent slot reached.
     - minor
     - Bench cases were added for the first four. The interface now states that an ingress credit is returned in every cycle in which its rules hold, as the frozen logic does. The two terms are shown unreachable by hand argument, which is not a proof, and stay survivors.
     - ``cases``; run record "Extra mutant draws"
   * - R-4
     - In the same draw, a table command under a lookup in every cycle, a read command during a clear, a starvation count that is never cleared between commands, and an APB answer during ``presetn`` went unchecked. The interface did not say when ``apb_pready`` and ``apb_pslverr`` fall in ``presetn``.
     - minor
     - The interface states that both are low from the first ``pclk`` edge after ``presetn`` falls, and every run checks it. Bench cases were added for the table commands and for ingress credits between commands that each wait fewer than 32 cycles.
     - ``registers``, ``resets`` and every run; run record "Extra mutant draws"
   * - R-5
     - The bench took 25.8 to 33.3 s of the 40 s that sign-off allows, and up to 36.7 s beside other work, so a loaded machine could fail it.
     - minor
     - Each call site of the APB tasks made its own wait trigger in the simulator, 490 in all, which it evaluated at every step. The bench now waits for a ticket in one task.
     - sign-off's bench check at both levels (run record "Bench time")
   * - R-6
     - The ECO stage's summary said 0 of 1,730 touched nets had their wires destroyed, while the router had removed wires in the incremental sessions, and nobody had shown that no old wire of a changed or removed net was left.
     - minor
     - The summary gives new and changed nets and says that none still had wires when the stage went to destroy them. A wire-end check shows no open end on the touched nets or on any net of the ECO layout.
     - ``make eco-check-wires`` in ``make eco-checks``, its bad input in ``make check-faults`` (run record "Wires of the ECO's changed nets")
   * - R-7
     - The route used seed 2 because seeds 0 and 1 had left markers on earlier layouts, so the route might rest on a chosen seed.
     - minor
     - No change. From the released clock-tree database, seeds 0, 1 and 3 route with no marker, like seed 2, since detailed routing starts on M2. ``make route-trial`` repeats a seed.
     - run record "Router seeds on the released clock-tree database"
   * - R-8
     - Sign-off's DRC drew 112 of the 560 windows at each level, so most of the die was never checked.
     - minor
     - No change. Further draws with other seeds on both released layouts, for about two hours, found no marker beyond the stock classes and reached 267 and 280 of the 560 windows.
     - run record "DRC beyond the sample"
   * - R-9
     - ``make signoff`` left out the floorplan check, which only CI ran, and the README named a release commit older than the Makefile it described.
     - minor
     - ``make checks`` and ``make eco-checks`` include the floorplan check, and the ECO level's also the except-list check and the wire-end check. The README names the commit of release 1.0.1 and its run.
     - release 1.0.1 run
   * - R-10
     - The test for a ``presetn`` cut of a waiting write (R-2) aimed its cut from one count of 265 ``clk`` edges for the clear and the handshake, a figure of the design, not of the interface. Had the count fallen by one cycle or risen by two, the design would still pass and the mutant it was written for would survive.
     - minor
     - The test aims in nine rounds, from four ``clk`` cycles before that count to four after it. With the mutant, the run fails for any count from 261 to 269.
     - ``resets``; run record "Extra mutant draws"

Speed grade review
------------------

The plan for the 1.5 GHz speed grade (``niter_pfx_1500``) was reviewed against the budgets before any of its layout was made. The last rows come from the work on the level.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - At 666 ps the worst SS path of the released layout, ``u_beat6.live[1]`` to ``u_inplace.packed7[14]``, is about 20 ps short. Its 39 ps between launch and capture arrival are about 8 ps of skew and the 5% derates on a 314 ps tree, so the tree can give about 14 ps, and the next path, ``u_inplace.excess7`` to ``u_offset.select8``, is also about 20 ps short from the same R7 registers.
     - serious
     - The plan counts on the tree for part of the gap only and on the data path first. Synthesis and repair at 666 ps close the R6-to-R7 and R7-to-R8 paths without an RTL change, and SLVT clock buffers shorten the tree by about 58 ps at SS. The released layout read at 666 ps fails by 22.1 ps; the new layout passes with +48.0 ps at SS.
     - sign-off's slack check; the launch and capture spread on the worst 100 paths (run record "Speed grade")
   * - SG-2
     - The ECO level keeps 42.9 ps at R6 at 709 ps, about 0 at 666 ps, while the flow and the project's check hold the frozen level's 71 ps reserve, so the check would fail by construction.
     - serious
     - At this level R6 keeps no reserve, because the reason-9 term is in the RTL. The flow repairs R6 against the 21 ps uncertainty and the project's check holds 0 ps, both set for this level alone. The frozen level keeps its 71 ps. Spare groups are sized for fixes that add no term to a decision.
     - ``make grade-checks`` (R6 keeps 77.5 ps at SS); R6 slack at each corner (run record "Speed grade")
   * - SG-3
     - The plan first left the faster part's starting utilization free, which relaxes a target. In the fixed core, 56% caps the synthesized cells near 10,770 um2.
     - serious
     - The target stays and the project's check judges it. The 666 ps netlist has 10,268 um2 of cells, 56.06%.
     - ``make grade-checks``
   * - SG-4
     - The clock-tree stage restitches the chains in the order of the tree and took the spare flip-flops as chain members, whose tied scan input it then tried to disconnect (ODB-0372).
     - minor
     - The restitching and the chain checks leave the spare flip-flops out. The scan trace counts them apart and fails one on a chain or with its scan enable not tied low.
     - ``make grade-checks`` (44 spare flip-flops, 16 chains shift at their traced lengths)
   * - SG-5
     - Flow changes for a new level could change the released layouts without notice.
     - minor
     - The speed grade's settings are read only at its own level. ``make check-released`` compares both released DEF files with release 1.0.1's MD5 sums in every ``make signoff``, and ``make check-faults`` shows it failing on a moved cell.
     - ``make check-released``, ``make check-faults``

Low-power part review
---------------------

The power plan of the low-power part (``niter_pfx_lp``) was reviewed against the budgets and the released layout before any of its design was made. The last rows come from the work on the level.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The plan let the gate sit beside the macro, driven by the chip enable's own logic. The pin channels have no rows and the clock pin lies about 42 um in, so the only site is the channel mouth, where the gate's clock runs 110 to 145 ps ahead of the macro's, against +55.5 ps of slack on the chip enable's path at SS in the released frozen layout.
     - serious
     - The gate takes the mouth in place of the macro's buffer, and its enable comes from a register loaded in the cycle before with the bank decode of R3's next state and the engine's next access. The decode fits: the register's input keeps +55.0 ps and its output into the gate +254.6 ps at SS. An assertion in each lane holds the gate open whenever the chip enable is high.
     - gate-register and gate-enable slack at each corner and the read cycle (``make lp-figures``, run record "Low-power part"); the assertion in every ``make lp-test`` run, and ``make lp-check-gate-fault``
   * - PR-2
     - Sign-off reads the static drop at the workload's power, which falls to about half with the gates, while the macros' clock power rises again at line rate, so a top share taken as 3% less the sign-off figure would overrun the budget at line rate.
     - serious
     - The integration notes give the peak power at line rate, the block's drop at that power and the top's share read there.
     - the project's line-rate power and drop analysis (run record "Low-power part")
   * - PR-3
     - A goal of 130 mW passes with one gate for the whole block, and one gate per lane (about 112 mW) would pass 115 mW as well.
     - minor
     - The goal is 115 mW, and the run record gives each macro's power with its chip-enable duty, which shows a gate per macro.
     - sign-off's power goal (106.2 mW); the per-macro table (run record "Low-power part")
   * - PR-4
     - A table clear enables all 32 macros for 256 cycles, which the plan's count of four macros a lane left out.
     - minor
     - The gate registers take the clear, the engine's writes and its APB reads as well as the lookups.
     - the workload's bring-up and the ``resets`` run, at RTL with the assertion and on both netlists in sign-off
   * - PR-5
     - Minimum-size TLPs carry no PASID prefix and enable one macro a lane, so they are not the full-load case.
     - minor
     - The peak is bounded by half the macros' clock energy (four-DW requests with a PASID prefix and TPH, four to a beat) plus the cells' power in the workload's phase of minimum-size TLPs.
     - the project's line-rate power analysis (run record "Low-power part")
   * - LP-1
     - The gate's delay and the channel wire lie below the tree's sink at the gate, and the tree builder balances them only in part: the macros' clock pins arrive 12.8 ps after the registers' mean at SS.
     - minor
     - None. The read cycle keeps +32.9 ps at SS (lookup) and +32.3 ps (table engine), against +46.5 ps in the released frozen layout. The pin channels have no rows for a gate nearer the macro.
     - ``make lp-figures`` (run record "Low-power part")
   * - LP-2
     - The plan put the peak near 170 mW from the workload's cell power, but the cells draw 46.3 mW at line rate, against 12.5 mW on the workload, which is mostly the APB bring-up.
     - serious
     - The integration notes give the peak power at line rate and the static drop read there, and the top's share from it (200.5 mW, 1.27% and 2.06%, after F-5).
     - ``make lp-power-peak``
   * - LP-3
     - Sign-off's bench builds its simulator without assertions, so the gate assertion would never run in ``make signoff``.
     - minor
     - ``make lp-signoff`` runs the bench at RTL in the project's simulator (``make lp-test``), which evaluates it, and ``make check-faults`` shows it firing on its bad input.
     - ``make lp-test``, ``make lp-check-gate-fault``

Release 1.1 review
------------------

The release 1.1 record and its open items were read again before the low-power part was started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The flow's stage summary lists the hold slack of each scene ahead of the setup slack, so a runs-table row that quotes the flow might give hold as setup.
     - minor
     - Every row that quotes the flow was checked against its run's stage log where one survives. None had the two exchanged. Layout C of the speed grade gained its hold figure, and the rows whose logs are gone are named in the runs table.
     - runs table
   * - F-2
     - Sign-off's DRC at the speed grade drew only 112 of 560 windows.
     - minor
     - Further draws with other seeds at the speed grade and at the low-power part.
     - run record "DRC beyond the sample"
   * - F-3
     - The scan trace's spare flip-flop condition was shown failing only by a target that ``make check-faults`` did not run, so ``make signoff`` never showed it.
     - minor
     - ``make check-faults`` runs it at the speed grade and at the low-power part, together with the gate assertion's bad input and a moved cell in the speed grade's DEF for ``make check-released``.
     - ``make check-faults``
   * - F-4
     - The views of both released parts carry the same file and library names, so a top holding both cannot tell which model it loaded.
     - minor
     - Each part keeps the cell name ``niter_pfx`` and names its files and Liberty libraries after its level (``niter_pfx_eco``, ``niter_pfx_1500``, ``niter_pfx_lp``).
     - ``make views``, ``make grade-views``, ``make lp-views``; integration notes, Views

Metal revision review
---------------------

The plan for the speed grade's metal revision (``niter_pfx_1500_a1``) was reviewed against the released layout, its spare cells, the register block and the project's checks before the revision was made. The last rows come from the work on the level.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - A spare flip-flop has only QN, and one bit's next state and read join take about eight gates, all the logic gates of a group, so two bits a group do not fit and leave no buffer for hold.
     - serious
     - One bit a group in the ten grid groups nearest the register block; the select and strobe come from the south lane group beside the pin gap. With the strobe at the last gate and an XOR2 read join (A1-5), a bit takes nine gates of its group and leaves the buffer, which drives the bit to lane2, the joined read data back, or a fan-out of the select or strobe.
     - run record "Metal revision A1" (spares used and left, by group and cell); the level's sign-off
   * - MR-2
     - A splice after the nearest chain flip-flop crosses branches of the clock tree, and A0 keeps +6.6 ps of hold at FF.
     - serious
     - Each used flip-flop is spliced between two chain flip-flops of its own clock leaf; shift hold at FF is timed at the 20 spliced inputs before the route (worst +9.3 ps); no flip-flop is left off the chains.
     - ``flow/revision_hold.tcl`` in ``make a1``; hold in shift mode at FF in the level's sign-off; ``make a1-check-scan``
   * - MR-3
     - The scan trace and the floorplan check fail every spare flip-flop on a chain or with its scan enable not tied low.
     - serious
     - The stage writes the list of spares used; both checks read it (a listed flip-flop on a chain with its enable from ``scan_en``, every other spare tied and off the chains); the chain spread is one more than the used flip-flops.
     - ``make a1-checks``; six bad inputs in ``make check-faults``
   * - MR-4
     - A join at the read data register's D pin would change the answer held during the acknowledge.
     - minor
     - The bits join the read value ahead of the register's load multiplexer, at the data pin found by function for each bit.
     - equivalence of the routed netlist with the A1 RTL (sign-off and ``make a1-equiv``); ``+test=status``
   * - MR-5
     - The event taps load the registered event counts, which feed the counters' saturating adder.
     - minor
     - The taps are on the count registers' outputs, and the adder's worst path is timed again at SS. The stage times A0 first and places the reasons so that the taps' wire fits their registers' slack (A1-6).
     - the level's sign-off; ``make a1-figures`` (adder row)
   * - MR-6
     - An A1 patch kept with the ECO's or the speed grade's would change the released levels.
     - minor
     - The patches are in a1/ and apply to the level's own copy.
     - ``make check-released`` (four released DEFs)
   * - A1-1
     - Sign-off's frozen check counts every new first via as a change of M1, because the via's bottom enclosure is an M1 shape, though each lies inside the M1 pin of its cell; a spare's output pin has no via in A0, so no connection to it can keep the check's M1 list.
     - minor
     - None in the design. The item stays in signoff/pending as a fault of the check; the project's comparison of the merged masks finds M1 unchanged. A via written without its M1 enclosure is refused by the database reader.
     - ``make a1-check-masks``; signoff/pending
   * - A1-2
     - With every read join in its bit's group, the late read value and select travel up to 95 um out and back, and the strobe's one buffer drives 351 um: setup misses by 313.8 ps at SS into ``u_regs.rdata[6]``, and the slew reaches 669 ps at the groups' inputs.
     - serious
     - The four farthest bits join beside the register from the lane group; the strobe reaches the far groups through repeaters in the near groups.
     - the level's sign-off (setup and slew); run record "Metal revision A1"
   * - A1-3
     - Taps on the reset synchronizer's output and on the root of its tree add 130 um of wire there and slow every synchronous reset path by up to 27 ps at SS.
     - serious
     - Each group takes ``run`` from the nearest leaf of the synchronizer's buffer and inverter tree, at most two new loads a leaf.
     - the level's sign-off (setup)
   * - A1-4
     - The read data nets of eight bits run over M6 and M7, so routing them anew on M2 to M5 would change held masks.
     - minor
     - Such a net keeps its wires, loses those on M2 to M5 that lead to the cut pin, up to the held V5 via, and gets a branch from its driver.
     - ``make a1-check-masks``; frozen layers in the level's sign-off
   * - A1-5
     - In layout E the strobe reached the far groups' next state through four gates of lane2, an XOR2 repeater driving about 100 um and three gates of the group (-307.2 ps at SS), and a join in place took three gates and the group's buffer.
     - serious
     - The flip-flop holds BLOCKED and the strobe enters the last gate (an AOI22); three buffers fan the strobe out; a join in place is one XOR2 of the read value and the read term, which acts as the OR because the read value is idle while STATUS is selected. The plan checks that on its simulated values, and equivalence proves the joins. Setup at SS went to -185.5 ps (42 endpoints, from 136), the strobe's own misses to 47 ps or less.
     - the level's sign-off (setup, slew); ``make a1-equiv``; run record "Metal revision A1", layout F
   * - A1-6
     - The taps of the reason placed farthest from its event count registers cost the counters' adder and the table data writes up to 118 ps at SS (-47.4 ps in layout E), because the plan placed reasons by distance alone.
     - minor
     - ``flow/revision_taps.tcl`` times A0 at SS for the slack of each tapped register and read data register, and the plan places the reasons so that the largest estimated miss is smallest; reason 7, with the most slack, takes the farthest group. The adder's worst miss went to 16.6 ps.
     - the level's sign-off (setup); ``make a1-figures`` (adder row)
   * - A1-7
     - The read joins in place still round-trip the late read value and the STATUS select, up to 83 um each way from grid11, and lane2 is the only spare group beside the read data registers, with cells for four joins; the bits of grid11 and grid03 miss by 185.5 and 171.5 ps at SS.
     - serious
     - Open. No choice of the spares that MR-1 allows closes it; a second revision needs spare gates beside the read data registers. signoff/pending lists the miss.
     - signoff/pending; run record "Metal revision A1"
   * - A1-8
     - The project's equivalence checker gave the revision no answer within its hour: the ten BLOCKED registers are spare flip-flops of other names, which its search did not pair from the synthesis stages alone.
     - minor
     - The job's hints are a copy of the A1 synthesis stages in which each BLOCKED register names its spare flip-flop, the output used and the polarity, written from the list of used spares. The proof ends in 38 s; with two spares' data inputs swapped it is not proved.
     - ``make a1-equiv``; ``make a1-equiv-fault``

Release 1.2 review
------------------

The release 1.2 record and its open items were read again before the metal revision was started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-5
     - The low-power part's peak took the cells' power from the workload's phase of minimum-size TLPs, which enable one macro a lane, while the plan's case is four-DW requests with a PASID prefix and TPH, four to a beat.
     - minor
     - A directed run of those requests, back to back (tests/cases/pasid_tph_peak_tb.sv), is a second phase of the peak analysis; the peak and its drop come from the higher phase: 200.5 mW, 1.27% on VDD and 2.06% on VSS.
     - ``make lp-power-peak``; plan, section Peak power and IR drop; integration notes
   * - F-6
     - In that phase the worst VSS drop lies in the short rows of the south pin gap, whose rails reach the grid through one via stack each, because the M8 straps stop at the gap; the clock gates of the PASID macros of lanes 2 and 3 and the buffers after them sit there and switch in every cycle.
     - minor
     - None at the released level; the drop stays within the 3% limit, and the integration notes give the top's share read there (0.94% on VSS).
     - ``make lp-power-peak``
   * - F-7
     - The plan said that each gated macro gets no clock buffer, but the tree builder drives every gated clock through one BUFx12 after the gate.
     - minor
     - The plan's section Clock gates and the run record "Low-power part" say so.
     - final netlist of ``niter_pfx_lp`` (``clkbuf_0_*`` on the 32 gate outputs)

Repair review
-------------

Four defects were found at the ports of the released levels, and requirement 7's latency in insertion bursts was read again against the bench. The core reset's assertion in step with ``clk`` changes the plan's reset scheme, so its cases were worked through the plan as for the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A memory read behind an end-to-end prefix of type 0000b, the extended TPH prefix of the PCI Express Base Specification (section "End-End TLP Prefix Processing"), was blocked with reason 3 and answered with UR, and a prefix of the reserved type 0010b passed as extended TPH, so ST[8] was never used.
     - serious
     - The parser, the reference model and the interface take 0000b as extended TPH and every end-to-end type other than 0000b, 0001b, 1110b and 1111b as reserved.
     - ``cases`` (steering entry 1A5h through ST[8], and type 0010b blocked and counted, with the expected values written out)
   * - R-2
     - A CAS with TH set took its steering tag from byte 6, its Tag, and went to the queue class of the wrong steering entry. FetchAdd and Swap did the same.
     - serious
     - ST[7:0] comes from byte 6 of a memory write only, and from byte 7 of every other request (section "TPH Rules" of the same specification).
     - ``cases`` (CAS, FetchAdd and Swap with three- and four-DW headers, and memory writes with TH)
   * - R-3
     - At ``SLOTS`` = 2, a read command with READ_LANE 2 or 3 issued no read and never completed, and after 32 cycles stopped the ingress credits until ``rst_n``.
     - serious
     - A READ_LANE of ``SLOTS`` or more reads lane 0's copy, since every copy holds the same entries. At ``SLOTS`` = 4 the synthesized logic is unchanged.
     - ``make test-directed`` (``niter_pfx_slots_tb`` at ``SLOTS`` 2 and 3, without and under traffic)
   * - R-4
     - ``rst_n`` falling 30 ps before the edge at which the lanes register a table write, with the reset tree reaching lane k 20 ps x k later, left lanes 0 and 1 with the old entry and lanes 2 and 3 with the new one, because the reset synchronizer asserted asynchronously and the lanes' write registers sit at the four corners of the core.
     - serious
     - The core reset is sampled on ``clk`` by two flip-flops at its fall as at its rise, so every register and macro control sees it begin at the same edge, and the spread of the reset tree is timed as a path within the cycle.
     - ``make test-directed`` (``niter_pfx_reset_skew_tb``, seven offsets from -100 ps to +50 ps), ``resets``
   * - R-5
     - With the reset sampled on ``clk``, the block still sends beats and returns credits on the first two or three edges after ``rst_n`` falls, while the transaction layer and the crossbar port are already in reset.
     - minor
     - The interface and the integration notes say that both sides ignore the block's beats and credits while ``rst_n`` is low and that the outputs are low from the third or fourth edge. The 40 ns minimum still covers the synchronizer, since four ``clk`` periods are 2.8 ns.
     - ``resets`` (outputs checked low from the fourth edge after each fall), project reset check (outputs known from the third edge)
   * - R-6
     - From a random start the core reset is random for two edges, and the lane, parser and offset assertions, and the low-power part's gate assertion, judged random state (``resets``, random start seeds 1, 2 and 7).
     - minor
     - Each assertion waits until the reset has been high once, as the egress buffer's did (V-9). The gates are for simulation only, and the synthesized netlists are unchanged.
     - ``resets`` (random start, seed 7)
   * - R-7
     - 1,500 four-DW reads back to back, four to a beat, toward insert-mode egresses with crossbar credits available reach 18 cycles, against requirement 7's 11, while the latency goal was fed only by the workload at line rate, where it cannot fail.
     - serious
     - No fix (V-3): each beat makes 20 output DWs against 16 that can leave, and a credit rule that held 11 cycles would have to reserve the insertions of every beat already credited, up to 15, which costs the line rate. The workload now ends with this burst, so the goal reads 18 and stands open in signoff/pending at every level, and the integration notes give the crossbar's owner the bound of 27.
     - ``workload`` (FIGURE latency_cycles)
