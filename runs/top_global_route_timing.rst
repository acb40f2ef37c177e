Top timing on global routes
===========================

Run 25/16 is the first top routed to the end (``first_full_pass.rst``). Its extracted timing at the repair stage,
which only reports at the top (``SKIP_ECO_REPAIR``), is far from closure:

=============================  ==========  =========  =========  ===========================================
top, run 25/16                 WNS (ps)    TNS (ns)   hold (ps)  clock latency of the top's registers (ps)
=============================  ==========  =========  =========  ===========================================
4_1_cts (placement estimates)  -22.4       -0.59      +5.6       595.5 to 669.9
5_1_route_global               -340.9      -107.1     -88.9      --
5_4_eco (extracted)            -452.8      -126.1     -98.6      468.8 to 770.3
=============================  ==========  =========  =========  ===========================================

The latency is that of ``report_clock_latency`` in the final stage (slow corner). We looked for the causes on
run 25/16's global routes and tried each fix on a scratch copy of the tree stage. The trials below ran in scratch
builds at 4 threads (run 25/16 used 8), from run 25/16's commit with the change named, and none of them was
routed in detail.

Trunk on M4
-----------

The trunk's horizontal runs along the south edge (about 120 um from repeater to repeater) were routed on M4,
whose resistance per micron is 1.7 times that of M6, so the trunk reached the east column node 90 ps later than
the tree stage had balanced it for. The tree stage models the trunk on M6 and M7 (``CTS_TRUNK_WIRE``); the
vertical risers were on M7 as modelled. Held to M6 and M7 in global routing (``set_routing_layers -clock
M6-M7``), the clock nets took no overflow and the trunk arrived as balanced:

=======================================  ==================  ==========  =========  =========
global routes of run 25/16's tree stage  east node (ps)      WNS (ps)    TNS (ns)   hold (ps)
=======================================  ==================  ==========  =========  =========
tree stage estimate                      312.0               -22.4       -0.59      +5.6
clock nets on M4 to M7 (run 25/16)       401.9               -340.9      -107.1     -88.9
clock nets on M6 and M7                  316.7               -274.0      -75.4      -62.4
=======================================  ==================  ==========  =========  =========

The east node is the output of ``clk_top_6``, the last trunk repeater, at the slow corner.

AXI read pins at the east end
-----------------------------

