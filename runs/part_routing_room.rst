Partition routing room and clock tree
=====================================

Global routing on the old die
-----------------------------

The first partition clock tree and global route ran on the 169.56 x 129.33 um die of the run of 14:17, placed at
56.6% of the core area. Global routing on M2 to M5 with the layer adjustments of the flow (0.3 on M2, 0.25 on M3,
0.2 on M4 and M5) did not converge. After its first pass it went into the extra iterations that remove overflow and
was stopped at the thirteenth of 100, more than half an hour in. A second try with three iterations a round was
stopped after 15 minutes in the rounds that take the non-default rules off congested clock nets. The usable
resources that the router reported::

    Layer     Direction    Resources     Resources    Reduction (%)
    M2         Horizontal     613689        409849          33.22%
    M3         Vertical       812338        603102          25.76%
    M4         Horizontal     623887        468890          24.84%
    M5         Vertical       600526        448778          25.27%

The placement picture showed the cells spread evenly at the placement density of 0.62, the SRAM pin channels
filled with logic, and 7,375 scan-enable loads on one unbuffered net (``GRT-0281``). The pending SRAM alone brings
523 pins into its 12 um channel, and each configuration pair 276 into an 8 um channel.

First fix
---------

- The die is 194.40 x 140.40 um, 1.25 times the area, for 43.8% of the core at the start of placement in place of
  54%.
- The pending SRAM's channel is 20 um and the pair channels 12 um, with soft blockages over them, so that global
  placement leaves them to the SRAM wires and their hold buffers.
- The scan enable is buffered at placement (its case analysis is lifted for ``repair_design``).

The larger die cost timing at first. With plain global placement at a density of 0.52, repair after placement
ended at -75.5 ps with 1,085 failing endpoints (run of 22:32). Timing-driven global placement at a density of 0.58
ended at -0.5 ps after detailed placement (run of 23:05, five threads, in a scratch build).

====================================  ===========  =============  ==========  ==========
placement                             density      after global   after       after
                                                   placement      repair      detailed
                                                   (ps)           (ps)        placement
====================================  ===========  =============  ==========  ==========
plain, die 194.40 x 140.40            0.52         -782.4         -75.5       -74.5
timing-driven, die 194.40 x 140.40    0.58         -129.9         +0.1        -0.5
====================================  ===========  =============  ==========  ==========

Taller die
----------

On the 194.40 x 140.40 um die global routing still overflowed, with the horizontal layers short and the vertical
ones half used (demand against usable tracks: M2 104.5%, M4 98.3%, M3 66.7%, M5 43.0%; 333,194 of total overflow).
The die was made a quarter taller, 194.40 x 175.50 um, for 35.0% at the start of placement, with the placement
density at 0.50. Placement ended at -2.4 ps and the tree at -5.0 ps, but global routing went into its extra
iterations again, and was stopped there.

Where the overflow is
---------------------

To see the congestion without waiting for the extra iterations, we routed the tree stage's database once more
with ``-allow_congestion -congestion_iterations 0`` in a scratch build (same layer adjustments) and grouped the
overflow of ``congestion.rpt`` in 10 um bins. Its summary::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              724830        579817           79.99%            20 /  1 / 148237
    M3             1024804        419401           40.92%             1 / 49 / 9283
    M4              796393        531986           66.80%            13 /  0 / 59664
    M5              761427         64260            8.44%             1 / 23 / 2401
    Total          3307454       1595464           48.24%            35 / 73 / 219585

The map had two parts. Over the SRAM bank (y below 45 um) the overflow sat in cells of no capacity, that is
horizontal wires across the macros, which block M1 to M4. 619 south pins lay along the whole edge, about 250 of
them below the configuration SRAMs. The rest was horizontal overflow in the middle of the logic (x 80 to 140 um,
y 90 to 130 um), about 45% utilisation and 13 signal pins per um², where the demand reached 30 against 17 tracks in
a gcell. Vertical capacity was left over everywhere.

Two changes followed in the flow: the south pins are placed only in the spans beside the bank and its channels
(314 on the west, 304 on the east, on adjacent M5 tracks where needed), and global placement is routability-driven
as well as timing-driven. Placement then ended at 0.0 ps and the tree at +0.4 ps, but the overflow at the first
pass stayed where it was, and the stage's global route was stopped after more than 20 extra iterations in 75
minutes, since the router prints no overflow figure between them to judge it by.

Placement trials
----------------

Each trial placed the floorplan of the run above again in a scratch build and routed the placed database once as
above (iteration 0). The padding trial in legalisation set ``set_placement_padding``, which global placement does
not read, so it only changed legalisation; it is listed for completeness and decides nothing.

