Layout of the RTL of commit cb5064d
===================================

The RTL of commit cb5064d (the scanner's turn-taking pick and restart rule, rotating picks in the miss engine, 20
fill and 20 write slots) was laid out on 2026-12-28 by ``make part-views part-final-views FLOW_THREADS=8`` and
``make -o part-synth -o part-views top-route-global FLOW_THREADS=8``. The partition went to GDS twice (runs 28/05
and 28/07, the second from the repair stage on), and the top reached global routing on the views of 28/05.

Partition, run 28/05 (commit d27850b)
-------------------------------------

Synthesis gave 60,484 cells (58,346 in run 25/15). After the tree the partition met setup by +19.7 ps (hold
+8.4 ps), and after three rounds of repair on the global routes it stood at -5.7 ps (TNS -45.3 ps, hold
+10.0 ps) with no overflow. The detailed route ended with 0 violations in 43 minutes. On its extracted wires the
routed database missed all three limits of the repair stage::

    worst slack max -10.1
    tns max -94.5
    worst slack min -0.8
    u_pend_data.u_fill_icg.u_icg_clone27/SE  320.00  526.69 -206.69 (VIOLATED)

Every failing setup path runs from ``u_accepts.sel_core[1]`` to the queue's entry registers (``entry_data``,
``entry_valid``), through the accept's compare with the head and the pop. The slew misses are 49 SE pins of
clock gate copies on one scan enable net of 80 loads, which repair at global routing had buffered on estimates:
it runs from beside the miss engine's slots at (36, 60) um to the copies of the fill and read-modify-write data's
clock gates at y = 6 to 55 um.
The repair stage did not see them, since the scan enable's case analysis hides the net from ``repair_design``.
It changed 220 cells and routed every net again (0 violations), and the final stage then read -29.7 ps (TNS
-1.79 ns, hold +7.1 ps), with 42 SE pins still over the limit.

Threshold swaps on the final wires
----------------------------------

On that final database the worst path's cells are mostly RVT (a BUFx4 copy of ``sel_core[1]`` alone takes 89 ps),
and the partition has 10.6% SLVT cells against a limit of 32%. A scratch trial swapped each combinational cell on
the worst path of every endpoint below 5 ps one threshold faster (RVT to LVT, LVT to SLVT), skipping cells with
less than 15 ps of hold through them, and timed again after each round. 101 cells in six rounds took setup from
-29.7 to +5.3 ps with hold unchanged, and no wire moved. Both levels now do this after the repair stage
(``flow/common/swap.tcl``, ``ECO_SETUP_MARGIN``, ``ECO_HOLD_GUARD``), followed by the slower swaps for hold where
``ECO_HOLD_MARGIN`` is missed, first inside the final stage (commit 8f79445) and then in a stage of their own
(below). The repair stage now lifts the scan enable's case for ``repair_design``, as global routing does.

Partition, run 28/07 (commit 8f79445)
-------------------------------------

Run 28/07 reran the repair stage from 28/05's routed database with both changes. ``repair_design`` found 21 slew
misses and inserted 23 buffers, the stage changed 220 cells, and the new route ended with 0 violations (the stage
took 54 minutes with 8 threads). The final stage read -31.5 ps before the swaps, then::

    swap: setup round 1, 112 cells one threshold faster, worst setup -8.8 ps
    swap: setup round 2, 4 cells one threshold faster, worst setup -1.9 ps
    swap: setup round 3, 3 cells one threshold faster, worst setup -1.4 ps
    swap: setup round 4, 1 cells one threshold faster, worst setup 0.1 ps
    swap: setup round 5, 0 cells one threshold faster, worst setup 0.1 ps

so setup +0.1 ps (TNS 0.0), hold +8.7 ps, with 120 cells swapped and 10.7% SLVT. The round stopped short of its
5 ps margin because no cell on the remaining paths was left to swap. The final database has 65,222 core cells.

Its first whole ``signoff run signoff/ipte_part.toml -j 8 --record`` (19:11, commit 367381c, the bench with the new
cases) passed slack (36 of 36 items), gatesim on both netlists, bench, coverage, mutants and IR drop, and failed
drc, lvs and routing: 13 M2 shapes of the database were missing from the GDS (the first a 3 nm stub at 33.054,
9.675 um), and the deck and the router's rules found 21,670 M2 minimum-area markers, 8,521 corner-spacing markers
on M2 to M4 and 17,841 V1 enclosure markers. The tool's note named the cause: extraction drops the router's patch
wires from the database in memory, and the final stage of commit 8f79445 extracted before it wrote the database
and the DEF. The swaps are now found in a stage of their own (``5_5_swap``, commit db98311), which extracts and
writes them as a list, and the final stage makes them on the database as routed, writes it and the DEF, and
extracts last. The list held the same 120 swaps (+0.1 ps, hold +8.7 ps).

