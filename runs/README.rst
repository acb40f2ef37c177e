Runs
====

Every run below was made with ``make`` from this repository on 2026-12-24, or on a later day where the run's name or time
carries that date, on the RTL as it stood at the time given (a commit, or the working state at that time). Timing is at the slow corner (SS, 0.63 V, 100 C) in
functional mode, with ideal clocks and placement parasitics; hold is at the fast corner before any clock tree or
hold repair, except in runs that reached the clock tree, whose figures are after the tree and its repair. The SRAM
timing views exist only at the typical corner, so every slack is an estimate. The overflow is the global route's
final count, or its first pass where a run says so, and DRC is the detailed router's count.

Partition (``ipte_part``)
-------------------------

=====  =====================================  ========================  ========  =========  =========  ==========  =====  ===============================
run    RTL                                    stage reached             WNS (ps)  TNS (ns)   hold (ps)  overflow    DRC    cells (synthesis / placed)
=====  =====================================  ========================  ========  =========  =========  ==========  =====  ===============================
04:45  RTL of 04:45, LINES_PER_CORE 8         synthesis                 --        --         --         not run     --     59,351 / --
04:56  RTL of 04:55, LINES_PER_CORE 8         global placement          --        --         --         not run     --     59,487 / --
05:05  RTL of 05:05, LINES_PER_CORE 8         timing repair             -238      -944.7     +0.1       not run     --     56,076 / --
05:58  RTL of 05:58, LINES_PER_CORE 8         detailed placement        -137.1    -444.1     +2.3       not run     --     55,943 / --
06:49  RTL of 06:49, LINES_PER_CORE 8         detailed placement        -185.7    -377.8     -6.1       not run     --     57,150 / --
07:31  commit ed85237, LINES_PER_CORE 8       detailed placement        -135.8    -285.6     -5.8       not run     --     57,752 / 61,128
08:00  commit 278abc8, LINES_PER_CORE 4       detailed placement        -143.9    -75.3      -7.6       not run     --     43,883 / 46,469
08:46  RTL of 08:35, LINES_PER_CORE 4         detailed placement        -5.2      -0.012     -4.0       not run     --     44,611 / 47,279
09:18  RTL of 09:11, LINES_PER_CORE 4         detailed placement        -37.1     -0.29      +0.9       not run     --     44,369 / 46,823
11:22  commit 57abca3, LINES_PER_CORE 8       detailed placement        -3.5      -0.047     +0.7       not run     --     56,853 / 63,254
14:17  commit 5158614, LINES_PER_CORE 8       detailed placement        -3.5      -0.047     +0.2       not run     --     56,853 / 63,254
25/01  commit 5158614, die 194.40 x 175.50    clock tree                -5.0      -0.010     +8.8       stopped     --     56,853 / --
25/02  commit 5158614, pins beside the bank   clock tree                +0.4      0.0        +7.8       stopped     --     56,853 / 60,410
25/05  scan chains in bands                   global route              +3.9      0.0        +6.8       32          --     56,853 / --
25/06  M2 0.25, M4 0.15                       global route, repair      -283.4    --         -279.4     0           --     56,853 / --
25/07  keep-out beside the pins               global route, repair      -68.6     --         -154.8     0           --     56,853 / --
25/08  bank at the east edge (253395b)        final, GDS, views         -34.3     -1.63      +0.4       0           0      56,853 / 57,674
25/11  -nofsm, margins 20, repair stage       final, GDS, views         -12.8     -0.13      +8.6       0           0      57,879 / 60,891
25/15  arrays as registers, repair if missed  final, GDS, views         +2.6      0.0        +0.3       0           0      58,346 / 61,013
28/05  RTL of cb5064d (d27850b)               final, GDS, views         -29.7     -1.79      +7.1       0           0      60,484 / 65,222
28/07  28/05 from repair, swaps (8f79445)     final, GDS, views         +0.1      0.0        +8.7       0           0      60,484 / 65,222
28/08  28/05 from tree, SE tiles (f0b3c85)    final, GDS, views         +3.3      0.0        +0.6       0           0      60,484 / 65,142
29/02  RTL of b4f26f9 (f2a2009)               final, GDS, views         --        --         --         0           0      -- / --
29/03  RTL of acb74bc                         final, GDS, views         -4.7      -0.008     +8.1       0           0      61,930 / --
29/E2  29/03 routed, register swaps           final, GDS                +4.2      0.0        +6.1       0           0      61,930 / --
30/01  29/03 routed, register swaps           final, GDS, views         +4.2      0.0        +6.1       0           0      61,930 / --
31/01  RTL of febc209                         global route, stopped     -29.7     -0.22      +10.0      0           --     64,062 / --
31/02  RTL of 0546b9b                         global route              -4.8      -0.049     +10.0      0           --     63,912 / --
=====  =====================================  ========================  ========  =========  =========  ==========  =====  ===============================

