Extra mutant draws
==================

Sign-off's default draw of mutants is caught 30 of 30 and 20 of 20 at both levels. Three further draws were made to find logic that the bench does not check: seed 2 on the frozen sources, and seed 3 on the frozen and on the ECO sources. Each was run alone with the sources of its level::

   signoff run signoff/niter_pfx.toml --only mutants --seed 2 -j 4 --out build/signoff/mut_s2
   signoff run signoff/niter_pfx.toml --only mutants --seed 3 -j 4 --out build/signoff/mut_s3
   make eco-source
   signoff run signoff/niter_pfx_eco.toml --only mutants --seed 3 -j 4 --out build/signoff/eco_mut_s3

The two seed-3 draws hold the same mutants, numbered alike except 21, 26 and 30, which the ECO draw numbers 22, 27 and 31. Seed 3 fell below the bar of 26 of 30 with eleven survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, first run
     - Control, first run
     - All, after the new tests
     - Control, after the new tests
   * - frozen, seed 2
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20
   * - frozen, seed 3
     - 22 of 30
     - 17 of 20
     - 27 of 30
     - 19 of 20
   * - ECO, seed 3
     - 22 of 30
     - 17 of 20
     - 27 of 30
     - 19 of 20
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

Survivors and their answers
---------------------------

Each new test is a task in an existing run. After the change each draw was repeated with its own command into a fresh folder, and the rerun column gives the run that caught the mutant. Seed 3 rows hold for both levels, where the ECO draw caught each mutant in the same run.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - What it changes
     - Answer
     - Rerun
   * - seed 2: 21
     - ``pfx_offset.sv:343``, one select term of the offset shifter stuck at 0
     - input DW 10 of the fourth start of a beat is not moved by 16, so it is lost when a residue of 12 DWs and four insertions push that start a whole beat on
     - ``review_long_residue`` in ``review``: three beats of four inserted 4-DW reads, then a beat of four inserted TLPs whose last starts at DW 9 or 10, 16 groups
     - caught in ``review``
   * - seed 2: 107
     - ``pfx_apb.sv:64``, the address and data registers of the APB side loaded outside the start of a request
     - a request that waits behind a cut-off access and is itself cut off by ``presetn`` can be taken by the core with the address and data that the bus carries in the reset
     - rule in the interface (Where requests meet), ``apb_reset_cuts_waiting_write`` in ``resets``
     - caught in ``resets``
   * - seed 2: 13
     - ``pfx_reset_sync.sv:11``, first stage of the APB reset synchronizer stuck at 0
     - the APB side is released on the first ``pclk`` edge after ``presetn`` rises instead of the second
     - allowed by the interface (Resets): the release comes within two ``pclk`` edges, and the only effect at the pins is one wait state fewer (below)
     - survivor
   * - seed 3: 4
     - ``pfx_walk.sv:84``, four-DW header term of the walk at DW 2 stuck at 0
     - a four-DW header that ends after its third DW is not malformed
     - ``case_prefix_walk`` in ``cases``: every slot, start position and count of local and end-to-end prefixes, with the header complete or cut after its third DW
     - caught in ``cases``
   * - seed 3: 21 (ECO: 22)
     - ``pfx_parse.sv:304``, one header position of one slot stuck at 0
     - the slot finds no header for one start position and prefix count
     - ``case_prefix_walk``
     - caught in ``cases``
   * - seed 3: 26 (ECO: 27)
     - ``pfx_walk.sv:55``, end-to-end count term for two local prefixes and one end-to-end prefix at DW 6 stuck at 0
     - the TLP counts no end-to-end prefix, so the egress maximum does not block it
     - ``case_prefix_walk``, which sends each TLP to an egress whose MAX_E2E just allows its count or is one below
     - caught in ``cases``
   * - seed 3: 7
     - ``pfx_egress_buffer.sv:108``, the second write of a cycle into buffer entry 3 stuck at 0
     - the second output beat of a cycle is lost when it falls in entry 3
     - ``review_long_residue`` (two beats a cycle into a buffer with other beats in it)
     - caught in ``review``
   * - seed 3: 15
     - ``pfx_reset_sync.sv:11``, second stage of the APB reset synchronizer without its reset
     - the APB side enters reset one ``pclk`` edge after ``presetn`` falls instead of at once, so an answer can still be given in the reset
     - rule in the interface (Resets), checked at every ``pclk`` edge of every run
     - caught in ``resets``
   * - seed 3: 97
     - ``pfx_table_engine.sv:124``, ``armed`` inverted in the waiting term
     - a waiting table command is never counted as starved, so credits never stop for it
     - ``registers_write_under_lookups`` in ``registers``: a table write under 600 beats with a lookup in every cycle must complete while beats are still queued
     - caught in ``registers``
   * - seed 3: 107
     - ``pfx_table_engine.sv:56``, ``armed`` stuck at 1 in the read of copy 3
     - a read command of copy 3 is carried out during a clear, on the row being cleared
     - ``registers_read_in_clear`` in ``registers``: a read command written during a clear, from each copy, must complete after the clear with the cleared entry
     - caught in ``registers``
   * - seed 3: 18
     - ``pfx_offset.sv:165``, the room term of the starts rule for entry 0 stuck at 0
     - acts only when a deferred start follows a residue that holds ``SLOTS`` starts
     - no input sequence is known to reach it (below)
     - survivor
   * - seed 3: 30 (ECO: 31)
     - ``pfx_offset.sv:183``, ``present7[2]`` stuck at 1 in a bound term
     - acts only on an entry behind an absent entry 2
     - no input reaches it (below)
     - survivor
   * - seed 3: 12
     - ``pfx_credit.sv:23``, bit 1 of the free buffer entries stuck at 0 in the output budget
     - the budget is up to two beats smaller, so a credit can be withheld sooner
     - allowed by the interface (Credits); the workload's figures do not change (below)
     - survivor
   * - seed 3: 106
     - ``pfx_table_engine.sv:125``, ``served`` stuck at 0
     - the wait count of table accesses is never cleared by a served access, so credits stop after 32 waiting cycles in total rather than in a row
     - allowed by the interface (Credits), below
     - survivor

