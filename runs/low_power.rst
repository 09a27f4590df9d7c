Low-power part
==============

The low-power part ``niter_pfx_lp`` gives each SRAM macro a clock gate of its own, so that a macro's clock runs only in cycles in which the macro may be enabled. This record gives the change, the one layout that was built, its whole sign-off with ``--record``, the power before and after, and the peak at line rate.

The change
----------

The ECO database spends 121.4 mW of its 227.2 mW on the macros' clock pins, which the fakeram Liberty charges on every edge, while each macro's chip enable is high in 0.8% to 2.1% of the workload's cycles (sign-off's activity on release 1.0.1's ECO database, ``scripts/power_split.py``). A patch after the ECO's (lp/rtl.patch) puts a clock gate in each macro wrapper and adds, in each lane, eight registers that load the next state of the macros' chip enables: the bank decode of the slot's extract in R2, which R3 loads in the same edge, and the table engine's next access. The registers drive the gates' enables in the cycle of the access. An assertion in each lane fails when a chip enable is high behind a closed gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make lp-test``, the nine bench runs at RTL in the simulator with the assertion
     - all pass
   * - ``make lp-check-gate-fault``, register test on a copy whose function gate registers load 0
     - the assertion fires 1,049 times in the four lanes, and the test fails with 20 read errors: the check's verdict of failure

Layout
------

One layout was built, from synthesis at 709 ps with the frozen level's flow and settings, the speed grade's spare groups and R6 repaired against the 21 ps uncertainty alone (lp/config.mk). The tree stage found the 32 gates on the macros' clock nets and placed each at its channel mouth in place of the macro's buffer::

    macro clocks: 0 buffers and 32 gates at 16 channel mouths

The line counts the stage's own buffers. The tree builder then gave each of the 32 gated clocks a tree of one BUFx12 after the gate (``clkbuf_0_*`` in the final netlist), so each macro's clock pin is driven by a buffer behind its gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (flow)
     - Hold (flow)
     - Notes
   * - synthesis
     - +1 ps (estimate)
     - 
     - 60,494 cells, 19,503 flip-flops, 10,295 um2 by the project's count
   * - placement, ideal clocks
     - +25.2 ps
     - +1.5 ps at FF
     - 22 spare groups, 220 gates and 44 flip-flops
   * - clock tree
     - +7.8 ps
     - +20.0 ps at SS
     - insertion 299 to 324 ps, 1,668 hold buffers
   * - routing and repair
     - +6.1 ps
     - +20.8 ps at SS
     - no router marker

Each stage took about a minute on 8 threads. Repair left the gates as ICGx1 (26) and ICGx2 (6) cells, 27 of them SLVT.

Sign-off
--------

.. code-block:: text

    PASS  slack        42 of 42 items passed, 547 s
    PASS  power        4 of 4 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  frozen       4 of 4 items passed, 331 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=106.21 period_ns=0.709 setup_slack_ns=0.013958 hold_slack_ns=0.005151 ...
    SIGNOFF PASS niter_pfx_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check proved die, core, pins and pin order equal to the ECO database's routed DEF. Sign-off's register-by-register comparison of the routed netlist with the RTL left 9 of 61,313 compare points (``u_edit.u_inplace.excess7[21]`` and eight more) on 20,000 random cycles, as at the speed grade, and the equivalence checker proved the whole routed netlist equal to the level's RTL (``make lp-equiv``: EQUIVALENT). The project's checks passed (``make lp-checks``): 16 chains shift at their traced lengths (15 core chains of 1,293 or 1,294 flip-flops and the APB chain of 84), with the 44 spare flip-flops counted apart; no control output is unknown after each reset on the RTL and both netlists; starting utilization 56.11%; SLVT 9.23% of the final cells; port registers within 7.6 ps of the mean arrival; R6 keeps 132.4 ps at SS; floorplan, pins, layers and chains as targeted. ``make lp-views`` wrote the hand-off views.