The read channel's 269 pins were placed by connection over x = 2 to 686 um (median 628 um), so the 256 fill
registers stood at x = 576 to 687 um and fill data ran up to 660 um west and north to the north row's relays, the
worst class on the first global routes (570 endpoints, worst -338.5 ps as read back from the routes' SPEF). With the pins held to x = 360 to 480 um
(``AXI_READ_PIN_SPAN``) the fill registers moved to x = 447 to 481 um. Placement then read +12.5 ps and the tree
stage -18.8 ps (TNS -0.32 ns, hold +5.5 ps). On its global routes, with the clock nets on M4 to M7, setup read
-337.2 ps (TNS -92.3 ns) and hold -141.2 ps; with the clock nets on M6 and M7, -309.0 ps (TNS -92.7 ns) and hold
-74.3 ps. The fill class shrank from 570 to 103 endpoints, and the worst paths were now in the AXI write master
and the register file.

Repair on the global routes
---------------------------

No stage repaired the top after its tree, since repair timed on the global routes legalised and routed every
repeater again as it was added: in a trial its electrical repair was still in its first iteration after 20
minutes. Repair that reads the global routes' parasitics from a SPEF is fast (2 to 3 minutes), but it times the
nets that it changes on placement estimates, so the new wires come out longer after they are routed again. In
rounds, each starting from the last round's global routes (incremental routing of the changed nets), from the
tree stage with the read pins in the middle and the clock nets on M6 and M7:

==========================  ==========  =========  =========  ===================================
round                       WNS (ps)    TNS (ns)   hold (ps)  time (s): SPEF and repair, routing
==========================  ==========  =========  =========  ===================================
first global routes         -309.0      -92.7      -74.3      --
after round 1               -204.5      -36.7      -4.4       152, 308
after round 2               -167.8      -34.4      -4.4       144, 49
after round 3               -150.0      -35.9      -4.4       129, 715
==========================  ==========  =========  =========  ===================================

Hold closes in the first round. Setup repair estimated each round at -2.3 to -66.6 ps before the nets were routed
again. With one round in which the changed nets were timed without wire, the new global routes read -218.8 ps
(TNS -58.0 ns, hold -66.9 ps). Global routing with ``-resistance_aware`` stopped with GRT-0183 (heap underflow
in 3D maze routing) on a signal net without a non-default rule.

After three rounds these classes still miss, each a path that crosses much of the die in one cycle:

====================================================  =========  ==========  ==========  =================
from, to                                              endpoints  worst (ps)  TNS (ns)    wire delay (ps)
====================================================  =========  ==========  ==========  =================
``u_reset`` to ``u_regfile``                          174        -150.0      -14.8       261
``u_ingress`` inside                                  10         -147.4      -0.7        235
``u_part_4`` to ``u_cfg_loader``                      89         -134.3      -10.2       261
``u_part_4`` to ``u_axi_read``                        18         -106.5      -1.2        260
``u_axi_write`` inside                                27         -94.2       -0.7        251
``u_axi_read.fill_data`` to the north relays          41         -91.0       -1.3        371
``u_reset`` to ``u_cpu_if``                           167        -84.1       -6.7        171
====================================================  =========  ==========  ==========  =================

The wire delay is the mean over each class's worst paths of the delay from each driver to its load. The reset
distribution drives the register file's 2,274 flops (x = 7 to 399 um) and the CPU interface (x = 76 to 828 um)
from single registers, and the north-west partition's outputs reach the middle of the south strip over about
450 um. These want register stages in the RTL. The repair in rounds, the clock layers and the read pins' span
are in the flow for the next top run (``flow/ipte/config.mk``: ``ROUTE_REPAIR_ROUNDS``, ``CLOCK_ROUTING_LAYERS``,
``AXI_READ_PIN_SPAN``). The table's rounds came from the same commands in a scratch script; the stage as committed
(``make -o part-synth -o part-views top-route-global FLOW_THREADS=4`` in a scratch checkout, from the same tree
stage) repeated every figure of the three rounds and ended in 27 minutes with no antenna violation.

Register stages in the RTL
--------------------------

Commit 30dfbc6 adds those stages at the top: a copy of the synchronised reset for the register file, for each
partition's base registers and for each column, a chain of two copies for each partition's CPU-interface
registers, a return relay for every output of a north-row partition, and a fill register for each column in the
south strip. The partition and the message path are unchanged, and the bench still measures a hit at 10 cycles.
The same tree stage settings were built again from synthesis, first in a scratch checkout with the old grid and
then as run 26/01 with the grid of commit 45c63cf, both at 8 threads:

==========================  ====================  ====================  ====================
global routes               run 25/16 (trial)     30dfbc6, old grid     run 26/01
==========================  ====================  ====================  ====================
after the tree              -22.4 ps              -0.8 ps               -0.8 ps
first pass, no repair       -309.0 / -92.7 ns     -246.8 / -46.4 ns     -246.6 / -36.7 ns
after round 1               -204.5 / -36.7 ns     -139.5 / -11.1 ns     -179.2 / -15.7 ns
after round 2               -167.8 / -34.4 ns     -184.8 / -20.2 ns     -163.3 / -13.1 ns
after round 3               -150.0 / -35.9 ns     -143.0 / -12.9 ns     -132.5 / -7.07 ns
hold after round 3          -4.4 ps               +5.0 ps               +7.6 ps
==========================  ====================  ====================  ====================

Run 26/02 repeats run 26/01 on the grid of commit 496b8c5, whose core grid keeps its 1 um halo on the
partitions' east, west and north edges: -210.5 ps before repair, -111.6, -96.6 and -80.0 ps after the three
rounds (TNS -3.02 ns, hold +8.5 ps), from the same tree stage figures.

The rounds do not improve setup monotonically: each repair reaches its target on the routes it reads, and the
nets that it changed are then routed again, some of them longer. TNS fell to a fifth. The classes that still miss
were read from a fresh global route of run 26/01's stage in a scratch session (-125.0 ps, TNS -9.9 ns, 429
endpoints; hold -52.0 ps on a scan path, since a fresh route differs from the stage's incremental ones):

====================================================  =========  ==========  ==========  =================
from, to                                              endpoints  worst (ps)  TNS (ns)    wire delay (ps)
====================================================  =========  ==========  ==========  =================
``u_axi_write`` inside (select to ``issue_data``)     29         -125.0      -1.05       265
``u_reset`` to the AXI read and write masters,        17         -118.6      -0.96       215 to 248
the ingress and the south outputs
``u_part_0`` to ``u_axi_write``                       19         -92.1       -0.92       207
``u_regfile`` inside (address to base gates)          68         -60.5       -1.96       176
``u_axi_read`` inside                                 13         -56.7       -0.14       211
``axi_rresp`` and ``cpu_resp`` inputs                 221        -42.7       -3.82       17 to 51
``u_part_0`` to ``u_cfg_loader``                      58         -26.1       -0.84       141
====================================================  =========  ==========  ==========  =================

The reset copy of the south strip (``top_stage``) still reaches every unit there and the AXI ports, the write
master's gather selects its data over about 400 um in one cycle, and the register file decodes its address for 64
base gates in the cycle that opens them. The input classes are port budgets that the partition-side launch
leaves short. These want another round of register stages: a reset copy for each south unit and the AXI ports, a
stage in the write gather, a decode stage in the register file (its ring handshake has no fixed latency), and a
return relay for the south row's write data.

Second round of register stages
--------------------------------

The classes above are registered in a second round of stages at the top (doc/plan.rst, RTL freeze): a reset copy
for each south unit and each AXI master's ports, a column register in the write gather, a return relay for each
south-row partition's read requests and ``wb_valid``, and a decode cycle in the register file. Run 26/03 built that
RTL on 26/02's flow in a scratch checkout at 4 threads:

==========================  ====================  ====================
stage                       run 26/02             run 26/03
==========================  ====================  ====================
after the tree              -0.8 ps, hold +5.3    +3.4 ps, hold -10.1
first pass, no repair       -210.5 / -38.1 ns     -149.0 / -9.68 ns
after round 1               -111.6 / -7.47 ns     -72.6 / -3.59 ns
after round 2               -96.6 / -7.90 ns      -56.5 / -3.45 ns
after round 3               -80.0 / -3.02 ns      -61.3 / -3.72 ns
hold after round 3          +8.5 ps               +8.8 ps
cells, nets                 71,487 / 72,452       72,862 / 73,414
==========================  ====================  ====================

The stage's saved routes of run 26/03, timed again in a scratch session (-61.3 ps, TNS -3.71 ns, 196 endpoints),
have none of the five classes of run 26/01 left. Grouped the same way, 26/02's saved routes still had the write
gather at -80.0 ps, the register file at -53.2 ps and ``u_part_0`` to ``u_cfg_loader`` at -33.9 ps. What misses in
run 26/03:

====================================================  =========  ==========  ==========  =================
from, to                                              endpoints  worst (ps)  TNS (ns)    wire delay (ps)
====================================================  =========  ==========  ==========  =================
``u_cpu_if`` inside, ``allow_near`` to ``cpu_offer``  60         -61.3       -1.97       221
``u_axi_write`` gather, select copy to column 3       85         -46.9       -1.57       294
``axi_rresp`` to ``u_axi_read.fill_data``             45         -7.0        -0.16       82
``u_ingress`` inside, ``u_bist_seq`` to ``u_part_0``  3          -4.3        -0.01       126 to 414
``cpu_resp``, ``axi_arready`` inputs                  3          -2.7        0.00        3 to 11
====================================================  =========  ==========  ==========  =================

Both large classes come from where the placer put kept register copies: every select copy of the write gather
stands beside the arbiter at x = 355 to 373 um, while column 3's registers stand at x = 491 to 571 um and partition
3 spans x = 637 to 832 um; ``allow_near[28]`` stands in the south strip at (452, 71) um, far from its port
registers at x = 710 to 758 um and y above 254 um (in run 26/02 it stood at (617, 256) um). These want placement
guidance for the copies, not more stages.

Detailed routing with the clock nets on M6 and M7
-------------------------------------------------

Runs 26/01 and 26/02 did not route in detail within a session: both fell to about 1,000 and 650 violations in 15
iterations and then stalled, on M2 to M4 and their vias, with each late iteration taking 10 to 20 minutes on
about one thread. Run 25/16, with the clock nets on the default layers (M4 to M7), had routed to 3 violations in
2.5 hours. The likely cause is the clock layers: with ``CLOCK_ROUTING_LAYERS = M6-M7`` every clock net takes M6 or
M7, and 2,172 of the top's 3,094 clock nets span less than 20 um (most are links between the tree's delay
buffers), so each gets a via stack from M6 down to its clock pins. The global routes show it (guides on each layer,
clock nets only):

