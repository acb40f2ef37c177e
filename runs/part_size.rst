Partition size and LINES_PER_CORE
==================================

The first synthesis of the complete partition RTL (RTL of 04:45, ``LINES_PER_CORE`` 8) came out at 2.8 times
the specification's estimate of about 21,000 cells a partition. This record covers that run, the split by unit
that explained it, and the run at ``LINES_PER_CORE`` 4 that followed.

What the tool said
------------------

ORFS synthesis (ASAP7 SS, LVT, RVT and SLVT, ``synth_stat.txt``)::

    59351 1.13E+04 cells
        5   ICGx1_ASAP7_75t_R
        1   fakeram7_64x256
        4   fakeram_256x64

A second synthesis of the same units with the hierarchy kept (yosys generic gates before mapping, 51,800 in
all), one line a unit::

    === ipte_part_spill$ipte_part.u_spill ===          13744 cells
    === ipte_part_lines$ipte_part.u_lines ===           8178 cells
    === ipte_part_miss$ipte_part.u_miss ===             7382 cells
    === ipte_part_scanner$ipte_part.u_scanner ===       4840 cells
    === ipte_part_resolver$ipte_part.g_core[0].u_resolver ===  611 cells  (one of eight)
    === ipte_part_writeback$ipte_part.u_writeback ===   2871 cells
    === ipte_part_waitbuf$ipte_part.u_waitbuf ===       2188 cells
    === ipte_part_pend_data$ipte_part.u_pend_data ===   1971 cells

Diagnosis
---------

The generic gates were counted by unit, with flops in brackets. The second column is the same count on the RTL
of 07:31 at ``LINES_PER_CORE`` 4. The RTL changed between the two, so that column mixes both effects.

========================  ===================  ==================
unit                      LINES_PER_CORE 8     LINES_PER_CORE 4
========================  ===================  ==================
spill vector              13,744 (1,609)       9,924
line tags and summaries   8,178 (1,736)        4,436
miss and victim choice    7,382 (515)          6,273
scanner                   4,840 (435)          3,651
8 resolvers               4,888 (8 x 63)       2,401
writeback buffers         2,871 (533)          2,189
wait buffer               2,188 (116)          1,142
pending data path         1,971 (512)          1,971
others                    5,738                4,841
total                     51,800               36,828
========================  ===================  ==================

- The spill vector is the largest unit. It holds 32 chunks a core, each with a spill bit and a priority, for
  eight cores, and only its comparison with the worst cached line depends on the lines.
- The line state (tags, dirty and state bits, summaries, rescan flags) and the resolver trees halve with the
  lines. ``LINES_PER_CORE`` is the only sizing parameter that the specification leaves open.
- No setting of ``LINES_PER_CORE`` reaches 21,000 cells, because the spill vector, the writeback buffers and the
  pending data path stay near 14,000 generic gates at 4 lines a core.

Fix
---

``LINES_PER_CORE`` goes from 8 to 4, the lower end of the range that the specification accepts. That is the
setting nearest the estimate. The die of the partition then shrinks to keep the starting utilisation at 54%
(``flow/ipte_part/config.mk``). The layout figures at 8 lines a core are from the run on the RTL of 07:31.

=================================  =====================  =====================
                                   LINES_PER_CORE 8       LINES_PER_CORE 4
=================================  =====================  =====================
cells after synthesis              59,351 (RTL of 04:45)  43,883 (commit 278abc8)
                                   57,752 (RTL of 07:31)
cell area at synthesis (um2)       6,904 (04:45)          5,293
                                   6,808 (07:31)
SRAM area (um2)                    4,365                  4,365
die (um)                           169.56 x 129.33        162.756 x 118.26
utilisation at the floorplan       52.5%                  51.8%
utilisation after the scan swap    55.0%                  54.3%
scan flops                         7,312                  6,357
placed cells                       61,128                 46,469
top column pitch (um)              179.712 (26 straps)    172.8 (25 straps)
=================================  =====================  =====================

The width plus a channel of 10 to 12 um must be a whole number of the top's M7 strap pitches (6.912 um). We took
25 pitches, 172.8 um, and a channel of 10.044 um, which keeps the top near the plan's 2.4:1.

Not checked
-----------

- The split by unit is of generic gates before technology mapping, which the mapped count exceeds by 15 to 20%.
- The count at 4 is still about twice the estimate. The estimate is the specification's, and the difference is
  recorded here, not hidden by a smaller configuration.
- Areas of the SRAMs come from the kit's abstract views, which have only a typical corner, so every figure
  derived from them is an estimate.
