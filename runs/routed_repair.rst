Repair on the routed database
=============================

The partition of run 25/08 ended at -34.3 ps of setup with 34 pins over the slew limit, from a repair that read
global-route parasitics. This record is the repair stage that reads the routed database's extracted wires
(``flow/common/extract.tcl`` and ``flow/common/eco.tcl``, stages ``5_3_extract`` and ``5_4_eco`` at both levels).

First try (2026-12-25, on run 25/08)
------------------------------------

One session extracted the routed partition, repaired (49 hold buffers, setup to +0.05 ps), took the wires off the
nets whose pins or cells had changed and ran the detailed router. The router routed every net again from its guides
(track assignment of 292,526 vertical wires) on top of the wires that were still there, counted 3,035,806
violations at the end of its first iteration, and the session then crashed (``checkConnectivity break``, exit
139). The guides of every net are kept in the database from global routing, and the router routes every net that
has guides.

The stage as built
------------------

- ``5_3_extract`` extracts the routed database in a session of its own and writes ``5_3_extract.spef``.
- ``5_4_eco`` reads that SPEF at both corners, takes the fill out, repairs slew and capacitance, setup on every
  failing endpoint and hold (the level's margins), legalises only the new and resized cells with every other cell
  locked, updates the global routes of the changed nets, and then takes the wires off every net and routes them
  all again on their guides, with antenna rounds and fill as in ``5_2_route_detail``.

Partition run 25/11 (2026-12-25, 14:36 to 15:14)::

    before repair (extracted)    WNS -37.1 ps, TNS -0.52 ns, hold 0.0 ps
    repair                       18 slew buffers; setup: 93 resized, 2 buffers, 1 clone, 15 pin swaps; 91 hold buffers
    after repair (before route)  WNS +20.1 ps, hold +10.0 ps (repair's own figures)
    detailed route               0 violations, 38 minutes at 8 threads
    final stage (extracted)      WNS -12.8 ps, TNS -0.13 ns, hold +8.6 ps

The new route gave back 33 ps of the repair's gain: nets that repair changed are timed without wire until they
are routed, and every other net is routed anew. The whole sign-off run on it (15:27) read setup -12.8 ps on 22
endpoints and one pin's slew at 0.367 ns (``signoff/pending``).

A route of the changed nets only (scratch, not in the flow)
-----------------------------------------------------------

On the same database a scratch variant kept the wires of every net that repair had not touched, cleared those
nets' guides so that the router would leave them, and took the wires off the 476 nets of the 200 new or resized
cells. The router then assigned only their 7,639 wires, but its violations fell from 3,441 after the first
iteration to 34 and stayed there for three more; the session then ran out of memory (38 GB) and was killed. So
the stage routes every net again.

Swaps of launching registers and a route of the changed nets (runs 29/E1 and 29/E2, 2026-12-29)
--------------------------------------------------------------------------------------------------

Run 29/03's routed database read -18.2 ps and hold -0.5 ps on its extracted wires. After the stage's 167
threshold swaps setup read +2.2 ps, but hold still missed by 0.5 ps, so the stage repaired and routed every net
again, and the final database read -4.7 ps. The hold miss was a scan path with no cell between two registers::

    Startpoint: u_bist.check_pend[1]$_SDFF_PN0_
    Endpoint: u_scanner.copy_q[91]$_DFF_P_
                                     -0.52   slack (VIOLATED)

The swap rounds take only combinational cells, so nothing on it could be swapped. The register's output had
+0.79 ns of setup slack.

29/E1 was a scratch run of an incremental route on 29/03's routed database at four threads. It made the same
swaps, then repaired to the ECO margins with the resizer's own threshold moves off: 18 slew buffers on the scan
enable, one cell resized, three pin swaps and seven hold buffers (25 new cells, 59 nets whose pins changed).
Global routing's ``-end_incremental`` took the wires off exactly those 59 nets. The detailed router then traced
every net again from the guides that global routing had left in the database::

    [INFO DRT-0184] Done with 314078 vertical wires in 7 frboxes and 219920 horizontal wires in 7 frboxes.

29/03's route of every net from nothing assigned 314,252. After a quarter of the first iteration the router
counted 206 violations (5,652 in the route from nothing), at 24.2 GB. Halfway through, about ten minutes in,
it stopped::

    [ERROR DRT-1231] Pin u_scanner.copy_q\[123\]$_DFF_P_/SE does not have access point

The first iteration did not end, so no DRC report was written. The report of the earlier attempt that left
shorts was not kept either, so its cause is not shown. What 29/E1 shows is that the router keeps no net
out of the route because it has wires: every net that has guides is assigned again.

29/E2 was a scratch run of the same stages, 5_4 to 6_gds at four threads, on 29/03's routed database. Where
hold is still short after the swap rounds, the repair stage swaps the launching register of each such path one
threshold slower if every pin of the register has at least ``ECO_REGISTER_SETUP_GUARD`` (20 ps) of setup slack.
Three registers went from LVT to RVT. Hold rose to +7.0 ps with setup unchanged, so the routed database was kept
with its fill, and no net was routed again. The swap stage then took setup to +4.2 ps with 24 more swaps. The
stage ran in 139 s. Its figures below are sign-off's slack, clocks, electrical, routing and drc checks on it.

=====================  ============  ============  =============
sign-off, func mode    29/03         29/E2         limit
=====================  ============  ============  =============
setup, SS              -4.7 ps       +4.2 ps       0
setup, TT              +237.7 ps     +241.9 ps     0
hold, FF               +8.1 ps       +6.1 ps       0
hold, TT               +14.0 ps      +13.3 ps      0
hold, SS               +16.0 ps      +15.7 ps      0
=====================  ============  ============  =============

The register swap is in the flow. When swaps leave a miss, the stage still repairs and routes every net again,
since a route of the changed nets alone has not run to its end on this partition: it traces every guided net as
29/E1 did, at the memory of a route of every net (24.2 GB at four threads, 28.3 GB at eight on 29/03), and stops
on DRT-1231.

Run 30/01 is the committed stage on 29/03's routed database at eight threads. It made the same swaps (170 in the
repair stage, 24 in the swap stage) and kept the routed database. The partition's whole sign-off run on it
(2026-12-30 01:14, ``-j 4``) ends SIGNOFF PASS: setup +4.2 ps at SS, hold +6.1 ps at FF.
