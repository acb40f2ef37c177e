Interrupt pending-table engine
==============================

The engine keeps the pending state of message-signaled interrupts for 64 cores and offers each core its
highest-priority enabled pending interrupt. Each core owns a pending table of 8,192 bits in memory, read and written
in 256-bit chunks, 32 chunks a core. Eight hardened partitions (``ipte_part``, instances ``u_part_0`` to
``u_part_7``) cache those chunks, eight cores each. The top (``ipte``) accepts set and clear messages on its south
edge, moves chunks and configuration to and from memory over one AXI4 master, runs the flush sequencer and the
register-ring node, and drives the 64 offers out of its north edge.

The kit is ASAP7. The core clock ``core_clk`` runs at 1.0 GHz and is signed off at SS, 0.63 V, 100 C. The register
ring runs on ``ring_clk`` at 200 MHz, asynchronous to the core clock. Port lists, formats, registers and the outcome
of colliding requests are given in *ipte ports and registers*. This document gives the function, the budgets and
the physical plan.


Function
--------

Messages and the pending cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message is taken into the top's skid register when ``msg_ready`` is high. The top decodes its core (partition
``core[5:3]``, local core ``core[2:0]``) and dispatches it when that partition has a credit. Each partition queues up
to 8 messages and returns a credit for every entry that leaves the queue, so the top starts with 8 credits a
partition. Messages leave the ingress in the order they were accepted. A message that waits at the head, for a
credit or because its core is being flushed, holds up the messages behind it. Messages with a reserved op or with
non-zero bits 23:13 are accepted, dropped and counted in DROPPED.

In the partition, a set or clear that hits a cached line is a read-modify-write of that line in the pending SRAM.
The configuration byte of a set's ID is read in the same cycle, and when the ID is enabled and better than the
line's summary, the summary takes it at once. A lower priority value is better, and at equal priority the lower ID
wins. Clearing the line's current best invalidates the summary and flags the line for rescan. Clearing any other ID
leaves the summary alone. A line written all zero gets a valid, empty summary and no rescan. A modified line is dirty
until it is written back.

The pending SRAM serves one access a cycle, granted in this order:

#. a fill write,
#. the write of a read-modify-write in progress,
#. a victim read (eviction, write-through or flush walk),
#. messages, accepts and scanner copies, in round robin.

A waiting accept goes ahead of any later message to the same line. The write of a read-modify-write follows its read
by 2 cycles, and the next access to the same line can start one cycle after that write. Nothing is forwarded. A
read-modify-write is granted only when no other is in flight. Fills cannot be held off, so a fill write goes ahead
of a completing write, whose data wait in place for that cycle, and no second fill register is needed. Replays from
the wait buffer go ahead of the queue head, and writebacks leave in the order of the writeback buffer.

On a miss the partition takes a victim among the core's lines: an invalid line first, then a clean line with nothing
pending, then round robin. The line that holds the core's current offer, a line with a fill outstanding, a line with
entries in the wait buffer and a line under scan are never taken. Outside a configuration load, neither is a line
that waits for its rescan after its best ID was removed. A dirty victim is read and written back. The fill read is
issued once no write of that chunk is outstanding, and the message that missed is applied to the fill data as they
are written. Messages for a line under fill go to a wait buffer of 8 entries and are replayed from its head after
the fill write, and later messages for that line follow them there, so the queue keeps moving. When the wait buffer
is full, the queue head waits. In the power virus each core can have one fill for an accept of an evicted chunk
outstanding, and its next message can hit that line (Summaries, scanner and offers), so the buffer holds one entry
for each of the partition's 8 cores.

An accept for a line under fill joins the wait buffer in order and is applied, with its epoch flip, when it is
replayed. If the wait buffer is full, it waits in its accept register. While an accept of a line waits, messages for
that line wait too, so a later set never passes it. An accept is applied after every message that reached the
partition before it, and ahead of a message that arrives in the same cycle, so the pending bits follow the order in
which messages and accepts arrive at the partition.

AXI orders neither reads against writes nor writes with different IDs. A chunk therefore has at most one write
outstanding, and no read or write of a chunk is issued while an earlier write of it has no response. A write counts
as outstanding from the read of the line that it copies (victim read or write-through), not from its AXI request,
because its data can wait in the writeback buffer for a grant while a new miss of the chunk would read old memory. A
line modified while its write is outstanding stays dirty and is written again. Each partition has 20 fill slots and
20 write slots (Throughput). A committed miss waits for the read request register in a queue of two, so the miss
engine goes on to the next miss at once. Its fill slot is taken in the cycle in which its request enters the
register, so a slot is held from the read request until the cycle in which its data are written. A miss whose chunk
still has a write outstanding takes its slot at the commit and sends its request after the write's response. The
request register takes a new request in the cycle of a grant. The writeback buffer holds two lines, so a victim can
be read while the line before it still waits for its grant. A write slot is held from the read of the line until
the cycle in which its response reaches the partition.

Requests that can keep arriving are served in turn, so none waits behind a stream of others. The fill slots whose
reads may go out after a write's response take turns from the one after the last read request and alternate with
the queue of committed misses. The wait buffer replays from the entry after the last replay, and a victim read and
the write-through walk alternate when both wait for the pending SRAM.
Fill-backs are the exception. They take the miss engine only when no message or accept misses and the partition
has no read request in its register or queue, and a fill-back gives the engine up to a miss that arrives before its
commit. So fill-backs use only the engine cycles and the read cycles that misses leave. At most 4 are outstanding.

The top arbitrates AXI reads over the 8 partitions and the configuration loader, and writes over the partitions, in
turn from the one after the last grant. A partition that holds 4 or more of its 8 credits' messages (it has at most 4
credits left at the ingress) goes first on both channels, and so does the loader. The rotation is then taken among
those alone, so the others keep their order, and a partition passed over long enough runs short of credits in turn.
Addresses are formed from the base registers. Read data return on one 256-bit fill bus that is
broadcast to every partition and qualified by the read ID. The bus is registered once more in the south strip for
each column, and that copy feeds the column's south partition and its north relay. Write data are gathered in two
steps: a register for each column takes the granted entry of its two partitions from beside their pins, and one OR
chain in each half of the south strip joins the columns in the next cycle. Every output of a north-row partition
toward the south strip (credits, read requests, writebacks, ``flush_clean`` and the BIST flags) passes through a
return relay register in the middle channel, and the read requests and ``wb_valid`` of a south-row partition pass
through one in the south strip. The top therefore masks a north-row request for three cycles after its
``rd_ready`` or ``wb_ready`` pulse, and a south-row request for two.

