Speed grade
===========

The 1.5 GHz speed grade ``niter_pfx_1500`` takes the ECO database's function to a 666 ps core clock in the released outline. This record gives how far the released layout was from it, the three layouts that were built, and the whole sign-off of the one kept.

The released layout at 666 ps
-----------------------------

The ECO database of release 1.0.1 was timed at 666 ps in OpenSTA with sign-off's own database and SS parasitics, and the 709 ps functional constraints with only the period and the bounds derived from it changed. It misses setup by 22.1 ps (TNS -1.42 ns). Of the first 300 endpoints, 189 fail, nearly all at R8 behind R7:

.. code-block:: text

    102 u_edit.u_offset.select8[]
     54 u_edit.u_offset.template_select8[]
      9 u_edit.u_offset.offset_hot[]
      5 u_regs.g_count[].g_counter.value[]
      4 u_edit.u_inplace.packed7[]
      3 u_table_engine.command_rdata[]
      3 u_edit.u_offset.residue_starts[]

That layout was synthesized and repaired for 709 ps, so its paths were made only as fast as that clock asked.

Three layouts
-------------

Each layout starts from synthesis of the ECO's patched sources with the 666 ps constraints (60,378 cells, 10,268 um2 by the project's count, starting utilization 56.06%). The flow and its settings are the frozen level's, except where the table says. R6 is repaired against the 21 ps uncertainty alone in all three.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed, ideal clocks (flow)
     - Insertion at SS (flow)
     - Routed (flow)
     - Setup SS (sign-off)
     - Hold FF (sign-off)
   * - A
     - none
     - not kept
     - 306 to 325 ps
     - not kept
     - +9.1 ps
     - +6.0 ps
   * - B, kept
     - SLVT clock buffers; 22 spare groups
     - +9.5 ps
     - 248 to 263 ps
     - +45.7 ps
     - +48.0 ps
     - +6.6 ps
   * - C
     - as B, leaves of 40 sinks
     - +9.5 ps
     - 281 to 293 ps
     - +7.9 ps
     - not run
     - not run

The flow's figures are the worst setup slack of ``clk`` at SS in its stage reports (placement with ideal clocks, and the routed layout with extracted wires). A's flow reports were overwritten when B was built in its folder, and only its tree summary was kept.

A passes at sign-off, with little to spare. Its worst paths run from ``u_beat6.live`` to ``u_inplace.excess7`` (R6 to R7, +9.1 ps) and from ``rx_data[383]`` to ``u_parse.r0_class`` (+9.6 ps). B's SLVT clock buffers take about 58 ps off the insertion delay, and its worst paths, at +48.0 to +51.3 ps, run from R7 to R8 (``u_inplace.deferred7`` to ``u_offset.template_select8``, ``u_inplace.insert7`` to ``u_offset.select8``) and from ``u_beat6.live[0]`` to ``u_inplace.packed7[14]``. C's leaves of 40 sinks lengthened the tree by about 30 ps against B, and its routed layout kept only +7.9 ps in the flow against B's +45.7 ps, so it went no further.

``scripts/timing_figures.tcl`` read sign-off's database and parasitics of each layout at one corner a session (``openroad -no_init -exit``, about three minutes each). On the worst 100 setup paths at SS, one an endpoint, it compares the launch clock's arrival at its register with the capture clock's, with the SDC's derates and with all derates removed:

.. list-table::
   :header-rows: 1

   * - Layout
     - With derates, mean / max
     - Without derates, mean / max
   * - release 1.0.1 ECO database, 709 ps constraints
     - 42.4 / 47.1 ps
     - 11.1 / 15.2 ps
   * - A
     - 44.1 / 57.9 ps
     - 12.3 / 25.7 ps
   * - B
     - 34.8 / 45.1 ps
     - 9.5 / 19.3 ps

The SLVT tree takes about 9 ps off the mean spread, which is what the tree could give by the review's estimate. The rest of the 39 ps between A and B lies in the data path of the new placement and repair, since both start from the same netlist. Of B's worst 100 paths, 75 end in the edit network's R7 and R8 registers. The first path through a port (``rx_data[444]`` to ``u_parse.r0_class[26]``, +57.8 ps) and the first from a macro (+59.3 ps) lie about 10 ps above the worst.

The same script gives B's figures at each corner:

.. code-block:: text

    corner SS
    insertion flops early min 228.3 mean 237.1 max 247.7 ps (19425 pins)
    insertion flops late min 264.4 mean 272.1 max 283.1 ps (19425 pins)
    decision setup 77.5 ps from g_lane[0].u_lane.pmr5$_DFF_P_/QN to g_lane[0].u_lane.decision6[47]$_SDFF_PP0_/D
    sram read setup 59.3 ps from g_lane[1].u_lane.g_function[0].u_sram.u_macro/rd_out[41] to u_table_engine.command_rdata[41]$_DFFE_PP_/D
    sram lookup setup 61.4 ps from g_lane[3].u_lane.g_steering[0].u_sram.u_macro/rd_out[5] to g_lane[3].u_lane.queue5[2]$_DFF_P_/D
    worst setup 48.0 ps from u_edit.u_inplace.deferred7$_SDFF_PP0_/QN to u_edit.u_offset.template_select8[136]$_SDFF_PP0_/D
    corner TT
    decision setup 261.2 ps, sram read setup 147.8 ps, sram lookup setup 151.9 ps
    corner FF
    decision setup 346.7 ps, sram read setup 187.8 ps, sram lookup setup 193.4 ps, worst hold 6.6 ps

R6 keeps 77.5 ps at SS with no reserve asked, so the reason-9 term, which this level synthesizes with the rest of R6, costs nothing that the period does not hold. The read cycle keeps 59 ps at SS on the macros' derated typical timing (an estimate).

Sign-off
--------

.. image:: grade_layout.png

Layout B was signed off whole with ``--record`` (``signoff run signoff/niter_pfx_1500.toml --record``), which wrote the level's row of runs/signoff.csv. It took 44 minutes on this machine.

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 7 of 61185 compare points rest on 20000 random cycles (u_edit.u_inplace.excess7[21], ...)
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    SIGNOFF PASS niter_pfx_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``niter_pfx_eco`` at 709 ps (release 1.0.1)
     - ``niter_pfx_1500`` at 666 ps
   * - setup, SS / TT / FF
     - +20.9 / +151.7 / +206.4 ps
     - +48.0 / +147.8 / +185.5 ps
   * - hold, SS / TT / FF
     - +22.4 / +13.8 / +7.0 ps
     - +20.2 / +12.7 / +6.6 ps
   * - clock insertion delay, SS / TT / FF
     - 313 / 229 / 182 ps
     - 255 / 190 / 156 ps
   * - port registers from the mean arrival
     - 7.4 ps
     - 8.5 ps
   * - power at the workload, TT
     - 227.2 mW
     - 236.0 mW (cells 14.6 mW, macros 221.4 mW)
   * - IR drop, VDD / VSS
     - 1.27% / 1.39%
     - 1.32% / 1.45%
   * - line rate, beat rate, latency
     - 179%, 100%, 11 cycles
     - 190%, 100%, 11 cycles
   * - coverage, mutants
     - 99.8% / 99.6%, 30 of 30 and 20 of 20
     - 99.8% / 99.6%, 30 of 30 and 20 of 20
   * - cell area, SLVT share
     - 12,998 um2, 8.22%
     - 12,981 um2, 16.31%

The frozen check compares the layout with the ECO database's routed DEF and keeps ports, pin shapes, pin order and the outline. The project's checks passed on the same layout (``make grade-checks``): the 16 chains shift at their traced lengths with the 44 spare flip-flops counted apart, no control output is unknown after either reset on the RTL, the synthesized and the routed netlist, the starting utilization is 56.06%, the SLVT share 16.31%, the port registers lie within 8.2 ps of the mean arrival in the project's own reading, R6 keeps 77.5 ps against a margin of 0 ps, and the floorplan, pin, layer and chain targets hold. The equivalence checker proves the routed netlist equal to the level's RTL (``make grade-equiv``), and ``make grade-views`` writes the hand-off views. The scan trace's new condition on spare flip-flops fails on a copy of the routed netlist with one spare's scan enable moved to ``scan_en`` (``make grade-check-scan-spare-fault``: ``scan trace FAIL: chains broken ['spare spare_edit0_10']``).

The macros' power follows the clock in their Liberty, so the macro figure rose from 213.6 mW to 221.4 mW, of which 88 mW are the specification's IR figures. Sign-off's DRC drew 112 of the 560 windows, as at the other levels; no further draws were made on this layout.
