Runs
====

Each row is one run of the full-size design, or of its sources only where the stage says so. Setup and hold are the worst slack at the slow and fast corner of the functional mode, read by sign-off where the stage is ``signoff`` and by the flow's last report otherwise. Area is the standard-cell area without fill and macros. The record of each run gives the cause and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first_synthesis, first run
     - synthesis
     - -239 (estimate)
     - not recorded
     - not timed
     - none
     - none
     - 9,896
   * - first_synthesis, third run
     - synthesis
     - -38 (estimate)
     - not recorded
     - not timed
     - none
     - none
     - 10,003
   * - layout_1
     - GDS
     - -113.8
     - -163.0
     - -1.7
     - 0
     - 0 router markers, deck not run
     - not recorded
   * - signoff_1
     - signoff
     - +78.6
     - 0
     - -34.0
     - 0
     - 5,878 (V6 in the grid)
     - 14,458
   * - layout_2
     - clock tree trials
     - in the record
     - in the record
     - in the record
     - not routed
     - not run
     - not recorded
   * - layout_3
     - GDS, sign-off timing
     - +22.9
     - 0
     - +6.3
     - 0
     - 0 router markers
     - 12,980
   * - layout_4
     - GDS, sign-off timing and DRC
     - +13.3
     - 0
     - +7.3
     - 0
     - 0
     - 12,949
   * - signoff_2
     - signoff, SIGNOFF PASS
     - +13.3
     - 0
     - +7.3
     - 0
     - 0
     - 12,949

   * - R6 margin, seed 1
     - routing
     - +14.3 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 4 router markers, 1 short in LVS
     - not recorded
   * - signoff_3
     - signoff, DRC open
     - +22.7
     - 0
     - +7.2
     - 0
     - 2 (V0.M1.AUX.3)
     - 12,943

   * - signoff_4
     - signoff, SIGNOFF PASS
     - +22.7
     - 0
     - +7.2
     - 0
     - 0
     - 12,943
   * - route_from_m2 (routing from M2)
     - GDS, sign-off drc, lvs, routing, slack, electrical
     - +22.7
     - 0
     - +7.0
     - 0
     - 0 (V0.M1.AUX.3 on the whole die: 0)
     - 12,943
   * - eco_signoff_1 (ECO database)
     - signoff of the ECO, electrical open, stopped before the audits
     - slack passed, figure not kept
     - 0
     - slack passed, figure not kept
     - 0
     - 0
     - not kept
   * - release_1, niter_pfx (rehearsal at 44fc1d2 gave the same)
     - make signoff, SIGNOFF PASS
     - +22.6
     - 0
     - +7.0
     - 0
     - 0
     - 12,943
   * - release_1, niter_pfx_eco
     - make signoff, SIGNOFF PASS
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 12,998
   * - route_seeds, seeds 0, 1 and 3 from the released clock-tree database
     - detailed route
     - +14.8 (global-route parasitics, each seed)
     - 0
     - +7.8 (global-route parasitics, each seed)
     - 0
     - 0 router markers for each seed
     - as released (32,701 um2 with the macros, each seed)
   * - eco_wires, released ECO and frozen layouts
     - wire ends of every signal net
     - not timed
     - not timed
     - not timed
     - not read
     - 0 open wire ends, 0 nets in pieces (1,730 touched nets, 76,701 in all)
     - as released
   * - drc_beyond_sample, released layouts of both levels
     - sign-off drc with seeds 2 to 5, 20 and 21
     - not timed
     - not timed
     - not timed
     - not read
     - 0 beyond stock classes; 267 and 280 of 560 windows drawn
     - as released
   * - bench_time, sources of both levels
     - sign-off bench check
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - mutants_extra_draws, sources of both levels
     - sign-off mutant check, seeds 2 and 3
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - release_1_0_1, niter_pfx
     - make signoff, SIGNOFF PASS
     - +22.6
     - 0
     - +7.0
     - 0
     - 0
     - 12,943
   * - release_1_0_1, niter_pfx_eco
     - make signoff, SIGNOFF PASS
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 12,998
   * - ci_time, ``.ci/run`` on a clean checkout of ``2859eb1``, niter_pfx
     - make ci: flow to GDS and sign-off's layout checks, no DRC
     - +22.6
     - 0
     - +7.0
     - 0
     - not run
     - 12,943
   * - ci_time, the same run, niter_pfx_eco
     - make ci: ECO stage and sign-off's layout checks, no DRC
     - +20.9
     - 0
     - +7.0
     - 0
     - not run
     - 12,998
   * - speed_grade, the release 1.0.1 ECO layout timed at 666 ps
     - timing only, with sign-off's SS parasitics
     - -22.1
     - -1.42
     - not timed
     - as released
     - as released
     - 12,998
   * - speed_grade, layout A (synthesis at 666 ps, released flow settings)
     - sign-off's slack, electrical, frozen, placement and routing checks
     - +9.1
     - 0
     - +6.0
     - 0
     - 0 router markers
     - not kept
   * - speed_grade, layout B (SLVT clock buffers, spare groups)
     - sign-off's slack and electrical checks
     - +48.0
     - 0
     - +6.6
     - 0
     - 0 router markers
     - 12,981
   * - speed_grade, layout C (as B, leaves of 40 sinks)
     - flow to GDS
     - +7.9 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0 router markers
     - 12,950
   * - speed_grade, niter_pfx_1500, whole sign-off of layout B with ``--record``
     - signoff, SIGNOFF PASS
     - +48.0
     - 0
     - +6.6
     - 0
     - 0
     - 12,981
   * - release_1_1, niter_pfx
     - make signoff, SIGNOFF PASS
     - +22.6
     - 0
     - +7.0
     - 0
     - 0
     - 12,943
   * - release_1_1, niter_pfx_eco
     - make signoff, SIGNOFF PASS
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 12,998
   * - release_1_1, niter_pfx_1500
     - make signoff, SIGNOFF PASS
     - +48.0
     - 0
     - +6.6
     - 0
     - 0
     - 12,981
   * - ci_time, ``.ci/run`` on a clean checkout of ``ca8beec``, niter_pfx_1500
     - make ci: flow to GDS and sign-off's layout checks with the frozen comparison, no DRC
     - +48.0
     - 0
     - +6.6
     - 0
     - not run
     - 12,981
   * - low_power, niter_pfx_lp, flow to GDS
     - flow to GDS
     - +6.1 (flow)
     - 0
     - +20.8 at SS (flow)
     - 0
     - 0 router markers
     - 13,004
   * - low_power, niter_pfx_lp, whole sign-off with ``--record``
     - signoff, SIGNOFF PASS
     - +14.0
     - 0
     - +5.2
     - 0
     - 0
     - 13,004
   * - ci_time, ``.ci/run`` on a clean checkout of ``26384ea``, niter_pfx_lp
     - make ci: flow to GDS and sign-off's layout checks with the frozen comparison, no DRC
     - +14.0
     - 0
     - +5.2
     - 0
     - not run
     - 13,004
   * - release_1_2, niter_pfx
     - make signoff, SIGNOFF PASS
     - +22.6
     - 0
     - +7.0
     - 0
     - 0
     - 12,943
   * - release_1_2, niter_pfx_eco
     - make signoff, SIGNOFF PASS
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 12,998
   * - release_1_2, niter_pfx_1500
     - make signoff, SIGNOFF PASS
     - +48.0
     - 0
     - +6.6
     - 0
     - 0
     - 12,981
   * - release_1_2, niter_pfx_lp
     - make signoff, SIGNOFF PASS
     - +14.0
     - 0
     - +5.2
     - 0
     - 0
     - 13,004

   * - metal_revision_a1, layout A, whole sign-off with the released bench
     - signoff, SIGNOFF FAIL (bench, setup, slew)
     - -313.8
     - -11.35
     - not recorded
     - 0
     - not judged
     - 12,981
   * - metal_revision_a1, layout B, whole sign-off
     - signoff, SIGNOFF FAIL (setup, slew, routing, DRC)
     - -296.0
     - -4.21
     - not recorded
     - 0
     - 47 routing markers, 8 DRC markers
     - 12,981
   * - metal_revision_a1, layout C, slack and electrical only
     - signoff --only slack,electrical
     - -298.5
     - -4.46
     - not recorded
     - 0
     - not run
     - 12,981
   * - metal_revision_a1, layout D, slack, electrical, routing, DRC
     - signoff --only
     - -311.1
     - -5.06
     - +7.4
     - 0
     - 51 routing markers, 12 DRC markers
     - 12,981
   * - metal_revision_a1, layout E, whole sign-off with ``--record``
     - signoff, SIGNOFF FAIL (setup, slew; open: frozen M1), now OPEN with signoff/pending
     - -307.2
     - -3.78
     - +7.4
     - 0
     - 0
     - 12,981
   * - metal_revision_a1, trial of layout F, first form (strobe at the last but one gate), slack and electrical
     - signoff --only
     - -176.7
     - -2.95
     - +7.4
     - 0
     - not run
     - 12,981
   * - metal_revision_a1, trial of layout F, strobe at the last gate, slack and electrical
     - signoff --only
     - -174.8
     - -2.36
     - +7.4
     - 0
     - not run
     - 12,981
   * - metal_revision_a1, trial of layout F, bits and joined read data through the groups' buffers, slack and electrical
     - signoff --only
     - -165.0
     - -2.55
     - +7.4
     - 0
     - not run
     - 12,981
   * - metal_revision_a1, trial of layout F, reasons placed by the taps' slack, slack and electrical
     - signoff --only
     - -189.7
     - -1.02
     - +7.4
     - 0
     - not run
     - 12,981
   * - metal_revision_a1, layout F, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (setup, slew, frozen M1 as signoff/pending lists)
     - -185.5
     - -1.16
     - +7.4
     - 0
     - 0
     - 12,981
   * - rtl_repairs, frozen design laid out anew, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (latency goal as signoff/pending lists)
     - +15.0
     - 0
     - +5.6
     - 0
     - 0
     - 12,849
   * - rtl_repairs, ECO stage on the new frozen database, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (latency goal as signoff/pending lists)
     - +14.7
     - 0
     - +5.1
     - 0
     - 0
     - 12,900
   * - rtl_repairs, speed grade laid out anew, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (latency goal as signoff/pending lists)
     - +9.8
     - 0
     - +6.9
     - 0
     - 0
     - 12,891
   * - rtl_repairs, low-power part laid out anew, whole sign-off with ``--record``
     - signoff, SIGNOFF FAIL (slew at SS, 9 pins, worst 349.9 ps; latency goal open)
     - +8.8
     - 0
     - +6.4
     - 0
     - 0
     - 13,130
   * - electrical_stage, frozen design laid out again with the electrical stage, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (latency goal as signoff/pending lists)
     - +15.0
     - 0
     - +5.6
     - 0
     - 0
     - 12,849
   * - electrical_stage, ECO stage on that database, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (latency goal as signoff/pending lists)
     - +14.7
     - 0
     - +4.4
     - 0
     - 0
     - 12,900
   * - electrical_stage, low-power part laid out again with the electrical stage, whole sign-off with ``--record``
     - signoff, SIGNOFF OPEN (latency goal as signoff/pending lists)
     - +8.8
     - 0
     - +6.4
     - 0
     - 0
     - 13,130

