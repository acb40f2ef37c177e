Top: repair rounds that route every net again
=============================================

Run 28/09 stopped after 2.5 h in the incremental global route of its second repair round. Run 29/01 (the same
netlist and tree, on partition run 29/02's views, ``ROUTE_REPAIR_ROUNDS`` 2, 8 threads) finished the stage in about
3 h and got worse in its second round: -95.2 ps after the first, -120.7 ps after the second. We read its saved
database and then ran the stage again from 29/01's tree at 4 threads in a scratch folder, with the change below.

Cause
-----

- Over the partitions only M7 is free, and about 2,100 nets cross the south row on it, from the south strip to the
  north relays, bunched in 35 um bands (560 nets at x = 230 to 265 um). The strip under the south row's north edge
  at x = 220 to 270 um was 89 to 97% full on M2, M4 and M6 on 29/01's routes.
- The nets there detour. The 202 nets over the slew limit on 29/01's saved routes had a median route of 1.58 times
  their bounding box, 56 of them over 2 times. The worst path's net (``u_axi_write.wb_resp_slot[0]``, an INVx4 to a
  buffer 130 um away) was routed 352.8 um on M2 to M5, with 52.8 fF, 220 ps of wire and 662 ps at the far pin.
  Repair judges a changed net on placement estimates, which assume the straight route.
- The repair before global routing ran at the 20% slew margin of the rounds, on the placement estimates that
  placement's own repair had met with no margin. 2,123 nets lay between 256 and 288 ps there (1,436 of them
  crossings), so it found 2,450 misses and added 4,790 buffers, which legalisation moved up to 92 um onto the
  partitions' edges, into the full strip.
- ``global_route`` resets its congestion iterations to 50 on every call that does not give them, ``-end_incremental``
  included. An incremental route moves only the changed nets around fixed routes, and in a region at 90 to 97% it
  cannot clear the overflow, so it iterates in the maze router without output (28/09's stack:
  ``updateDirtyRoutes``, ``FastRouteCore::run``, ``mazeRouteMSMD``).

Change
------

The top's wrapper of the stage (flow/ipte/route_global.tcl) gives the repair before the first global route its own
margin, ``ESTIMATE_SLEW_MARGIN`` = 10, and turns each round's incremental route into a route of every net with the
first route's congestion iterations. The partition, which repairs once and has no rounds, is unchanged.

Result
------

From 29/01's tree, ``ROUTE_REPAIR_ROUNDS`` 2:

============================================  =================================  ===============================
figure                                        29/01 (8 threads, incremental)     scratch, the change (4 threads)
============================================  =================================  ===============================
repair before routing: misses / buffers       2,450 / 4,790                      320 / 596
before repair: WNS / TNS / hold               -227.8 ps / -20.6 ns / -71.9 ps    -179.9 ps / -22.4 ns / -86.4 ps
after round 1: WNS / TNS / hold               -95.2 ps / -3.59 ns / -51.9 ps     -135.0 ps / -6.41 ns / -52.7 ps
after round 2: WNS / TNS / hold               -120.7 ps / -1.97 ns / -51.9 ps    -127.1 ps / -7.41 ns / -49.0 ps
saved database, trunk guides in               -165.2 ps / -1.92 ns / -32.5 ps    -99.1 ps / -5.33 ns / -26.3 ps
slew misses on the saved routes               239 pins (202 nets)                235 pins (191 nets)
those nets: median detour, over 2 times       1.58, 56                           1.36, 14
overflow                                      0                                  0 after each route
stage time                                    about 3 h                          57 min
============================================  =================================  ===============================

The stage now ends in bounded time and its worst slack improves, but its TNS is worse: 4.49 of the 5.33 ns is one
class, the write gather's ``pair_select`` copies to the ``held`` registers (134 endpoints, fanout-89 BUFx10 trees),
the placement fault that the README lists. Every other class improved (``wb_resp_slot`` from -197 ps of TNS to met,
ingress to ``u_part_3`` from -322 to -84 ps, ``rd_ready`` from -118 to -10 ps). Each round's hold repair adds about
8,000 to 10,000 buffers for misses that come from the tree's skew at FF (398 ps launch against 527 ps capture on
the ``cpu_offer`` scan hops), and their legalisation took 17 and 8 minutes on one thread; those buffers keep the
strip full, so about 235 slew misses remain whatever the route. They need mending at the tree and at placement,
before this stage.

The change as committed (the top's wrapper) ran the stage again from the same tree at 4 threads on 2026-12-29 from
18:41 to 19:36: 320 misses and 596 buffers before routing, and the same figures before repair and after each round
as the scratch run above.

Not checked: the two changes separately, three rounds, an incremental route with a bounded iteration count, and
any detailed route of the result. The hold repair's log reported 882 buffers in 29/01's first round while its
database held 9,580; that was not explained.
