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

Not run
-------

The DRC deck ran on its sample of 112 of the die's 560 windows. The repair names its two cells from a report, so a change of the netlist or of the placement needs a new list; the route stage and the repair stage stop on any marker that the router knows, but only sign-off's DRC sees this rule.
