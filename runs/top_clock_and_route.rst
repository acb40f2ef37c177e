Top clock tree and global route
===============================

The top was built on 2026-12-25 through ``make -o part-views top-cts FLOW_THREADS=8``, first on the partition
views of 01:55 and then, from synthesis, on the views of 04:14 (partition die 194.40 x 175.50 um, views written
from its stage ``4_1_cts``). The top die is 815.94 x 405.27 um. The stage ``4_1_cts`` finished at 04:53 on the
views of 04:14 is the last database in ``build/ipte``. Global routing was tried in scratch builds only and did
not converge. Every slack and arrival below is an estimate with placement parasitics, and the partition's timing
rests on typical-only SRAM views. The diagnosis runs used the views of 01:55 unless a run says otherwise.

Pin access on the partition pins
--------------------------------

The detailed router found no access point on the partition pins. We placed the eight partitions and the top's
grid alone in a scratch session and ran ``pin_access`` on them, which showed the same failure::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_part_0/acc_id[0]
    [ERROR DRT-0073] No access point for u_part_0/acc_id[0] (ipte_part).
    [ERROR DRT-0073] No access point for u_part_4/acc_id[0] (ipte_part).

DRT-0419 came for every pin of every copy. The partition's pins lie on its own M5 tracks (offset 0.012 um, pitch
0.048 um from its origin), and the first column stood at x = 15.066 um, which is 6 nm off the top's M5 tracks.
The column pitch of 200.448 um is a multiple of 0.048 um, so every copy was off by the same amount, and the
router reports only the first pin of each row of copies. The straps and blockages played no part.

``flow/ipte/macros.tcl`` now places the copies on a common multiple of the site width and of the track pitch of
each layer that carries partition pins (0.432 um here), rounding the west strip up: the first column stands at
x = 15.12 um and the east strip is 3.996 um. With that placement ``pin_access`` completed in the same scratch
session with no warning, on the views of 01:55 and again on those of 04:14, where the old placement still gave
DRT-0073 on the same two pins. The stage stops (FLW-0012) when the column pitch is off that grid, which we saw once
with ``M7_STRAP_PITCH=6.75``::

    [ERROR FLW-0012] column pitch 202.5 um is off the pin grid of 0.432 um

No partition change is needed for this.

Scan input of the ring chain
----------------------------

``flow/ipte/func.sdc`` referred every ``scan_in`` and ``scan_out`` pin to the core clock's mean arrival. Chain
19 belongs to the ring clock, so ``scan_in[19]`` fell under the core-to-ring crossing bound with the core clock's
latency added to its input delay. The pins of chain 19 now refer to the ring clock, the others stay on the core
clock, with the same 500 ps. No path from ``scan_in[19]`` is among the reported paths of ``4_1_cts``.

Trunk
-----

The trunk now runs east from two root buffers at the corner entry, one for the partition pins and one for the
top's taps. Repeaters (``BUFx12f_ASAP7_75t_SL``) stand at most 140 um apart, the last repeater is the east
column's node, and the other columns' nodes hang on the spine where it passes them. A riser crosses each south
partition on M7 to a row node that drives the north partition's pin. The earlier trunk went to the middle of the
south strip first and branched as an H-tree, so the latest pin passed more stages and every branch node drove two
runs. The trunk nets have a double-spacing rule on M4 to M7. A double-width rule was tried first and dropped,
since the kit's deck rejects an even multiple of the minimum width on M6 (``M6.W.3``), and the LEF width table
allows no width between 0.032 and 0.16 um.

Arrival at the latest partition pin (``u_part_7``) at the slow corner, before balancing, from scratch runs of the
trunk on the partitions and grid alone and of the stage on the placement of 02:13 (``BUFx12f`` unless named):

=============================================================  ==========================  ================
trunk                                                          wire model                  ``u_part_7`` (ps)
=============================================================  ==========================  ================
H-tree, BUFx16f, runs of 210 um, partitions and grid alone     M7 at double width          285.9
spine, BUFx16f, runs of 240 um, partitions and grid alone      M7 at double width          270.0
spine, runs of 240 um, partitions and grid alone               M7 at double width          263.4
spine, runs of 240 um, full top                                M6 and M7 at double width   314.7
spine, runs of 180 um, full top                                M6 and M7 as in setRC       384.4
spine, runs of 180 um, north pins on the riser without buffer  M6 and M7 as in setRC       519.8
spine, runs of 140 um, full top (used)                         M6 and M7 as in setRC       379.4
=============================================================  ==========================  ================

The row with the bare riser shows why the row node stays: the partition's clock pin (24 fF) at the end of an unbuffered
197 um riser cost 208 ps.

The trees are still built on the resistance of M5, but the trunk is balanced and reported on M6 and M7
(``CTS_TRUNK_WIRE``), so that the delay chains of the near partitions match the far pin as it will be routed.

Clock gates copied by the tree builder
--------------------------------------

