CI time
=======

CI took 40 to 54 minutes on a clean checkout before this change, against an aim of 30. Timing the layout part alone on the frozen layout (``--only`` with the layout checks of CI, 8 threads for the flow) showed where the time went::

    PASS  placement    4 of 4 items passed, 33 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  macros       11 of 11 items passed, 136 s
    PASS  slack        42 of 42 items passed, 366 s
    PASS  routing      6 of 6 items passed, 535 s
    PASS  constrained  19 of 19 items passed, 2404 s
    PASS  exceptions   3 of 3 items passed, 2404 s
    PASS  sdc          21 of 21 items passed, 2405 s

The sdc, constrained and exceptions checks share one audit of every path in both modes with propagated clocks and parasitics, and it took 40 minutes. CI already ran sign-off's early check on the placed DEF, which judges the same three checks with ideal clocks in about 4 minutes, and which is where CI must find an unconstrained endpoint or a constraint that matches nothing. The layout run of CI now leaves the three checks to the early run, and the whole sign-off still judges them on the routed layout. The rest of CI was a sequence, though its parts are independent: the source checks (mutants take about 6 to 20 minutes, depending on the load) do not need the layout. CI now runs four jobs at a time: the frozen source checks, the ECO's source checks, the frozen flow with its early, floorplan, target and equivalence checks and its layout run, and the ECO stage with the same checks, its frozen comparison and its own layout run. The two layout runs go one after the other, because each checks routing in tiles side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Result
   * - clean checkout, frozen level only, before the change
     - ``2d5d225``
     - 40 min
     - pass
   * - clean checkout, both levels, beside the release sign-off run
     - ``c530188``
     - stopped at 21 min
     - every check that finished passed; the kernel stopped the two parallel routing checks for lack of memory, as CI's processes were marked to go first
   * - clean checkout, both levels, alone on the machine, empty HOME (``.ci/run``)
     - ``b3fb523``
     - 24 min 26 s
     - pass: frozen source checks (mutants 4 minutes), ECO source checks, both flows, early runs, floorplan, target and equivalence checks, the frozen comparison and both layout runs
   * - clean checkout, both levels, alone on the machine, empty HOME (``.ci/run``), on a host that ran the bench about twice as long
     - ``12fc874``
     - 32 min 33 s
     - pass: the same parts as above (mutants 5 minutes)
   * - the same, release 1.0.1
     - ``2859eb1``
     - 28 min 35 s
     - pass: the same parts (mutants 6 minutes); routed DEFs of both levels as in the release 1.0.1 run
   * - clean checkout, three levels, alone on the machine, empty HOME (``.ci/run``), release 1.1
     - ``ca8beec``
     - 40 min 8 s
     - pass: the parts above, and the speed grade's source checks, its flow to GDS, early run, floorplan, target and equivalence checks and its layout run with the frozen comparison of pins and outline (mutants 5 minutes); routed DEFs of all three levels as in the release 1.1 run
   * - clean checkout, four levels, empty HOME (``.ci/run``), beside a DRC run of 3 threads and a power analysis of 4 threads
     - ``26384ea``
     - 56 min 40 s
     - pass: the parts above, and the low-power part's source checks, its flow to GDS, early run, floorplan, target and equivalence checks and its layout run with the frozen comparison of pins and outline, after the speed grade's; routed DEFs of all four levels as in the runs of main (the low-power part's ``ede6a311``)
   * - clean checkout, five levels, alone on the machine, empty HOME (``.ci/run``)
     - ``b847b54``
     - 78 min 44 s
     - pass: the parts above, and the metal revision's source checks, its stage on the speed grade's rebuilt layout (two route passes, 40 markers then none), floorplan and scan check with the list of spares, mask comparison, ten minutes of the equivalence checker (no answer, open as signoff/pending lists), early run and layout run with the frozen comparison (open: frozen M1 and setup, as listed); routed DEFs of all five levels as on main (the metal revision's ``356b16d3``)
   * - clean checkout, five levels, empty HOME (``.ci/run``), layout F of the metal revision, beside the level's timing figures (2 threads) and its bad-input checks in the first 25 minutes
     - ``4e2d1db``
     - 77 min 46 s
     - pass: the same parts, with the revision's stage at layout F (its slack step, two route passes, 27 markers then none) and the equivalence checker proving the revision (EQUIVALENT) in place of the ten minutes without an answer; routed DEFs of all five levels as on main (A1 ``5578a10c``, and the four released ones as in their releases)
   * - clean checkout, four levels after the RTL repairs, empty HOME (``.ci/run``), beside the low-power part's whole sign-off and its power analysis
     - ``5182e7d``
     - 88 min 58 s
     - pass: the frozen and patched source checks, the directed bench tops, the four levels' flows to GDS with their early, floorplan, target and equivalence checks and layout runs, the ECO's frozen comparison; routed DEF files of all four levels as in their recorded sign-off runs (signoff/layouts.md5). An earlier clean run of ``a2d951e`` failed in 23 minutes on the low-power part's gate assertion in sign-off's resets run (run record "RTL repairs")
   * - clean checkout, four levels with the electrical stage, empty HOME (``.ci/run``), beside the end of the low-power part's whole sign-off, its power analysis and its timing figures; an earlier start beside that sign-off's heaviest checks was stopped by the machine running out of memory, and its time is not counted
     - ``45a1b55``
     - 103 min 7 s
     - pass: the same parts; routed DEF files of all four levels as in signoff/layouts.md5
