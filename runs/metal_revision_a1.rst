Metal revision A1
=================

``niter_pfx_1500_a1`` adds STATUS bits 10:1 (BLOCKED 1 to 10) to the routed speed grade of release 1.1 (revision A0) in the masks from V1 to M5, from A0's spare cells. This record gives the change, the four layouts that were built, the sign-off of the last with ``--record``, the masks, the spares, the wires, the new paths, the scan splices and what stays open.

The change
----------

The RTL patch (a1/rtl.patch) gives each reason's counter block a ``status`` register: reset by ``rst``, set when the registered event count ``increment`` is not zero, otherwise cleared by a full-strobe write to STATUS with the reason's data bit set. The read data of STATUS gains the ten bits. The model and bench patches add the bits to the model and a run of their own (``+test=status``): each reason alone and all together, clears of none, one at a time and all, six bad strobes, a read and a clear while a table clear runs, an event swept over the cycles around a clearing write, clears under traffic, and both resets. On the A1 RTL all ten runs pass in the sign-off simulator in 13.5 s. Without the RTL patch, with the clear winning over an event, with one written bit clearing all, with a bad strobe clearing, with no set in the cycle of a counter write, and with ``rst_n`` leaving the bits, the status run fails. A bit that is not set at a stopped counter is not caught, because the counter stops only after 2^32 events.

The synthesis of the A1 RTL with the speed grade's settings has 60,983 cells and meets 666 ps by the synthesis estimate with 1 ps to spare. It is the reference of sign-off's equivalence check and is never laid out.

Layouts
-------

Each layout is the stage on A0's routed DEF (``make a1``), with the connection plan of its commit.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup at SS (sign-off)
     - Slew at SS (sign-off)
     - Router's markers, DRC
   * - A (commit fb5e8f8)
     - every read join in its bit's group; one buffer for the strobe and one for the select to all ten groups; taps on the reset tree's root
     - -313.8 ps, ``u_regs.access_addr[5]`` to ``u_regs.rdata[6]``; 286 endpoints, -11.35 ns in all
     - 54 pins over, worst 669 ps at ``spare_grid10_4/A2``
     - not judged (the first sign-off ran with the released bench, whose STATUS reads fail)
   * - B (commit 6cbb62e)
     - the four farthest bits joined beside the register from lane2; XOR2 repeaters of the strobe in grid01 and grid12; ``run`` from the nearest leaf of the reset tree
     - -296.0 ps, ``u_regs.access_addr[5]`` to ``spare_grid10_10/D``; 148 endpoints, -4.21 ns
     - 45 pins over, worst 391 ps at ``spare_grid00_4/A2``
     - routing: 47 markers (end of line, corner and metal spacing against held wires, minimum area on M5 at the cut); DRC: 8 of M4.S.2
   * - C (not committed)
     - as B, with the far groups' next state rebuilt so that the strobe enters the last gate, and !BLOCKED from the group's XOR2 against a constant one from lane2
     - -298.5 ps at ``spare_grid11_10/D``; 143 endpoints, -4.46 ns
     - 50 pins over, worst 1011 ps on the constant one at ``spare_grid00_6/B``
     - not run
   * - D (not committed)
     - as B, with the far groups' own buffers as strobe repeaters, routing at twice the spacing and the cut leaving M4 and M5
     - -311.1 ps at ``spare_grid21_10/D``; 142 endpoints, -5.06 ns
     - 43 pins over, worst 597 ps at ``spare_grid21_9/A``
     - routing: 51 markers; DRC: 12 (M4.S.2, M5.S.2)
   * - E (commit 7ebebfc)
     - B's logic; the cut leaves M4 and M5; changed nets of eight loads or more keep their wires; a rule check of the spliced DEF after each route, whose markers on new wires become blockages of the next pass
     - -307.2 ps, ``u_regs.access_addr[5]`` to ``spare_grid10_10/D``; 136 endpoints, -3.78 ns
     - 50 pins over, worst 410.5 ps at ``spare_grid00_4/A2``
     - routing and DRC pass; the router's check of the spliced DEF: 40 markers after the first pass, none after the second

