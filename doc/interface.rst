ipte ports and registers
========================

The engine has two levels. The top ``ipte`` has the chip-facing ports: message ingress and the AXI4 master on the
south edge, the CPU interface on the north edge, and the register ring, clocks, resets and test pins on the west
edge. The partition ``ipte_part`` is instantiated eight times as ``u_part_0`` to ``u_part_7`` with no parameter
override, and partition p serves cores 8p to 8p + 7. Function, budgets and the reset rules are given in *Interrupt
pending-table engine*. This note lists what is seen at the ports and in the registers, and what happens when two
requests meet on one address or resource.

Every port is synchronous to ``core_clk`` unless its row says otherwise. No port accepts a transfer while the logic
behind it is in reset. At power-on the ports are specified from the first edge of their clock, as given in *Interrupt
pending-table engine*, section Resets.


Formats
-------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - ingress message ``msg_data[31:0]``
     - bits 31:30 op (00 set, 01 clear, 10 and 11 reserved), 29:24 core, 23:13 zero, 12:0 interrupt ID
   * - partition message ``msg_data[16:0]``
     - {clear, local core[2:0], ID[12:0]}, where the global core is {partition[2:0], local core[2:0]}
   * - configuration byte, one per ID
     - bits 7:2 priority (a lower value is a higher priority), bit 0 enable, bit 1 ignored
   * - offer of core c, ``cpu_offer[20c+19:20c]``
     - {valid, priority[5:0], ID[12:0]}, all zero when invalid
   * - response of core c, ``cpu_resp[2c+1:2c]``
     - 00 none, 01 accept, 10 release, 11 reserved and ignored
   * - read ID ``axi_arid[7:0]``
     - a fill is {partition[2:0], fill slot[4:0]} with a fill slot of 0 to 19, a configuration read
       {00, loader slot[3], 11, loader slot[2:0]}
   * - write ID ``axi_awid[7:0]``
     - {partition[2:0], write slot[4:0]} with a write slot of 0 to 19

A message with a reserved op or with non-zero bits 23:13 is accepted, dropped and counted in DROPPED. Setting a bit
that is already set, or clearing a clear bit, is an ordinary message. Among pending and enabled IDs a core is offered
the lowest priority value, and at equal priority the lower ID.

Memory layout:

- Core c's table is 1 KB at BASE[c], which is 1 KB aligned. Chunk k (0 to 31) is at BASE[c] + 32k, and bit i of the
  32-byte beat (little-endian, bit i of ``axi_rdata`` or ``axi_wdata``) is ID 256k + i.
- The configuration table is 8 KB at CFG_BASE, which is 8 KB aligned, and byte n is ID n. Beat w (at CFG_BASE + 32w)
  holds IDs 32w to 32w + 31, ID 32w + j in bits 8j+7:8j.
- In a partition, configuration SRAM s (0 to 3) holds in word w the IDs 32w + 8s to 32w + 8s + 7, that is
  ``fill_data[64s+63:64s]`` of beat w.
- Tables of different cores, and the configuration table, must not overlap.

Every AXI transfer is a single beat of 32 bytes. The constant outputs are ``axi_arlen`` and ``axi_awlen`` 0,
``axi_arsize`` and ``axi_awsize`` 5, ``axi_arburst`` and ``axi_awburst`` 01 (INCR), ``axi_wstrb`` all ones and
``axi_wlast`` 1.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz, entering at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, asynchronous, active low, at least 32 ``core_clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring domain reset, asynchronous, active low, at least 4 ``ring_clk`` cycles
   * - ``msg_valid``
     - in
     - 1
     - a message is presented. It is transferred at an edge at which ``msg_valid`` and ``msg_ready`` are both high,
       and ``msg_valid`` may fall before that.
   * - ``msg_ready``
     - out
     - 1
     - high when the core domain is out of reset, CTRL.enable is set and the skid register can take a message
   * - ``msg_data``
     - in
     - 32
     - ingress message
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_arid``
     - out
     - 8
     - read ID
   * - ``axi_araddr``
     - out
     - 40
     - BASE[c] + 32k for a fill, CFG_BASE + 32w for a configuration read
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - constant, see Formats
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake, ``axi_rready`` high whenever the core domain is out of reset
   * - ``axi_rid``
     - in
     - 8
     - selects the loader slot when bits 4:3 are 11, else the partition and fill slot
   * - ``axi_rdata``
     - in
     - 256
     - chunk or configuration beat
   * - ``axi_rresp``
     - in
     - 2
     - SLVERR or DECERR is handled as in *Interrupt pending-table engine*, section AXI error responses
   * - ``axi_rlast``
     - in
     - 1
     - not used, every read is one beat
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awid``
     - out
     - 8
     - write ID
   * - ``axi_awaddr``
     - out
     - 40
     - BASE[c] + 32k
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - constant, see Formats
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake, beats in the order of their addresses
   * - ``axi_wdata``
     - out
     - 256
     - the chunk
   * - ``axi_wstrb``, ``axi_wlast``
     - out
     - 32, 1
     - constant, see Formats
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake, ``axi_bready`` high whenever the core domain is out of reset
   * - ``axi_bid``
     - in
     - 8
     - selects the partition and write slot
   * - ``axi_bresp``
     - in
     - 2
     - as ``axi_rresp``
   * - ``cpu_offer``
     - out
     - 1280
     - offers of the 64 cores, from north-edge registers
   * - ``cpu_resp``
     - in
     - 128
     - responses of the 64 cores, each to the offer driven exactly 2 cycles earlier
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - incoming flit in ``ring_clk``, format in *Interrupt pending-table engine*, section Ring flit
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - outgoing flit in ``ring_clk``, registered, with ``ring_out_valid`` low during a ring reset
   * - ``test_mode``
     - in
     - 1
     - static, high in scan test, where the reset pins drive the resets directly
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the enable override of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains: bits 2p + 1 and 2p for partition p, 16 to 18 for the top's ``core_clk`` flops and 19 for the ring
       flops, stitched after synthesis