Summaries, scanner and offers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line has a summary in flops: its best enabled pending priority and ID, a valid bit and a rescan flag. A clear
or accept of the best ID and a configuration load flag the line. A fill write leaves a valid, empty summary and flags
the line when any bit is set. A set does not update a summary that is not valid, because the rescan will see it.

The scanner serves the partition's cores in turn, taking one flagged line of the next core that has one. Within a
core, a line flagged by the removal of its best ID goes first and the others follow in round robin. A line chosen as
the victim of a miss is passed over. The scanner copies the line with one read of the pending SRAM, then reads all
four configuration SRAMs, 32 IDs a cycle and 8 cycles for an uncontended line, keeps a running best and writes the
summary at the end. Scans are pipelined, so an uncontended scan writes its summary 13 cycles after the copy read
while the next line starts 8 cycles after it. In a cycle in which a granted set reads its configuration byte, the
scanner skips its read and loses that cycle, so it never holds up a message.

A set, clear or accept that lands on the line under scan is applied to the copy and to the running best as well,
including an update in the last cycle of the scan. A clear or accept of the running best restarts the scan from the
first word of the copy, without a new SRAM read, while its words are still being read, and flags the line again
after that. The eviction of the line and a configuration load end the scan without a summary, even in a cycle in
which a clear would restart it. The rescan flag is cleared when the copy read is granted.

Each core has a resolver tree over its line summaries that picks the best enabled pending ID and registers it as the
core's offer, together with the core's 1-bit epoch. The top drives that offer at the north edge, except for a core
whose table is not enabled (CORE_EN), a core that is asleep (SLEEP), or while the engine is disabled. Those get an
invalid offer.

A core answers an offer exactly 2 cycles after the top drove it (550 ps out, one core register, 550 ps back). The top
keeps the last two offers of each core, pairs each response with the offer driven 2 cycles earlier, and forwards an
accept with that ID to the partition. It then drives the core's offer invalid until an offer with the other epoch
arrives. The partition clears the bit, by a read-modify-write when the chunk is cached or by a fill when it was
evicted meanwhile, and flips the core's epoch at the summary stage in the cycle that it applies the accept. The
epoch travels with the data through every resolver stage, so no offer computed before the accept carries it. When
the line is cached and nothing else waits, the summary stage comes 5 cycles after ``acc_valid`` reaches the partition
pins, and ``cpu_epoch`` changes 2 cycles after the summary stage, behind the two resolver stages.

