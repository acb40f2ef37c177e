Protocol models
===============

The pending cache keeps the only copy of a chunk's current value while the
chunk is cached, and its line protocol races fills, writebacks, write-through
and flush traffic against AXI, which completes reads and writes in any order.
The partition pipeline reads a line's state and writes it two cycles later,
while the scanner, the summary and the offer epoch follow the same line. We
checked both in Murphi before the cache RTL was written, with Rumur as the
checker. Each model is kept at the smallest size at which the requests still
collide.

* ``model/line_protocol.m`` is the line protocol of one core: set, clear and
  accept messages, fills, writebacks, write-through, the flush and the spill
  vector, against an AXI slave that reorders freely.
* ``model/part_pipeline.m`` is the partition pipeline of one core, cycle by
  cycle: pending SRAM arbitration, read-modify-write, wait buffer, scanner,
  line summary, resolver, offer epoch, and the top's offer register, history
  and accept forwarding.

``make model`` builds and runs both (the target is in ``model/model.mk``). It
is not part of CI. A run fails on a counterexample, on a Rumur or compiler
error, and on a run longer than five minutes.

Both models take their reference from the order in which messages and accepts
reach the partition pins. The pending set of that order is what memory plus
cache must hold, and a flush must leave it in memory.

Line protocol model
-------------------

Contents
~~~~~~~~

* Lines in four states: invalid, waiting to issue its fill read (a write of
  the chunk is outstanding), fill read outstanding, valid. A valid line holds
  its chunk, a dirty bit and the data.
* The partition queue, the wait buffer, the accept register, the writeback
  buffer and the write slots.
* Misses with victim choice (an invalid line first, else any line that the
  rules permit, which covers round robin and displacement), writeback of a
  dirty victim, and the spill bit of a victim that holds pending bits.
* Fill-back of spilled chunks into any permitted victim.
* AXI: a read takes memory's value at a moment of the slave's choosing, a
  write lands in memory at a moment of its choosing and is answered later.
  Reads and writes of different IDs complete in any order. No two transfers
  share an ID, because a slot is held until its response.
* The flush sequence: sleep sets write-through, messages and accepts already
  under way still arrive, then the hold, then completion once the partition
  reports clean, then wake.

An event that a state does not expect stops the check with an error: fill
data for a line not under that fill, a replay to a line that holds another
chunk, wait-buffer entries of a chunk that was evicted, and an accept for
which the specification gives no action.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Statement
   * - Ownership
     - No two lines hold one chunk. A clean valid line equals the value below
       it (the newest queued writeback, else the write in flight, else memory).
   * - Data
     - For every chunk with no message or accept still to apply, the value of
       its owner equals the pending set.
   * - Flush
     - When a flush completes, memory equals the pending set.
   * - Order
     - At most one write of a chunk is outstanding. No read of a chunk is
       outstanding while a write of it is queued or outstanding.
   * - Spill
     - A chunk that is not cached and holds pending bits is spilled.
   * - Deadlock
     - From every state the partition can drain (queue, wait buffer, accept,
       fills and writes empty) and a started flush can complete (Rumur
       liveness, which is the "can reach" form).

Size and run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Lines of the core
     - 1
     - 8 (4 to 8)
   * - Chunks of the core
     - 2
     - 32
   * - IDs a chunk
     - 1
     - 256
   * - Partition queue
     - 2
     - 8
   * - Wait buffer
     - 2
     - 4
   * - Writeback buffers
     - 1
     - (see decisions)
   * - Write slots
     - 2
     - 16

Lines and chunks are scalarsets, so Rumur folds their permutations.

.. list-table::
   :header-rows: 1

   * - Run (4 threads)
     - States
     - Rules fired
     - Time
     - Result
   * - ``make model``, line protocol
     - 4,217,276
     - 15,931,903
     - 151 to 181 s
     - no error
   * - Two lines, three chunks, queue, wait and writeback buffer of one, no
       liveness proof (run once, not in ``make model``)
     - 48,425,484
     - 220,709,686
     - 588 s
     - no error

Times are from three runs on a shared machine. Most of the time of the first
run goes to the liveness proof, which Rumur runs on one thread.

Left out
~~~~~~~~

* Two lines and three chunks. That size is the smallest at which the spill
  counterexample appears, and with the liveness proof it runs well past five
  minutes (more than 22 million states after four minutes with queue, wait
  buffer and writeback buffer cut to one). The corrected rules were checked
  once at that size without the liveness proof (second row above), and the
  ``make model`` run does not cover that size.