.. list-table::
   :header-rows: 1

   * - Figure (``make lp-figures`` unless named)
     - SS
     - TT
     - FF
   * - setup, functional mode (sign-off)
     - +14.0 ps
     - +140.0 ps
     - +193.3 ps
   * - hold, both modes (sign-off)
     - +20.7 ps
     - +12.3 ps
     - +5.2 ps
   * - gate register input, setup / hold
     - +55.0 / +117.5 ps
     - +244.2 / +80.6 ps
     - +346.5 / +57.9 ps
   * - gate enable, setup / hold
     - +254.6 / +131.9 ps
     - +398.4 / +82.9 ps
     - +479.0 / +57.1 ps
   * - read cycle into R5 (estimate)
     - +32.9 ps
     - +149.2 ps
     - +208.8 ps
   * - read cycle into the table engine's read register (estimate)
     - +32.3 ps
     - +140.0 ps
     - +193.3 ps
   * - R6 setup
     - +132.4 ps
     - +297.8 ps
     - +383.6 ps
   * - clock arrival, early: registers / gates / macros (mean)
     - 290.4 / 242.8 / 303.2 ps
     - 210.4 / 176.7 / 222.8 ps
     - 166.4 / 140.0 / 178.4 ps
   * - core clock insertion delay (sign-off)
     - 311.7 ps
     - 225.6 ps
     - 178.2 ps

The worst setup path at SS runs from R6 to R7 (``u_beat6.live[1]`` to ``u_inplace.packed7[14]``), the worst hold path at FF into a scan input of R7. The tree clocks the gates about 48 ps ahead of the registers at SS, and the gate and the channel wire take about 60 ps, so the macros' clock pins arrive 12.8 ps after the registers' mean. The read cycle pays that against the released frozen layout's +46.5 ps. The deciding path of the gate's enable, ``u_parse.r1_data`` through the header extract and the steering bank decode into ``steering_gate``, keeps 55.0 ps, so the bank decode of R3's next state fits and no wider condition was needed.

Power
-----

``scripts/power_split.py`` splits sign-off's power by the instance table, the fakeram Liberty (1.345 pJ on each clock edge, 0.129 mW of leakage) and the activity of each macro's clock and chip-enable pins, and checks the sum against sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Part (mW, TT, whole workload run)
     - ``niter_pfx_eco`` (release 1.0.1)
     - ``niter_pfx_lp``
     - plan's estimate
   * - standard cells apart from the clock tree
     - 8.37
     - 8.53
     - 
   * - clock tree buffers and clock gates
     - 5.24
     - 4.00
     - 
   * - standard cells
     - 13.61
     - 12.53
     - 13.6
   * - macro clock pins
     - 121.41
     - 1.54
     - 1.6
   * - macro leakage
     - 4.13
     - 4.13
     - 4.1
   * - macros' other internal and switching power
     - 0.02
     - 0.01
     - 
   * - specification's figures, 3 mW and 2 mW a macro
     - 88.00
     - 88.00
     - 88
   * - total (sign-off)
     - 227.16
     - 106.21
     - about 107

