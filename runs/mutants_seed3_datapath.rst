Mutants of the seed 3 draw in the datapath
==========================================

A second draw of mutants on the frozen level, ``signoff run signoff/niter_pfx.toml --only mutants --seed 3 -j 4``, caught 22 of the 30 mutants drawn over all modules, where the bar is 26::

    FAIL  mutants      1 of 2 items passed, 576 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)

Seven of the eight survivors lie in the datapath: the prefix walk and its slot selects, the offset shifter, the egress buffer and the credit budget. This record covers those seven. The eighth, in the APB reset synchronizer, and the three survivors of the control draw, in the table engine, are not treated here.

Five of the seven change an output under legal traffic that the bench did not send. Each now has a directed case in the ``cases`` run, checked by the scoreboard against the reference model, and the credit case by a count of its own. The walk and header cases sweep every start position of every slot, so they also cover the neighbours of the drawn terms. The remaining two, both in the offset shifter, change no output under the interface's stream rules.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Mutant
     - Change
     - Traffic that shows it
     - Test or reason
   * - 4
     - The walk from DW 2 no longer sees a four-DW header one DW behind the start.
     - A TLP at DW 2 with one prefix and a four-DW header that ends after its third DW passes, where it is malformed (reason 1).
     - ``case_short_headers`` in ``cases``: four-DW headers one DW short, behind 0 to 6 prefixes, from every start position.
   * - 7
     - The egress buffer never stores beat B in entry 3.
     - The second output beat of a cycle lands on entry 3, and the entry later sends an old beat. The insertion bursts of ``cases`` and ``review`` put beat B on 7 of the 16 entries, never on entry 3.
     - ``case_buffer_pairs`` in ``cases``: six bursts of 15 back-to-back beats of four insertions. Each burst makes three B beats, five entries apart, so the 18 cover all 16 entries from any starting entry.
   * - 12
     - The output budget C + F loses 2 whenever bit 1 of the free entry count F is set.
     - With the crossbar's credits withheld, ingress credits stop with 14 beats in the buffer instead of 15.
     - ``case_withheld_budget`` in ``cases``: after ``rst_n`` without crossbar credits, 16 one-beat TLPs are queued and exactly 15 must be taken in. The credit rule (Niter-PFX specification, Egress buffer and credits) returns the last credit at F = 2.
   * - 21
     - Slot 3 with its start at DW 4 and two prefixes loses its header select.
     - The header reads as zero, so function 0 is looked up and the TLP blocks with reason 2 instead of passing. The steering case reaches slot 3 only with one prefix.
     - ``case_walk_layouts`` in ``cases``: every header position from every start of slots 1 to 3.
   * - 26
     - The walk from DW 6 counts no end-to-end prefix behind two local prefixes and one end-to-end prefix.
     - Toward an egress port with MAX_E2E 0 the TLP passes instead of blocking with reason 4. No fixed policy of the bench had MAX_E2E 0.
     - ``case_walk_layouts`` in ``cases``: all 15 layouts from every start of slot 0, each toward a strip port whose MAX_E2E equals its end-to-end count (passes) and one below it (blocks).
   * - 18
     - The term of the shifter for a deferred start behind a residue of four starts is lost.
     - None: the term cannot hold.
     - Stays a survivor. Reason below.
   * - 30
     - The excess of entry 2 counts in the bounds of later entries while entry 2 is absent.
     - None: no later entry is present then.
     - Stays a survivor. Reason below.

Mutant 18 is the term ``closing_first[0]``, a residue that holds ``SLOTS`` starts when the beat in R7 begins with a deferred start. In the mutated netlist the term has ``packed7[0]``, a constant zero, so it is entry 0's. It never holds. A deferred start in beat Q comes from the last start of the beat P before it, at DW 14 or 15, whose first local prefix is stripped. Only an unblocked TLP gets that action (Niter-PFX specification, Lookup), so the TLP is not malformed and runs on past DW 15. No later start can follow it in P, because a TLP occupies consecutive DWs from its start to its end (Niter-PFX interface, Stream format). So P holds at most three other slots and its own deferred start, entry 0, at DW 0 or 1. Entry 0 is placed at the offset, which is below 16, or at DW 1, so it stays in output beat A unless the starts rule moves it. That rule moves it only when ``closing_first[0]`` held for P. The residue takes only starts placed at 16 or beyond, so after P it holds at most three starts. The residue is empty after each reset, so by induction the term never holds. The specification reports this from a search of the placement rule, and the argument covers every sequence.

Mutant 30 holds ``present7[2]`` at 1 in the bound of entry e (e from 2 to 4) against entry 2's excess. ``beyond[e]`` is used only together with ``present7[e]``. Entry e present means slot e-1 has a start, and so does slot 1, because starts take slots in order of position (Niter-PFX specification, Pipeline). Slot 1 is then absent from R7 only when its start is deferred, at DW 14 or 15, and then no later slot exists in the beat, as for mutant 18. So while the mutated term differs, ``beyond[e]`` is not used, and no output changes. Both proofs rest on invariants that span R1 to R7, which the draw's proof did not decide in its time limit.

The draw repeated with the new cases, ``signoff run signoff/niter_pfx.toml --only mutants --seed 3 -j 4``, caught all five::

    PASS  mutants      2 of 2 items passed, 452 s
            note: survivor 15 (all): rtl/pfx_reset_sync.sv:11: u_apb_reset_sync.stage2 is never reset
            note: survivor 18 (all): rtl/pfx_offset.sv:165: ... in the logic of u_edit.u_offset.shift_hot
            note: survivor 30 (all): rtl/pfx_offset.sv:183: ... in the logic of u_edit.u_offset.beyond

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - seed 3, all modules
     - 22 of 30
     - 27 of 30
   * - seed 3, control logic
     - 17 of 20
     - 17 of 20
   * - ``cases`` run (simulated time, wall time in the mutant check)
     - 31 us, 1.43 s
     - 33 us, 1.60 s

The default draw still catches every mutant, with the bench and the design checks passing (``--only design,bench,mutants``): 30 of 30 and 20 of 20. The ECO level's bench, which is the testbench with its patch applied, passes every run with the new cases (``signoff run signoff/niter_pfx_eco.toml --only design,bench``). The new cases add about 2,500 cycles to the ``cases`` run. All bench runs took 21.6 s together in the default run and 20.6 s at the ECO level, on a shared machine, against 40 s allowed.
