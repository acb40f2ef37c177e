Top run 26/06 to GDS
====================

Run 26/06 is the first top of the frozen RTL (commit cfcde73) routed to the end. Its stages through global routing
were made at commit 9f22ca7 on 2026-12-27 (stage ``5_1_route_global`` ended at 07:43). Its detailed route was
stopped unsaved after iteration 21 that morning, and was made again from the saved global routes at commit dd2a10c,
whose keys for that stage are the same, with ``make -o part-synth -o part-views top-final FLOW_THREADS=8`` from
11:46. Extraction, the report-only repair stage, the final stage and the GDS merge with partition run 25/15 followed
by 15:43. The partition's views are those of run 25/15.

Detailed route
--------------

The second route repeated the stopped one count for count through iteration 21 (the router is deterministic at a
fixed thread count), and then went on to its limit of 42 iterations:

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
iteration  0       2       6       10     13     16     21     24     29     33     37     42
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
run 25/16  35,319  9,345   1,599   489    262    128    11     --     --     --     --     3
run 26/06  45,442  15,334  1,791   614    375    238    104    55     16     14     7      5
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

It took 3 hours 52 minutes (13,935 s; 14.5 hours of CPU; peak 13.1 GB). The last iterations took about 3 minutes
each, against 8 to 11 around iteration 15. The five violations left stand in one spot of the register file's area,
at (275.3, 45.5) um: four end-of-line rules on M2 between nets ``_04516_`` and ``net29495``, and one M3 spacing
between ``_20584_`` and VSS at (276.8, 45.9) um. The routed top has 1,934,600 um of wire (M7 528 mm, M3 and M4
362 mm each, M2 289 mm, M6 250 mm, M5 143 mm), 977,214 vias and no antenna violation.

Timing on the extracted wires
-----------------------------

The repair stage is off at the top (``SKIP_ECO_REPAIR``), so the final database is the routed one:

===================================  ==========  =========  =========
run and stage                        WNS (ps)    TNS (ns)   hold (ps)
===================================  ==========  =========  =========
26/06, global routes after repair    -60.1       -2.07      -23.7
26/06, extracted (5_4_eco, 6_final)  -259.7      -34.78     -52.8
25/16, extracted                     -452.8      -126.1     -98.6
===================================  ==========  =========  =========

The worst setup class is the write gather's column 3: its select copies (``pair_select``) stand beside the arbiter
at x = 355 to 373 um, and their nets run to the column's held registers at x = 491 to 571 um through buffer trees
of fanout 74 and 77. On the extracted wires those branches carry 100 to 120 ps of wire delay each and arrive with
305 to 365 ps of slew, and the held register's ``OAI22x1`` gate drives 22 fF at 415 ps of slew::

    700.77 ^ u_axi_write.g_column[3].pair_select[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   1055.57 v place30375/Y (BUFx10_ASAP7_75t_L)          fanout 74
   1249.25 v place30373/Y (BUFx10_ASAP7_75t_L)          fanout 77, 119.5 ps of wire to the next pin
   1640.50 ^ _43318_/Y (OAI22x1_ASAP7_75t_R)            415.4 ps slew, 271.8 ps
   1729.88 ^ u_axi_write.g_column[3].held[33]$_DFF_P_/D
   -259.74   slack (VIOLATED)

On the global routes the same class was not among the ten worst endpoints, so the global routes' estimate of these
long branches was far too short. Hold misses by up to 52.8 ps inside the CPU interface's ports (``shown_id`` to
``recent_id``), between registers on different leaves of the tree. 3,368 pins are over the 0.32 ns slew limit at SS
(worst 1.219 ns on ``wire49931/A``), where each repair round on the global routes found 197 to 243 slew
violations with its margin.

Sign-off run
------------

``signoff run signoff/ipte.toml -j 10 --record`` on the routed top (15:44 to 16:56, 72 minutes, 22.4 GB at its
peak) ends SIGNOFF FAIL: 20 checks pass, and gatesim, rtl, ir and levels fail, with routing, drc, slack, clocks and
electrical open on rows of signoff/pending that still described run 25/16. Its 24 figures are in runs/signoff.csv.

===========  =============  ==============================================================================
check        result         items and figures
===========  =============  ==============================================================================
rtl          fail           every item but the pending row passes: the netlist matches the RTL since
                            commit 30dfbc6, so the row ``ipte:rtl`` is removed
