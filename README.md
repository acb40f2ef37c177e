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
flow come from the run of 15:24 on a clean checkout of commit 5158614 at 6 threads, recorded in runs/.

| target (specification) | limit | measured | made by |
|---|---|---|---|
| Throughput, power virus | at least 1000 messages per kcycle | 1000.0 | bench run `+test=workload` |
| Hit latency, south edge to north edge | at most 14 cycles | 10 on both rows | bench run `+test=latency` |
| Flush under traffic | bounded (bench limit 600 cycles) | 485 cycles at most | bench run `+test=flush` |
| Partition cells | about 21,000 | 56,853 at synthesis, 63,254 placed (`LINES_PER_CORE` 8) | runs/lines_per_core_8.rst |
| Top cells of its own | about 15,000 | 36,571 at synthesis, 91,841 placed | runs/top_placement.rst |
| Setup at the slow corner, placed (partition) | WNS no worse than -50 ps | -3.5 ps (TNS -0.047 ns) | run of 15:24, stage 3_4_place_detail |
| Setup at the slow corner, placed (top) | WNS no worse than -50 ps | -17.2 ps (TNS -0.035 ns) | run of 15:24, stage 3_5_place_late |
| SLVT share | at most 32% of cells | 15.5% partition, 4.6% top (placed) | run of 15:24 |
| Scan shift through every chain | every chain shifts at 100 MHz | pass: 2 chains in the partition, 20 at the top (16 through the partitions) | `make scan-shift` on the placed databases of 14:17 (partition) and 13:16 (top) |
| No control output unknown after reset | none | none, after core, ring and both resets | `make four-state` (Icarus, RTL of commit 5158614) |
| Mutants | 85% of 30, 70% of 20 in control | partition: 90% of 30, control 90% of 20; top: 73% of 30 (pending), control 90% of 20 | CI dry run of commit c6f7593 |
| Coverage of the RTL | 90% of lines and branches | partition 99.66% lines, 99.57% branches; top 99.59% lines, 99.40% branches | `--only coverage` at each level on the bench of commit c6f7593; not in CI yet |
| Setup and hold in every mode, final grid | met | not measured: no level is routed | |
| Insertion delay from the corner entry | at most 595 ps | not measured: no clock tree yet | |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | not measured | |
| Static IR drop at 1.25 times the virus power | 3% per rail, 2% at clock buffers | not measured | |

Every slack rests on the SRAMs' typical-only timing views (derated by 10%) and on placement parasitics, so it is an
estimate.

This design is **not signed off**. No level has been routed yet, and no whole `signoff run` has been made.

## Status

Closed so far:

- The specification, interface tables and review table (doc/), and two Murphi models that found six faults in
  the plan as first written (doc/models.rst). Each fault is fixed in the specification and has a directed bench
  phase. Six later review cases (doc/design_review.rst, rows 13 to 18) are fixed in the design and covered by bench
  runs.
- The full RTL of both levels at full size (eight partitions, 40 SRAMs), the self-checking testbench with twelve
  runs and the Python reference model.
- Constraints for both levels and both modes, the flow through placement at both levels on designed floorplans
  (SRAM bank along the partition's south edge, pins by interface and edge, grids from M1 to M9, scan flops swapped
  and stitched by placement), placed timing within 50 ps at both levels, the floorplan and scan check, and
  `signoff run --early` passing at both levels.
- The scan shift simulation through every chain at both levels and the four-state reset simulation, each shown to
  fail on a bad input (`make scan-shift-negative`, `make four-state-negative`).

Open:

- `LINES_PER_CORE` is 8, not 4: below 8 lines a core the power virus stalls (runs/lines_per_core_8.rst). The
  partition is therefore about 2.7 times the specification's estimate of 21,000 cells, and the top die about
  729 x 313 um in place of 620 x 250 um.
- Clock trees, routing, GDS, hand-off views and the whole sign-off run at both levels; flat timing, IR drop,
  insertion delay and skew.
- signoff/pending: the top's mutants, drawn afresh for the top RTL of commit 5158614, stand at 73% of 30 against
  85%. The eight survivors (wait buffer line bit, accept waiting, spill priority commit, write-select copy reset,
  base register write, early-message flag, flush early bit, clock-gate scan enable) need directed bench cases.
- Three partition mutants survive. Two are judged equivalent and are not set aside by the tool: 10 (a second
  read of configuration bank 1 whose output is never sampled) and 23 (a wait entry's order bit that only delays a
  replay, where order between lines is free). 19 changes only which flagged line is scanned first, and no test
  could time messages to show it. The directed cases for 8, 17 and 28 were placed where those mutants sit, so a
  redraw of the mutants may need new cases.
- CI takes about 45 minutes on this machine, against an aim of 20: the top's mutants alone take about 20 minutes
  at six jobs.

## Running it

The project needs the installed `signoff` command (the sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: function and mutants at both levels, the partition's flow through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make part-place`, `make part-views`, `make top-place` | the flow of each level through placement, one database per stage under build/ |
| `make top-check` | the floorplan and scan check of the placed top |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations, with `-negative` twins that must fail |
| `make model` | the two Murphi models (outside CI) |

build/ is where every result goes; a stage runs again only when the content of its inputs or settings changes,
and the thread count (`FLOW_THREADS`) is one of the settings.
