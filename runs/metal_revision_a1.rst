Metal revision A1
=================

``niter_pfx_1500_a1`` adds STATUS bits 10:1 (BLOCKED 1 to 10) to the routed speed grade of release 1.1 (revision A0) in the masks from V1 to M5, from A0's spare cells. This record gives the change, the six layouts that were built, the sign-off of the last (F) with ``--record``, the masks, the spares, the wires, the new paths, the scan splices and what stays open.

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
   * - F (commit e57ef6f)
     - BLOCKED held true with the strobe at the last gate (AOI22); XOR2 joins in place; four joins beside the register with the far groups' bits sent through their buffers; three strobe buffers and two select buffers; the reasons placed by A0's slack at the taps and read data registers
     - -185.5 ps, ``u_regs.access_addr[5]`` to ``u_regs.rdata[3]``; 42 endpoints, -1.16 ns
     - 21 pins over, worst 380.5 ps at ``spare_grid10_2/B``
     - routing and DRC pass; the router's check of the spliced DEF: 27 markers after the first pass, none after the second

The first sign-off missed setup on the read data register because the late read value and the late select travelled to a group up to 95 um away and back, and the single strobe buffer drove 351 um of wire. Its reset taps had added 130 um of wire to the reset synchronizer's output, which slowed every synchronous reset path by up to 27 ps. Layout B removed the read register's misses and the reset misses. What remains is the strobe into the far groups' next state and the counters' adder. The strobe passes the STATUS decode in the register block, a NAND2, an inverter, a NAND2 and a buffer in lane2, about 100 um of wire to the far groups and three gates there. Layout C moved the strobe to the last gate of the far groups' next state, which takes every logic gate of the group and leaves the group no inverter for the read, so !BLOCKED came from the XOR2 against a constant one driven from lane2, whose 95 um wire broke the slew limit by 691 ps. Layout D drove each far group from its own buffer, which made the trunk from lane2 longer. The adder's misses come from the event taps: each registered event count bit (an SDFHx1 output, 70.8 ps of slack at SS in A0 for the worst) drives its adder and, since the revision, a wire of up to 90 um to its group. No spare buffer lies near the count registers to isolate the taps.

Layout F rebuilt the logic of a bit. The flip-flop holds BLOCKED, and the strobe, now a NOR2 of the inverted select and the inverted write decode, enters the last gate of the next state, an AOI22, whose other inputs are formed early from the taps. A join in place is a single XOR2 of the read value and the read term: while STATUS is selected the read value of bits 10:1 is idle, so the XOR2 acts as the OR, which the plan checks on its simulated values and equivalence proves. Each group keeps its buffer, which drives the bit of a far group to lane2, the joined read data back, or a fan-out of the select or strobe. The strobe fans out through both buffers of lane2 and the buffer of edit0, and the select through the buffers of grid02 and grid01. A first form of this logic, judged by sign-off's slack and electrical checks from its own folder, missed setup by 176.7 ps at 145 endpoints (2.95 ns in all) with the strobe entering the last but one gate; with the strobe at the last gate the strobe's own misses fell from up to 155 ps to 20 ps, and with the bits and joined read data driven by the groups' buffers to 165.0 ps at 134 endpoints (2.55 ns). Those trials placed the reasons by distance, and the taps of reason 2, placed farthest from its event counts, cost the counters' adder 57 ps. The stage now times A0 at SS for the slack of every tapped register and every read data register (``flow/revision_taps.tcl``), and the plan places the reasons so that the largest estimated miss, then their sum, is smallest, with 1.2 ps a micron for a tap's wire and 100 ps plus 2.1 ps a micron for a join in place (from layouts E and F). Weighing the taps alone gave 189.7 ps at 33 endpoints (1.02 ns); weighing the joins as well gave layout F, 185.5 ps at 42 endpoints (1.16 ns) with 21 slew misses in place of 27. Its worst paths are the joins in place of grid11 and grid03, 83 and 59 um from the read data registers, whose read value and select go out and back; lane2, the only spare group beside the read data registers, holds cells for four joins and no more.

