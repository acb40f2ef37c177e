ipte design review
==================

Before any design work the plan was reviewed by readers who had only the requirements and the plan. They worked
concrete cases through it: area and pin counts against the floorplan, timing and IR budgets, the clock and power
plans, and the design's own hazards. Rows 1 to 12 are their findings with the severity they gave. Rows N1 and N2 are
points they noted without counting them, and rows 13 to 18 are cases found in a second reading of the plan. Row 19 came
from the partition's first global routes and changes its floorplan, row 20 from the top's, and row 21 from the
top's RTL check. The severities of those eleven rows are the project's own.

Every fix is in *Interrupt pending-table engine* and *ipte ports and registers*. The last column names the bench
run (``+test=NAME``) or the physical run that covers the case. Their results are kept with the runs, not here, and a
run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Scan result overwrites updates made during the scan. The core accepts ID A on line L while L is under scan.
       The scanner's copy still holds A, writes it back as L's best, and A is offered and taken again. A set of a
       better ID in a word the scanner has passed is missing from the summary until something else rescans L.
     - high
     - Sets, clears and accepts on the line under scan also update the copy and the running best. A clear or accept
       of the running best restarts the scan. A configuration load invalidates every summary.
     - ``+test=scan``: a set, a clear and an accept in each cycle of a rescan of one line, offers checked against
       the model
   * - 2
     - Epoch flips ahead of the resolver pipeline. The accept of A flips the epoch at the summary stage while the
       resolver and offer registers still hold A. The top takes that A as an offer of the new epoch, and the core
       accepts A twice.
     - high
     - The epoch is carried with the data through every resolver stage.
     - ``+test=latency``: back-to-back accepts, each checked against the model's best, with the bench's check that
       no ID is accepted twice without a set between
   * - 3
     - Flush never finishes while sets arrive. Sets for the flushing core come faster than write responses return,
       so a write-through is always outstanding and the finish condition never holds.
     - high
     - Messages of the core accepted after SLEEP rises are held at the ingress head during the flush, and the flush
       ends when the partition reports the core clean (see row 14, which shows why waiting only for writes issued
       before the last clean walk was not enough).
     - ``+test=flush``: a set for the flushing core every 8 cycles, FLUSHED within 600 cycles, memory against the
       model
   * - 4
     - The configuration loader has no AXI read ID. All 128 IDs {partition, slot} belong to fill slots, so a loader
       read reuses one. Its data land in a fill as pending bits while a chunk lands in the configuration stores.
     - high
     - Read IDs are 8 bits, {partition, slot}. Fill slots use slot codes 0 to 19, and loader reads take codes 24 to
       31 of partition codes 0 and 1. Their data go only to the configuration stores.
     - ``+test=config``: configuration load under miss traffic with read data returned out of order, and a second
       load request ignored
   * - 5
     - Two writes of one chunk complete out of order. Two write-throughs of one line carry different IDs and the
       older is answered last. Memory holds the older data while the line is clean, and a later clean eviction loses
       a set.
     - high
     - At most one write a chunk is outstanding, no read or write of a chunk is issued while an earlier write of it
       has no response, and a line modified meanwhile stays dirty.
     - ``+test=flush``: write-through and eviction on one chunk with writes reordered across IDs, and ``+test=miss``:
       repeated eviction, with every AXI request checked by the bench's slave
   * - 6
     - A response is paired with an offer that has changed. The top drives A, then B. The core's accept of A arrives
       2 cycles later when the top holds B, so B is cleared unseen and A is taken again.
     - high
     - A response refers to the offer driven exactly 2 cycles earlier, and the top keeps a 2-deep history. A core
       answers once and is silent for 2 cycles after an accept or release.
     - ``+test=latency``: the bench's cores answer 2 cycles after the offer, and offers change as fast as sets can
       change them around an accept
   * - 7
     - A port accepts while the logic behind it is in reset, and AXI is left outstanding. After ``core_rst_n`` falls,
       ``msg_ready`` and the AXI handshakes keep running through the synchroniser and distribution cycles, and old
       read data or an old W beat pairs with a new transfer after the reset.
     - high
     - Synchronisers assert at once. The ports close in the cycle the pin falls and open after the distributed reset
       has ended at every partition. The AXI port and the interconnect share ``core_rst_n``. Minimum lengths are 32
       core cycles and 4 ring cycles.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``: each reset alone in mid-traffic and both
       together at minimum length, an access in the first cycle after each, and a reset in each cycle of a ring
       transfer
   * - 8
     - Scanner demand exceeds its capacity in the power virus. Every fill and every accept asks for a rescan, two in
       8 cycles a partition against one served.
     - medium
     - Rescans never hold up messages, a line written all zero gets an empty summary without a rescan, and offers lag
       in the virus, as the specification says.
     - ``+test=workload``: the power virus, at least 1,000 messages per 1,000 cycles with every scanner busy
   * - 9
     - The south strip is too narrow for the writeback buses. Eight point-to-point 256-bit buses put about 1,500 wires
       across the cut beside the AXI master, against about 580 usable tracks in a 20 um strip.
     - high
     - One AND-OR write chain in each half of the strip (about 760 wires), and a strip of about 30 um.
     - planned: global route of the top without overflow, congestion map kept with the run
   * - 10
     - The IR split leaves the 2 % clock-buffer limit unbudgeted. A partition clock buffer that meets both locked
       limits can see 2.4 % at the virus power, which is 3.0 % at 1.25 times against 2 %.
     - high
     - Clock-buffer shares of 1.5 % top and 0.5 % partition at 1.25 times (1.2 % and 0.4 % at the virus power),
       each checked by the project's script, and their sum too.
     - planned: IR run of each level with the hot-spot list at clock buffers
   * - 11
     - The partition queue blocks behind a fill. Two sets to one uncached chunk 8 cycles apart hold the queue head for
       the whole fill, up to 128 cycles, the credits run out and the single ingress stream stops.
     - medium
     - A wait buffer of 8 messages for lines under fill, replayed in order.
     - ``+test=miss``: pairs of messages to one uncached chunk inside full-rate traffic, rate held;
       ``+test=directed``: a waiting set of every core of one partition while hits pass, ``msg_ready`` held high
   * - 12
     - The SRAM bank is too wide for a 135 um south edge. 100 um of macros plus about 34 um of pin channels for 1,077
       M4 pins need 127 to 137 um.
     - medium
     - Partition about 142 x 95 um, top about 620 x 250 um.
     - partition placement runs in *Runs* (macro check at floorplan, detailed placement reached); pin channels
       routed at global route planned
   * - N1
     - A BIST started during traffic meets a returning fill at the pending SRAM.
     - medium
     - BIST starts only while the engine is disabled, no configuration load runs, no AXI transaction is outstanding
       and no partition requests a fill or a writeback, and the start is ignored otherwise. While BIST runs the
       partitions request nothing, and writes that would enable the engine or start a load are ignored.
     - ``+test=ring``: BIST ignored while the engine is enabled or a load runs, CTRL writes ignored while BIST runs,
       then BIST of all 40 SRAMs after every core is flushed and the engine disabled
   * - N2
     - AXI error responses and the ring flit format are not stated, so neither can be checked.
     - low
     - Both are stated in the specification (sections AXI error responses and Ring flit).
     - ``+test=axi_error`` for error responses on fills, writes and configuration reads, ``+test=ring`` for the
       flits, error codes and forwarding
   * - 13
     - A spilled chunk is never offered. Every line of core c holds pending bits, and a set in one more chunk spills
       chunk K, which holds the core's best ID. Sets keep arriving for the cached chunks and the core accepts their
       IDs, but no line ever becomes free or empty, so K is never filled back.
     - high
     - The spill vector keeps each spilled chunk's priority, or unknown. A spilled chunk is filled back when its
       priority beats the core's worst cached line, and the displaced line is written back and spilled in turn.
     - ``+test=scan``: the best ID of a core in a chunk that is spilled, every pending ID offered
   * - 14
     - The flush never finishes under sets, or finishes dirty. Steady sets dirty a line of the core in every walk, so
       no walk is clean. And a set still in the partition queue when the last clean walk ends is applied after the
       flush is reported, so FLUSHED is set while a line is dirty.
     - high
     - Messages of the core accepted after SLEEP rises are held at the ingress head. Once the earlier ones have left
       the ingress, and 8 cycles after the rise, FLUSHED is set when the partition reports no dirty line, no write or
       fill outstanding, nothing queued and no accept waiting. The hold then ends.
     - ``+test=flush``, as for row 3, and every core flushed at once under traffic
   * - 15
     - Messages starve accepts. With messages ahead of accepts at the pending SRAM, a partition whose queue stays full
       (all traffic for its cores) uses every free cycle for messages. An accept waits without bound, its core gets
       no offer meanwhile, and a later message to the same line overtakes it.
     - high
     - Messages, accepts and scanner copies share the SRAM in round robin, and a waiting accept goes ahead of any
       later message to the same line.
     - ``+test=latency``: full-rate messages into one partition whose cores accept every offer, at most 400 cycles
       between two accepts of one core
   * - 16
     - An offer is repeated, or a lower one made, after an accept. The accept of A removes line L's best. Until L is
       rescanned its summary either still shows A, which is offered and taken again, or is invalid, and the core is
       offered B from another line while L holds a better C.
     - high
     - The line's summary is invalidated and the core's offer held invalid until L's rescan ends. Lines flagged by the
       removal of their best ID are scanned first.
     - ``+test=latency``: back-to-back accepts in model order, and ``+test=scan``: a clear of the best ID and the
       rescan it starts
   * - 17
     - Interrupts pending in memory are not offered after a reset. After a reset every tag is invalid while the
       tables in memory still hold pending bits written back earlier. Nothing fetches them, so they wait until a new
       message touches their chunk.
     - high
     - When a core's table is enabled, every chunk of it that is not cached is marked spilled with unknown priority,
       so it is filled back and examined.
     - ``+test=scan``: pending bits left in memory are offered once the tables are enabled, ``+test=ring``: the
       same after BIST, and the three reset runs
   * - 18
     - No rule says when a released interrupt is offered again. Offered again at once, it reaches the core that has
       just released it in the next cycle. Held like an accepted one until the epoch changes, which a release never
       causes, it leaves the core without an offer.
     - medium
     - After a release the offer is invalid for RELEASE_BLANK (4) cycles, then the best pending interrupt is offered
       as a new offer, which the core may answer even when the ID is unchanged.
     - ``+test=latency``: the offer disappears for 4 cycles after a release and comes back, with the bit still
       pending, and ``+test=miss`` with releasing cores
   * - 19
     - A 256-bit bus crosses the partition's SRAM bank. With the bank centred on the south edge and a pin span on
       each side, the fill data pins were east of the bank and the pending SRAM that their registers write was at
       its west end. The bank blocks M1 to M4, so global routing took the bus and the clock nets of its registers
       round it, and the fill registers were clocked up to 200 ps late. With fill and writeback swapped, the
       writeback bus crossed the bank instead.
     - high
     - The bank ends at the east edge of the core and every south pin lies in one span west of it, beside the
       pending SRAM's channel. The partition's clock pin moves from the centre of the south edge, which lies over
       the pending SRAM, to the middle of that channel, where the top's trunk finds it.
     - Partition runs 25/05 to 25/08 (``runs/part_bank_and_pins.rst``): global route without overflow, hold before
       repair
   * - 20
     - The wires between the rows do not cross the partitions. The plan sends the north row's fill and writeback
       wires over the south row on M7, but repeaters on them could stand only in the column channels, the one set
       of sites between the rows, so global routing drew them through channels of 6 um, and it also counted M7 over
       every partition as blocked. The top's first pass left 695,990 of overflow with M7 at 7% of its tracks.
     - high
     - Column channels that take no cells, so that no repeater pulls a wire into them; strips and the row
       channel sized by the counts of wires that cross them; the partition read as a plain cell while global
       routing builds its grid, so that M7 over it stays open.
     - Top runs 25/12 to 25/14 (``runs/top_routing_room.rst``): global route without overflow after 7 extra
       iterations
   * - 21
     - The north row's relay registers are one set, not four. Every north relay takes the same broadcast inputs
       (dispatch data, fill bus, configuration address), and synthesis merged registers with the same inputs, so one
       register drove all four north partitions and the relay beside each partition did not exist in the layout. The
       per-partition copies of the read and write selects were merged the same way.
     - high
     - Synthesis keeps every register as the RTL writes it (``SYNTH_KEEP_REGISTERS`` in the top's flow).
     - The top's RTL check on a scratch synthesis (``runs/first_full_pass.rst``): 559 registers not shown equal
       before, 1 after; top run 25/16 to global routing
