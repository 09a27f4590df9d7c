Router seeds on the released clock-tree database
================================================

The flow routes with seed 2. Seeds 0 and 1 had left router markers on earlier layouts, while detailed routing still started on M1, so the choice of seed could have hidden a cause. The route stage was therefore run again from the released clock-tree database (``build/pnr/cts.odb`` of release 1.0, identical in content to the one that ``make`` rebuilds from main) with each other seed, with ``make route-trial ROUTE_TRIAL_SEED=N`` on 8 threads. The target copies the database into ``build/route_seedN`` and runs the unchanged route stage there: global route, repair with the routed wires, detailed route from M2 to M7, and the stop on any marker.

.. list-table::
   :header-rows: 1

   * - Seed
     - Violations after each detailed-route iteration
     - Markers left
     - Time (s)
   * - 0
     - 12,352, 3,703, 1,435, 939, 370, 0
     - 0
     - 43
   * - 1
     - 12,352, 3,689, 1,510, 916, 406, 0, then 1 and 0 in the closing passes
     - 0
     - 54
   * - 2 (released)
     - 12,352, 3,711, 1,559, 865, 382, 78, 0
     - 0
     - from the release run
   * - 3
     - 12,352, 3,670, 1,489, 819, 363, 43, 7, 0
     - 0
     - 78

Every seed routes the database clean, so the route no longer rests on a chosen seed, and no flow change followed. The earlier markers (two beside the grid's via stacks with seed 0, a short and an end-of-line fault on M2 with seed 1) came with routing from M1 on other databases, and the cause found for the M1 markers (run record "No router wire on M1") removed that layer from detailed routing. Seed 2 stays, because it gives the released layout. The stage's stop on any marker is unchanged.

The trials were judged on the router's own markers only. Sign-off's DRC, LVS and timing were not run on the trial layouts, and their figures after detailed routing were not compared, since the stage's last timing report still reads global-route parasitics.