Under full message load, with a core accepting every offer, the core's accepts are applied at least once every 400
cycles at 8 lines a core, and at least once every 800 cycles at fewer lines. The scanner's turns give the bound. An accept flags its line and holds the core's offer, and the line is
kept from eviction until its rescan. Every core with a flagged line gets one scan in every 8, and the accepted line
goes first within its core, so the rescan starts within 8 scans. A scan takes 8 cycles when nothing else wants the
SRAMs. In the power virus the pending SRAM is busy 5 cycles in 8 (Throughput), and a copy read that finds it busy
waits a cycle or two, so a scan takes about 9 cycles. From the copy read to the next accept at the summary stage
takes 28 cycles (the latency run's back-to-back accepts), so a core accepts again within about 8 x 9 + 28 = 100
cycles. A core without an offer is served the same way, since its turn scans one of its flagged lines.

Longer gaps come from an accept whose line was evicted after the core's offer had moved to another line. Such an
accept is applied by a fill, after up to two memory round trips of 128 cycles (a write slot for the victim, then the
fill). With fewer lines more accepts find their line evicted, hence the longer bound there. The workload run checks
the longest gap between a core's accepts against the bound.

After an accept or a clear removes a line's best ID, the core's offer is held invalid until that line's rescan ends.
A core is therefore never offered the ID it has just taken, nor a worse ID while a better one is still in that line.
A line flagged for another reason keeps contributing what it holds, which after a fill is nothing until the scan
ends, so an offer can lag a fill or a configuration load by the rescan time.

Spill
~~~~~

A core whose lines all hold pending bits and that misses again evicts a line with pending bits. Its chunk is marked
in the core's spill vector (32 bits) together with the line's summary priority, or as unknown when the summary is not
valid. A spilled chunk is filled back when the core has an invalid line or an empty clean line, or when its priority
beats the worst cached line of the core. Unknown counts as best, and a line with nothing enabled pending counts as
worst. Only a line with a valid summary that is not flagged, not offered and not under fill can be displaced. The
displaced line is written back if dirty and spilled in turn if it holds pending bits. Every fill of a chunk clears
its spill bit, whether it is a fill-back or a miss, so no chunk is held in two lines. A chunk with nothing pending
stays as an empty line. Fill-backs do not run for a core in write-through, so that its flush can end.

When a core's table is enabled (``cpu_enable`` rising, from CORE_EN), every chunk of that core that is not cached is
marked spilled with unknown priority. Pending bits left in memory, for example across a reset, are then read back
and offered.

So every pending interrupt is offered in time. Once traffic stops and the engine settles, a core is offered its best
pending priority, and a core whose pending IDs fit in ``LINES_PER_CORE`` chunks is offered exactly its highest
interrupt. With memory answering within 120 cycles, the offers are exact within 16,000 cycles of the last message,
configuration load or CORE_EN write at 8 lines a core, and within 36,000 cycles at fewer lines.

The fill-backs of chunks of unknown priority set that time. A partition holds the most of them, 8 x 32 = 256, when
CORE_EN rises on empty lines, while a load or a miss that spills leaves at most 8 x (32 - ``LINES_PER_CORE``) behind
full lines. At most 4 fill-backs are outstanding in a partition, each for at least 128 cycles from its commit to its
fill write (Throughput), so filling back 256 chunks once takes at least 256 x 128 / 4 = 8,192 cycles. It takes
longer, because a fill-back whose core has no line that it may displace (the others under fill, flagged, offered or
holding priority 0) is dropped, and its chunk waits for the walk's next pass. With fewer lines a core that happens
more often. How often depends on the line states, so both times are measured figures with margin, not derived
bounds.

The bench run ``+test=scan`` measures the first case. It enables every table on empty lines with every chunk of
every core pending and memory at 120 cycles, and fails when the offers are not exact 16,000 cycles after the CORE_EN
write, or 36,000 when ``LINES_PER_CORE`` is below 8. With seeds 1 to 10 and 1, 3, 8 or 30 pending IDs a chunk
(``+settle_ids``) it took:

.. list-table::
   :header-rows: 1

   * - lines a core
     - bound (cycles)
     - measured (cycles)
   * - 8
     - 16,000
     - 4,959 to 8,690
   * - 6
     - 36,000
     - 3,808 to 11,583
   * - 4
     - 36,000
     - 2,818 to 24,896

The values 5 and 7 were not run. The longest times come with one to three IDs a chunk, where a core's best priority
is often in a single chunk.

Fill-backs can go on after that, because a chunk that one displaces comes back once it beats a cached line, but they
leave the offered priority as it is.

Flush and write-through
~~~~~~~~~~~~~~~~~~~~~~~

Setting SLEEP[c] switches core c to write-through (``flush_wt``). A core in write-through still has its sets and
clears applied to the cache, every line it modifies is written back as soon as possible, a walk writes back every
dirty line of the core, and the core gets no offer. Messages of the core accepted at the south edge before SLEEP[c]
rises are applied before the flush completes. Those accepted after it are held at the ingress head until the flush
completes.

The flush is complete when no message of the core accepted before the rise is left in the ingress and, 9 cycles or
more after the rise, the partition reports ``flush_clean[c]``: no dirty line of the core, no write or fill
outstanding for it, none of its messages in the queue, pipeline or wait buffer, and no accept waiting. The 9 cycles
let the dispatched messages reach the partition and its report return through the north row's return relay. One
timer serves every core and restarts whenever any SLEEP bit rises and whenever a message accepted before a rise
leaves the ingress. FLUSHED[c] is then set and the hold ends. Clearing SLEEP[c] before that ends the flush with
FLUSHED[c] still 0.

The core stays in write-through while SLEEP[c] is set, so memory holds every later message of the core as soon as
its write is answered. Clearing SLEEP[c] clears FLUSHED[c] and returns the core to write-back. Because the hold is at
the ingress head, a held message of the flushing core stalls every message behind it until the flush ends.

The flush must end within 600 ``core_clk`` cycles of the last SLEEP write that sets a bit, when memory takes a
request every cycle and answers within 120 cycles (counted as in Throughput). The longest chain is a message of the
core that waits for the fill of a chunk whose earlier write is outstanding (up to 120 cycles for that response and
128 for the fill). Its line is then written and, if it is modified again while that write is outstanding, written
once more (up to 128 cycles each, including the wait for the write channel). With the 9 cycles before the first check
that is 513 cycles, and the walk of the other dirty lines runs alongside it.

Configuration load
~~~~~~~~~~~~~~~~~~

Writing CTRL.cfg_load starts the loader, which issues 256 single-beat reads of 32 bytes from CFG_BASE, up to 16
outstanding, with read IDs ``{00, slot[3], 11, slot[2:0]}``, which no fill uses. Each returned word goes to every
partition at once and is written to the four configuration SRAMs in that cycle, ahead of any other access of them.
``fill_cfg_busy`` is high from the start of the load until the cycle after the last word. Meanwhile the scanner
pauses and sets do not update summaries, but messages, fills and writebacks go on. When ``fill_cfg_busy`` falls,
every partition invalidates every summary, flags every valid line for rescan and marks every spilled chunk's
priority unknown. A line contributes nothing to its core's offer until it is rescanned, so offers lag a load by the
rescan of every cached line.

Memory BIST
~~~~~~~~~~~

Writing CTRL.bist_start runs a March C- over every word of all five SRAMs of every partition, with a data background
and its inverse. The top starts it only when CTRL.enable is low and stays low in that write, no configuration load
or BIST runs, no AXI transaction is outstanding or queued in the top and no partition requests a fill or a
writeback. It ignores the write otherwise. While BIST runs, writes to CTRL.enable and CTRL.cfg_load are ignored, and
the partitions issue no fill or writeback requests. BIST destroys the SRAM contents, so at its end every line tag is
invalid, every summary invalid and every spill vector clear. Its result is read from STATUS and BIST_FAIL.

Dirty lines are lost when BIST starts, and the configuration must be loaded again. Software therefore sets SLEEP
for every core and waits for FLUSHED before it clears CTRL.enable, clears CORE_EN, runs BIST and loads the
configuration, then sets CORE_EN (which marks every chunk spilled, so memory is examined again) and CTRL.enable.

Release
~~~~~~~

A release withdraws a valid offer without clearing its bit. The top drives the core's offer invalid for
RELEASE_BLANK (4) cycles, then offers the best pending interrupt again as a new offer, which the core may answer
even when the ID is unchanged. A response to an invalid offer, and the reserved response 11, are ignored.


Throughput
----------

The engine sustains one message a cycle at the south edge, spread across the partitions, one every 8 cycles into
each on average. The specification's goal is at least 1,000 messages per 1,000 cycles in the workload run, which
prints ``FIGURE msgs_per_kcycle``.

The workload run is also the power virus: every message misses on a distinct line and evicts a dirty victim, and
every offer is accepted. In every 8 cycles a partition then needs these pending-SRAM cycles:

.. list-table::
   :header-rows: 1

   * - access
     - cycles in 8
   * - victim read for the writeback
     - 1
   * - fill write with the message applied
     - 1
   * - scanner copy
     - 1
   * - accept (read and write)
     - 2
   * - total
     - 5

A miss needs no read of its own, because the tag match is done in flops. Accepts are bounded by the scanner, since a
core's offer stays invalid after an accept until its line is rescanned. The fills alone ask the scanner for one line
in 8 cycles, which is all that the configuration SRAMs allow, and every accept asks for one more. The turns of the
cores share the scanner out (Summaries, scanner and offers). A core that keeps accepting spends its turns on its
accepted line, so most of its filled lines are evicted before they are scanned. They are spilled with an unknown
priority and filled back once the load eases. Offers therefore lag in the virus, while no message waits and every
core's accepts keep to the bound of Summaries, scanner and offers (400 cycles at 8 lines a core).

At full rate a partition misses once every 8 cycles, so N fill slots allow 8N cycles from read request to fill
write, and N write slots 8N cycles from victim read to response. Memory that answers in 120 cycles gives the R
handshake 120 cycles after the AR handshake and the B handshake 120 cycles after the AW handshake (in the bench's
model, at the 121st edge). The path through the top adds:

.. list-table::
   :header-rows: 1

   * - slot
     - before the address handshake
     - after the data or response handshake
     - least hold, south and north row
   * - fill
     - 4 (return relay, select, port register)
     - 3 (fill bus, column and partition input registers), 4 with the north relay
     - 128, 129
   * - write
     - 7 (SRAM read, buffer, return relay, select, column and port registers)
     - 2 (response and partition input registers), 3 with the north relay
     - 130, 131

Sixteen slots (128 cycles) would leave the fill slots no margin and the write slots 2 to 3 cycles short. A slot is
also held longer than the least hold, because a request waits for the arbiter (the AXI master carries one read and
one write a cycle over all partitions), a miss whose chunk is still being written waits for that response in its
slot, and misses to one partition bunch together. With 16 slots the workload run measured mean holds of 130 to 135
cycles for fill slots and 129 to 131 for write slots, and the south edge waited now and then.

Each partition therefore has 20 fill slots and 20 write slots, which allow 160 cycles, 29 to 32 cycles above the
least hold. The slot field of the AXI IDs is 5 bits, and a partition uses slot codes 0 to 19. The loader's 16 reads
take codes 24 to 31 of partition codes 0 and 1, so at most 24 slots fit without another ID bit.

In the virus the AXI read channel carries a miss in nearly every cycle and the write channel a victim. A read that
no message asked for, a fill-back or an accept of an evicted chunk, takes a cycle that the misses need. Turns alone
give each partition one read and one write in 8 cycles while all of them request, so a partition that falls behind
could never win those cycles back, its queue would fill and the south edge would stop. A partition short of credits
therefore goes first at both arbiters until its queue has drained below half. The others lend it the cycles, since
the misses of all partitions leave 2 to 3 % of each channel free. Fill-backs still wait for an idle read path (Messages and the pending cache), and
offers lag instead. The miss engine takes at least 5 cycles a miss (idle, look, pick, victim check and commit), which leaves 3
of every 8 for waits. Its dirty victim needs a place in the writeback buffer, and the buffer's previous line waits 3
to 5 cycles for its grant through the top's relays and arbiter, so the buffer holds two lines.

The workload run takes each core's 32 chunks in rotation from a random chunk, so every message misses. It counts
12,000 cycles after 4,000 cycles of warm-up and fails when fewer than 12,000 messages are taken or ``msg_ready`` is
low in any counted cycle (``FIGURE virus_stall_cycles``). It takes 1,000 messages per 1,000 cycles with
``msg_ready`` high throughout with no seed, with seeds 1 to 112, and with seeds 1 to 48 each on its own random tables
(``scripts/workload_rate.py``, the last with ``--tables``).

Messages wait at the south edge in the special cases above (a flush hold, a full wait buffer, or a queue that is
short of credits because misses to one partition bunch together) and when a partition's fill or write slots run
out.


Latency
-------

The latency of a set on a hit is counted in ``core_clk`` edges from the edge that accepts the message at the south
edge (``msg_valid`` and ``msg_ready`` high) to the edge that loads the updated offer into the north-edge output
register. The specification allows at most 14 cycles on either row. A relay register stands in the top on the long
leg of each row, for the north row on the way in and for the south row on the way out in the north strip, so both
rows take the same number of cycles. The top adds 3 registers to the partition's own, so a hit takes 3 + P cycles,
where P counts the partition's registers from its input register to its offer register.

.. list-table::
   :header-rows: 1

   * - cycle
     - south row
     - north row
   * - 0
     - ingress register
     - ingress register
   * - 1
     - decode and dispatch register
     - decode and dispatch register
   * - 2
     - partition input register
     - relay register in the top
   * - 3
     - tag match, SRAM arbitration, pending and configuration SRAM addresses
     - partition input register
   * - 4
     - SRAM data, bit update
     - tag match, SRAM arbitration, SRAM addresses
   * - 5
     - line write, summary compare
     - SRAM data, bit update
   * - 6
     - line summary register
     - line write, summary compare
   * - 7
     - resolver stage
     - line summary register
   * - 8
     - partition offer register
     - resolver stage
   * - 9
     - relay register in the north strip
     - partition offer register
   * - 10
     - north-edge output register
     - north-edge output register

The partition takes P = 7 (its budget is 7 at most), so a hit takes 10 cycles on both rows, and up to 4 registers may
still be added for timing. The latency run measures both rows and prints ``FIGURE hit_latency_cycles`` for the worse
of them.


Resets
------

Both resets are asynchronous at the pins. Each domain has a reset synchroniser that asserts at once and releases
after two clock edges. Its flops are the kit's asynchronous-reset flops, kept out of the scan chains, and in test
mode the pin drives the reset directly. Every other register uses a synchronous reset, and only control state is
reset. Datapath registers move only under a valid bit that is reset.

Core domain alone (``core_rst_n``):

- From the cycle the pin falls, ``msg_ready``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and
  ``axi_bready`` are low, and they stay low until the distributed reset has ended at every partition. The offers and
  the response registers are reset from the fourth ``core_clk`` edge after the fall. A response sampled before that
  reaches only a partition that is already in reset.
- The synchronised reset reaches the partitions through a pipeline of registers: a stage for each row, a last
  register for each partition, a register at the partition's pin and a copy for each group of its units. The
  partitions' control registers are in reset from the sixth ``core_clk`` edge after the pin falls. After the pin
  rises, the synchroniser releases at the second edge, and the partitions' control registers first run, and the
  ports open, at the eighth edge.
- The top's own registers take copies of the synchronised reset at the same depth as the row stages, each placed
  beside what it resets: one for each unit of the south strip (ingress, AXI read and write masters, configuration
  loader, flush sequencer, BIST sequencer) and one for each AXI master's port registers, one for the register
  file's control, one for the base registers of each partition's cores, one for each column's fill register and
  relays, and for the CPU-interface registers of each partition a chain of two. No copy drives registers across the
  whole strip. The ports-open register has a copy beside the message port and beside each AXI master's ports.
- Every control register of the core domain returns to its reset value, including the register file. Tags, summaries,
  spill vectors, queues, slots and credits are cleared, and dirty lines are lost. Software flushes the cores first
  when memory must be kept up to date. The configuration SRAMs keep their contents, so the configuration needs no
  new load unless the reset cut a load or BIST short.
- The AXI interconnect's port is reset by the same pin, so no transfer is outstanding after the reset.
- After the reset, CTRL.enable is low, so ``msg_ready`` stays low until the register is written. ``axi_rready`` and
  ``axi_bready`` are high as soon as the ports open.
- The ring node keeps running. While the ring side sees the core domain in reset it answers every request for this
  node with an ERROR flit, code 1. A request still open when the core reset begins gets the same answer, unless its
  acknowledge had already reached the ring side.

Ring domain alone (``ring_rst_n``):

- ``ring_out_valid`` is low for the whole reset, and flits that arrive meanwhile are dropped, as may be those of
  the two ring edges after the pin rises, while the synchroniser releases.
- Requests in the next 2 ring cycles are answered with ERROR code 1, while the ring side's synchroniser learns that
  the core domain is up.
- The register file lives in the core domain and keeps its contents. The core side ignores handshake edges while it
  sees the ring domain in reset, lets an access already started finish, and returns its acknowledge to idle.
- A write whose request reached the core side before the ring reset may take effect, and its response is lost.

Both together, in any overlap, each domain follows its own rules. When the ring domain leaves reset first, it answers
ERROR code 1 until it sees the core domain out of reset.

At power-on both pins are low from the start, so there is no fall, and every register starts at an unknown value.
The outputs are specified from the first edge of each clock, at which the domain's reset synchroniser takes the
reset, and the rules above count from that edge as if the pin had fallen just after it. ``msg_ready`` and the AXI
outputs are low after the first ``core_clk`` edge, the offers are reset from the fifth, and ``ring_out_valid`` is low
after the first ``ring_clk`` edge. Nothing at the ports is specified before those edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, both clocks running
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (20 ns), both clocks running

The core reset is long enough for these reasons:

- Every register of the core domain sees the reset on at least one edge. The synchroniser holds its output low from
  the fall of the pin to the second edge after its rise, and each stage of the distribution pipeline delays that
  window without shortening it.
- One edge under reset clears every pipeline, queue and slot, because every valid bit is reset.
- The ring side must close an open request before the core side leaves reset, so that no request from before the
  reset is served after it. The ring side synchronises the last stage of the ports-open pipeline (``core_up``),
  which falls at the sixth ``core_clk`` edge after the pin. It sees the fall through a two-flop synchroniser within
  3 ring cycles (15 ns) and drops its request at the next ring edge (5 ns), about 26 ns after the pin and within the
  32 ns of the reset. The core side's request synchroniser is reset by the register file's copy, one stage behind
  the root register, and first samples at the fifth edge after the pin rises, so it samples the dropped request.
- The interconnect's AXI port is reset by the same pin. Its own minimum must be no longer than 32 cycles, which the
  integration checks.

The ring reset is long enough for these reasons:

- The node's flit registers and its request register are cleared on the first ring edge under reset.
- The core side must drop its acknowledge before the ring side leaves reset, so that the ring side starts from an
  idle handshake. The request falls on the first ring edge under reset (5 ns), the core side sees the fall through
  its two-flop synchroniser within 3 core cycles and lowers its acknowledge one cycle later. An access taken just
  before the fall first runs through its decode, access and read cycles, so the acknowledge falls within 11 ns of
  the pin, against the 20 ns of the reset and the two ring edges of the release. The core side takes a new request only while it sees the
  ring domain out of reset.


AXI error responses
-------------------

The engine never back-pressures read data or write responses. A response of SLVERR or DECERR is handled as follows:

- The first error is recorded in AXI_ERR (ID, read or write, response code), and STATUS.axi_error is set. Later errors
  are not recorded until software clears AXI_ERR.
- A failed read returns zeros in place of its data. The partition is told by ``fill_err`` and needs no other action.
  A failed fill therefore brings nothing pending from memory, and a failed configuration read leaves its 32 IDs
  disabled.
- A failed write is counted as complete and the line stays clean. Memory keeps the chunk's earlier contents, so a
  later fill can bring back the earlier value of IDs set or cleared since.

The engine goes on as after OKAY in every case. After a failed fill or write, pending bits can be lost and cleared IDs
can be pending again, and the record in AXI_ERR tells software so.


Ring flit
---------

The ring carries 64-bit flits, one per ``ring_clk`` cycle, qualified by ``ring_in_valid`` and ``ring_out_valid``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - kind: 1 read, 2 write, 9 read response, A write response, F error
   * - 59:54
     - node
   * - 53:48
     - tag, echoed in the response
   * - 47:32
     - register byte address
   * - 31:0
     - write data or read data, and in an error flit the error code in bits 7:0

Error codes are 1 (core domain in reset), 2 (busy with an earlier request) and 3 (no register at that address).

A flit that is not a request for this node (another node number, or a response kind) is forwarded unchanged one ring
cycle later. A request for this node is taken off the ring and its slot leaves empty. It is replaced at once by an
ERROR flit instead when the node is busy with an earlier request (code 2) or the core domain is in reset (code 1).
Only one request is open at a time. A request stays open until its handshake is back at idle, up to 1 ring cycle
after its response has left, so a request in that cycle gets ERROR code 2. The response of an accepted request is
inserted in the first empty slot after the access completes, so on a ring with empty slots it leaves at most 5 ring
cycles after the request was taken. Every flit that the node sends carries its own node number and the tag and
address of the request. The data field holds the register in a read response, zero in a write response, and the
error code in bits 7:0 (the rest zero) in an error flit.


Register map
------------

The registers are 32 bits wide at byte addresses, live in the core domain and are reached over the ring through a
four-phase request and acknowledge handshake. Control and status registers sit at 0x000 to 0x020, the per-core
vectors (CORE_EN, SLEEP, FLUSHED) at 0x040 to 0x054 with cores 31 to 0 in the low word, and the base address of core
c's table at 0x100 + 8c (low word) and 0x104 + 8c (high word). Any other address is answered with ERROR code 3. The
fields, access types and reset values are listed in *ipte ports and registers*, section Registers.


Sizing parameter
----------------

``LINES_PER_CORE`` is a constant of the package, accepted from 4 to 8, and it is 8. The partition is instantiated
without a parameter override, so the package is the only place to change it. It sets the lines of each core and so
the tags, summaries and victim choice in flops, and the inputs of each resolver tree. The pending SRAM is the same
64-word macro at any value. With fewer lines a core spills sooner, and the guarantee above reads "a core whose
pending IDs fit in ``LINES_PER_CORE`` chunks".

Fewer lines do not sustain the rate, because a core with fewer lines has more misses waiting for a victim, more
accepts of evicted chunks and more fill-backs. At 4 lines a core the workload run takes 985.8 to 1,000 messages per
1,000 cycles over 64 instances (seeds 1 to 32, each once on the bench's tables and once on its own), with
``msg_ready`` low in up to 170 of the 12,000 counted cycles in 47 of them, and a core's longest gap between accepts
is 341 to 647 cycles. At 8 lines it takes 1,000 (Throughput). The values 5 to 7 were not measured.
Throughput is a function requirement and ranks above the size estimate, so the value is 8.

At 8 lines a core the partition synthesizes to about 64,000 cells, 3 times the estimate of 21,000, and at 4 to
about 44,000 (measured before the wait buffer grew to 8 entries). The spill vector, the writeback buffers and the pending data path do not scale with the lines, so no
value reaches the estimate. The runs and the split by unit are in *Partition size and LINES_PER_CORE*.

Floorplan
---------

Partition
~~~~~~~~~

The plan sized the partition at about 142 x 95 um from the estimate. The width came from the SRAM bank along its
south edge. The five macros are 33.25 um (``fakeram7_64x256``) and four times 16.72 um (``fakeram_256x64``) wide,
100.1 um in all, and they carry 1,077 signal pins on M4 along one vertical edge each. Placed in facing pairs, they
share pin channels of about 8 um, about 34 um in all, so the bank needs 127 to 137 um. The height gave 13,490 um², of
which the macros take 4,365 um², and the remaining 9,100 um² hold about 21,000 cells at 54 % utilization.

The synthesized partition is larger (see Sizing parameter). We first sized it at 169.56 x 129.33 um for 54 %
utilization at the start of placement, after the scan flops are swapped in. Global routing on M2 to M5 did not
converge on that die. At 194.40 x 140.40 um the horizontal layers were still short, so the partition is now
194.40 x 175.50 um, 35 % at the start, with wider pin channels (see the run record *Partition routing room and clock
tree*). The 54 % target is not met.

- The bank is placed along the south edge and ends at the east edge of the core. The pending SRAM, at its west
  end, faces west into a 20 um pin channel of its own, and the four configuration SRAMs form two facing pairs (the first of each pair mirrored, MY)
  that share one 12 um channel a pair. The backs of neighbouring SRAMs abut. Soft blockages keep global placement
  out of the channels, which are left to the SRAM wires and their hold buffers.
- Each SRAM has a 2 um keep-out in which no cell is placed.
- The logic sits above the bank, with the summaries and resolvers toward the north edge.
- South edge: messages, fill requests and data, writebacks, flush, BIST, scan, reset and the per-core enables
  (``cpu_enable`` comes from the register file in the south strip). North edge: offers, epochs and accepts. The
  clock pin is in the middle of the pending SRAM's channel (58.9 um from the west edge), the one gap in the bank.
  Pins are on M5.
- The bank blocks M1 to M4 over most of the south edge, so the other 618 south pins sit in one span west of it
  (1.08 to 46.92 um), on adjacent M5 tracks where needed. The fill registers and the writeback buffers then lie
  between their pins and the pending SRAM, and neither 256-bit bus crosses the bank (review row 19). The rows
  beside the span are kept free of global placement for 8 um, for the pins' port and hold buffers.
- Signals use M2 to M5, and the power grid reaches M6, where its pins are.

Top
~~~

The die follows from the partition. The column pitch is the largest multiple of the 6.912 um M7 strap pitch that
keeps a plain channel within the specification's 12 um. That is 29 strap pitches, 200.448 um, which leaves
6.048 um channels (30 pitches would leave 12.96 um). The rows are 24 um apart. Each copy stands on a multiple of
0.432 um, the common grid of the sites and of the M5 tracks that carry the partition's pins, so that its pins lie on
the top's tracks. With a 14 um west strip, a 4 um east strip, a 76 um south strip and a 10 um north strip the die is
815.94 x 463.32 um, 1.8 to 1, against about 620 x 250 um and 2.4 to 1 in the plan from the estimate. The strips
and channels are sized by the global route's counts of wires crossing them (run record *Top routing room*).

.. list-table::
   :header-rows: 1

   * - from the south
     - height (um)
     - content
   * - south strip
     - 76
     - ingress, AXI master, column fill registers, loader, flush sequencer, register file, clock trunk
   * - south row
     - 175.5
     - partitions 0 to 3 from the west
   * - middle channel
     - 24
     - north-row relays and return relays, clock row nodes, repeaters
   * - north row
     - 175.5
     - partitions 4 to 7 from the west
   * - north strip
     - 10
     - CPU-interface registers

The column channels between partitions take no cells: their rows are cut away and a placement blockage covers
them, so the wires between the rows cross the partitions on M7 and do not detour to repeaters in the channels.
Every partition is placed R0, and because the column pitch is a multiple of the M7 strap pitch, every copy sees
the same grid landing. The strips are sized by wiring, not by cell area.

AXI and message pins are on the south edge, the 1,408 CPU-interface pins on the north edge, each column's pins above
that column, and the ring, clocks, resets and test pins on the west edge, with ``core_clk`` 8 um above the southwest
corner.

M7 is the only signal layer over a partition, and it is vertical, so every horizontal top wire runs in a strip or a
channel. In each column the north-edge pins of the south partition (offers, epochs and accepts, 280 wires) cross the
north partition, and the south-edge pins of the north partition (fill and write data with their control, about 620
wires) cross the south partition. Over a partition's 194.4 um width, M7 offers 3,037 tracks at its 64 nm pitch. The
M7 straps, a pair of 0.544 um straps every 6.912 um, take about a sixth of them. Global routing counts every layer
over a hardened block as blocked, so the flow reads the partition as a plain cell while global routing builds its
grid (``GRT_CROSSABLE_BLOCKS``).

Because horizontal wires are confined to the strips, write data are gathered on an AND-OR chain in each half of the
south strip (about 760 wires across the busiest cut) and not on eight point-to-point buses (about 1,500).


Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reaches
   * - ``core_clk``
     - 1.0 GHz
     - everything but the ring node
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``core_clk``
     - the ring node
   * - both, mode ``shift``
     - 100 MHz
     - every scan chain

The clock uncertainty is 30 ps for setup and 8 ps for hold.

``core_clk`` enters at the southwest corner. A placed trunk runs east along the south strip from two roots at the
entry, one for the partition pins and one for the top's own taps, with SLVT repeaters at most 140 um apart. Each
partition's clock pin sits on its south edge (in the pending SRAM's channel), so the south row's pins are on the
spine and a riser on M7 crosses each south partition to a buffer that drives the north partition's pin. The farthest pin, the
north-east partition's, is about 930 um of trunk from the corner on the 815.94 x 463.32 um die. The trunk is
balanced to the partition pins with delay chains, and the top's own registers are clocked at the partitions' mean
register arrival, so the top tree is as deep as the trunk and a partition tree together.

As built, the budget below is not met: the partition pins arrive at 374 to 398 ps, and the partition's own tree
takes 204 to 333 ps in its views, so the latest register is 801 ps from the corner and the hierarchy's spread is
223 ps (see the run record *Top clock tree and global route*).

.. list-table::
   :header-rows: 1

   * - budget
     - planned (ps)
     - specification (ps)
   * - insertion, trunk
     - 350
     -
   * - insertion, partition tree
     - 200
     -
   * - insertion, margin
     - 45
     -
   * - insertion from the corner entry
     - 595
     - at most 595
   * - skew within a partition
     - 50
     - at most 80
   * - skew across the hierarchy (trunk 30, partition 50)
     - 80
     - at most 100

The trunk spends most of the insertion budget, and its buffers bunch beside SRAM banks that run every cycle. They are
spread along the strip and the channels for that reason (see Power and IR drop).

``ring_clk`` enters on the west edge and clocks only the ring node. Requests and acknowledgements cross between the
clocks through two-flop synchronisers. Flit data cross as held data, qualified by the synchronised request.

In scan shift both clocks run at 100 MHz from the same pins. Chains never mix clocks, the ring flops have a chain of
their own, and no chain ends on the first stage of a synchroniser. Each partition has 2 chains and the top 3, plus
the ring chain, 20 in all. Clock gates are ``ICGx1`` cells behind a wrapper with SE tied to ``scan_en``. The
partition's tree copies each gate for every group of up to ten registers within 20 um and sizes the copies to
``ICGx4``.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's ports have these input and output delays against ``core_clk`` or ``ring_clk``:

.. list-table::
   :header-rows: 1

   * - ports
     - delay
   * - ``axi_*``
     - 450 ps
   * - ``msg_*``
     - 400 ps
   * - ``cpu_*``
     - 550 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2.5 ns

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight partitions share one abstract, so each partition pin has one budget, set by the copy that lies farthest
from the top register at the other end of its wire. An input delay is the top's share of the cycle (its register's
clock-to-output, the repeaters and the wire), and an output delay is the top's share on the way back (wire,
repeaters, any logic ahead of its register, and setup). The partition keeps the rest of the 1,000 ps. The longest
wires run about 190 um from the south strip to the south edge of a north-row partition and about 160 um from the
north strip to the north edge of a south-row partition. The top's delays below are estimates at the slow corner
with the 5 % late derate, from the kit's Liberty and the platform's M7 wire values, with 50 ps of skew between a top
register and the partitions' mean register arrival.