Layouts B and D broke spacing rules between new wires and held wires, because the router does not hold every end-of-line and corner rule against held special wiring, while sign-off's routing and DRC checks do. Routing at twice the spacing (D) did not help, and neither did drawing the held wires longer at their ends (a trial of E's logic, which left 114 markers). Layout E runs the router's own rule check on the spliced DEF, where every net is a regular net, and turns each marker on a new or changed net that A0 lacks into a routing blockage of the next pass: 40 markers after the first pass, none after the second.

Sign-off
--------

``make a1-signoff SIGNOFF_FLAGS=--record`` on layout F ran the whole sign-off, which wrote the level's rows of runs/signoff.csv, then the project's checks, the equivalence and the views, in 39 minutes. It passed 26 checks, and the setup, slew and frozen M1 items stay open as signoff/pending lists them:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed, 362 s
            fail slew/func/SS: 21 pins over; worst spare_grid10_2/B 0.3805 ns (at most 0.32), _065124_/C 0.3718 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 377 s
            fail setup/func/SS: -0.18554 ns (at least 0), u_regs.access_addr[5]$_DFFE_PP_/QN to u_regs.rdata[3]$_DFFE_PP_/D; 42 of 41049 endpoints miss, by 1.161 ns in all
    OPEN  frozen       13 of 14 items passed, 434 s
            fail layer/M1: 196 changes: _000536_ (VIA12 new at 130.005 69.309), _000537_ (VIA12 new at 102.681 65.457), ...
    PASS  lvs          7 of 7 items passed, 600 s
    PASS  rtl          7 of 7 items passed, 761 s
    PASS  routing      6 of 6 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  ir           2 of 2 items passed, 1412 s
    SIGNOFF OPEN niter_pfx_1500_a1 (not signed off): 26 passed; open: frozen, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``niter_pfx_1500`` (A0, release 1.1)
     - ``niter_pfx_1500_a1``, layout E
     - ``niter_pfx_1500_a1``, layout F
   * - setup, SS / TT / FF
     - +48.0 / +147.8 / +185.5 ps
     - -307.2 / +28.6 / +185.6 ps
     - -185.5 / +88.7 / +188.4 ps
   * - hold, SS / TT / FF
     - +20.2 / +12.7 / +6.6 ps
     - +20.7 / +13.2 / +7.4 ps
     - +21.2 / +13.2 / +7.4 ps
   * - scan shift setup at SS
     - +265.2 ps
     - +263.4 ps
     - +263.5 ps
   * - slew limit at SS
     - met
     - 50 pins over, up to 410.5 ps
     - 21 pins over, up to 380.5 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (100 spares used, 192 nets routed)
     - 0, 0, 0, 0 (116 spares used, 208 nets routed)
   * - power at the workload, TT
     - 236.0 mW
     - 236.0 mW
     - 236.0 mW
   * - static IR drop, VDD / VSS
     - 1.32% / 1.45%
     - 1.45% at the worse rail
     - 1.32% / 1.45%
   * - coverage, lines and branches
     - 99.8% and 99.6%
     - 99.8% and 99.6%
     - 99.8% and 99.6%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC beyond the stock classes, LVS, routing
     - none, pass, pass
     - none (112 of 560 windows), pass, pass
     - none (112 of 560 windows), pass, pass

The project's checks at this level pass: ``make a1-check-scan``, ``a1-check-reset-x`` (RTL, A1 synthesis and routed netlist, 70,118 samples of 10 control outputs each), ``a1-check-targets`` (port registers within 7.9 ps of the mean at SS and 8.1 ps at FF, the decision registers +77.5 ps at SS), ``a1-check-floorplan`` and ``a1-check-masks``. ``make a1-equiv`` proves the routed netlist equal to the A1 RTL, and ``make a1-views`` wrote the views into ``build/a1/views``. The seven bad inputs of the level in ``make check-faults`` (a chain around a used spare, an unlisted spare and a tied scan enable, for the scan trace and the floorplan check, and an extra M1 shape for the mask comparison) each fail their check on layout F. The routed DEF's MD5 is ``5578a10c5540b653156bd27ba451dc13``; the stage repeated it byte for byte from its trial folder and from ``build/a1``.