* Priorities, summaries and offers. An accept may name any pending ID, which
  covers every offer the top can make. The rule that a victim never holds the
  core's current offer is not modelled, so victims are a superset.
* Configuration loads, the ``cpu_enable`` rising edge, fill errors and BIST.
* Clearing the sleep bit before its flush completes. The model wakes a core
  only after the flush.
* Other cores and partitions, and the top's write and read arbiters, which
  only add delay that the AXI slave already has.

Partition pipeline model
------------------------

Contents
~~~~~~~~

One rule is one clock cycle. Its parameters are the inputs of that cycle: a
set or clear arriving, the core's response, and the fill data that the slave
returns. Every register of the pipeline is a state variable.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action of a set, clear or accept granted in cycle 0
   * - 0
     - Pending SRAM read, and for a set its configuration byte read
   * - 1
     - Bit update, summary compare and summary register, scanner copy and
       running best, epoch flip for an accept
   * - 2
     - Completing write of the line
   * - 3
     - Earliest next access to the same line (no forwarding)

The pending SRAM port serves one access a cycle: the completing write, then a
fill write, then messages (a wait-buffer replay before the queue head),
accepts and scanner copies in round robin. A queue head that finds its line
under fill, or finds entries of its line in the wait buffer, moves to the wait
buffer without using the port. A miss takes an invalid line and issues its
fill.

The scanner serves the lines flagged by the removal of their best ID first.
It copies the line, then takes one word a cycle with a running best, then
writes the summary. The resolver takes the line summaries (held invalid while
any line of the core waits for a rescan after a removal) and the epoch into
one register, then the partition offer register. The top drives the offer on
its north-edge register, pairs each response with the offer of two cycles
earlier, forwards an accept to the partition in the next cycle, and blocks the
core's offers until one with the other epoch arrives. The core answers at most
once and stays silent for two cycles after an accept.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Statement
   * - Data
     - A valid line with no access in flight equals the pending set for every
       ID that has nothing left to apply.
   * - Summary
     - A line with nothing pending to apply, no flag, no scan and no access in
       flight has a valid summary naming its best enabled pending ID (lower
       priority value, then lower ID), or empty.
   * - Offer
     - Three cycles after the partition goes quiet, the partition offer is the
       core's best enabled pending ID and carries the current epoch.
   * - Epoch order
     - No ID is accepted twice at the top without a set of it reaching the
       partition after the first accept.
   * - Overrun
     - Fill data never arrives with the fill buffer full, and an accept never
       arrives with the accept register full.
   * - Deadlock
     - From every state, with inputs stopped and every read answered at once,
       the pipeline settles within 32 cycles.

Size and run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Lines of the core
     - 2
     - 8
   * - IDs a line, scan words
     - 2, 2 (one ID a word)
     - 256, 8 (32 IDs a word)
   * - Partition queue
     - 1
     - 8
   * - Wait buffer
     - 1
     - 4
   * - Fill buffer
     - 2
     - 2 (see counterexamples)

The configuration is fixed in the model: ID 0 has priority 2, IDs 1 and 2
have priority 1 (a tie that ID 1 wins), and ID 3 is disabled.

.. list-table::
   :header-rows: 1

   * - Run (4 threads)
     - States
     - Rules fired
     - Time
     - Result
   * - ``make model``, partition pipeline
     - 13,508,105
     - 27,752,992
     - 90 to 97 s
     - no error

Left out
~~~~~~~~

* Eviction, writeback and the spill vector. Both chunks fill into invalid
  lines and stay cached, so the victim read never competes for the port here.
  The line protocol model covers eviction.
* Release responses and the four blank cycles after them, and configuration
  loads.
* The second resolver stage and the relay register across the north row. The
  epoch is checked over the registers that are modelled (resolver, partition
  offer, north-edge register), and further registers only lengthen that path.
* More than one core, so the top's blocking of offers is per core only.
* A third line. With three lines (one ID each) the fill buffer counterexample
  appears, but the full run with the fixes did not finish in the 150 s that we
  gave it on two threads (more than 11 million states). It was run bounded
  instead (counterexample 6).

What the models found
---------------------

