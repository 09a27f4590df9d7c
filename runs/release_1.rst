Release 1.0: make signoff from a fresh clone
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a fresh clone of commit ``c530188`` with an empty ``build/`` link and an empty HOME, on 8 threads for the flow and 4 for the ECO stage. It rebuilt the frozen design from synthesis to GDS and signed it off, ran the project's checks and their bad inputs, then built the ECO on the frozen routed database, signed it off and ran its checks. Both levels passed::

    SIGNOFF PASS niter_pfx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS niter_pfx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen half, from synthesis to the end of its project checks, took 56 minutes, the frozen sign-off 45 of them. The run wrote both levels' figures to runs/signoff.csv, which later runs are held to, so its record check compared nothing.

While the ECO level's sign-off ran, a layout picture was asked of the ECO folder with ``make picture PNR_DIR=...``, and that target rebuilt a frozen layout in the folder, over the ECO database, 15 minutes into the ECO sign-off. The ECO's project checks and hand-off views that followed read the frozen layout: the target check counted 73,694 cells where the ECO has 74,132. The ECO half was therefore repeated in the same clone: the ECO stage again (it wrote the same change list: 893 cells added, 455 removed), its whole sign-off with ``--record``, its project checks and the views. The repeated ECO half took 41 minutes and passed as the first had. The frozen half was not touched, since its files were written an hour earlier and kept their dates. ``make eco-picture`` now draws the ECO database without a rebuild.

.. image:: release_1_layout.png

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_4 (frozen, hand-listed repair)
     - This run, ``niter_pfx``
     - This run, ``niter_pfx_eco``
   * - setup, func, SS / TT / FF (ps)
     - +22.7 / +157.4 / +217.1
     - +22.6 / +150.8 / +205.9
     - +20.9 / +151.7 / +206.4
   * - hold, SS / TT / FF (ps)
     - +22.4 / +13.9 / +7.2
     - +22.4 / +13.8 / +7.0
     - +22.4 / +13.8 / +7.0
   * - setup, shift, SS (ps)
     - +367.0
     - +340.4
     - +338.9
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 314 / 229 / 182
     - 313 / 229 / 182
     - 313 / 229 / 182
   * - clock skew, clock slew, worst port-register offset (ps)
     - 17.0, 27.7, 6.7
     - 17.1, 27.2, 7.3
     - 16.9, 29.0, 7.4
   * - R6 setup slack, SS (project target check)
     - 138.9
     - 144.5 (at least 71)
     - 42.9 (at least 0)
   * - placed cells, cell area (um2), registers
     - 73,694, 12,943, 19,420
     - 73,694, 12,943, 19,420
     - 74,132, 12,998, 19,471
   * - wire length (um)
     - 929,831
     - 927,663
     - 940,459
   * - power (mW), static IR drop VDD / VSS
     - 227.0, 1.27% / 1.39%
     - 227.0, 1.27% / 1.39%
     - 227.2, 1.27% / 1.39%
   * - DRC markers beyond stock classes (112 of 560 windows)
     - 0 (2 outside the sample)
     - 0
     - 0
   * - coverage, lines / branches
     - 99.8% / 99.6%
     - 99.8% / 99.6%
     - 99.8% / 99.6%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - bench: line rate, beat rate, latency
     - 179%, 100%, 11
     - 179%, 100%, 11
     - 179%, 100%, 11
   * - ECO: cells added, removed, moved, resized; nets rerouted
     - 
     - 
     - 893, 455, 0, 0; 2,353

The frozen level moved from the fourth sign-off run only where routing from M2 changed the wires (run record "No router wire on M1"): setup at TT and FF lost 6.6 and 11.2 ps on an SRAM read path while SS, which binds, lost 0.07 ps, wire length fell 0.2%, and hold at FF lost 0.3 ps. The clock latency of 313 ps that earlier records gave as a TT figure is sign-off's SS figure; TT is 229 ps. The ECO level adds 893 cells and 51 flip-flops on the same outline, pins and latency, and keeps setup at +20.9 ps at SS, 1.8 ps less than the frozen design. At R6 its resynthesized cones took 101.6 ps of the 144.5 ps that the frozen layout held there, more than the 71 ps the specification kept for the block term, and 42.9 ps remain.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``niter_pfx``
     - ``niter_pfx_eco``
   * - scan shift through every chain
     - pass, 16 chains, 19,408 flip-flops
     - pass, 16 chains, 19,459 flip-flops (15 chains of 1,288 to 1,321 on ``clk``)
   * - no unknown control output after each reset
     - pass on the RTL and the synthesized netlist (70,118 samples)
     - pass on the patched RTL, the ECO's synthesized netlist and its routed netlist
   * - starting utilization, SLVT share, port-register window, R6
     - pass: 55.99%, 8.05%, 7.3 ps (slow) and 4.8 ps (fast) of 35.5, R6 keeps 144.5 ps against 71
     - pass: SLVT 8.22%, 7.4 ps (slow) and 4.9 ps (fast) of 35.5, R6 keeps 42.9 ps against 0, the block term now being in place
   * - each check on its bad input (``make check-faults``)
     - scan, reset, target and floorplan checks each failed, as they must
     - not run at this level

Not run
-------

The floorplan check is not part of ``make signoff``; CI runs it on both levels. DRC ran on sign-off's sample of 112 of the die's 560 windows at each level. The macros' timing rests on their typical-only views, so macro paths are estimates.

The 213.6 mW of macro power in sign-off's power figure is the sum of two parts. The per-instance table of the power check gives 125.6 mW of Liberty power for the 32 macros at the workload (94.2 mW for the 24 of 256x64, about 3.9 mW each, and 31.4 mW for the 8 of 256x32), and sign-off adds the specification's IR figures on top (3 mW for each 256x64 and 2 mW for each 256x32, 88 mW in all). The standard cells draw 13.5 mW. The static IR drop of 1.27% and 1.39% is therefore read at 227 mW, while the specification's macro figures alone with the same cells give 101.5 mW. Since a static drop grows with the current, the block's figure counts the macros more heavily than the specification asks, and the 1.73% and 1.61% that it leaves to the top are a lower bound. Power and IR drop remain estimates, because the fakeram Liberty's power is not a real macro's.