The first sign-off missed setup on the read data register because the late read value and the late select travelled to a group up to 95 um away and back, and the single strobe buffer drove 351 um of wire. Its reset taps had added 130 um of wire to the reset synchronizer's output, which slowed every synchronous reset path by up to 27 ps. Layout B removed the read register's misses and the reset misses. What remains is the strobe into the far groups' next state and the counters' adder. The strobe passes the STATUS decode in the register block, a NAND2, an inverter, a NAND2 and a buffer in lane2, about 100 um of wire to the far groups and three gates there. Layout C moved the strobe to the last gate of the far groups' next state, which takes every logic gate of the group and leaves the group no inverter for the read, so !BLOCKED came from the XOR2 against a constant one driven from lane2, whose 95 um wire broke the slew limit by 691 ps. Layout D drove each far group from its own buffer, which made the trunk from lane2 longer. The adder's misses come from the event taps: each registered event count bit (an SDFHx1 output, 70.8 ps of slack at SS in A0 for the worst) drives its adder and, since the revision, a wire of up to 90 um to its group. No spare buffer lies near the count registers to isolate the taps.

Layouts B and D broke spacing rules between new wires and held wires, because the router does not hold every end-of-line and corner rule against held special wiring, while sign-off's routing and DRC checks do. Routing at twice the spacing (D) did not help, and neither did drawing the held wires longer at their ends (a trial of E's logic, which left 114 markers). Layout E runs the router's own rule check on the spliced DEF, where every net is a regular net, and turns each marker on a new or changed net that A0 lacks into a routing blockage of the next pass: 40 markers after the first pass, none after the second.

Sign-off
--------

``signoff run signoff/niter_pfx_1500_a1.toml --record`` on layout E, as ``make a1-signoff`` runs it, wrote the level's rows of runs/signoff.csv. It passed 26 checks and failed two, both now listed in signoff/pending, and the frozen check is open on its M1 item:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 313 s
            fail slew/func/SS: 50 pins over; worst spare_grid00_4/A2 0.4105 ns (at most 0.32), spare_grid10_4/A2 0.4083 ns (at most 0.32)
    PASS  equiv        6 of 6 items passed, 314 s
    FAIL  slack        41 of 42 items passed, 323 s
            fail setup/func/SS: -0.3072 ns (at least 0), u_regs.access_addr[5]$_DFFE_PP_/QN to spare_grid10_10/D; 136 of 41049 endpoints miss, by 3.78 ns in all
    OPEN  frozen       13 of 14 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  rtl          7 of 7 items passed, 802 s
    PASS  routing      6 of 6 items passed, 849 s
    PASS  drc          3 of 3 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1034 s
    SIGNOFF FAIL niter_pfx_1500_a1 (not signed off): 26 passed; failed: slack, electrical; open: frozen

The setup and slew rows of signoff/pending were written while the run was under way, so the run counted those two checks as failed. With the rows the verdict is SIGNOFF OPEN, and the level is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``niter_pfx_1500`` (A0, release 1.1)
     - ``niter_pfx_1500_a1``
   * - setup, SS / TT / FF
     - +48.0 / +147.8 / +185.5 ps
     - -307.2 / +28.6 / +185.6 ps
   * - hold, SS / TT / FF
     - +20.2 / +12.7 / +6.6 ps
     - +20.7 / +13.2 / +7.4 ps
   * - scan shift setup at SS
     - +265.2 ps
     - +263.4 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (192 nets routed)
   * - power at the workload, TT
     - 236.0 mW
     - 236.0 mW
   * - static IR drop
     - 1.32% / 1.45%
     - 1.45% at the worse rail
   * - coverage, lines and branches
     - 99.8% and 99.6%
     - 99.8% and 99.6%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 100% and 100%
   * - DRC beyond the stock classes, LVS, routing
     - none, pass, pass
     - none (112 of 560 windows), pass, pass

The project's checks at this level pass: ``make a1-check-scan``, ``a1-check-reset-x`` (RTL, A1 synthesis and routed netlist), ``a1-check-targets`` (port registers within 8.0 ps at SS, R6 +77.5 ps at SS), ``a1-check-floorplan`` and ``a1-check-masks``. ``make a1-views`` wrote the views into ``build/a1/views``. The routed DEF's MD5 is ``356b16d30634799f9eef18f2e50eee34``, and the stage run by CI on a clean checkout with an empty build folder gave the same file, with the same two passes (40 markers, then none).

