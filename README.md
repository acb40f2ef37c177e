# Iolite-IPT: interrupt pending-table engine

The engine keeps the pending state of message-signaled interrupts for the 64 cores of a server processor and
offers each core its highest-priority enabled pending interrupt. Each core owns a pending table of 8,192 bits in
memory. Eight hardened partitions (`ipte_part`, eight cores each) cache those tables in 256-bit chunks, hold one
configuration byte per interrupt ID, rescan lines and resolve one offer per core. The top (`ipte`) takes set and
clear messages at its south edge, moves chunks to and from memory over one AXI4 master, runs the flush sequencer and
the register-ring node, and drives the 64 offers out of its north edge. The kit is ASAP7; the core clock is 1.0 GHz,
signed off at SS, 0.63 V, 100 C.

![Routed partition, fill cells left out](runs/ipte_part_routed.png)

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
| Partition cells | about 21,000 | 57,879 at synthesis, 60,891 routed without taps and fill (`LINES_PER_CORE` 8) | runs/lines_per_core_8.rst, run 25/11 |
| Partition starting utilisation | 54% | 35.0% (pending): the die was set when scan chains over unplaced rows made most of the routing demand; 54% has not been tried again | runs/scan_chain_order.rst, `make part-check` |
| Top cells of its own | about 15,000 | 36,543 at synthesis, 58,475 after the tree without taps | runs/top_routing_room.rst, run 25/14 |
| Setup at the slow corner, placed (partition) | WNS no worse than -50 ps | +1.9 ps placed, +14.3 ps after the tree (hold +5.3 ps) | run 25/11, stages 3_4_place_detail and 4_1_cts |
| Setup at the slow corner, placed (top) | WNS no worse than -50 ps | +11.0 ps on the partition's tree-stage views, with the top's own wire estimate (with the platform's, -36.7 ps in run 25/10's floorplan) | run 25/14, stage 3_5_place_late |
| SLVT share | at most 32% of cells | 10.7% partition (routed), 3.8% top (tree stage), 10.0% whole | `scripts/targets.py --stage 6_final --database ipte build/ipte/4_1_cts.odb`, runs 25/11 and 25/14 |
| Utilisation after placement | 70% partition, 60% top outside the partitions | 36.8% (routed) and 7.9% (tree stage) | the same run of `scripts/targets.py` |
| Scan shift through every chain | every chain shifts at 100 MHz | pass: 2 chains of 3,650 flops in the routed partition; 20 at the top on tree-stage netlists (partition of run 25/02) | `scripts/scan_shift.py --levels part` on run 25/11's 6_final; `make scan-shift SCAN_STAGE=4_1_cts` (session of 2026-12-25, before the pin move) |
| No control output unknown after reset | none | none, after core, ring and both resets | `make four-state` (Icarus, RTL of commit 5158614) |
| Mutants | 85% of 30, 70% of 20 in control | partition: 90% of 30, control 90% of 20; top: 93.3% of 30, control 90% of 20 | `--only lock,design,bench,mutants,coverage -j 4` at each level on the bench of commit e5bfd29 |
| Coverage of the RTL | 90% of lines and branches | partition 99.66% lines, 99.57% branches; top 99.59% lines, 99.40% branches | the same runs; coverage is in CI |
| Setup and hold in every mode, final grid | met | partition: setup -12.8 ps in func at SS (22 of 15,293 endpoints, TNS -0.13 ns, pending), hold met (+7.4 ps), shift met; top not routed yet | `signoff run signoff/ipte_part.toml` of 15:27 on run 25/11 |
| Global route | no overflow | partition: none, 0 violations after detailed routing and after the repair stage's new route, DRC and LVS pass; top: none after 7 extra iterations (its first pass had 695,990 in run 25/10) | runs/README.rst, runs/top_routing_room.rst, runs 25/11 and 25/14 |
| Setup at the slow corner after the top's tree | met | -7.4 ps (TNS -0.09 ns), hold +1.3 ps | run 25/14, stage 4_1_cts |
| Insertion delay from the corner entry | at most 595 ps | not met: 719.5 ps at the latest register after the top's tree (partition pins 397.5 to 428.3 ps, the partition's own tree 198.2 to 280.0 ps in its views) | `build/ipte/reports/4_1_cts.tree.rpt`, run 25/14 |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | hierarchy 123.8 ps after the top's tree (not met); the partition's register clock arrivals span 224.6 to 290.7 ps (66.1 ps) after its own tree stage (`report_clock_latency`); the project's script not yet run on final layouts | run 25/14, run 25/11 stage 4_1_cts |
| Static IR drop at 1.25 times the virus power | 3% per rail, 2% at clock buffers (partition's share 0.6%) | partition alone 0.352% (2.47 mV) from the top's M7 landings; both levels added and the clock buffers not measured on final layouts | `signoff run signoff/ipte_part.toml` of 15:27 on run 25/11 |

Every slack rests on the SRAMs' typical-only timing views (derated by 10%), so it is an estimate. The partition's
routed figures use extracted parasitics; the top's use placement parasitics.

This design is **not signed off**. The partition is routed, with GDS and hand-off views from `make`, and its latest
whole `signoff run` ends OPEN with every failing item listed in signoff/pending (runs/README.rst). The top now
routes globally without overflow (runs/top_routing_room.rst), but has no routed database, GDS or whole sign-off
run yet, so the flat timing and the IR drop of both levels added have not run on final layouts. The RTL is not
frozen: the partition's RTL check fails on the names of registers in unpacked arrays (signoff/pending).

## Status

Closed so far:

- The specification, interface tables and review table (doc/), and two Murphi models that found six faults in
  the plan as first written (doc/models.rst). Each fault is fixed in the specification and has a directed bench
  phase. Later review cases (doc/design_review.rst, rows 13 to 20) are fixed in the design and covered by bench
  runs or layout runs.
- The full RTL of both levels at full size (eight partitions, 40 SRAMs), the self-checking testbench with twelve
  runs and the Python reference model. The bench specifies the ports from the first clock edge after power-on.
- Constraints for both levels and both modes, the flow through placement at both levels on designed floorplans
  (SRAM bank along the partition's south edge, pins by interface and edge, grids from M1 to M9, scan flops swapped
  and stitched in bands by placement), the floorplan and scan check, and `signoff run --early` passing at both
  levels.
- The partition through routing: its clock tree (clock-gate copies, SRAMs on the register tree, gated registers
  balanced), global route without overflow, detailed route with no violation, a repair stage on the routed
  database's extracted wires (5_3_extract, 5_4_eco) that routes every net again, GDS and hand-off views (LEF and
  Liberty at each corner, netlist, SPEF, SDC).