.. list-table::
   :header-rows: 1

   * - partition pins
     - top's path
     - estimate (ps)
     - budget (ps)
   * - south inputs (``msg_``, ``fill_``, ``rd_ready``, ``wb_ready``, ``wb_resp_``, ``cpu_enable``, ``flush_wt``,
       ``bist_start``, ``core_rst_n``, ``scan_in``)
     - relay register, 2 repeaters, 190 um
     - 155 + 50
     - 250
   * - north inputs (``acc_valid``, ``acc_id``)
     - CPU-interface register, 2 repeaters, 160 um
     - 150 + 50
     - 250
   * - south outputs (``msg_credit``, ``rd_``, ``wb_``, ``flush_clean``, ``bist_``, ``scan_out``)
     - 190 um, 2 repeaters, request arbiters or the writeback AND-OR chain, setup
     - 330 + 50
     - 450
   * - north outputs (``cpu_offer``, ``cpu_epoch``)
     - 160 um, 2 repeaters, north-strip relay setup
     - 110 + 50
     - 250

The partition registers every input at its boundary and drives every output from a register, so its own share is
about 200 ps, well inside what it keeps. Minimum delays are 0 ps. In shift mode every port has 3 ns of the 10 ns
cycle, at both levels.


Power and IR drop
-----------------