Masks
-----

``make a1-check-masks`` compares the merged, flat drawn layers of A0's and A1's GDS:

.. code-block:: text

    mask M1  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V1  added     0.1115 um2, removed     0.0723 um2, changed, may change
    mask M2  added    10.3671 um2, removed     0.9316 um2, changed, may change
    mask V2  added     0.3392 um2, removed     0.0849 um2, changed, may change
    mask M3  added    11.6842 um2, removed     1.5889 um2, changed, may change
    mask V3  added     0.3162 um2, removed     0.0281 um2, changed, may change
    mask M4  added    58.9935 um2, removed     2.0535 um2, changed, may change
    mask V4  added     0.5432 um2, removed     0.0196 um2, changed, may change
    mask M5  added    38.5771 um2, removed     0.2376 um2, changed, may change
    mask V5  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M6  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V6  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M7  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V7  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M8  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V8  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M9  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask check: pass
    mask check: pass

Sign-off's frozen check holds base layers, ports, pins, pin order, outline and the masks from V5 to M9 to A0's routed DEF. It counts every new first via (VIA12) as a change of M1, because the via's bottom enclosure is an M1 shape, although each lies inside the M1 pin of its cell, which the merged M1 mask above confirms. Two trials of the check showed how it counts: a VIA12 moved 18 nm along its pin bar is a change, and a VIA12 moved at the same place from one net to another is not. A via written without its M1 enclosure is refused by the database reader (ODB-0299: a via needs three shapes). The item stays in signoff/pending with a reason that starts with "tool:".

Spares
------

The stage used 100 spare cells, listed by group, cell and function in ``build/a1/pnr/spares_used.tsv``:

.. list-table::
   :header-rows: 1

   * - Group
     - Bit
     - Cells used
     - Left for a second revision
   * - grid01, grid02, edit0, grid03, grid11, grid12
     - 10, 3, 8, 9, 7, 4 (read join in the group)
     - flip-flop, AOI22, two NAND2, OAI22, two inverters, two NOR2, BUFx2; the XOR2 in grid01 and grid12 (strobe repeaters) and in grid02 (read value inverter of bit 2)
     - the second flip-flop; the XOR2 of edit0, grid03 and grid11
   * - grid00, grid10, grid21, edit2
     - 1, 6, 5, 2 (read join beside the register)
     - flip-flop, AOI22, two NAND2, OAI22, one inverter
     - the second flip-flop, one inverter, two NOR2, XOR2, BUFx2
   * - lane2
     - select, strobe, four read joins
     - three NAND2 (one as a constant one), four NOR2, two AO22, two inverters, two BUFx2
     - one NAND2
   * - the other twelve grid groups, lane0, lane1, lane3
     -
     - none
     - all

The list, as the stage wrote it:

