# Iolite-IPT: interrupt pending-table engine

The engine keeps the pending state of message-signaled interrupts for the 64 cores of a server processor and
offers each core its highest-priority enabled pending interrupt. Each core owns a pending table of 8,192 bits in
memory. Eight hardened partitions (`ipte_part`, eight cores each) cache those tables in 256-bit chunks, hold one
configuration byte per interrupt ID, rescan lines and resolve one offer per core. The top (`ipte`) takes set and
clear messages at its south edge, moves chunks to and from memory over one AXI4 master, runs the flush sequencer and
the register-ring node, and drives the 64 offers out of its north edge. The kit is ASAP7; the core clock is 1.0 GHz,
signed off at SS, 0.63 V, 100 C.

![Placed partition](runs/ipte_part_placed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review table is
doc/design_review.rst and the protocol models are described in doc/models.rst.

## Targets and results

Figures from the bench come from the Verilator build of the RTL at commit 5158614 (seeds 1 and 2). Figures from the
flow come from the runs recorded in runs/ (runs/README.rst lists them). The RTL has not changed since commit 5158614.

| target (specification) | limit | measured | made by |
|---|---|---|---|
| Throughput, power virus | at least 1000 messages per kcycle | 1000.0 | bench run `+test=workload` |
| Hit latency, south edge to north edge | at most 14 cycles | 10 on both rows | bench run `+test=latency` |
| Flush under traffic | bounded (bench limit 600 cycles) | 485 cycles at most | bench run `+test=flush` |
| Partition cells | about 21,000 | 56,853 at synthesis, 60,410 placed without taps (`LINES_PER_CORE` 8) | runs/lines_per_core_8.rst, run 25/02 |
| Partition starting utilisation | 54% | 35.0% (pending): global routing overflowed at 54% and at 44% | runs/part_routing_room.rst, `make part-check` |
| Top cells of its own | about 15,000 | 36,571 at synthesis, 83,656 placed without taps | runs/top_placement.rst, run 25/04 |
| Setup at the slow corner, placed (partition) | WNS no worse than -50 ps | 0.0 ps placed, +0.4 ps after the tree (hold +7.8 ps) | run 25/02, stages 3_4_place_detail and 4_1_cts |
| Setup at the slow corner, placed (top) | WNS no worse than -50 ps | -177.3 ps (TNS -0.79 ns) on the partition's tree-stage views, whose clock latency now counts; -17.2 ps on the placed partition's views | run 25/04 and run of 15:24, stage 3_5_place_late |
| SLVT share | at most 32% of cells | 9.0% partition, 2.7% top, 8.1% whole (placed) | `make targets TARGETS_STAGE=3_4_place_detail`, partition of run 25/02 and the top placed on its views |
| Utilisation after placement | 70% partition, 60% top outside the partitions | 36.8% and 23.8% | the same run of `make targets` |
| Scan shift through every chain | every chain shifts at 100 MHz | pass: 2 chains of 3,655 flops in the partition, 20 at the top (16 through the partitions) | `make scan-shift SCAN_STAGE=4_1_cts` on the tree-stage databases (partition of run 25/02, top on the partition views before the pin move) |
| No control output unknown after reset | none | none, after core, ring and both resets | `make four-state` (Icarus, RTL of commit 5158614) |
| Mutants | 85% of 30, 70% of 20 in control | partition: 90% of 30, control 90% of 20; top: 93.3% of 30, control 90% of 20 | `--only lock,design,bench,mutants,coverage -j 4` at each level on the bench of commit e5bfd29 |
| Coverage of the RTL | 90% of lines and branches | partition 99.66% lines, 99.57% branches; top 99.59% lines, 99.40% branches | the same runs; coverage is in CI |
| Setup and hold in every mode, final grid | met | not measured: no level is routed | |
| Global route | no overflow | not met: the partition does not converge on M2 to M5 (about 250,000 of overflow at the first pass), the top has 3.4 million at its first pass | runs/part_routing_room.rst, runs/top_clock_and_route.rst |
| Setup at the slow corner after the top's tree | met | -201.8 ps (TNS -30.1 ns), the far partitions' scan outputs in functional mode first; hold +4.1 ps | run 25/04, stage 4_1_cts |
| Insertion delay from the corner entry | at most 595 ps | not met: 801 ps at the latest register after the top's tree (partition pins 374 to 398 ps, the partition's own tree 204 to 333 ps in its views) | runs/top_clock_and_route.rst, run 25/04 |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | partition 68.5 ps of register arrivals after its tree; hierarchy 223 ps after the top's tree (not met) | runs/part_routing_room.rst, runs/top_clock_and_route.rst |
| Static IR drop at 1.25 times the virus power | 3% per rail, 2% at clock buffers | not measured | |