Each macro's clock now toggles in about twice as many edges per cycle as its chip enable is high in cycles, which is one clock pulse in each cycle with the enable high and none in the others: a gate per macro, not per lane. A gate per lane would clock each of a lane's eight macros whenever any of them is enabled.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Clock pin (mW)
     - Clock edges per cycle
     - Chip enable duty
   * - ``g_lane[0].u_lane.g_function[0]``
     - 0.203
     - 0.073
     - 0.0387
     - 1.94%
   * - ``g_lane[0].u_lane.g_function[1]``
     - 0.202
     - 0.073
     - 0.0383
     - 1.92%
   * - ``g_lane[0].u_lane.g_function[2]``
     - 0.195
     - 0.066
     - 0.0348
     - 1.74%
   * - ``g_lane[0].u_lane.g_function[3]``
     - 0.208
     - 0.078
     - 0.0413
     - 2.07%
   * - ``g_lane[0].u_lane.g_pasid[0]``
     - 0.187
     - 0.057
     - 0.0302
     - 1.51%
   * - ``g_lane[0].u_lane.g_pasid[1]``
     - 0.186
     - 0.056
     - 0.0297
     - 1.48%
   * - ``g_lane[0].u_lane.g_steering[0]``
     - 0.184
     - 0.055
     - 0.0289
     - 1.45%
   * - ``g_lane[0].u_lane.g_steering[1]``
     - 0.174
     - 0.045
     - 0.0237
     - 1.19%
   * - ``g_lane[1].u_lane.g_function[0]``
     - 0.187
     - 0.058
     - 0.0305
     - 1.52%
   * - ``g_lane[1].u_lane.g_function[1]``
     - 0.190
     - 0.060
     - 0.0319
     - 1.59%
   * - ``g_lane[1].u_lane.g_function[2]``
     - 0.186
     - 0.057
     - 0.0300
     - 1.50%
   * - ``g_lane[1].u_lane.g_function[3]``
     - 0.192
     - 0.062
     - 0.0328
     - 1.64%
   * - ``g_lane[1].u_lane.g_pasid[0]``
     - 0.175
     - 0.045
     - 0.0240
     - 1.20%
   * - ``g_lane[1].u_lane.g_pasid[1]``
     - 0.174
     - 0.045
     - 0.0235
     - 1.17%
   * - ``g_lane[1].u_lane.g_steering[0]``
     - 0.177
     - 0.047
     - 0.0250
     - 1.25%
   * - ``g_lane[1].u_lane.g_steering[1]``
     - 0.167
     - 0.038
     - 0.0199
     - 0.99%
   * - ``g_lane[2].u_lane.g_function[0]``
     - 0.176
     - 0.046
     - 0.0244
     - 1.22%
   * - ``g_lane[2].u_lane.g_function[1]``
     - 0.175
     - 0.046
     - 0.0240
     - 1.20%
   * - ``g_lane[2].u_lane.g_function[2]``
     - 0.174
     - 0.045
     - 0.0235
     - 1.18%
   * - ``g_lane[2].u_lane.g_function[3]``
     - 0.178
     - 0.049
     - 0.0256
     - 1.28%
   * - ``g_lane[2].u_lane.g_pasid[0]``
     - 0.164
     - 0.035
     - 0.0185
     - 0.93%
   * - ``g_lane[2].u_lane.g_pasid[1]``
     - 0.163
     - 0.034
     - 0.0181
     - 0.90%
   * - ``g_lane[2].u_lane.g_steering[0]``
     - 0.169
     - 0.040
     - 0.0210
     - 1.05%
   * - ``g_lane[2].u_lane.g_steering[1]``
     - 0.162
     - 0.033
     - 0.0173
     - 0.86%
   * - ``g_lane[3].u_lane.g_function[0]``
     - 0.172
     - 0.043
     - 0.0225
     - 1.12%
   * - ``g_lane[3].u_lane.g_function[1]``
     - 0.171
     - 0.042
     - 0.0223
     - 1.12%
   * - ``g_lane[3].u_lane.g_function[2]``
     - 0.168
     - 0.039
     - 0.0205
     - 1.02%
   * - ``g_lane[3].u_lane.g_function[3]``
     - 0.173
     - 0.044
     - 0.0232
     - 1.16%
   * - ``g_lane[3].u_lane.g_pasid[0]``
     - 0.161
     - 0.032
     - 0.0170
     - 0.85%
   * - ``g_lane[3].u_lane.g_pasid[1]``
     - 0.160
     - 0.031
     - 0.0165
     - 0.82%
   * - ``g_lane[3].u_lane.g_steering[0]``
     - 0.167
     - 0.038
     - 0.0198
     - 0.99%
   * - ``g_lane[3].u_lane.g_steering[1]``
     - 0.160
     - 0.031
     - 0.0162
     - 0.81%

The clock tree and gates draw 1.24 mW less than the ECO database's tree, because the 32 macro clock nets behind the gates (the channel wires and the macros' clock pins) switch only while their gates are open, where the released BUFx12 buffers drove them in every cycle. The power column is each macro's Liberty power alone, to which sign-off adds the specification's 3 mW or 2 mW.

Peak at line rate
-----------------

``make lp-power-peak`` simulates the final netlist through the workload's phase of minimum-size TLPs (``rx_valid`` high from 20,733.9 ns to 21,017.5 ns, 400 beats; the window runs from the first output beat to the last input beat, 389 cycles), reads the cells' power over it with the TT Liberty and the layout's TT parasitics, and adds half the macros' clock energy, their leakage and the specification's figures. Every one of the 335,162 pins took its activity from the window. The same run of the ECO database is given beside it.

.. code-block:: text

    window activity: 335162 of 335162 pins from the window
    window: macros' Liberty power as simulated 21.692 mW, beside the standard cells
    estimate standard cells, clock tree and gates     10.289 mW
    estimate standard cells, sequential               23.306 mW
    estimate standard cells, combinational            12.711 mW
    estimate standard cells                           46.306 mW
    estimate macro clock pins, 16 of 32 clocked         60.705 mW
    estimate macro leakage, 32 macros                    4.125 mW
    estimate specification macro figures               88.000 mW
    estimate peak total                               199.136 mW

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - cells in the phase of minimum-size TLPs
     - 47.1 mW
     - 46.3 mW
   * - macros' Liberty power as simulated in the phase
     - 126.3 mW (every macro clocked)
     - 21.7 mW (about 4.6 macros clocked a cycle)
   * - line-rate power
     - 260.6 mW (every macro clocked in every cycle, ``make eco-power-peak PEAK_CLOCKED_SHARE=1``)
     - 199.1 mW (half the macros clocked in every cycle)
   * - grid analysis at the workload's power, VDD / VSS (sign-off's figure)
     - 1.269% / 1.394% (1.27% / 1.394%)
     - 0.475% / 0.509% (0.47% / 0.509%)
   * - grid analysis at the line-rate power, VDD / VSS
     - 1.269% / 1.394%, at the same macros as at the workload
     - 0.863% / 0.948%

