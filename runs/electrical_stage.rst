Electrical stage
================

The low-power part's whole sign-off after the RTL repairs failed the slew limit of 320 ps at SS, in both modes, at nine pins (run record "RTL repairs")::

    fail slew/func/SS: 9 pins over; worst remap19397/B 0.3499 ns (at most 0.32), _064104_/B 0.3493 ns (at most 0.32)

The level had passed the limit at release 1.2. This record gives the cause, the stage added to the flow for it, the layouts it changed and the sign-off runs that followed.

Cause
-----

The nine pins are the output of one INVx1 (``rebuffer7609``) and the B inputs of the eight OA21x2 gates that it drives, spread over 87 um of the edit network. Tracing the net's drivers back on the routed database gives ``scan_en``: the inverter is a leaf of the scan enable's buffer tree (``scan_en``, ``input12141``, ``rebuffer7702``, ``rebuffer7653``, ``rebuffer7227``, ``rebuffer7602``, ``rebuffer7609``). Both of the flow's modes hold ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in ``shift``, so the timer gives the whole tree no transition. On the routed database, with the wires extracted by the kit's rules, the flow's timer read the inverter's input at 9 ps and the loads at 83 ps, and counted no pin over a limit. With the case analysis taken off ``scan_en`` it read the same nine pins over the limit, from 374.4 to 386.6 ps, and no other. No repair of the flow, at placement, after the tree or at routing, had seen these slews, while sign-off's electrical check reads every net.

Run record "RTL repairs" put the miss down to the route stage repairing on global-route parasitics with a detailed wire longer than the estimate. That was not the cause: with the case analysis in place, even the extracted routed wires showed nothing.

The other levels' routed databases, read the same way:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins over 320 ps at SS, scan enable timed as a signal (flow's timer, extracted wires)
     - Sign-off's worst slew at SS (run record "RTL repairs")
   * - ``niter_pfx``
     - 10, up to 322.5 ps, the loads of ``rebuffer6494`` in the scan enable's tree
     - 309.9 ps at ``rebuffer6568/A``, within the limit
   * - ``niter_pfx_1500``
     - 0, worst 250.3 ps
     - 242.9 ps
   * - ``niter_pfx_lp``
     - 9, up to 386.6 ps
     - 349.9 ps, 9 pins over

The flow's timer reads these pins 4 to 11% higher than sign-off does, so the frozen level's ten pins pass at sign-off and would be repaired by the flow.

The stage
---------

``flow/electrical.tcl`` is a stage between ``route`` and the M1 repair (``make electrical``), and ``flow/limits.tcl`` holds what it shares with the ECO stage. On the routed database it:

#. times ``scan_en`` as a signal in both modes, having read back by query the level each mode held it at,
#. extracts the wires with the kit's rules and reads the result into the timer,
#. counts the pins over a slew, capacitance or fanout limit in each of the four scenes from the timer's lists of violators (a report per round and scene in the layout folder); a list that is empty where the timer counts violations stops the stage,
#. while any pin is over a limit, for at most ``ELECTRICAL_ROUNDS`` = 3 rounds, runs ``repair_design`` with ``ELECTRICAL_MARGIN`` = 5% of each limit in hand, legalizes only the cells that it added or resized, compares every cell (master, place, orientation) and every net's pins with the state before the round, takes up the wires of each net that changed or touches a changed cell, and routes them again (incremental global route, detailed route, the router's finishing pass); a router marker stops the stage,
#. stops if pins remain over a limit after the last round, and otherwise restores the modes' case analysis and writes ``electrical.odb``, from which the M1 repair starts.

Where nothing is over a limit the stage changes nothing. The ECO stage may not change a frozen cell, so it does not repair: after its route and fill it makes the same reading and stops on any pin over a limit.

Layouts
-------

