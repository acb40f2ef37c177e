Top placement: reset distribution
=================================

The top is placed with the partitions as hardened macros, each timed by the Liberty view written from the placed
partition (``make part-views``). Clocks are ideal and the timing is at the slow corner in functional mode with
placement parasitics. The partition views rest on typical-only SRAM views, so the slacks are estimates.

Run of 07:05 (partition views of 07:03)
---------------------------------------

The die is 728.9 x 312.9 um with a column pitch of 179.712 um. Synthesis gave 33,613 cells of the top's own, and
``repair_design`` added 37,700 buffers on 8,743 nets (wide buses across the die, wires cut at 150 um), so 73,641
cells were placed. From the repair log::

    [INFO RSZ-0038] Inserted 37700 buffers in 8743 nets.
    [INFO RSZ-0094] Found 965 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -876.471 |    -3746.2 |   -90011.2 |    965 | u_part_4/core_rst_n
        final |      29 |     419 |       54 |      0 |     2 |    +0.0% | -511.541 |    -1551.3 |    -3091.6 |     27 | u_part_4/core_rst_n
    [WARNING RSZ-0062] Unable to repair all setup violations.

After detailed placement::

    worst slack max -514.3
    tns max -7862.0
    worst slack min 0.3

The failing paths, all from the reset distribution:

=====================================================  ========  ======  ==========  ==========
path (start to end)                                    slack     stages  cells (ps)  wires (ps)
=====================================================  ========  ======  ==========  ==========
u_reset.cpu_rst_n to u_part_4/core_rst_n               -514.3    13      464         325
u_reset.cpu_rst_n to u_part_7/core_rst_n               -477.1    12      411         320
u_reset.cpu_rst_n to u_part_5/core_rst_n               -460.1    12      434         279
u_reset.cpu_rst_n to u_part_6/core_rst_n               -368.9    11      376         246
u_reset.top_rst_n to u_part_0/core_rst_n               -317.7    8       298         273
u_reset.top_rst_n to u_part_3/core_rst_n               -282.5    7       264         272
u_reset.top_rst_n to u_part_1/core_rst_n               -238.6    8       286         206
u_reset.cpu_rst_n to u_cpu_if.g_core[12] offer         -201.2    16      862         281
=====================================================  ========  ======  ==========  ==========

The worst of them, shortened (``3_4_place_detail.timing.rpt``)::

    0.00    0.00 ^ u_reset.cpu_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   65.95   65.95 ^ u_reset.cpu_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
    1.59  788.35 v u_part_4/core_rst_n (ipte_part)
                970.00 ^ u_part_4/core_clk (ipte_part)
 -695.95  274.05   library setup time
               -514.30   slack (VIOLATED)

Diagnosis
---------

- Both ends are short of a register. In the top, one register in the south strip drives the reset of all eight
  partitions and the north-edge offer registers, so the wire crosses the die (up to 790 ps with 13 repeaters).
- In the partition, ``core_rst_n`` fans out to the synchronous resets of its control registers with no register
  at the pin. The partition's view therefore asks for about 700 ps of setup at the pin, against the 250 ps that
  the top's share of the cycle leaves (the port budgets of the partition).
- The north-edge offer paths are the same reset reaching the CPU-interface registers across the die.

Fix
---

Both are RTL changes: a register at ``core_rst_n`` in the partition, so that the pin is a plain registered input,
and a distribution register near each row of partitions in the top, placed with the row. The ports must still
stay closed until the distributed reset has ended at every partition, so the bench's reset runs cover the change.

The earlier run of 06:40 (views of the partition of 05:58) failed on a different path: ``scan_in[7]`` and
``scan_in[15]`` reached the partitions' scan inputs through 643 ps of the partition's own wire, because the first
flop of each chain lay far from its pin. Each chain now starts at the end of its band nearer its ``scan_in`` pin,
and ``repair_design`` runs with a maximum wire length of 150 um. Neither path appears in the run of 07:05.