Survivors with a stated reason
------------------------------

Seed 2, mutant 13. While ``presetn`` is low both synchronizer stages are set. Let p1, p2 and p3 be the ``pclk`` edges after ``presetn`` rises. In the design the first stage falls at p1 and the APB reset at p2, so the APB side's registers are held at p1 and p2 and act from p3. In the mutant the first stage is always 0 and the APB reset, still set at once, falls at p1, so the APB side acts from p2. A requester that starts its setup phase after p1 has its access phase sampled at p3 at the earliest, where both act alike. One that starts it before p1 has its access phase sampled at p2: the design starts the request at p3 and the mutant at p2, so the access completes one ``pclk`` cycle sooner with the same result. The request is held low at p2 either way, so the core side takes nothing early. The interface releases the APB side within two ``pclk`` edges and fixes no number of wait states, so no test can fail the mutant.

Seed 3, mutant 18. The compare that the mutant removes belongs to entry 0, the deferred start, as the first start that the starts rule moves. That happens only when a deferred start follows a residue that already holds ``SLOTS`` starts. The plan (Offset, shifters and residue) reports that a search of the placement rule over about 14,000 beats with a deferred start found no such sequence. This is not a proof, so the mutant stays listed.

Seed 3, mutant 30. A start is deferred only from DW 14 or 15, so it is the last start of its beat, and entry 2 (slot 1) is absent only when entries 3 and 4 are absent too. The term that the mutant forces feeds only the bounds of entries 2 to 4, and every use of a bound is gated by the entry's own presence. No input reaches a difference, but sign-off's proof did not finish within its time.

Seed 3, mutants 12 and 106. The interface returns an ingress credit only while the listed conditions hold. It gives conditions for withholding a credit, not a rate at which credits must come. Both mutants withhold credits sooner: 12 on an output budget up to two beats smaller, 106 after 32 waiting cycles of table accesses in total. Neither breaks a rule at the pins. The workload run gave the same figures with each mutant as without (line rate 179%, beat rate 100%, latency 11 cycles).

The rule for mutant 107
-----------------------

The interface now states that a request cut off by ``presetn`` is carried out as it was made or not at all, and that no access is carried out with values that the bus carried after ``presetn`` fell. The mutant reloads the APB side's address and data registers at every ``pclk`` edge without a start. That is seen only when the core takes a request after ``presetn`` has fallen, within the two ``clk`` edges that the reset takes to reach the core, and after a ``pclk`` edge has passed. The core takes a request then only when an earlier request, itself cut off, finishes at that moment.

``apb_reset_cuts_waiting_write`` builds that case. A read command waits behind a clear and is cut off by ``presetn``. After the reset a write of EGRESS_POLICY 1 waits behind it and is cut off by a second ``presetn``, 0.3 ns before a ``pclk`` edge, while the requester drives a write of EGRESS_POLICY 2 on the bus. The bench places the edge in the last two ``clk`` cycles before the core takes the waiting write, from the handshake's fixed cycle count (265 ``clk`` edges after the first one behind the clear's request, a figure of the design, not of the interface) and up to 15 lookups during the clear. The test then requires EGRESS_POLICY 2 to keep its value, EGRESS_POLICY 1 to hold its old or its new value, and TABLE_DATA to hold the cleared entry read by the first command. With the mutant EGRESS_POLICY 2 read 0x721, the value on the bus. If the clear or the handshake changed by one cycle, the test would still pass on the design but might no longer reach the mutant.

Bench time
----------

The new tasks add 2 us to ``cases``, 1 us to ``review``, 4 us to ``registers`` and under 1 us to ``resets`` of simulated time. The wall times below come from the runs' own logs, from a build of the frozen bench outside sign-off before and after the change, four runs at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``workload``
     - 1.11
     - 1.23
   * - ``review``
     - 2.34
     - 2.42
   * - ``next_beat``
     - 2.68
     - 2.94
   * - ``cases``
     - 1.45
     - 1.68
   * - ``registers``
     - 2.31
     - 2.61
   * - ``resets``
     - 3.59
     - 3.62
   * - ``random``, seed 1
     - 1.79
     - 1.86
   * - ``random``, seed 2
     - 1.93
     - 2.11
   * - total
     - 17.2
     - 18.5

``workload``, ``next_beat`` and the ``random`` runs did not change, so their differences show the spread between the two measurements. Sign-off's bench check with the new bench (``--only design,bench``, 4 threads) passed at both levels and took 22.4 s for all runs of the frozen level and 23.7 s for the nine runs of the ECO level, against the 40 s allowed.

What was not checked
--------------------

Mutants 13, 18, 30, 12 and 106 remain survivors. The ECO's ``permissions`` run gained no task. The kill of mutant 107 rests on the cycle count above, as the test's comment says. The new tasks ran on the RTL of both levels only: coverage and the gate-level simulation of the netlists were not run with them.