The new stage and helper are inputs of every layout stage, so each level was laid out again from the floorplan with 8 threads (the ECO stage with 4). Every stage before the new one rebuilt byte for byte: each level's routed DEF before the stage is the one of the last layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Electrical stage
     - Final DEF (MD5)
   * - ``niter_pfx``
     - round 1: 10 pins over; ``rebuffer6494`` INVx1 from regular to super-low threshold, 2 nets routed again. Round 2: none over; worst 269.3 ps
     - ``4eebfd0bd12de94769f36b0e7b545713`` (new)
   * - ``niter_pfx_eco``
     - the ECO stage on the new frozen database: 908 cells added, 502 removed, 0 frozen cells moved or resized, 51 new flip-flops, 1,722 nets touched (913 new); its check found no pin over a limit, worst 269.3 ps
     - ``91e82f1f38c2a26d7d4c5741dce15bce`` (new)
   * - ``niter_pfx_1500``
     - round 1: none over, worst 250.3 ps; nothing changed
     - ``eb5d9cd806d4396a0742c03010c946d1``, the DEF of its last whole sign-off run
   * - ``niter_pfx_lp``
     - round 1: 9 pins over; ``rebuffer7322`` INVx1 to super-low and ``rebuffer7609`` INVx1 to low threshold, one BUFx2 added (``load_slew28682``), 5 nets touched, 3 of them with wires taken up and routed again. Round 2: none over; worst 276.7 ps
     - ``6ee968fd87610bf6a5b1c2354bab997c`` (new)

The ECO stage's except list still matched its change record (``make eco-except-check``: 51 new registers, 502 removed cells), so it was not rewritten. signoff/layouts.md5 holds the four DEFs. The slew row left signoff/pending before the sign-off runs, whose list then held the latency goal alone.

Sign-off
--------

