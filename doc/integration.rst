Niter-PFX integration notes
===========================

The switch carries nine instances of Niter-PFX, one per port. Each sits between its port's transaction layer, which abuts its west edge, and its crossbar port, which lies across a routing channel from its east edge. This document lists what the switch top must provide and what it receives.

Views
-----

``make views`` writes the hand-off set from the ECO database (``niter_pfx_eco``), which is the 1.41 GHz part delivered. ``VIEWS_LAYOUT`` names another layout folder, such as the frozen one's. Each mode and corner has a session of its own, with only that corner's Liberty loaded, because with both corners loaded the fast model took the slow clock-to-output.

Every part keeps the cell name ``niter_pfx`` (the LEF macro, the Liberty cell and the netlist module), so that the parts drop into the same place. Each part's files and Liberty libraries carry its level's name instead: ``niter_pfx_eco`` for the 1.41 GHz part, ``niter_pfx_1500`` for the speed grade and ``niter_pfx_lp`` for the low-power part. A top that holds the views of two parts can therefore tell from the library name which model it loaded. The table names the 1.41 GHz part's files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``niter_pfx_eco.gds``
     - the merged GDS of the ECO database
   * - abstract
     - ``niter_pfx_eco.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the cover of M9 taken out again, so that the top's straps reach the VDD and VSS pins there. Signal pins stand on their layers, and M1 to M8 are covered, since the grid's via stacks pass M8 all over the block.
   * - timing models, functional mode
     - ``niter_pfx_eco_func_slow.lib``, ``niter_pfx_eco_func_fast.lib``
     - ``write_timing_model`` with the parasitics of the same corner, from the functional constraints without ``set_driving_cell``, library named after the file
   * - timing models, scan shift
     - ``niter_pfx_eco_shift_slow.lib``, ``niter_pfx_eco_shift_fast.lib``
     - the same from the shift constraints (both clocks at 10 ns, ``scan_en`` high)
   * - netlist
     - ``niter_pfx_eco.v``
     - ``write_verilog`` from the database, without fill, tap and decap cells, which have no signal pin
   * - parasitics
     - ``niter_pfx_eco_slow.spef``, ``niter_pfx_eco_fast.spef``
     - ``extract_parasitics`` with the kit's rules, which hold a single model, so both files carry the same wires
   * - constraints
     - ``niter_pfx_eco_func.sdc``, ``niter_pfx_eco_shift.sdc``
     - ``write_sdc`` of the constraints each pair of models was written from, with the reference pins of the port budgets resolved

The port driving cells are left out because a timing model counts the driving cell into every arc from an input, which hides hold at the top behind a driver counted twice. The models carry the block's clock tree as clock tree path delays, so the top times them with propagated clocks. Paths through the SRAM macros rest on the macros' typical-only timing views, so every arc of the models that passes a macro is an estimate.

Exceptions at the top
---------------------

The timing models hold the arcs of the block but not every exception of its constraints. In the functional mode the top adds the block's own exceptions at its pins:

* ``set_false_path -setup`` from ``scan_in*`` and to ``scan_out*``, since the chain ends carry data only while ``scan_en`` is high. ``write_timing_model`` does not carry the exception to an output port into the model.
* ``rst_n`` and ``presetn`` bounded to one period of their own clock with ``set_max_delay -ignore_clock_latency`` and no hold check, since each is asynchronous at the pin and reaches only a reset synchronizer.
* ``scan_en`` held at 0 by case analysis.

In the shift mode the top holds ``scan_en`` at 1 and times both clocks at 10 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the top
   * - ``clk``
     - 709 ps, from the port's core clock tree. Port budgets count from the mean clock arrival at the block's port registers; the top balances its own registers at the transaction layer and crossbar port to that arrival.
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - the core reset of the whole port, shared by the transaction layer, this block and the crossbar port, at least 40 ns
   * - ``presetn``
     - the APB reset, at least 40 ns

``rst_n`` is shared because a reset of this block alone would zero the egress credits it holds and cut a TLP at ``tx``, with no way to recover either. The transaction layer and the crossbar port must set their credit counts to zero and drop a TLP that was cut off when ``rst_n`` asserts. They must also ignore the block's beats and credits while ``rst_n`` is low, because this block samples ``rst_n`` on ``clk`` and its core reset takes hold two or three edges after the fall. The crossbar port's first pulse of ``tx_credit`` may be sampled at the eighth rising edge of ``clk`` after ``rst_n`` rises, or later, because this block's release takes two or three edges.

Clock insertion delay
---------------------