=================  ======  ======  ======  ======  ======  ======  ======
clock net guides   M1      M2      M3      M4      M5      M6      M7
=================  ======  ======  ======  ======  ======  ======  ======
run 25/16          17,051  25,609  13,581  8,241   3,401   800     169
run 26/02          19,586  29,667  15,404  6,495   5,162   6,881   2,217
=================  ======  ======  ======  ======  ======  ======  ======

Commit 2951407 marked clock nets under 40 um as signals while the stage routed, to keep only the trunk, the
partition taps and the upper tree levels (416 nets) on M6 and M7. Run 26/04 shows that global routing takes its
clock nets from the timer and not from the net's signal type: 1,647 of its 2,907 clock nets under 40 um still had
guides on M6 or M7 (7,186 guides), so the change was reverted. That the stacks are the cause is not proven: no run
with the clock nets on M4 to M7 and the register stages has been routed in detail. Ways to keep the short nets
low that were not tried: route the trunk's few nets on M6 and M7 by the trunk stage itself, or let global routing
take the clock nets on M4 to M7 and balance the trunk for M4.

Trunk routed alone
------------------

Stage ``4_2_trunk_route`` (``flow/ipte/trunk_route.tcl``) routes the trunk's nets globally by themselves on M6 and
M7: the clock nets of at least 40 um whose driver the tree stage fixed, 49 in run 26/05 (the spine, the row and
column runs, the partition and top roots, and the tap gates' feeds). Global routing of everything else then has
the clock layers M4 to M7, as in run 25/16, and takes the trunk's guides from that stage. Trunk guides (nets
``clk_top_*`` and ``clk_part_*``, length of the guide boxes):