- 04:56 stopped in timing repair on a flow fault (``EST-0104 inconsistent parasitics state``), fixed in
  the flow before the next run.
- 05:05 stopped in detailed placement (``DPL-0036``) on port buffers under the SRAM bank, fixed by a larger
  displacement. See ``part_placement.rst``.
- 08:00 is the first run at ``LINES_PER_CORE`` 4. Its first floorplan was at 45.4% utilisation, so the die went
  from 169.56 x 129.33 um to 162.756 x 118.26 um. See ``part_size.rst``.
- 08:46 is the first run of the pipelined RTL. See ``part_pipelined.rst``.
- 11:22 is the first run at ``LINES_PER_CORE`` 8 on the 169.56 x 129.33 um die, with the reset pin registered
  at the partition's boundary and copied for each group of units. See ``lines_per_core_8.rst``.
- 14:17 differs from 11:22 only in the scan stitching (each chain ends at the flops nearest its pins).
- 25/01 (2026-12-25, 01:29) is the first run on the 194.40 x 175.50 um die. Its global route went into extra
  iterations and was stopped. See ``part_routing_room.rst``.
- 25/02 (2026-12-25, 02:26) places the south pins beside the SRAM bank and places for routability too. Its global
  route was stopped after more than 20 extra iterations in 75 minutes. The placed count leaves out taps. See
  ``part_routing_room.rst``.
- 25/05 to 25/08 (2026-12-25, 07:50 to 11:03) have the scan chains in bands (``scan_chain_order.rst``). 25/05
  stopped in global routing with 32 of overflow after 72 extra iterations; its figures are after the tree. 25/06
  and 25/07 routed without overflow and were stopped in the repair after global routing; their figures are from
  before that repair. 25/08 is the first routed partition: 0 violations after detailed routing, no antenna
  violation, and the figures of its final stage with extracted parasitics (slow setup, fast hold). At its global
  route it stood at -23.9 ps (TNS -0.31 ns, hold +10.0 ps) after repair. See ``part_bank_and_pins.rst``.
- 25/11 (2026-12-25, 13:29 to 15:18, commit f821528 but for ``flow/common/blocks.tcl``, which its stages 5_1 and
  5_4 did not yet source and which does nothing at the partition) synthesises with ``-nofsm``, repairs to a setup
  margin of 20 ps and a slew margin of 20%, and adds the repair stage on the routed database (``5_3_extract``,
  ``5_4_eco``). Global route: +7.9 ps after repair (hold +10.0 ps), no overflow. Routed: -37.1 ps (TNS -0.52 ns),
  hold 0.0 ps; the repair stage reached +20.1 ps on the extracted wires with 18 slew buffers, 93 resized cells and
  91 hold buffers, and after every net was routed again (0 violations, 38 minutes) the final stage read -12.8 ps.
  The placed count is from ``scripts/targets.py`` on 6_final and leaves out taps and fill.
- 25/15 (2026-12-25, 19:59 to 21:59) synthesises with ``flow/common/synth.tcl``, which maps the unpacked arrays to
  registers that keep their elements' names, and its repair stage keeps a routed database that meets its limits.
  Global route: +11.1 ps after repair (hold +10.1 ps), no overflow; routed and extracted: +2.6 ps, hold +0.3 ps,
  no slew or capacitance miss, so ``5_4_eco`` kept it. A first pass of its ``5_4_eco`` with repair and a new route
  of every net had read -47.3 ps at the final stage. The stage was run again at 00:07 with a hold fix in place (one
  port buffer swapped to RVT; hold +3.5 ps in the flow), which the table's hold leaves out. See
  ``first_full_pass.rst``.
- 28/05 (2026-12-28, 15:00 to 17:22, commit d27850b, 8 threads) is the first partition of the RTL of commit cb5064d.
  Global route -5.7 ps after repair (hold +10.0 ps), no overflow; routed and extracted -10.1 ps, hold -0.8 ps,
  and 49 SE pins over the slew limit, so ``5_4_eco`` repaired and routed every net again. 28/07 (18:13 to 19:09,
  commit 8f79445) reran that stage with the scan enable visible to its slew repair, and the final stage's
  threshold swaps then took -31.5 ps to +0.1 ps. Its final stage was made again at 20:19 with the swaps found
  in a stage of their own (commit db98311). See ``layout_cb5064d.rst``.
