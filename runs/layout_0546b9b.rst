Layout of the RTL of febc209 and 0546b9b
========================================

Partition run 31/01 (2026-12-31 03:11, ``make part-views part-final-views FLOW_THREADS=8``) is the first layout of
the RTL with the AXI priority for partitions short of credits and the 8-entry wait buffer (commit febc209,
runs/power_virus_rate.rst). The flow is that of run 30/01. It was stopped in detailed routing at 05:45.

=====================================  ===============  ===============  ===========
stage (run 31/01)                      setup WNS (ps)   TNS (ns)         hold (ps)
=====================================  ===============  ===============  ===========
3_4_place_detail                       -4.0             -0.046           -0.1
4_1_cts                                +3.4             0.0              +9.1
5_1_route_global, before repair        -63.5            -13.35           +6.5
5_1_route_global, after repair         -29.7            -0.22            +10.0
=====================================  ===============  ===============  ===========

Synthesis gave 64,062 cells (61,930 on the RTL of acb74bc). The global route had no overflow (28.6% of the
resources used), but its repair took 89 minutes and left the pending SRAM's address pins (``u_pend_data.u_sram.u_ram/
addr_in``) short. At 4_1_cts, with placement parasitics, the path to ``addr_in[4]`` ran from ``fill_done_line``
through the line-busy decode, the wait buffer's eligibility, its replay pick, the replay line and the pending SRAM's
arbitration, 25 cells deep, at -2.3 ps. Launched from ``c2_line``, ``c3_line``, ``u_miss.commit_line`` or the
entries' own line and valid registers it reached the same pins within +6 to +40 ps, so the common part after the
eligibility set the path. The replay pick, eight rotated compares in a chain, was written again as a masked one-hot
select (commit 0546b9b), and a Yosys proof shows the new wait buffer equal to the old one at every output and
register. The same paths leave the pending SRAM's read data with 503 ps to spare, so a later clock for that SRAM
might also have served; it was not tried, because a later clock there moves hold onto the SRAM's 256 write-data
pins.

Partition run 31/02 (2026-12-31 05:45, ``make part-views part-final-views FLOW_THREADS=12``) lays out the RTL of
0546b9b with the same flow.

=====================================  ===============  ===============  ===========
stage (run 31/02)                      setup WNS (ps)   TNS (ns)         hold (ps)
=====================================  ===============  ===============  ===========
3_4_place_detail                       -1.9             -0.003           +0.2
4_1_cts                                -12.6            -0.16            +8.4
5_1_route_global, before repair        -62.1            -25.81           +3.6
5_1_route_global, after repair         -4.8             -0.049           +10.0
=====================================  ===============  ===============  ===========

Synthesis gave 63,912 cells, and the floorplan's starting utilisation is 35.7%. The tree's repair started from
-88.0 ps (run 31/01: -217.2 ps) and took 54 minutes at twelve threads (beside a CI dry run) against 23 at eight, most of them oscillating
between -31 and -60 ps on ``u_queue.entry_data[4][6]`` and ``u_lines.line_flag``. It ended at -12.6 ps, from
``u_accepts.sel_core[1]`` to ``u_queue.entry_data[4][1]``, the path that run 29/03 also left (runs/layout_acb74bc.rst).
The global route has no overflow (28.7% of the resources used). Its worst path before repair runs from
``u_scanner.copy_line[0]`` to ``u_queue.entry_data[4][1]``, and the pending SRAM's address no longer leads. The
repair left -4.8 ps (TNS -0.049 ns, hold +10.0 ps), against -29.7 ps in run 31/01. Detailed routing was running when
these records were written, and the run stops with the session.