=================  ========  ======  ======  ========
trunk guides (um)  M4        M5      M6      M7
=================  ========  ======  ======  ========
run 25/16          1,376     468     59      2,370
run 26/05          177       86      1,316   2,708
=================  ========  ======  ======  ========

Clock net guides on M6 and M7 came back to 903 and 215 (25/16: 800 and 169, 26/04: 7,186 in all). Two ways of
handing the trunk over were run, both from 26/04's tree stage (commit cfcde73, 8 threads):

- Run 26/05 read the trunk's routes back into global routing before repair (``read_global_route_segments``, all
  nets' segments with the trunk's replaced), so that the timer saw the trunk on M6 and M7. Its global routes read
  -69.7 ps (TNS -5.83 ns, hold -3.4 ps), but its detailed route began with 83,171 violations (14,051 M2 shorts) and
  still had 68,773 halfway through the second iteration, so it was stopped. Why reading the routes back spoiled it
  was not traced; the incremental routes of repair's 5,458 new hold buffers are the likely place.
- Run 26/06 takes only the guides, after repair. The timer reads the trunk as routed with the others, mostly on
  M4, so its figures are somewhat pessimistic toward the east partitions. Before repair -141.5 ps (TNS -9.34 ns,
  hold -65.4 ps), after the three rounds -60.1 ps (TNS -2.07 ns, hold -23.7 ps on five ``cpu_resp`` inputs), no
  overflow. The worst setup class is ``allow_near[26]`` to core 26's ``cpu_offer`` registers (10 endpoints).

