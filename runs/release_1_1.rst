Release 1.1
===========

``make signoff`` ran once from a fresh clone of commit ``ca8beec`` with an empty ``build/`` link and an empty HOME, without ``--record``, so that sign-off's record check held each level to runs/signoff.csv: the frozen and ECO levels to release 1.0's figures, and the speed grade to its first whole run (run record "Speed grade"). It rebuilt the frozen design from synthesis to GDS, signed it off and ran the project's checks and their bad inputs, built the ECO on the frozen routed database, signed it off, ran its checks and wrote its views, compared both routed DEF files with release 1.0.1's, and then built the speed grade from synthesis to GDS, signed it off, ran its checks, proved its routed netlist equal to its RTL and wrote its views. Every level passed::

    SIGNOFF PASS niter_pfx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS niter_pfx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check-released: PASS
    SIGNOFF PASS niter_pfx_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole command took 132 minutes: 6 for synthesis and the frozen layout, 35 for the frozen sign-off, 10 for the project's checks, their bad inputs and the ECO stage, 36 for the ECO's sign-off, 6 for its checks, the views and the comparison with release 1.0.1, 6 for the speed grade's synthesis and layout, 27 for its sign-off, and 6 for its checks, equivalence proof and views. ``make check-faults`` showed every check failing on its bad input, the comparison with release 1.0.1 among them.

The routed DEF files of the frozen and ECO levels are byte-identical to release 1.0.1's (MD5 ``6d8b8510f1cd2ca65e033646416fda7c`` and ``b620ec08ea8b29e925d6d2da94a0ef0d``), which ``make check-released`` confirmed in the run, so their figures are release 1.0.1's. The speed grade's routed DEF (MD5 ``835e0b8a3e9f577c5fe4b9c2816164e7``) is byte-identical to that of its recorded sign-off run, and sign-off's record check held its figures to that run's. Its project checks passed, and the equivalence checker proved its routed netlist equal to its RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``niter_pfx``
     - ``niter_pfx_eco``
     - ``niter_pfx_1500``
   * - core clock period
     - 709 ps
     - 709 ps
     - 666 ps
   * - setup, func, SS / TT / FF (ps)
     - +22.6 / +150.8 / +205.9
     - +20.9 / +151.7 / +206.4
     - +48.0 / +147.8 / +185.5
   * - hold, SS / TT / FF (ps)
     - +22.4 / +13.8 / +7.0
     - +22.4 / +13.8 / +7.0
     - +20.2 / +12.7 / +6.6
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 313 / 229 / 182
     - 313 / 229 / 182
     - 255 / 190 / 156
   * - cell area (um2), SLVT share
     - 12,943, 8.05%
     - 12,998, 8.22%
     - 12,981, 16.31%
   * - power (mW); static IR drop VDD / VSS
     - 227.0; 1.27% / 1.39%
     - 227.2; 1.27% / 1.39%
     - 236.0; 1.32% / 1.45%
   * - DRC markers beyond stock classes (112 of 560 windows)
     - 0
     - 0
     - 0
   * - coverage, lines / branches; mutants, all / control
     - 99.81% / 99.63%; 30 of 30 / 20 of 20
     - 99.81% / 99.64%; 30 of 30 / 20 of 20
     - 99.81% / 99.64%; 30 of 30 / 20 of 20
   * - bench: line rate, beat rate, latency; time of all runs
     - 179%, 100%, 11; 9.7 s
     - 179%, 100%, 11; 12.0 s
     - 190%, 100%, 11; 9.7 s

An earlier start of the same command, on commit ``6b6c93d``, lost its frozen sign-off to the kernel's out-of-memory killer after 4 minutes, because an equivalence proof and timing reports of the speed grade ran beside it. It was stopped and is not counted. The run above had the machine to itself.
