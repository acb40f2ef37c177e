Partition placement: logic depth
================================

The partition is placed with ideal clocks and timed at the slow corner (SS, 0.63 V, 100 C) in functional mode,
with placement parasitics. The SRAMs have timing views at the typical corner only, which the constraints derate
by 10%, so every slack below is an estimate. Hold is read at the fast corner before the clock tree, where hold
repair does not run yet.

First placement (run of 05:05)
------------------------------

The first placement of the complete RTL (56,076 cells at synthesis, ``LINES_PER_CORE`` 8) reached timing repair
and stopped in detailed placement. After ``buffer_ports``, ``repair_design`` and ``repair_timing -setup`` the
worst slack was -238 ps and the total -944.7 ns over 5,402 endpoints. Timing repair had taken the worst slack
from -839 ps to -238 ps (2,220 threshold-voltage swaps, 1,065 upsizes, 476 buffers) and could do no more.

The logs of that run were overwritten by later runs. The worst paths, as read from its report:

=====================================================  ======  ==========  ==========
path (start to end)                                    stages  cells (ps)  wires (ps)
=====================================================  ======  ==========  ==========
u_queue.count[0] to the configuration SRAM addr_in     34      1,084       74
u_queue.count[0] to the pending SRAM                   32      1,068       87
u_miss.commit_core to u_miss.state                     31      1,132       45
u_miss.commit_core to u_spill.entry_prio[*][5]         23      1,064       111
=====================================================  ======  ==========  ==========

Detailed placement failed on port buffers at south pins under the SRAM bank::

    [INFO DPL-0035]  output629
    [INFO DPL-0035]  u_pend_data.fill_q\[47\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

- Time goes into logic depth, not wire: about 30 to 35 ps a stage at SS, and 25 to 35 stages a path, against
  less than 120 ps of wire on any of the worst paths. Sizing and buffering cannot recover that, so these paths
  need pipeline registers in the RTL.
- The first two paths put the queue head, the tag match, the arbitration and the SRAM address in one cycle.
  The fourth is the fanout of the commit decode to the 256 spill entries.
- The port buffers start at their pins. Under the SRAM bank the nearest free row lies beyond the default
  displacement of detailed placement.

Fixes
-----

- Flow: ``PLACE_MAX_DISPLACEMENT`` 80 um in ``flow/ipte_part/config.mk``, so a buffer can travel past a macro
  and its keep-out. Detailed placement has passed in every later run.
- RTL: the partition RTL changed between runs, and the queue-to-SRAM paths had left the worst list by the run
  of 05:58. The commit decode and the line state remained.

Later placements
----------------

The run of 07:34 (RTL of 07:31, ``LINES_PER_CORE`` 8) is the last one at 8 lines a core. From its repair log::

    [INFO RSZ-0094] Found 5307 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -619.265 |  -331578.0 | -1322943.1 |   5307 | _107113_/D
        final |       7 |    2722 |      584 |      1 |   102 |    +0.6% | -134.338 |   -78631.1 |  -278131.7 |   3986 | u_miss.commit_line\[0\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

and after detailed placement::

    worst slack max -135.8
    tns max -285624.3
    worst slack min -5.8

Its worst paths:

=============================================================  ======  ==========  ==========  ==========
path (start to end)                                            slack   stages      cells (ps)  wires (ps)
=============================================================  ======  ==========  ==========  ==========
u_miss.commit_core[0] to u_miss.commit_line[0]                 -135.8  29          1,022       62
u_lines.line_tag[206] to g_core[5].u_resolver.half_q[0][12]    -132.7  26          1,028       41
c4_line[2] to u_lines.line_sum_bit[466]                        -130.5  24          1,000       72
u_miss.commit_line[1] to u_spill.entry_prio[251][2]            -130.2  21          979         97
=============================================================  ======  ==========  ==========  ==========

============  ===============  =========  ==========  =========  =========================
run           cells (synth)    WNS (ps)   TNS (ns)    hold (ps)  worst path
============  ===============  =========  ==========  =========  =========================
05:05         56,076           -238       -944.7      +0.1       queue count to SRAM address
05:58         55,943           -137.1     -444.1      +2.3       unnamed register to line_urgent
07:03         57,150           -185.7     -377.8      -6.1       commit_core to victim_way
07:34         57,752           -135.8     -285.6      -5.8       commit_core to commit_line
08:00 (4)     43,883           -143.9     -75.3       -7.6       unnamed register to line_flag
============  ===============  =========  ==========  =========  =========================

The run of 08:00 is the first at ``LINES_PER_CORE`` 4 (marked (4)), on a die of 162.756 x 118.26 um. Its worst
paths run from one register that synthesis left unnamed to ``u_lines.line_flag[*]``: 28 stages, 1,002 ps of cells
and 90 ps of wire. Halving the lines cut the failing endpoints from 3,986 to 1,842 after repair and the total
to a quarter, but not the depth of the worst path::

    [INFO RSZ-0094] Found 4348 endpoints with setup violations.
        final |       0 |    1629 |      346 |      2 |    78 |    +0.4% | -141.772 |   -41510.5 |   -73930.5 |   1842 | u_lines.line_flag\[17\]$_SDFFE_PP0P_/D

The RTL changes cut the total negative slack to less than a third, but the worst slack stays between -135 and -190 ps, and
it moves between the miss unit, the line state and the resolvers as each is cut. The paths stay 21 to 31 stages
deep with less than 100 ps of wire, so the remaining work is in the RTL: registers after the commit decode, in
the line-summary update and ahead of the resolver trees. ``repair_timing`` with ``-repair_tns 0`` instead of 100
gave the same worst and total slack in the same time.

Not checked
-----------

- No clock tree, so neither skew nor hold after the tree is known. The hold figures are before hold repair.
- Shift mode and the fast corner for setup were not read in these runs.
- No routing, so no overflow or DRC figures.
- The SRAM timing is from typical-only views.
