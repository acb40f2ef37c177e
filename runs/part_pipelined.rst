Partition with pipelined RTL
============================

The partition RTL of 08:35 adds pipeline registers on the paths that the earlier placements showed 21 to 31
stages deep (see ``part_placement.rst``). It has no register at ``core_rst_n`` yet. It was run with ``LINES_PER_CORE`` 4
on the die of 162.756 x 118.26 um, through ``make flow-ci``, ``make part-views`` and ``make top-place`` on
8 threads. Timing is at the slow corner with ideal clocks and placement parasitics, and rests on typical-only
SRAM views, so the slacks are estimates.

What the tool said
------------------

Synthesis::

    44611  9.7E+03 cells

Floorplan and scan check (``make part-check``)::

    ok   starting utilisation 55.1% of the core area (target 52 to 56%)
    ok   placed utilisation 56.8% of the core area (at most 70%)
    ok   6554 of 6554 flops are scan flops, 0 exempt
    ok   chain 0 (core_clk): 3277 flops from scan_in[0] to scan_out[0]
    ok   chain 1 (core_clk): 3277 flops from scan_in[1] to scan_out[1]
    FLOORPLAN CHECK PASSED

Timing repair and detailed placement::

    [INFO RSZ-0094] Found 1202 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -270.591 |   -22892.7 |   -69207.2 |   1202 | c4_zero$_DFFE_PP_/D
        final |       2 |     230 |      160 |      0 |     3 |    +0.1% |   -0.385 |     -250.4 |       -0.4 |      1 | u_scanner.copy_q\[132\]$_DFF_P_/D
    worst slack max -5.2
    tns max -12.2
    worst slack min -4.0

Worst paths after detailed placement:

==========================================================  ======  ======  ==========  ==========
path (start to end)                                         slack   stages  cells (ps)  wires (ps)
==========================================================  ======  ======  ==========  ==========
u_scanner.s0_word[0] to u_scanner.s1_prio[0][5]             -5.2    12      824         111
u_scanner.s0_word[0] to u_scanner.s1_prio[0][0]             -3.6    12      823         111
unnamed register to u_scanner.copy_q[88]                    -0.5    24      861         86
u_lines.line_tag[47] to u_pend_data.u_sram                  -0.5    17      865         55
==========================================================  ======  ======  ==========  ==========

Hold at the fast corner fails on five paths from ``u_pend_data.fill_q[*]`` into the configuration SRAMs' inputs,
the worst by 4.0 ps.

Diagnosis
---------

- The pipeline registers did what they were meant to. Repair started from -271 ps instead of -556 ps, and
  ended with one endpoint 0.4 ps short. The worst path is now 12 stages, where it was 28.
- Detailed placement moved cells by their legal sites and cost about 5 ps on the scanner's word compare. That
  path fans ``s0_word[0]`` out through four BUFx2 before its logic, so it is a sizing and buffering miss, not
  logic depth.
- The hold misses are on the SRAM data inputs, whose typical-only view is derated by 10%. Hold repair belongs
  after the clock tree, which is not built yet.

Before and after
----------------

==============================  ==================  ==================
                                RTL of 07:31 (4)    RTL of 08:35 (4)
==============================  ==================  ==================
cells after synthesis           43,883              44,611
scan flops                      6,357               6,554
placed cells                    46,469              47,279
starting utilisation            54.3%               55.1%
failing before repair           4,348               1,202
WNS after repair (ps)           -141.8              -0.4
WNS placed (ps)                 -143.9              -5.2
TNS placed (ns)                 -75.3               -0.012
hold placed (ps)                -7.6                -4.0
repair time (s)                 214                 68
==============================  ==================  ==================

The column "RTL of 07:31 (4)" is the run of 08:00 (commit 278abc8 with ``LINES_PER_CORE`` 4).

Not checked
-----------

- No clock tree: skew, insertion delay and hold after the tree are not known, and the remaining 5 ps are left
  to the repair after the tree.
- Shift mode and the fast corner for setup were not read.
- No routing, so no overflow or DRC figures.