The power grid has these straps:

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - partition
     - M1, M2
     - rails on every row
   * - partition
     - M5
     - 0.12 um, pitch 5.4 um, and 2.7 um over each SRAM, joining its M4 supply bars
   * - partition
     - M6
     - 0.288 um, pitch 5.4 um, the partition's supply pins
   * - top
     - M7
     - 0.544 um, pitch 6.912 um, over the whole die
   * - top
     - M8
     - 2.0 um, pitch 6.4 um, power only
   * - top
     - M9
     - 2.0 um, pitch 6.25 um, VDD and VSS alternating, power only, the top's supply pins under the bumps

The top's own cells in the strips and channels also have M1 and M2 rails and M5 and M6 straps, which stop 0.5 um
short of each partition's south edge so that the rows under it keep their vias to M5. Sign-off reads M7 to M9 at 0.4
ohm a square, so M8 and M9, which carry no signals, take their widest straps (2 um), and each M9 rail covers a
third of the die's width. Each partition gets 896 VDD and 891 VSS landings of M7 on its M6 straps, the same on
every copy, and these are the partition's feed points. Via cuts between M6, M7 and M8 are spread to a 0.078 um
pitch and between M8 and M9 to 0.114 um, because the default arrays break the kit's cut spacing. Bumps sit on a 50 um grid, VDD and VSS alternating
along every row and column, and each feeds the M9 straps of its own rail below its pad.