Each changed level then had its whole sign-off run with ``--record``, one at a time: the frozen design, the ECO database and the low-power part. Each gave SIGNOFF OPEN with the latency goal alone (18 cycles against 11, as signoff/pending lists) and passed every other check, the electrical one among them. The speed grade's layout did not change, so its whole run of record "RTL repairs" stands. The runs wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``niter_pfx``
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - verdict
     - SIGNOFF OPEN, 27 passed; open: goals
     - SIGNOFF OPEN, 28 passed; open: goals
     - SIGNOFF OPEN, 28 passed; open: goals
   * - setup, func, SS / TT / FF
     - +15.0 / +147.3 / +201.2 ps
     - +14.7 / +146.5 / +200.8 ps
     - +8.8 / +142.3 / +195.5 ps
   * - hold, func and shift, SS / TT / FF
     - +21.7 / +12.0 / +5.6 ps
     - +21.7 / +12.0 / +4.4 ps
     - +22.2 / +12.0 / +6.4 ps
   * - scan shift setup at 10 ns, SS
     - +372.1 ps
     - +373.8 ps
     - +345.7 ps
   * - worst slew at SS (limit 320 ps)
     - 266.3 ps, ``rebuffer7118/A``
     - 266.3 ps, ``rebuffer7118/A``
     - 262.0 ps, ``_076749_/B``
   * - core clock insertion delay, SS / TT / FF
     - 272 / 198 / 158 ps
     - 272 / 198 / 158 ps
     - 287 / 210 / 168 ps
   * - port-register clock window (sign-off's port skew)
     - 5.9 ps
     - 5.8 ps
     - 8.7 ps
   * - power at the workload, TT
     - 227.4 mW
     - 227.6 mW
     - 106.9 mW (goal at most 115 mW)
   * - static IR drop, VDD / VSS
     - 1.27% / 1.39%
     - 1.27% / 1.39%
     - 0.48% / 0.51%
   * - cells placed, cell area, wire
     - 72,410, 12,849 um2, 923,381 um
     - 72,816, 12,900 um2, 935,447 um
     - 75,756, 13,130 um2, 962,166 um
   * - ECO change
     -
     - 908 added, 502 removed, 0 moved, 0 resized
     -

The ECO database's hold at FF fell from +5.1 to +4.4 ps against the run of record "RTL repairs", and the low-power part's shift setup from +345.8 to +345.7 ps; every other timing figure of the three levels is as in that record. Sign-off's rtl check proves all but 8 of 61,032 compare points at the frozen level, 7 of 61,185 at the ECO level and 7 of 61,313 at the low-power part, and leaves those bits of ``u_inplace.excess7`` to 20,000 random cycles, as its note says. The bench's runs took 12.8 s, 15.8 s and 13.7 s of simulation.

Excerpts of the three reports (the goals line shortened):

.. code-block:: text

    niter_pfx
    PASS  electrical   13 of 13 items passed, 560 s
        slew/func/SS pass 0 pins over; worst rebuffer7118/A 0.2663 ns (at most 0.32)
        drop/VDD pass 1.269 % (at most 3), 8.88 mV at g_lane[1].u_lane.g_steering[0].u_sram.u_macro (259.052, 175.968)
        drop/VSS pass 1.3941 % (at most 3), 9.76 mV at g_lane[2].u_lane.g_steering[1].u_sram.u_macro (18.061, 23.4)
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_latency_cycles: 18 (at most 11) [open: ...]
    SIGNOFF OPEN niter_pfx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

    niter_pfx_eco
    PASS  electrical   13 of 13 items passed, 747 s
        slew/func/SS pass 0 pins over; worst rebuffer7118/A 0.2663 ns (at most 0.32)
        drop/VDD pass 1.269 % (at most 3), 8.88 mV at g_lane[1].u_lane.g_steering[0].u_sram.u_macro (259.052, 175.968)
        drop/VSS pass 1.3941 % (at most 3), 9.76 mV at g_lane[2].u_lane.g_steering[1].u_sram.u_macro (18.061, 23.4)
    OPEN  goals        8 of 9 items passed, 0 s
            fail bench_latency_cycles: 18 (at most 11) [open: ...]
    SIGNOFF OPEN niter_pfx_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

    niter_pfx_lp
    PASS  electrical   13 of 13 items passed, 845 s
        slew/func/SS pass 0 pins over; worst _076749_/B 0.262 ns (at most 0.32)
        drop/VDD pass 0.476 % (at most 3), 3.33 mV at g_lane[1].u_lane.g_function[0].u_sram.u_macro (224.742, 175.968)
        drop/VSS pass 0.50843 % (at most 3), 3.56 mV at g_lane[2].u_lane.g_steering[1].u_sram.u_macro (18.061, 23.4)
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_latency_cycles: 18 (at most 11) [open: ...]
    SIGNOFF OPEN niter_pfx_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Project checks
--------------

On the same layouts ``make checks``, ``make eco-checks``, ``make lp-checks`` (scan shift through every chain, no unknown control output after reset, utilization, SLVT share, port-register arrival, R6, floorplan and chain targets), ``make equiv``, ``make eco-equiv`` and ``make lp-equiv`` (EQUIVALENT at each level), ``make views``, ``make lp-views``, ``make test-directed``, ``make lp-test`` (the nine bench runs and the directed tops at RTL, gate assertion evaluated), ``make check-layouts`` (all four DEFs as in signoff/layouts.md5) and ``make check-faults`` passed. ``make check-faults`` now holds ``lp-check-electrical-fault`` too: the electrical stage run with ``ELECTRICAL_ROUNDS`` = 0 on a copy of the low-power part's routed database stops with "electrical: FAIL", and so did ``make electrical-fault`` at the frozen level when the check was written.

.. list-table::
   :header-rows: 1

   * - Project check
     - ``niter_pfx``
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - SLVT share
     - 7.59%
     - 7.84%
     - 8.43%
   * - R6 setup slack at SS (margin)
     - 130.4 ps (71 ps)
     - 93.2 ps (0 ps; the change used 37.2 ps)
     - 67.5 ps (0 ps)
   * - starting utilization
     - 55.98%
     - 56.05%
     - 56.11%

Low-power figures
-----------------

``make lp-figures`` on the low-power part's sign-off database and parasitics (``scripts/timing_figures.tcl``; clock arrivals are early arrivals, means over the pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - registers' mean clock arrival
     - 267.0 ps
     - 196.1 ps
     - 156.6 ps
   * - macros' clock pins after the registers' mean
     - 9.7 ps
     - 10.2 ps
     - 10.1 ps
   * - read cycle, macro output into a register
     - +27.2 ps
     - +142.3 ps
     - +195.5 ps
   * - gate register input (``u_parse`` into ``steering_gate``)
     - +75.4 ps
     - +260.2 ps
     - +358.0 ps
   * - gate enable, register to ICG
     - +165.1 ps
     - +339.3 ps
     - +437.0 ps
   * - R6 (decision registers)
     - +67.5 ps
     - +273.8 ps
     - +374.3 ps

The read cycle rests on the macros' typical-only timing, derated by 10%, so its figures are estimates.

Power
-----

``make eco-power-split`` and ``make lp-power-split`` split each level's sign-off power at TT on the whole workload run (``scripts/power_split.py``; each total equals sign-off's ``power_mw``):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - standard cells apart from the clock tree
     - 8.8
     - 9.0
   * - clock tree buffers and clock gates
     - 5.2
     - 4.1
   * - macro clock pins
     - 121.4
     - 1.7
   * - macro leakage
     - 4.1
     - 4.1
   * - specification's macro figures
     - 88.0
     - 88.0
   * - total
     - 227.6
     - 106.9