.. image:: a1_layout.png

The picture (``make a1-picture PICTURE_RESOLUTION=0.5``) shows the die with the wires of the changed and new nets alone: the strobe and select trunks from lane2 beside the south pin gap, the taps from the register block at the south centre and the ten groups around it.

Masks
-----

``make a1-check-masks`` compares the merged, flat drawn layers of A0's and A1's GDS:

.. code-block:: text

    mask M1  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V1  added     0.1163 um2, removed     0.0710 um2, changed, may change
    mask M2  added     8.9534 um2, removed     0.9349 um2, changed, may change
    mask V2  added     0.3198 um2, removed     0.0810 um2, changed, may change
    mask M3  added    12.5800 um2, removed     1.6052 um2, changed, may change
    mask V3  added     0.3275 um2, removed     0.0281 um2, changed, may change
    mask M4  added    64.5005 um2, removed     2.1100 um2, changed, may change
    mask V4  added     0.5357 um2, removed     0.0196 um2, changed, may change
    mask M5  added    37.8970 um2, removed     0.2376 um2, changed, may change
    mask V5  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M6  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V6  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M7  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V7  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M8  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask V8  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask M9  added     0.0000 um2, removed     0.0000 um2, unchanged, held
    mask check: pass

Sign-off's frozen check holds base layers, ports, pins, pin order, outline and the masks from V5 to M9 to A0's routed DEF. It counts every new first via (VIA12) as a change of M1 (196 at layout F, 181 at layout E), because the via's bottom enclosure is an M1 shape, although each lies inside the M1 pin of its cell, which the merged M1 mask above confirms. Two trials of the check showed how it counts: a VIA12 moved 18 nm along its pin bar is a change, and a VIA12 moved at the same place from one net to another is not. A via written without its M1 enclosure is refused by the database reader (ODB-0299: a via needs three shapes). The item stays in signoff/pending with a reason that starts with "tool:".

Spares
------

The stage used 116 spare cells, listed by group, cell and function in ``build/a1/pnr/spares_used.tsv``:

