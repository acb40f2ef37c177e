Top routing room
================

The top of run 25/10 (``top_clock_and_route.rst``) left 695,990 of overflow at the first pass of global routing
and did not converge. This record reads where the demand went and what the floorplan and the flow changed for
it. Every count comes from scratch copies of a stage's database under /var/cache, with one first pass of global
routing (``global_route -allow_congestion -congestion_iterations 0``) and the route guides it wrote, read back by
short odb scripts: guides crossing a line, and the cells of the congestion report by region, capacity and net.
These scripts were not kept in the repository; ``scripts/route_demand.py`` draws the demand map from the same
guides.

Where the demand went (run 25/10)
---------------------------------

First pass, per layer (``GRT-0096``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1530230        820720           53.63%            49 /  2 / 260497
    M3             2087950        866124           41.48%             1 / 10 / 258393
    M4             1612976        749111           46.44%            78 /  2 / 107943
    M5             1555999        315476           20.27%             1 /  8 / 35667
    M6             1482715        515872           34.79%            25 /  1 / 28900
    M7             1356077         94291            6.95%             0 /  5 / 4590
    Total          9625947       3361594           34.92%            154 / 28 / 695990

M7 is the only signal layer over a partition, and the plan sends the wires between the rows across the partitions
on it. It carried 7% of its tracks. Guides crossing the line y = 120 um (the middle of the south row) lay in the
three middle column channels (about 380, 420 and 270 nets, on M3, M5 and M7) and almost nowhere over the
partitions. Those channels were 6.05 um wide, since the column pitch was the largest multiple of the M7 strap
pitch within a channel of 12 um (29 pitches, 200.448 um), and each holds about 300 vertical tracks.

The wires went there because their cells did: 2,824 repair buffers, 207 other cells and 126 flops stood in the
column channels after placement. The repair at placement cuts every wire longer than ``MAX_WIRE_LENGTH`` (150 um)
and the platform's single signal estimate (0.0323 kohm and 0.173 fF a micron) made a wire across a partition
ask for a repeater; the channels were the only sites between the rows.

Horizontal demand was the other half. Under ``u_part_1`` (x = 280 um) about 1,900 nets crossed the 30 um south
strip, whose M2, M4 and M6 hold about 1,480 after the layer reserve; about 660 crossed the 12 um row channel at
x = 120 um, which holds about 590.

Changes
-------

- Column channels of 12.96 um (``CHANNEL_MAX`` 13, 30 strap pitches, column pitch 207.36 um), which is over the
  specification's 12 um for a plain channel, and a south strip and a row channel sized for the counts above.
- The column channels take no cells: a placement blockage over each row's height, and their rows cut away by the
  tap step (``TAP_HALO_X`` 6.5 um). A first try with the blockage alone failed legalisation
  (``DPL-0033``, 7,908 taps and end caps in blocked rows), and a blockage across the row channel too failed on the
  60 taps where the row channel meets a column channel.
- The top's placement estimate of signal wires is its own (``SIGNAL_WIRE_RC``): the mean of M2, M4 and M6 across,
  M7 upright. No repeater is asked for below 400 um (``MAX_WIRE_LENGTH``), so the wires between the rows stay
  whole and cross on M7. Cells that global placement leaves over a partition move up to 120 um to the nearest
  strip (``PLACE_MAX_DISPLACEMENT`` 100 x 120 um); at 80 um six repeaters in the middle of the rows found no site
  (``DPL-0036``).
- No non-default rule on the clock trunk or the trees (``flow/ipte/cts.tcl``, TRUNK WIRES): with double spacing on
  M4 to M7, global routing counted each trunk net at 200 tracks in every cell of its path.

First pass after the changes
----------------------------

=================================================  ============  ==========  ==============================
top (first pass of global routing)                 die (um)      overflow    M7 usage
=================================================  ============  ==========  ==============================
run 25/10: strip 30, row channel 12, channel 6.05  815.94 x 405  695,990     6.95%
strip 48, row channel 18, channel 12.96            836.68 x 429  189,932     4.88%
the same, every non-default rule taken off         836.68 x 429  171,188     5.37%
=================================================  ============  ==========  ==============================

The second row is the tree stage of the top on the old partition views with the wider strips and channels and
nothing else changed. In its congestion report the vertical overflow over the south row stood in columns at 50
to 60 um from each partition's west edge, where the trunk's risers cross: each riser cell had a usage of 200.
With 48 um the south strip still carried about 2,080 nets under ``u_part_1`` and 1,850 at x = 420 um, and its M2
overflowed, so the strip went to 60 um.

Global routing and the partitions' M7
-------------------------------------

With the column channels empty, the repeaters gone from the wires between the rows and the trunk's rules off
(tree stage of 2026-12-25 15:39 on the partition views of run 25/11, south strip 60 um, row channel 18 um), the
first pass did not improve: 696,609 of overflow, 570,815 of it on M3, and M7 carried 0.64% of its tracks. The
layer table showed why: M7's resource (2,219,476) was what M5's would be at M7's pitch, less its straps, so global
routing counted M7 as blocked over every partition, although the partition's abstract has no shape on M7.
Taking the top's M7 straps off raised it by 16% only. In a scratch session that read the partition's master as a
plain cell (``setType CORE``), M7's resource rose to 8,347,477 and the first pass fell to 60,096::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2574308        711559           27.64%            11 /  0 / 19082
    M3             3476355        500183           14.39%             0 /  1 / 1228
    M4             2660871        709431           26.66%             9 /  0 / 8786
    M5             2567933        182117            7.09%             1 /  1 / 22
    M6             2406535        501949           20.86%             4 /  0 / 30973
    M7             8347477        735231            8.81%             1 /  0 /  5
    Total         22033479       3340470           15.16%            26 /  2 / 60096

So global routing treats every routing layer over a hardened block as blocked. ``flow/common/blocks.tcl`` reads
the masters named in ``GRT_CROSSABLE_BLOCKS`` (the top names ``ipte_part``) as plain cells while global routing
builds its grid, and as blocks again at once, so the placer, the detailed router and the sign-off see the block
unchanged. The partition names none, so its stages are unchanged by it.

What was left was horizontal: under the AXI master (x = 275 to 400 um) about 9,300 in the congestion report's
cells, and broadcast wires that the router sent across the bottom 15 um of the partitions on M6, which they block
(``fill_cfg_addr[4]`` from the south strip to ``u_part_0`` and ``u_part_1`` ran 207 um on M6 at 3 um above their
south edge). The row channel did the same into the north row. The south strip went to 76 um and the row channel
to 24 um, with the reserve on M2 and M4 lowered to the partition's 0.25 and 0.15.

Result (run 25/14)
------------------

With the south strip at 76 um, the row channel at 24 um and the partitions open on M7, the stage
``5_1_route_global`` of run 25/14 (commit f821528, partition views of run 25/11, die 836.676 x 463.32 um) ended
with no overflow after 7 extra iterations of global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3275057        671973           20.52%             0 /  0 /  0
    M3             4104761        530312           12.92%             0 /  0 /  0
    M4             3495989        740780           21.19%             0 /  0 /  0
    M5             3033929        214659            7.08%             0 /  0 /  0
    M6             2856536        515068           18.03%             0 /  0 /  0
    M7             8757269        752617            8.59%             0 /  0 /  0
    Total         25523541       3425409           13.42%             0 /  0 /  0

``ipte_route_demand_25_14.png`` draws its guides (``scripts/route_demand.py``, 2 um bins, red horizontal, green
vertical): the wires between the rows now cross the partitions upright, and the densest bins lie in the south
strip under the AXI master at x = 290 to 330 um (up to 348 um of horizontal wire in a 2 um bin).
``ipte_placed.png`` is its placed database (stage ``3_5_place_late``): the column channels are empty and the top's
cells sit in the strips and the row channel.

On the global routes, with no repair on them, setup read -283.5 ps (TNS -53.5 ns) and hold -52.4 ps, against
-7.4 ps and +1.3 ps after the tree on placement estimates. The worst paths run along the strips on long buffered
wires with slews up to 260 ps (``u_regfile.ring_bad_address`` to ``u_ring_node.result_data``, 83.6 ps of wire on
one net). The repair there was stopped: each repeater that it added routed its nets again on the whole grid, and
the first electrical repair had not ended after 50 minutes. The top leaves its repair to the stage on the routed
database (``SKIP_ROUTE_REPAIR``), where parasitics are extracted once.

The detailed route of run 25/14 (stage ``5_2_route_detail``, 8 threads, from 16:50) counted 40,002 violations
after its first iteration, which took 75 minutes, then 4,043 after the sixth, 2,642 after the tenth and 1,295 after
the thirteenth (19:11), about 8 minutes an iteration, mostly end-of-line keep-out, shorts and spacing on M2 to M4.
It had not ended when the session did.