- 28/08 (2026-12-28, 21:37 to 22:46, commits 994d986 and f0b3c85, 8 threads) starts from 28/05's tree stage, with
  the clock gates' scan enable buffered by tile before global routing and repaired there with its case lifted. Its
  routed database had no slew miss and read -8.9 ps and hold -1.8 ps; 76 threshold swaps in the repair stage met
  both, and the database was kept as routed. Its cell count is sign-off's. See ``layout_cb5064d.rst``.
- 29/02 and 29/03 (2026-12-29) are the RTL with the request queue of two, and then with the two-line writeback
  buffer and the fill-back rule. 29/02 reached +3.9 ps (hold +10.0 ps) on its global routes; its final figures
  were not read before its RTL was replaced. 29/03's repair stage repaired and routed every net again for a hold
  miss of 0.5 ps, and its final stage is 4.7 ps short of setup. See ``layout_acb74bc.rst``.
- 29/E2 (2026-12-29, scratch, four threads) is 29/03 from its routed database with the register swap of the
  repair stage. Three launching registers of scan paths went one threshold slower for hold, so the routed database
  was kept without a new route. Its figures are sign-off's. See ``routed_repair.rst``.
- 30/01 (2026-12-30, eight threads, commit 941ac1c) is the same stage in the flow, from 29/03's routed database:
  the same 170 swaps in 5_4 and 24 in 5_5. Its whole sign-off run of 01:14 ends SIGNOFF PASS (27 checks). A later
  fix to ``flow/common/swap.tcl`` (output ports skipped) changes the keys of 5_4 and 5_5, so a later ``make``
  runs them again, but not what they do on the partition, whose swap rounds met no output port.
- 31/01 and 31/02 (2026-12-31, eight and twelve threads) are the RTL with the AXI priority and the 8-entry wait
  buffer, and then with the wait buffer's shallower replay pick. 31/01 was stopped in detailed routing, since its
  global routes missed at the pending SRAM's address through that pick. See ``layout_0546b9b.rst``.
- 09:18 was not followed by ``make part-check``. Its worst paths start at the pin ``core_rst_n`` (7 stages,
  584 ps of cells into the synchronous resets), which still has no register in the partition.

Top (``ipte``)
--------------

=====  ==========================================  ==================  ========  ========  =========  ========  =====  ===============================
run    RTL and partition views                     stage reached       WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC    cells of its own / placed
=====  ==========================================  ==================  ========  ========  =========  ========  =====  ===============================
06:40  top RTL of 06:40, partition of 05:58        detailed placement  -414      -8.1      +0.8       not run   --     33,600 / --
07:05  top RTL of 07:05, partition of 06:49        detailed placement  -514.3    -7.9      +0.3       not run   --     33,613 / 73,641
08:08  top RTL of 07:45, partition of 08:00        detailed placement  -465.9    -5.9      +1.2       not run   --     34,336 / 71,640
08:55  top RTL of 07:45, partition of 08:46        detailed placement  -415.8    -5.1      +1.2       not run   --     34,336 / 71,255
11:59  commit 57abca3, partition of 11:22          detailed placement  -130.7    -9.5      +0.3       not run   --     34,411 / --
15:24  commit 5158614, partition of the same run   late repair         -17.2     -0.035    +0.7       not run   --     36,571 / 91,841
25/04  commit 5158614, partition views of 25/02     clock tree          -201.8    -30.1     +4.1       stopped   --     36,571 / 83,656
25/09  scan in bands, partition views of 25/07      clock tree          -54.1     -5.5      -3.9       stopped   --     36,571 / --
25/10  commit 253395b, partition views of 25/08     clock tree          -59.8     -9.5      +5.2       695,990   --     36,571 / 52,234
25/12  strip 48, channels 12.96, views of 25/11     clock tree          -115.2    -37.0     +2.7       189,932   --     36,543 / --
25/13  channels without cells, views of 25/11       clock tree          -43.0     -1.15     +7.5       696,609   --     36,543 / --
25/14  strip 76, M7 open (f821528), views 25/11     global route        -283.5    -53.5     -52.4      0         --     36,543 / 58,475
25/16  registers kept, views of routed 25/15       GDS                 -452.8    -126.1    -98.6      0         3      37,020 / 60,701
26/01  RTL stages, grid of 45c63cf, views 25/15     global route        -132.5    -7.07     +7.6       0         --     41,334 / --
26/02  RTL stages, grid of 496b8c5, views 25/15     global route        -80.0     -3.02     +8.5       0         --     41,334 / --
26/03  second RTL round, scratch, 4 threads         global route        -61.3     -3.72     +8.8       0         --     41,036 / --
26/04  second RTL round (cfcde73), views 25/15      global route        -61.3     -3.68     +7.3       0         --     41,036 / --
26/05  trunk routed alone, routes read back          global route        -69.7     -5.83     -3.4       0         --     41,036 / --
26/06  trunk routed alone, its guides only           GDS                 -259.7    -34.78    -52.8      0         5      41,036 / 79,677
28/01  channels 6.048, M9 2.0 (fb90bb0), 4 thr.     global route        -48.5     -1.50     +1.2       0         --     41,036 / --
28/04  copies, leaf order, slew limit, scratch      global route        -136.9    -0.89     -14.7      0         --     41,036 / --
28/06  RTL of cb5064d, views of 28/05              global route        -50.1     -0.38     -49.6      0         --     47,882 / --
28/09  RTL of cb5064d, views of 28/08              global route        --        --        --         --        --     -- / --
29/01  28/09's tree, views of 29/02                global route        -120.7    -1.97     -51.9      0         --     -- / --
29/S1  29/01's tree, rounds route every net        global route        -127.1    -7.41     -49.0      0         --     -- / --
29/04  RTL of acb74bc, views of 29/03              GDS                 -138.0    -0.77     -52.3      0         0      47,882 / 88,683
=====  ==========================================  ==================  ========  ========  =========  ========  =====  ===============================