The load is the activity of the workload run, which is the power virus, with each macro added at its full figure
when accessed every cycle: 4 mW for the 64x256 SRAM and 2.5 mW for each 256x64 SRAM, 14 mW a partition.

The specification allows 3 % static drop per rail at 1.25 times the virus power, and 2 % at every clock buffer,
because drop there turns into skew. The drops of the two levels add, so the limits are shared out. Static drop is
linear in the load, so each share is also given at the virus power itself, which is where it is checked.

.. list-table::
   :header-rows: 1

   * - share
     - at 1.25 x virus
     - at virus power
     - at 0.63 V
   * - top, per rail
     - 2.25 %
     - 1.8 %
     - 11.3 mV
   * - partition, per rail
     - 0.75 %
     - 0.6 %
     - 3.8 mV
   * - top, at its clock buffers and at every M6 landing over a partition's clock tree
     - 1.5 %
     - 1.2 %
     - 7.6 mV
   * - partition, at its clock buffers
     - 0.5 %
     - 0.4 %
     - 2.5 mV

The per-rail figures at the virus power (1.8 % and 0.6 %) are the locked limits of the two levels. A script of the
project checks the clock-buffer shares of each level and adds the two levels at each partition clock buffer against
1.6 % at the virus power.

Hot spots are cleared by added straps and vias and by spreading clock buffers, never by lowering the load or the
margin. The expected ones are the trunk buffers beside the SRAM banks and the M7 tracks that the crossing wires
take from new straps.


