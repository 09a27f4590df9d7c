Third whole sign-off run: R6 margin
===================================

The project's target check, once it extracted with the platform's via resistances as sign-off does, read 66.3 ps of setup slack at the R6 decision registers of the signed-off layout (runs/signoff_2.rst), on the path from ``partition_differs5`` to ``decision6[45]`` of lane 3. The specification keeps at least 71 ps there for the block term of the ECO. The flow now repairs the decision registers against 92 ps of setup uncertainty (the specification's 21 ps and the 71 ps margin), in its own reading of the constraints only. The signed-off constraints are unchanged.

With that change, detailed routing with seed 1 left four markers (a short between two nets and end-of-line faults on M2), and LVS in a sign-off run on that layout found the short. Seeds 2 and 3 routed clean from the same clock-tree database, and the flow now takes seed 2 and stops the route stage when the router leaves any marker. This run judged the layout that the flow of commit ``09103da`` builds (a trial folder and ``make gds`` gave the same routed DEF), and ended::

    SIGNOFF FAIL niter_pfx (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: signoff_3_layout.png

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_2
     - This run
   * - R6 setup slack, SS (project target check; at least 71 ps)
     - 66.3 ps
     - 139.5 ps
   * - setup slack, func, SS / TT / FF (ps)
     - +13.3 / +151.1 / +204.9
     - +22.7 / +157.4 / +217.1
   * - hold slack, func, SS / TT / FF (ps)
     - +24.8 / +14.4 / +7.3
     - +22.4 / +13.9 / +7.2
   * - setup slack, shift, SS (ps)
     - +341.4
     - +367.0
   * - clock latency, skew, worst port-register offset, slew at TT
     - 297 ps, 20.9 ps, 10.6 ps, 29.7 ps
     - 314 ps, 17.0 ps, 6.7 ps, 27.7 ps
   * - placed cells, cell area (um2), SLVT share
     - 73,719, 12,949, 7.5%
     - 73,694, 12,943, 8.1%
   * - hold buffers (clock tree and route stages)
     - 3,460
     - 2,373
   * - static IR drop, VDD / VSS
     - 1.27% / 1.61%
     - 1.27% / 1.39%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 30 of 30 / 20 of 20 (bench with the survivors' tests)
   * - DRC markers beyond the stock classes (112 of 560 windows)
     - 0
     - 2 (V0.M1.AUX.3)

Report lines::

    setup/func/SS pass 0.022718 ns (at least 0), u_edit.u_inplace.excess7[11]$_DFF_P_/QN to u_edit.u_offset.select8[193]$_SDFF_PP0_/D
    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length'
         at (104.30, 85.72) in niter_pfx, (113.62, 46.84) in niter_pfx; stock blocks have none

The two markers sit on the input pins of ``_071469_`` (OAI21x1) and ``_083167_`` (OR2x2), where the router drew a short M1 stub on the pin, with an end patch 7 nm wider than the pin, over the cell's own V0. The router's checker does not know the rule, so the flow did not see it. The markers are listed in signoff/pending. Routing with seed 3 from the same clock-tree database left the same two markers at the same places (sign-off's DRC alone, on that layout), so they follow from the placement of the two cells and their pin access, not from the seed. Moving or resizing the two cells and rerouting their nets, as a scripted stage on the routed database, is the fix to try next. The fourth run (runs/signoff_4.rst) took it.

Not run
-------

The DRC deck ran on its sample of 112 of the die's 560 windows, so markers of the same kind may stand in windows it did not draw. The layout of seed 3 was judged by DRC alone.