The second whole run (20:25, commit db98311, ``-j 10``, 25 minutes, recorded) ends SIGNOFF FAIL with 24 checks
passing: slack (setup +0.06 ps at SS, hold +8.7 ps at FF), routing, gatesim, bench, coverage, mutants (96.7% and
95%), rtl, equiv, power and IR drop (0.33%). drc and lvs fail only on the pending rows that the first run had
needed, which are now removed. electrical stays open on its pending row: 45 SE pins over the 320 ps slew limit
at SS (worst ``u_pend_data.u_fill_icg.u_icg_clone8/SE``, 415 ps), 32 at TT and 33 at FF, in both modes. The buffer
that repair added stands at (35, 51) um, 9 um from the net's old driver, and drives 58 SE pins down to y = 6 um:
21 ps of slew at its output, 136 ps of wire delay and 409 ps of slew at the farthest gate. It was placed by
estimates that the routed wire does not meet.

Partition, run 28/08 (commits 994d986 and f0b3c85)
---------------------------------------------------

On 28/05's global routes (5_1) the copies' SE pins already read 377 ps against 320 ps (32 pins). A scratch session
on that database showed why repair at global routing left them: ``repair_design`` with the scan enable's case held
found no slew miss, and with the case lifted it inserted one buffer and left none. Two changes to
``flow/common/route_global.tcl`` (commit 994d986) follow from that. Before global routing, the clock gates' SE pins
on each net are grouped in 20 um tiles and every tile with two gates or more gets a ``BUFx4f`` at their centroid
(``SCAN_ENABLE_TILE``, ``SCAN_ENABLE_BUFFER``; 12 buffers here), and the electrical repair on the global routes runs
with the case lifted.

Run 28/08 started from the tree stage of 28/05. Global routes: -4.9 ps (TNS -51.2 ps), hold +10.0 ps, no overflow,
and no slew miss on the global routes with or without the case. The detailed route ended with 0 violations in 41
minutes. On its extracted wires the routed database had no slew or capacitance miss, setup -8.9 ps (TNS -62.9 ps)
and hold -1.8 ps.

The repair stage now tries threshold swaps on the routed wires before any repair, and keeps the routed database
when they meet setup and hold (commit f0b3c85). The hold swap takes any combinational cell on the worst hold path
whose setup slack allows it, in rounds, where it had taken only single-load buffers; on 28/05's routed database
the old rule left an SRAM enable at -0.8 ps and the new one reached +1.9 ps. On 28/08::

    swap: setup round 1, 58 cells one threshold faster, worst setup -5.0 ps
    swap: setup round 4, 6 cells one threshold faster, worst setup 3.3 ps
    swap: hold round 1, 2 cells one threshold slower, worst hold 0.6 ps, worst setup 3.3 ps
    eco: after 76 swaps, setup met 1, hold met 1
    eco: the routed database meets its limits, kept without repair

The stage took one minute, where the repair and new route of every net had taken 54. The swap stage then found
nothing more (+3.3 ps, hold +0.6 ps). The last hold path is a scan path from ``u_miss.slot_bit[11][5]`` straight
into the SI pin of ``u_scanner.copy_q[45]``, with no cell to swap.