ir           fail           VDD 1.21% (8.49 mV at u_part_4), VSS 0.93% (6.54 mV) at the virus power, at
                            most 1.8%; the grid of commit 496b8c5 meets the limit, so ``ipte:ir`` is removed
gatesim      fail           22 of 24: the directed run fails from the second random start on the
                            synthesised and the final netlists (see below)
levels       fail           the partition's PASS of 2026-12-26 21:39 predates the top's RTL changes of the
                            second register round, which its report lists among its inputs
drc          open           66 markers of M9.W.5, M9 at most 2.0 um wide, on the top's 8.0 um M9 straps
                            (790 of 3,948 windows drawn)
routing      open           the router's 5 violations at (275.3, 45.5) um
slack        open           setup -259.7 ps (SS) and -42.9 ps (TT), hold -52.8 ps (FF), output setup
                            -31.0 ps, output hold -5.6 ps, removal -24.1 ps in shift mode
clocks       open           port registers 63.5 to 77.8 ps about their mean (at most 50 ps), 104 clock
                            pins over 60 ps of slew at TT (worst 94.3 ps)
electrical   open           3,368 pins over 0.32 ns of slew at SS
power        pass           403.9 mW on the workload at TT, 360.5 mW of it in the SRAMs
lvs          pass           every pin and port on its net (metal traced to the cells' pins)
mutants      pass           96.7% of 30 (93.3% by the bench alone), control 95% of 20; survivors 17
                            (``select_near`` reset by ``write_stage``) and 104 (``abort[0]`` in the
                            scanner); the proofs of survivors were stopped by the memory limit
===========  =============  ==============================================================================

The other passing checks are lock, design, bench (16 of 16), coverage (lines 99.78%, branches 99.56%), size,
equiv, structure, crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions and goals.

The M9 straps were widened to 8.0 um after run 25/16, when sign-off read 19 mV at the partitions' landings with
1.6 um straps. The deck's M9.W.5 caps a wire at 2.0 um. The grid's analysis in OpenROAD does not know the rule, and this is
the first drc check to end on a top with the wide straps. The fix is several straps of at most 2.0 um in place of each wide one, with the same metal, in the
next run's grid.

The directed run's failure from a random start
----------------------------------------------

The failing case is the bench's check that a set whose fill has returned is not held behind the sets that wait
for another line::

    ERROR cycle 11845: a set whose fill has returned passes the sets waiting for another line: core 6 not
    offered ID 2223 within 400 cycles while the fill of core 2 chunk 8 was held

The RTL bench fails in the same way when it is started from the same random state (``+verilator+rand+reset+2
+verilator+seed+2``, built with ``--x-initial unique``), and passes from starts 1 and 3 and without a random
start, so the failure is not a synthesis or layout effect. The bench's own runs start without random state, which
is why the bench check passes.

The cause is in the bench. With seed 2 the run fails from a zero start as well, and so do seeds 7 and 8 of 1 to
24; a random start only decides whether the bench's clocks make an edge at time 0, which shifts its random
stream. The case empties core 6 with clears and then waits for 20 cycles without memory traffic before it holds
the fills, but clears that hit make no traffic, and some were still queued. One of them missed, its fill was
held, and with core 2's sets the wait buffer's four entries filled, so core 6's set waited behind the queue head,
as the plan's pending-cache rules require (the queue head waits while the wait buffer is full). A drain of 100
such cycles in that step passes from starts 1 to 3, from a zero start with seeds 1 to 24 and from all ones in a
scratch build, and the other twelve bench runs still pass; it lengthens the directed run to about 65,000 of its
70,000-cycle watchdog. It is not yet in the bench.

Project checks
--------------

On the final layouts of run 26/06 and partition run 25/15:

==========================================  =========================================================================
check                                       result
==========================================  =========================================================================
``make targets``                            pass: utilisation 36.7% (partition) and 10.5% (top outside the
                                            partitions), SLVT 10.8%, 2.8% and 9.7% over 567,781 cells
``make scan-shift SCAN_STAGE=6_final``      pass: 20 chains through both levels, 15,610 of 15,610 scan flops of the
                                            top and 7,255 of 7,255 in each partition
``make flat-timing``                        fail, 20 items (table below)
==========================================  =========================================================================

=====================================  ==================  ==================  ===============
flat timing, functional mode           SS                  FF                  limit
=====================================  ==================  ==================  ===============
setup WNS (across a partition edge)    -259.7 (-154.2) ps  +79.7 (+113.8) ps   0
hold WNS (across a partition edge)     -49.8 (-13.6) ps    -52.8 (-50.5) ps    0
insertion, latest register             717.9 ps            495.3 ps            at most 595 ps
skew within a partition                55.2 ps             35.5 ps             at most 80 ps
skew across the hierarchy              181.9 ps            141.4 ps            at most 100 ps
drivers with parasitics (top)          99.60%              99.60%              at least 99.9%
=====================================  ==================  ==================  ===============

Run 25/16 read 770.3 ps of insertion and 229.9 ps of skew across the hierarchy at SS with its trunk on M4. The
latest register is now one of the write gather's (``u_axi_write.g_column[1].held[145]``), behind a chain of up to
17 delay cells that the tree adds ahead of a tap to bring the top's registers to the partitions' latency.

Trials for the next run
-----------------------

Three changes were tried in scratch copies of the flow, from run 26/06's inputs to global routing with its three
repair rounds, at 4 threads (so not exactly repeatable at the flow's 8):

- Kept register copies moved toward their loads after global placement. Each copy's output also reaches gates
  beside its source, so wire length does not pull it away, and timing-driven placement never weights these nets
  since they have 129 to 154 ps of slack on placement estimates. A step after global placement moves each copy
  along its loads' centroid until the two sides' slack would balance once routed. Routability-driven placement
  gives the register file's area room (23.3% of cell area after global placement against 30.8%); padding by
  instance and a partial blockage were not taken up by the global placer.
- Scan chains ordered again after the tree, in tiles by clock tree and then leaf, with each chain keeping its ends
  and its length within that of the stitched chain. Hold buffers on the global routes fall from 21,226 to 13,398.
  An earlier order that doubled the south strip's chain lengths lost setup through congestion on the partition
  inputs' nets.
- A design-wide slew limit of 320 ps in both modes' SDC. The partition views carry no limit on their input pins,
  and on the global routes 34 to 42 of them stood above 320 ps, up to 2.1 ns in one trial. A limit on data paths
  only (``-data_path``) was not taken up by repair. The design-wide limit equals the Liberty limit of every kit
  cell's pins, so it adds a limit only at the partitions' pins.

====================================  ====================  ====================  ====================
global routes after three rounds      run 26/06             scan order only       all three
====================================  ====================  ====================  ====================
setup WNS / TNS                       -60.1 ps / -2.07 ns   -59.4 ps / -0.99 ns   -42.5 ps / -0.41 ns
hold WNS                              -23.7 ps              -26.2 ps              -38.4 ps
hold buffers                          21,226                13,398                12,998
cell share, register file area        45.8%                 --                    33.2%
overflow                              0                     0                     0
====================================  ====================  ====================  ====================

The combined trial's worst setup paths are clock-gating checks in the ingress skid (-42.6 ps, its enable from a
register behind its own gate) and one select copy of column 0 (-34.5 ps); its worst hold paths are the
``cpu_resp`` inputs of cores 56 to 63, whose registers are clocked about 156 ps after the reference at FF. None
of the trials was routed in detail.

Not run or not known
--------------------

- No repair on the routed database at the top; the global routes' estimate of the write gather's branches was far
  too short, and the extracted setup is 200 ps worse.
- The sign-off run was not repeated with the pending rows brought up to date, so its verdict stays FAIL. The
  partition's whole run was started again on the present RTL for the levels check (17:08, -j 10), and its coverage
  check ended in an error (``test=latency`` without a verdict after 20 minutes) while the machine ran short of
  memory; it has to be made again with the machine to itself. That run (SIGNOFF FAIL, 25 checks pass) also
  failed gatesim on the same directed run from the same random start, on the partition's own netlists, which had
  passed on commit 2a31c4c; its figures replace the partition's in ``signoff.csv`` (the bench's figures moved with
  the present RTL and bench, for example the flush bound from 490 to 465 cycles).
- Why 0.40% of the top's drivers have no parasitics in the flat timing is not traced.
- ``make ir-drop`` (both levels' drop added, at 1.25 times the virus power, and at the clock buffers) was not
  run on these final layouts: it was stopped while building its gate-level simulation for the activity (19 GB)
  beside the partition's sign-off run, to leave that run its memory.
- The bench's longer drain was run in a scratch build only; neither level's gatesim check has run with it.
