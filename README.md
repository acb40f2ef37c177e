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

Figures from the bench come from the Verilator build of the RTL at commit cfcde73 (seeds 1 and 2). Figures from the
flow come from the runs recorded in runs/ (runs/README.rst lists them), each on the RTL that its row names. The RTL
is frozen at commit cfcde73 (doc/plan.rst, RTL freeze), whose second round of register stages at the top followed
the classes that the global routes of runs 26/01 and 26/02 still missed: a later RTL change needs a reason from a
report, a review or a failing test.

| target (specification) | limit | measured | made by |
|---|---|---|---|
| Throughput, power virus | at least 1000 messages per kcycle | 1000.0 | bench run `+test=workload` |
| Hit latency, south edge to north edge | at most 14 cycles | 10 on both rows | bench run `+test=latency` |
| Flush under traffic | bounded (bench limit 600 cycles) | 465 cycles at most | bench run `+test=flush` |
| Partition cells | about 21,000 | 58,346 at synthesis, 61,013 routed without taps and fill (`LINES_PER_CORE` 8) | runs/lines_per_core_8.rst, run 25/15 |
| Partition starting utilisation | 54% | 35.2% (pending): the die was set when scan chains over unplaced rows made most of the routing demand; 54% has not been tried again | runs/scan_chain_order.rst, `make part-check` on run 25/15 |
| Top cells of its own | about 15,000 | 41,036 at synthesis with every register kept (RTL cfcde73); run 25/16's 37,020 came to 60,701 after the tree without taps | run 26/04 stage 1_synth; runs/first_full_pass.rst, run 25/16 |
| Setup at the slow corner, placed (partition) | WNS no worse than -50 ps | +1.3 ps placed (hold +0.1 ps), TNS 0.0 after the tree (hold +5.8 ps) | run 25/15, stages 3_4_place_detail and 4_1_cts |
| Setup at the slow corner, placed (top) | WNS no worse than -50 ps | +4.7 ps on the routed partition's views, with the top's wire estimate weighted by run 25/14's routed layers; -340.9 ps on its global routes with no repair on them | run 25/16, stages 3_5_place_late and 5_1_route_global |
| SLVT share | at most 32% of cells | 10.8% partition (routed), 4.6% top (tree stage), 10.1% whole | `scripts/targets.py --stage 6_final --database ipte build/ipte/4_1_cts.odb`, runs 25/15 and 25/16 |
| Utilisation after placement | 70% partition, 60% top outside the partitions | 36.7% (routed) and 8.1% (tree stage) | the same run of `scripts/targets.py` |
| Scan shift through every chain | every chain shifts at 100 MHz | pass: 2 chains of 3,628 and 3,627 flops in the routed partition, 20 chains through both levels' final netlists (11,918 scan flops of the top, 7,255 in each partition) | `make scan-shift SCAN_STAGE=6_final` on runs 25/15 and 25/16 |
| No control output unknown after reset | none | none, after core, ring and both resets | `make four-state` (Icarus, RTL of commit cfcde73) |
| Mutants | 85% of 30, 70% of 20 in control | partition: 96.7% of 30, control 95% of 20; top: 96.7% of 30 (one more proved equivalent by the tool), control 95% of 20 | `--only lock,design,bench,mutants,coverage -j 6` at each level in a CI run on a clean clone of commit 0e6deff |
| Coverage of the RTL | 90% of lines and branches | partition 99.66% lines, 99.57% branches; top 99.78% lines, 99.56% branches | the same runs; coverage is in CI |
| Setup and hold in every mode, final grid | met | partition: met in func and shift at SS and FF (setup +2.57 ps at SS, hold +1.2 ps at FF); top: not met, setup -452.8 ps at SS (1,458 endpoints), hold -98.6 ps at FF, with no repair after its tree (pending) | `signoff run signoff/ipte_part.toml` of 00:14 on run 25/15; the whole top run of 12:47 on run 25/16 |
| Global route | no overflow | partition: none, 0 violations after detailed routing, DRC and LVS pass (run 25/15); top: none after 7 extra iterations, 3 M3 spacings left after its detailed route's 42 iterations, LVS passes (run 25/16) | runs/first_full_pass.rst |
| Setup at the slow corner after the top's tree | met | +3.4 ps (TNS 0.0), hold -10.1 ps on scan paths; -61.3 ps (TNS -3.68 ns, hold +7.3 ps) on its global routes after three rounds of repair | run 26/04, stages 4_1_cts and 5_1_route_global |
| Insertion delay from the corner entry | at most 595 ps | not met: 770.3 ps at the latest register at SS on the final layouts (669.9 ps after the tree on placement estimates); the trunk's runs were routed on M4 | `make flat-timing` on run 25/16's sign-off outputs |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | partition: 55.2 ps at SS, the worst of the eight copies in the top; hierarchy: not met, 229.9 ps at SS and 157.1 ps at FF on the final layouts | `make flat-timing` on run 25/16's sign-off outputs |
| Static IR drop at 1.25 times the virus power | 3% per rail, 2% at clock buffers (partition's share 0.6%) | partition alone 0.348% (2.43 mV) from the top's M7 landings (sign-off); both levels added 1.058% VDD and 1.142% VSS, clock buffers 1.087% and 1.188% (top) and 0.883% and 0.981% (partition with the top's drop), on the top's global routes, with each bump fed at the grid's crossings under its pad ; top at sign-off on its final layout: not met, VDD 4.35% and VSS 2.63% at the virus power itself (at most 1.8%, pending) | `signoff run signoff/ipte_part.toml` of 00:14 on run 25/15; `scripts/ir_drop.py` on run 25/16's global routes (runs/first_full_pass.rst); the whole top run of 12:47 |

Every slack rests on the SRAMs' typical-only timing views (derated by 10%), so it is an estimate. The partition's
routed figures use extracted parasitics; the top's use placement parasitics, or global routes where a row says so.

This design is **not signed off**. The partition of run 25/15, routed with GDS and hand-off views from `make`,
ends SIGNOFF PASS in its whole `signoff run` of 2026-12-26 21:39 on commit 2a31c4c (27 checks, with the bench's
new cases and the feed points of commit 496b8c5). The top's last routed database is run 25/16 (RTL before the
freeze), whose whole `signoff run` fails (runs/first_full_pass.rst), each failing item in signoff/pending with its
figure. No top of the frozen RTL has been routed in detail to the end. Runs 26/01 and 26/02 stalled at about
1,000 and 650 violations. Run 26/06 routes the trunk alone on M6 and M7 and the other clock nets on M4 to M7; its
global routes read -60.1 ps (TNS -2.07 ns, hold -23.7 ps), and its detailed route came down to 104 violations
after 22 iterations and was stopped there, unsaved, at the end of a session (runs/README.rst,
runs/top_global_route_timing.rst).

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
  database's extracted wires (5_3_extract, 5_4_eco) that repairs only a database that misses and then routes every
  net again, GDS and hand-off views (LEF and Liberty at each corner, netlist, SPEF, SDC). The RTL check passes
  since synthesis maps unpacked arrays to registers that keep their names (flow/common/synth.tcl), and the repair
  stage mends a few picoseconds of hold in place by slower thresholds, with no new route. The partition's whole
  sign-off run ends SIGNOFF PASS (run 25/15).
- Top synthesis that keeps every register as the RTL writes it (the four north relays had been merged into one set),
  and the top built on the routed partition's views (runs/first_full_pass.rst).
- The top's floorplan for routing: column channels of 12.96 um that take no cells, so that the wires between the
  rows cross the partitions on M7, and strips sized by the global route's counts; global routing reads the
  partitions as plain cells while it builds its grid, since it otherwise counts M7 over them as blocked.
- Mutants at both levels above their bars, and coverage in CI.
- The top of run 25/16 routed to the router's limit (3 spacings left), extracted and merged with the partition's
  GDS by `make top-final`, and its first whole `signoff run`: LVS, power, gate-level simulation, bench, mutants and
  coverage pass on the routed top, and the logic checks pass once the constant AXI outputs and the ring-to-core
  crossings were listed (runs/first_full_pass.rst).
- The scan shift simulation through every chain (on both levels' final netlists, run 25/16) and
  the four-state reset simulation, each shown to fail on a bad input (`make scan-shift-negative`,
  `make four-state-negative`).
- The project's scripts for flat timing with insertion and skew, utilisation and SLVT share, and static IR drop of
  both levels added, each with a target that must fail on a bad input; `make power-sources-check`, which writes
  the committed power sources again from the grid and compares them (it failed on the stale bump file after the
  top's die changed).
- The top's power sources: each bump feeds its M9 strap at the crossings with its rail's M8 straps under a 16 um
  pad (scripts/bumps.py). With one point at each bump's centre, off the grid's nodes, the top's drop on its
  global routes read 3.19% at 1.25 times the virus power, rising from south to north; with the pads, 1.32%, and
  every item of `scripts/ir_drop.py` passes on those routes (runs/first_full_pass.rst).

Open:

- Top timing. Run 25/16 is routed and extracted with no repair after its tree: setup -452.8 ps, hold -98.6 ps,
  3,358 pins over the slew limit (signoff/pending). The flow now routes clock nets on M6 and M7, holds the read pins
  to the middle of the south edge and repairs on the global routes in three rounds, and the RTL registers the paths
  that crossed the die in one cycle in two rounds (commits 30dfbc6 and cfcde73). Run 26/04 (cfcde73) reached
  -61.3 ps, TNS -3.68 ns and hold +7.3 ps on its global routes, against -340.9 ps, -107.1 ns and -88.9 ps for run
  25/16. What still misses there comes from where the placer put kept register copies (the write gather's select
  copies and the CPU interface's `allow_near`), which wants placement guidance (runs/top_global_route_timing.rst).
- Top detailed routing. With every clock net on M6 and M7, 26/01 and 26/02 stalled after 15 to 17 iterations on
  M2 to M4 and their vias; run 25/16, with its clock nets on M4 to M7, had routed to 3 violations. The flow now
  routes the trunk's 49 nets alone on M6 and M7 (stage `4_2_trunk_route`) and the rest of the clock on M4 to M7.
  Run 26/06's detailed route on that flow began as 26/02's (45,442, 15,882 and 15,334 violations) but then went
  on down (238 after 17 iterations, against 657 for 26/02, and 104 after 22). Its violations stood mostly in one
  area of the south strip that holds the register file, most of the tree's delay cells and 3,864 hold buffers at
  46% of cell area (28% in run 25/16). The top has 21,226 hold buffers, 6,073 chains of them on scan data pins, since consecutive
  chain flops hang on different branches of the tree. Ordering the chains along the tree's leaves after the tree
  halved the hold buffers at global route in a scratch trial but cost setup there (-102.5 ps against -60.1 ps), and
  is not in the flow.
- The repair stage on the routed database is off at the top (`SKIP_ECO_REPAIR`), since its new route of every
  net would be another detailed route of several hours. A route of the touched nets only was tried in scratch
  runs. On run 25/16's routed database, repair on the extracted wires (2,658 hold buffers, 487 resized cells, 16,243
  nets to route again) was followed by a detailed route that used about 8 GB and stopped after 20 minutes on a pin
  without access point (DRT-1231) that the repair had not touched; it is not in the flow.
- Top IR drop at sign-off: VDD 4.35% at the virus power on run 25/16 (at most 1.8%), in the top row of the south
  strip, whose VDD rail had no vias to M5, and 19 mV at the partitions' landings, since sign-off reads M7 to M9 at
  0.4 ohm a square. The grid now has wide M8 and M9 straps and stops 0.5 um under the partitions' south edges
  (doc/plan.rst, Power and IR drop); OpenROAD's grid analysis on run 25/16's final database with the grid rebuilt
  so, the same load and the same sources read 8.8 mV (1.25%). `scripts/ir_drop.py` has not run on final layouts.
- Top RTL check on run 25/16: `u_ring_node.ring_out_data[63]` had no RTL partner, since `response[63]` was
  always 1; the RTL now keeps three bits of the response kind (commit 30dfbc6), not yet judged on a routed top.
- Insertion 770.3 ps against 595 ps and skew across the hierarchy 229.9 ps against 100 ps on run 25/16's final
  layouts (flat timing at SS), with the trunk's runs on M4; the tree stage had read 669.9 and 98.4 ps on placement
  estimates.
- The partition's starting utilisation is 35.2% against 54% (signoff/pending).
- `LINES_PER_CORE` is 8, not 4: below 8 lines a core the power virus stalls (runs/lines_per_core_8.rst). The
  partition is therefore about 2.8 times the specification's estimate of 21,000 cells, and the top die (836.676 x
  463.32 um) larger than the plan's 620 x 250 um.
- Mutant survivors. Directed cases now catch the scanner's stage-3 pick reading the other block of a pair, a
  register-file clock gate whose scan enable is stuck at 0 (an extra bench run, `+test=clock_gates`, since on the
  stitched netlist the same cycle shifts the chains), a spill entry compared against its neighbour's index, a
  set replayed from the last wait entry one cycle late, a line marked for spill after an empty fill, a spill
  entry whose priority is never written (every entry of every partition is now written and read back), and a
  write slot whose core or chunk is not written at allocation (a case misses on chunks whose writes are held
  without response, in all 16 write slots of every partition); each was shown to fail on a copy of the RTL with
  that change and to pass on the RTL itself. Left without a test, each with its reason: the flush sequencer's
  reset value of `early` (a Yosys induction proof shows that no output differs), the BIST's last-element compare
  stuck at 0 as the condition of `element` (SBY `abc pdr` from reset: no output differs), a second read of
  configuration bank 1 whose data no output uses, a scanner mutant that drops `!abort[0]` from `end_par`
  (rtl/part/ipte_part_scanner.sv:452), which can differ only when both accumulators finish in one cycle (a
  property check with Yosys and ABC's `pdr` and the update pipeline's spacing rule showed that never happens), the
  register file's `decode` stuck at 1 in its base selects (ABC `dprove` on a miter of both register files with
  `scan_en` at 0: equivalent), and the AXI write master's `select_near` without its reset. That last one is
  equivalent only for resets that hold the distributed reset low for 3 cycles or more (ABC `dprove` on the write
  master behind its relays); with 2 cycles, which only a pulse of the pin shorter than a cycle gives, a column
  register of the write gather can keep a partition's entry through the reset. The specification's minimum of 32
  cycles rules that out, so no test within it can catch the mutant. Every proof assumes `scan_en` at 0 and ran in a
  scratch folder; none is kept in the repository. The replay case asks for equal replay timing from every wait
  entry, which the interface document does not state, and with `+seed=3` it fails to find a chunk of core 5 that
  misses (a weakness of the case; CI runs seed 1).
- CI took 38 minutes in a dry run on a clean clone of commit 0e6deff (with a detailed route beside it for its first 13
  minutes), 30 on commit 3778cbf, and 32 to 39 minutes on commits 45c63cf and e4d8c8b (each beside
  other work), against an aim of 20. Most of it is the two levels' mutant checks (31 and 10 minutes at the top and
  the partition in the second).