A response captured at a ``core_clk`` edge refers to the offer launched two edges earlier, so a core registers the
offer at the edge after its launch and drives its response from there. After an accept captured at edge e, the offer
is invalid from edge e + 1 until the partition offers with the flipped epoch, and ``acc_valid`` is set at edge e + 1.
After a release captured at edge e, the offer is invalid from edge e + 1 to edge e + 4 and may be valid again from
edge e + 5.

A core must answer an offer at most once, and give no response in the 2 cycles after an accept or a release. The
engine's behaviour is not specified for a core that breaks either rule.


Partition ports
---------------

Every input is registered at the partition boundary and every output comes from a register. All ports are
synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, pin on the south edge in the pending SRAM's pin channel
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronised and distributed by the top and registered again at the pin
   * - ``msg_valid``, ``msg_data``
     - in
     - 1, 17
     - one message a cycle at most, sent only with a credit
   * - ``msg_credit``
     - out
     - 1
     - one-cycle pulse for every entry that leaves the queue of 8, and the top starts with 8 credits
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1, 1
     - fill read request, held until ``rd_ready``. The next request may follow in the cycle after it.
   * - ``rd_core``, ``rd_chunk``, ``rd_slot``
     - out
     - 3, 5, 5
     - local core, chunk and fill slot, read by the top at BASE[{p, ``rd_core``}] + 32 ``rd_chunk`` with ID
       {p, ``rd_slot``}
   * - ``fill_valid``, ``fill_slot``, ``fill_err``
     - in
     - 1, 5, 1
     - one-cycle pulse of read data for this partition, always taken, with ``fill_err`` high when the data are zeros
       because of an error response
   * - ``fill_data``
     - in
     - 256
     - fill data, or a configuration word with ``fill_cfg_valid``
   * - ``fill_cfg_valid``, ``fill_cfg_addr``
     - in
     - 1, 8
     - configuration word w, sent to every partition and written to the four configuration SRAMs in that cycle, ahead of
       any other access of them
   * - ``fill_cfg_busy``
     - in
     - 1
     - high from the start of a configuration load until the cycle after its last word
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - writeback request, held stable until ``wb_ready`` (a one-cycle grant)
   * - ``wb_core``, ``wb_chunk``, ``wb_slot``, ``wb_data``
     - out
     - 3, 5, 5, 256
     - local core, chunk, write slot and data, written by the top with ID {p, ``wb_slot``}
   * - ``wb_resp_valid``, ``wb_resp_slot``
     - in
     - 1, 5
     - one-cycle pulse, the write of that slot is answered
   * - ``cpu_enable``
     - in
     - 8
     - the core's table is enabled (CORE_EN). A rising edge marks every chunk of the core that is not cached as
       spilled with unknown priority. Messages are served while it is low.
   * - ``cpu_offer``
     - out
     - 160
     - offer of each local core, {valid, priority, ID}
   * - ``cpu_epoch``
     - out
     - 8
     - epoch of each offer, flipped when an accept is applied and carried with the offer data
   * - ``acc_valid``, ``acc_id``
     - in
     - 8, 104
     - one-cycle pulse, accept of that ID by the local core, at most one per core until the core's epoch changes
   * - ``flush_wt``
     - in
     - 8
     - the core is served write-through and its dirty lines are walked and written back
   * - ``flush_clean``
     - out
     - 8
     - the core has no dirty line, no write or fill outstanding, no message in the queue, pipeline or wait buffer, and
       no accept waiting
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts the march test of all five SRAMs
   * - ``bist_busy``, ``bist_done``
     - out
     - 1, 1
     - BIST running, and BIST finished (held until the next start)
   * - ``bist_fail``
     - out
     - 5
     - {cfg3, cfg2, cfg1, cfg0, pending}, valid while ``bist_done`` is high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan shift enable and the partition's two chains