Each counterexample was found in the specification as first written, the
fix was then modelled, and the model passes with it. The switch named in the
table sets the model back to the rule before the fix, which reproduces the
trace.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - No.
     - Counterexample
     - Fix
     - Switch
   * - 1
     - Fill read overtakes a writeback still in the partition (data loss)
     - A write of a chunk counts as outstanding from the victim read (or the
       write-through copy) until its response
     - ``FIX_WB_QUEUED``
   * - 2
     - Spill bit survives a fill by a message, and a fill-back caches the
       chunk a second time (two owners)
     - Every fill of a chunk clears its spill bit. Only a chunk that is not
       cached is filled back
     - ``FIX_SPILL_ON_FILL``
   * - 3
     - A line is taken as victim between its fill write and the replay of its
       wait-buffer entries (replay lands on another chunk)
     - A line with entries in the wait buffer is not a victim
     - ``FIX_WAIT_VICTIM``
   * - 4
     - Accept to a line under fill has no defined action
     - The accept joins the wait buffer behind the entries of its line
     - ``FIX_ACCEPT_WAIT``
   * - 5
     - A set's configuration read and the scanner's read meet on the
       configuration SRAMs
     - The scanner skips a cycle in which a granted set reads its byte
     - ``FIX_SCAN_YIELDS``
   * - 6
     - Fill data arrives while the one fill register still waits behind a
       completing write (fill lost)
     - No read-modify-write is granted in the cycle after another, and the
       fill buffer holds two fills
     - ``FIX_ONE_RMW``, ``FILL_BUFFER``

The epoch rule (epoch flipped in the cycle the accept is applied, carried
with the data, top blocked until the other epoch) and the scan rules of the
specification (updates applied to the copy and the running best, restart on
removal of the running best) gave no counterexample. To see that these
checks can fail, we ran three altered models once. With the top not blocking
after an accept the epoch check fails, with the scanner ignoring updates to
its copy the summary check fails, and with a fill read that does not wait for
an outstanding write (and the order check removed) the clean-line check
fails.

1. Fill overtakes a queued writeback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule "no read of a chunk while an earlier write of it has no response"
looks only at writes that AXI has. A dirty victim's data first waits in the
partition's writeback buffer until the top grants ``wb_ready``.

Trace (one line, two chunks A and B): set B, set A. B misses and fills. A
misses and takes B's line, B is dirty, so its writeback is queued, and A
fills. B's write is issued. A fill-back of B takes A's line, and A's
writeback is queued (A is dirty and spilled). B's write lands and is
answered, and B fills. A fill-back of A takes the line again and issues A's
fill read while A's data still waits in the writeback buffer. If the slave
serves the read before the write lands, the line owns a value without A's
set, and that set is lost.

Bench test: fill every line of one core with dirty chunks. Hold ``AWREADY``
low at the slave so that writebacks stay in the partition. Send a set to a
new chunk K (evicts the dirty chunk A into the writeback buffer), then a set
or clear to A (a miss, which fills A). Answer A's read before releasing
``AWREADY``, then release it. Flush the core and compare memory with the
reference: A must hold every set sent before the flush. Repeat with a clear
of A in place of the second set.

2. Spill bit survives a fill by a message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification first cleared a spill bit only when the fill-back fills
the chunk. A chunk that a message or an accept fills again keeps its spill
bit, and a later fill-back fills it a second time.

Trace (two lines, three chunks A, B, C): set A, set B (each fills a line),
accept of A's ID arrives. Set C misses and evicts A, which is dirty and
pending, so A is spilled and written back. The accept misses, evicts C and
fills A. A fill-back of A then takes B's line, and A is in two lines.

Bench test: make a core's lines all hold pending chunks, A among them and
not holding the offer. Send a set to a new chunk whose miss evicts A (A is
spilled), then a set to another ID of A, which misses and fills A again. Then
clear the only pending ID of another line so that the core has an empty
line. The slave must see no second fill read of A's address while A is
cached, and after a flush memory must equal the reference. Repeat with the
accept of an offered ID of A in place of the set to A (the accept misses and
fills A).

3. Victim between fill write and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Never a line with a fill outstanding" ends with the fill write, but the
entries of that line in the wait buffer are replayed only after it.

Trace (one line, two chunks A and B): set A, set A, accept of A's ID. The
first set misses and fills A. The second set waits for the fill in the wait
buffer, and the accept waits behind it. A set to B arrives. A's fill is
written, and before the replay B's miss takes A's line. The replay of A's
entries, and the accept behind them, then find B in the line.

Bench test: with ``LINES_PER_CORE`` lines of one core holding chunks, send
two sets to an uncached chunk A, then at once a set to another uncached
chunk whose miss chooses A's line by round robin. Return A's fill, and hold
the other fill. Sweep the delay of the third message over the cycles around
A's fill write. Offers and memory after a flush must match the reference, and
A must hold both sets.