.. code-block:: text

    spare_lane2_0      NAND2x1  STATUS address, inverted
    spare_lane2_10     INVx1    STATUS address
    spare_lane2_1      NAND2x1  STATUS write strobe, inverted
    spare_lane2_12     BUFx2    STATUS write strobe fan-out
    spare_lane2_13     BUFx2    STATUS address fan-out to the groups that join their read data
    spare_grid01_6     XOR2x1   STATUS write strobe repeater for grid00 grid10 grid11
    spare_grid12_6     XOR2x1   STATUS write strobe repeater for edit2 grid21
    spare_lane2_2      NAND2x1  constant one (both inputs on the group's tie)
    spare_grid00_10    SDFHx1   BLOCKED 1 register, inverted
    spare_grid00_4     AOI22x1  BLOCKED 1 hold, inverted
    spare_grid00_0     NAND2x1  BLOCKED 1 event bits 1:0
    spare_grid00_1     NAND2x1  BLOCKED 1 event bit 2 or hold
    spare_grid00_5     OAI22x1  BLOCKED 1 next state, inverted
    spare_grid00_7     INVx1    BLOCKED 1, inverted
    spare_lane2_4      NOR2x1   BLOCKED 1 read term
    spare_lane2_11     INVx1    BLOCKED 1 read data, inverted
    spare_lane2_5      NOR2x1   BLOCKED 1 read join
    spare_edit2_10     SDFHx1   BLOCKED 2 register, inverted
    spare_edit2_4      AOI22x1  BLOCKED 2 hold, inverted
    spare_edit2_0      NAND2x1  BLOCKED 2 event bits 1:0
    spare_edit2_1      NAND2x1  BLOCKED 2 event bit 2 or hold
    spare_edit2_5      OAI22x1  BLOCKED 2 next state, inverted
    spare_edit2_7      INVx1    BLOCKED 2, inverted
    spare_lane2_6      NOR2x1   BLOCKED 2 read term
    spare_grid02_6     XOR2x1   BLOCKED 2 read data, inverted (with a constant one)
    spare_lane2_7      NOR2x1   BLOCKED 2 read join
    spare_grid02_10    SDFHx1   BLOCKED 3 register, inverted
    spare_grid02_4     AOI22x1  BLOCKED 3 hold, inverted
    spare_grid02_0     NAND2x1  BLOCKED 3 event bits 1:0
    spare_grid02_1     NAND2x1  BLOCKED 3 event bit 2 or hold
    spare_grid02_5     OAI22x1  BLOCKED 3 next state, inverted
    spare_grid02_7     INVx1    BLOCKED 3, inverted
    spare_grid02_2     NOR2x1   BLOCKED 3 read term
    spare_grid02_8     INVx1    BLOCKED 3 read data, inverted
    spare_grid02_3     NOR2x1   BLOCKED 3 read join
    spare_grid02_9     BUFx2    BLOCKED 3 read data driver
    spare_grid12_10    SDFHx1   BLOCKED 4 register, inverted
    spare_grid12_4     AOI22x1  BLOCKED 4 hold, inverted
    spare_grid12_0     NAND2x1  BLOCKED 4 event bits 1:0
    spare_grid12_1     NAND2x1  BLOCKED 4 event bit 2 or hold
    spare_grid12_5     OAI22x1  BLOCKED 4 next state, inverted
    spare_grid12_7     INVx1    BLOCKED 4, inverted
    spare_grid12_2     NOR2x1   BLOCKED 4 read term
    spare_grid12_8     INVx1    BLOCKED 4 read data, inverted
    spare_grid12_3     NOR2x1   BLOCKED 4 read join
    spare_grid12_9     BUFx2    BLOCKED 4 read data driver
    spare_grid21_10    SDFHx1   BLOCKED 5 register, inverted
    spare_grid21_4     AOI22x1  BLOCKED 5 hold, inverted
    spare_grid21_0     NAND2x1  BLOCKED 5 event bits 1:0
    spare_grid21_1     NAND2x1  BLOCKED 5 event bit 2 or hold
    spare_grid21_5     OAI22x1  BLOCKED 5 next state, inverted
    spare_grid21_7     INVx1    BLOCKED 5, inverted
    spare_lane2_9      AO22x1   BLOCKED 5 read join
    spare_grid10_10    SDFHx1   BLOCKED 6 register, inverted
    spare_grid10_4     AOI22x1  BLOCKED 6 hold, inverted
    spare_grid10_0     NAND2x1  BLOCKED 6 event bits 1:0
    spare_grid10_1     NAND2x1  BLOCKED 6 event bit 2 or hold
    spare_grid10_5     OAI22x1  BLOCKED 6 next state, inverted
    spare_grid10_7     INVx1    BLOCKED 6, inverted
    spare_lane2_8      AO22x1   BLOCKED 6 read join
    spare_grid11_10    SDFHx1   BLOCKED 7 register, inverted
    spare_grid11_4     AOI22x1  BLOCKED 7 hold, inverted
    spare_grid11_0     NAND2x1  BLOCKED 7 event bits 1:0
    spare_grid11_1     NAND2x1  BLOCKED 7 event bit 2 or hold
    spare_grid11_5     OAI22x1  BLOCKED 7 next state, inverted
    spare_grid11_7     INVx1    BLOCKED 7, inverted
    spare_grid11_2     NOR2x1   BLOCKED 7 read term
    spare_grid11_8     INVx1    BLOCKED 7 read data, inverted
    spare_grid11_3     NOR2x1   BLOCKED 7 read join
    spare_grid11_9     BUFx2    BLOCKED 7 read data driver
    spare_edit0_10     SDFHx1   BLOCKED 8 register, inverted
    spare_edit0_4      AOI22x1  BLOCKED 8 hold, inverted
    spare_edit0_0      NAND2x1  BLOCKED 8 event bits 1:0
    spare_edit0_1      NAND2x1  BLOCKED 8 event bit 2 or hold
    spare_edit0_5      OAI22x1  BLOCKED 8 next state, inverted
    spare_edit0_7      INVx1    BLOCKED 8, inverted
    spare_edit0_2      NOR2x1   BLOCKED 8 read term
    spare_edit0_8      INVx1    BLOCKED 8 read data, inverted
    spare_edit0_3      NOR2x1   BLOCKED 8 read join
    spare_edit0_9      BUFx2    BLOCKED 8 read data driver
    spare_grid03_10    SDFHx1   BLOCKED 9 register, inverted
    spare_grid03_4     AOI22x1  BLOCKED 9 hold, inverted
    spare_grid03_0     NAND2x1  BLOCKED 9 event bits 1:0
    spare_grid03_1     NAND2x1  BLOCKED 9 event bit 2 or hold
    spare_grid03_5     OAI22x1  BLOCKED 9 next state, inverted
    spare_grid03_7     INVx1    BLOCKED 9, inverted
    spare_grid03_2     NOR2x1   BLOCKED 9 read term
    spare_grid03_8     INVx1    BLOCKED 9 read data, inverted
    spare_grid03_3     NOR2x1   BLOCKED 9 read join
    spare_grid03_9     BUFx2    BLOCKED 9 read data driver
    spare_grid01_10    SDFHx1   BLOCKED 10 register, inverted
    spare_grid01_4     AOI22x1  BLOCKED 10 hold, inverted
    spare_grid01_0     NAND2x1  BLOCKED 10 event bits 1:0
    spare_grid01_1     NAND2x1  BLOCKED 10 event bit 2 or hold
    spare_grid01_5     OAI22x1  BLOCKED 10 next state, inverted
    spare_grid01_7     INVx1    BLOCKED 10, inverted
    spare_grid01_2     NOR2x1   BLOCKED 10 read term
    spare_grid01_8     INVx1    BLOCKED 10 read data, inverted
    spare_grid01_3     NOR2x1   BLOCKED 10 read join
    spare_grid01_9     BUFx2    BLOCKED 10 read data driver

Wires
-----

``build/a1/pnr/revision_wires.tsv`` gives each changed and new net's wire length before and after:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Wire before
     - Wire after
   * - new
     - 100
     - 0
     - 1,637.5 um
   * - changed, routed anew (M2 to M5 alone, fewer than eight loads)
     - 65
     - 462.1 um
     - 2,943.3 um
   * - changed, kept with a branch (eight loads or more, or wires above M5)
     - 27
     - 974.4 um
     - 1,817.0 um

The new wire lies on M2 (522.9 um), M3 (632.2 um), M4 (2,073.9 um) and M5 (1,351.0 um). The eight read data nets with wires on M6 and M7 lost their first via and their M2 and M3 wires at the multiplexer pin and keep the rest. The longest new nets are the select (193.8 um) and the strobe (158.9 um) from lane2. The read data nets that were cut keep their wires from M4 up and gain a branch from their driver:

.. list-table::
   :header-rows: 1

   * - Net (bit)
     - Wire before
     - Wire after, kept and branch
   * - ``_035430_`` (2)
     - 28.6 um
     - 58.7 um
   * - ``_035431_`` (4)
     - 27.3 um
     - 82.5 um
   * - ``_035785_`` (5)
     - 30.9 um
     - 81.8 um
   * - ``_034494_`` (6)
     - 25.6 um
     - 67.7 um
   * - ``_034502_`` (7)
     - 28.8 um
     - 86.3 um
   * - ``_035433_`` (8)
     - 28.6 um
     - 68.6 um
   * - ``_050865_`` (9)
     - 29.3 um
     - 97.9 um
   * - ``_035436_`` (10)
     - 32.2 um
     - 55.7 um


Timing
------

``make a1-figures`` reads sign-off's database, libraries and parasitics of each corner (``scripts/timing_figures.tcl``). The new paths are the event taps into the new registers' D pins, the registers into the read data register through the read joins, the strobe and the select, and the counters' adder behind the taps:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - event taps and strobe into the BLOCKED registers, setup
     - -307.2 ps (``access_addr[5]`` to ``spare_grid10_10/D``)
     - +28.6 ps
     - +203.9 ps
   * - BLOCKED and read value into the read data register, setup
     - -128.7 ps (``access_addr[10]`` to ``rdata[9]``, grid03's join)
     - +108.0 ps
     - +232.4 ps
   * - select into the read data register, setup
     - -120.9 ps (``access_addr[5]`` to ``rdata[7]``)
     - +135.5 ps
     - +265.5 ps
   * - counters' adder, setup
     - -47.4 ps (``g_count[2].increment[0]`` to ``g_count[2].value[1]``)
     - +172.7 ps
     - +282.8 ps
   * - event taps into the BLOCKED registers, hold
     - +64.7 ps
     - +42.7 ps
     - +28.8 ps
   * - BLOCKED into the read data register, hold
     - +157.6 ps
     - +100.1 ps
     - +66.4 ps
   * - counters' adder, hold
     - +76.6 ps
     - +50.3 ps
     - +35.8 ps

The adder's worst path runs from the event count bit 0 of reason 2, whose A0 slack at SS was +70.8 ps, through its full adders into ``value[1]``. Its output now drives the tap's wire to grid00 as well.

Scan
----

Each used flip-flop is spliced between two chain flip-flops of its own clock leaf, and takes its scan enable from a chain flip-flop of that leaf. The stage timed shift hold at FF at the 20 spliced scan inputs before the route, from the placement: the worst keeps +9.3 ps (``u_edit.u_offset.residue_starts[3]`` into ``spare_edit0_10/SI``), the others +22.5 ps or more. On the routed layout, with sign-off's FF parasitics in the shift mode, the worst keeps +9.5 ps at the same input and the others +22.1 ps or more. ``make a1-check-scan`` traced and shifted every chain of the routed netlist with the list of used spares:

.. code-block:: text

    19503 scan flip-flops, 19469 on the chains, 44 spares, 0 on none
    100 used spares listed in build/a1/pnr/spares_used.tsv, 10 of them flip-flops
    SCAN SHIFT PASS: 16 chains

.. list-table::
   :header-rows: 1

   * - Chains of ``clk``
     - A0
     - A1
   * - 0, 2, 8, 10, 13, 14
     - 1,291 or 1,292
     - 1,294, 1,293, 1,293, 1,293, 1,294, 1,294 (ten spares: three on chain 0, two on chains 13 and 14, one on each of the others)
   * - the other nine
     - 1,291 or 1,292
     - unchanged
   * - ``pclk`` (15)
     - 84
     - 84

The chain spread of the floorplan check is 11 at this level, one more than the used flip-flops.

Equivalence
-----------

Sign-off's equiv check proves the routed netlist equal to the A1 synthesis, and its rtl check proves it equal to the A1 RTL at all but 8 of 61,215 compare points, which rest on 20,000 random cycles (``u_edit.u_inplace.excess7[16]`` and seven more, none of the revision). The project's equivalence checker (``make a1-equiv``) gives no answer (exit 2, no relation found between the registers within its budget), in its released job, with the resets named, and in its settled mode: the ten BLOCKED registers are spare flip-flops of other names that hold the complement of the RTL's. The item stands in signoff/pending.

Not checked
-----------

* Setup at SS (-307.2 ps) and the slew limit at SS (50 pins, up to 410.5 ps) are missed, and stand in signoff/pending with their causes. TT and FF meet both.
* Sign-off's frozen check counts 181 new first vias as changes of M1, while the merged M1 mask is unchanged (signoff/pending, with a reason that starts with "tool:").
* The project's equivalence checker gives no answer for this level (signoff/pending); sign-off's equiv and rtl checks prove it.
* The bench cannot reach a BLOCKED bit at a stopped counter (2^32 events), so that branch rests on the RTL's structure and equivalence alone.
* Sign-off's DRC drew 112 of the 560 windows; the rule check of the router covered the whole area that the revision touches.
* Layout C was judged by sign-off's slack and electrical checks alone, and layout D by those and the routing and DRC checks, each from its own folder; neither was committed.
