Partition bank, pin span and global route
=========================================

With the scan chains in bands (``scan_chain_order.rst``) the partition's first pass of global routing dropped to
about 22,000 of overflow, and the stage's global route could run to its end. Four runs of the stage followed on
2026-12-25, each from the placement, on the RTL of commit 5158614 with ``FLOW_THREADS=8``. They are the runs
25/05 to 25/08 of the runs table.

Overflow at the fill pins
-------------------------

Run 25/05 kept the layer adjustments of the flow (0.3 on M2, 0.2 on M4). Its global route stopped after 72 extra
iterations with 32 of overflow, every one of them at most 1 and all in the rows beside the east pin span::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Total          3306768       1045816           31.63%             2 /  3 / 32
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

That corner (14 x 8 um) held 725 ``BUFx2`` cells, the port and hold buffers of the fill data inputs, at 74% of
its area. The router proposed less reserve on the horizontal layers, which are used to 30 to 40% elsewhere, so
M2 went to 0.25 and M4 to 0.15. Run 25/06 then routed without overflow after 100 extra iterations, but timing
before repair fell from +3.9 ps after the tree to -283.4 ps, with hold at -279.4 ps. The clock gates' own tree
had been routed round the bank: the net of one of its buffers went from 43.5 fF in the tree stage to 83.4 fF, and
the fill data gate was clocked at 614 ps in place of about 250 ps::

     4   83.42   59.23   33.60  197.32 ^ clkgate_buf_41/Y (BUFx12f_ASAP7_75t_SL)
                372.62  125.18  322.51 ^ clkgate_buf_38/A (BUFx12f_ASAP7_75t_SL)
                386.26  128.88  613.88 ^ u_pend_data.u_fill_icg.u_icg/CLK (ICGx4_ASAP7_75t_L)

A single first pass of the same database with global-routing parasitics put every register between 260 and
334 ps, so the late clock came from the extra iterations, which took the nets across the bank round it.

Run 25/07 kept the rows beside each pin span free of global placement for 8 um (``PIN_KEEPOUT``). Its global route
converged after 6 extra iterations, but hold before repair was -154.8 ps, on the fill data registers next to the
east pins, clocked 368 ps after the pins' reference at the fast corner::

    154.82  154.82   clock network delay (propagated)
    368.26  368.26   clock network delay (propagated)
            -154.79   slack (VIOLATED)

Fix
---

The fill data registers write the pending SRAM, which faced west at the other end of the bank, so their 256 wires
and their clock crossed the bank, which blocks M1 to M4. With the fill and writeback pins swapped, the writeback
bus crossed it instead, and the first pass rose from 26,857 to 51,878 of overflow. The bank now ends at the east
edge of the core, and all 618 south pins lie in one span west of it (1.08 to 46.92 um), beside the pending SRAM's
channel. The partition's clock pin moves from the centre of the south edge, which now lies over the pending SRAM,
to the middle of that channel (58.9 um). The top's trunk finds the pin by query. This changes the plan
(row 19 of the design review).

===============================  ==========  ===========  ========  ==========  ===========  ===========
run                              first pass  extra        final     WNS before  hold before  clock of
                                 overflow    iterations   overflow  repair      repair       fill data
===============================  ==========  ===========  ========  ==========  ===========  ===========
25/05, flow adjustments          22,041      72           32        --          --           --
25/06, M2 0.25, M4 0.15          --          100          0         -283.4 ps   -279.4 ps    614 ps slow
25/07, keep-out beside the pins  --          6            0         -68.6 ps    -154.8 ps    368 ps fast
fill and writeback pins swapped  51,878      42, stopped  --        --          --           --
25/08, bank at the east edge     26,857      4            0         -92.0 ps    +2.9 ps      --
===============================  ==========  ===========  ========  ==========  ===========  ===========
