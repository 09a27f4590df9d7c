Second whole sign-off run
=========================

The second whole sign-off run judged the layout that ``make gds`` built from the committed flow and RTL at ``10cb2a4`` (RTL last changed in ``3163e87``), in 7.6 minutes on 8 threads from the floorplan to the GDS. The flow's figures equal those of the fourth layout record to the last digit, and two later rebuilds from synthesis gave a DEF and a synthesized netlist identical byte for byte to the ones judged here. The run took 35 minutes with ``--record``, which wrote runs/signoff.csv, and ended::

    SIGNOFF PASS niter_pfx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The design is flat, so it has one level, and the levels check has nothing to judge. ASAP7 has no antenna rules. Nothing was frozen yet, and no view was listed for rebuilding.

.. image:: signoff_2_layout.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (signoff_1)
     - This run
   * - synthesized cells, registers
     - 59,968
     - 59,968, 19,420
   * - placed cells (taps, tree and repair buffers included, fill left out)
     - 90,169
     - 73,719
   * - die, core
     - 278.586 x 198.990 um
     - 278.586 x 198.990 um (55,436 um2), core 41,839 um2
   * - cell area, macro area (um2)
     - 14,458, 19,663
     - 12,949, 19,663
   * - setup slack, func, SS / TT / FF (ps)
     - +78.6 / +181.8 / +210.4
     - +13.3 / +151.1 / +204.9
   * - hold slack, func, SS / TT / FF (ps)
     - -34.0 / -21.3 / -25.0
     - +24.8 / +14.4 / +7.3
   * - setup slack, shift, SS (ps)
     - +417
     - +341.4
   * - clock latency, skew at the registers, slew at TT
     - 425 ps, 48 ps, 27.6 ps
     - 297 ps, 20.9 ps, 29.7 ps
   * - worst port-register offset from the mean arrival, clk (limit 35.45 ps)
     - 20.4 ps
     - 10.6 ps (FF)
   * - DRC (sample of 112 of 560 windows), router markers
     - 5,878 V6 markers, 0
     - 0 beyond the stock classes, 0
   * - power on the workload, TT
     - not run
     - 226.8 mW, of which 213.6 mW in the macros
   * - static IR drop, VDD / VSS
     - not run
     - 1.27% / 1.61%
   * - coverage, lines / branches
     - not run
     - 99.8% / 99.6%
   * - mutants caught, all / control
     - not run
     - 27 of 30 / 17 of 20

Report lines::

    setup/func/SS pass 0.013285 ns (at least 0), u_edit.u_inplace.insert7[3]$_SDFF_PP0_/QN to u_edit.u_offset.select8[317]$_SDFF_PP0_/D
    hold/func/FF  pass 0.007266 ns
    port_skew/func/SS/clk pass 0.0062501 ns (at most 0.03545), u_parse.r0_egress[6]$_DFF_P_/CLK at 0.3037, mean 0.2974; 0 of 1188 port registers over
    drop/VDD pass 1.2689 % (at most 3), 8.88 mV at g_lane[1].u_lane.g_steering[0].u_sram.u_macro (259.052, 175.968)
    drop/VSS pass 1.6066 % (at most 3), 11.2 mV at clkbuf_macro_6 (134.946, 2.7)
    opens pass 0 of 76283 signal nets open

Causes of the change
--------------------

The hold misses of the first run came from a macro tree clocked ahead of the registers and from repairs that chased a crosstalk reading that sign-off does not make. The clock tree trials and the third layout record give the fixes: the macros hang on the register tree, the table-access registers sit facing their macro rows, and timing in the flow reads plain tables on extracted wires. The V6 markers went away with the wider cut pitch of the grid's via stacks (fourth layout record). Setup at SS now keeps 13 ps, on the path from the insertion count of R7 to the segment select of R8.

Estimates
---------

The macros have a typical-only timing view, which the constraints derate by 10%, so paths through them are estimates. Their power of 213.6 mW is the fakeram Liberty's 125.6 mW plus the 88 mW (3 mW for each 256x64 and 2 mW for each 256x32 macro) that the specification takes for IR analysis and sign-off adds to each macro, so the drop above is read at a higher current than the specification's figures alone would give. This run's per-instance table was not kept; the split is that of signoff_4 and the release run, whose tables give the same macro power. Activity comes from a simulation without cell delays, so glitch power is left out. The block is fed over its 53 VDD and 51 VSS pin shapes on M9, as the top's grid will feed it. The drop of the top's own grid comes on top of this.

Not run
-------

The DRC deck ran on its sample of 112 of the die's 560 windows. In sign-off's rtl check, 8 of 61,032 compare points of the routed netlist rest on 20,000 random cycles, not on a proof. The flow's equivalence checker proved the whole routed netlist equal to the RTL (runs/own_checks.rst). The scan ports are compared only in the shift simulation of the project's own check.