RTL freeze
----------

The RTL was first frozen at commit 5158614. The first full pass (partition run 25/15 to GDS and a whole sign-off
run, the top to its detailed route in run 25/14 and to global routing in run 25/16) called for no RTL change: the
partition passes its whole sign-off run, once a port buffer on one scan path took a slower threshold in its repair
stage; the RTL check's misses came from synthesis merging and renaming registers, fixed in the synthesis script; the
top's setup misses on its global routes lie on wires in the strips that no repair had yet buffered.

After three rounds of repair, the top's global routes (scratch runs at 1 GHz, slow corner) still failed on
register-to-register paths that cross much of the die in one cycle:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack (ps)
   * - reset distribution, register file (2,274 flops over x = 7 to 399 um)
     - 174
     - -150
   * - reset distribution, CPU-interface registers (north strip and middle channel, x = 76 to 828 um)
     - 167
     - -84
   * - north-west partition, configuration loader
     - 89
     - -134
   * - north-west partition, AXI read master
     - 18
     - -106
   * - fill data, north relays (x = 19 to 685 um in the middle channel)
     - 41
     - -91
   * - within the ingress, within the AXI write side
     - 10, 27
     - -147, -94

Before repair, fill data to the north relays and the south partitions was the worst class (565 endpoints, -338 ps).
The RTL of the top was changed for these classes, and the partition and its ports were left as they were:

- The reset distribution gives the register file, the columns and each partition's CPU-interface registers copies
  of their own at the depth they had (see Resets), so no reset figure changed.
- A return relay registers every output of a north-row partition toward the south strip, and the request masks,
  the flush timer (9 cycles) and the BIST sequencer's settling time (7 cycles) take one cycle more for it.
- A fill register in the south strip for each column feeds the column's south partition and its north relay. The
  AXI read side reports idle only once its fill register is empty, so that BIST still starts after every fill has
  been written.
- The ring node keeps three bits of the response kind, because bit 3 is set in every response.

No register was added on the message or offer path, and the bench's latency run on this change still measures a
hit at 10 cycles on both rows. The paths within the ingress and the AXI write side were not changed. The freeze
now stands at commit 30dfbc6, which holds this change. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Runs 26/01 and 26/02 of that RTL still missed on their global routes after three rounds of repair (run 26/02: -80.0
ps, TNS -3.02 ns), on these classes (from a fresh global route of run 26/01's stage):

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack (ps)
   * - within the AXI write side, the gather's selects to the issue register (about 400 um)
     - 29
     - -125
   * - the south strip's reset copy, the AXI masters, the ingress and the AXI ports
     - 17
     - -119
   * - south-west partition, AXI write master
     - 19
     - -92
   * - within the register file, address to the 64 base clock gates
     - 68
     - -61
   * - south-west partition, configuration loader
     - 58
     - -26

The second round of register stages, again at the top only:

- Each unit of the south strip and each AXI master's port registers take a reset copy of their own, and the
  ports-open register a copy beside each port group (see Resets); no reset figure changed.
- The write gather has a register for each column, loaded from beside its two partitions' pins in the cycle that
  ``wb_ready`` is raised, and the port registers OR the four columns.
- A return relay for each south-row partition registers its read requests and ``wb_valid``; the request masks of
  the south row take one cycle more for it.
- The register file decodes the address in a cycle of its own into registered base and register selects and write
  strobes, so that every base clock gate's enable comes from a register. An access takes one core cycle more, which
  the ring handshake allows, since it has no fixed latency.

The ``axi_rresp`` and ``cpu_resp`` inputs were left as they were: a register at ``cpu_resp`` would pair each
response with the offer of three cycles before, which the interface does not allow, and one at ``axi_rresp`` would
add a cycle to every fill. The bench still measures a hit at 10 cycles on both rows. A scratch build of this change
at 4 threads (run 26/03, see the run records) reached -61.3 ps (TNS -3.72 ns, hold +8.8 ps) after the same three
rounds of repair on its global routes; its worst paths remaining are CPU-interface selects and the gather's first
cycle, where the placer put the kept copies beside their sources. The freeze stands at the commit that holds this
change.

Bench cases written from the specification then failed on the frozen RTL, and these partition and top changes
answer them, each named in its commit:

- A scan that an eviction or a configuration load ends is never restarted, so no summary of an aborted scan is
  written (the configuration run's case of a clear of the running best at the start of a load).
- The scanner serves the cores in turn and keeps a line whose best ID was removed from eviction until its rescan
  (the workload run's longest gap between a core's accepts).
- The read request, the wait buffer's replay and the victim read against the write-through walk take turns instead
  of a fixed order (the flush run's case under fill-back load).
- A fill slot is taken when its read request goes out, and the AXI masters look up each partition's base in the
  arbitration cycle, so the issue stage is gone. Each partition has 20 fill and 20 write slots, with a 5-bit slot
  field in the AXI IDs (the workload run's rate at 120-cycle memory).
- Committed misses wait for the read request register in a queue of two, a fill-back yields the miss engine to a
  miss before its commit and waits for an idle read path, and the writeback buffer holds two lines (the workload
  run's rate under the power virus, with every core taking its 32 chunks in rotation).

The hit latency is still 10 cycles on both rows. The freeze stands at the commit that holds these changes, which the
README names.


Protocol models
---------------

The line protocol (fill, writeback, write-through, flush, spill and AXI reordering) and the partition pipeline (SRAM
arbitration, read-modify-write, wait buffer, scanner, summary and epoch) each have a small Murphi model. What the
models check, what they leave out and their counterexamples are described in *Protocol models*. Their fixes are
written into the sections above. A summary of what the models found and of what had to be decided will follow here.