Every slack rests on the SRAMs' typical-only timing views (derated by 10%) and on placement parasitics, so it is an
estimate.

This design is **not signed off**. No level has been routed yet. A whole `signoff run` of each level was made
before routing (runs/README.rst): both fail on every check that reads the routed database, and pass lock, design,
bench, coverage and mutants. The RTL is not frozen yet: the partition's routing room may still call for an RTL
change (fewer lines a core or narrower buses).

## Status

Closed so far:

- The specification, interface tables and review table (doc/), and two Murphi models that found six faults in
  the plan as first written (doc/models.rst). Each fault is fixed in the specification and has a directed bench
  phase. Six later review cases (doc/design_review.rst, rows 13 to 18) are fixed in the design and covered by bench
  runs.
- The full RTL of both levels at full size (eight partitions, 40 SRAMs), the self-checking testbench with twelve
  runs and the Python reference model. The bench specifies the ports from the first clock edge after power-on.
- Constraints for both levels and both modes, the flow through placement at both levels on designed floorplans
  (SRAM bank along the partition's south edge, pins by interface and edge, grids from M1 to M9, scan flops swapped
  and stitched by placement), placed timing within 50 ps at both levels, the floorplan and scan check, and
  `signoff run --early` passing at both levels.
- The partition's clock tree (clock-gate copies, SRAMs on the register tree, gated registers balanced, early
  groups delayed): 68.5 ps of register spread, setup +0.4 ps and hold +7.8 ps after its repair.
- Mutants at both levels above their bars, and coverage in CI.
- The scan shift simulation through every chain at both levels (on the tree-stage netlists) and the four-state
  reset simulation, each shown to fail on a bad input (`make scan-shift-negative`, `make four-state-negative`).
- The project's scripts for flat timing with insertion and skew, utilisation and SLVT share, and static IR drop of
  both levels added, each with a target that must fail on a bad input. They have run on placed databases only.

Open:

- The partition does not route: global routing on M2 to M5 overflows on the horizontal layers at every die and
  density tried, while M3 and M5 are half used or less (runs/part_routing_room.rst). The starting utilisation is
  35% against 54% (signoff/pending). Routing, GDS, hand-off views from the routed block and the whole sign-off run
  wait on it at both levels.
- `LINES_PER_CORE` is 8, not 4: below 8 lines a core the power virus stalls (runs/lines_per_core_8.rst). The
  partition is therefore about 2.7 times the specification's estimate of 21,000 cells, and the top die larger than
  the plan's 620 x 250 um.
- The partition's own insertion (256 to 324 ps) is over the plan's 200 ps share, which leaves the top's trunk at
  most 270 ps of the 595 ps limit.
- Top mutant 13 (an accept while a line still replays its wait entries) survives, and 32 changes only ring data
  that the specification leaves free while `ring_out_valid` is low. Three partition mutants survive: two are
  judged equivalent and are not set aside by the tool, 10 (a second read of configuration bank 1 whose output is
  never sampled) and 23 (a wait entry's order bit that only delays a replay, where order between lines is free),
  and 19 changes only which flagged line is scanned first, which no test could time messages to show.
- CI takes about 37 minutes on this machine (dry runs of commits fdc4a12 and 747d23b), against an aim of 20.

## Running it

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: function and mutants at both levels, the partition's flow through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make part-place`, `make part-views`, `make top-place` | the flow of each level through placement, one database per stage under build/ |
| `make part-cts`, `make part-route-global`, `make top-cts`, `make top-route-global` | clock trees and global routing of each level |
| `make part-final-views`, `make top-final` | detailed routing, the final database, netlist, SDC, SPEF and GDS, and the partition's hand-off views (not yet reached) |
| `make signoff` | every level to GDS, `signoff run` on each level, then flat timing, targets, IR drop, scan shift and four-state on the final layouts |
| `make targets`, `make flat-timing`, `make ir-drop` | utilisation and SLVT share, flat timing with insertion and skew, and static IR drop of both levels added (`TARGETS_STAGE` picks an earlier stage), each with a `-negative` twin |
| `make top-check` | the floorplan and scan check of the placed top |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations, with `-negative` twins that must fail |
| `make model` | the two Murphi models (outside CI) |

build/ is where every result goes; a stage runs again only when the content of its inputs or settings changes,
and the thread count (`FLOW_THREADS`) is one of the settings.
