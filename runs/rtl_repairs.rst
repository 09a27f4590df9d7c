RTL repairs
===========

Four defects of the RTL that every level shares were found at the ports of the released levels. Each was mended at its cause in the RTL, and where they shared it, in the reference model, the bench and the interface specification, and each got a test that fails on the sources before the repair (commit ``5dcb940``) and passes after it. Because the RTL changed, the frozen design was laid out anew from synthesis, the ECO stage ran again on its routed database, and the speed grade and the low-power part were laid out anew from the patched sources. Each level then had a whole sign-off run with ``--record``. The latency of requirement 7 was measured again with a back-to-back insertion burst, which the latency goal had never seen.

Defects
-------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair
     - Test, before and after
   * - A memory read behind an extended TPH prefix (end-to-end type 0000b) was blocked with reason 3, and a prefix of the reserved type 0010b passed as extended TPH.
     - The parser decoded 0010b as the TPH type. The model (``E2E_TPH``), the bench's draw of a reserved type and the interface table carried the same encoding.
     - 0000b is extended TPH and every end-to-end type other than 0000b, 0001b, 1110b and 1111b is reserved, as the PCI Express Base Specification's table "End-End TLP Prefix Types" gives.
     - ``cases``, ``case_extended_tph``. Before: ``extended TPH prefix: egress 1 block 1 reason 3 queue 0, expected egress 1 block 0 reason 0 queue 4``, ``end-to-end type 0010b: egress 1 block 0 reason 0 queue 4, expected egress 1 block 1 reason 3``, and both BLOCK_COUNT 3 checks. After: pass.
   * - A CAS, FetchAdd or Swap with TH set took its steering tag from byte 6, its Tag, and went to queue class 0 instead of 7 in the issue's case.
     - The parser and the model took byte 6 for every request with data.
     - Byte 6 for a memory write only, byte 7 for every other request (section "TPH Rules", table "Location of ST[7:0] in TLP Headers").
     - ``cases``, ``case_atomic_steering``. Before: ``CAS: ... queue 0, expected ... queue 7``, and the same for FetchAdd, Swap and a FetchAdd with a four-DW header. Memory writes with TH keep byte 6 before and after. After: pass.
   * - At ``SLOTS`` = 2, a read command with READ_LANE 2 or 3 never completed, and after 32 cycles the ingress credits stopped until ``rst_n``.
     - The table engine decoded the read and selected its data only for lanes 0 to ``SLOTS`` - 1, so the command stayed armed and ``write_starved`` stayed set.
     - A READ_LANE of ``SLOTS`` or more reads lane 0's copy. At ``SLOTS`` = 4 the comparison is constant and the synthesized logic is unchanged.
     - ``niter_pfx_slots_tb`` at ``SLOTS`` 2 and 3 (``make test-directed``). Before, at 2: ``read command with READ_LANE 2 without traffic: no apb_pready within 500 pclk cycles`` and the same for lane 3 with and without traffic, ``279 beats in over 9500 cycles of traffic, 0 beats and 0 credits in the last 2000`` (five errors; four at 3). After: ``9491 beats in over 9500 cycles of traffic, 2000 beats and 2000 credits in the last 2000``, pass.
   * - A table write cut by ``rst_n`` could reach some lane copies and not others.
     - The core reset synchronizer set its flip-flops asynchronously, and the lanes' table write and clear registers, which drive the macros' write enables, take that reset synchronously at the four corners of the core. A reset tree's spread decided which lanes saw it before the edge.
     - ``pfx_clocked_reset_sync`` samples ``rst_n`` on ``clk`` through two flip-flops at its fall as at its rise, so the core reset begins at an edge and its spread is a timed path within the cycle. ``presetn`` keeps its asynchronous assertion.
     - ``niter_pfx_reset_skew_tb`` (``make test-directed``), lane k's reset delayed by 20 ps x k. Before: ``rst_n at -50 ps: copies old old old new``, ``at -30 ps: copies old old new new``, ``at -10 ps: copies old new new new`` (six errors). After: every copy new at all seven offsets from -100 ps to +50 ps, pass.

