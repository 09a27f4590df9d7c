Extra mutant draws
==================

Sign-off's default draw of mutants is caught 30 of 30 over all modules and 20 of 20 in control logic at both levels. Three further draws were made to find logic that the bench does not check: seed 2 on the frozen sources, and seed 3 on the frozen and on the ECO sources. The survivors of the first runs got new tasks in existing bench runs, or a stated reason. Every draw was then repeated on the bench that holds all those tasks, one run at a time with six threads, each into its own folder::

   signoff run signoff/niter_pfx.toml --only mutants --seed 2 -j 6 --out build/signoff/mut_s2
   signoff run signoff/niter_pfx.toml --only mutants --seed 3 -j 6 --out build/signoff/mut_s3
   make eco-source
   signoff run signoff/niter_pfx_eco.toml --only mutants --seed 3 -j 6 --out build/signoff/eco_mut_s3
   signoff run signoff/niter_pfx.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/default
   signoff run signoff/niter_pfx_eco.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/eco_default

The first runs of the three extra draws used the same commands with four threads. The two seed-3 draws hold the same mutants, numbered alike except 21, 26 and 30, which the ECO draw numbers 22, 27 and 31. The bars are 26 of the 30 mutants over all modules and 14 of the 20 in control logic. Seed 3 fell below the first bar, with eight survivors over all modules and three in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, first run
     - Control, first run
     - All, rerun
     - Control, rerun
   * - frozen, seed 2
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20
   * - frozen, seed 3
     - 22 of 30
     - 17 of 20
     - 28 of 30
     - 20 of 20
   * - ECO, seed 3
     - 22 of 30
     - 17 of 20
     - 28 of 30
     - 20 of 20
   * - frozen, default
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - ECO, default
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20

After the test of a ``presetn`` cut of a waiting write gained its nine rounds (below), the three extra draws ran once more on that bench (commit ``79f63eb``), three at a time with five threads each, into their own folders (``mut_s2``, ``mut_s3``, ``eco_mut_s3``). Each gave the rerun column above: 29 of 30 and 20 of 20 for seed 2 with survivor 13, and 28 of 30 and 20 of 20 for seed 3 at both levels with survivors 18 and 30 (31 in the ECO draw). Mutant 107 of seed 2 failed in ``resets`` again.

Survivors and their answers
---------------------------

Each test is a task in an existing run. The rerun column names the run that the mutant failed in the rerun, and the task is the one whose check gave the run's first error. Seed 3 rows hold for both levels: the ECO draw failed each mutant in the same run with the same first error.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - What it changes
     - Test or reason
     - Rerun
   * - seed 2: 21
     - ``pfx_offset.sv:343``, one select term of the offset shifter stuck at 0
     - input DW 10 of the fourth start of a beat is not moved by 16, so it is lost when a residue of 12 DWs and four insertions push that start a whole beat on
     - ``review_long_residue``: three beats of four inserted 4-DW reads, then a beat of four inserted TLPs whose last starts at DW 9 or 10
     - caught in ``review``
   * - seed 2: 107
     - ``pfx_apb.sv:64``, the address and data registers of the APB side loaded outside the start of a request
     - a request that waits behind a cut-off access and is itself cut off by ``presetn`` can be taken by the core with the address and data that the bus carries in the reset
     - ``apb_reset_cuts_waiting_write``, from the interface's rule for an access cut off by ``presetn`` (below)
     - caught in ``resets``
   * - seed 2: 13
     - ``pfx_reset_sync.sv:11``, first stage of the APB reset synchronizer stuck at 0
     - the APB side is released on the first ``pclk`` edge after ``presetn`` rises instead of the second
     - allowed by the interface (Resets), below
     - survivor
   * - seed 3: 4
     - ``pfx_walk.sv:84``, four-DW header term of the walk at DW 2 stuck at 0
     - a four-DW header that ends after its third DW is not malformed
     - ``case_short_headers``: a four-DW header one DW short behind 0 to 6 prefixes, from every start position. ``case_prefix_walk``, every start and prefix count in every slot, fails it too
     - caught in ``cases``
   * - seed 3: 21 (ECO: 22)
     - ``pfx_parse.sv:304``, one header position of one slot stuck at 0
     - slot 3 finds no header for its start at DW 4 behind two prefixes, looks up function 0 and blocks with reason 2
     - ``case_walk_layouts``: every header position from every start of slots 1 to 3. ``case_prefix_walk`` fails it too
     - caught in ``cases``
   * - seed 3: 26 (ECO: 27)
     - ``pfx_walk.sv:55``, end-to-end count term for two local prefixes and one end-to-end prefix at DW 6 stuck at 0
     - the TLP counts no end-to-end prefix, so an egress with MAX_E2E 0 does not block it
     - ``case_walk_layouts``: every prefix layout from every start of slot 0, each toward a strip port whose MAX_E2E equals its end-to-end count (passes) or is one below it (blocks)
     - caught in ``cases``
   * - seed 3: 7
     - ``pfx_egress_buffer.sv:108``, the second write of a cycle into buffer entry 3 stuck at 0
     - the second output beat of a cycle is lost when it falls in entry 3
     - ``case_buffer_pairs``: six bursts of 15 back-to-back beats of four insertions from an empty block, whose second beats of a cycle fall on all 16 entries
     - caught in ``cases``
   * - seed 3: 12
     - ``pfx_credit.sv:23``, bit 1 of the free buffer entries stuck at 0 in the output budget
     - with the crossbar's credits withheld, ingress credits stop with 14 beats in the buffer instead of 15
     - ``case_withheld_budget``: after ``rst_n`` without crossbar credits, 16 one-beat TLPs are queued and exactly 15 must be taken in, since the budget rule C + F >= 2(N + 1) returns the last credit at F = 2
     - caught in ``cases``
   * - seed 3: 15
     - ``pfx_reset_sync.sv:11``, second stage of the APB reset synchronizer without its reset
     - the APB side enters reset one ``pclk`` edge after ``presetn`` falls instead of at once, so an answer can still be given in the reset
     - the interface's rule (Resets) that the APB answer is low from the first ``pclk`` edge of ``presetn``, checked at every ``pclk`` edge of every run
     - caught in ``resets``
   * - seed 3: 97
     - ``pfx_table_engine.sv:124``, ``armed`` inverted in the waiting term
     - a waiting table command is never counted as starved, so credits never stop for it
     - ``registers_write_under_lookups``: a table write under 600 beats with a lookup in every cycle must complete while beats are still queued
     - caught in ``registers``
   * - seed 3: 106
     - ``pfx_table_engine.sv:125``, ``served`` stuck at 0
     - the wait count is never cleared when a command or clear row is served, so waits add up over commands and credits stop after 32 waiting cycles in total
     - ``registers_credits_between_commands`` (below)
     - caught in ``registers``
   * - seed 3: 107
     - ``pfx_table_engine.sv:56``, ``armed`` stuck at 1 in the read of copy 3
     - a read command of copy 3 is carried out during a clear, on the row being cleared
     - ``registers_read_in_clear``: a read command written during a clear, from each copy, must complete after the clear with the cleared entry
     - caught in ``registers``
   * - seed 3: 18
     - ``pfx_offset.sv:165``, the room term of the starts rule for entry 0 stuck at 0
     - acts only when a deferred start follows a residue that holds ``SLOTS`` starts
     - no known input reaches it, and no proof (below)
     - survivor
   * - seed 3: 30 (ECO: 31)
     - ``pfx_offset.sv:183``, ``present7[2]`` stuck at 1 in a bound term
     - acts only on an entry behind an absent entry 2
     - no input reaches it (below)
     - survivor

