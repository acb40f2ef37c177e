First full pass
===============

This record covers partition run 25/15, made to GDS and signed off whole, the detailed route of top run 25/14, which
did not converge, and top run 25/16, which takes the fixes that both called for. Every figure names its run; the
runs were made with ``make`` at 8 threads on 2026-12-25.

Partition run 25/15 (19:59 to 21:59)
------------------------------------

Synthesis with memories as registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL check of run 25/11 left 2,995 registers not shown equal to the RTL. Its netlist named the flops of the
unpacked arrays by memory word: Yosys's coarse pass (``memory_share``, ``opt_mem_widen``) merged the words of
``u_accepts.ahead`` (eight words of 4 bits) into two of 16, and ``memory_map`` named each flop by the wide word,
so the check found no partner for them, nor for the registers that read them. ``flow/common/synth.tcl`` wraps the
flow's synthesis script and maps every unpacked array to registers before the coarse pass, without merging ports or
widening words; each flop then keeps the element's name (``u_accepts.ahead[0][0]`` and so on).

In a scratch run (synthesis and floorplan of the partition, then ``signoff run --only rtl`` on that floorplan
database), the RTL check passed: 7 of 7 items, every register paired, 4 of 22,869 compare points resting on 20,000
random cycles (``u_waitbuf.entry_older``). Synthesis took 3 minutes and gave 58,346 cells (57,879 before).

The wrapper later gained ``SYNTH_KEEP_REGISTERS``, which the partition does not set; a synthesis of the partition
with the committed script wrote a netlist byte for byte equal to run 25/15's.

Stages
~~~~~~

======================  ==========  =========  =========  ===================================================
stage                   WNS (ps)    TNS (ns)   hold (ps)  note
======================  ==========  =========  =========  ===================================================
3_4_place_detail        +1.3        0.0        +0.1
4_1_cts                 --          0.0        +5.8
5_1_route_global        +11.1       0.0        +10.1      -53.8 ps before repair; no overflow
5_2_route_detail        --          --         --         0 violations
5_3_extract             +2.6        0.0        +0.3       extracted wires; no slew or capacitance miss
5_4_eco                 +2.6        0.0        +0.3       kept without repair (see below)
6_final                 +2.6        0.0        +0.3       12,352 um2 of cells, 37% of the core
======================  ==========  =========  =========  ===================================================

At the final stage the clock arrives at the registers between 168.6 and 250.6 ps (82.0 ps apart, rising edge at
the slow corner, ``report_clock_latency``).

The repair stage on a routed database that meets its limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass of run 25/15 through ``5_4_eco`` repaired the routed database to the level's margins (9 slew
buffers, 80 cells resized, 63 hold buffers, 153 cells changed in all) and then routed every net again, as the stage
did in run 25/11. Its final stage read -47.3 ps (TNS -6.34 ns, hold +9.7 ps), where the routed database had met
setup (+2.6 ps), hold (+0.3 ps), slew and capacitance before the repair. The new route of every net moves timing by
tens of picoseconds either way (run 25/11: 33 ps lost). The stage now keeps a routed database that meets setup,
hold, slew and capacitance on its extracted wires, and repairs only one that misses; the final stage above is from
that rule (``eco: the routed database meets its limits, kept without repair``).

Sign-off
~~~~~~~~