The grid analysis (``scripts/peak_ir.tcl``) sets each instance's power, feeds each net at its M9 pin shapes (53 for VDD, 51 for VSS) and takes the layers' resistance from the kit's script up to M7 and from the extraction rules for M8 and M9. At the workload's power it gives sign-off's own drops to the third decimal, which is the calibration. With the cells' Liberty loaded in the same session the solver gave other drops for the same instance powers (47% at the workload), so the analysis reads no Liberty. The cells draw nearly four times their workload figure at line rate, so the peak lies near 199 mW, not near the 170 mW of the plan's first estimate. In this first run the bench had no phase of four-DW PASID requests with TPH, so their cells' power was taken from the minimum-size phase, and the grid analysis spread the clock energy over every macro at half rate; section Peak with the requests phase gives the later run. Each bad input of the three scripts (a truncated instance table, a report without its power figure, a missing VCD, a limits file without macro figures, a window that stops before it starts) stops its script with an error.

Peak with the requests phase
----------------------------

A later run added the plan's own peak case as a second phase (tests/cases/pasid_tph_peak_tb.sv): after programming 8 functions, one PASID per way for each and 16 steering entries over APB, it sends 400 beats back to back, each of four 4-DW memory reads with a PASID prefix and TH set, and checks every output TLP against the model. ``make lp-power-peak`` ran it on the same final netlist, with a window of 389 cycles (11,141.1 ns to 11,416.9 ns) that carries a beat in and a beat out in every cycle, four threads, 32 minutes for both phases and their grid analyses. 1,560 of the 1,600 requests were checked without error; the other 40 were still in flight when the window closed.

.. code-block:: text

    window: chip enables high in 16.00 macros a cycle, clocks in 16.00
    estimate standard cells, clock tree and gates     11.120 mW
    estimate standard cells, sequential               23.753 mW
    estimate standard cells, combinational            12.324 mW
    estimate standard cells                           47.197 mW
    estimate peak total                               200.488 mW

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - Minimum-size TLPs
     - Requests with a PASID prefix and TPH
   * - standard cells
     - 46.3 mW
     - 47.2 mW
   * - macros' clock and other pins
     - 60.7 mW, half the macros in every cycle
     - 61.2 mW, as simulated
   * - total
     - 199.1 mW
     - 200.5 mW
   * - grid analysis at that power, VDD / VSS
     - 0.863% / 0.948%
     - 1.274% / 2.055% (8.92 mV / 14.39 mV)

Both PASID ways and steering bank 0 of every lane are enabled in every cycle (two clock edges a cycle each, about 3.95 mW), each function bank in 22.4% to 27.8% of the cycles, and steering bank 1 never, because a four-DW request has no room for the extended steering tag. The worst VSS drop is not at a macro. It lies in an island of short rows in the south pin gap (x from 134.4 to 144.2 um), whose rails reach the grid through a single via stack to the M9 stripe at x = 139.86 um, because the M8 straps stop at the gap. The clock gates of both PASID ways of lanes 2 and 3 and the BUFx12 after each sit in that island and switch in every cycle of this phase, about 0.2 mW in all, which through one stack a rail gives 14 mV. The drop stays within the 3% limit and leaves the top 0.94% on VSS, less than the ECO database's 1.61%. The ECO database's and the frozen level's line-rate figures were not run again with the new phase.

Not checked
-----------

* Sign-off's bench builds its simulator without assertions, so the gate assertion runs only in the project's own bench runs at RTL (``make lp-test``), not on the netlists.
* The macros' clock pins arrive 12.8 ps after the registers at SS, which costs the read cycle that much. No layout with the gate moved closer to the macro's clock arrival was tried, since the pin channels have no rows and the read cycle keeps 32.9 ps.
* Hold at FF keeps 5.2 ps, the least of the four levels (7.0 ps in the released ones).
* Power and IR rest on the fakeram Liberty and the specification's figures, so they are estimates.
