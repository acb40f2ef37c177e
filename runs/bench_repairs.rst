Bench cases against the frozen RTL
==================================

Four bench cases written from the specification failed on the RTL of commit cfcde73, the one frozen for runs 26/04
to 26/06. The RTL of commit cb5064d answers them. Every figure here comes from the bench, either from the sign-off
command's bench run in a CI dry run on a clean clone of commit ef3fa35 (default seed; the same RTL but 16 slots of
each kind) or from direct Verilator builds of the bench and RTL (commits and seeds named). No layout has been made of
cb5064d yet.

Cases and results
-----------------

.. list-table::
   :header-rows: 1

   * - run and check
     - commit cfcde73
     - commits ef3fa35 and cb5064d
   * - config: every valid offer is pending and enabled at its configured priority, with a clear of a line's
       running best in the cycle in which a configuration load starts
     - 2 of 6 turns fail (core 3 offered ID 4363 at priority 40, core 27 ID 1045 at priority 50)
     - passes, seeds 1 to 4
   * - workload: longest gap between two applied accepts of a core (at most 400 cycles)
     - 4,000 (the whole window: core 0 never accepted)
     - 278 (default seed), 288 to 318 (seeds 1 to 6)
   * - workload: messages per 1,000 cycles at 120-cycle memory (at least 1,000)
     - 986.8 (default seed), 986.5 to 995.2 (seeds 1 to 3)
     - 1000 (default seed); 1000.0, 994.5, 995.8 (seeds 1 to 3) at ef3fa35 with 16 slots; 1000.0 with no seed and
       seeds 1 to 12 at cb5064d with 20 slots
   * - flush: FLUSHED within 600 cycles while about 2,000 spilled chunks are read back
     - 735 cycles, 333 cycles of stall at the south edge (default seed); seeds 2, 3, 4 and 6 fail as well
     - 180 cycles, no stall (default seed); 90 to 185 cycles, no stall (seeds 2 and 3)
   * - directed: a core emptied before the next step, from a zero start
     - seeds 2, 7 and 8 fail (the bench's 20-cycle drain)
     - passes, seeds 1 to 8, with a 100-cycle drain

Causes
------

- A clear or accept of a scan's running best formed a restart even in the cycle in which the line's eviction or a
  configuration load aborted the scan, and the restart won. The issue then read the old chunk's configuration
  against the stale copy and wrote its result into a line that held another chunk by then.
- The scanner took lines flagged by the removal of their best ID while any existed. Under the power virus the
  accepting cores nearly always had one, so the filled lines of other cores were evicted unscanned and those cores
  got no offer. It now serves the cores in turn, and a line whose best ID was removed is kept from eviction until
  its rescan (outside a configuration load).
- The read request register took the lowest-numbered ready fill slot, so a demand fill in a high slot waited about
  900 cycles behind fill-backs, its messages filled the wait buffer and the queue head held the south edge. The
  read request, the wait buffer's replay and the victim read against the write-through walk now take turns.
- A fill slot was taken at the victim commit and the request register issued at most every other cycle, so a slot
  was held 130 to 135 cycles against the 128 that 16 slots allow. A slot is now taken when its request goes out and
  the AXI masters' issue stage is gone (request to AR handshake 4 cycles, victim read to AW handshake 7). That left
  a least hold of 128 to 131 cycles, so 16 slots still gave 994.5 and 995.8 on seeds 2 and 3. Each partition now has
  20 fill and 20 write slots (160 cycles), with a 5-bit slot field in the AXI IDs; a generic synthesis of the
  partition grows by 226 flops and about 0.6% of cells.

What is still open
------------------

- The scratch run of the power virus in which every message misses, with 12,000 cycles measured, gave 928.5 to
  947.0 at ef3fa35 (seeds 1 to 3); about 1% of its accepts land on evicted chunks and need fills of their own, so
  the read channel would have to carry more than one read a cycle there. It was not run at cb5064d.
- At 4 lines a core the workload run gives 829 to 876 with 16 slots and 940 to 984 with 20 (scratch builds, seeds 1
  to 3).
- The mutant runs of the CI dry run leave three new survivors, listed in the README.
- Gate-level simulation, the layout of both levels and their sign-off runs have not been made on ef3fa35.

Partition layout of ef3fa35, to global routing
----------------------------------------------

A partition run of commit ef3fa35 (16 slots of each kind) with ``make part-views part-final-views
FLOW_THREADS=8`` was stopped at the start of its detailed route, since the slot change followed. Its stages read
+4.5 ps setup and +8.9 ps hold after the clock tree, and after repair on the global routes -25.4 ps (TNS -0.82 ns),
hold +10.0 ps, no overflow (run 25/15 of cfcde73 ends at +2.6 ps on its extracted wires). The worst paths run from
the queue head's data (``u_queue.head_data``) to the queue's entry valid bits, through the decision to take the
head; the path was not traced further. No layout of cb5064d has been made.