======================================================  ==========  =============  =======================
trial                                                   WNS (ps)    M2 demand (%)  total overflow
======================================================  ==========  =============  =======================
density 0.50 (the run above)                            0.0         81.7           249,734
density 0.40                                            -4.9        91.5           257,315
density 0.50, padding of 1 and 2 sites in legalisation  -1.4, -3.3  82.3           250,310
density 0.60                                            -1.6        72.9           214,349
density 0.60, padding of 1 site in global placement     -2.7        77.2           230,494
adjustments 0.15 on M2 and 0.1 on M4, tree database     +0.4        68.4           179,814
density 0.60 and those adjustments, tree database       -0.3        61.0           152,261
CUGR (``-use_cugr``), tree database                     +0.4        --             548,073 (its own count)
======================================================  ==========  =============  =======================

The combined trial went on through its tree (-0.3 ps, hold +4.8 ps) to the stage's own global route, which was
stopped at its 26th extra iteration without an overflow figure. The M2 demand is the router's share of its usable
tracks, which the lower adjustments enlarge. Spreading the cells made it worse, since the wires grew faster than
the room: the demand on M2 rose with each step down in density. Routability-driven placement inflated the cells by only 1% and estimated its worst 0.5% of
tiles at 1.30 of capacity. With its congestion taken from the global router (``-routability_use_grt``) it inflated
them by 12% in three rounds and then stopped with a floating-point exception (exit 136) in the next
timing-driven round.

The horizontal layers are the limit. Signals may use M2 to M5 only, and of the two horizontal layers M2 carries
the cells' own pin access, so the partition's logic needs either fewer horizontal wires (a taller, narrower logic
area, or the bank along another edge) or less logic in the partition. None of these was tried yet, and the
partition is not routed.

Clock gates in the tree
-----------------------

In the first tree the tree builder took the 64 copies of the four clock gates as macro sinks, built them a tree of
their own and delayed the register tree by two buffers to match. The gates were ``ICGx1`` cells, whose own delay
was 101 ps at a 134 ps output slew, and each copy had a two-level tree below it. Gated registers arrived up to
418 ps after the clock pin and the others from 227 ps, so hold repair put up to eleven buffers on each fill-data
input (1,917 in all)::

       227.21         network latency u_bist.check_flip[1]$_DFF_P_/CLK
              418.00 network latency u_pend_data.fill_q[149]$_DFF_P_/CLK

The tree now takes the gates off before it is built. Each gate is cloned once for every eight to ten registers and
sized to ``ICGx4``, the copies get a small tree of their own from the clock pin, and small buffers ahead of its
root bring the mean arrival of the gated registers to within 10 ps of the others. Hanging the gates on the register
tree one or two levels above the leaves was tried and was worse: the gated registers came 45 to 55 ps late, and
moving gates further up loaded the upper levels until every register was late.

=========================================  ================  ================  =========  =============
tree                                       gated mean (ps)   others mean (ps)  skew (ps)  hold buffers
=========================================  ================  ================  =========  =============
gates on the tree builder's macro tree     --                --                190.8      1,917
gates on their own tree, balanced          259.9             267.1             137.3      1,368
gates on the nets above the leaves         295.4             250.9             169.3      not run
=========================================  ================  ================  =========  =============

The skew is still above the 80 ps of the specification. The spread comes from the gates' own tree, whose levels
are split by count and not by wire length.

Two further changes took the spread of the register arrivals down. A gate copy now serves at most ten registers
within 20 um: one copy of the fill-data gate had served eight registers across 83 um and arrived 60 ps after the
rest. Register groups more than 60 ps ahead of the latest group get one buffer ahead of them, which caught three
registers that hung directly on the fifth level of the tree. The tree's buffers are SLVT, which took the ungated
registers' mean from 283 to 246 ps before balancing. The spread below was read from the tree stage's database
with sta at the slow corner, from ``arrival_max_rise`` at every register clock pin, with placement parasitics.

===============================================  ==============  ===========  ==========  ============
tree                                             arrivals (ps)   spread (ps)  WNS (ps)    hold buffers
===============================================  ==============  ===========  ==========  ============
gates on their own tree, balanced (LVT)          242.3 - 343.7   101.4        -5.0        1,443
copies by diameter, early groups delayed, SLVT   255.7 - 324.2   68.5         +0.4        1,296
===============================================  ==============  ===========  ==========  ============

The latest group is now one of the delay buffers' own groups (170 ps of slew on its net), and without it the
spread would be 24 ps. The partition's own insertion, 256 to 324 ps from its clock pin, is over the 200 ps that
the plan gives the partition's tree, so the top's trunk has at most 270 ps for the 595 ps limit.
