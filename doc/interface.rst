Niter-PFX interface
===================

Niter-PFX is seen at four groups of ports: the received stream from the transaction layer on the west edge, the edited stream to the crossbar on the east edge, the APB4 completer on the south edge, and scan. This document gives what is visible at those ports and in the registers, fully enough to verify the block from its pins.

This document describes the ECO database (``niter_pfx_eco``), which is the one handed off, the 1.5 GHz speed grade (``niter_pfx_1500``) and the low-power part (``niter_pfx_lp``), which have the same function and ports. The low-power part gates each SRAM macro's clock while the macro is idle, which changes nothing that is seen at the ports or registers. The ECO database differs from the frozen database (``niter_pfx``) in reason 9 and its counter, and in the lengths of its scan chains. The frozen database never blocks a TLP with reason 9, and its BLOCK_COUNT 9 reads zero and ignores writes. The speed grade's metal revision A1 (``niter_pfx_1500_a1``) differs from the speed grade only in STATUS, as given in section "STATUS at revision A1".

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SLOTS``
     - 4 (2 to 4)
     - TLP starts per beat, in both directions

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - core clock, 709 ps (666 ps in the 1.5 GHz speed grade, whose behaviour in cycles is the same)
   * - ``rst_n``
     - core reset of the whole port, active low, asynchronous to ``clk`` and synchronized to it on both its fall and its rise, at least 40 ns long
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, at least 40 ns long

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_valid``
     - in
     - 1
     - a beat is present
   * - ``rx_data``
     - in
     - 512
     - sixteen DWs, DW 0 in bits 31:0
   * - ``rx_sop``
     - in
     - 16
     - bit i set: a TLP starts at DW i
   * - ``rx_eop``
     - in
     - 16
     - bit i set: a TLP ends at DW i
   * - ``rx_egress``
     - in
     - 4 x SLOTS
     - bits 4k+3:4k, egress port (0 to 8) of the k-th TLP that starts in the beat
   * - ``rx_credit``
     - out
     - 1
     - one beat credit returned to the transaction layer
   * - ``tx_valid``
     - out
     - 1
     - a beat is present
   * - ``tx_data``, ``tx_sop``, ``tx_eop``
     - out
     - 512, 16, 16
     - as on the receive side
   * - ``tx_egress``
     - out
     - 4 x SLOTS
     - egress port of the k-th TLP that starts in the beat
   * - ``tx_block``
     - out
     - SLOTS
     - the k-th TLP that starts in the beat is blocked
   * - ``tx_reason``
     - out
     - 4 x SLOTS
     - block reason of the k-th TLP (table below), zero when not blocked
   * - ``tx_queue``
     - out
     - 3 x SLOTS
     - egress queue class of the k-th TLP
   * - ``tx_credit``
     - in
     - 1
     - one beat credit granted by the crossbar
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     -
     - APB4 requester side, on ``pclk``
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - APB4 completer side, on ``pclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chain ends; chain 15 is on ``pclk``, chains 0 to 14 on ``clk``

Stream format
-------------

Both streams carry 64-byte beats of sixteen DWs. Within a DW, PCIe byte 0 is in bits 31:24, so the Fmt field of a header is in bits 31:29. A TLP occupies consecutive DWs, from the DW marked in ``sop`` to the DW marked in ``eop``, and may span beats. DWs outside every TLP are idle. A beat holds at most ``SLOTS`` TLP starts. The marks and sideband are meaningful only while ``valid`` is high. On the transmit side they are zero while ``tx_valid`` is low, and idle DWs carry zero. ``tx_data`` is free while ``tx_valid`` is low. On the receive side, idle DWs, the data while ``rx_valid`` is low and the ``rx_egress`` fields beyond the beat's starts may hold any value.

