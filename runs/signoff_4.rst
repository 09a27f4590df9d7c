Fourth whole sign-off run: repair stage
=======================================

The third run failed only on two V0.M1.AUX.3 markers on the input pins of ``_071469_`` and ``_083167_`` (runs/signoff_3.rst). A repair stage between routing and finishing now moves the cells that ``REPAIR_CELLS`` names two sites east on the routed database, legalizes, destroys the wires of their seven nets, and routes them again, then stops on any router marker. A trial of the same edit on a copy of the routed database, judged by sign-off's DRC alone, no longer showed the markers. This run judged the layout of the committed flow with that stage (``make gds`` from synthesis, 10.5 minutes on 8 threads, the repair stage about 2 minutes) and ended::

    SIGNOFF PASS niter_pfx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 40 minutes with ``--record``, which wrote runs/signoff.csv.

.. image:: signoff_4_layout.png

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_3
     - This run
   * - DRC markers beyond the stock classes (112 of 560 windows)
     - 2 (V0.M1.AUX.3)
     - 0
   * - setup slack, func, SS / TT / FF (ps)
     - +22.7 / +157.4 / +217.1
     - +22.7 / +157.4 / +217.1
   * - hold slack, func, SS / TT / FF (ps)
     - +22.4 / +13.9 / +7.2
     - +22.4 / +13.9 / +7.2
   * - R6 setup slack, SS (project target check)
     - 139.5 ps
     - 138.9 ps
   * - clock latency, skew, worst port-register offset, slew at TT
     - 314 ps, 17.0 ps, 6.7 ps, 27.7 ps
     - 314 ps, 17.0 ps, 6.7 ps, 27.7 ps
   * - static IR drop, VDD / VSS
     - 1.27% / 1.39%
     - 1.27% / 1.39%
   * - power on the workload, TT
     - 227.0 mW
     - 227.0 mW

The project's checks passed on this layout: scan shift through all 16 chains, no unknown control output after each reset, starting utilization 55.99%, SLVT 8.05% of cells, port registers within 6.7 ps of the mean arrival, R6 138.9 ps, and the floorplan check. The equivalence checker proved the final netlist equal to the RTL, and the hand-off views were written from this layout.

Clock tree depth
----------------

The core clock reached the registers of this run's layout 229 ps after the ``clk`` port at TT and 314 ps at SS (mean arrivals, spread 17 ps). A register sat seven to nine cells below the port. The tree held 268 BUFx12, 1,383 BUFx8 and 27 BUFx4 in LVT, and 31 clock gates. The table gives rising-edge arrivals without derate, averaged over the 19,330 register paths (this run's layout and parasitics, TT and SS).

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Fanout
     - TT (ps)
     - SS (ps)
   * - port driver and 90 um to the root
     - none
     - 1
     - 21
     - 31
   * - root buffer
     - 1
     - 2
     - 30
     - 43
   * - levels 2 and 3
     - 11
     - 2 to 7
     - 61
     - 83
   * - levels 4 to 6 (gates, gated roots, branches)
     - 232
     - 1.5 to 5.7
     - 81
     - 109
   * - levels 7 to 9 and leaf nets
     - 1,465
     - 13 to 15
     - 40
     - 53

Cell delay set the depth. Buffers and gates took 80% of the TT figure, at 25 to 30 ps a level, and the tree's wires 11%. The farthest register lay 246 um from the root, which two M5 stages cover. The levels came from the clock gates. 16,089 registers sat behind 31 gates of 72 to 672 flip-flops, and each gated net had its own tree with a root buffer, a branch level and leaves of at most 20. A gated register was therefore three or four buffers below its gate, and the sixteen egress gates sat at level 4. Ungated registers and macros were balanced to that arrival. The macros did not set the depth. Their branches left the tree at level 5 or 6, and the mouth buffer, a second buffer on each mouth net and 42 um of channel wire took 56 ps at TT.

Estimates for a shallower tree were made on this layout. SLVT clock buffers would save about 24 ps at TT and 35 ps at SS, and raise the SLVT share by 2.3 points. Leaves of 40 sinks (BUFx12 or BUFx16f) would keep a 36 ps slew at SS, under the tree's 50 ps sink limit, and let a gated root drive its 15 leaves directly, which would remove one level. Gates cloned to the leaves (about 450) would leave four levels: a root, an M7 trunk and a branch level of fanout 8, and the leaf. That was estimated at 145 ps at TT and 200 ps at SS in LVT, with each enable fanning out to 15 to 37 gates. Because port budgets count from the mean arrival, the block gains setup only through the derate, which cost 18 ps on this layout's worst SS path and would cost about 12 ps. Hold pessimism would fall by as much, but coarser levels make balancing harder. The clock power (5.2 mW at TT) would barely change, because register pins and wire carried about 90% of the clock load. The speed grade's trees were built from these estimates (run record "Speed grade").

Not run
-------

The DRC deck ran on its sample of 112 of the die's 560 windows. The repair names its two cells from a report, so a change of the netlist or of the placement needs a new list; the route stage and the repair stage stop on any marker that the router knows, but only sign-off's DRC sees this rule.