The macros' chip enables are high in 1.4% of the cycles on average (0.8% to 2.3%), and the gated macros' clock pins draw 1.4% of the ECO database's 121.4 mW.

Peak power at line rate
-----------------------

``make lp-power-peak`` and ``make eco-power-peak PEAK_CLOCKED_SHARE=1`` (every macro clocked in the minimum-size phase, as the ECO database clocks them) on each level's sign-off database, with the TT Liberty and parasitics, and the project's grid analysis (``scripts/peak_ir.tcl``) at each power:

.. list-table::
   :header-rows: 1

   * - Figure (TT)
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - minimum-size TLPs (389 cycles), total / standard cells
     - 260.4 / 46.9 mW
     - 199.1 / 46.3 mW, 16 of 32 macros clocked
   * - requests with a PASID prefix and TPH (389 cycles), total / standard cells
     - 262.1 / 47.5 mW
     - 200.6 / 47.3 mW, 16.0 macros enabled a cycle
   * - drop at the workload's power, VDD / VSS
     - 1.27% / 1.39% at 227.6 mW
     - 0.48% / 0.51% at 106.9 mW
   * - drop in the minimum-size phase, VDD / VSS
     - 1.27% / 1.39%
     - 0.86% / 0.95%
   * - drop in the phase of requests, VDD / VSS
     - 1.27% / 1.39%
     - 1.27% / 2.43%

The drops at the workload's power equal sign-off's. The low-power part's worst VSS drop in the phase of requests, 17.0 mV, lies at the clock gate of lane 2's PASID macro (way 1) and the clock buffers beside it, at y = 2.7 um in the short rows of the south pin gap. The figures are estimates: the macros' power rests on the fakeram Liberty and the specification's figures, and glitch power is left out.

Picture
-------

runs/eco_layout.png, the README's picture, is the ECO database's final layout, drawn by ``make eco-picture PICTURE_RESOLUTION=0.5`` into the layout folder and copied.

CI
--

A clean checkout of ``45a1b55`` passed ``.ci/run`` with an empty HOME in 103 min 7 s and built all four routed DEF files as signoff/layouts.md5 holds them (CI time record). An earlier start of the same run, beside the low-power part's whole sign-off, was stopped by the machine running out of memory in the speed grade's layout checks, and was run again once that sign-off had passed its heaviest checks.
