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

Routed partition
----------------

Run 25/08 went on through detailed routing (40 minutes on 8 threads, 0 violations after the last iteration, no
antenna violation), the final stage with extracted parasitics, GDS and the hand-off views of each corner. The final
stage's timing: setup -34.3 ps at the slow corner (TNS -1.63 ns), hold +0.4 ps at the fast corner. The scan shift
simulation passed on its netlist (``scripts/scan_shift.py --levels part``, two chains of 3,655 flops, 7,311 bits
back in order through each).

The first whole ``signoff run signoff/ipte_part.toml`` on it (35 minutes with ``-j 8``) failed on five checks and
could not record its figures, since ``runs/signoff.csv`` had no row yet::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": fill_err
    FAIL  electrical   fail slew/func/SS: 34 pins over; worst _062859_/A 0.3444 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.034322 ns (at least 0) ... 155 of 15314 endpoints miss, by 1.63 ns in all
    FAIL  ir           fail drop/VDD: 3.1936 % (at most 0.6), 22.4 mV at clkbuf_leaf_199_core_clk (149.094, 172.53)
    FAIL  rtl          fail registers: 2990 of 7209 registers' next states differ from the RTL

- ``fill_err`` is read nowhere in the partition, since a failed fill needs no action there. It is now listed under
  ``[[allow]]`` with that reason.
- The drop sat at the north edge because the committed feed points (``signoff/ipte_part_power.toml``) were still
  those of the 169.56 x 129.33 um die: no feed above y = 126.2 um or east of x = 167.6 um. They are generated
  again from the top's grid of run 25/10 (1,787 landings of each rail in place of 1,176). Nothing checks yet that
  the committed file matches the current die.
- The RTL check pairs registers by name. 105 registers of the RTL (counters and pointers such as
  ``u_queue.count``, ``u_miss.rr_ptr``, ``u_accepts.ahead``) have no partner in the netlist, and 117 netlist
  registers have no name, so the next-state functions of the registers that read them differ. Yosys's FSM passes
  recode such registers. A scratch synthesis with ``SYNTH_ARGS = -noabc -nofsm`` kept their names (28 unnamed
  flops left of 31); the flow has not been run with it.

An ECO stage was tried on the routed database (repair of slew, setup and hold on its extracted wires, then a
detailed route of the touched nets). Repair reached +0.05 ps setup with 48 resized cells and 49 hold buffers, but
the detailed route then started from 3,035,806 violations. The same session had run ``extract_parasitics`` on
the routed database first, which drops the detailed router's patches, and that is the likely cause; it was not
tried again. The run was stopped, and the stage is not in the flow.
