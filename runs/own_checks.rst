Project checks on the signed-off layout
=======================================

The project's own checks ran on the layout of the second whole sign-off run (runs/signoff_2.rst) and again on that of the third (runs/signoff_3.rst), with ``make checks`` and ``make check-faults`` on 4 threads. The figures below are the third layout's where they differ. Each check then ran on its bad input and reached its own verdict of failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the layout
     - Result on the bad input
   * - ``check-scan``: chains traced in the final netlist, then a pattern shifted through each in the simulator, in the shift mode
     - pass: 16 chains, 15 of 1,288 or 1,289 flip-flops on ``clk`` and one of 84 on ``pclk``, 19,408 scan flip-flops all on a chain
     - fail: chain 7 cut at flip-flop 645 of 1,289, 644 flip-flops on no chain, 127 of 257 bits wrong
   * - ``check-reset-x``: four-state simulation from an unknown start, control outputs after each reset
     - pass: 70,118 samples of 10 control outputs known, on the RTL and on the synthesized netlist
     - fail: 58 of 70,118 samples unknown with the reset taken off the ``tx_valid`` register
   * - ``check-targets``: starting utilization, SLVT share, clock arrival at the port registers, R6 margin
     - pass: starting utilization 55.99%, SLVT 8.05% of cells, port registers within 6.7 ps (slow) and 4.2 ps (fast) of the mean arrival, R6 keeps 139.5 ps of setup slack (66.3 ps on the second layout, which this check now fails)
     - fail: SLVT 48.57% of cells once half of the regular-threshold cells are swapped
   * - floorplan check (``make check-floorplan``, in CI)
     - pass on the routed DEF
     - not run on a bad input in this run

The equivalence checker proved the routed netlist of each layout equal to the RTL (``make equiv``, EQUIVALENT, with ``scan_en`` held at 0 and the 32 macros compared at their pins).