4. Accept to a line under fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (one line): a set of ID x in the uncached chunk A arrives, and the
accept of x arrives behind it. The set misses and starts A's fill, and the
accept then finds A under fill. The specification gave no action for it.

Bench test: offer x of chunk A. Send, one a cycle, a set of a better ID in
another line (so A no longer holds the offer), a set to an uncached chunk
whose miss takes A's line by round robin, and a set to another ID of A (a
miss, so A's fill starts). The core accepts x, and the accept is swept over
the cycles around these messages, while the slave holds A's fill. After the
fill, x must be clear, the other ID of A pending, the epoch flipped once, and
x not offered again. Repeat with a set of x itself sent after the accept: x
must then stay pending.

5. Configuration SRAM conflict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A set reads its configuration byte in its grant cycle, and the scanner reads
all four configuration SRAMs in every scan cycle. The specification says
that rescans never hold up messages but gave no rule for the shared port.

Trace (cycles): set of ID 0 arrives (1), misses (2), its fill returns (3) and
is written (4), the scanner copies the line (5) and starts (6), where a second
set of ID 0 arrives. Its grant in cycle 7 meets the scanner's first word.

Bench test: a set to a line, its fill, then sets to IDs of the same line in
each of the 8 scan cycles that follow. The offer must reach the best ID of
the line once the scan ends, and the latency of each set must not grow.

6. Fill data lost behind a completing write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill data cannot be held back (``RREADY`` is always high), and the completing
write of a read-modify-write outranks the fill write. With the write two
cycles after the read, two completing writes can follow each other, so a fill
waits up to two cycles, and fills that arrive back to back need three entries.
The model (three lines of one ID) shows the one-entry case, with the grant
rule in force. Cycle by cycle: a set to chunk 0 arrives (1) and misses (2), a
second set to chunk 0 arrives (3) and waits for the fill (4). Chunk 0's fill
returns while a set to chunk 1 arrives (5). The fill is written and chunk 1
misses (6). A set to chunk 2 arrives and the waiting set is replayed (7).
Chunk 1's fill arrives in the replay's data cycle (8) and waits for the
replay's write, and chunk 2's fill arrives in that cycle (9).

With no read-modify-write granted in the cycle after another, a fill waits at
most one cycle, and two entries are enough. At two lines two fills never wait
at once, so the ``make model`` run does not show this. A run at three lines
with the fixes, bounded to 18 cycles from reset, found no error (11,487,225
states, 78 s). The depth of three without the grant rule rests on the cycle
count above, because it needs four lines.

Bench test: one partition with two lines of a core cached and hit by sets,
and two misses of that partition outstanding. The slave returns the two fills
in consecutive cycles, and the start is swept over the 4 cycles after a hit
set reaches the partition. Both fills must be applied (the missed sets are
offered and reach memory on a flush).

Decisions
---------

The specification left these open. The models take them as listed here, and
the specification must state them.

* Order of an accept: an accept is applied after every message that reached
  the partition before it and before every later message to its line. The
  accept register counts the queue entries ahead of it, and a later queue
  message to its line waits for it. A set that reaches the partition before
  the accept is therefore covered by that accept, and a set that reaches it
  later is never lost. A message and an accept arriving in the same cycle are
  taken accept first.
* The read-modify-write writes two cycles after its read, and the next access
  to the line is granted one cycle after that write, with no forwarding.
* A set updates the summary only while the summary is valid. An invalid
  summary waits for its rescan, which sees the set in the copy.
* The line flag is cleared when the scanner copy is granted. A removal during
  the scan flags the line again, so it is scanned once more.
* A restart after the removal of the running best begins again at word 0 of
  the copy, with no new SRAM read.
* An update landing in a scan cycle is applied to the copy and the running
  best before the scan result is written, so a scan that ends in that cycle
  includes it.
* A fill write sets a valid, empty summary and flags the line when any bit is
  pending (an all-zero fill is not flagged).
* The wait buffer replays strictly from its head, ahead of the queue head.
* Writebacks leave the partition in the order of their buffer, and the head
  waits while a write of its chunk is outstanding.
* Fill-back of spilled chunks stops while the core is write-through, so a
  flush ends with no fill outstanding.

Reproducing a counterexample
----------------------------

Set the named switch to 0 in the model file (for counterexample 6, the fill
buffer to 1) and run ``make model``.
Counterexamples 2 and 6 need the larger sizes given with them (two lines and
three chunks with queue, wait and writeback buffer of one; three lines of one
ID with a fill buffer of one). A single-threaded verifier (``rumur --threads
1``) gives the shortest trace.