=================  ==========  ==========  =========  ===================================
run                WNS (ps)    TNS (ns)    hold (ps)  worst path
=================  ==========  ==========  =========  ===================================
06:40              -414        -8.1        +0.8       scan_in to a partition's scan_in
07:05              -514.3      -7.9        +0.3       core reset to u_part_4/core_rst_n
08:08              -465.9      -5.9        +1.2       core reset to u_part_7/core_rst_n
08:55              -415.8      -5.1        +1.2       core reset to u_part_7/core_rst_n
=================  ==========  ==========  =========  ===================================

The run of 08:08 placed the top around the partition at ``LINES_PER_CORE`` 4 (die 701.352 x 290.790 um, column
pitch 172.8 um) with the top RTL of 07:45, before the reset fix. After repair 28 endpoints fail, all on the core reset::

    [INFO RSZ-0094] Found 335 endpoints with setup violations.
        final |      22 |     309 |       52 |      1 |     7 |    +0.0% | -469.966 |    -1282.9 |    -4595.6 |     28 | u_part_7/core_rst_n
    worst slack max -465.9
    tns max -5934.4
    worst slack min 1.2

The run of 08:55 used the pipelined partition of 08:46, still without a register at ``core_rst_n``. Its view asks
for 607 ps of setup at that pin, and the reset into ``u_part_4`` to ``u_part_7`` fails by 184 to 416 ps. Repair
left 6 endpoints, and detailed placement added misses of up to 147 ps on the CPU-interface response-to-offer
logic and of up to 95 ps on the AXI write select-to-data path::

        final |      14 |     221 |       45 |      0 |     4 |    +0.0% | -419.214 |     -953.3 |    -1212.9 |      6 | u_part_7/core_rst_n
    worst slack max -415.8
    tns max -5097.1

Runs of 11:59 and 15:24: copies near their loads, repair after legalisation
----------------------------------------------------------------------------

With the core reset registered at each partition's boundary (commit 57abca3), the run of 11:59 had no reset path
into the partitions left. It failed by 131 ps on three paths of the top's own logic, each a register that drives
loads across the die:

====================================================================  ======  ====================================
path (start to end)                                                   slack   cause
====================================================================  ======  ====================================
``u_cpu_if.g_core[15].u_port.cpu_offer[19]`` to ``scan_out[18]``   -  130.7   chain ends far from its pin
``u_axi_write.select[4]`` to ``u_axi_write.issue_data[122]``          -126.6  one select for all eight data chains
``u_reset.cpu_rst_n`` to ``u_cpu_if.g_core[0].u_port.response[1]``    -113.6  one reset register for 64 ports
``u_cpu_if.g_core[5].u_port.cpu_offer[6]`` to ``cpu_offer[106]``      -109.4  offer register pulled to the history
====================================================================  ======  ====================================

Commit 5158614 gave each of these a copy near its loads: a CPU reset copy for each partition's eight ports, a copy
of the write select beside each partition's data, a kept copy of the offer register for the history (so that the
output register sits at its pins), and chains that end at the flops nearest their pins. Function is unchanged (all
twelve bench runs pass on seeds 1 and 2).

The run of 15:24 (clean checkout of commit 5158614, 6 threads) repaired to -0.1 ps, and detailed placement then
lost 82 ps on the north-west partition's write data, whose gates stand in the crowded channel between the rows::

    3_3_place_repair   worst slack max -0.1     tns max -0.1
    3_4_place_detail   worst slack max -81.9    tns max -1827.2

A repair on the legal placement followed by a second legalisation (``flow/common/place_late.tcl``, stage
``3_5_place_late``) brought it within the target::

    3_5_place_late     worst slack max -17.2    tns max -35.2    worst slack min 0.7

The eight failing endpoints left are all ``u_axi_write.select_near[4]`` to ``issue_data`` bits (-17.2 to -0.3 ps).
The top has 36,571 cells of its own at synthesis and 91,841 placed instances. The floorplan and scan check passed
(placed utilisation 26.7% of the free area).

Not checked
-----------

- Flat timing across the levels: the top sees each partition only through its Liberty view.
- No clock tree, so the balance of the trunk against the partitions' trees is not known.
- No global route, so the congestion of the south strip and the M7 crossings is not known.