In the first run of the stage the balance target was set by a copy of a clock gate that the tree builder had made
itself, and the stage then stopped on a delay cell placed left of the die::

    balance target 1345.7 ps, slow and fast added
      clone_1_g_north\[1\].u_relay.u_data_gate.u_icg/CLK           short     0.0 ps
    [ERROR RSZ-0086] metersToDbu(-3.4399999913148345e-07) cannot convert negative distances

The tree builder copies a gate whose registers lie in two places (the north relays have registers in the south
strip and in the row channel), and the copy's net got no tree. In a scratch run its 102 registers arrived at
873 to 959 ps. ``flow/ipte/cts.tcl`` now copies each gate once for every further tap point that its registers
are nearest to (20 copies) before the tree is built, so every gated net is on the list for the tree builder,
which then copied none. In the same scratch setting the latest group of the top then arrived by 521 ps. Delay chains near the
west edge are kept inside the core.

The delay cells are marked do not touch before the next ``global_connect``, which skipped them, so 1,087 cells
had no supply (2,174 open pins in the scratch database). Their supplies are now connected first. The database of
03:52 has no open supply pin.

Result after the tree
---------------------

Stage ``4_1_cts`` of 04:53 on the views of 04:14 (``build/ipte/reports/4_1_cts.tree.rpt``), 22 gate copies and
1,326 delay cells::

    slow corner
      partition pins: 374.2 to 397.9 ps, skew 23.7 ps
      top registers (11549): 643.0 to 801.2 ps, mean 699.2 ps, skew 158.2 ps
      partition registers by the view: 578.1 to 731.2 ps
      across the hierarchy: 578.1 to 801.2 ps, skew 223.1 ps
    fast corner
      partition pins: 206.1 to 247.9 ps, skew 41.7 ps
      top registers (11549): 351.4 to 449.2 ps, mean 384.5 ps, skew 97.8 ps

=====================================  ================  =====================  =====================
figure (slow corner unless named)      target            views of 01:55, 03:52  views of 04:14, 04:53
=====================================  ================  =====================  =====================
partition tree (view)                  200 ps            208.3 to 319.5 ps      203.9 to 333.3 ps
partition pins                         trunk 350 ps      371.1 to 400.0 ps      374.2 to 397.9 ps
insertion, latest register             at most 595 ps    780.2 ps               801.2 ps
skew across the hierarchy              at most 100 ps    200.7 ps               223.1 ps
setup WNS, TNS (func)                  0                 -370.5 ps, -14.4 ns    -201.8 ps, -30.1 ns
hold WNS (fast, func)                  0                 +7.3 ps                +4.1 ps
=====================================  ================  =====================  =====================

The insertion limit cannot be met with this partition. Its own tree spans 204 to 333 ps in its slow view of
04:14, against 200 ps in the plan, and the trunk at the minimum wire width reaches the far north pin over about 920 um in no
less than about 380 ps here. The two add to over 700 ps at the partition registers. The skew across the hierarchy
is bounded below by the partition's own spread (129 ps in its view of 04:14), and the top's registers spread over
158 ps of their own. In the run of 03:52 the latest of them (773 ps) were on the tap in the middle of the south strip,
whose tree serves 706 registers. More tap points along the spine would shorten that tree.

In the run of 03:52 every setup path that failed after repair was a partition's scan data pin in functional mode.
The worst::

    377.94 ^ u_part_7/core_clk (ipte_part)
    951.05 v u_part_7/scan_out[1] (ipte_part)
   1526.79 v scan_out[15] (out)
   -500.00 1156.25   output external delay
           -370.54   slack (VIOLATED)

The partition's view gives 573 ps from its clock pin to ``scan_out[1]``, and the partition lies up to about 800 um
from the west edge, so the 500 ps that the sign-off configuration asks for outside in this mode leaves no room. It needs a
register at the top between each far chain and its pin, or another budget for these pins in functional mode. In
the run of 04:53 the worst is ``u_part_3`` to ``scan_out[7]`` (-201.8 ps), and paths from ``u_part_4`` into
``u_axi_write.issue_owner`` fail by up to 113.7 ps as well.

Global route
------------

``flow/common/route_global.tcl`` was run in a scratch build on a copy of the same tree. Its first pass ended in
overflow, and each of its extra iterations took about five minutes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/100
    [INFO GRT-0102] Start extra iteration 2/100

We stopped it after 12 minutes and ran the first pass alone with ``-allow_congestion`` to read the report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1530061       3308472          216.23%            135 /  1 / 2494421
    M3             2088247       1030220           49.33%              2 /  9 / 370629
    M4             1613019       1337025           82.89%             27 /  1 / 478788
    M6             1482715        939904           63.39%             18 /  1 / 192774
    M7             1356077         82336            6.07%              0 /  4 / 798
    Total          9626417       6980521           72.51%            183 / 22 / 3572036

The same first pass on the tree of 04:53 (views of 04:14, new south-edge pins) was no better::

    M2             1530024       3163387          206.75%            145 /  1 / 2344972
    Total          9625897       6934753           72.04%            305 / 57 / 3433806

Overflow by region on the tree of 03:52, from the congestion report (gcell edges and their summed overflow):