The bench's random draw of a reserved end-to-end type now draws 0010b or 3 to 13 in place of 0000b or 3 to 13, since 0000b is no longer reserved.

The core reset sampled on ``clk``
---------------------------------

The core reset now takes hold on the second rising edge of ``clk`` after ``rst_n`` falls, or the third when the fall lands in the first flip-flop's setup window, and the outputs are low from the edge after. Three checks that counted from the old asynchronous assertion moved with it, and the interface, plan and integration notes state the new edges:

* the bench's check that ``tx_valid`` and ``rx_credit`` are low while ``rst_n`` is low now starts at the fourth edge after the fall, and its first judgement after power-up at the fifth edge of the reset,
* the project's reset check (``scripts/reset_x_tb.sv``) judges the core outputs from the third edge after ``rst_n`` first falls. It then passes on 70,102 samples of the ten control outputs, on the RTL and the synthesized netlist, and still fails on the RTL whose ``tx_valid`` register has lost its reset,
* sign-off's bench build starts from random values, and in its ``resets`` run (start seed 7) the lane's assertion that no engine access meets a lookup, and the parser's on the starts of a beat, fired on random state in the first two cycles, before the reset had acted. Seeds 1 and 2 fail the same way. The lane, parser and offset assertions now wait until the reset has been high once, as the egress buffer's did. The gates are for simulation only, and the four synthesized netlists were byte-identical before and after them (frozen ``8b11c9f2``, ECO ``d3c2bfaf``, speed grade ``2192a7a4``, low-power part ``d1faace6``).

The low-power part's own assertion, that no macro is enabled behind a closed gate, fired the same way in its level's ``resets`` run. A clean checkout's ``.ci/run`` failed on it (``pfx_lane.sv:190: Assertion failed`` in ``g_lane[0]``, in the level's source checks), so the level's first whole sign-off run, which had not yet reported its bench, was stopped, and the level's patch now gates the assertion in the same way. Its synthesized netlist stayed byte-identical, so its layout stands, and its whole sign-off was run again.

The reset synchronizer's flip-flops are named as the other synchronizers', so the scan insertion keeps them as plain flip-flops, off the chains, as the asynchronous ones were.

Latency in insertion bursts
---------------------------

The latency goal took its figure from the workload alone, at line rate, where at most 70% of the cycles carry a beat and the backlog drains, so it read 11 and could not fail. The workload now ends with a back-to-back burst: every egress in insert mode, the crossbar returning each credit in the cycle after the beat that used it, and 1,500 four-DW memory reads, four to a beat, with a beat in every cycle in which the transaction layer holds a credit. Its worst latency is 18 cycles, so the goal reads 18 against 11 at every level (sign-off figure ``bench_latency_cycles``), while the design's own bound of 27 cycles is checked and holds::

    NOTE insertion burst of 1500 TLPs: worst latency 18 cycles
    FIGURE latency_cycles 18

