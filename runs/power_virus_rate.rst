The power virus over all 32 chunks
==================================

The workload run was made the plan's power virus in full: message i goes to partition p = i mod 8 and core
8p + (i / 8 mod 8), each core takes all 32 of its chunks in rotation from a random chunk, the tables hold dense
random pending bits in every chunk with nine IDs in ten enabled, every core accepts each offer, and memory is ready
every cycle and answers in 120 cycles. It counts 12,000 cycles after 4,000 cycles of warm-up and fails on fewer than
12,000 messages or on any counted cycle with ``msg_ready`` low. The earlier run used 12 chunks a core and a
4,000-cycle window, and gave 1,000 on every seed on the same RTL, so it did not show the fault.

All figures below are from ``scripts/workload_rate.py`` (Verilator at -O0, a build for each ``LINES_PER_CORE``) on
2026-12-29.

Before the mend
---------------

On the RTL of commit f2a2009 (request queue of two, a fill-back yields to a miss):

============  =================  ========================================  =========================
lines a core  seeds              messages per 1,000 cycles                 cycles with msg_ready low
============  =================  ========================================  =========================
8             1 to 12            990.6 to 1,000.0; seeds 1, 4, 6, 9 fail   0 to 113
4             1 to 8             881.8 to 956.7                            520 to 1,418
============  =================  ========================================  =========================

Cause
-----

Counters in a scratch copy of the miss engine, over cycles 8,000 to 20,000 of seed 3 at 8 lines, with the writeback
buffer already at two lines (that copy still failed: 996.2, 46 cycles low):

- each partition committed 1,490 to 1,513 misses, one every 8 cycles, and the eight read request registers were
  granted 11,990 times in the 12,000 cycles, so the AXI read channel had no idle cycle to spare;
- a partition's read request register waited for its grant in 9,519 to 10,351 of the cycles, and its queue of two
  was full in 3,751 to 8,199, with the miss engine held in its commit state for want of queue space in 1,167 to 2,972;
- fill-backs (17 to 35 a partition) and accepts of evicted chunks (19 to 29) added reads beyond the messages' own.
  Round-robin arbitration gives each partition one read in 8 cycles while all request, so a partition that issues an
  extra read never wins the cycle back, its queue and credits fill, and the south edge stops.

On f2a2009 itself the engine also waited for the writeback buffer: a dirty victim could be read only once the
previous line had its ``wb_ready``, whose round trip through the top's relays and arbiter takes 3 to 5 cycles.

Mend and result
---------------

The writeback buffer holds two lines, and a fill-back may start only while the partition's read request register
and queue are empty (commit acb74bc). With the same counters on seed 3, the partitions committed 1,460 to 1,466
misses, fill-backs fell to 0 to 4 a partition and accepts of evicted chunks to 5 to 8, the queue was full in 4 to
926 cycles, and no cycle had ``msg_ready`` low.

==============================  ============  =================  ==================================  ==============
RTL                             lines a core  seeds              messages per 1,000 cycles            accept gap
==============================  ============  =================  ==================================  ==============
f2a2009 and two-line buffer     8             1 to 12            seed 3 fails (996.2)                 280 to 458
f2a2009 and fill-back rule      8             1 to 12            seeds 2, 3, 4, 6, 10, 12 fail        not read
acb74bc (both)                  8             none, 1 to 16      1,000.0, msg_ready always high       280 to 322
acb74bc (both)                  4             1 to 8             938.5 to 984.4 (187 to 738 low)      346 to 466
==============================  ============  =================  ==================================  ==============

Each change alone leaves failing seeds, so both are in the RTL. ``signoff run --only lock,design,bench`` passes at
both levels on acb74bc (15 and 16 items): the default seed takes 1,000 with 0 cycles low and an accept gap of 282,
and the flush under traffic takes 555 cycles of its 600 with the default seed (460 on f2a2009) and 450 to 555
with seeds 1 to 8; the cause of the longer flush was not traced. The 4-line build still fails the
rate and the accept gap; it is not the built value. The counters were in a scratch copy only and are not kept.