Registers
---------

The registers are 32 bits wide at byte addresses on the ring and live in the core domain, so a core reset returns
them to their reset values and a ring reset leaves them alone. Reset values are 0 unless stated. Bits not named read
0 and ignore writes. A write to a read-only register is ignored and answered with a write response. Any address not
listed is answered with ERROR code 3.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x49505445
   * - 0x004
     - CTRL
     - RW
     - Bit 0 enable. Bit 1 cfg_load: writing 1 starts a configuration load, ignored while a load or BIST runs, reads
       0. Bit 2
       bist_start: writing 1 starts BIST under the conditions in *Interrupt pending-table engine*, section Memory
       BIST, ignored otherwise, reads 0. While BIST runs, writes to enable and cfg_load are ignored.
   * - 0x008
     - STATUS
     - RO
     - Bit 0 cfg_busy, bit 1 bist_busy, bit 2 bist_done, bit 3 bist_fail (any bit of the fail vector), bit 4
       axi_error (AXI_ERR holds an error).
   * - 0x00C
     - CFG_BASE_LO
     - RW
     - bits 31:13 are CFG_BASE[31:13]
   * - 0x010
     - CFG_BASE_HI
     - RW
     - bits 7:0 are CFG_BASE[39:32]
   * - 0x014
     - DROPPED
     - RO, any write clears
     - count of dropped messages, saturating at 0xFFFFFFFF. A message is counted when it leaves the ingress head, so
       the count waits while a message ahead of it is held or short of credits.
   * - 0x018
     - AXI_ERR
     - RO, write 1 to bit 31 clears
     - Bit 31 valid, bit 30 write (1) or read (0), bits 9:8 response, bits 7:0 AXI ID, of the first error since
       the last clear. The other fields read 0 while bit 31 is 0.
   * - 0x01C
     - BIST_FAIL
     - RO
     - bits 31:0 of the 40-bit fail vector, partition p in bits 5p+4:5p
   * - 0x020
     - BIST_FAIL_HI
     - RO
     - bits 7:0 are bits 39:32 of the fail vector
   * - 0x040
     - CORE_EN_LO
     - RW
     - bit c: table of core c (31 to 0) enabled, offered, and on a 0 to 1 change examined in memory
   * - 0x044
     - CORE_EN_HI
     - RW
     - cores 63 to 32
   * - 0x048
     - SLEEP_LO
     - RW
     - bit c: core c asleep and served write-through, a 0 to 1 change starting a flush
   * - 0x04C
     - SLEEP_HI
     - RW
     - cores 63 to 32
   * - 0x050
     - FLUSHED_LO
     - RO
     - bit c: the flush of core c is complete, cleared with SLEEP
   * - 0x054
     - FLUSHED_HI
     - RO
     - cores 63 to 32
   * - 0x100 + 8c
     - BASE_LO[c]
     - RW
     - bits 31:10 are BASE[c][31:10]
   * - 0x104 + 8c
     - BASE_HI[c]
     - RW
     - bits 7:0 are BASE[c][39:32]

A new value of CTRL.enable, CORE_EN or SLEEP gates or allows the offers from the second ``core_clk`` edge after the
register takes it, which is before the write response leaves the ring node.

A base register is changed only while its core's table is disabled and flushed. A read or write issued before the
change uses the old address. The core's lines stay cached across the change, and a line modified later is written to
the new base, so the table at the new base must hold the same contents as the old one.


Where requests meet
-------------------

