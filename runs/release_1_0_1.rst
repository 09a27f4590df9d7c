Release 1.0.1
=============

``make signoff`` ran once from a fresh clone of commit ``2859eb1`` with an empty ``build/`` link and an empty HOME, on 8 threads for the flow and 4 for the ECO stage, without ``--record``, so that sign-off's record check held both levels to the figures that release 1.0 wrote in runs/signoff.csv. It rebuilt the frozen design from synthesis to GDS, signed it off and ran the project's checks and their bad inputs, then built the ECO on the frozen routed database, signed it off, ran its checks and wrote the hand-off views. Both levels passed::

    SIGNOFF PASS niter_pfx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niter_pfx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole command took 92 minutes: about 5 for synthesis and the frozen layout, 34 for the frozen sign-off, 6 for the project's checks, their bad inputs and the ECO stage, 40 for the ECO's sign-off and 7 for its checks and the views.

Release 1.0.1 changes no RTL, no limit and no layout script's output. Both routed DEF files are byte-identical to those that CI built from a clean checkout of ``12fc874`` (MD5 ``6d8b8510f1cd2ca65e033646416fda7c`` frozen, ``b620ec08ea8b29e925d6d2da94a0ef0d`` ECO). No layout input changed after ``2f92a2d``, whose run of ``make signoff`` found the DEFs byte-identical to release 1.0's, and sign-off's record check passed at both levels against release 1.0's figures, so every layout figure is the same. The bench gained directed cases for mutant survivors of extra draws, and the test of a ``presetn`` cut of a waiting write now aims in nine rounds (run record "Extra mutant draws"). All runs of the bench took 8.7 s at the frozen level and 8.3 s at the ECO level, against 25.8 s and 28.0 s in release 1.0 (run record "Bench time"). ``make signoff`` now also runs the floorplan check at both levels, and at the ECO level the except-list check and the check for wire ends of the touched nets that reach nothing, and ``make check-faults`` shows the last failing on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``niter_pfx``
     - ``niter_pfx_eco``
   * - setup, func, SS / TT / FF (ps)
     - +22.6 / +150.8 / +205.9
     - +20.9 / +151.7 / +206.4
   * - hold, SS / TT / FF (ps)
     - +22.4 / +13.8 / +7.0
     - +22.4 / +13.8 / +7.0
   * - setup, shift, SS (ps)
     - +340.4
     - +338.9
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 313 / 229 / 182
     - 313 / 229 / 182
   * - clock skew, clock slew, worst port-register offset (ps)
     - 17.1, 27.2, 7.3
     - 16.9, 29.0, 7.4
   * - placed cells, cell area (um2), registers
     - 73,694, 12,943, 19,420
     - 74,132, 12,998, 19,471
   * - wire length (um)
     - 927,663
     - 940,459
   * - power (mW), of it macros; static IR drop VDD / VSS
     - 227.0, 213.6; 1.27% / 1.39%
     - 227.2, 213.6; 1.27% / 1.39%
   * - DRC markers beyond stock classes (112 of 560 windows)
     - 0
     - 0
   * - coverage, lines / branches
     - 99.81% / 99.63%
     - 99.81% / 99.64%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - bench: line rate, beat rate, latency; time of all runs
     - 179%, 100%, 11; 8.7 s
     - 179%, 100%, 11; 8.3 s

The power figure holds 13.5 mW of standard cells and 213.6 mW of macros. Sign-off's per-instance table gives the macros 125.6 mW of fakeram Liberty power at the workload (94.2 mW for the 24 of 256x64, 31.4 mW for the 8 of 256x32), and sign-off adds the specification's IR figures of 3 and 2 mW a macro (88 mW). The IR drop is therefore read at 227 mW, where the specification's macro figures alone give 101.5 mW.

Sign-off's gatesim check ran every bench run, the new cases and the nine rounds included, on the synthesized and on the routed netlist of each level, from three random starts and from all ones.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``niter_pfx``
     - ``niter_pfx_eco``
   * - scan shift through every chain
     - pass, 16 chains, 19,408 flip-flops
     - pass, 16 chains, 19,459 flip-flops
   * - no unknown control output after each reset
     - pass on the RTL and the synthesized netlist
     - pass on the patched RTL, the ECO's synthesized netlist and its routed netlist
   * - starting utilization, SLVT share, port-register window, R6
     - pass: 55.99%, 8.05%, 7.3 ps (slow) and 4.8 ps (fast) of 35.5, R6 keeps 144.5 ps against 71
     - pass: SLVT 8.22%, 7.4 ps (slow) and 4.9 ps (fast) of 35.5, R6 keeps 42.9 ps against 0, the block term being in place
   * - floorplan, pins, layers, chains
     - pass
     - pass
   * - except list against the stage's change record
     - not used at this level
     - pass: 51 new registers and 455 removed cells
   * - wire ends of the touched nets
     - not used at this level
     - pass: 0 open of 125,070 ends on 1,730 nets
   * - each check on its bad input (``make check-faults``)
     - scan, reset, target, floorplan and wire-end checks each failed, as they must
     - (run with the frozen level)

Not run
-------

DRC ran on sign-off's sample of 112 of the die's 560 windows at each level; the further seeds of the run record "DRC beyond the sample" ran on release 1.0's layouts, which are the same. The macros' timing rests on typical-only views and their power on the fakeram Liberty, so macro paths, power and IR drop are estimates. The bad inputs were shown for the ECO level's wire-end check only; the scan, reset, target and floorplan checks were shown failing on frozen inputs.