The rows whose slack comes from the flow's last report rather than from sign-off were checked against the stage logs of their own runs. In that report each scene lists the hold slack of every clock group ahead of the setup slack, so the first ``clk`` line under ``scene func_slow`` or ``scene func_fast`` is hold and the second is setup. Of these rows, only layout C of the speed grade still has its logs. The summary of its repair stage, the last stage that reports, gives +7.9 ps of setup for ``clk`` at SS, which the worst setup path printed after it confirms, a TNS of 0 ns and +6.7 ps of hold for ``clk`` at FF (``pclk`` +8.3 ps). Its setup and TNS stand, and its hold, which the row gave as not timed, now reads +6.7 ps. The logs of layout_1, of the seed 1 route in the R6 margin run and of the seed 0, 1 and 3 routes in route_seeds no longer exist, so those figures could not be checked and stand as first recorded. No row that could be checked had its setup and hold figures exchanged. The route_seeds row gives +14.8 ps and +7.8 ps for every seed, which are exactly the reading of the released seed's routed layout on extracted wires (not global-route parasitics, as the row's record says), so they may not be each trial's own figures. Its hold figure is that of ``clk`` alone, while ``pclk`` at FF read +6.8 ps in the released layout.

runs/signoff.csv holds the figures of the four levels from their whole sign-off runs with ``--record`` on the layouts that stand (electrical_stage for the frozen design, the ECO database and the low-power part, rtl_repairs for the speed grade), which later runs are held to. The metal revision's rows stay in the file at commit ``5dcb940``, where its stage runs.
