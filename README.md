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

Figures from the bench come from the sign-off command's bench run (`--only lock,design,bench`, default seed) at
both levels on the RTL of commit febc209 (the partition's again on 0546b9b, with the same figures), and other seeds and `LINES_PER_CORE` values from
`scripts/workload_rate.py` builds of the same RTL. Figures from the flow come from the runs recorded in runs/
(runs/README.rst lists them), each on the RTL that its row names. The RTL freeze (doc/plan.rst, RTL freeze) now
stands at commit 0546b9b. Its last change picks the wait buffer's replay with a shallower encoder, which a Yosys proof
shows equivalent, because the pick set the partition's worst path in run 31/01. The change before it answers the workload run over more instances of the power virus, which
stalled at 8 lines a core with seeds 20 and 108 of 1 to 112 on the RTL of commit acb74bc (986.9 and 978.6 messages
per 1,000 cycles): a partition short of credits goes first at both AXI arbiters, and the wait buffer holds 8 entries
(runs/power_virus_rate.rst). A later RTL change needs a reason from a report, a review or a failing test.

| target (specification) | limit | measured | made by |
|---|---|---|---|
| Throughput, power virus, memory answering in 120 cycles | at least 1000 messages per kcycle | 1000 with the default seed, 1000.0 with seeds 1 to 112 and with seeds 1 to 48 on tables of their own, with `msg_ready` high in all 12,000 counted cycles | bench run `+test=workload`; `scripts/workload_rate.py --lines 8`, also with `--tables` |
| Accepts under the power virus | at 8 lines a core, each core's accepts applied at least once every 400 cycles (800 at fewer lines) | 280 cycles with the default seed, 277 to 340 over those 160 instances | the same runs (`virus_accept_gap_cycles`) |
| Hit latency, south edge to north edge | at most 14 cycles | 10 on both rows | bench run `+test=latency` |
| Flush under traffic | within 600 cycles of the SLEEP write | 475 cycles with the default seed, 450 to 555 with seeds 1 to 8 (the longer ones not traced); 90 to 200 while about 2,000 spilled chunks are read back, with no stall at the south edge | bench run `+test=flush` (`flush_cycles_max`, `fill_back_flush_cycles`, `fill_back_stall_cycles`); `scripts/workload_rate.py --test flush` builds |
| Plain channels of the top | at most 12 um | 6.048 um, six plain channels, in run 29/04 (routed to GDS); run 26/06 had 12.96 um | scripts/check_floorplan.py as `make top-check` runs it, on run 29/04 |
| Partition cells | about 21,000 | 63,912 at synthesis on the RTL of commit 0546b9b (`LINES_PER_CORE` 8); 65,222 in run 28/07's final database without fill, on the RTL of cb5064d | run 31/02 stage 1_synth; runs/lines_per_core_8.rst, run 28/07 |
| Partition starting utilisation | 54% | 35.7% in run 31/02 (pending): the die was set when scan chains over unplaced rows made most of the routing demand; 54% has not been tried again | runs/scan_chain_order.rst; run 31/02 stage 2_1_floorplan |
| Top cells of its own | about 15,000 | 41,036 at synthesis with every register kept (RTL cfcde73); run 25/16's 37,020 came to 60,701 after the tree without taps | run 26/04 stage 1_synth; runs/first_full_pass.rst, run 25/16 |
| Setup at the slow corner, placed (partition) | WNS no worse than -50 ps | -2.0 ps placed, +19.7 ps after the tree (hold +8.4 ps) | run 28/05, stages 3_4_place_detail and 4_1_cts |
| Setup at the slow corner, placed (top) | WNS no worse than -50 ps | +4.7 ps on the routed partition's views, with the top's wire estimate weighted by run 25/14's routed layers; -340.9 ps on its global routes with no repair on them | run 25/16, stages 3_5_place_late and 5_1_route_global |
| SLVT share | at most 32% of cells | 11.7% partition, 3.4% top, 10.5% whole (619,339 cells), on the final layouts | `make targets` on runs 30/01 and 29/04 |
| Utilisation after placement | 70% partition, 60% top outside the partitions | 38.8% and 12.5%, on the final layouts | the same run of `make targets` |
| Scan shift through every chain | every chain shifts at 100 MHz | pass: 2 chains of the routed partition (the longer 3,914 flops), 20 chains through both levels' final netlists (15,803 scan flops of the top, 7,828 in each partition; the reset synchronisers' four flops stay off the chains) | `make scan-shift SCAN_STAGE=6_final` on runs 30/01 and 29/04 |
| No control output unknown after reset | none | none, after core, ring and both resets | `make four-state` (Icarus, present RTL), in CI with `make four-state-negative` |
| Mutants | 85% of 30, 70% of 20 in control | partition: passes (26 of 30 caught, 2 equivalent, 3 hung; control 17 of 20, 2 hung); top: not met at a release, 83.3% of 30 by its own bench (26 caught), control 90% of 20; survivors 1, 106 and 26 proven equivalent by `make mutant-proofs` (Status, Open) | `--only lock,design,bench,mutants,coverage -j 6` at both levels in a CI dry run on a clean clone of commit 2e0c630 (RTL of acb74bc); the top reads the same 83.3% and 90% in the dry run on commit 0546b9b |
| Coverage of the RTL | 90% of lines and branches | partition: passes (3 of 3 items, also in its sign-off run on run 29/03); top 99.8% lines, 99.6% branches | the CI dry run on commit 2e0c630; coverage is in CI |
| Setup and hold in every mode, final grid | met | partition: met, setup +4.2 ps at SS and hold +6.1 ps at FF in func, on wires routed once, after 194 threshold swaps (three of them launching registers for hold); top: not met, setup -138.0 ps at SS (29 endpoints, 0.77 ns in all), hold -52.3 ps at SS and -50.4 ps at FF (1,241 endpoints at FF), after 1,249 threshold swaps and with no other repair on its routed database (pending) | the partition's whole `signoff run` of 2026-12-30 01:14 on run 30/01; the top's whole run of 2026-12-30 03:15 on run 29/04 |
| Global route | no overflow | partition: none, 0 violations after detailed route, and routing, DRC and LVS pass at sign-off (runs 29/03 and 30/01); top: none in run 29/04, 0 violations after 35 iterations of detailed route, and routing and LVS pass at sign-off | runs/layout_acb74bc.rst, runs/top_run_29_04.rst |
| Setup at the slow corner after the top's tree | met | +3.4 ps (TNS 0.0), hold -10.1 ps on scan paths; -61.3 ps (TNS -3.68 ns, hold +7.3 ps) on its global routes after three rounds of repair | run 26/04, stages 4_1_cts and 5_1_route_global |
| Insertion delay from the corner entry | at most 595 ps | not met: 740.8 ps at the latest register at SS on the final layouts (512.0 ps at FF) | `make flat-timing` on the sign-off outputs of runs 30/01 and 29/04 |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | partition: 41.3 ps at SS, the worst of the eight copies in the top; hierarchy: not met, 191.0 ps at SS and 152.5 ps at FF on the final layouts | the same run of `make flat-timing` |
| Static IR drop at 1.25 times the virus power | 3% per rail, 2% at clock buffers (partition's share 0.6%) | partition alone: passes at sign-off on run 30/01, and read 0.33% (2.28 mV) from the top's M7 landings on run 28/08; both levels added 1.058% VDD and 1.142% VSS, clock buffers 1.087% and 1.188% (top) and 0.883% and 0.981% (partition with the top's drop), on the top's global routes, with each bump fed at the grid's crossings under its pad ; top at sign-off on its final layout: VDD 1.20% and VSS 0.95% at the virus power itself (at most 1.8%) | the partition's whole `signoff run` on run 28/08; `scripts/ir_drop.py` on run 25/16's global routes (runs/first_full_pass.rst); the top's whole run of 2026-12-30 03:15 on run 29/04 |

Every slack rests on the SRAMs' typical-only timing views (derated by 10%), so it is an estimate. The partition's
routed figures use extracted parasitics; the top's use placement parasitics, or global routes where a row says so.

This design is **not signed off**, and no layout of the present RTL (commit 0546b9b) has finished. Partition run
31/01, on the RTL of commit febc209, was stopped in detailed routing after its global routes read -29.7 ps at the
pending SRAM's address, a path through the wait buffer's replay pick; run 31/02, on 0546b9b, reached detailed routing
(-4.8 ps on its global routes after repair, no overflow; runs/layout_0546b9b.rst). The top of these RTLs was not laid out. The last finished layouts of both levels are of
the RTL of commit acb74bc, and every figure of the flow in this file is of them. The partition of that RTL is routed and merged to GDS
by `make` in run 29/03 (runs/layout_acb74bc.rst), and its repair stage keeps the routed database in run 30/01
(runs/routed_repair.rst). Its whole `signoff run -j 4 --record` of 2026-12-30 01:14 (commit 941ac1c, 70 minutes)
ends **SIGNOFF PASS** with 27 checks passing: slack (setup +4.2 ps at SS, hold +6.1 ps at FF), clocks, electrical,
routing, drc, lvs, ir, gatesim on both netlists, bench, coverage, mutants, equivalence, rtl and power among them. The
top of that RTL is routed to GDS in run 29/04 (runs/top_run_29_04.rst, 0 violations after detailed route)
on the views of partition run 29/03, and merged with run 30/01's GDS. Its whole `signoff run -j 10 --record` of
2026-12-30 03:15 on commit 8d66702 ends with slack, electrical and clocks open, size failing (45,465 cells of its
own against 45,000) and routing and gatesim failing only on rows of signoff/pending that no longer fail, which this
commit removes; lvs, ir (VDD 1.20%, VSS 0.95%), power, bench, coverage, mutants, equivalence, rtl, crossings and the
constraint checks pass. Drc failed only on the pending row for run 26/06's 8.0 um M9 straps: the 2.0 um straps
leave no marker of a judged rule in the 771 of 3,854 windows that the deck drew. Levels passes. The run ends SIGNOFF
FAIL (22 passed; failed: gatesim, size, routing, drc; open: slack, clocks, electrical). With the three stale rows
removed and the size row added in signoff/pending, those would read pass, pass, pass and open; the run was not
made again. signoff/pending holds every open item with its figure.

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
  sign-off run ended SIGNOFF PASS on run 25/15, the RTL before commit cb5064d. At both levels a swap stage
  (5_5_swap, flow/common/swap_stage.tcl) now finds threshold swaps that mend what setup and hold miss on the final
  wires, and the final stage makes them, with no wire moved.
- Top synthesis that keeps every register as the RTL writes it (the four north relays had been merged into one set),
  and the top built on the routed partition's views (runs/first_full_pass.rst).
- The top's floorplan for routing: column channels that take no cells, so that the wires between the
  rows cross the partitions on M7, and strips sized by the global route's counts; global routing reads the
  partitions as plain cells while it builds its grid, since it otherwise counts M7 over them as blocked.
- Mutants at both levels above their bars, and coverage in CI.
- The top of run 25/16 routed to the router's limit (3 spacings left), extracted and merged with the partition's
  GDS by `make top-final`, and its first whole `signoff run`: LVS, power, gate-level simulation, bench, mutants and
  coverage pass on the routed top, and the logic checks pass once the constant AXI outputs and the ring-to-core
  crossings were listed (runs/first_full_pass.rst).
- The top of the frozen RTL routed to the router's limit (run 26/06), extracted and merged to GDS by `make
  top-final`, and its whole `signoff run`: the RTL check now passes (every register paired), and so does static
  IR drop at sign-off (VDD 1.21%, VSS 0.93% at the virus power, at most 1.8%) on the grid of commit 496b8c5, with
  LVS, power, equivalence, structure, crossings, bench, mutants and coverage (runs/top_run_26_06.rst).
- The scan shift simulation through every chain (on both levels' final netlists, runs 25/16 and 26/06) and
  the four-state reset simulation, each shown to fail on a bad input (`make scan-shift-negative`,
  `make four-state-negative`).
- The project's scripts for flat timing with insertion and skew, utilisation and SLVT share, and static IR drop of
  both levels added, each with a target that must fail on a bad input; `make power-sources-check`, which writes
  the committed power sources again from the grid and compares them (it failed on the stale bump file after the
  top's die changed).
- The top's power sources: each bump feeds the M9 straps of its rail at their crossings with the rail's M8 straps
  under a 16 um pad (scripts/bumps.py). With one point at each bump's centre, off the grid's nodes, the top's drop
  on its global routes read 3.19% at 1.25 times the virus power, rising from south to north; with the pads, 1.32%,
  and every item of `scripts/ir_drop.py` passes on those routes (runs/first_full_pass.rst).

Open:

- The rate under the power virus rests on 160 instances and two directed phases of `+test=directed` (a waiting set
  of every core of partition 0 with read data held, and a partition behind on write grants while a flush walk adds
  writes), each failing on the RTL of commit 8d59ddf and passing on febc209. The first phase uses set messages, not
  accepts of evicted chunks as in the virus. The wait buffer's 8 entries are one a core, so two waiting messages of
  one core, or a message and an accept, on lines under fill would hold the queue head again; no instance showed it
  and no case tries it. A flush is one of the plan's cases in which messages wait: with memory at 40 cycles a
  three-core flush under a stream of misses at one message a cycle still lowers `msg_ready` (5 cycles with seed 1,
  1 with seed 4, in a scratch variant of the second phase), and at 120 cycles a two-core flush does, bounded by
  the 20 write slots.
- Top timing. Run 29/04 is routed and extracted with no repair after routing other than 1,249 threshold swaps:
  setup -138.0 ps at SS (29 endpoints, from the register file's enable to the CPU interface's `allow_near`
  registers), hold -52.3 ps at SS and -50.4 ps at FF (1,241 endpoints at FF, the worst on scan paths from the
  column fill registers into the south return relays), and 2,474 pins over the slew limit at SS (signoff/pending).
  Its global routes had read -80.2 ps and hold -62.6 ps. Against run 26/06 (-259.7 ps, 512 endpoints) the write
  gather's select copies no longer lead. Before the swaps, the extracted wires read -246.0 ps, 166 ps worse than
  the global routes, and no repair on the routed top is in the flow (next item).
- The repair stage on the routed database is off at the top (`SKIP_ECO_REPAIR`), since its new route of every
  net would be another detailed route of about three hours (run 29/04: 2 h 43 min at 10 threads). A route of the
  touched nets only does not serve yet: on partition run 29/03's routed database (scratch run 29/E1) the router
  assigned every guided net again, needed 24.2 GB at four threads and stopped on DRT-1231 ten minutes in
  (runs/routed_repair.rst).
- The directed bench run, which failed from one of gatesim's random starts in run 26/06's sign-off for a fault of
  the bench (fixed since), passes from every start on both of run 29/04's netlists, with every other run (24 of
  24 in the top's sign-off run of 2026-12-30 03:15).
- The top's mutant check passes in CI but reads 83.3% of 30 by the design's own bench, below the 85% that binds at
  a release, and it could not try its survivors for equivalence (its Yosys exited with -9, out of memory). Two
  survivors lie in the miss engine's new logic and are equivalent: 1 (rtl/part/ipte_part_miss.sv:423, the state
  term of `preempt` stuck at 1) can differ only in the commit state, where no miss request arrives because the
  engine is not open; 106 (line 636, the queue's `push` stuck at 1 in the entry write) writes only an entry beyond
  the queue's count. `make mutant-proofs` proves both on the miss engine alone, from a start of zeros. For 1,
  Yosys `equiv_induct` proves every output and register equal once the miss request is gated with `open`, and a
  SAT proof on the whole partition shows that a miss request implies `open` in every state, as rtl/ipte_part.sv
  gates all three of its sources. For 106, ABC `scorr` and `pdr` prove the miter of the two engines with free
  inputs. The other survivors of that draw have no test either: the register file's `decode` stuck at 1 in its base
  selects and a base register's clock gate with its scan enable stuck at 0 differ only while `scan_en` is high,
  which the own bench cannot drive because the stitched netlist shifts its chains then; the flush sequencer's reset
  value of `early` is proven equivalent by Yosys induction in the same check; and `select_near` without its reset
  needs a reset shorter than the specification's 32 cycles. No test within the specification can therefore lift the
  own bench above 25 of these 30. A pending row would fail CI's passing check as stale, so the item stands here.
- `make ir-drop` (both levels added at 1.25 times the virus power, and at the clock buffers) has run on global
  routes only (runs/first_full_pass.rst), not yet on final layouts.
- The layout of the present RTL at both levels, and both levels' sign-off on it. A `make` from the committed files
  builds both levels of it at the default of 8 threads (run 31/02 used 12, and run 29/04 10). Run 29/04 was built
  on partition run 29/03's views and signed off against run 30/01's, which differ only by threshold swaps inside
  the partition. Two repair rounds on
  the global routes lost 2.2 ns of TNS in the second round (-1.03 to -3.25 ns) while gaining 10 ps at the worst
  endpoint.
- Insertion 740.8 ps against 595 ps and skew across the hierarchy 191.0 ps against 100 ps on run 29/04's final
  layouts (flat timing at SS; 512.0 ps and 152.5 ps at FF). The partition's own tree took 256 to 324 ps from its
  clock pin in its tree trials (runs/part_routing_room.rst), against 200 ps in the plan, and the top's own
  registers are delayed to match the partitions' (the latest at SS is `u_regfile.base_read[5]`). Flat timing also
  finds 99.65% of the top's drivers annotated (at least 99.9%), not traced.
- The partition's starting utilisation is 35.7% against 54% in run 31/02 (signoff/pending).
- `LINES_PER_CORE` is 8, not 4: below 8 lines a core the power virus stalls (runs/lines_per_core_8.rst). The
  partition is therefore about 2.8 times the specification's estimate of 21,000 cells, and the top die (815.94 x
  463.32 um) larger than the plan's 620 x 250 um. At 4 lines on the RTL of commit febc209 (seeds 1 to 32, each on
  the bench's tables and on its own, `scripts/workload_rate.py --lines 4` with and without `--tables`) the workload
  run fails in 47 of 64 instances: 985.8 to 1,000.0 messages per 1,000 cycles, `msg_ready` low in up to 170 of the
  12,000 counted cycles, and accept gaps of 341 to 647 cycles, within the 800 that apply below 8 lines.
  The scan run at 4 lines passes with seeds 1 to 10 on the same RTL (offers exact after 16,503 to 26,934 cycles,
  against 36,000). On the RTL of commit acb74bc it had failed with seed 8 (core 4 offered ID 1878 at priority 54
  while ID 6886 at priority 52 was pending); that miss was never traced, so it may only be hidden now. 5 and 7 lines
  were not run.
- Mutant survivors. Directed cases now catch the scanner's stage-3 pick reading the other block of a pair, a
  register-file clock gate whose scan enable is stuck at 0 (an extra bench run, `+test=clock_gates`, since on the
  stitched netlist the same cycle shifts the chains), a spill entry compared against its neighbour's index, a
  set replayed from the last wait entry one cycle late, a line marked for spill after an empty fill, a spill
  entry whose priority is never written (every entry of every partition is now written and read back), and a
  write slot whose core or chunk is not written at allocation (a case misses on chunks whose writes are held
  without response, in all 20 write slots of every partition); each was shown to fail on a copy of the RTL with
  that change and to pass on the RTL itself. Left without a test, each with its reason: the flush sequencer's
  reset value of `early` (a Yosys induction proof shows that no output differs), the BIST's last-element compare
  stuck at 0 as the condition of `element` (SBY `abc pdr` from reset: no output differs), a second read of
  configuration bank 1 whose data no output uses, a scanner mutant that drops `!abort[0]` from `end_par`
  (rtl/part/ipte_part_scanner.sv:485), which can differ only when both accumulators finish in one cycle (a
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
- Survivors of the CI dry run on the RTL of commit cb5064d, each with a directed case now. The partition's run left
  the accept's chunk compare at the commit stuck at 1 (rtl/ipte_part.sv:343), which holds an accept's miss back in
  the cycle after any miss commit of its core, so that a stream of later misses of that core keeps the accept from
  the miss engine. The case queues an accept behind two misses of its core, the first of which evicts the accepted
  line, and a stream of 22 later misses follows. With the mutation, all 22 are read before the accept's chunk in
  every partition; on the RTL none is. It was shown to fail on a scratch copy of the RTL with the mutation in every
  partition and to pass on the RTL (run directed, direct Verilator builds; the RTL also with seeds 1 to 3), and the
  partition's whole sign-off runs on runs 28/07 and 28/08 no longer list it as a survivor. The top's run left the write
  response's slot compare stuck at 1 (rtl/part/ipte_part_miss.sv:493). The check mutates one unrolled index of the
  loop in one partition, here write slot 18 of u_part_2, so a miss whose chunk's write waits in slot 18 may read the
  chunk when it commits in the cycle of any other slot's response. It survived the CI dry run on commit 367381c,
  whose case held only the write in slot 0. The case now fills every write slot with held writes, lets one response a
  partition through at a time, and sends a chain of misses on the chunks written from each slot in turn, so that
  every miss commits in the cycle of another slot's response while its own write is held. On a scratch copy of the
  RTL with the mutation chosen at run time (direct Verilator build, run directed), it fails with the mutation in each
  of the 20 slots of u_part_2 alone and in slot 18 of each partition alone, and passes with none (no seed, seeds 2
  and 3). A bench built as the mutant check builds it, from the check's own mutated netlist of the CI dry run on
  commit 367381c with this bench, fails run directed with mutant 92 selected and passes it with none. The bench
  checks of both levels pass with the case (`signoff run --only lock,design,bench -j 2` on commit a766079), and the
  top's mutant check in the CI dry run on commit 21866a5 no longer lists 92 (90.0%, control 95%; its control
  survivor is now the scanner's `!abort[0]` in u_part_3, listed above). The top's run could not try its survivors
  for equivalence in any of these dry runs, since that step's Yosys was killed for memory. The partition's whole
  sign-off run of 23:41 used the bench before this case.
  Cases also catch the wait buffer's age compare with a line bit stuck at 1 and the scanner's restart with
  `commit_hit` inverted, survivors of the run on commit ef3fa35. The other survivors are the ones listed above.
- CI passed 8 of 8 checks in dry runs on clean clones of commits 433f43b (53 minutes) and 0546b9b (47 minutes, with
  `CI_JOBS=4` and `CI_FLOW_THREADS=4`), each beside a partition layout run. It took 36 minutes in a dry run on a clean clone of commit 2e0c630 (beside the partition's sign-off run), and 80
  minutes on commit 21866a5 (beside a top global route), 41 on commit 367381c (beside a partition sign-off run), 42 on commit ef3fa35 (beside other work), 38 on commit 0e6deff (with a detailed route beside it for its first 13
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
| `make part-final-views`, `make top-final-views` | detailed routing, the repair stage on the routed database (5_3_extract, 5_4_eco), threshold swaps found on the extracted wires (5_5_swap), the final database, netlist, SDC, SPEF and GDS, and each level's hand-off views (LEF, and Liberty at the slow, fast and typical corners) |
| `make signoff` | every level to GDS, `signoff run` on each level, then flat timing, targets, IR drop, scan shift and four-state on the final layouts |
| `make targets`, `make flat-timing`, `make ir-drop` | utilisation and SLVT share, flat timing with insertion and skew, and static IR drop of both levels added (`TARGETS_STAGE` picks an earlier stage), each with a `-negative` twin |
| `make top-check` | the floorplan and scan check of the placed top, after `make power-sources-check`, with a `-negative` twin |
| `make power-sources` | writes the committed power sources (signoff/*_power.toml) from the top's grid |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations, with `-negative` twins that must fail |
| `make mutant-proofs` | Yosys and ABC proofs that the top's surviving mutants 1, 106 and 26 change no output (outside CI), with a `-negative` twin whose caught mutant must fail |
| `make model` | the two Murphi models (outside CI) |

build/ is where every result goes; a stage runs again only when the content of its inputs or settings changes,
and the thread count (`FLOW_THREADS`) is one of the settings.
