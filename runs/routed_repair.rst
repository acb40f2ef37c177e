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