``signoff run signoff/ipte_part.toml -j 8 --record`` (21:59, 24 minutes) passed 24 checks; the RTL check now
passes (7 of 8 items; the eighth was the stale pending row), and so does electrical, so both rows were taken off
``signoff/pending``. It read setup +2.57 ps, and hold -2.1 ps on one port path in func and shift at FF: ``scan_in[1]``
to the SI pin of ``u_spill.entry_prio[244][2]``, whose input budget counts from the mean clock arrival (0.127 ns)
while that flop's clock comes at 0.149 ns. The flow read +0.3 ps of hold on the same database. The row
``ipte_part:slack`` now carries that figure. IR drop: VDD 0.348% (2.43 mV at ``clkload7``), VSS 0.314%, against
0.6%. Mutants: 90% of 30 and 90% of 20 in control; besides survivors 10, 19 and 23 of earlier runs, 106
(``ipte_part_bist.sv:111``, the last element's compare stuck at 0 as the condition of ``draining``) and 107
(``ipte_part_spill.sv:116``, ``commit_spill`` inverted) survive on this netlist and have no better test yet.
Coverage: 99.66% of lines and 99.57% of branches.

The whole run was repeated once the pending rows were updated (22:33, SIGNOFF OPEN: 26 checks pass, slack open on
that hold miss), and again after the fix below (see ``README.rst``, sign-off runs).

A scratch repair of that hold miss on the routed database (extracted wires read, fill out, ``repair_timing -hold``
at a margin of 5 ps: 2 hold buffers, 4 nets touched; unchanged cells locked; the touched nets' wires destroyed;
incremental global route; ``detailed_route``) did not get through: the detailed router again assigned tracks to
every net (292,003 upright wires), as in the first try of the repair stage (``routed_repair.rst``), and grew to
15.8 GB by 10% of its first iteration, when the machine ran out of memory (a CI run and a global routing trial
were running beside it) and the session was killed.

Hold in place by a slower threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss lies on a path with one cell, the port buffer ``input9758`` (``BUFx2_ASAP7_75t_L``), and the flow read
the mean clock arrival of that port's budget 2.4 ps later than sign-off did (129.5 against 127.1 ps at FF). The
repair stage now mends hold in place where a level sets ``ECO_HOLD_MARGIN`` (the partition: 5 ps): on the worst hold
path to each endpoint with less hold than that, a buffer or inverter of LVT or SLVT that drives that path alone
becomes the same cell one threshold slower. The flavours differ only in their implant, so no wire changes, and
setup, slew and capacitance are judged again before the database is kept. On run 25/15 (00:07) it swapped
``input9758`` to ``BUFx2_ASAP7_75t_R``; the flow's worst hold went from +0.3 to +3.5 ps, setup stayed at +2.6 ps,
and the database was kept without a new route. The final stage, GDS and views were written again from it.

``signoff run signoff/ipte_part.toml -j 7 --record`` on it (00:14, 28 minutes) ended **SIGNOFF PASS**: 27 checks
pass, setup +2.57 ps in func at SS, hold +1.2 ps in func and shift at FF (the same port path), IR drop 0.348% (VDD)
and 0.314% (VSS), mutants 90% and 90% in control, coverage 99.66% of lines and 99.57% of branches. Only the
starting utilisation stays in ``signoff/pending``, for the project's floorplan check. The top's run 25/16 was built
on the views written before the swap, which differ only in the arc of ``scan_in[1]``.

Scan shift through both chains on the final netlist passed (``scripts/scan_shift.py --levels part`` on
``6_final.odb``): 3,628 and 3,627 flops, 7,255 of 7,255 scan flops on a chain.

Top run 25/14: detailed route
-----------------------------

The detailed route of run 25/14 (``5_2_route_detail``) was run again from its global routes at 19:53, at 8
threads, and stopped at 22:27 during its 16th iteration. Violations after each iteration, with each iteration's
elapsed and CPU time::

    iteration   violations   elapsed   CPU
    0           40,002       18:31     2:19:39
    1           15,469       18:39     2:22:08
    2           14,593        5:22       37:36
    3            6,456        4:55       29:45
    4            4,745        3:50       19:14
    5            4,043        3:39       14:34
    6            3,514        3:01       11:27
    7            3,304        3:03       10:49
    8            2,921        4:08       10:36
    9            2,642        7:28       12:37
    10           1,988        9:32       13:43
    11           1,730       10:34       14:53
    12           1,295       11:19       15:05
    13           1,190       16:24       17:07
    14           1,083       18:24       21:26

From the tenth iteration on, the router ran on little more than one thread, since the violations left stood in
few places, and each iteration took longer while removing about a tenth of them; at that rate it would have needed
several hours more. After the 14th iteration they were mostly end-of-line keep-out (165 on M2, 109 on M3, 202 on
M4) and shorts (134 on M2, 64 on M3, 51 on M4). The global route of run 25/14 met capacity in the AXI master's
region of the south strip (x = 275 to 400 um) only after 7 extra iterations, and that is where its cells stood at
the placer's target density of 60% (``ipte_placed.png``).

Top synthesis with every register kept
--------------------------------------

Before run 25/16, ``signoff run --only rtl`` was run on scratch floorplan databases of the top (its own
synthesis, partition views of run 25/11):

==========================================================  ==========================  ==========  ===========
synthesis                                                   registers not shown equal   RTL alone   netlist alone
==========================================================  ==========================  ==========  ===========
stock script (run 25/14's netlist, tree stage)              559 of 11,695               339         128
arrays mapped to registers                                  536 of 11,788               243         32
arrays mapped to registers, every register kept             1 of 11,944                 1           0
==========================================================  ==========================  ==========  ===========

The registers without partner were mostly the north relays' (``g_north[k].u_relay``): all four take the same
broadcast inputs (``dispatch_data``, ``fill_data``, ``fill_cfg_addr`` and so on), and synthesis merged them into one
set that drove all four north partitions, so the plan's relay beside each partition did not exist in the layout.
The per-partition copies of the read and write selects were merged the same way. With ``SYNTH_KEEP_REGISTERS`` the
wrapper marks every register as kept before synthesis optimises, so none is merged. The one register left is
``u_ring_node.result_kind[3]``, whose every assigned value is 1 and which synthesis still replaced by a constant,
so ``ring_out_data[63]`` differs from the RTL while that register holds its power-up value.

Top run 25/16 (22:49 to 23:07)
------------------------------

Run 25/16 takes four changes, each from the runs above: synthesis with every register kept (``SYNTH_KEEP_REGISTERS``),
the partition's views written from its routed database of run 25/15 (``VIEW_SOURCE = 6_final``) instead of its
tree stage, a placement estimate of signal wires weighted by the layers that run 25/14's detailed route used
(``SIGNAL_WIRE_RC`` 0.0269 and 0.184 across, 0.0221 and 0.153 upright, where upright was M7 alone before), and a
placement density of 40% instead of 60%.

======================  ==========  =========  =========  ===================================================
stage                   WNS (ps)    TNS (ns)   hold (ps)  note
======================  ==========  =========  =========  ===================================================
1_synth                 --          --         --         37,020 cells (36,543 in run 25/14)
3_3_place_repair        +0.6        0.0        +1.0       1,480 repair buffers in 479 nets
3_4_place_detail        -24.4       -0.59      +1.0
3_5_place_late          +4.7        0.0        +1.0
4_1_cts                 -22.4       -0.59      +5.6       60,701 cells without taps (``scripts/targets.py``)
5_1_route_global        -340.9      -107.1     -88.9      no repair (``SKIP_ROUTE_REPAIR``); no overflow
======================  ==========  =========  =========  ===================================================

Clock after the tree (``build/ipte/reports/4_1_cts.tree.rpt``): the partition's own tree reads 140.7 to 197.2 ps
in its routed view at the slow corner (198.2 to 280.0 ps in run 25/11's tree-stage view), the partition pins 430.8 to
462.6 ps, and the latest register 669.9 ps from the corner entry (719.5 ps in run 25/14), against 595 ps. Across
the hierarchy the registers span 571.5 to 669.9 ps, 98.4 ps of skew at the slow corner and 95.4 ps at the fast one,
against 100 ps (123.8 ps in run 25/14). These are the tree stage's figures on placement parasitics; the project's
flat timing has not run on a routed top.

Global routing ended with no overflow after 7 extra iterations, as in run 25/14, and 3,496,055 of demand
(3,425,409). ``ipte_route_demand_25_16.png`` draws its guides: the densest bins are still in the south strip under
the AXI master (x = 290 to 324 um, y = 32 to 50 um), up to 331 um of horizontal wire in a 2 um bin (348 um in run
25/14). The lower placement density spread that region little.

Timing on the global routes is no closer to the placement estimate than in run 25/14. The worst path runs from
``u_axi_read.fill_data[163]`` in the south strip to the relay register ``g_north[1].u_relay.fill_data[163]`` in the
row channel, through repair buffers that each drive up to 60 fF: one net of 59.6 fF has 230.9 ps of wire and a
699 ps slew at its far pin. Its last net runs 197 um upright from the top of the south strip to the row channel,
and global routing put it on M3 in the column channel west of ``u_part_1`` (x = 222.3 um), not on M7 over the
partition: M3 has about three times M7's resistance a micron. A check of every guide of this run found none on M1
to M6 inside a partition (2 um in from its edge), so the global routes respect the partitions' obstructions.

Its detailed route (``5_2_route_detail``, 8 threads) started at 23:52 and was still running when this record was
written (01:27); the session's stop ends it. Against run 25/14's, from the same flow on global routes of the same
overflow, it removed violations about twice as fast:

=========  ======================  ======================  ========================
iteration  run 25/16 violations    run 25/14 violations    run 25/16 elapsed (m:s)
=========  ======================  ======================  ========================
0          35,319                  40,002                  19:39
1          10,736                  15,469                  21:17
2          9,345                   14,593                  6:39
3          3,345                   6,456                   5:13
4          2,187                   4,745                   2:33
5          1,833                   4,043                   2:25
6          1,599                   3,514                   2:19
7          1,412                   3,304                   3:03
8          1,181                   2,921                   3:04
9          883                     2,642                   5:02
10         489                     1,988                   5:39
11         427                     1,730                   4:42
=========  ======================  ======================  ========================

From the ninth iteration on it too ran on little more than one thread. The lower placement density and the kept
relay registers both changed between the runs, so the table does not separate their effects.

Global routing trials on run 25/16's tree stage (scratch, not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran global routing on a copy of the tree stage with the stage's layer adjustments, then read timing on
the global routes with no repair:

=============================================================  ==========  =========  =========
trial                                                          WNS (ps)    TNS (ns)   hold (ps)
=============================================================  ==========  =========  =========
stage ``5_1_route_global`` as run (for comparison)             -340.9      -107.1     -88.9
``-critical_nets_percentage 10``, without the scan enable's    -419.2      -111.2     -67.5
repair that the stage makes first
M3 and M5 in the six column channels at 5% of their capacity   -349.4      -89.5      -76.5
=============================================================  ==========  =========  =========

A trial with ``-resistance_aware`` was stopped when the machine ran out of memory. Closing the column channels to
upright wires below M7 lowered TNS by a sixth and left the worst path alone. That path in the last trial runs from
``u_axi_read.fill_data[64]`` to ``g_north[0].u_relay.fill_data[64]`` through seven repair buffers of drive 2 to 10
with 108 to 224 ps on each stage, and its launch clock, behind the fill data's clock gate, arrives 170 ps after the
relay's (764.6 against 594.5 ps on the global routes). The repair at placement sized those buffers on estimated
wires that global routing then made longer and put partly on M2 and M3; no repair reads the global or routed wires
at the top yet.

Top run 25/16 on 2026-12-26
---------------------------

Detailed route to the end
~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of run 25/16 was started again from its global routes at 02:04 (``make -o part-synth -o
part-views top-route-detail FLOW_THREADS=8``, the partition's views left as run 25/16 read them). At the same
thread count it repeated the first attempt exactly, 35,319 violations after the first iteration and 427 after the
twelfth, and went on:

=========  ==========  ===================  =========================
iteration  violations  elapsed (h:m:s)      kind
=========  ==========  ===================  =========================
12         336         0:06:11              optimisation
16         128         0:07:33              optimisation
18         60          0:03:39              optimisation
20         15          0:03:07              guides tiles
25         10          0:02:36              optimisation
27         5           0:02:40              stubborn tiles
32         3           0:03:58              stubborn tiles
43         2           0:43:52              stubborn tiles
46         1           0:37:32              stubborn tiles
48         1           0:17:16              stubborn tiles
=========  ==========  ===================  =========================

From the 21st iteration the router alternates plain passes with passes over the tiles that hold violations
("guides tiles" and "stubborn tiles"). The stubborn passes mended the last violations one at a time, and from the
43rd they grew from 2 to 4 minutes to 17 to 44 minutes each, on about four threads (3 h 6 min of CPU for the
43rd). At the time of this record (07:10) the 53rd iteration had been running for 40 minutes with one violation
left, so the top has no routed database yet. At this rate the remaining iterations up to the router's limit of 64
would take hours more for the last violation. Run 25/14's route (above) never came this close. The one violation
left after the 46th iteration is a metal spacing on M3.

The flow now stops the top's router after 42 iterations (``ROUTE_DETAIL_ITERATIONS`` in ``flow/ipte/config.mk``),
where run 25/16 stood at 3 violations after 2 h 24 min; the violations left then stand at sign-off. That setting
was committed after this run had started, so no top database has been routed with it yet.

Power sources at the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_drop.py`` was run on run 25/16's global routes (both levels' databases at that stage, the partition's
of run 25/15's final stage, with the activity of the workload on both netlists from ``scripts/ir_activity.py``,
whose simulator built in 31.7 minutes and ran the workload in 0.2). With one source point at each bump's centre,
the top's drop rose from south to north across the die, the north row's landings on the partitions reading 13.8 to
15.3 mV against 7.4 to 9.4 mV in the south row, as if only the southern row of bumps fed the grid
(``ipte_ir_vdd_25_16_bump_centres.png``). The grid analysis joins a source only to a node inside its 0.5 um box, and
the M9 nodes lie where the rail's M8 straps cross; the bump rows, 50 um apart, miss those crossings (12.8 um apart)
by up to 6.4 um, so most bumps fed nothing. ``scripts/bumps.py`` now feeds each bump's M9 strap at every crossing
with its rail's M8 straps under a 16 um pad, 96 points for the 72 VDD bumps and 88 for the 72 VSS bumps, and
``signoff/ipte_power.toml`` was written again from it (``make power-sources``). At 1.25 times the virus power (375.2
mW at the top with its eight partitions, 44.1 mW in the partition that draws most):

==========================================  ================  ================  ==========
item                                        bump centres      pads              limit
==========================================  ================  ================  ==========
VDD, top alone                              3.192%            1.317%            2.25%
VDD, both levels added                      3.256%            1.058%            3%
VDD, top clock cells                        3.192%            1.087%            1.5%
VDD, partition clock cells with the top's   3.080%            0.883%            2%
VSS, top alone                              2.496%            1.188%            2.25%
VSS, both levels added                      2.321%            1.142%            3%
VSS, top clock cells                        2.496%            1.188%            1.5%
VSS, partition clock cells with the top's   2.161%            0.981%            2%
==========================================  ================  ================  ==========

The partition's own share stays 0.537% (VDD) and 0.501% (VSS) in this script, and every item now passes, on
global routes; ``ipte_ir_vdd_25_16.png`` is the top's VDD map with the pads, its worst spots in the AXI master's
region of the south strip. These are the project script's figures: the top's own sign-off run, which reads the same
``signoff/ipte_power.toml``, has not yet been made.

Flat timing on placement estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.py --placed 4_1_cts`` ran both levels' tree-stage databases of runs 25/15 and 25/16 in one
session a mode and corner (3.5 minutes each, 7.7 in all at three jobs), so the script is known to handle the
full design. On placement estimates its figures are not the design's, and the script marks its clock figures as
estimates: insertion read 1,176.3 ps (669.9 ps in the tree stage's own report), and 0.41% of the top's drivers had
no parasitics, which it fails. It reads the sign-off runs' netlists and extracted parasitics once the top is
routed.

Top run 25/16 to GDS (2026-12-26)
---------------------------------

Routed database and GDS
~~~~~~~~~~~~~~~~~~~~~~~

Run 25/16's detailed route was started again from its global routes at 08:45 with the router's limit of 42
iterations (``make -o part-synth -o part-views top-route-detail FLOW_THREADS=8``, the partition's views left as run
25/16 read them) and ended at 11:17 after 2 h 33 min with 3 violations, all metal spacing on M3. It laid 2.01 m of
wire and 804,513 vias. ``make -o part-synth -o part-views top-final`` then extracted the routes (5_3_extract, 117
s), kept the routed database at the repair stage (5_4_eco, which only reports at the top), wrote the final database,
netlist, SDC and SPEF (6_final, 118 s) and merged the GDS with the partition's (6_gds, 29 s). The first merge
stopped on the SRAMs' empty cells inside the partition's GDS, which the partition's own merge allows; the top now
allows them too (``GDS_ALLOW_EMPTY``). ``ipte_routed.png`` has since been drawn again from run 26/06.

On its extracted wires the top is far from closure: setup -452.8 ps (TNS -126.1 ns) and hold -98.6 ps, with the
top's registers clocked 468.8 to 770.3 ps from the corner entry at the slow corner. The causes and the fixes tried
on global routes are in ``top_global_route_timing.rst``.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/ipte.toml -j 6 --record`` was started on the routed top at 12:47. Three earlier starts (at
-j 12, 10 and 8) were stopped by the kernel's out-of-memory killer after 8 to 12 minutes: the run's own process
grows to about 16 GB on this layout and the mutant proofs' Yosys to 13 to 20 GB each, on a machine of 47 GB. In
the run of 12:47 the proofs' Yosys was again the one killed, as in every whole top run so far, and the mutants
check passed without trying its survivors for equivalence. At 14:00 the drc check had checked 272 of its 790
windows in 66 minutes; every other check had ended:

============  ========  ============================================================================================
check         result    figure or failure
============  ========  ============================================================================================
lock, size,   pass      design 14 of 14, placement 4 of 4, equiv 6 of 6, grid 7 of 7, parasitics 3 of 3, macros 7
and 16 more             of 7, corners 11 of 11, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3, lvs 7 of 7,
                        power 4 of 4, gatesim 24 of 24, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
structure     fail      70 constant AXI outputs and the unread ``axi_rlast`` not listed (listed since; passes 7 of 7)
crossings     fail      124 ring-to-core crossings not listed (listed since; passes 7 of 7)
slack         fail      setup -452.8 ps at SS (1,458 endpoints), hold -98.6 ps at FF (1,325 endpoints), output setup
                        -33.8 ps, removal -20.2 ps on ``ring_rst_n`` in shift mode
electrical    fail      3,358 pins over the 0.32 ns slew limit at SS (worst 1.131 ns), 3 over 46.08 fF
clocks        fail      port registers 95.5 ps about their mean at SS (at most 50 ps), clock slew 336.3 ps at TT
rtl           fail      ``u_ring_node.ring_out_data[63]``, whose RTL register ``response[63]`` is always 1
ir            fail      VDD 4.35% (30.4 mV) and VSS 2.63% at the virus power, at most 1.8%
routing       fail      the router's 3 M3 spacings, between VSS and signal nets at (293 to 298, 46) um
drc           stopped   at 14:01, with 313 of 790 windows checked and 335,213 items in their reports (below)
============  ========  ============================================================================================

The entries for structure and crossings were added to ``signoff/ipte.toml`` while the run went on, and ``--only
structure,crossings`` on the same layout then passed both. Every other failing item stands in ``signoff/pending``
with its figure. The mutants check's survivors in this draw were 15 (``u_reset.top_stage`` stuck in the AXI
write master's reset), 23 (a bit of the flush sequencer's reset value), 24 (a relay gate's scan enable stuck at 0)
and 101 (the scanner's ``!abort[0]``, found equivalent in an earlier scratch proof); 15, 23 and 24 have no test yet.

The run was stopped at 14:01 to free the machine, so it has no verdict and wrote no record. The drc windows
checked by then reported 335,213 items, most of them the deck's rule that a via must be exactly as wide as the
metal across it (V7.M8.AUX.2 117,012, V6.M7.AUX.2 59,041, V4.M5.AUX.2 47,921, V5.M6.AUX.2 41,360, V2.M3.AUX.2
24,024), then LIG.S.4-5 12,451, M4.S.5 12,366 and GATE.S.1 1,476 (the exact gate pitch, for example at (290.9,
38.8) um in the south strip). The partition alone passes drc, so these come from the top's grid, routes or rows;
they are not traced yet.

The VDD drop peaks along the top row of the south strip (y = 75.9 um), just under the south partitions: 30.4 mV
under ``u_part_0``, 20.9 and 22.4 mV under ``u_part_1`` and ``u_part_2``, against 8 to 12 mV elsewhere in the
strip and up to 19 mV at the partitions' landings. ``scripts/ir_drop.py`` on the global routes of the same run read
1.317% for the top at 1.25 times the virus power, so the two analyses disagree by more than a factor of three at
that row; the project's script has not been run on the final layouts.

Project scripts on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ============================================================================
script                                  result on runs 25/15 and 25/16
======================================  ============================================================================
``make scan-shift SCAN_STAGE=6_final``  pass: 20 chains at the top, 2 in the partition, 11,918 and 7,255 scan flops
``make four-state``                     pass: core, ring and both resets
``make targets``                        pass: SLVT 10.8% partition, 4.6% top, 10.1% whole; top utilisation 8.1%
``make flat-timing``                    fail: setup -452.8 ps at SS, hold -98.6 ps at FF, insertion 770.3 ps, skew
                                        229.9 ps across the hierarchy (55.2 ps within a partition); 0.41% of the
                                        top's drivers without parasitics
``make ir-drop``                        not run on the final layouts (its activity simulator takes 18.5 GB to build,
                                        and the sign-off run held the machine's memory)
======================================  ============================================================================

Flat timing's slow sessions were stopped once by the out-of-memory killer while the sign-off run went on and were
run again alone (``--corner slow``). Its figures match the sign-off run's slack at SS and FF.