## Running it

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: function and mutants at both levels, the partition's flow through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make part-place`, `make part-views`, `make top-place` | the flow of each level through placement, one database per stage under build/ |
| `make part-cts`, `make part-route-global`, `make top-cts`, `make top-route-global` | clock trees and global routing of each level |
| `make part-final-views`, `make top-final` | detailed routing, the repair stage on the routed database (5_3_extract, 5_4_eco), the final database, netlist, SDC, SPEF and GDS, and the partition's hand-off views |
| `make signoff` | every level to GDS, `signoff run` on each level, then flat timing, targets, IR drop, scan shift and four-state on the final layouts |
| `make targets`, `make flat-timing`, `make ir-drop` | utilisation and SLVT share, flat timing with insertion and skew, and static IR drop of both levels added (`TARGETS_STAGE` picks an earlier stage), each with a `-negative` twin |
| `make top-check` | the floorplan and scan check of the placed top, after `make power-sources-check` |
| `make power-sources` | writes the committed power sources (signoff/*_power.toml) from the top's grid |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations, with `-negative` twins that must fail |
| `make model` | the two Murphi models (outside CI) |

build/ is where every result goes; a stage runs again only when the content of its inputs or settings changes,
and the thread count (`FLOW_THREADS`) is one of the settings.