A TLP consists of at most two local prefixes, then at most four end-to-end prefixes, then a header of three or four DWs, then data and digest. The block reads these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Where
   * - prefix
     - DW bits 31:29 = 100b
   * - local or end-to-end prefix
     - bit 28 = 0 (local) or 1 (end-to-end)
   * - prefix type
     - bits 27:24. Local: 0000b MR-IOV, 1110b vendor L0, 1111b vendor L1. End-to-end: 0000b TPH (the extended TPH prefix), 0001b PASID, 1110b vendor E0, 1111b vendor E1. Other values are reserved.
   * - PASID prefix
     - bit 23 privileged mode requested (PMR), bit 22 execute requested (ER), bits 19:0 PASID
   * - extended TPH prefix
     - bits 23:16 ST[15:8]
   * - header DW 0
     - bits 31:29 Fmt (bit 29 set: four-DW header; bit 30 set: with data), bits 28:24 Type, bit 16 TH
   * - completion
     - header Type bits 28:25 = 0101b
   * - function ID
     - header DW 1 bits 31:16: the Requester ID of a request, the Completer ID of a completion
   * - steering tag ST[7:0]
     - header DW 1 bits 15:8 (byte 6) for a memory write (Type 00000 with data), bits 7:0 (byte 7) for every other request, such as a memory read or an AtomicOp (FetchAdd, Swap, CAS)

Credits
-------

Both directions count credits in beats. A pulse on ``rx_credit`` or ``tx_credit`` lasts one cycle and grants one beat. Every beat sent needs a credit held by its sender.

The transaction layer must follow these rules:

* it sends a beat only while it holds a credit, and holds at most 15,
* while it holds a credit, it sends all beats of a TLP in consecutive cycles,
* it puts at most ``SLOTS`` starts in a beat,
* it gives every start an egress port from 0 to 8.

A valid beat may hold no DW of a TLP. It uses a credit, and nothing leaves for it.

The crossbar port must follow these rules:

* it grants at most 255 credits beyond the beats it has received,
* it must grant at least 32 credits in total for the full beat rate,
* its first pulse of ``tx_credit`` may be sampled at the eighth rising edge of ``clk`` after ``rst_n`` rises, or later.

The block returns an ingress credit in each cycle in which all of these hold, and in no other: the block's core reset is not in effect (section "Resets"), CTRL.ENABLE is set, no table command or clear row has waited 32 cycles, and the output budget covers the reservations (specification, section "Egress buffer and credits"). It sends a beat only while it holds a crossbar credit.

Latency
-------

With credits available on both sides and the transaction layer following its rules, a DW received in cycle t leaves in cycle t+10 when neither an insertion nor the starts rule has pushed the stream back since the block was last empty, and at the latest in cycle t+11 while the backlog in front of it is below 16 DWs. The backlog is the number of DWs by which insertions and the starts rule have pushed the stream back, less the idle DWs and empty cycles since. It stays below 16 DWs at the link's line rate, where at most 70% of the cycles carry a beat. A back-to-back burst of TLPs that all receive an inserted DW can build a larger backlog, because the output carries at most 16 DWs a cycle. Each further 16 DWs then add one cycle, up to at most t+27.

Editing
-------

For each TLP the block forms the sideband and, unless the TLP is blocked, edits its local prefixes according to the local-prefix mode of the TLP's egress port.

.. list-table::
   :header-rows: 1

   * - Mode
     - Value
     - Output TLP
   * - pass
     - 0
     - unchanged
   * - strip
     - 1
     - the local prefixes are removed
   * - insert
     - 2
     - the local prefixes are removed and the template DW of the function entry is placed first
   * - rewrite
     - 3
     - each local prefix whose type equals the template's type is replaced by the template DW; other local prefixes are kept

End-to-end prefixes, header, data and digest are never changed, and a blocked TLP leaves unchanged. The template DW is {100b, 0, template type, template payload}, always a well-formed local prefix. TLP order is kept. Output DW positions are not part of the contract, except that a TLP never has an idle DW between its start and its end, that a beat never carries more than ``SLOTS`` starts, and that the latency above holds.

The queue class is the steering entry's class for the TLP's egress port when the TLP is a request with TH set and the function entry has the TPH enable. Otherwise it is the egress port's default queue class, also for a malformed TLP.

Block reasons
-------------

A TLP is blocked when any of these holds. The first that holds in the order of the table gives the reason. PASID checks apply to requests only: a completion's PASID prefix is not looked up.