==========================================  ============  ===========
region                                      gcell edges   overflow
==========================================  ============  ===========
row channel, horizontal                     880           36,086
over the south row, vertical                7,127         35,995
north strip, horizontal                     856           29,004
south strip, horizontal                     1,031         22,683
over the north row, horizontal              2,920         14,377
over the north row, vertical                2,759         13,407
over the south row, horizontal              4,305         12,761
==========================================  ============  ===========

The row channel and the north strip hold 27,059 and 24,146 placed cells (3,526 and 3,231 flops) at 44% and 45%
of their area, and their overflow runs along their whole length. To see whether their height is the cause, a
scratch build placed the top with a 24 um row channel and a 24 um north strip (die 815.94 x 431.19 um) and routed
it once, on ideal clocks::

    Total         12992995       7424348           57.14%            178 / 22 / 2485160

Overflow fell by less than a third. The worst gcell edges, with usage near 130 against a capacity near 23, lie in
a band 3 to 6 um from the south partitions' edges (y = 28 um and y = 212 um) at x = 260 to 345 um, and four fifths of
the reported edges have no capacity at all, as over the partitions below M7. So the demand piles up along
the partition edges next to the AXI and register-file logic in the middle of the die, and M2 carries twice its
capacity. We tried no setting of the top's own scripts beyond the strip heights. It needs the pin order of the
partition and the placement of the top's cells along its edges planned together, which is a floorplan change.

Not done or not checked
-----------------------

- No global route converged, so there is no detailed route, final database, GDS or extracted timing for the top.
- The congestion study used the placement on the views of 01:55; the partition's south pins have moved since.
- The trunk's double spacing and its M6 and M7 wire model are not confirmed by extraction.
- Pin access of the full top was not run to the end (it ran 20 minutes on one thread at ``2_5_grid``).
- Shift mode and the typical corner were not reported at this stage.

On banded scan chains and the new partition floorplan
-----------------------------------------------------

The top was built again twice on 2026-12-25 with ``make -o part-views top-cts FLOW_THREADS=8``: run 25/09 on the
views of partition run 25/07 (still the centred bank) and run 25/10 on those of run 25/08 (bank at the east edge,
``part_bank_and_pins.rst``). Both have the scan chains in bands (``scan_chain_order.rst``) and the scan data pins
timed in functional mode with the whole cycle inside (0 ps outside), which took the worst setup after the tree from
-192.7 ps to -54.1 ps in run 25/09. The sign-off's constraint check wants a budget above zero on them, so
``flow/ipte/func.sdc`` now gives them 100 ps outside; no top run has been made with that yet. Stage ``4_1_cts`` of run 25/10 (``build/ipte/reports/4_1_cts.tree.rpt``)::

    partition tree at the slow corner from its view: 191.0 to 265.5 ps
    slow corner
      partition pins: 364.7 to 401.2 ps, skew 36.5 ps
      top registers (11549): 601.7 to 680.9 ps, mean 640.4 ps, skew 79.2 ps
      across the hierarchy: 555.6 to 680.9 ps, skew 125.2 ps

=====================================  ================  ============  ============
figure (slow corner unless named)      target            run 25/04     run 25/10
=====================================  ================  ============  ============
partition tree (view)                  200 ps            203.9-333.3   191.0-265.5
insertion, latest register             at most 595 ps    801.2 ps      680.9 ps
skew across the hierarchy              at most 100 ps    223.1 ps      125.2 ps
setup WNS (func)                       0                 -201.8 ps     -59.8 ps
hold WNS (fast, func)                  0                 +4.1 ps       +5.2 ps
placed cells without taps              --                83,656        52,234
first-pass overflow                    none              3,433,806     695,990
=====================================  ================  ============  ============

The setup misses after the tree are spread over the AXI read issue, the CPU interface ports and the AXI
inputs, each by 50 to 60 ps. Insertion and skew are still over their limits.

Global route still does not converge. On the tree of run 25/09 a scratch global route with 30 extra iterations
ran 45 minutes without reaching zero, then took the non-default rules off 36 clock nets and started its
iterations again, and was stopped there. ``ipte_route_demand.png`` is the first pass of run 25/10 drawn by
``scripts/route_demand.py`` from its routing guides (red horizontal, green vertical wire per 2 um bin, each
scaled to its 99.5th percentile)::

    H hottest bins (x, y um, wire um): (284, 28) 634, (282, 28) 632, (280, 28) 631, (286, 28) 623
    V hottest bins (x, y um, wire um): (226, 18) 357, (226, 16) 334, (296, 14) 333, (414, 110) 329

Horizontal wire piles up in the south strip just below the south row, from the west end of ``u_part_1`` to the
middle of the die, where the AXI read and write logic meets the partitions' pin spans. The vertical wire runs in
the 6 um column channels, where M2 to M7 are open, and hardly over the partitions, where only M7 is. The
next floorplan of the top must give the north row's fill and writeback wires M7 over the south partitions and
keep them out of the column channels, and spread the south strip's logic along the pin spans. Not tried yet.
