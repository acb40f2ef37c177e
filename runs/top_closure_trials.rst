Top closure trials at global route
==================================

Run 28/01 is the top on the present floorplan (6.048 um column channels, 815.94 x 463.32 um) and the grid with
2.0 um M9 straps, built by ``make -o part-synth -o part-views top-route-global FLOW_THREADS=4`` at commit fb90bb0
on 2026-12-28 (05:15 to 06:36), on the views of the partition's run of that morning (03:37 to 05:09). We tried
three changes for the next layout run in scratch copies of the flow, on the same partition views and at the same
thread count:

- the write gather's kept select copies (``pair_select``, the ``select_near`` registers) and the CPU interface's
  ``allow_near`` copies moved toward the centroid of their loads after global placement, with routability-driven
  placement (``PLACE_ROUTABILITY`` 1)
- the scan chains ordered again after the tree, by tree and then by clock leaf in tiles along each chain, with
  each chain's ends and length kept
- ``set_max_transition 320 [current_design]`` in both top SDCs, since the partition views carry no slew limit

None of them is in the flow. Together they left the global routes worse in setup and hold than run 28/01, and each
had a cost of its own, below. The OpenROAD crash in incremental global routing (signal 11 in ``removeNet`` from
``UnbufferMove``) did not occur in the two global route stages with repair (28/01 and 28/04), so
``-skip_buffer_removal`` was not tried.

Results
-------

Run 28/04 has all three changes as they were last written, from the placement of 28/03 (28/03 and 28/04 differ
only from the tree stage on). Hold buffers are the cells that hold repair inserted (named ``hold*``) in the
database of stage ``5_1_route_global``, and those on scan links are the ones whose loads are all SI pins.

==============================================  ====================  ====================
top, stage 5_1_route_global after three rounds  28/01                 28/04
==============================================  ====================  ====================
setup WNS (ps) / TNS (ns)                       -48.5 / -1.50         -136.9 / -0.89
hold WNS (ps)                                   +1.2                  -14.7
before the rounds: setup, TNS, hold             -307.1, -8.83, -89.2  -295.6, -8.85, -56.5
hold buffers (of them on scan links only)       23,312 (10,732)       17,067 (11,213)
global route wire length (um)                   2,019,601             2,385,351
overflow                                        0                     0
slew repair at placement: nets, buffers         299, 1,423            1,881, 4,609
cells over the partitions after that repair     1,293                 2,753
detailed placement, global route stage (s)      169, 2,687            1,607, 2,031
==============================================  ====================  ====================

The slew limit did what it was for. On placement estimates of each global-routed database, with the limit set in
the session, 41 input pins stood over 320 ps in 28/01, 34 of them partition pins (worst 869.1 ps), and 9 in 28/04,
none of them a partition pin (worst there 285.5 ps).

Register copies
---------------

In 28/01 the ten worst endpoints are the held registers of column 3, all from one select copy::

    -48.5 max  u_axi_write.g_column[3].pair_select[1]$_SDFFE_PN0P_ -> u_axi_write.g_column[3].held[141]$_DFF_P_

After global placement every select copy stood beside the arbiter (x = 308 to 354 um), and its 271 loads in its
column. The synthesised netlist drives them through a buffer tree whose first buffer stands beside the copy. In
28/02 the copies moved alone (column 0's by 369 um), and each then drove its tree back from beside the source:
on placement estimates its paths fell from over +86.8 ps to -2.9 ps. 28/03 and 28/04 move each buffer of the tree
to the centroid of the loads below it, and the select copies only, since the ``allow_near`` copies, whose inputs
cross the die on wires too short for a repeater, read -36.0 ps at their inputs in a repair estimate after the move.
On the global routes of 28/04 the column 0 select copy's paths are still the worst, with 163 ps of wire and
489 ps of slew on one branch::

    -136.9 max  u_axi_write.g_column[0].pair_select[1]$_SDFFE_PN0P_ -> u_axi_write.g_column[0].held[238]$_DFF_P_

Routability-driven placement was tried only together with the slew limit, so its own share of the table is not
known.

Scan order by leaf
------------------

The base's chains of 5,149 flops have 3,780 to 4,437 links between two leaves. Taken a whole leaf at a time, a
chain was up to twice as long, because the gated trees' leaves in the register file's area spread over up to 100
um. In tiles along the chain, with the longest tile that kept the chain's length, 28/02 reordered only chain 18.
The greedy order of 28/03 reordered all three core chains but made one link across the die, whose SI setup read
-1,143.4 ps before the tree stage's repair. With each link held to at most 20 um over the longest stitched link of
its tiles (28/04), only chain 18 was reordered again (3,780 to 2,415 links between leaves), and the hold buffers
on scan links did not fall. On 28/01's tree the same rule reordered chains 16 and 17 (4,262 to 2,820 and 3,942 to
2,361 links), so the result depends on the placement.

Slew limit
----------

At placement the limit found 1,881 slew violations (299 in 28/01), and repair put 4,609 repeaters on them. After
it 2,753 cells stood over the partitions (1,293 in 28/01), which points to the wires into the partitions' pins,
many of which cross the other row on M7 and are kept whole by the floorplan for that reason. Legalisation took
27 minutes instead of 3 to move those cells to the strips, and the global routes were 18% longer. Which nets the
repeaters went on was not traced.

Runs
----

- 28/02 (06:43 to 07:56): all three, the copies moved alone, ``allow_near`` included, the leaf order kept only
  within the stitched length. Stopped after the tree stage (-56.9 ps, TNS -1.54 ns, hold -16.6 ps, 12,099 hold
  buffers), once the placement above had shown the copies' fault.
- 28/03 (from 07:57): the copies' buffer trees moved too, select copies only, the greedy leaf order. Tree stage
  -182.9 ps after repair. Stopped in global routing at 09:31 for the link across the die.
- 28/04 (09:37 to 10:25): as 28/03 with the link rule, from 28/03's placement.

Not run: any change alone through global routing, a detailed route of any of these runs, and the flow's 8 threads.
The trial code stays out of the repository.