- The top's floorplan for routing: column channels of 12.96 um that take no cells, so that the wires between the
  rows cross the partitions on M7, and strips sized by the global route's counts; global routing reads the
  partitions as plain cells while it builds its grid, since it otherwise counts M7 over them as blocked.
- Mutants at both levels above their bars, and coverage in CI.
- The scan shift simulation through every chain (on the routed partition and the top's tree-stage netlist) and
  the four-state reset simulation, each shown to fail on a bad input (`make scan-shift-negative`,
  `make four-state-negative`).
- The project's scripts for flat timing with insertion and skew, utilisation and SLVT share, and static IR drop of
  both levels added, each with a target that must fail on a bad input; `make power-sources-check`, which writes
  the committed power sources again from the grid and compares them (it failed on the stale bump file after the
  top's die changed).

Open:

- The top's detailed route (run 25/14 had 1,295 violations after 13 iterations when the session ended), its repair
  stage on the routed database, final database, GDS and whole sign-off run.
  The top leaves its repair to the routed database (`SKIP_ROUTE_REPAIR`): on its global routes, timing read
  -283.5 ps before repair (hold -52.4 ps) against -7.4 ps after the tree, and repair there re-routed the grid for
  each new repeater.
- The partition's whole sign-off run ends OPEN on the items listed in signoff/pending with their figures (setup
  -12.8 ps, one pin's slew, the RTL check).
- Insertion (719.5 ps against 595 ps) and skew across the hierarchy (123.8 ps against 100 ps) after the top's
  tree; the partition's own tree spans 198 to 280 ps in its views.
- The partition's starting utilisation is 35% against 54% (signoff/pending).
- `LINES_PER_CORE` is 8, not 4: below 8 lines a core the power virus stalls (runs/lines_per_core_8.rst). The
  partition is therefore about 2.8 times the specification's estimate of 21,000 cells, and the top die (836.676 x
  463.32 um) larger than the plan's 620 x 250 um.
- Top mutant 13 (an accept while a line still replays its wait entries) survives, and 32 changes only ring data
  that the specification leaves free while `ring_out_valid` is low. Three partition mutants survive: two are
  judged equivalent and are not set aside by the tool, 10 (a second read of configuration bank 1 whose output is
  never sampled) and 23 (a wait entry's order bit that only delays a replay, where order between lines is free),
  and 19 changes only which flagged line is scanned first, which no test could time messages to show.
- CI takes about 31 to 37 minutes on this machine, against an aim of 20.

## Running it

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: function and mutants at both levels, the partition's flow through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make part-place`, `make part-views`, `make top-place` | the flow of each level through placement, one database per stage under build/ |
| `make part-cts`, `make part-route-global`, `make top-cts`, `make top-route-global` | clock trees and global routing of each level |
| `make part-final-views`, `make top-final` | detailed routing, the repair stage on the routed database (5_3_extract, 5_4_eco), the final database, netlist, SDC, SPEF and GDS, and the partition's hand-off views (the top's final stage not yet reached) |
| `make signoff` | every level to GDS, `signoff run` on each level, then flat timing, targets, IR drop, scan shift and four-state on the final layouts |
| `make targets`, `make flat-timing`, `make ir-drop` | utilisation and SLVT share, flat timing with insertion and skew, and static IR drop of both levels added (`TARGETS_STAGE` picks an earlier stage), each with a `-negative` twin |
| `make top-check` | the floorplan and scan check of the placed top, after `make power-sources-check` |
| `make power-sources` | writes the committed power sources (signoff/*_power.toml) from the top's grid |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations, with `-negative` twins that must fail |
| `make model` | the two Murphi models (outside CI) |

build/ is where every result goes; a stage runs again only when the content of its inputs or settings changes,
and the thread count (`FLOW_THREADS`) is one of the settings.