The block's core clock tree reaches its registers 272 ps after the ``clk`` pin at SS, 198 ps at TT and 158 ps at FF (mean arrival at the registers, sign-off figures of the ECO database, run record "Electrical stage"). ``pclk`` reaches its registers after 111, 81 and 64 ps. Port budgets count from the mean arrival at the port registers, which lie within 5.8 ps of it, so the top balances the transaction layer's and the crossbar port's registers to these figures. The timing models carry the same delays as clock tree path delays. The plan's clocking section says what sets the depth of the tree.

Speed grade
-----------

``niter_pfx_1500`` is a part of the same function whose core clock runs at 666 ps (1.5 GHz). It drops into the place of the released part: die, core, pin shapes, layers and pin order are the same, which sign-off proves against the ECO database's routed DEF, and so are the ports, the latency in cycles, the credit rules, the registers and the exceptions above. ``make grade-views`` writes its views, named ``niter_pfx_1500`` in place of ``niter_pfx_eco``, into ``build/grade/views``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``niter_pfx_eco`` (1.41 GHz)
     - ``niter_pfx_1500`` (1.5 GHz)
   * - ``clk`` period
     - 709 ps
     - 666 ps
   * - port budgets outside the block, west / east / APB
     - 280 ps / 355 ps / 4 ns
     - the same, in absolute time
   * - core clock insertion delay, SS / TT / FF
     - 272 / 198 / 158 ps
     - 256 / 193 / 160 ps
   * - power at the workload, TT
     - 227.6 mW
     - 236.9 mW
   * - static IR drop, VDD / VSS
     - 1.27% / 1.39%
     - 1.32% / 1.49%
   * - SLVT share
     - 7.84%
     - 12.19%
   * - pins, layers, outline
     - as listed below
     - unchanged

The top balances the transaction layer's and the crossbar port's registers to the faster part's shorter insertion delay, which its timing models carry as clock tree path delays. The reset and clock-crossing bounds that the top adds for ``rst_n`` and the core side of the crossings are one period of 666 ps. With ideal supplies on its M9 pins the faster part drops 1.32% on VDD and 1.49% on VSS at 236.9 mW, which leaves the top 1.68% and 1.51% of the supply (sign-off run of the speed grade, run record "RTL repairs"), with the same caveat on the macros' power as above. The part has 22 further spare-cell groups over its core, which the plan's section Speed grade describes.

Low-power part
--------------

``niter_pfx_lp`` is a part of the same function at 709 ps whose SRAM macros are clocked only in cycles in which they may be enabled. It drops into the place of the released part: die, core, pin shapes, layers and pin order are the same, which sign-off proves against the ECO database's routed DEF, and so are the ports, the port budgets, the latency in cycles, the credit rules, the registers and the exceptions above. ``make lp-views`` writes its views, named ``niter_pfx_lp``, into ``build/lp/views``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``niter_pfx_eco``
     - ``niter_pfx_lp``
   * - power at the workload, TT (sign-off)
     - 227.6 mW
     - 106.9 mW
   * - power at line rate, TT (project estimate)
     - 262.1 mW, every macro clocked, in the burst of requests
     - 200.6 mW, in a burst of requests with a PASID prefix and TPH
   * - static IR drop at the workload, VDD / VSS (sign-off)
     - 1.27% / 1.39%
     - 0.48% / 0.51%
   * - static IR drop at line rate, VDD / VSS (project estimate)
     - 1.27% / 1.39%
     - 1.27% / 2.43%
   * - share of the 3% left to the top, VDD / VSS
     - 1.73% / 1.61%
     - 1.73% / 0.57%, read at the peak
   * - core clock insertion delay, SS / TT / FF
     - 272 / 198 / 158 ps
     - 287 / 210 / 168 ps
   * - SLVT share
     - 7.84%
     - 8.43%
   * - pins, layers, outline
     - as listed below
     - unchanged

The low-power part draws half the ECO database's power at the workload, which is mostly the APB bring-up, but its macros' clocks run again at line rate. Its peak lies in a burst of four-DW requests with a PASID prefix and TPH, four to a beat and a beat in every cycle, which enables half the macros. The project's analysis simulates that burst and the workload's phase of minimum-size TLPs on the final netlist and takes the higher, 200.6 mW in the burst against 199.1 mW, which the top's thermal budget takes. At that power the project's grid analysis, which gives sign-off's drops at the workload's power, reads 1.27% on VDD and 2.43% on VSS, so the top keeps 1.73% and 0.57% of the 0.7 V supply, read at the peak and never at the workload's 0.48% and 0.51%. The worst VSS drop lies in the short rows of the south pin gap, whose rails reach the grid through one via stack each, at the clock gate of lane 2's PASID macro, which switches in every cycle of the burst. With these figures the low-power part, not the ECO database, sets the top's VSS share. The ECO database clocks every macro at the workload too, and at line rate it draws 260.4 mW in the phase of minimum-size TLPs (46.9 mW of cells) and 262.1 mW in the burst of requests, while its worst drop stays at 1.27% and 1.39% at the same macros, so its share above holds at line rate. These figures are the project's estimates on the layouts that stand (run record "Electrical stage"), resting on the fakeram Liberty and the specification's macro figures. The insertion delay is 15 ps deeper than the 1.41 GHz part's at SS, and the gated macros need nothing from the top.

