Bench time
==========

Sign-off allows the bench 40 s for all runs of a level together. In the release runs the frozen level took 25.8 s and 30.8 s and the ECO level 28.0 s and 33.3 s, and the ECO level once took 36.7 s beside other work. A loaded machine came close to the limit, and every test added to the bench takes from the same budget.

A profile of the review run, built with sign-off's options and sampled with perf, put about two thirds of the time in the simulator's timing scheduler and about a quarter in the evaluation of the design::

    17.10%  VlTriggerScheduler::resume
    10.25%  VlTriggerScheduler::moveToResumeQueue
     8.88%  Vbench___024root___timing_resume
     4.72%  Vbench___024root___timing_ready
    25.01%  Vbench___024root___eval_triggers_vec__act__0 to __6

The simulator inlines a task at each call site, and ``register_write``, ``register_read`` and ``apb_transfer`` each ended in ``wait (apb_completed >= ticket)``. Because the ticket is a variable of that call site, every call site became its own trigger: the build held 490 trigger schedulers and 1,461 wait expressions, and the simulator evaluated all of them at every time step, in every run.

The bench now waits for a ticket in one task, ``wait_completed``, which loops on ``@(apb_completed)`` until the ticket is reached. Every call site then shares one trigger, and the build holds 13 in all. The tickets complete in order and ``apb_completed`` changes at each completion, so the wait ends in the same time step as before. The ECO's bench patch makes the same change, in its permissions test too. After the change the evaluation of the design takes about 82% of the samples of the resets run and the scheduler about 9%.

Nothing that a run applies or checks changed. Every run's log at both levels is the same as before apart from wall time, CPU time and the source line of ``$finish``: the same end time, notes and figures (line rate 179%, beat rate 100%, latency 11 cycles), the same numbers of ``clk`` and ``pclk`` edges and the same reset times. The bench prints no cycle count, so sign-off gives no ``bench_cycles`` figure at either level.

Wall times in seconds, as the end of each run's log gives them, from sign-off's bench check (``--only design,bench``, 3 jobs). The sum is ``rtl_simulation_s``. The machine was shared, with a load average of 9 to 13 before the change and 4 to 7 after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen before
     - Frozen after
     - ECO before
     - ECO after
   * - ``+test=workload``
     - 1.239
     - 0.363
     - 1.288
     - 0.392
   * - ``+test=review``
     - 2.416
     - 0.678
     - 2.440
     - 0.735
   * - ``+test=next_beat``
     - 3.169
     - 0.843
     - 3.014
     - 0.848
   * - ``+test=cases``
     - 1.543
     - 0.455
     - 1.627
     - 0.448
   * - ``+test=registers``
     - 2.388
     - 0.712
     - 2.715
     - 0.707
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - 3.655
     - 1.042
     - 4.024
     - 1.103
   * - ``+test=random +seed=1``
     - 2.020
     - 0.553
     - 2.196
     - 0.593
   * - ``+test=random +seed=2``
     - 2.100
     - 0.616
     - 2.162
     - 0.660
   * - ``+test=permissions``
     -
     -
     - 0.932
     - 0.274
   * - ``rtl_simulation_s``
     - 18.41
     - 5.26
     - 20.40
     - 5.76

Because the load differed, the frozen bench was also built twice with sign-off's options, without its probes, and each build ran the eight runs one after the other at a load of about 5: 17.14 s before the change and 5.38 s after it. The bench check inside the coverage and mutant runs gave 5.79 s (frozen) and 6.42 s (ECO).

Sign-off's ``bench``, ``coverage`` and ``mutants`` checks passed at both levels after the change, with the release figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - frozen
     - 99.81%
     - 99.628%
     - 30 of 30
     - 20 of 20
   * - ECO
     - 99.811%
     - 99.635%
     - 30 of 30
     - 20 of 20

The line and branch not covered are the counter saturation branch of the register block, as in the release run. ``make test`` passed its eight runs. The gate-level runs were not made, and no run was timed on an idle machine.

Later measure
-------------

The ``resets`` run later gained eight rounds of its ``presetn`` cut of a waiting write (run record "Extra mutant draws"). Sign-off's bench check (``--only design,bench``, 4 jobs, nothing else on the machine) timed the frozen bench on a clean checkout before that change and on the changed bench, and the changed bench at the ECO level, on a host that ran every run about twice as long as the one above. The ``resets`` run took 2.11 s before and 2.21 s after, within the spread of the other runs; ``rtl_simulation_s`` was:

.. list-table::
   :header-rows: 1

   * - Level and bench
     - ``rtl_simulation_s``
   * - frozen, before the rounds
     - 10.80
   * - frozen, with the rounds
     - 11.27
   * - ECO, with the rounds
     - 10.55