Credits between table commands
------------------------------

The interface (Credits) returns an ingress credit in each cycle in which its conditions hold, and in no other. One of them is that no table command or clear row has waited 32 cycles. Mutant 106 breaks that rule: it stops credits after 32 waiting cycles summed over every command since the reset, although no single command has waited that long.

``registers_credits_between_commands`` sends 1,500 beats with every egress in pass mode. Each beat carries one 3-DW read, except that every 25th beat is the second beat of a 20-DW write and holds no start, so a table command waits at most 24 cycles. Table writes to an unused function entry follow one another over the APB while the beats flow, 13 of them in the frozen level's run. With no DW inserted or removed, each input beat leaves as exactly one output beat and the egress buffer stays empty, so F = 16. The bench's crossbar keeps at least 32 credits with the block. The budget rules then reduce to N < 15, where N is the credits returned less the beats placed, which the test counts at the pins in the middle of each cycle. A cycle without a credit while N is below 14, one below the rule's bound, fails the test. The test also fails if its traffic held a lookup in 32 cycles in a row or if fewer than six writes went out under it.

On the design the run sees N at 14 in every cycle with a credit and at 15 in every cycle without one. With the mutant the first cycle without a credit comes at N = 13::

   ERROR 49888.221 ns: no ingress credit with 13 beats reserved, 56 crossbar credits held and no table command waiting 32 cycles

Mutant 97 fails this check too, after ``registers_write_under_lookups`` has failed it. The task adds about 1.1 us of simulated time to ``registers``.

Survivors with a stated reason
------------------------------

Seed 2, mutant 13. While ``presetn`` is low both synchronizer stages are set. Let p1, p2 and p3 be the ``pclk`` edges after ``presetn`` rises. In the design the first stage falls at p1 and the APB reset at p2, so the APB side's registers are held at p1 and p2 and act from p3. In the mutant the first stage is always 0 and the APB reset, still set at once, falls at p1, so the APB side acts from p2. A requester that starts its setup phase after p1 has its access phase sampled at p3 at the earliest, where both act alike. One that starts it before p1 has its access phase sampled at p2: the design starts the request at p3 and the mutant at p2, so the access completes one ``pclk`` cycle sooner with the same result. The request is held low at p2 either way, so the core side takes nothing early. The interface (Resets) releases the APB side's reset within two ``pclk`` edges, and its APB ports fix no number of wait states, so no test can fail the mutant.