Sign-off of run 28/08
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ipte_part.toml -j 6 --record`` of 23:41 (commit f0b3c85) ends **SIGNOFF PASS** with 27 checks
passing (41 minutes, beside the top's global route). A run before it at 22:50 failed only electrical, on the
pending row of run 28/07, which had become stale. With the row removed, electrical passes (13 of 13 items, in
``--only electrical``) and so does the whole second run.

====================  =================================================================
check                 figure
====================  =================================================================
slack                 setup +3.3 ps at SS, +244.9 ps at TT, +360.6 ps at FF; hold +0.6 ps
                      at SS, +5.3 ps at TT, +4.9 ps at FF (both modes)
electrical            no pin over its slew or capacitance limit
routing, drc, lvs     pass
mutants               96.7% of 30, control 95% of 20 (survivors 10 and 108 as listed)
coverage              99.67% of lines, 99.58% of branches
power                 45.2 mW in the workload
ir                    0.33% (2.28 mV)
placement             65,142 cells, utilisation 38.4% of the core
====================  =================================================================

Hold at SS (+0.6 ps) is below the 4 to 6 ps by which flat timing has read hold inside a partition worse than the
partition alone, so flat timing across the hierarchy may show hold misses in the partition copies. It was not run
on these layouts.

Top, run 28/06 (commit d27850b, global route with the flow of commit 8f79445)
-----------------------------------------------------------------------------

The top was built on the views of partition run 28/05. Synthesis gave 47,882 instances at the floorplan (41,036
on commit cfcde73), and the tree stage read -13.7 ps (hold -18.2 ps). Its first global route crashed in the first
repair round, in setup repair (signal 11 in ``grt::GlobalRouter::removeNet`` from ``rsz::UnbufferMove``), which
had begun at -170.8 ps. With setup repair called with ``-skip_buffer_removal`` at the top
(``flow/ipte/route_global.tcl``) the stage ended in 42 minutes with no overflow:

======================  ==============  ==============  ==============
after round             setup (ps)      TNS (ns)        hold (ps)
======================  ==============  ==============  ==============
before repair           -178.7          --              -74.3
1                       -131.9          -7.01           -49.6
2                       -106.4          -4.61           -49.6
3                       -50.1           -0.38           -49.6
======================  ==============  ==============  ==============

The rounds inserted 7,778 hold buffers (23,312 in run 28/01) and 1,613 slew buffers, after 591 on the scan enable
before global routing. The worst setup paths are the
write gather's column 0 select copies to their held registers (-50.1 ps), as in 28/01 for column 3, and one
offer register of core 58 to a north return relay (-29.8 ps). The hold misses are the ``cpu_resp`` inputs of
cores 58, 61 and 62 (-49.6, -48.5 and -7.0 ps), which hold repair left. The global route's wire is 2,093,599 um.
The top was not routed further, and its views would have to be built again on a later partition run.

A scratch session on the saved global routes (their own parasitics, both corners) read the worst of these paths
as -26.9 ps at FF, from ``cpu_resp[122]`` through nine hold buffers and one AND gate into
``u_cpu_if.g_core[61].u_port.response[0]``, whose setup at SS keeps +38.2 ps. The input's budget counts from the
mean clock arrival of the top's registers, and the tree reaches the two ends of the path in different ways:

=========================================  ==============  ==============
clock arrival (ps)                         SS              FF
=========================================  ==============  ==============
mean (reference register, row tap)         660.9           373.0
``g_core[61]`` response register (north)   584.2 (early)   502.2 (late)
=========================================  ==============  ==============

The reference branch passes 13 ``BUFx2`` delay cells of LVT (about 20 ps each at SS and 10 ps at FF), while the
north branch runs through the SLVT trunk and a leaf whose 20 registers along the north strip give it 72 ps of wire
delay at both corners. The port register is therefore 77 ps early at SS and 129 ps late at FF against the mean.
Hold and setup of such a path leave an 11 ps window together, and a hold buffer costs about 2.5 times as much at SS
as it gains at FF, so no buffer in the data path can meet both. The cause lies in the top's tree (delay chains
against wire delay), as do the insertion delay and the skew across the hierarchy that remain open.

Top, run 28/09 (commit f0b3c85, stopped)
----------------------------------------

The top was built again from synthesis on the views of partition run 28/08, with test_mode's case lifted for each
electrical repair (``flow/ipte/route_global.tcl``) and a slew margin of 20%. The tree stage read -30.9 ps (hold
-18.2 ps). Repair before global routing, with both cases lifted, found 2,450 slew misses on placement estimates and
inserted 4,790 buffers (591 in 28/06, with only the scan enable lifted). The global routes read -227.8 ps (TNS
-20.6 ns) and hold -71.9 ps before repair; the first round found 1,203 slew misses (1,353 buffers) and inserted
882 hold buffers. The second round's incremental global route, after legalisation, ran from about 00:30 to 03:05
on one or two threads without a line of output and was stopped, so the stage saved no database. Whether the
added buffers or the lifted case caused it was not traced; 28/06's whole stage had taken 42 minutes.

Not run
-------

The top on 28/07's views, any top detailed route, flat timing, scan shift, ``make ir-drop`` and ``make targets``
on these layouts. The scan enable's slew at the clock gates is still to be mended in the flow: a patch that buffers
the clock gates' SE pins by tile at their centroid was written but not run through a route.