.. list-table::
   :header-rows: 1

   * - Group
     - Bit
     - Cells used
     - Left for a second revision
   * - grid01, grid02, edit0, grid03, grid11, grid12
     - 4, 9, 1, 8, 3, 2 (read join in the group)
     - flip-flop, AOI22, OAI22, two NAND2, two NOR2, two inverters, XOR2, BUFx2 (the select's buffers in grid02 and grid01, the strobe's in edit0, the joined read data's driver in the others)
     - the second flip-flop
   * - grid00, grid10, grid21, edit2
     - 10, 6, 5, 7 (read join beside the register)
     - flip-flop, AOI22, OAI22, two NAND2, one NOR2, two inverters, BUFx2 (the bit to lane2)
     - the second flip-flop, one NOR2, XOR2
   * - lane2
     - select, strobe, four read joins
     - four NAND2 (one with joined inputs as the write decode's inverter), four NOR2 (one as the strobe, one against the tie as an inverter), two AO22, two inverters, two BUFx2
     - none
   * - the other twelve grid groups, lane0, lane1, lane3
     -
     - none
     - all

The list, as the stage wrote it:

.. code-block:: text

    spare_lane2_0      NAND2x1  STATUS address, inverted
    spare_lane2_10     INVx1    STATUS address
    spare_lane2_3      NAND2x1  decoded write, inverted (both inputs joined)
    spare_lane2_4      NOR2x1   STATUS write strobe
    spare_grid02_9     BUFx2    STATUS address fan-out to the groups that join in place
    spare_grid01_9     BUFx2    STATUS address fan-out to grid11 grid01
    spare_lane2_12     BUFx2    STATUS write strobe fan-out to grid00 grid01 grid10
    spare_lane2_13     BUFx2    STATUS write strobe fan-out to grid11 grid21
    spare_edit0_9      BUFx2    STATUS write strobe fan-out to grid02 edit0 grid12 grid03 edit2
    spare_edit0_10     SDFHx1   BLOCKED 1 register
    spare_edit0_7      INVx1    BLOCKED 1
    spare_edit0_0      NAND2x1  BLOCKED 1 event bits 1:0
    spare_edit0_8      INVx1    BLOCKED 1 no event in bits 1:0
    spare_edit0_1      NAND2x1  BLOCKED 1 event
    spare_edit0_2      NOR2x1   BLOCKED 1 written with one, no event
    spare_edit0_5      OAI22x1  BLOCKED 1 set or held, inverted
    spare_edit0_4      AOI22x1  BLOCKED 1 next state
    spare_edit0_3      NOR2x1   BLOCKED 1 read term
    spare_edit0_6      XOR2x1   BLOCKED 1 read join
    spare_grid12_10    SDFHx1   BLOCKED 2 register
    spare_grid12_7     INVx1    BLOCKED 2
    spare_grid12_0     NAND2x1  BLOCKED 2 event bits 1:0
    spare_grid12_8     INVx1    BLOCKED 2 no event in bits 1:0
    spare_grid12_1     NAND2x1  BLOCKED 2 event
    spare_grid12_2     NOR2x1   BLOCKED 2 written with one, no event
    spare_grid12_5     OAI22x1  BLOCKED 2 set or held, inverted
    spare_grid12_4     AOI22x1  BLOCKED 2 next state
    spare_grid12_3     NOR2x1   BLOCKED 2 read term
    spare_grid12_6     XOR2x1   BLOCKED 2 read join
    spare_grid12_9     BUFx2    BLOCKED 2 read data driver
    spare_grid11_10    SDFHx1   BLOCKED 3 register
    spare_grid11_7     INVx1    BLOCKED 3
    spare_grid11_0     NAND2x1  BLOCKED 3 event bits 1:0
    spare_grid11_8     INVx1    BLOCKED 3 no event in bits 1:0
    spare_grid11_1     NAND2x1  BLOCKED 3 event
    spare_grid11_2     NOR2x1   BLOCKED 3 written with one, no event
    spare_grid11_5     OAI22x1  BLOCKED 3 set or held, inverted
    spare_grid11_4     AOI22x1  BLOCKED 3 next state
    spare_grid11_3     NOR2x1   BLOCKED 3 read term
    spare_grid11_6     XOR2x1   BLOCKED 3 read join
    spare_grid11_9     BUFx2    BLOCKED 3 read data driver
    spare_grid01_10    SDFHx1   BLOCKED 4 register
    spare_grid01_7     INVx1    BLOCKED 4
    spare_grid01_0     NAND2x1  BLOCKED 4 event bits 1:0
    spare_grid01_8     INVx1    BLOCKED 4 no event in bits 1:0
    spare_grid01_1     NAND2x1  BLOCKED 4 event
    spare_grid01_2     NOR2x1   BLOCKED 4 written with one, no event
    spare_grid01_5     OAI22x1  BLOCKED 4 set or held, inverted
    spare_grid01_4     AOI22x1  BLOCKED 4 next state
    spare_grid01_3     NOR2x1   BLOCKED 4 read term
    spare_grid01_6     XOR2x1   BLOCKED 4 read join
    spare_grid21_10    SDFHx1   BLOCKED 5 register
    spare_grid21_7     INVx1    BLOCKED 5
    spare_grid21_0     NAND2x1  BLOCKED 5 event bits 1:0
    spare_grid21_8     INVx1    BLOCKED 5 no event in bits 1:0
    spare_grid21_1     NAND2x1  BLOCKED 5 event
    spare_grid21_2     NOR2x1   BLOCKED 5 written with one, no event
    spare_grid21_5     OAI22x1  BLOCKED 5 set or held, inverted
    spare_grid21_4     AOI22x1  BLOCKED 5 next state
    spare_grid21_9     BUFx2    BLOCKED 5, inverted, to the lane group
    spare_lane2_8      AO22x1   BLOCKED 5 read join
    spare_grid10_10    SDFHx1   BLOCKED 6 register
    spare_grid10_7     INVx1    BLOCKED 6
    spare_grid10_0     NAND2x1  BLOCKED 6 event bits 1:0
    spare_grid10_8     INVx1    BLOCKED 6 no event in bits 1:0
    spare_grid10_1     NAND2x1  BLOCKED 6 event
    spare_grid10_2     NOR2x1   BLOCKED 6 written with one, no event
    spare_grid10_5     OAI22x1  BLOCKED 6 set or held, inverted
    spare_grid10_4     AOI22x1  BLOCKED 6 next state
    spare_grid10_9     BUFx2    BLOCKED 6, inverted, to the lane group
    spare_lane2_9      AO22x1   BLOCKED 6 read join
    spare_edit2_10     SDFHx1   BLOCKED 7 register
    spare_edit2_7      INVx1    BLOCKED 7
    spare_edit2_0      NAND2x1  BLOCKED 7 event bits 1:0
    spare_edit2_8      INVx1    BLOCKED 7 no event in bits 1:0
    spare_edit2_1      NAND2x1  BLOCKED 7 event
    spare_edit2_2      NOR2x1   BLOCKED 7 written with one, no event
    spare_edit2_5      OAI22x1  BLOCKED 7 set or held, inverted
    spare_edit2_4      AOI22x1  BLOCKED 7 next state
    spare_edit2_9      BUFx2    BLOCKED 7, inverted, to the lane group
    spare_lane2_5      NOR2x1   BLOCKED 7 read term
    spare_lane2_6      NOR2x1   BLOCKED 7 read inverter (one input on the tie)
    spare_lane2_7      NOR2x1   BLOCKED 7 read join
    spare_grid03_10    SDFHx1   BLOCKED 8 register
    spare_grid03_7     INVx1    BLOCKED 8
    spare_grid03_0     NAND2x1  BLOCKED 8 event bits 1:0
    spare_grid03_8     INVx1    BLOCKED 8 no event in bits 1:0
    spare_grid03_1     NAND2x1  BLOCKED 8 event
    spare_grid03_2     NOR2x1   BLOCKED 8 written with one, no event
    spare_grid03_5     OAI22x1  BLOCKED 8 set or held, inverted
    spare_grid03_4     AOI22x1  BLOCKED 8 next state
    spare_grid03_3     NOR2x1   BLOCKED 8 read term
    spare_grid03_6     XOR2x1   BLOCKED 8 read join
    spare_grid03_9     BUFx2    BLOCKED 8 read data driver
    spare_grid02_10    SDFHx1   BLOCKED 9 register
    spare_grid02_7     INVx1    BLOCKED 9
    spare_grid02_0     NAND2x1  BLOCKED 9 event bits 1:0
    spare_grid02_8     INVx1    BLOCKED 9 no event in bits 1:0
    spare_grid02_1     NAND2x1  BLOCKED 9 event
    spare_grid02_2     NOR2x1   BLOCKED 9 written with one, no event
    spare_grid02_5     OAI22x1  BLOCKED 9 set or held, inverted
    spare_grid02_4     AOI22x1  BLOCKED 9 next state
    spare_grid02_3     NOR2x1   BLOCKED 9 read term
    spare_grid02_6     XOR2x1   BLOCKED 9 read join
    spare_grid00_10    SDFHx1   BLOCKED 10 register
    spare_grid00_7     INVx1    BLOCKED 10
    spare_grid00_0     NAND2x1  BLOCKED 10 event bits 1:0
    spare_grid00_8     INVx1    BLOCKED 10 no event in bits 1:0
    spare_grid00_1     NAND2x1  BLOCKED 10 event
    spare_grid00_2     NOR2x1   BLOCKED 10 written with one, no event
    spare_grid00_5     OAI22x1  BLOCKED 10 set or held, inverted
    spare_grid00_4     AOI22x1  BLOCKED 10 next state
    spare_grid00_9     BUFx2    BLOCKED 10 to the lane group
    spare_lane2_1      NAND2x1  BLOCKED 10 read term, inverted
    spare_lane2_2      NAND2x1  BLOCKED 10 read join
    spare_lane2_11     INVx1    BLOCKED 10 read inverter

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
     - 116
     - 0
     - 1,656.8 um
   * - changed, routed anew (M2 to M5 alone, fewer than eight loads)
     - 65
     - 462.1 um
     - 3,100.0 um
   * - changed, kept with a branch (eight loads or more, or wires above M5)
     - 27
     - 974.4 um
     - 1,809.9 um

The new nets lie on M2 (134.9 um), M3 (264.6 um), M4 (710.0 um) and M5 (547.8 um). The longest are the bits of grid10 and grid21 sent to lane2 (147.8 and 136.6 um), the strobe's trunks (145.4, 133.8 and 129.3 um) and the select's (138.4 um). The eight read data nets with wires on M6 and M7 lost their first via and their M2 and M3 wires at the multiplexer pin and keep the rest. Each read data net that was cut:

.. list-table::
   :header-rows: 1

   * - Net (bit)
     - Join
     - Wire before
     - Wire after
   * - ``_035783_`` (1)
     - edit0, in place
     - 0.3 um
     - 33.1 um, routed anew
   * - ``_035430_`` (2)
     - grid12, in place
     - 28.6 um
     - 83.1 um, kept and branch
   * - ``_034485_`` (3)
     - grid11, in place
     - 23.4 um
     - 57.5 um, routed anew
   * - ``_035431_`` (4)
     - grid01, in place
     - 27.3 um
     - 54.9 um, kept and branch
   * - ``_035785_`` (5)
     - lane2, AO22
     - 30.9 um
     - 81.2 um, kept and branch
   * - ``_034494_`` (6)
     - lane2, AO22
     - 25.6 um
     - 67.2 um, kept and branch
   * - ``_034502_`` (7)
     - lane2, NOR2
     - 28.8 um
     - 70.4 um, kept and branch
   * - ``_035433_`` (8)
     - grid03, in place
     - 28.6 um
     - 107.6 um, kept and branch
   * - ``_050865_`` (9)
     - grid02, in place
     - 29.3 um
     - 50.6 um, kept and branch
   * - ``_035436_`` (10)
     - lane2, NAND2
     - 32.2 um
     - 77.8 um, kept and branch

Timing
------

``make a1-figures`` reads sign-off's database, libraries and parasitics of each corner (``scripts/timing_figures.tcl``). The new paths are the taps and the strobe into the new registers' D pins, the registers and read values into the read data register through the joins, the select, and the counters' adder behind the event taps:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - taps and strobe into the BLOCKED registers, setup
     - -46.7 ps (``access_addr[4]`` to ``spare_edit2_10/D``, the strobe)
     - +187.0 ps
     - +309.2 ps
   * - read value and BLOCKED into the read data register, setup
     - -185.5 ps (``access_addr[5]`` to ``rdata[3]``, grid11's join)
     - +88.7 ps
     - +230.9 ps
   * - select into the read data register, setup
     - -185.5 ps (the same path)
     - +95.2 ps
     - +248.3 ps
   * - counters' adder, setup
     - -16.6 ps (``g_count[8].increment[0]`` to ``g_count[8].value[20]``)
     - +185.7 ps
     - +287.3 ps
   * - taps into the BLOCKED registers, hold
     - +113.9 ps
     - +70.5 ps
     - +43.5 ps
   * - BLOCKED into the read data register, hold
     - +129.0 ps
     - +81.9 ps
     - +53.4 ps
   * - counters' adder, hold
     - +76.7 ps
     - +50.3 ps
     - +35.8 ps

The joins in place cannot close at this distance. The select leaves lane2 at 0.58 ns at SS and a joined bit must reach its multiplexer pin by about 0.81 ns. Even grid02's join, 13 um from the multiplexers, misses by 38.1 ps, because the select passes the buffer that fans it out to all six groups (0.158 ns into 31 fF), a NOR2 and the XOR2 (0.902 ns at the register's D pin against 0.864 ns required). The farther groups add the wire out and back and a second buffer.

At SS the 42 missed endpoints are nine read data bits (the joins in place of grid11, grid03, grid01, grid12, edit0 and grid02 miss by 185.5, 171.5, 131.7, 102.1, 66.9 and 38.1 ps, the joins beside the register of bits 10 and 5 by 37.6 and 27.1 ps, and bit 7's by 1.5 ps), the ten BLOCKED registers (the strobe, 13.2 to 46.7 ps), and 23 count registers behind the event taps of reasons 8, 6 and 2 (up to 16.6 ps). The adder's worst path runs from event count bit 0 of reason 8, whose tap runs to grid03.

Scan
----

The stage uses the same ten flip-flops as layout E, so the splices, the shift hold estimate and the chains are those of E. Each used flip-flop is spliced between two chain flip-flops of its own clock leaf, and takes its scan enable from a chain flip-flop of that leaf. The stage timed shift hold at FF at the 20 spliced scan inputs before the route, from the placement: the worst keeps +9.3 ps (``u_edit.u_offset.residue_starts[3]`` into ``spare_edit0_10/SI``), the others +22.5 ps or more. Sign-off's hold in the shift mode at FF passes (+7.4 ps, on a path of A0). ``make a1-check-scan`` traced and shifted every chain of the routed netlist with the list of used spares:

.. code-block:: text

    19503 scan flip-flops, 19469 on the chains, 44 spares, 0 on none
    116 used spares listed in build/a1/pnr/spares_used.tsv, 10 of them flip-flops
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

Sign-off's equiv check proves the routed netlist equal to the A1 synthesis, and its rtl check proves it equal to the A1 RTL. ``make a1-equiv`` proves it equal to the A1 RTL with the project's equivalence checker in 38 s (EQUIVALENT, exit 0, in the released job's mode with ``scan_en`` held at 0). Its search is guided by the stages of the A1 synthesis, in which each BLOCKED register's row names the spare flip-flop that holds it and the output that shows it (``tools/spare_ladder.py``, from the list of used spares). Without that pairing, in layout E, it gave no answer within its hour. ``make a1-equiv-fault`` runs the same proof on a copy of the routed netlist in which the first two BLOCKED registers (``spare_edit0_10`` and ``spare_grid12_10``) trade their data inputs: it is not proved equal (no answer, exit 2, after 15 minutes), as it must not be.

Not checked
-----------

* Setup at SS (-185.5 ps) and the slew limit at SS (21 pins, up to 380.5 ps) are missed, and stand in signoff/pending with their causes. TT and FF meet both.
* Sign-off's frozen check counts 196 new first vias as changes of M1, while the merged M1 mask is unchanged (signoff/pending, with a reason that starts with "tool:").
* The bench cannot reach a BLOCKED bit at a stopped counter (2^32 events), so that branch rests on the RTL's structure and equivalence alone.
* The bad input of ``make a1-equiv-fault`` ends with no answer rather than a difference found; it is not part of ``make check-faults``, whose runs take minutes each.
* Sign-off's DRC drew 112 of the 560 windows; the rule check of the router covered the whole area that the revision touches.
* Layouts C and D, and the trial forms of F, were judged by sign-off's slack and electrical checks from their own folders (C and D also by routing and DRC); none was committed.
