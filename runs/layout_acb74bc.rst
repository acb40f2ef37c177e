Layout of the RTL of acb74bc
============================

Partition run 29/03 (2026-12-29, 16:58 to 20:02, ``make part-views part-final-views FLOW_THREADS=8``) is the first
layout of the RTL with the request queue, the two-line writeback buffer and the fill-back rule
(``power_virus_rate.rst``). The flow is that of run 28/08 with the repair stage's threshold swaps of commit f2a2009.
Partition run 29/02 (2026-12-29, 05:54 to 08:09) had laid out the RTL of b4f26f9 with the same flow; it reached
+3.9 ps (hold +10.0 ps) on its global routes and GDS and views, and was never signed off, since its RTL was
replaced.

============================================  ===============  ===============  ===========
stage                                         setup WNS (ps)   TNS (ns)         hold (ps)
============================================  ===============  ===============  ===========
3_4_place_detail                              +0.3             0.0              +0.4
4_1_cts                                       +17.9            0.0              +7.0
5_1_route_global, before repair               -51.4            -9.76            +2.9
5_1_route_global, after repair                +0.6             0.0              +10.0
5_3_extract (routed, 0 violations)            -18.2            -0.22            -0.5
the same, after 167 threshold swaps           +2.2             0.0              -0.5
5_4_eco, repaired and every net routed again  -47.7            --               +8.1
6_final, after 108 threshold swaps            -4.7             -0.008           +8.1
============================================  ===============  ===============  ===========

Synthesis gave 61,930 cells (60,484 on the RTL of cb5064d). The global route had no overflow (27.3% of the
resources used), and both detailed routes ended with 0 violations (54 and 46 minutes at 8 threads).

The routed database met setup after the swaps but missed hold by 0.5 ps at one endpoint, for which no swap was
found, so the repair stage repaired (18 slew buffers, 70 hold buffers, 188 cells in all) and routed every net again.
That route lost 29.5 ps on setup, and the swaps of 5_5_swap won back all but 4.7 ps. The path left, from
``u_accepts.sel_core[1]`` to ``u_queue.entry_data[1][5]`` (6 endpoints, 8.0 ps in all), is SLVT in every cell. A
sizing ECO with a route of the touched nets only, or a hold fix that keeps the routed database, would have kept the
first database; the flow has neither yet.

Sign-off
--------

The whole ``signoff run signoff/ipte_part.toml -j 6 --record`` on run 29/03 is described in the README and in
runs/signoff.csv; its slack check is open on the path above (signoff/pending).