.. list-table::
   :header-rows: 1

   * - Order
     - Code
     - Reason
   * - 1
     - 1
     - malformed prefix sequence: a third local prefix, a fifth end-to-end prefix, a local prefix after an end-to-end prefix, or the TLP ends before its header does
   * - 2
     - 10
     - the egress port is above 8
   * - 3
     - 2
     - the function entry is not valid, or its Requester ID bits 15:10 differ from the function ID's
   * - 4
     - 3
     - a prefix type is reserved, or not allowed by the function entry
   * - 5
     - 4
     - the TLP has more end-to-end prefixes than the egress port's maximum
   * - 6
     - 5
     - a request has a PASID prefix and the function entry lacks the PASID enable
   * - 7
     - 6
     - the PASID misses in both ways
   * - 8
     - 7
     - the PASID entry's partition differs from the function entry's
   * - 9
     - 8
     - PMR is set without the function's privileged enable, or ER without its execute enable
   * - 10
     - 9
     - PMR is set and the PASID entry that hit lacks the privileged permission, or ER is set and it lacks the execute permission

Reason 9 is given only to a request with a PASID prefix that no earlier row of the table blocks, so the way used (way 0 when both hit) has the function's partition. The permissions checked are those of the way used. A request without a PASID prefix, and every completion, is never blocked with reason 9. Messages are requests. A request that sets both PMR and ER is blocked when either permission is missing. PMR and ER are bits 23 and 22 of the PASID prefix that is used.

The egress port's maximum end-to-end count is its MAX_E2E field, with values above 4 read as 4. When a TLP carries two PASID prefixes, or two extended TPH prefixes, the first is used. A TLP blocked for an egress port above 8 leaves with queue class 0. A PASID hits a way when the entry is valid, its PASID equals the prefix's, and its function tag equals the function index. When both ways hit, way 0 is used.

Tables
------

Each table has a copy in every lane. The lookups of a TLP use the copy of its slot.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Index of a lookup
     - Index in TABLE_INDEX
   * - function
     - 1,024 x 64 bits
     - function ID bits 9:0
     - bits 9:0
   * - PASID
     - 256 sets x 2 ways x 64 bits
     - set = PASID bits 7:0 xor function ID bits 7:0
     - bit 8 way, bits 7:0 set
   * - steering
     - 512 x 32 bits
     - {ST[8], ST[7:0]}, where ST[8] is bit 16 of the extended TPH prefix, or 0 without one
     - bits 8:0

