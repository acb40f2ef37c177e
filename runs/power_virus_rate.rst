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

Instances that still stalled
----------------------------

On the RTL of acb74bc the workload run with seeds 1 to 112 (8 lines a core, 2026-12-31) stalled with seed 20
(986.9 messages per 1,000 cycles, ``msg_ready`` low in 157 cycles) and seed 108 (978.6, 257 cycles low); the other
110 took 1,000. Seeds 1 to 48, each on virus tables of its own (``workload_rate.py --tables``, a configuration and
an image from ``gen_cases.py --virus-tables``), all took 1,000. Counters in a scratch copy of the partition, on
other instances of the virus that stalled, had shown two causes:

- A full wait buffer. Five accepts of chunks that were no longer cached entered one partition's miss engine within
  62 cycles, for five cores, each for a chunk one or two ahead of the core's rotation. Each such accept is applied
  by a fill after the evicted chunk's write response, two memory round trips, and each core's next message hit its
  line while the fill was outstanding. The fifth took the queue head until the first replay, 82 cycles.
- No way to win AXI cycles back. Both channels carry nearly one request a cycle in the virus, and round robin gives
  each partition one read and one write in 8 cycles while all request. A partition whose engine waited for the
  writeback buffer (both lines waiting for ``wb_ready``) or for space in the request queue fell behind and never
  recovered before its 8 credits ran out.

Mend and result
~~~~~~~~~~~~~~~

The ingress flags a partition that has at most 4 of its 8 credits left, and both AXI arbiters serve flagged
partitions (and the configuration loader) first, in the same rotation. The wait buffer holds 8 entries, one for each
core's accept fill (commit febc209).

=========================  ============  ===========================  =====================  ==============
RTL                        lines a core  instances                    messages per 1,000     accept gap
=========================  ============  ===========================  =====================  ==============
acb74bc                    8             seeds 1 to 112               seeds 20, 108 fail     278 to 340
acb74bc                    8             seeds 1 to 48, own tables    1,000.0                280 to 292
febc209                    8             seeds 1 to 112               1,000.0, never low     278 to 340
febc209                    8             seeds 1 to 48, own tables    1,000.0, never low     277 to 293
acb74bc                    4             seeds 1 to 8                 938.5 to 984.4         346 to 466
febc209                    4             seeds 1 to 32, both tables   985.8 to 1,000.0       341 to 647
=========================  ============  ===========================  =====================  ==============

At 4 lines 17 of the 64 instances take 1,000 with ``msg_ready`` always high, and the others have it low in 2 to 170
cycles. The flush under traffic (``+test=flush``) takes 475 cycles with the default seed (555 before) and 450 to
555 with seeds 1 to 8 (450 to 555 before); the flush during fill-backs takes 90 to 200 cycles with no stall at the
south edge (90 to 190 before, with a 4-cycle stall on seed 8). All figures are from Verilator builds at -O0 made by
``scripts/workload_rate.py`` on 2026-12-31. The counters were in a scratch copy only and are not kept.