- 25/04 (2026-12-25, 04:14) is the top on the partition's tree-stage views, with the trunk from the corner entry.
  Its global route was tried in scratch builds only and stopped (3.4 million of overflow at the first pass). The
  placed count leaves out taps. See ``top_clock_and_route.rst``.
- 25/09 and 25/10 (2026-12-25, 09:40 and 10:23) have the scan chains in bands and the scan data pins timed with
  the whole cycle inside in functional mode (since raised to 100 ps outside, not yet run). The overflow of 25/10 is its first pass, from a scratch copy of its
  tree; 25/09's scratch global route ran 30 extra iterations without converging. See ``top_clock_and_route.rst``.

- 25/12 to 25/14 (2026-12-25, 13:31 to 16:16) are the floorplan changes of ``top_routing_room.rst``; their overflow
  is the first pass of global routing, 25/12's and 25/13's from scratch copies of their tree stage, and 25/14's
  the final count of its stage ``5_1_route_global`` after 7 extra iterations. The tree stage of 25/14 stood at
  -7.4 ps (TNS -0.09 ns, hold +1.3 ps); its placed count is the tree stage's, from ``scripts/targets.py``. Its
  timing is that of the global routes with no repair on them: the first try of the stage was stopped after 50
  minutes inside the electrical repair, and the stage was run again with ``SKIP_ROUTE_REPAIR`` (the repair is left
  to the routed database). Its detailed route (``5_2_route_detail``, from 16:50 at 8 threads) had 40,002
  violations after the first iteration (75 minutes) and 1,295 after the thirteenth (at 19:11, about 8 minutes an
  iteration), mostly end-of-line keep-out, shorts and spacing on M2 to M4; it was still running when the session
  ended, so the top has no routed database yet. Run again from the same global routes on 2026-12-25 from 19:53,
  it reached 1,083 violations after its 15th iteration and was stopped at 22:27: from the tenth iteration on each
  ran on about one thread and took longer (``first_full_pass.rst``).
- 25/16 (2026-12-25, 22:49 to 23:07) keeps every register in synthesis, is built on the views of the routed
  partition of run 25/15, estimates signal wires by the layers that 25/14's detailed route used, and places at a
  density of 40%. After the tree: -22.4 ps (TNS -0.59 ns), hold +5.6 ps, insertion 669.9 ps, skew across the
  hierarchy 98.4 ps. Its figures in the table are from its global routes with no repair; its placed count is the
  tree stage's. Its detailed route, from 23:52, had 427 violations after 12 iterations (against 1,730 for 25/14)
  when the session ended. Started again on 2026-12-26 at 02:04, it repeated those iterations exactly and came
  down to one violation after 46, its later iterations taking up to 44 minutes each; the IR drop of both levels
  was measured on its global routes. Routed again on 2026-12-26 from 08:45 with the router's limit of 42
  iterations, it ended with 3 violations and went on to GDS; its figures in the table are now those of its
  extracted wires at the repair stage, which only reports at the top. See ``first_full_pass.rst`` and, for the
  causes of its timing, ``top_global_route_timing.rst``.