Each row gives what the ports show when two requests meet on one address or resource. "Order free" means that either
order may be seen, and the row says what holds in both.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - outcome
   * - two messages for the same ID
     - Applied in the order the south edge accepted them. After both, the ID's pending bit is that of the later one.
   * - messages for the same cached line
     - Applied in arrival order. Each access to the line starts after the write of the one before it. The offer
       reflects every applied message once the latency of a hit, or of a rescan when a best ID was cleared, has
       passed.
   * - messages for the same uncached chunk
     - The first takes a victim and a fill slot and is applied to the fill data. The others wait in the wait buffer
       and are replayed in arrival order after the fill write, so the result is as for a cached line. When the wait
       buffer is full the queue head waits.
   * - two writes of the same chunk (write-through, eviction, flush walk)
     - At most one is outstanding, and the next is issued after the response of the one before. Memory ends with the
       later contents. A line modified while its write is outstanding stays dirty and is written again.
   * - a read and a write of the same chunk
     - No read or write of a chunk is issued while an earlier write of it has no response, and a write counts from
       the read of its line until its response. No write of a chunk is issued while a fill of it is outstanding. A
       fill therefore returns what was last written.
   * - messages for different lines of the same core
     - Order free. A message can pass one that waits for a fill. The offer is the best of what has been applied.
   * - accepts of different cores in one partition
     - Order free. Each core has its own accept register, and both are applied.
   * - an accept against a set of the same ID
     - Order free for a set accepted at the south edge no later than the cycle in which the accept's response is
       captured at the north edge. Either the set is absorbed by the accept and the ID is clear, or the set is applied
       after it and the ID is offered again. A set accepted in a later cycle is applied after the accept. An ID is
       never accepted more often than sets of it were accepted at the south edge.
   * - an accept for a line under fill
     - The accept joins the wait buffer behind the messages already there and is applied at its replay, and the
       epoch flips then. Messages for that line that arrive later wait behind it.
   * - an accept against a clear of the same ID
     - Order free. The ID is clear after both, and the core's epoch flips.
   * - an accept of an ID whose chunk was evicted after the offer
     - The chunk is filled and the bit cleared in the fill data, then the epoch flips.
   * - a release against a new interrupt of the same core
     - The released ID stays pending. The offer is invalid for 4 cycles after the release is captured, then the best
       pending interrupt is offered, which is the new one when it is better and its set has been applied.
   * - a response against an offer that changed meanwhile
     - The response applies to the offer launched two edges before it was captured, whatever the core's offer is
       now. A response to an invalid offer is ignored.
   * - a flush against sets for the flushing core
     - Messages of core c accepted at the south edge before SLEEP[c] rises are applied before FLUSHED[c] is set.
       Those accepted after the rise wait at the ingress head, which holds up every message behind them. FLUSHED[c]
       is set within the bound given in *Interrupt pending-table engine*, section Flush and write-through. When it
       is set, memory holds core c's table as the model has it after every message of c accepted before the rise,
       and IDs that later messages touch may hold either value. The waiting messages then flow and are written
       through.
   * - clearing SLEEP before FLUSHED is set
     - The flush ends, FLUSHED[c] stays 0, the hold ends and the core returns to write-back.
   * - a configuration load against traffic
     - Messages, fills and writebacks go on, and loader reads go first on the read channel. Pending bits are
       unchanged. During the load, summaries are not updated by sets and offers come from summaries made before it.
       After the load, every valid line is rescanned. With no message, accept or spilled chunk, a partition's 64
       rescans run back to back: the first copy read comes 3 cycles after ``fill_cfg_busy`` falls at the partition
       pins, one follows every 8 cycles, and the last summary is written 520 cycles after the fall. The offers at the
       north edge follow the new configuration 4 cycles later. That fall comes 2 cycles after the load's last R
       handshake at the south row and 3 at the north row, so the offers are final 527 cycles after that handshake,
       which the bench run ``+test=config`` checks (511 to 527 with seeds 1 to 10). Spilled chunks
       are marked unknown and come back as described in *Interrupt pending-table engine*, section Spill, and each
       fill-back adds a rescan.
   * - CTRL.cfg_load while a load runs
     - Ignored.
   * - BIST against traffic
     - CTRL.bist_start is ignored unless CTRL.enable is 0 and stays 0 in that write, no configuration load or BIST
       runs, no AXI transaction is outstanding or queued in the top and no partition has ``rd_valid`` or
       ``wb_valid`` high. While BIST runs, writes to CTRL.enable and CTRL.cfg_load are ignored and the partitions
       raise neither ``rd_valid`` nor ``wb_valid``. BIST clears every tag, summary and spill vector, so dirty lines
       and the configuration are lost.
   * - CORE_EN rising against messages for that core
     - Every uncached chunk of the core is marked spilled with unknown priority. A message that misses on such a chunk
       fills it and clears its spill bit, so no chunk is held in two lines and each is examined once.
   * - a ring request against a core reset
     - A request that arrives while the ring side sees the core domain in reset is answered with ERROR code 1. A
       request open when the core reset begins is answered with ERROR code 1, unless its acknowledge had already
       reached the ring side, in which case it gets its normal response. A write that reached the register file
       before the reset is undone by the reset.
   * - a ring request against a ring reset
     - No response. A write whose request reached the core side before the ring reset may take effect. Flits that
       arrive in the two ring edges after ``ring_rst_n`` rises may be dropped, because the reset synchroniser is still
       releasing.
   * - two ring requests for this node
     - The first is served. A request that arrives while one is open is replaced at once by ERROR code 2.
   * - a write clearing DROPPED against a dropped message in the same cycle
     - The drop is counted, and DROPPED reads 1.
   * - a write clearing AXI_ERR against a new error in the same cycle
     - The new error is recorded.
   * - a read error and a write error in the same cycle
     - The read error is recorded.
