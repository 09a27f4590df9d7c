Niter-PFX specification
=======================

Niter-PFX is the TLP prefix and PASID steering stage of one x16 port of a PCIe 5.0 switch. It sits between the port's transaction layer and the switch crossbar. For every received TLP it walks the prefixes, looks up the requesting function, its PASID and its steering tag in per-lane table copies, blocks the TLP or edits its local prefixes for the egress port, and passes it on with a steering sideband. End-to-end prefixes and headers are never changed, so ECRC stays valid. The block keeps TLP order and neither reorders nor replays TLPs.

The block is flat, implemented in ASAP7 at 1.41 GHz (709 ps). What is seen at the ports and registers is given in the interface document (Niter-PFX interface). This document gives how the block meets it.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top module and sign-off level
     - ``niter_pfx``
   * - level of the ECO database
     - ``niter_pfx_eco``
   * - level of the 1.5 GHz speed grade
     - ``niter_pfx_1500`` (``clk`` at 666 ps)
   * - level of the low-power part
     - ``niter_pfx_lp`` (``clk`` at 709 ps, each SRAM macro's clock gated while it is idle)
   * - level of the speed grade's metal revision A1
     - ``niter_pfx_1500_a1`` (release 1.1's routed speed grade with STATUS bits 10:1 added in the masks from V1 to M5)
   * - core clock and reset
     - ``clk`` (709 ps), ``rst_n``
   * - APB clock and reset
     - ``pclk`` (10 ns), ``presetn``
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` = 1)
   * - sizing parameter
     - ``SLOTS``, 2 to 4, set to 4

Clocking
--------

``clk`` clocks the whole data path, the tables, the registers, the counters and the table engine. ``pclk`` clocks only the APB completer and its half of the request and acknowledge handshake. The two clocks are asynchronous. The only crossings are the handshake's request and acknowledge, each through a two-flop synchronizer, the address, write data and read data held stable behind them, and each domain's reset synchronized into the other.

Each domain has a reset synchronizer of two flip-flops. The core's (``pfx_clocked_reset_sync``) samples ``rst_n`` on ``clk`` at its fall as at its rise, so the core reset asserts and releases on the second or third rising edge of ``clk`` after ``rst_n`` changes, and every register and every SRAM write, enable and clock-gate control sees it begin in the same cycle. The APB domain's (``pfx_reset_sync``) asserts asynchronously and releases on the second rising edge of ``pclk`` after ``presetn`` rises. Every functional register uses a synchronous reset from its domain's synchronizer, because ASAP7 scan flip-flops have no asynchronous reset. Wide data registers that need no reset load through a clock gate (ICG, test enable on ``scan_en``), which removes their load multiplexers and saves their clock power while no beat passes.

Clock tree depth
~~~~~~~~~~~~~~~~

The tree builder clocks the registers through the flow's buffer list, BUFx12, BUFx8 and BUFx4 in LVT with a BUFx12 at the root (the speed grade takes the SLVT cells of the same sizes), with the clock wires estimated on M5 and leaves of at most 20 sinks. Before the tree is built, each macro's clock pin gets a buffer at the mouth of its pin channel, so that the builder balances the macro against the registers with the channel wire behind it. A macro whose clock has a gate of its own, at the low-power part, gets no buffer, and its gate takes the mouth. The clock gates give the tree its levels: each gated clock net gets a tree of its own below its gate, and the ungated registers and the macros are balanced to the gated registers' arrival.

The integration notes give the insertion delay of each level's layout that stands. The depth by part, what set it, and the estimates for a shallower tree (SLVT buffers, leaves of 40 sinks, gates cloned to the leaves) were measured on the layout of the fourth whole sign-off run (run record "Fourth whole sign-off run: repair stage", section "Clock tree depth"). The speed grade's section gives what was built of them.

Pipeline
--------

Each TLP start in a beat takes the slot of its rank: the first start in the beat takes slot 0. Each slot has its own prefix parser, lookup lane with its own copy of the three tables, and edit shifter. The part of a beat before its first start is the continuation segment.

.. list-table::
   :header-rows: 1

   * - Register
     - Work in the cycle before it
   * - R0 ``rx``
     - input register at the west edge; prefix class (local, end-to-end, other) and prefix type code of each DW
   * - R1 ``window``
     - start position and egress port of each slot (rank encoding of ``rx_sop``); the live mask of the beat (which DWs lie inside a TLP); holds the beat while the next is needed and absent
   * - R2 ``walk``
     - prefix walk of each slot over beat N in R1 and beat N+1 in R0: local count, end-to-end count, header position, positions of the PASID and extended TPH prefixes, types seen, malformed flag
   * - R3 ``extract``
     - header fields, PASID prefix (PASID, PMR, ER), steering index, function ID, completion flag of each slot
   * - macro input registers
     - table indices, lookup or table-engine select, wires to the macro pins
   * - R5 ``read``
     - SRAM data, two-way PASID tag compare, function and steering bank select, the egress policy of the TLP
   * - R6 ``decide``
     - block decision and reason, local-prefix action, template DW, insertion of each slot
   * - R7 ``edit``
     - in-place edits, the deferred edit and start, the list of the beat's starts, and the placement terms that do not depend on the residue (live DWs counted in groups of four)
   * - R8 ``offset``
     - running offset and residue state, output position of each start with the starts rule, beats A and B and the flush, one-hot DW selects, positions of inserted DWs, sidebands in position order
   * - R9 ``tx``
     - select network and merge of the DWs, inserted DWs and the residue into the window; output beat, egress buffer

The 512-bit beat and its marks travel through every register, gated by their valid bit. The macros' own input registers take the place of an R4 flop stage for the lookup, and the beat has a plain R4 register beside them. A DW received in cycle t is in R0 at the end of cycle t and leaves from R9 in cycle t+10 when nothing has pushed it back.

Prefix walk
-----------

The walk looks at the ten DWs from a slot's start, because two local prefixes, four end-to-end prefixes and a four-DW header are at most ten DWs. It counts the leading local prefixes (L, at most 2), then the end-to-end prefixes that follow (E, at most 4). The header is at position L+E from the start and is three DWs long, or four when Fmt bit 0 is set. The TLP is malformed when a third local prefix follows two, a fifth end-to-end prefix follows four, a local prefix follows an end-to-end prefix, or an end mark lies before the header's last DW. A malformed TLP is blocked with reason 1 and passes unchanged.

When a slot's start lies at DW 7 or later and its TLP does not end in the beat, the walk needs beat N+1. If beat N+1 is not in R0, beat N waits in R1 and the stages behind receive a bubble. No interface rule is needed for this. With the transaction layer's rule that the beats of a TLP follow each other while it holds credits, the wait occurs only when the transaction layer has run out of credits. Beat N+1 reaches R2 while beat N is in R3, so the extract of beat N finds it one register behind. Beat N+1 may itself wait in R1 for beat N+2, so a bubble can separate the two from R4 onwards, and R7 holds a deferred edit or start until the next valid beat.

Lookup
------

The R3 fields of a slot form three indices (interface document, Tables). The lane enables one function bank of four, both PASID ways when a request carries a PASID prefix, and one steering bank of two when a request has TH set. Each macro's read data is unknown in a cycle after its enable was low, so the bank select uses the registered bank index and passes only the enabled bank. The tag compare and the bank select finish in the read cycle: the macro's clock-to-output of 218 ps, derated by 10% to 240 ps because the macros have only a typical view, leaves about 440 ps of the 688 ps budget for the compare, the select and the wire from the macro pins to R5. These figures are estimates, because the macros have only a typical view. The standard cells slow by about 1.45 times from TT to SS, and a macro that slowed as much would take 315 ps and leave about 370 ps. The function ID and PASID bits of the compare come from R4-stage registers beside the macros, not from the macro output.

R6 applies the checks in the order of the interface document and forms the sideband. The local-prefix action of an unblocked TLP with L local prefixes at its start s is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Action
   * - pass
     - none
   * - strip
     - the L prefix DWs become idle in place and the start moves to DW s+L
   * - insert, L = 0
     - one template DW is inserted before DW s and becomes the start
   * - insert, L = 1
     - the prefix at s is replaced in place by the template DW
   * - insert, L = 2
     - the prefix at s becomes idle, the prefix at s+1 is replaced by the template DW, and the start moves to s+1
   * - rewrite
     - each local prefix of the template's type is replaced in place by the template DW

So no idle DW ever lies between a start and its end. A blocked TLP gets no action.

Offset, shifters and residue
----------------------------

Only insertion changes DW positions. The running offset is the number of DWs by which insertions have pushed the stream back. It rises by one with each inserted DW, never changes inside a TLP, and falls by each idle DW and each empty cycle that reaches R7 in front of a TLP start.

R7 and R8 work in window positions. Position i of the window is output DW i of the current output beat for i below 16, and of the following output beats above. The residue holds the output DWs of earlier beats not yet sent, at positions 0 to O-1, so the offset O equals the residue's length. The beat's segments are placed in order:

* the continuation segment of a TLP still open goes to its input positions plus O,
* a start at input position p goes to the first position that is at least p and after the last DW already placed; an inserted DW takes that position and the TLP's DWs follow it,
* when the output beat that the position falls in already has ``SLOTS`` starts (those in the residue and those placed before), the start moves to the first position of the next output beat, so that no output beat carries more than ``SLOTS`` starts,
* each DW of a segment moves by the segment's shift, and the idle DWs of the beat are dropped.

In-place edits are applied in R7, before placement. Stripping or replacing a prefix can fall on DW 0 of the next beat when the start is at DW 14 or 15, and the start itself then moves into that beat. R7 carries such a deferred edit and deferred start, with its sideband, to the next valid beat. The deferred start is placed like any other start. A beat can therefore hold SLOTS+1 starts, and the rule above moves the last of them to the next output beat.

The window holds 36 DWs. The residue is at most 15 DWs, and without a moved start the beat's DWs reach at most position 15 + 15 + SLOTS = 34. A start moved to 16 from input position 0 or later puts the beat's last DW at most at 16 + 15 + SLOTS = 35. A start never has to move to 32. That would need SLOTS+1 starts from one beat, which needs a deferred start, and a deferred start leaves no continuation segment, so the first start of the beat falls beyond position 15 only when the residue already holds ``SLOTS`` starts. No sequence in which a residue with ``SLOTS`` starts is followed by a deferred start was found, in a model of the placement rule over about 14,000 beats with a deferred start and 6,000 behind a full residue. This is a search, not a proof: an assertion in R8 holds every start below position 32, and the bench checks every output beat. Shifts range from 0 to 20.

R8 turns the placement into one-hot selects, one for each input DW and shift from 0 to 20, rather than five separate segment shifters, which would mostly move zeros and need several times the multiplexers and wiring. R9 merges the selected DWs, the inserted DWs and the residue by AND-OR, since their positions never overlap. Output beat A is window positions 0 to 15. Output beat B is positions 16 to 31, made only when the placed DWs reach position 31. What remains beyond beat A, or beyond beat B, is the new residue, so the offset stays below 16. A partial beat is sent only when the residue ends at a TLP's end: in a cycle without a beat, a residue that ends at a TLP's end leaves as a beat of its own, and one that ends inside a TLP waits. An output beat that holds no DW of any TLP, such as one whose only DWs were stripped prefixes, is not sent.

Each start carries its sideband. The sideband of an output beat lists the sidebands of its starts in position order, the residue's first.

Egress buffer and credits
-------------------------

R9 is the output register. Each cycle it takes the head of the egress buffer or, when the buffer is empty, output beat A, provided the block holds a crossbar credit. Every other beat made in the cycle goes into the buffer, so R9 can write two beats into it in one cycle while at most one leaves. The buffer is 16 beats of flip-flops with two writes and one read a cycle.

The output budget is the crossbar credits held, C, plus the free buffer entries, F. Let N be the ingress credits returned minus the input beats that R9 has placed, that is, the received beats in the block, including one held in R1, plus the credits that the transaction layer has not used. N counts input beats, never output beats. One input beat makes at most two output beats, and a residue makes at most one more. One input beat adds at most one beat to the buffer beyond the one that leaves in its cycle. An ingress credit is returned in each cycle in which all of these hold, and in no other:

* F >= N + 1, so the buffer can hold one extra beat for every beat that may arrive, and
* C + F >= 2(N + 1) + R, where R is 1 while the residue holds DWs and until a flushed residue has reached the buffer,
* N is at most 14 before the cycle's credit, so the transaction layer holds at most 15,

and the other conditions of the interface document hold. The first rule keeps the buffer from overflowing when crossbar credits are plentiful but only one beat leaves a cycle. The second keeps it from overflowing while the crossbar withholds credits.

The figures below assume that the transaction layer sends a beat at the earliest in the cycle after the credit pulse and at the latest two cycles later, and that the crossbar returns a credit within 19 cycles of the beat it was used for. At one beat a cycle, a beat is counted in N for its credit's register cycle, the transaction layer's reaction of one or two cycles, and ten cycles in the block, about 13 cycles. So N reaches about 13, which the first rule allows only with a buffer of at least 14 beats, and 16 is taken. The second rule then asks C >= 2 x 14 + 1 - 16 = 13 held credits. With a crossbar credit loop of up to 19 cycles, 32 credits granted in total keep the block at one beat a cycle, which is the minimum the interface document gives.

Latency
-------

The backlog in front of a DW is the residue's length plus 16 DWs for each beat waiting in the egress buffer. A DW leaves in cycle t+10 at zero backlog and in cycle t+11 while the backlog is below 16 DWs. Each further 16 DWs add one cycle. A larger backlog builds only when the transaction layer sends beats back to back in which most TLPs receive an inserted DW, because the output carries at most 16 DWs a cycle. The buffer of 16 beats bounds the wait at t+27, after which the credit rule stops the input. At the link's line rate, at most 70% of the cycles carry a beat, and the backlog drains in the empty cycles.

Table engine
------------

The table engine serves the APB table commands and the clear. A write goes to every copy in the same cycle, and a read takes one lane's copy, each only in a cycle in which no slot has a valid start in R3. A command that has waited 32 cycles stops ingress credit returns until it is done, so it cannot starve. The clear writes zero to row 0 to 255 of every macro of every lane, one row per free cycle. The macro enables are forced off while ``scan_en`` is high, so scan shift cannot write a table.

Control and clock crossing
--------------------------

The APB completer latches the address, write data and strobes in the access phase and raises a request. The core side synchronizes it, carries out the access, loads the read data and error flag into holding registers and raises the acknowledge. The APB side synchronizes the acknowledge, completes the access from the holding registers and drops its request. The core side then drops the acknowledge, and the next request waits until the APB side has seen it low. Each side clears its half of the handshake in its own reset. While the core is in reset, as seen through the synchronized core reset, an access completes with PSLVERR without a request to the core side.

The core side copies the access into registers of its own in the cycle it takes the request, and works only from the copy. After ``presetn`` alone it finishes the access it had started from that copy without raising the acknowledge, and takes no request that it had already served. A new request from the APB side, which may come as soon as the acknowledge reads low, is taken after that. So an access after the APB reset waits until the core side has finished, and nothing can change the address or data under an access in progress.

Resets
------

Every register clears synchronously, so both clocks must run while their resets are asserted. The outputs reach their reset values at the first edge of their clock after the synchronized reset asserts, which is the third or fourth ``clk`` edge after ``rst_n`` falls and the first ``pclk`` edge after ``presetn`` falls. ``rst_n`` must last at least 40 ns: the core synchronizer needs up to three ``clk`` edges to assert the core reset and one more to clear the registers, the APB side needs two ``pclk`` edges to see the core in reset, and one more ``pclk`` period covers an access in flight, so four ``pclk`` periods suffice. The core logic, including all ten pipeline registers, clears in the first cycle of the synchronized reset. ``presetn`` has the same minimum for the same reasons. The crossbar's first pulse of ``tx_credit`` may be sampled at the eighth rising edge of ``clk`` after ``rst_n`` rises, or later, because the block releases on the second or third edge and a credit pulse before that would be lost.

Scan
----

Fifteen chains cover the ``clk`` domain and one covers the ``pclk`` domain. Chains never mix clocks, and synchronizer flip-flops are left out of them. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement. Both modes hold ``scan_en`` by case analysis, so the timer gives its buffer tree no transition. The enable does switch, at each end of a shift, so the flow's electrical stage times it as a signal on the extracted routed wires and repairs its slews to the limits like any net's.

Floorplan
---------

The outline is a rectangle 1.4 times as wide, west to east, as tall. Its area follows from a starting utilization of 56%, counted as synthesized cell area plus macro area over core area. The 32 macros take 24 x 702.24 + 8 x 351.12 = 19,663 um2. At RTL freeze the netlist had 10,234 um2 of cells, so the core is (10,234 + 19,663) / 0.56 = 53,388 um2 at 56%. With a core margin of 2.16 um and whole rows and sites, that gives a core of 274.266 x 194.670 um and a die of 278.586 x 198.990 um (55,436 um2, aspect 1.40). The README gives each level's measured starting utilization. This outline is frozen: the flow takes it as a fixed die size, and the floorplan check holds the layout to it exactly.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - north edge, west half / east half
     - lane 0 / lane 1 macros, one row, pins facing the core
   * - south edge, west half / east half
     - lane 2 / lane 3 macros, one row, pins facing the core
   * - south centre
     - a gap in the macro row for the APB, clock, reset and scan pins
   * - centre band, west third
     - R0 to R3, parsers
   * - beside each lane's macros
     - that lane's compare and decide logic, spare cells beside the PASID macros
   * - centre band, east half
     - offset, shifters, residue, egress buffer and R9

The macro signal pins run along the macro's left edge on M4. Macros are paired with mirrored partners so that two pin edges face each other across one vertical channel: N with FN on the north row, so the read data sits nearest the core, and FS with S on the south row. The starting utilization is measured on the synthesized netlist, before the flip-flops are swapped for scan flip-flops. The macros block M1 to M4, and M6 is the only horizontal signal layer above them, so the bus stays in the centre band. ``rx_*`` pins are on the west edge and ``tx_*`` pins on the east edge, in bit order, alternating M4 and M6. South pins use M5 and M7. Signals route on M2 to M7 and reach the cells' M1 pins through VIA12, because a router wire on M1 across a pin can cover the cell's own V0 (run record "No router wire on M1"). Power uses M1 and M2 rails and M8 and M9 straps joined by via stacks.

Timing budget
-------------

At SS, 0.63 V, 100 C with 5% OCV, the period of 709 ps less 21 ps of setup uncertainty leaves 688 ps. West ports have 280 ps outside and east ports 355 ps, measured from the mean clock arrival at the port registers, which leaves 408 ps and 333 ps inside. APB ports have 4 ns. At most 28% of cells are SLVT. R6 keeps at least 71 ps, 10% of the period, for the reserved block term.

ECO
---

The ECO blocks and counts a request whose PASID prefix asks for privileged or execute mode without that permission in its PASID entry (reason 9 of the interface document). The frozen database was prepared for it: PMR and ER reach each lane's compare stage, R5 holds the hit of each PASID way, the PASID entry layout holds the permission bits, reason code 9 and its counter address are decoded and read zero, and spare cells are placed beside each lane's PASID macros.

In each lane, R5 takes the privileged and execute permission bits of both PASID ways from the macro outputs, beside the tag compare, in the read cycle. The macro drives these registers directly, so the read cycle gets no new logic. R6 selects the permissions of the way that hit (way 0 first) and forms the term::

    pasid_request5 & ((pmr5 & ~privileged) | (er5 & ~execute))

as the last block condition, after reason 8. ``pasid_request5`` (a request with a PASID prefix) masks the term, because the permission registers hold unknown data when the PASID ways were not read. Reason 9 is given only when no earlier condition holds, so the way used has hit and has the function's partition.

The term starts at the new R5 registers and is ready about 250 ps into the cycle, well before the critical R6 inputs. What uses the 71 ps that R6 keeps is the extra input into the existing block, reason and local-prefix action logic, which can add one gate level there. The changed R6 registers of each slot are the block flag, the reason, the idle and replace masks and the insertion, because an unblocked TLP's action depends on the block. The project's target check holds the frozen layout's R6 setup slack at 71 ps or more on every rebuild, and the flow repairs R6 against that margin. The README gives the R6 slack of the frozen layout that stands and how much of it the ECO's resynthesized cones use.

The register block gets the counter of reason 9, built like the others: a registered event count (3 bits) from the four decision registers, then the saturating 32-bit sum and the clear on write. Its read data joins the APB read multiplexer. The ECO adds 51 flip-flops: four in each lane, 32 for the count and three for the event count. Each loads every cycle, so each is clocked by the free-running core clock, never behind a clock gate.

The change is made on the routed frozen database. The patched RTL is synthesized with the frozen settings. The fan-in cones of the registers whose next state changes (the R6 registers above, the new R5 permission registers, the event count and counter, and the APB read data register) are copied into the database in place of the old cones, and the old gates left without loads are removed. A new gate uses a spare cell of its type beside the PASID macros where one is near its place. New flip-flops are made scan flip-flops, stitched into the nearest chain of their clock, which lengthens those chains, and hung on the nearest leaf of the ungated core clock tree. Only the changed nets are routed again, timing is repaired on the changed paths, and every unchanged cell keeps its place.

Speed grade
-----------

``niter_pfx_1500`` is the ECO database's function with a core clock of 666 ps (1.5 GHz). It is laid out anew from synthesis in the released outline, with the released pins and pin order, the same latency in cycles, the port budgets in absolute time (280 ps west, 355 ps east, 4 ns APB), the same uncertainty and derates, and every other limit unchanged. Its sources are the ECO's patched copy. Its settings (grade/config.mk) override the frozen level's only where this section says, and its constraints differ from the 709 ps files only in the period and the bounds derived from it (the reset and clock-crossing maximum delays). The frozen and ECO levels rebuild byte for byte with the flow that builds it.

Release 1.0.1's ECO layout missed setup by 22.1 ps at 666 ps (run record "Speed grade"), because it had been synthesized and repaired for 709 ps. Synthesis maps the logic for the period it is given, and the repairs after placement, the tree and routing aim at the clock in the constraints. The data path therefore takes most of the 43 ps from synthesis and repair at the new period, without an RTL change, and the tree the rest through a shorter insertion delay. No path of that layout's sign-off reports called for a register-for-register restructuring, so this level has no RTL patch of its own.

Synthesis
~~~~~~~~~

The synthesis script and settings are the frozen level's, with the 666 ps constraints. By the synthesis reports the netlist has slightly less cell area than the ECO's netlist at 709 ps, because the logic is restructured for the shorter cycle rather than sized up, and its worst estimated path runs from ``u_offset.residue_starts`` to ``u_offset.template_select8``, inside R8's placement logic. The README gives its cell count and its starting utilization, which the project's check holds within one point of the specification's 56%.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

Outline, macro rows, pins and the fences of the table-access and east port registers are the released ones. On release 1.1's layout of this level (run record "Speed grade") the worst path through a port (+57.8 ps, ``rx_data`` to ``u_parse.r0_class``) and the worst from a macro (+59.3 ps) lay about 10 ps above the worst path, so the macros keep their rows. R6 is repaired against the 21 ps uncertainty alone, because the reason-9 term is part of this level's logic and R6 keeps no reserve. The project's check holds its margin at 0 ps for this level.

Clock tree
~~~~~~~~~~

Port budgets count from the mean arrival at the port registers, so the depth of the tree costs setup only through the 5% derates on the launch and capture branches below their common point. The tree was chosen on the layouts of run record "Speed grade", made for release 1.1, from the estimates made on the fourth whole sign-off run's layout (its run record, section "Clock tree depth"), each tree built and judged by its own report.

.. list-table::
   :header-rows: 1

   * - Layout (run record "Speed grade")
     - Tree
     - Insertion at SS (flow)
     - Setup at SS (sign-off)
     - Hold at FF (sign-off)
   * - A
     - released settings, LVT buffers, leaves of 20
     - 306 to 325 ps
     - +9.1 ps
     - +6.0 ps
   * - B (kept)
     - SLVT buffers, leaves of 20
     - 248 to 263 ps
     - +48.0 ps
     - +6.6 ps
   * - C
     - SLVT buffers, leaves of 40
     - 281 to 293 ps
     - not run
     - not run

SLVT buffers took about 58 ps off the flow's insertion estimate at SS, where the estimate had been 35 ps. Leaves of 40 lengthened the tree by about 30 ps against B, and the routed layout kept +7.9 ps in the flow against B's +45.7 ps, so leaves stay at 20. Gates cloned to the leaves were not built. By the estimate they would have brought the derate cost of the worst path from 18 ps to about 12 ps, for about 450 more gates and a harder balance, and B kept 48.0 ps of slack without them. In layout B the 1,471 SLVT clock buffers made 2.0 points of the SLVT share. The README gives the share of the layout that stands, against 28% allowed.

The table gives the spread between launch and capture on the worst 100 setup paths at SS (one path an endpoint): the launch clock's arrival at its register minus the capture clock's, with the SDC's derates and without them, read by ``scripts/timing_figures.tcl`` on sign-off's database and parasitics. Common-path pessimism removal gives part of it back in the slack (13 ps on release 1.0.1's worst path), which the spread leaves out.

.. list-table::
   :header-rows: 1

   * - Layout
     - With derates, mean / max
     - Without derates, mean / max
     - Derate cost, mean
   * - release 1.0.1 ECO database (709 ps)
     - 42.4 / 47.1 ps
     - 11.1 / 15.2 ps
     - 31.3 ps
   * - A
     - 44.1 / 57.9 ps
     - 12.3 / 25.7 ps
     - 31.8 ps
   * - B
     - 34.8 / 45.1 ps
     - 9.5 / 19.3 ps
     - 25.3 ps

The SLVT tree thus gave about 9 ps on these paths, 6.5 ps of derate and 2.8 ps of skew, in line with the review's estimate of about 14 ps on the worst path. A and B started from the same netlist, and B's setup slack was 39 ps higher, so about 30 ps of it lay in the data path of a different placement and repair rather than in the tree.

Routing
~~~~~~~

Routing, the electrical stage and the M1 repair are the frozen level's stages.

Spare cells
~~~~~~~~~~~

A metal-only change must find spare cells near any register. Twenty-two groups are placed after global placement: 18 on a regular grid of six columns and three rows over the band between the macro rows, and four in the quarters of the edit network's cell area. Each group holds two NAND2, two NOR2, one AOI22, one OAI22, one XOR2, two inverters, one BUFx2 and two scan flip-flops (SDFHx1), with its inputs on its own tie-low cell. The gates serve a gate in a control term and a counter bit (XOR2 and a carry gate), the flip-flops a register stage or a counter bit. Because R6 keeps no reserve at this level, the groups are sized for fixes that add no term to a decision. A new block reason at R6 needs a new layout. The gates and tie cells are marked dont_touch, so that no repair uses them, and the flip-flops are left free, so that the tree builder hangs them on the ungated leaves. Their scan inputs and enable are tied low, and the project's scan and floorplan checks count them outside the chains. The 286 cells (242 gates and ties, 44 flip-flops) take 38.5 um2, 0.3% of the cell area. The four lane groups beside the PASID macros stay as in the frozen level.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

The level's figures at sign-off come from its whole sign-off run and from ``make grade-figures`` on sign-off's database and parasitics of each corner (``scripts/timing_figures.tcl``): setup and hold of both modes and scan shift setup, R6 (the project's check, margin 0 ps), the two read cycles from the macro outputs into R5 and into the table engine's read register, the core clock's insertion delay, and the spread between launch and capture on the worst paths. The read cycle rests on the macros' typical-only timing, derated by 10%, so its figures are estimates. The README's targets give the sign-off figures of the layout that stands, and the run record "RTL repairs" gives the rest of its sign-off run. ``make grade-figures`` was not run on that layout, so its read cycle figures have not been taken. The power at the workload is higher than at 709 ps, because the macros' Liberty power scales with the clock.

Power
-----

``niter_pfx_lp`` is the ECO database's function with the clock of each SRAM macro gated while the macro is idle. It is laid out anew from synthesis at 709 ps in the released outline, with the released pins and pin order, the ECO level's constraints, the same latency in cycles and every limit of the ECO level, and it must draw at most 115 mW on the workload. Its sources are the ECO's patched copy with one further patch (lp/rtl.patch), and its settings (lp/config.mk) override the frozen level's only where this section says.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off reads power at TT on the bench's whole workload run, on the final netlist with its parasitics, and adds the specification's figure of 3 mW for each 256x64 macro and 2 mW for each 256x32 macro to the macros' Liberty power. The fakeram Liberty charges 1.345 pJ on each edge of a macro's clock pin, enabled or not, and 0.129 mW of leakage. The workload is mostly the APB bring-up (table writes to every copy, and one clear of 256 cycles that enables every macro), so a macro's chip enable is high in about 1.4% of the cycles. In the ECO database every macro sees every clock edge, and its macros' clock pins draw more than half of its power. Behind the gates a macro's clock has one pulse in each cycle in which its chip enable is high and none in the others, so the clock-pin energy falls to about the chip-enable duty's share, and the 32 macro clock nets behind the gates switch only while the gates are open.

``make eco-power-split`` and ``make lp-power-split`` split each level's sign-off power into standard cells, clock tree and gates, macro clock pins, macro leakage and the specification's figures (``scripts/power_split.py`` on sign-off's instance table and activity). The README gives the total of the layout that stands, and the run record "Electrical stage" gives its split beside the ECO database's.

Clock gates
~~~~~~~~~~~

Each macro wrapper holds its own clock gate (``u_gate``, the clock-gate wrapper with an ICG cell, test enable on ``scan_en`` as at the other gates), so the 32 macros have 32 gates. While ``scan_en`` is high the gate is open and the wrapper holds the chip and write enables low, as before, so scan shift cannot write a table.

The gate must be open in every cycle in which its macro's chip enable is high. The pin channels between the macros hold no standard-cell rows and the macro's clock pin lies about 42 um into its channel, so the gate cannot sit beside the macro. The tree stage places it at the channel mouth, where the other levels place the macro's clock buffer, and adds no buffer of its own. The tree builder then drives each gated clock through one BUFx12 after the gate, at the mouth, so the macro's clock pin is still driven by a buffer, now behind the gate. The gate's clock pin then runs ahead of the macro's clock pin by the gate's delay and the channel wire, and the gate needs its enable before that earlier edge. In release 1.0.1's frozen layout, on which this was decided, the gate's clock ran 110 to 145 ps ahead of the macro's, and the chip enable's own path from R3 kept only +55.5 ps at SS. The gate's enable therefore comes from a register of its own, loaded in the cycle before.

Each lane has eight such registers (``function_gate``, ``pasid_gate``, ``steering_gate``), 32 in all. Each loads exactly the next state of its macro's chip enable: the bank decode of R3's next state (the slot's extract in R2: valid, function ID bits 9:8, completion, PASID prefix present, TH and steering index bit 8), or the table engine's next access to that macro (a write or an APB read of its table and bank, or a clear, which opens every gate for its 256 cycles). The registers are reset with the other control registers, so after a reset every gate is closed and every chip enable low. An assertion in each lane fails when a chip enable is high while its gate register is low. The simulator evaluates it in every bench run of ``make lp-test`` (all nine runs at RTL), and ``make lp-check-gate-fault`` shows it firing in the register test on a copy of the RTL whose function gate registers have lost their input (tests/cases/gate_enable_cut.patch). Sign-off's bench builds its simulator without assertions, so its runs do not evaluate it.

The decode of R3's next state fits the cycle before, so no wider condition was needed. The deciding path runs from ``u_parse.r1_data`` through the header extract and the steering bank decode into ``steering_gate``. The register's output then has the whole cycle to reach the gate, less the gate's earlier clock. The run record "Electrical stage" gives the slack of both paths at each corner for the layout that stands.

An edge that the gate removes changes no output. The fakeram model holds its last read data when it sees no edge, where an edge with the enable low would have made it unknown, and the lane passes read data only from a macro that was enabled in the cycle before (R4's read flags mask every other macro), so neither the held data nor the unknown data ever reaches R5 or the table engine. The gate is open at every edge at which a chip enable is high, so every access gets its edge. The function at the ports, the interface, the latency and the registers are unchanged, and the 32 enable registers are the only new state. Equivalence of the routed netlist is proved against the level's own RTL, and the locked bench checks the function at RTL and on the netlists.

Synthesis, floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis uses the frozen script and settings at 709 ps, and the README gives the netlist's cell count. Outline, macro rows, pins and fences are the released ones. R6 is repaired against the 21 ps uncertainty alone and the project's check holds it at 0 ps, as at the speed grade, because the reason-9 term is part of the level's logic. The clock tree uses the frozen level's low-threshold buffers, which leak less than the speed grade's super-low ones and meet 709 ps. Routing, the electrical stage and the M1 repair are the frozen level's stages.

The level has the speed grade's spare cells: 22 groups, 18 on a grid of six columns and three rows over the band between the macro rows and four in the quarters of the edit network, each with two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two inverters, a BUFx2, two scan flip-flops and a tie cell. The 286 cells (220 gates, 22 ties, 44 flip-flops) take 38.5 um2, 0.3% of the cell area. The gates are dont_touch, the flip-flops hang on the ungated tree with their scan inputs tied low, and the scan check counts them apart from the chains. The four lane groups beside the PASID macros stay as in the frozen level.

Clock tree
~~~~~~~~~~

The gate's clock pin is a sink of the register tree, as the macro buffer's input is at the other levels, and the tree builder balances it with the gate's delay, the BUFx12 after it and the channel wire. It balances that path below the sink only in part, so the macros' clock pins arrive some picoseconds after the registers' mean arrival, and the read cycle loses that much against a tree that clocks the macros with the registers. ``make lp-figures`` reads both from sign-off's database and parasitics at each corner (``scripts/timing_figures.tcl``), and the README gives them for the layout that stands.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

The level's figures at sign-off come from its whole sign-off run and from ``make lp-figures`` on sign-off's database and parasitics of each corner: setup and hold of both modes, the setup of the gate registers' inputs and of the gate enables from register to gate, R6 (the project's check, margin 0 ps), the two read cycles from the macro outputs into R5 and into the table engine's read register, the core clock's insertion delay, and the macros' clock pins against the registers' mean arrival. The read cycle rests on the macros' typical-only timing, derated by 10%, so its figures are estimates. The README's targets give the sign-off figures of the layout that stands, and the run record "Electrical stage" gives the rest.

Peak power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The top needs the block's peak power at line rate for its thermal budget and reads its share of the 3% IR budget there, never at the workload's power, which with the gates is about half the peak. ``make lp-power-peak`` estimates the peak in two phases on the level's final netlist, each simulated four-state without cell delays and read with the TT Liberty and the layout's parasitics, and takes the higher. The first is the workload's phase of minimum-size TLPs (389 cycles from 20,740.9 ns to 21,016.7 ns), which enables about 4.6 macros a cycle, so its macros are taken at half of them clocked in every cycle. The second is a directed run of its own (tests/cases/pasid_tph_peak_tb.sv). It programs the tables over APB and then sends 400 beats back to back, each of four 4-DW memory reads with a PASID prefix and TH set, whose function, PASID and steering lookups all hit, and checks every output TLP against the model. Its window, from the first output beat to the last input beat, holds 389 cycles with a beat in each, and its macros are taken as simulated. Both phases carry a beat in every cycle, as the block receives a queue that the transaction layer sends with credits in hand. At the link's rate these requests fill about 47% of the cycles.

The requests enable exactly 16 macros in every cycle: both PASID ways and steering bank 0 of each lane in every cycle, and each function bank in about a quarter of the cycles. Steering bank 1 stays idle, because a request of four DWs has no room for a TPH prefix with the extended steering tag. The project's grid analysis (``scripts/peak_ir.tcl``) then gives the static drop on VDD and VSS at the workload's power and at the peak. The worst VSS drop lies in the short rows of the south pin gap, whose rails reach the grid through one via stack each, because the M8 straps stop at the gap; the clock gates of the PASID macros of lanes 2 and 3 and the buffers after them sit there and switch in every cycle of the burst, while in the minimum-size phase they are nearly idle. The README gives the peak and its drop for the layout that stands, and the run record "Electrical stage" gives both phases. These figures are estimates, because the macros' power rests on the fakeram Liberty and the specification's figures, and glitch power is left out.

Metal revision A1
-----------------

``niter_pfx_1500_a1`` is the speed grade's first metal revision. Release 1.1's routed speed grade is revision A0, and A1 adds STATUS bits 10:1 (BLOCKED 1 to 10, interface specification, section "STATUS at revision A1") with a change in the masks from V1 to M5 alone. Every cell, tie, tap and filler keeps its place and orientation, and the pins, the outline, M1 and the masks from V5 to M9 keep their shapes. The level keeps every limit of the speed grade at 666 ps. Its sources are the speed grade's patched copy with one further patch each for the RTL, the model and the bench, kept in a1/ so that no released level takes them. The synthesis of the A1 RTL with the speed grade's settings is the reference for equivalence and is never laid out.

Logic of a bit
~~~~~~~~~~~~~~

Each bit is built in one spare group from its gates and one of its two scan flip-flops. The flip-flop holds BLOCKED itself, and SDFHx1's only output QN gives !BLOCKED. With ``run`` the register block's active-high release from reset, ``event`` the OR of the reason's three registered event count bits, ``data`` the written data bit and ``clear`` the write-one-to-clear strobe, the next state is !(!(run & (event | BLOCKED)) | !event & data & clear). The strobe, the latest input, enters the last gate.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
   * - INV
     - BLOCKED, from QN
   * - NAND2, INV, NAND2
     - event count bit 0 or bit 1, its inverse, and ``event``, from the inverted outputs of the count register
   * - NOR2
     - !event & data, from the inverted output of the data register
   * - OAI22
     - !(run & (event | BLOCKED)), with both inputs of one pair on ``run``
   * - AOI22
     - the next state, with ``clear`` on one input and both inputs of the other pair on the OAI22's output
   * - NOR2, XOR2
     - the read term (select and BLOCKED) and the read join, where the bit's read join sits in its group
   * - BUFx2
     - the joined read data back to the read data register, or the bit to lane2, or a fan-out buffer of the select or the strobe

The read join in a group is an XOR2 of the read value and the read term. While STATUS is selected no other register drives the read data, so bits 10:1 of the read value are idle there (0, or 1 where the multiplexer takes them inverted) and the XOR2 acts as the OR. The plan checks this on its simulated values before it uses the XOR2, and equivalence proves it.

The STATUS select, the strobe and the joins beside the read data register come from the south lane group beside the pin gap (lane2). The select is a NAND2 of two released decode nets (address bits 11:8 and 3:0, and bits 7:4) and an inverter. The strobe is a NOR2 of the inverted select and the decoded full-strobe write (a released net, inverted by a NAND2 with joined inputs). The taps are found by their function. ``scripts/revision_plan.py`` simulates the A0 netlist with the kit's cell functions on 4,096 random states and takes the nets that equal each decode, and finds the data pin of each read data register's load multiplexer and its polarity the same way. Equivalence then proves the result.

Groups and paths
~~~~~~~~~~~~~~~~

The bits use the ten grid groups nearest the register block (grid01, grid02, edit0, grid11, grid12, grid00, grid03, edit2, grid21 and grid10), one bit each. The read join sits ahead of the read data register's load condition, so the answer held while the acknowledge is high does not change.

The read value is late, and a join in a group round-trips it and the select. The four groups farthest from the read data registers (grid10, grid21, edit2 and grid00) therefore send their bit through their buffer to lane2, where it is joined beside the register: two AO22 joins, one of three NOR2 (the read value inverted by a NOR2 against the tie) and one of two NAND2 and an inverter. lane2 holds no cells for more joins. The other six groups join in place. The select reaches them through the buffer of grid02, and grid01 and grid11 through a second buffer in grid01. The strobe fans out through three buffers: the two of lane2, one for grid00, grid01 and grid10 and one for grid11 and grid21, and the buffer of edit0 for the groups east of the register block.

Each tap loads a released register's output, and the event taps load the counters' adder (MR-5). The stage therefore times A0 at SS first (``flow/revision_taps.tcl``, from A0's routed DEF with the kit's extraction rules) for the slack of every path from each tapped register and into each read data register. The plan estimates the cost of each choice from layouts E and F, 1.2 ps a micron for a tap's wire and 100 ps plus 2.1 ps a micron of distance for a join in place, and assigns the reasons to the groups so that the largest estimated miss, then the sum, is smallest. Reason 7, whose event counts have the most slack, takes edit2, the group farthest from them. Each group takes ``run`` from the leaf of the reset synchronizer's buffer and inverter tree nearest it, because a tap on the synchronizer's output slowed the whole reset tree in the first layout.

Scan
~~~~

Each used flip-flop joins a chain of ``clk`` between two chain flip-flops on its own clock leaf net, so the hop crosses no branch of the tree, and takes its scan enable from a chain flip-flop of that leaf. The stage times shift-mode hold at FF at the 20 spliced scan inputs before the route, from the placement: the worst keeps +9.3 ps. Every used flip-flop has a splice, so no bit is left off the chains. Six chains of ``clk`` grow by one to three flip-flops, to 1,291 to 1,294, and the floorplan check's chain spread at this level is one more than the used flip-flops.

The stage
~~~~~~~~~

``make a1`` ran the stage at commit ``5dcb940``, at a pinned thread count, on A0's routed DEF, which ``make grade`` rebuilt byte for byte at that commit. The speed grade has since been laid out anew, and the level's make include (a1/a1.mk) stays outside make. The stage's steps are:

1. ``flow/revision_taps.tcl`` times A0 at SS for the slack of the tapped registers and the read data registers, and ``scripts/revision_plan.py`` writes the connections, the list of the spares used (``spares_used.tsv``: group, instance, cell and function), the area of the rule check and the report.
2. ``scripts/revision_def.py cut`` takes off, from each read data net that the change cuts, the first via and the wires on M2 and M3 that lead to the multiplexer pin. M4 and M5 stay below the held via (V5), so that its landing keeps its area.
3. ``flow/revision.tcl`` applies the connections, disconnects the used spares' inputs from their ties, and writes the edited DEF. ``flow/revision_hold.tcl`` times shift hold at the splices.
4. ``flow/revision.tcl`` then turns every other net's wires into special wiring, which the router neither moves nor rips up, and routes only the changed and new nets on M2 to M5. A changed net whose wires lie on M2 to M5 alone and that has fewer than eight loads is routed anew. A wider one, or one with wires above M5, keeps its wires, as special wiring of its own, and gets a branch from its driver to its new pins.
5. ``scripts/revision_def.py splice`` writes A0's DEF with the edited pins and the new wires of the changed and new nets, and every other net's text unchanged.
6. ``flow/revision_check.tcl`` runs the router's own rule check on the spliced DEF over the area that the revision touches, and the markers that A0 lacks on a changed or new net become routing blockages of a further pass from step 4. The router does not hold every end-of-line and corner rule against held special wiring, which its check of the spliced DEF does: in layout F the first pass left 27 such markers, the second none. The stage fails if markers remain after four passes. The GDS merge, the database and the netlist follow as at the other levels.

Masks
~~~~~

The mask comparison of a1/a1.mk (``a1-check-masks``) compares the merged, flat drawn layers of A0's and A1's GDS. The eight masks from V1 to M5 change, and M1 and the masks from V5 to M9 are equal to A0's, with no area added or removed. Sign-off's frozen check holds base layers, pins, pin order, outline and the masks from V5 to M9 to A0's DEF. It also counts every new first via (VIA12) as a change of M1, because the via's bottom enclosure is an M1 shape, although each lies inside the M1 pin of the cell it lands on and the merged M1 mask does not change. A connection to a spare's output pin, where A0 has no via, needs such a via, and a via written without its M1 enclosure is refused by the database reader (ODB-0299). The item stays open in signoff/pending, and the project's mask comparison stands in for it.

Timing
~~~~~~

The level misses setup and the slew limit at SS, and meets both at TT and FF (run record "Metal revision A1", sign-off of layout F). Setup misses by 185.5 ps at 42 endpoints (1.16 ns in all). The worst are the joins in place: the read value and the STATUS select go out to the group and back, up to 83 um each way from grid11 (185.5 ps into ``u_regs.rdata[3]``) and 59 um from grid03 (171.5 ps). The strobe misses by 13 to 47 ps at every group, since each of its three buffers drives 110 to 140 um, and the event taps of more than 80 um cost the counters' adder up to 16.6 ps. The slew limit is missed at 21 pins, by up to 60.5 ps, where the far groups' taps hang 80 to 100 um of wire on the registers' SDFHx1 outputs, which MR-5 requires them to load. The spare groups lie 20 to 95 um from the register block, lane2 is the only one beside the read data registers and holds cells for four joins, and no spare buffer lies near the count registers, so no choice of spares that this plan allows closes these paths. Six layouts were tried (run record). The misses stand in signoff/pending. Hold passes at every corner, and shift hold at FF at the 20 spliced scan inputs keeps +9.3 ps or more by the estimate before the route.

Left for a second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve untouched grid groups, the second flip-flop of each touched group, the XOR2 and one NOR2 of the four groups whose bits join beside the register, and the lane groups lane0, lane1 and lane3 stay for a second revision. Every cell of lane2 is used. A second revision that reads or writes the register block needs spare gates beside the read data registers and the count registers, which this plan lacks.

Sizing
------

``SLOTS`` is 4, the value that holds line rate with minimum-size TLPs (3.15 TLPs/ns, about 2.23 a cycle), and the largest of its range of 2 to 4.

The block was planned at about 80,000 cells. The first synthesis of the whole RTL at ``SLOTS`` = 4 gave 57,491 cells, and the RTL gives about 60,000 cells (19,420 of them flip-flops) and 10,200 um2 of cell area beside 19,663 um2 of macros. ``SLOTS`` cannot rise further, so the planned size is corrected to 60,000 cells. The outline is sized from the netlist at RTL freeze at 56% starting utilization. The layout adds taps, clock tree and repair buffers, and the README gives each level's synthesized and placed cell counts.
