Top run 29/04 to GDS
====================

Run 29/04 is the first top of the RTL of commit acb74bc routed to the end. It was made with
``make -o part-synth -o part-views -o part-final top-final-views FLOW_THREADS=10`` from 2026-12-29 21:52, on the
views that partition run 29/03's final database gave (``build/ipte_part/ipte_part_*.lib``). The stages through
extraction ran with the flow of commit 611e71a (the top's route-every-net rounds). The swap stage then stopped on an
output port (``get_pins`` on ``cpu_offer[465]``), so the stages from 5_4 on ran again at commit 8d66702, whose
``flow/common/swap.tcl`` skips output ports; they ended at 02:37. The GDS merge took partition run 30/01's GDS, and
sign-off read run 30/01's final views. Run 30/01 differs from 29/03 only by threshold swaps inside the partition, so
its pins and the abstract are the same. A ``make`` from the committed files builds the top again on 30/01's views,
and at the default of 8 threads; that build has not been run.

Stages
------

=====================  ==========  =================================================================
stage                  time        result
=====================  ==========  =================================================================
1_synth                2 min       47,882 cells
2_1 to 3_5             21 min      placed, 3_5_place_late
4_1_cts, 4_2 trunk     12 min      +2.5 ps, hold -20.9 ps after 10,351 hold buffers
5_1_route_global       48 min      -80.2 ps, TNS -3.25 ns, hold -62.6 ps after two rounds, no overflow
5_2_route_detail       2 h 43 min  0 violations after 35 iterations
5_3, 5_4               5 min       -246.0 ps, TNS -7.85 ns, hold -89.6 ps, 2,474 slew misses at SS
5_5_swap, 6_final      7 min       1,249 threshold swaps: -138.0 ps, hold -87.7 ps
views                  4 min       LEF, Liberty at SS, TT and FF (``build/ipte/final``)
=====================  ==========  =================================================================

Global routing began at -123.7 ps (TNS -9.80 ns, hold -60.2 ps). The first round of repair read -90.4 ps
(TNS -1.03 ns) with 2,698 slew buffers and 374 hold buffers, and the second -80.2 ps (TNS -3.25 ns) with 849 and
1,046. So the second round gained 10 ps at the worst endpoint but lost 2.2 ns in all. The rounds added far fewer
hold buffers than run 29/01's 8,000 to 10,000, and no strip overflowed.

The detailed route fell from 41,489 violations to 88 by iteration 11, 10 by iteration 22 and 0 at iteration 35. It
took 2 h 36 min (14.4 hours of CPU, peak 25.5 GB). The top has 1,967,150 um of wire (M7 513 mm, M3 378 mm, M4 373
mm, M2 288 mm, M6 255 mm, M5 160 mm) and 1,030,267 vias.

Sign-off
--------

The whole ``signoff run signoff/ipte.toml -j 10 --record`` started at 2026-12-30 03:15 on commit 8d66702. A first
start at 02:37 was killed by the kernel for memory at 03:13, while a CI dry run ran beside it.

==========================  =================================================================================
check                       result
==========================  =================================================================================
slack                       open: setup -138.0 ps at SS (29 endpoints, 0.77 ns in all), hold -52.3 ps at SS,
                            -49.3 ps at TT, -50.4 ps at FF (1,241 endpoints), output setup -19.7 ps, output
                            hold -3.6 ps, removal -28.3 ps on ``ring_rst_n`` in shift mode
electrical                  open: 2,474 pins over the slew limit at SS, 1,152 at TT, 1,088 at FF
clocks                      open: port registers spread 56.2, 55.3 and 81.5 ps (at most 50), 51 clock pins
                            over 60 ps of slew at TT
size                        fail: 45,465 cells of the top's own (at most 45,000)
routing, gatesim, drc       fail only on the pending rows of run 26/06, which no longer fail (drc on 771 of
                            3,854 windows: no M9.W.5 marker on the 2.0 um M9 straps)
levels                      pass
ir                          pass: VDD 1.20%, VSS 0.95% at the virus power
lvs, power, bench, mutants  pass
==========================  =================================================================================

The worst setup path runs from the register file's ``enable`` to ``u_cpu_if.allow_near[16]``. The worst hold
paths are scan paths from ``g_column[3].u_fill.data[98]`` into ``g_south[3].u_return.rd_core[1]/SI``, between
registers on different branches of the tree. The mutant check reads 83.3% by the design's own bench, as before,
and its step for differences that no output uses was killed again (Yosys, exit -9).

Flat timing (``make flat-timing``, both levels' netlists and every copy's extraction) reads setup -138.0 ps at SS
(-121.7 ps across a partition edge), hold -52.3 ps at SS and -60.6 ps at FF, insertion 740.8 ps at SS and 512.0 ps
at FF, skew across the hierarchy 191.0 ps at SS and 152.5 ps at FF, and skew within a partition 41.3 ps. ``make
scan-shift SCAN_STAGE=6_final`` passes: 20 chains through both levels, 15,803 scan flops of the top and 7,828 in
each partition. ``make targets`` passes: utilisation 38.8% and 12.5%, SLVT 11.7%, 3.4% and 10.5% of 619,339
cells.

The run ends SIGNOFF FAIL: 22 checks pass; gatesim, size, routing and drc fail; slack, clocks and electrical are
open. The run took 92 minutes. After it, signoff/pending lost the three rows that no longer fail and gained the
size row; the run was not made again with them.