- 26/01 (2026-12-26, 15:15 to 17:00 to global routing, commit 45c63cf at 8 threads) has the register stages of
  commit 30dfbc6 and the wide M8 and M9 straps, with the core grid 0.5 um from every partition edge. After the tree:
  -0.8 ps (TNS -0.003 ns), hold +5.3 ps. Global routes: -246.6 ps before repair, -132.5 ps (TNS -7.07 ns, hold
  +7.6 ps) after three rounds, no overflow after 9 extra iterations, no antenna violation; the rounds inserted
  6,570 hold buffers in their first round (3,736 hold endpoints, mostly scan paths), against 2,920 in the trial of
  run 25/16. Its detailed route, from 17:03, had 45,576 violations after the first iteration (29 minutes, against
  35,319 in 21 minutes for 25/16), 1,336 after the 13th and 1,081 after the 15th (at about 10 minutes an
  iteration, few threads busy), and was stopped at 19:33: at that rate it would not have ended within the
  session. Its grid also let the core's M6 straps reach 0.35 um into each partition's east edge (134 shapes),
  fixed in commit 496b8c5, so the top is built again from its grid stage on that commit. See
  ``top_global_route_timing.rst``.

- 26/02 (2026-12-26, 19:35 to 21:05, commit 496b8c5's flow, at 8 threads in ``make``) is the top on the halo fix
  of the grid: the core grid keeps 1 um on the partitions' east, west and north edges. After the tree it matches
  26/01 (-0.8 ps, hold +5.3 ps). Global routes: -210.5 ps before repair, then -111.6, -96.6 and -80.0 ps (TNS
  -3.02 ns, hold +8.5 ps) after the three rounds, no overflow after 9 extra iterations, no antenna violation,
  4,826 hold buffers. Its first try of the global route stage was stopped by the out-of-memory killer while CI ran
  beside it, and the stage was run again. Its detailed route (from 21:39, 8 threads) went as 26/01's: 45,551
  violations after the first iteration, 849 after the 13th, 657 after the 15th and 16th, and 2,729 after the
  17th, from the 10th on at 10 to 20 minutes an iteration on about one thread. It was stopped at 01:00. Nearly
  all misses were on M2 to M4 and their vias (end-of-line keep-out, shorts, spacing, V3 and V4 cut spacing).

- 26/03 (2026-12-26, 22:30 to 23:52, in a scratch checkout at 4 threads, so not the flow's own run) has the second
  round of register stages at the top (doc/plan.rst, RTL freeze) on 26/02's flow and grid. After the tree: +3.4 ps
  (TNS 0.0), hold -10.1 ps on scan paths. Global routes: -149.0 ps (TNS -9.68 ns, hold -60.0 ps) before repair,
  then -72.6, -56.5 and -61.3 ps (TNS -3.72 ns, hold +8.8 ps) after the three rounds, no overflow after 9 extra
  iterations, no antenna violation. See ``top_global_route_timing.rst``.

- 26/04 (2026-12-27, from 01:01, commit cfcde73 at 8 threads in ``make``) is the second RTL round in the flow's
  own build. Up to global routing it repeats 26/03 to the picosecond: after the tree +3.4 ps, hold -10.1 ps;
  global routes -149.0 ps (TNS -9.39 ns, hold -60.0 ps), then -72.6, -93.1 and -61.3 ps (TNS -3.68 ns, hold +7.3
  ps) after the three rounds, 5,445 hold buffers in the first round, no overflow. It was global-routed with the
  change of commit 2951407, which was meant to keep clock nets under 40 um off M6 and M7 and did not (see
  ``top_global_route_timing.rst``). Its detailed route started at 02:20 and was stopped at 03:00 after its first
  iteration (48,466 violations), to leave the machine's memory to a CI run; on the same clock layers it was not
  expected to converge.

- 26/05 (2026-12-27, 05:05 to 05:54, commits 1e92b6d at 8 threads in ``make``, from 26/04's tree stage) routes the
  trunk's 49 nets alone on M6 and M7 (stage ``4_2_trunk_route``) and the other clock nets on M4 to M7, and read the
  trunk's routes back into global routing before repair. Its detailed route began with 83,171 violations and was
  stopped in its second iteration (68,773). See ``top_global_route_timing.rst``.
- 26/06 (2026-12-27, from 07:05, commit 9f22ca7 at 8 threads in ``make``) takes only the trunk's guides, after
  repair. Its global routes read -60.1 ps (TNS -2.07 ns, hold -23.7 ps), with 21,226 hold buffers. A first
  detailed route from 07:55 came down to 104 violations after iteration 21 and was stopped unsaved at the end of
  a session (``top_global_route_timing.rst``). The second, from the saved global routes at commit dd2a10c (same
  stage key), repeated it count for count and ended after 42 iterations with 5 violations at 15:36; extraction,
  final stage and GDS followed by 15:43. The figures in the table are on the extracted wires (no repair at the
  top after routing), and the placed count is sign-off's, with the hold buffers. Its whole sign-off run is below;
  see ``top_run_26_06.rst``.
- 28/01 (2026-12-28, 05:15 to 06:36, commit fb90bb0 at 4 threads in ``make``, on the views of the partition's
  run of that morning) is the first top with 6.048 um column channels and 2.0 um M9 straps. After the tree
  +12.8 ps, hold -28.5 ps; global routes -307.1 ps (TNS -8.83 ns, hold -89.2 ps) before repair and -48.5 ps
  after the three rounds, with 23,312 hold buffers. 28/02 to 28/04 are scratch trials on its inputs (register
  copies moved toward their loads, scan chains ordered by clock leaf, a design-wide slew limit); none is in the
  flow. See ``top_closure_trials.rst``.
- 28/06 (2026-12-28, 17:26 to 19:09, commit d27850b, 8 threads, on the views of partition run 28/05) is the
  first top of the RTL of commit cb5064d. Its global route crashed in setup repair (signal 11 in
  ``removeNet`` from ``UnbufferMove``) and was run again with ``-skip_buffer_removal`` at the top (commit 8f79445):
  -50.1 ps (TNS -0.38 ns), hold -49.6 ps on three ``cpu_resp`` inputs, 7,778 hold buffers, no overflow. See
  ``layout_cb5064d.rst``.
- 28/09 (2026-12-28, from 22:52, commit f0b3c85) was stopped in its second repair round on the global routes after
  2.5 h in the incremental route (``layout_cb5064d.rst``). 29/01 (2026-12-29, 05:07 to 08:06, 8 threads) ran that
  stage again from 28/09's tree on partition run 29/02's views with two rounds; it took 3 h, its second round lost
  25 ps, and it saved its database but ended with an error after the save, so it has no stage key. 29/S1 is a
  scratch run of the stage from the same tree at 4 threads with the rounds routing every net again (57 minutes); the
  same stage as committed repeated its figures. See ``top_route_rounds.rst``.
- 29/04 (2026-12-29 21:52 to 2026-12-30 02:37, 10 threads) is the first top of the RTL of acb74bc routed to GDS, on
  partition run 29/03's views and merged with run 30/01's GDS. Its figures are sign-off's after 1,249 threshold
  swaps; its routed database read -246.0 ps before them. See ``top_run_29_04.rst``.

Sign-off runs
-------------

Whole runs of ``signoff run signoff/ipte_part.toml`` on the routed partition of runs 25/08, 25/11 and 25/15
(2026-12-25). The first found four faults of the project's own files (``part_bank_and_pins.rst``); the later ones
recorded their figures in ``signoff.csv`` (``--record``), the last of them on run 25/15, which passes.

==========  ==============================  ====================================================================
run         verdict                         failed (all other checks passed)
==========  ==============================  ====================================================================
11:05       SIGNOFF FAIL (-j 8, 35 min)     structure (``fill_err`` unread), electrical (34 pins over 0.32 ns),
                                            slack (setup -34.3 ps), ir (3.19%, stale feed points), rtl, record
11:50       SIGNOFF FAIL (-j 10, 23 min)    electrical, slack, rtl; ir passes at 0.366% (2.56 mV) against 0.6%;
                                            drc, lvs, routing, equiv, gatesim (24 of 24), bench (15 of 15),
                                            coverage, mutants, crossings and clocks pass
15:27       SIGNOFF OPEN (-j 8, 26 min)     run 25/11: every failing item is pending: slack (-12.8 ps, 22
                                            endpoints), electrical (1 pin, 0.367 ns), rtl (2,995 registers not
                                            shown equal); ir passes at 0.352% (2.47 mV); 24 checks pass
21:59       SIGNOFF FAIL (-j 8, 24 min)     run 25/15: rtl and electrical pass, so their pending rows failed as
                                            stale; slack open (hold -2.1 ps on one scan port path); 24 pass
22:33       SIGNOFF OPEN (-j 6, 32 min)     run 25/15 with the rows updated: 26 checks pass; slack open (hold
                                            -2.1 ps, setup +2.57 ps); ir 0.348% (2.43 mV); recorded
00:14       SIGNOFF PASS (-j 7, 28 min)     run 25/15 after the hold swap in its repair stage: 27 checks pass
                                            (setup +2.57 ps, hold +1.2 ps, ir 0.348%); recorded
17:25       SIGNOFF FAIL (-j 4, 56 min)     run 25/15 on 2026-12-26, commit 45c63cf: 26 checks pass, drc among
                                            them; ir stopped on a feed point that lay on no VSS wire of the
                                            partition (a via of the top's grid straddling its edge, see run 26/01);
                                            recorded. With the feed points of commit 496b8c5, ``--only ir``
                                            passes at 0.348% (2.43 mV)
21:39       SIGNOFF PASS (-j 4, 57 min)     run 25/15 on 2026-12-26, commit 2a31c4c (the bench with its new cases,
                                            the feed points of commit 496b8c5): 27 checks pass (setup +2.57 ps,
                                            hold +1.2 ps, ir 0.348% and 0.314%, bench 15 of 15, gatesim 24 of
                                            24, mutants 96.7% and 95%, coverage 99.66% and 99.57%); recorded
19:11       SIGNOFF FAIL (-j 8, 46 min)     run 28/07 on 2026-12-28, commit 367381c: 22 checks pass (setup
                                            +0.06 ps, hold +8.7 ps, ir 0.31% and 0.33%, gatesim on both
                                            netlists, bench 15 of 15, mutants 96.7% and 95%, coverage 99.67%
                                            and 99.58%); electrical (45 SE pins), drc and lvs fail, gatesim
                                            only on its stale pending row, and routing's rules step was killed
                                            for memory beside a CI dry run; recorded. The final stage had
                                            extracted before writing the database and the DEF, which dropped the
                                            router's patch wires: run alone, routing failed on 21,670 M2
                                            minimum-area and 8,521 corner-spacing markers
20:25       SIGNOFF FAIL (-j 10, 25 min)    run 28/07 with the swaps made before the database is written (commit
                                            db98311): 24 checks pass (routing, slack +0.06 ps and hold +8.7 ps,
                                            gatesim, mutants 96.7% and 95%, ir 0.33%); drc and lvs fail only on
                                            the pending rows of the run before, now removed; electrical open on
                                            its pending row (45 SE pins); recorded
22:50       SIGNOFF FAIL (-j 6, 37 min)     run 28/08 (commit f0b3c85): 26 checks pass; electrical fails only on
                                            the stale pending row of run 28/07, since removed; recorded
23:41       SIGNOFF PASS (-j 6, 41 min)     run 28/08 (commit f0b3c85): 27 checks pass (setup +3.3 ps, hold +0.6
                                            ps at SS, ir 0.33%, gatesim 24 of 24, bench 15 of 15, mutants 96.7%
                                            and 95%, coverage 99.67% and 99.58%); recorded
==========  ==============================  ====================================================================

The top's first whole run on a routed database, on run 25/16 (2026-12-26, 12:47, -j 6, after three starts
stopped by the out-of-memory killer), has no verdict: it was stopped at 14:01, when its drc check had checked 313 of
790 windows (335,213 items in their reports, mostly via widths against their metal). Of the checks that had ended, 18 passed (lvs, power, gatesim 24 of 24, bench 16 of 16,
mutants and coverage among them), and structure, crossings, slack, electrical, clocks, rtl, ir and routing failed
(``first_full_pass.rst``). The entries for structure and crossings have been added since and pass in a run of
those two checks on the same layout.

The top's first whole run with a verdict is on run 26/06 (2026-12-27, 15:44, commit dd2a10c, -j 10, 72 minutes,
``--record``): SIGNOFF FAIL, 20 checks pass. rtl and ir pass but for their pending rows, which still described
run 25/16; gatesim fails on the directed run from one random start (22 of 24); levels fails since the partition's
PASS predates the top's second RTL round; routing, drc (M9.W.5 on the 8.0 um M9 straps), slack, clocks and
electrical are open. See ``top_run_26_06.rst``.

Whole runs of ``signoff run`` on 2026-12-25, before either level had a routed database. Every check that reads
the final database failed with the tool's own line ``files.odb: there is no file build/ipte_part/6_final.odb``
(or ``build/ipte/6_final.odb``); the others ran.

==========  ============================  ======================================================================
level       verdict                       checks that ran and passed
==========  ============================  ======================================================================
ipte_part   SIGNOFF FAIL (-j 4, 19 min)   lock, design, size, bench (15 of 15), coverage, mutants; gatesim 12 of
                                          13 (its final-netlist item needs the database)
ipte        SIGNOFF FAIL (-j 3, 42 min)   lock, design, bench (16 of 16), coverage, mutants, goals; gatesim, size
                                          and equiv also need the routed partition's views, which do not exist yet
==========  ============================  ======================================================================

Records
-------

- ``part_size.rst``: the first synthesis at ``LINES_PER_CORE`` 8, its split by unit, and the move to 4.
- ``lines_per_core_8.rst``: the power virus at 4 to 8 lines a core, and the move back to 8.
- ``part_placement.rst``: the first placement of the partition and the later ones, logic depth on the worst paths.
- ``part_pipelined.rst``: the partition with pipelined RTL, before and after.
- ``top_placement.rst``: the top's placement and its reset distribution paths.
- ``part_routing_room.rst``: the partition's global routing on three dies, where its overflow lies, the placement
  trials, and the partition's clock tree.
- ``top_clock_and_route.rst``: the top's pin access on the partitions, its trunk and clock tree, and its global
  routing trials. ``ipte_top_clock_tree.png`` is its tree-stage database, and ``ipte_route_demand.png`` the
  first pass of run 25/10's global route, drawn by ``scripts/route_demand.py``; ``ipte_route_demand_25_14.png``
  is the converged global route of run 25/14, and ``ipte_placed.png`` its placement.
- ``first_full_pass.rst``: partition run 25/15 to GDS and its sign-off, the RTL check fixed in synthesis, the repair
  stage kept off a routed database that meets its limits, the top's detailed route that did not converge, and top
  run 25/16 to global routing with every register kept, its detailed route to one violation, and the power
  sources at the bumps. ``ipte_route_demand_25_16.png`` draws 25/16's guides; ``ipte_ir_vdd_25_16.png`` and
  ``ipte_ir_vdd_25_16_bump_centres.png`` are the top's VDD drop on its global routes with the bumps fed under
  their pads and at their centres.
- ``top_global_route_timing.rst``: the causes of run 25/16's timing on its global routes (the trunk's runs on M4,
  the AXI read pins at the east end, no repair after the tree) and the scratch trials of the fixes, which are in
  the flow for the next top run.
- ``layout_cb5064d.rst``: partition runs 28/05, 28/07 and 28/08 and top run 28/06 on the RTL of commit cb5064d,
  the threshold swaps, the scan enable at the clock gates, and the partition's whole sign-off runs on 28/07 and
  28/08.
- ``top_run_26_06.rst``: top run 26/06, the first top of the frozen RTL routed to the end, its extracted timing,
  its whole sign-off run and the project's checks on it, and the scratch trials for the next run.
  ``ipte_routed.png`` is now its routed top, fill left out.
- ``routed_repair.rst``: the repair stage on the routed database, its first try, its result on run 25/11, and a
  route of the changed nets only that did not come clean.
- ``top_routing_room.rst``: where the top's routing demand went, the column channels without cells, the partitions
  open on M7 for global routing, and the converged global route of run 25/14.
- ``scan_chain_order.rst``: scan chains over unplaced rows as the cause of most of the routing demand, and the
  chains in bands.
- ``part_bank_and_pins.rst``: the partition's global routes on the banded chains, the fill bus across the SRAM
  bank, and the bank at the east edge with one span of south pins. ``ipte_part_routed.png`` is now the routed
  partition of run 28/08 (``scripts/layout_picture.py``, fill cells left out).

Pictures of the placed levels, made by ``scripts/layout_picture.py`` as ``make pictures`` does:
``ipte_part_placed.png`` (partition of run 25/02) and ``ipte_placed.png`` (top of run 25/14) (cells green, flops
yellow, macros blue, signal pins red).
