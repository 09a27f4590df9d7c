Wires of the ECO's changed nets
===============================

The ECO stage removes cells and nets from the frozen routed database, connects new cells and reroutes the nets whose pins changed. Its log ends with 1,730 touched nets, none of which still had a wire when the stage went to destroy it, because the router's incremental sessions had already taken the detailed wires off. The router reported that it removed the wires of 66 nets in the incremental global route and of 46 nets in the repairs, and that the detailed router went on from parts of the wires of 536 nets. This run asked whether any wire of a net whose connections changed, or of a removed net, is left in the ECO database, for example a stub that still runs to a pin that its net no longer has.

Both databases are those of the Release 1.0 build. The installed OpenROAD binary cannot read their .odb files (their schema revision is newer than its own), so each check reads the DEF written beside the database, with the kit's LEF files.

Method
------

``scripts/eco_touched.tcl`` reads the frozen and the ECO layout and derives the touched set as the ECO stage does. A net is touched if it is new, if its list of cell pins differs from the frozen one, or if it connects to a new cell or to a frozen cell whose master, place or orientation changed. It also lists the frozen nets that the ECO removed.

``scripts/wire_ends.tcl`` reads every wire with the wire decoder and builds each segment with its width and end extensions, each via's landing on its two routing layers, and each patch. The pin shapes come from the masters' pins, placed by each instance's transform, and from the block terminals' pins. An end is open if no other wire shape of the same net and no pin shape of the net's own terminals touches it on its layer. A segment has two ends, a via one on each of its layers, and a patch counts as loose if nothing else of the net touches it. The script also counts nets whose shapes and pins fall into more than one piece, nets with wires and no pins, and nets with two or more pins and no wire. A net that it cannot read, or a named net that the database does not hold, counts as not read. The verdict is ``wire ends: PASS`` only if every count is zero, and a failing verdict exits with status 1.

The decoder's reader of patch offsets cannot be called from Tcl, so the script takes the four offsets from the wire's data and checks that it finds as many patches there as the decoder does. Over all nets the script counted exactly as many segments, vias and patches as the DEF holds (962,398, 1,064,905 and 175,553 in the ECO layout), and the via count equals the router's own.

Commands
--------

``make eco-check-wires`` runs the first two steps below on the touched nets of the ECO layout, and ``make eco-check-wires-fault`` the bad input; ``make eco-checks`` includes the first and ``make check-faults`` the second. By hand, with ``build/pnr`` and ``build/eco/pnr`` holding the frozen and the ECO layout::

    P=/opt/orfs/flow/platforms/asap7
    export TECH_LEF=$P/lef/asap7_tech_1x_201209.lef MACRO_LEFS="$P/lef/fakeram_256x64.lef $P/lef/fakeram7_256x32.lef"
    export CELL_LEFS="$(echo $P/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)"
    mkdir -p build/ends
    TOUCHED_FROZEN_DEF=build/pnr/final.def TOUCHED_ECO_DEF=build/eco/pnr/final.def TOUCHED_DIR=build/ends \
      openroad -no_init -no_splash -exit scripts/eco_touched.tcl
    WIRE_DEF=build/eco/pnr/final.def WIRE_NETS=build/ends/touched.txt openroad -no_init -no_splash -exit scripts/wire_ends.tcl
    WIRE_DEF=build/pnr/final.def WIRE_NETS=build/ends/touched_frozen.txt openroad -no_init -no_splash -exit scripts/wire_ends.tcl
    WIRE_DEF=build/eco/pnr/final.def openroad -no_init -no_splash -exit scripts/wire_ends.tcl
    WIRE_DEF=build/pnr/final.def openroad -no_init -no_splash -exit scripts/wire_ends.tcl

``WIRE_DB`` names a database to read instead of a DEF, and ``WIRE_LIMIT`` the number of open ends printed (50 unless set).

The bad input is made by ``tests/cases/wire_cut.tcl``, which takes one load pin off a routed net and keeps the wire, and adds a 2 um stub on M2 to a second net::

    CUT_DEF=build/eco/pnr/final.def CUT_COPY=build/ends/cut.def CUT_NET=eco__023228_ STUB_NET=eco__023229_ \
      openroad -no_init -no_splash -exit tests/cases/wire_cut.tcl
    WIRE_DEF=build/ends/cut.def openroad -no_init -no_splash -exit scripts/wire_ends.tcl

Results
-------

The touched set has 1,730 nets, as the stage's log gives, of which 898 are new nets and 832 frozen nets with changed pins. The nets of the new cells fall among these, and the 526 frozen cells that changed are fill and decap cells without signal pins. The ECO removed 455 frozen nets.

.. list-table::
   :header-rows: 1

   * - Database, nets
     - Nets
     - Ends
     - Open ends, loose patches
     - In pieces, no pins, no wire, not read
     - Verdict
   * - frozen, touched nets that it holds
     - 832
     - 61,469
     - 0, 0
     - 0, 0, 0, 0
     - PASS
   * - ECO, touched nets
     - 1,730
     - 125,070
     - 0, 0
     - 0, 0, 0, 0
     - PASS
   * - frozen, all signal nets
     - 76,258
     - 4,178,056
     - 0, 0
     - 0, 0, 0, 0
     - PASS
   * - ECO, all signal nets
     - 76,701
     - 4,230,159
     - 0, 0
     - 0, 0, 0, 0
     - PASS
   * - ECO with one pin taken off and one stub added, all signal nets
     - 76,701
     - 4,230,161
     - 2, 0
     - 0, 0, 0, 0
     - FAIL

The bad input failed on exactly its two faults::

    open eco__023228_ M1 13.959 154.251 via
    open eco__023229_ M2 14.987 154.593 end

A second copy, made by a script that was not kept, in which one net lost all its pins, one lost its wire and one lost a via, showed one net with no pins, one with no wire and one in two pieces, each with its open ends, and failed.

The frozen baseline has no open end, so the method gives no false end from pin access on M1, end extensions, tapered wires or patches on this layout, and nothing had to be changed in it. A check of all signal nets takes 107 to 127 s after the DEF is read in 5 s (two runs of each layout, one core), and one of the touched sets 2 to 3 s.

As a cross-check on the removed nets, every wire item of the frozen DEF (a path, a via or a patch at its place) was looked up in the ECO DEF. Of the 6,645 items of the 455 removed nets, 117 stand in the ECO DEF, 116 of them under touched nets and one, a via, under an untouched net that the detailed router rerouted beside the change. The ones looked at by query are pin access vias on pins of new cells placed where removed cells were (``eco__097848_/B2`` on net ``_000071_``, where ``_089593_/A2`` of the removed net's cell sat) or on a register pin that was moved to a new net (``decision6[45]/D``, now on ``eco__057532_``). Since every end of those nets reaches a wire or a pin of its own, this is the router placing the new wiring on the same spots, not metal left behind.

Answer
------

No wire of a changed or removed net is left in the ECO database. Every end of every signal net's wiring reaches another shape or a pin of its own net, no net is in pieces, and no wire stands without pins.

Not checked
-----------

The check works on the DEF files, not on the released databases themselves, which the installed OpenROAD cannot read. It finds wiring that ends in nothing, not a closed loop of a net's own metal, and it takes shapes that only share an edge or a corner as connected. It does not look for wires that touch another net's metal, which the router's and the sign-off's DRC cover. The loose patch count was not made to fail by a bad input.