Detailed route of run 26/06
---------------------------

The detailed route (8 threads, from 07:55) follows run 26/02's almost count for count over its first three
iterations, and then goes on down where 26/02 stalled:

=========  ========  ========  ========  ======  ======  ======  ======  ======  ======  ======
iteration  0         1         2         3       6       10      13      16      18      21
=========  ========  ========  ========  ======  ======  ======  ======  ======  ======  ======
run 25/16  35,319    10,736    9,345     3,345   1,599   489     262     128     60      11
run 26/02  45,551    15,873    15,232    5,466   2,862   1,250   849     657     --      --
run 26/06  45,442    15,882    15,334    4,796   1,791   614     375     238     139     104
=========  ========  ========  ========  ======  ======  ======  ======  ======  ======  ======

Run 26/02 was stopped after iteration 17 (2,729). Run 26/06 took 3 hours 13 minutes to iteration 21 and about 6
minutes an iteration there; it was stopped at the end of the session, before its limit of 42 iterations, so its
routes were not saved.

The router's report after the second iteration (``ROUTE_DETAIL_REPORT_STEP = 2``) places 11,003 of the 15,334
violations in one area of the south strip, x = 240 to 320 um and y = 20 to 80 um, on M2 to M4 (EOL keep-out 6,752,
shorts 2,950, metal spacing 2,097 in the whole report). That area holds the register file, 1,088 of the tree's
1,640 delay cells and many hold buffers, and has filled up since run 25/16:

===============================  ===========  ===========
x = 240 to 320, y = 20 to 80 um  run 25/16    run 26/06
===============================  ===========  ===========
cell area                        1,360 um2    2,210 um2
share of the area                28%          46%
hold buffers                     1,295        3,864
register file cells              1,154        1,635
scan flops                       1,317        2,284
delay cells of the tree          816          1,088
===============================  ===========  ===========

After iteration 18 all 139 violations stood within x = 260 to 300 um and y = 40 to 80 um (93 of them in x = 260
to 280 um, y = 40 to 60 um), on M2 to M5.

The second RTL round added the register file's decode cycle, whose registered selects and strobes stand there,
and the hold buffers came with repair on the global routes. The whole top has 21,226 hold buffers in run 26/06
(9,529 in 25/16); counted by the first pin that each chain of them drives, 6,073 chains end on scan data pins,
where consecutive flops of a chain hang on different branches of the tree, and 2,031 on D pins.

Not run or not known
--------------------

- No top of the frozen RTL has been routed in detail to the end. Run 26/06's detailed route was stopped after
  iteration 21 (104 violations), so nothing after it (extraction, final stage, GDS, sign-off) was run on it.
- Whether the area above can route at its present fill is not known. Two changes are wanted and were not run:
  scan chains ordered along the tree's leaves after the tree, so that consecutive flops share a branch and the
  scan data hops need far fewer hold buffers, and more room for the register file and the delay cells in
  placement.
- The trials of the earlier sections ran at 4 threads and are not the flow's runs; their placement differs a
  little from one at 8.
- Insertion delay after the trunk fix was not measured on a routed top.