Metal revision A1
-----------------

``niter_pfx_1500_a1`` was made in the masks from V1 to M5 on the speed grade of release 1.1, which the speed grade laid out anew after the RTL repairs replaces. It is not part of this hand-off, and it was never signed off (run record "Metal revision A1"). Its stage and patches run at commit ``5dcb940``.

Latency
-------

The crossbar arbiter schedules cut-through from the early header on a fixed latency. A DW leaves 10 or 11 cycles after it arrives while the transaction layer's traffic stays at the link's line rate, at most 70% of the cycles with a beat, and at any rate when no egress inserts a local prefix. Requirement 7's limit of 11 cycles is not met in a back-to-back burst of TLPs that each receive an inserted DW. Each input beat then makes up to 20 output DWs, 16 of which can leave a cycle, and each further 16 DWs of backlog add a cycle, up to at most 27 (interface specification, section "Latency"). The bench's burst of 1,500 four-DW reads, four to a beat, toward inserting egresses reaches 18 cycles at every level (run record "RTL repairs"), and signoff/pending lists the miss. An arbiter that assumes 11 cycles must allow for DWs that leave up to 27 cycles after they arrive in such bursts.

Credits
-------

The crossbar port must grant at least 32 credits for the full beat rate, and at most 255 beyond the beats it has received. The transaction layer may hold up to 15 credits and must send the beats of a TLP in consecutive cycles while it holds credits. The derivation is in the specification's section Egress buffer and credits.

Software start-up
-----------------

The macro contents are undefined after power-up and survive both resets. After ``rst_n`` software writes the egress policies, clears the tables with CTRL.CLEAR or writes every entry that traffic can reach, then sets CTRL.ENABLE. Every function ID that traffic can carry needs a valid function entry: the Requester ID of each request and the Completer ID of each completion.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``rx_*``, in bit order, within the centre band
     - M4 and M6, alternating
   * - east
     - ``tx_*``, in bit order, within the centre band
     - M4 and M6, alternating
   * - south
     - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_*``, in the gap of the south macro row
     - M5 and M7

Signals use M2 to M7, and M1 only inside the cells. M8 and M9 carry the block's power straps, and the VDD and VSS pins of the abstract are the M9 straps (53 and 51 shapes), which the top's grid joins from above. The static IR drop limit of 3% per rail is shared between the levels, because their drops add. With ideal supplies on its M9 pins the block drops 1.27% on VDD and 1.39% on VSS (sign-off run of the ECO database, run record "Electrical stage"), which leaves 1.73% and 1.61% of the 0.7 V supply to the top's grid and bumps.

The drop is read at 227.6 mW. The standard cells draw 14.0 mW at the workload. The 32 SRAM macros are counted at 213.6 mW, which is their fakeram Liberty power at the workload (125.6 mW, 94.2 mW for the 24 of 256x64 and 31.4 mW for the 8 of 256x32) plus the specification's IR figures of 3 mW for each 256x64 and 2 mW for each 256x32 (88 mW), which sign-off adds to each instance. The specification's figures alone, with the same cells, give 102.0 mW. A static drop grows with the current, so the block's figure counts the macros more heavily than the specification asks, and the 1.73% and 1.61% are the least that the top may take. A top that budgets the block at the specification's macro figures should still keep this share until a real macro's power is known, because the fakeram Liberty is not a real macro's view.

Scan
----

Sixteen chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, each from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 10 ns on both clocks with ``scan_en`` high. In the ECO database chains 0 to 14 hold 1,288 to 1,318 flip-flops and chain 15 holds 84, since the ECO's 51 new flip-flops joined the nearest chains; the frozen database has 1,288 or 1,289 on each ``clk`` chain. The speed grade has 1,291 or 1,292 on each ``clk`` chain and 84 on chain 15, and the low-power part 1,293 or 1,294 and 84. The 44 spare flip-flops of each are on no chain. The tables cannot be written while ``scan_en`` is high.