Seed 3, mutant 18. The term belongs to entry 0 and holds only while ``closing_first[0]`` does, that is, when the beat in R7 begins with a deferred start and the residue holds ``SLOTS`` starts. The case for its being unreachable is an induction over beats. A deferred start in beat Q comes from the last start of the beat P before it, at DW 14 or 15, and that TLP runs on past DW 15, so no later start follows it in P. P then holds at most ``SLOTS`` - 1 other starts of its own, plus its own deferred start from the beat before, entry 0 at DW 0 or 1. The residue in front of P is under 16 DWs and leaves in P's output beat A. If entry 0 of P stays in beat A too, the residue after P holds at most ``SLOTS`` - 1 starts, so ``closing_first[0]`` is false for Q. The residue is empty after each reset, which starts the induction. The step that entry 0 stays in beat A unless ``closing_first[0]`` held for P is read from the RTL, not derived: the placement also lets a start's own excess set its position, and the argument does not bound that candidate for entry 0. The argument is informal, no tool has checked it, and sign-off's proof did not decide the mutant within its time. The plan (Offset, shifters and residue) reports a search of the placement rule over about 14,000 beats with a deferred start that found no such sequence, and calls it a search, not a proof. So neither the argument nor the search is a proof. They are the stated reason, and the mutant stays a survivor.

Seed 3, mutant 30. A start is deferred only from DW 14 or 15, so it is the last start of its beat, and entry 2 (slot 1) is absent only when entries 3 and 4 are absent too. The term that the mutant forces feeds only the bounds of entries 2 to 4, and every use of a bound is gated by the entry's own presence. No input reaches a difference, but this rests on invariants that span R1 to R7, and sign-off's proof did not finish within its time.

The rule for mutant 107
-----------------------

The interface states that a request cut off by ``presetn`` is carried out as it was made or not at all, and that no access is carried out with values that the bus carried after ``presetn`` fell. The mutant reloads the APB side's address and data registers at every ``pclk`` edge without a start. That is seen only when the core takes a request after ``presetn`` has fallen, within the two ``clk`` edges that the reset takes to reach the core, and after a ``pclk`` edge has passed. The core takes a request then only when an earlier request, itself cut off, finishes at that moment.

``apb_reset_cuts_waiting_write`` builds that case. A read command waits behind a clear and is cut off by ``presetn``. After the reset a write of EGRESS_POLICY 1 waits behind it and is cut off by a second ``presetn``, 0.3 ns before a ``pclk`` edge, while the requester drives a write of EGRESS_POLICY 2 on the bus. The bench places the edge in the last two ``clk`` cycles before the core takes the waiting write, from the handshake's cycle count (265 ``clk`` edges after the first one behind the clear's request, a figure of the design, not of the interface) and up to 15 lookups during the clear. The test then requires EGRESS_POLICY 2 to keep its value, EGRESS_POLICY 1 to hold its old or its new value, and TABLE_DATA to hold the cleared entry read by the first command. With the mutant EGRESS_POLICY 2 read 0x721, the value on the bus.

Aimed once at the count of 265, the test reached the mutant only if the design's count was 265 or 266. The ``resets`` run was made with the mutant in the RTL (the ``start`` condition of the address and data registers inverted, as sign-off draws it) and the bench's constant set to each of 259 to 271 in turn. Aimed once, it failed at 264 and 265 and passed at the others, so a clear or handshake one cycle shorter or two longer would have left the design passing and the mutant unseen. The task now runs nine rounds, aimed from four ``clk`` cycles before the count to four after it. With the nine rounds the run failed from 261 to 269 and passed at 259, 260, 270 and 271, so the test reaches the mutant for any count within four cycles of the design's. On the design every round passes, at both levels. These runs called the simulator directly, outside sign-off, on the frozen RTL, with the mutation in a scratch copy of ``pfx_apb.sv`` and the constant, and for the single aim the number of rounds, in scratch copies of the bench; the rounds add about 5.5 us of simulated time to ``resets``.

Bench and coverage
------------------

The default draws ran with sign-off's design, bench and coverage checks on the same bench. The simulation time is sign-off's figure for all runs of the level. The lines and branches that no run reaches are the counter saturation branch of the registers, which needs 2^32 events. The workload run gave a line rate of 179%, a beat rate of 100% and a worst latency of 11 cycles at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Simulation (s)
     - Lines
     - Branches
   * - frozen
     - 8 of 8 runs pass
     - 8.7
     - 1,051 of 1,053 (99.81%)
     - 268 of 269 (99.63%)
   * - ECO
     - 9 of 9 runs pass
     - 8.6
     - 1,055 of 1,057 (99.81%)
     - 273 of 274 (99.64%)

What was not checked
--------------------

Mutants 13, 18 and 30 (31 in the ECO draw) remain survivors. The task named for each caught mutant is the one that gave its run's first error. Later tasks of the same run may fail it too, and were not traced. The ECO's ``permissions`` run gained no task. The kill of mutant 107 needs the design's count to lie within four cycles of the bench's constant, as the test's comment says. The new tasks were first run on the RTL only; sign-off's gatesim check in the release 1.0.1 run then ran every bench run, these tasks included, on the synthesized and the routed netlist of both levels (run record "Release 1.0.1").