Each beat of the burst makes 20 output DWs, 16 of which can leave a cycle, so the backlog grows by four DWs a beat and each further 16 DWs add a cycle. The ingress credit rule bounds the egress buffer, so no beat is lost, but not the backlog. A rule that held the latency at 11 would have to keep the backlog below 16 DWs whatever arrives, and so reserve four DWs for every beat that is in flight or that the transaction layer holds a credit for: at most three such beats. A credit pulse reaches a beat at R6, where the insertion is known, some eight cycles later, so at most three beats in about eight cycles could be credited, 37% of the cycles against the 70% of line rate that requirement 4 asks. No change was made, and the miss stands in signoff/pending, in the README's targets and in the integration notes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Result
   * - ``niter_pfx``
     - synthesis (59,779 cells) and the flow to GDS, 8 threads, about 7 minutes
     - no failing endpoint in the flow's last report, no router marker
   * - ``niter_pfx_eco``
     - the ECO stage on the new frozen routed database, 4 threads, about 3 minutes
     - 909 cells added (815 of the cones and the new registers' buffering, 2 spare cells used), 502 removed, 0 frozen cells moved or resized, 51 new flip-flops, 1,724 nets touched (914 new, 810 frozen nets with changed pins or cells)
   * - ``niter_pfx_1500``
     - synthesis of the ECO's sources at 666 ps and the flow to GDS, 8 threads
     - no failing endpoint, no router marker
   * - ``niter_pfx_lp``
     - synthesis of the patched sources at 709 ps and the flow to GDS, 8 threads
     - no failing endpoint, no router marker

The ECO stage's except list in the level's configuration was written anew from its change record (``make eco-except``), and the ECO wire check's bad input now takes its cut and stub nets by query from the change's new nets, since the names it gave before belonged to the ECO on the old layout. signoff/layouts.md5 holds the routed DEF of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF (MD5)
   * - ``niter_pfx``
     - ``d3a2ce5cdf3d62ac403411f9d9f17bdc``
   * - ``niter_pfx_eco``
     - ``8c75b55c23f206ccf283ff67decbda86``
   * - ``niter_pfx_1500``
     - ``eb5d9cd806d4396a0742c03010c946d1``
   * - ``niter_pfx_lp``
     - ``f62637ec5e89fbb70c4333918830aed3``

Sign-off
--------

Each level had one whole sign-off run with ``--record``, one at a time, which rewrote its rows of runs/signoff.csv: the frozen design 41 minutes, the ECO database 39 (a first start was stopped within minutes, because its frozen comparison still carried the except list of the ECO on the old layout), the speed grade 45 and the low-power part 61, beside a clean checkout's ``.ci/run``. The first three end open on the latency goal alone, and the low-power part fails on slew as well::

    SIGNOFF OPEN niter_pfx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN niter_pfx_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN niter_pfx_1500 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL niter_pfx_lp (not signed off): 27 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record
        fail bench_latency_cycles: 18 (at most 11) [open: 18 cycles against 11, in the workload's back-to-back insertion burst ...]

.. list-table::
   :header-rows: 1

   * - Figure (this run)
     - ``niter_pfx``
     - ``niter_pfx_eco``
     - ``niter_pfx_1500``
     - ``niter_pfx_lp``
   * - setup, func, SS / TT / FF
     - +15.0 ps / +147.3 ps / +201.2 ps
     - +14.7 ps / +146.6 ps / +200.8 ps
     - +9.8 ps / +118.1 ps / +175.2 ps
     - +8.8 ps / +142.3 ps / +195.5 ps
   * - hold, SS / TT / FF
     - +21.7 ps / +12.0 ps / +5.6 ps
     - +21.7 ps / +12.0 ps / +5.1 ps
     - +21.0 ps / +10.4 ps / +6.9 ps
     - +22.2 ps / +12.0 ps / +6.4 ps
   * - setup, shift, SS
     - +372.1 ps
     - +373.9 ps
     - +343.7 ps
     - +345.8 ps
   * - clock arrival at the registers, SS / TT / FF
     - 272 / 198 / 158 ps
     - 272 / 198 / 158 ps
     - 256 / 193 / 160 ps
     - 287 / 210 / 168 ps
   * - clock skew, clock slew, worst port-register offset (ps)
     - 17.2, 33.0, 5.9
     - 52.4, 33.0, 5.8
     - 23.2, 26.5, 5.8
     - 17.8, 30.1, 8.7
   * - placed cells, cell area (um2), registers
     - 72,410, 12,849, 19,420
     - 72,817, 12,900, 19,471
     - 72,465, 12,891, 19,471
     - 75,755, 13,130, 19,503
   * - wire length (um)
     - 923,382
     - 935,545
     - 939,135
     - 962,162
   * - power (mW); static IR drop VDD / VSS
     - 227.4; 1.27% / 1.39%
     - 227.6; 1.27% / 1.39%
     - 236.9; 1.32% / 1.49%
     - 106.9; 0.48% / 0.51%
   * - coverage, lines and branches
     - 99.8% and 99.6%
     - 99.8% and 99.6%
     - 99.8% and 99.6%
     - 99.8% and 99.6%
   * - mutants, all and control
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
   * - bench time, all runs
     - 11.8 s
     - 12.1 s
     - 13.1 s
     - 10.2 s

The low-power part misses the slew limit of 320 ps at SS, in both modes, at nine pins::

    fail slew/func/SS: 9 pins over; worst remap19397/B 0.3499 ns (at most 0.32), _064104_/B 0.3493 ns (at most 0.32)

Eight of them are the OA21x2 loads of one INVx1 (``rebuffer7609``, net ``net7609``), spread over 87 um of the edit network, and the ninth is that inverter's output. The row joined signoff/pending only after the run had read the list, which is why the run says FAIL and not OPEN. The inverter is a leaf of the scan enable's buffer tree, which both of the flow's modes hold constant, so no repair of the flow saw its slew; run record "Electrical stage" gives the cause and the stage that mends it.

The layouts differ from those of release 1.2 in every placed cell, so no figure of the earlier run records carries over to them. Against release 1.2 the frozen design keeps 7.6 ps less setup at SS (+15.0 against +22.6 ps), and its core clock tree is 41 ps shallower at SS (272 against 313 ps). The mutant draw changed with the reset synchronizer's text, and at every level one of its 30 mutants survives: R4's valid register without its reset (``rtl/pfx_beat_register.sv`` line 20, the condition stuck at 0). R3's valid clears in the reset's first cycle and feeds R4 zeros from then on, and the core reset lasts far longer than two cycles whenever ``rst_n`` keeps its 40 ns minimum, so no legal input shows it. A reset of one cycle would, but the interface does not allow it. The control draw catches 20 of 20.

Checks, proofs and views
------------------------

The project's checks passed at every level: the scan shift through all 16 chains (frozen 1,288 or 1,289 flip-flops on each ``clk`` chain, ECO 1,288 to 1,318, speed grade 1,291 or 1,292, low-power part 1,293 or 1,294, 84 on chain 15), the reset check on the RTL, the synthesized and, at the later levels, the final netlist, the targets and the floorplan check, and at the ECO level the except list and the wire ends of the 1,724 touched nets. The equivalence checker proved the routed netlist of each level equal to its RTL (EQUIVALENT). ``make views``, ``make grade-views`` and ``make lp-views`` wrote the hand-off views, each mode and corner in a session of its own. ``make test-directed`` passed on the frozen RTL and, in ``make lp-test``, on the low-power part's, beside the bench's nine runs there. Sign-off's early check passed on each level's placed DEF. ``make check-faults``, run once more after the wire check's bad input was mended, showed each check failing on its bad input: the scan, reset, target and floorplan checks, the ECO's wire-end check, the layout comparison with a moved cell in the frozen, the speed grade's and the low-power part's DEF, the spare flip-flop condition at the speed grade and at the low-power part, and the gate assertion.

Power at line rate
------------------

``make eco-power-peak PEAK_CLOCKED_SHARE=1`` and ``make lp-power-peak`` ran on the repaired layouts, four threads each, the second beside a clean checkout's ``.ci/run``:

.. list-table::
   :header-rows: 1

   * - Figure (project estimate, TT)
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - power at the workload (sign-off)
     - 227.6 mW
     - 106.9 mW
   * - phase of minimum-size TLPs
     - 260.4 mW (46.9 mW of cells, every macro clocked)
     - 199.1 mW
   * - burst of requests with a PASID prefix and TPH
     - 262.1 mW
     - 200.6 mW
   * - static IR drop at the higher phase, VDD / VSS
     - 1.27% / 1.39%
     - 1.27% / 2.43%

The low-power part's worst VSS drop in the burst lies at the clock gate of lane 2's PASID macro in the short rows of the south pin gap, as on release 1.2's layout, and is 0.37 points higher (2.43% against 2.06%), so the top keeps 0.57% of the supply on VSS.

Not run
-------

The further DRC draws beyond sign-off's 112 windows (run record "DRC beyond the sample") and the extra mutant draws (run record "Extra mutant draws") were not repeated on the repaired sources and layouts. The metal revision A1 was not rebuilt, since it belongs to release 1.1's speed grade. The timing figures of the speed grade (``make grade-figures``) were not taken again.