Function entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - PASID enable
   * - 2
     - privileged enable
   * - 3
     - execute enable
   * - 4
     - TPH enable
   * - 11:8
     - host partition
   * - 17:12
     - Requester ID bits 15:10
   * - 30:24
     - allowed prefix types: bit 24 MR-IOV, 25 vendor L0, 26 vendor L1, 27 PASID, 28 extended TPH, 29 vendor E0, 30 vendor E1
   * - 35:32
     - template type
   * - 59:36
     - template payload (the template DW's bits 23:0)
   * - others
     - reserved, stored and ignored

PASID entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1, 2, 3, 4
     - read, write, privileged and execute permission
   * - 11:8
     - partition
   * - 21:12
     - function tag (function ID bits 9:0)
   * - 51:32
     - PASID
   * - others
     - reserved, stored and ignored

The read and write permissions are stored for software and not checked. The privileged and execute permissions are checked against PMR and ER (reason 9).

Steering entry: bits 3e+2:3e hold the queue class for egress port e (0 to 8). Bits 31:27 are reserved, stored and ignored.

The macro contents are undefined after power-up and are not changed by either reset. Software clears or writes the tables before it sets CTRL.ENABLE.

Registers
---------

Registers are 32 bits wide at word addresses on ``apb_paddr``. Every register is in the core domain and is reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - bit 0 ENABLE (ingress credits), bit 1 CLEAR (write 1 to clear every entry of every copy; reads 1 while the clear runs), bits 5:4 READ_LANE (copy read by a read command)
   * - 0x004
     - STATUS
     - RO
     - bit 0 clear running
   * - 0x010
     - TABLE_INDEX
     - RW
     - bits 9:0 index, bits 13:12 table (0 function, 1 PASID, 2 steering)
   * - 0x014
     - TABLE_DATA_LO
     - RW
     - entry bits 31:0
   * - 0x018
     - TABLE_DATA_HI
     - RW
     - entry bits 63:32
   * - 0x01C
     - TABLE_COMMAND
     - WO
     - write 1: write TABLE_DATA to the entry in every copy. Write 2: read the entry into TABLE_DATA from the copy given by READ_LANE, or from lane 0's copy when READ_LANE is ``SLOTS`` or more. Reads zero.
   * - 0x040 + 4e
     - EGRESS_POLICY e (0 to 8)
     - RW
     - bits 2:0 MAX_E2E, bits 5:4 MODE, bits 10:8 DEFAULT_QUEUE
   * - 0x080 + 4r
     - BLOCK_COUNT r (1 to 10)
     - RW
     - TLPs blocked with reason r; a write of any value clears it

Reserved bits read zero and ignore writes. Fields read back as written, MAX_E2E values 5 to 7 and READ_LANE values of ``SLOTS`` or more included. All reset values are zero. A write of CLEAR while a clear runs is ignored. Its ENABLE and READ_LANE fields are written. A counter stops at its largest value, 0xFFFFFFFF, until it is written. BLOCK_COUNT 9 counts like the others.

An access completes with PSLVERR, and has no effect, when its address is not in the table or not word aligned, when a write has a ``apb_pstrb`` other than 1111b, or when TABLE_COMMAND is written with a value other than 1 or 2 or with table 3 in TABLE_INDEX. Any other write to STATUS completes without PSLVERR. It has no effect, except at revision A1 (section "STATUS at revision A1"). Index bits above a table's size are ignored. ``apb_pprot`` is ignored. For the steering table only TABLE_DATA_LO is used, and a read command sets TABLE_DATA_HI to zero.

A write to TABLE_COMMAND completes when the command has been carried out in every copy. A write or read command waits for a cycle in which no lane makes a lookup. After it, or a row of a clear, has waited 32 cycles, ingress credits stop until the command, or the clear and any command behind it, is done, so it completes within a bounded time once the block is drained. A clear starts when the core side carries out its write, before the write completes, and takes 256 such cycles. A read after the write sees CLEAR and STATUS bit 0 set until it is done.

STATUS at revision A1
---------------------

At ``niter_pfx_1500_a1`` STATUS bits 10:1 are BLOCKED 1 to 10, one bit for each block reason, so that software can poll one register instead of ten counters. Every other bit, every other register and the access rules are as in the table above.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - clear running
     - RO
     - as above
   * - 10:1
     - BLOCKED r (bit r)
     - W1C
     - a TLP has been blocked with reason r since the bit was last cleared
   * - 31:11
     - reserved
     - RO
     - read zero, ignore writes

BLOCKED r is set at the clock edge at which BLOCK_COUNT r takes an increment, that is, in every cycle in which the register block's registered count of reason r events is not zero. It is set also when BLOCK_COUNT r has stopped at 0xFFFFFFFF, and also when BLOCK_COUNT r is written in the same cycle. It stays set until it is cleared.

A write to STATUS that completes without PSLVERR clears each BLOCKED bit that is written with 1 and leaves the others. Writing bit 0 or bits 31:11 has no effect. A write with ``apb_pstrb`` other than 1111b completes with PSLVERR and clears nothing, as for every register. When an event of reason r falls in the cycle in which the clearing write takes effect, BLOCKED r stays set, so no event is lost. ``rst_n`` clears every BLOCKED bit, ``presetn`` none.

A read returns the bits as they are in the cycle in which the core side finishes the access. The bits are read together with bit 0, so a read while a clear runs gives bit 0 set and the BLOCKED bits as they stand. A TLP blocked with reason r that has left on ``tx`` before the setup phase of a read has set BLOCKED r in that read's answer, unless a clearing write completed between the two. After a clearing write, a TLP of reason r that has left on ``tx`` before the write's setup phase does not set the bit again, a TLP received on ``rx`` after the write's ``apb_pready`` does, and those in between may or may not. Section "Where requests meet" gives when a TLP counts as received after an access or as having left before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and lookups in the same period
     - All lookups of one TLP are made in one cycle, in every lane in arrival order. Each TLP sees each written entry either wholly before or wholly after the write, and once one TLP has seen the new entry, every later TLP does.
   * - A table command during a clear
     - The command waits until the clear has finished, so a written entry survives the clear.
   * - A counter write and an increment in the same cycle
     - The counter takes the number of increments of that cycle. No event after the write's cycle is lost.
   * - A counter write while blocked TLPs pass
     - At the pins: a TLP of that reason that has left on ``tx`` before the write's setup phase is not counted after the write. A TLP that is received on ``rx`` after the write's ``apb_pready`` is counted. Those in between may be counted or not.
   * - A counter read while blocked TLPs pass
     - It counts every TLP of that reason that has left on ``tx`` before its setup phase and none received on ``rx`` after its ``apb_pready``.
   * - An EGRESS_POLICY write while TLPs are in flight
     - A TLP uses the register's value in the cycle of its lookup.
   * - CTRL.ENABLE cleared
     - Credits already returned stay valid. No further credit is returned.
   * - An APB access while the core is in reset
     - It completes with PSLVERR after one wait state and has no effect.
   * - An APB access cut off by ``rst_n``
     - It completes with PSLVERR, or normally if the core had already acknowledged it. A write that was cut off may or may not have taken effect, and is never carried out after the reset ends. A table write or clear row that the core carries out when ``rst_n`` falls reaches every copy or none, so the copies never differ. A clear cut off leaves some rows cleared in every copy.
   * - Lookups during a clear
     - Each row reads its old entry until the clear has passed it, then zero.
   * - An APB access cut off by ``presetn``
     - The APB side abandons it and never answers it. The core side carries it out as it was made, or not at all, so a write may or may not take effect. No access is carried out with an address, data or strobe that the bus carried after ``presetn`` fell. The first access after the reset waits until the core side has finished, and is then carried out normally.

A TLP is received after an access when its first beat is sampled after the ``pclk`` edge at which the access completes, and has left before an access when its last beat is sampled at or before the ``pclk`` edge that starts its setup phase.

Resets
------

``rst_n`` resets the core domain: the pipeline, the residue and the egress buffer are emptied, the credit counts are zero, and the registers and counters return to their reset values, so ENABLE must be set again. Both clocks must run during each reset, because the registers clear synchronously. ``rst_n`` is sampled on ``clk`` at its fall as at its rise, so the core reset starts and ends in step with ``clk``, and every register and every table write sees it begin in the same cycle. The core reset takes hold on the second rising edge of ``clk`` after ``rst_n`` falls, or on the third when ``rst_n`` falls within a flip-flop's setup window of the first. ``tx_valid`` and ``rx_credit`` are therefore low from the third rising edge of ``clk`` after ``rst_n`` falls, or the fourth, until traffic has passed after the release. The block releases its logic on the second or third rising edge of ``clk`` after ``rst_n`` rises. The transaction layer and the crossbar port take the same ``rst_n``: they set their credit counts to zero, drop a TLP that was cut off, and ignore the beats that the block still sends and the credits that it still returns before its outputs are low.

``presetn`` resets only the APB side of the handshake. Registers and tables keep their contents. From the first ``pclk`` edge after ``presetn`` falls, ``apb_pready`` and ``apb_pslverr`` are low until an access that starts after the reset completes.

Each reset must last at least 40 ns, four ``pclk`` periods, which clears both synchronizer stages of the other domain and the APB handshake.

An access may start in the first ``pclk`` cycle after either reset ends. After ``presetn`` it is carried out normally, because the completer acts on the access phase and its reset is released within two ``pclk`` edges. After ``rst_n`` the APB side learns of the release through a two-stage synchronizer, so an access that starts within three ``pclk`` cycles of the release may still complete with PSLVERR and no effect. Software waits four ``pclk`` cycles, or repeats an access that failed.
