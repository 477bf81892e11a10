# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P23b is shown in `runs/stream_checker_p23b_routed.png` (P21's in
`runs/stream_checker_p21_routed.png`; P24e keeps P23b's placement), the routed top of run T17 in
`runs/tag_checker_t17_routed.png` (T16's in `runs/tag_checker_t16_routed.png`), and the usage map of T17's last global
route in `runs/tag_checker_t17_congestion.png` (T16's in `runs/tag_checker_t16_congestion.png`).

**Status: not signed off.** The RTL is frozen at commit 91ae5c8.

**Sign-off at commit f86a5e5** (on the branch of the run; the same files are in this history): P24e, the partition by
`make stream_checker-views`, and T17, the top by `make tag_checker-route` on P24e's views, built in this state's runs
with stage stamps that hold the content of every input. The partition's recorded `signoff run` ran first (`make
signoff-stream_checker SIGNOFF_FLAGS=--record`), then `make -j2 signoff -o signoff-stream_checker
SIGNOFF_FLAGS=--record`, which ran the top's, the project's own checks beside it, and the summary:

- **stream_checker (P24e): SIGNOFF OPEN**, 27 checks pass, setup (+4.7 ps at SS) and hold (+0.7 ps at FF) at every
  corner, IR (0.28% and 0.26% against the 0.3% share), clocks, DRC and LVS among them. Open: the slew of two 64-load
  keep bit nets (323.7 ps at SS and 329.6 ps at FF against 320 ps; 21 and 38 pins).
- **tag_checker (T17): SIGNOFF FAIL**, 23 checks pass, DRC, LVS, routing, IR (1.36% and 1.47%), power (512.5 mW), equivalence and
  gate-level simulation among them. Failed: `constrained` and `exceptions` (below), unlisted at the run and now in
  `signoff/pending`. Open: setup (-68.3 ps at SS into the request arbiter's backup gate, -395.5 ps at
  the chains' return outputs), hold (-25.6 ps at SS, -10.6 ps at FF; T16: -47.8 and -51.9 ps), port-register skew
  (152.9 ps), clock-pin slew (252.6 ps at TT, 8 pins), 25 pins over the slew limit, and the partition's OPEN verdict.
  New against T16: the shift mode's setup is met (T16: -2,159.2 ps for `test_mode`), but sign-off reads the shift SDC's
  two false paths through `test_mode` as matching no path and its crossings as unbounded (`exceptions`,
  `constrained`); both are listed.
- **Own checks**: scan shift at both levels, the reset simulations, the rule report (0 exceptions; T16: 112),
  the IR sum (1.63% and 1.74%) and the bump feed points pass; flat timing (setup -458.4 ps at `scan_out[18]`, hold -40.1 ps; shift setup
  +303.0 ps), clock tree (insertion 972.7 ps, skew 483.5 ps) and the layout figures (408,853 cells) fail, each listed
  in `signoff/pending`. **SUMMARY FAIL**: the top's verdict was FAIL, and the rule report passed while still listed.
  With `signoff/pending` updated, the summary read again (`make signoff-summary`) fails only on the top's FAIL verdict,
  which stands until the top's `signoff run` runs again with the new rows.
- Excerpts are in `runs/signoff_excerpts.txt`, the figures in `runs/signoff.csv`, the record in section 23 of
  `runs/clock_tree_routing.rst`.

No `make signoff` has yet run from an empty build folder in one go (about 8 hours).

**After commit f86a5e5** the top's clock tree changed (commit 922c108), so the top's figures above are not those of
this commit's flow. The top's sinks stand behind one buffer for each partition's column of the band, the trunk has
repeaters, the clock gates are ICGx4 and sit at their registers, and each early subtree is delayed towards the
partitions' registers. On T17's placement, at placement parasitics, the partitions' clock pins moved from 321 to
227 ps and the top's registers from 455-856 ps to 442-552 ps (1st to 99th percentile). T18, the top at this flow on
P24e's views, reached its global route with setup -21.1 ps, hold -14.0 ps, no slew violation and no overflow (T17:
-85.4 and -32.0 ps, 25 slew violations); its detailed route was stopped in its fourth pass to keep memory for T17's
sign-off, and resumes from the saved global route.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. P21 was made
by `make stream_checker-views` from the sources of commit f8df7c9 (the RTL of 91ae5c8); the figures marked "P21
signoff" come from `signoff run signoff/stream_checker.toml --record` on it (whose figures in `runs/signoff.csv` P23b's
have since replaced), and the own checks
marked P21 (`make scan-shift-partition reset-sim-gates flat-timing-partition clock-tree-partition` and
`checks/layout/rule_report.py` on the partition alone) ran on the same result. T15 is the top by make on P21's views,
placed from commit 3a94af9 and routed from commit 29107bb, whose flow inputs are the same; the figures marked "T15
signoff" come from `signoff run signoff/tag_checker.toml --record` on it, and the own checks marked T15 (`make
scan-shift-top flat-timing clock-tree rule-report layout-figures ir-sum bumps-check`) ran on T15 with P21. P23b is
the partition by `make stream_checker-views` at commit 2ec5664's flow; "P23b signoff" is `signoff run
signoff/stream_checker.toml --record` on it. T16 is the top by make on P23b's views; "T16 signoff" and the own checks
marked T16 or "in `make signoff` at 2ec5664" come from `make -j2 signoff SIGNOFF_FLAGS=--record` at commit 2ec5664.
P24e is the partition by `make stream_checker-views` at commit f86a5e5, whose partition flow equals this commit's
(its stamps are current here); "P24e signoff" is `make signoff-stream_checker SIGNOFF_FLAGS=--record` there, and the
own checks marked P24e ran on it. T17 is the top by `make tag_checker-route` on P24e's views at commit f86a5e5; "T17
signoff" and the own checks marked T17 or "in the sign-off at f86a5e5" come from `make -j2 signoff -o
signoff-stream_checker SIGNOFF_FLAGS=--record` there. Bench,
coverage and mutants were measured on the RTL of 91ae5c8. Timing at placement uses ideal clocks and placement parasitics
at SS with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s | bench `workload` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles | bench `workload` |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +22.0 ps, TNS 0 | P21 placement |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +81.2 ps, TNS 0 | T15 placement |
| Placed cells, partition | about 24,000 | 37,769 placed, 44,712 routed (with clock and hold buffers) | P21 placement, P21 signoff |
| Placed cells, top | about 13,000 | 32,938 | T15 placement |
| Placed cells, all | about 205,000 | 408,853 (T17 with P24e's partition, routed); 410,321 (T16 with P23b's) | `layout-figures` on T17, on T16 |
| SLVT share | at most 25% of cells a level | 12.9% (partition, placed), 11.5% (partition, routed, P24e), 0.0% (top) | P21 placement, `layout-figures` on T17 with P24e |
| Partition starting utilization | 53% | 53.0% (53.9% placed, 58.4% routed) | P21 floorplan, placement and signoff |
| Partition aspect | 1:2.4 | 84.132 x 201.960 um (2.40) | P21 |
| Top aspect | 3.5:1 | 847.692 x 242.190 um (3.50) | T15 |
| Channels between partitions | at most 12 um | 10.044 um | T15 placement |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make mutants` at 91ae5c8 |
| RTL coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | `make coverage` at 91ae5c8 |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none (32.5% of all resources used) | P21 |
| Detailed routing, partition | no violation | 0 after 7 passes and 1 h 30 min (P21), 1 h 47 min (P23b), 1 h 42 min (P24); 0 DRC violations at sign-off | P21, P23b, P24, their signoffs |
| Partition setup, extracted | not negative | P24e: +4.7 ps (SS), met at every corner; P23b: +6.1 ps (SS); P21: -2.6 ps (SS, `scan_out[23]`) | P24e signoff, P23b signoff, P21 signoff |
| Partition hold, extracted | not negative | P24e: +0.7 ps (FF), met at every corner; P23b: -10.2 ps (SS, 3 endpoints), -20.2 ps (TT, 39), -30.1 ps (FF, 317), between retire-buffer slots; P21: -9.3 ps (SS), -17.7 ps (FF) | P24e signoff, P23b signoff, P21 signoff |
| Partition slew and load | the Liberty and SDC limits | P24e: 21 pins over at SS (323.7 ps), 38 at FF (329.6 ps), none at TT; P23b: 152 pins, 727.7 ps at SS; P21: 66 pins, 631 ps; all at the 64-load keep bit nets, limit 320 ps | P24e signoff, P23b signoff, P21 signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | P24e: insertion 385.2 ps, skew 99.8 ps (SS); P23b: 394.7 ps, 109.9 ps; P21: 351.3 ps, 69.6 ps (63.9 ps at sign-off) | `clock-tree-partition` on P24e, P23b and P21, P21 signoff |
| Clock-pin slew at TT | at most 60 ps | 58.8 ps (P24e), 45.1 ps (P21) | P24e signoff, P21 signoff |
| Partition static IR drop | 0.3% of the 2% | P24e: 0.28% (VDD), 0.26% (VSS); P23b: 0.28% and 0.26%; P21: 0.53% and 0.50% | P24e signoff, P23b signoff, P21 signoff |
| Partition power | | 63.1 mW (P24e), 63.0 mW (P23b), 62.7 mW (P21) | P24e signoff, P23b signoff, P21 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 414 to 458 flops (P24e and P23b), 426 to 450 (P21) | `scan-shift-partition` on P24e, P23b and P21 |
| Scan shift simulation, top | every chain returns its sequence | pass, 27 chains through the partitions, 93,042 flops | `scan-shift-top` on T17, T16 and T15 |
| Scan chains | about 2,000 flops | 414 to 458 (partition, P24e), 73 to 4,617 (top, 27 chains, 93,042 flops) | P24e, `scan-shift-top` on T17 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL and on the netlists of P21 and P23b (no `scan_out` bit unknown) | `make reset-sim`, `reset-sim-gates` on P21 and P23b |
| Manufacturability rule report | zero exceptions | 0 at both levels (T17 with P24e); T16: 112 at 38 VIA67s beside u_port5, which `partition_vias.tcl` now removes | `rule-report` on T17, on T16 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition P23b: setup met, hold misses between retire-buffer slots only; P21: `scan_out[23]` -2.6 ps, hold misses at channel and scan inputs | P23b signoff, P21 signoff |
| Top setup, extracted | not negative | T17: -68.3 ps (SS, 149 endpoints, `tr_req_ready` into the request arbiter's backup gate); `scan_out[18]` output -395.5 ps (24 outputs); shift mode met; T16: -72.7 ps, -411.2 ps, shift -2,159.2 ps (`test_mode`) | T17 signoff, T16 signoff |
| Top hold, extracted | not negative | T17: -25.6 ps (SS, 53 endpoints), -3.1 ps (TT, 7), -10.6 ps (FF, 60); T16: -47.8 ps (SS), -51.9 ps (FF) | T17 signoff, T16 signoff |
| Detailed routing, top | no violation | T17: 0 after 8 passes (1 h 41 min on 8 threads); T16: 0 after 7 passes (1 h 26 min); 0 DRC violations at sign-off | T17, T16 and their signoffs |
| Top static IR drop | 1.7% of the 2% | T17: 1.36% (VDD), 1.47% (VSS); T16: 1.47% (worst rail) | T17 signoff, T16 signoff |
| IR drop of both levels | at most 2% per rail | 1.63% (VDD), 1.74% (VSS) on P24e and T17; 1.63% and 1.73% on P23b and T16 | `ir-sum` in the sign-off at f86a5e5, in `make signoff` at 2ec5664 |
| Top clocks | skew at port registers at most 46.9 ps, pin slew at TT at most 60 ps | T17: 152.9 ps (SS, 59 of 478), 252.6 ps (8 of 9,302 pins, at `partition_rst_n[2]`); T16: 179.5 ps, 161.6 ps | T17 signoff, T16 signoff |
| Clock insertion and skew, both levels | 595 ps, 100 ps | 972.7 ps, 483.5 ps (clk, SS, 93,067 sinks) on P24e and T17; 971.6 ps, 518.0 ps on P23b and T16; the tree of commit 922c108 is not yet routed | `clock-tree` in the sign-off at f86a5e5, at 2ec5664 |
| Flat timing, both levels | not negative | P24e and T17: setup -458.4 ps (func SS, `scan_out[18]`), +303.0 ps (shift SS); hold -40.1 ps (func SS, 289 endpoints), -31.6 ps (func FF, 377). P23b and T16: -433.5, -2,140.8, -63.1, -56.1 ps | `flat-timing` in the sign-off at f86a5e5, at 2ec5664 |
| Flat timing, partition alone | not negative | P24e: setup +5.6 ps (func SS), hold +0.7 ps (func FF), pass; P23b: setup +6.1 ps, hold -30.1 ps; P21: setup -2.7 ps, hold -17.6 ps | `flat-timing-partition` on P24e, P23b and P21 |
| Top power | | 512.5 mW (T17), 513.2 mW (T16) | T17 signoff, T16 signoff |

## Closed and open

Closed in this state of the repository:
- specification, interface, design review and integration notes (`doc/`)
- Murphi models of the tag-fetch protocol and the check pipeline (`make model`)
- reference model and self-checking top-level testbench, eleven runs, all passing on the RTL; coverage in CI
- RTL of both levels at full size, frozen at commit 91ae5c8; a later RTL change needs a reason from a report, a review
  or a failing test
- the partition's first edge out of reset: a descriptor or configuration write at that edge is taken with its own data
  (`make first-edge-partition`, 4 of 4 runs, where 2 of 4 failed before commit 91ae5c8)
- constraints by mode (`func`, `shift`) for both levels
- `NUM_CONTEXTS` = 4, the legal value that brings the partition's placed count nearest the plan's 24,000 cells
- synthesis, scan replacement, floorplan, macro and pin placement, power grid, padding and reserved tracks, and placement
  of both levels, with setup met at SS at both, and the placed-design check of the partition
- the partition through `make` to GDS and views (P21): scan chains stitched on the clock tree, macro clocks on the
  ungated register tree, each behind its own buffer, the SDC read again on the tree, hold repaired alone on the global
  route's parasitics before the detailed route (`flow/common/grt_hold.tcl`), routing to zero violations, an ECO stage
  that times the routed database on its extracted parasitics and repairs setup by threshold swaps alone
  (`flow/common/eco.tcl`, `flow/common/eco_swaps.py`), and port nets named after their ports
  (`flow/common/port_net_names.py`); its sign-off passes every check but slew on one net, hold, one output path and IR
  drop: DRC, LVS, structure, equivalence, gate-level simulation, crossings, clocks (port-register skew 25.5 ps,
  clock-pin slew 45.1 ps), power and coverage among them
- the partition's clock skew and insertion over its own registers (`clock-tree-partition` on P21: 69.6 ps and 351.3 ps
  at SS, limits 100 and 595 ps), its scan shift simulation, its gate-level reset simulation and its rule report
- the partition's grid: core straps every 2.7 um and M6 pins every 1.28 um (commit f8df7c9), macro straps every
  0.675 um and two cuts in each VIA56 (this flow); P23b's drop, 0.28% and 0.26%, meets the partition's 0.3% share
  (P19b 1.22%, P21 0.53%)
- the partition's setup at every corner (P23b signoff), with the band inputs' hold split with the top
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, flat
  timing, clock skew and insertion, rule report, layout figures, IR sum and the bump feed points
- the bump feed points, generated from T15's floorplan (847.692 x 242.190 um): 252 pads, each on an M9 strap
- the top's grid: M7 straps every 1.024 um and M8 straps every 5 um over the partitions, and no row on the core's edge,
  whose rails lost their vias to M5 (commits 4306c26 and 00d6662)
- the top's constraints: chain 26, which holds the `pclk` registers, is timed against `pclk` in both modes
- the top's global route after the tree: setup repaired by sizing alone and hold repaired on global-route parasitics,
  then the whole top routed globally again (`flow/tag_checker/grt_repair.tcl`)
- a usage map of the top's last global route, drawn from its guides (`flow/tag_checker/congestion_map.py`)
- the top through `make tag_checker-route` to GDS (T15): routing to zero violations in seven passes, the ECO stage and
  GDS; its recorded sign-off passes DRC, LVS, routing, placement, grid, power, structure, crossings, equivalence,
  gate-level simulation, the bench, coverage, mutants and the constraint checks
- the top's IR drop: 1.35% (VDD) and 1.46% (VSS) against its 1.7% share (T15 signoff), and 1.88% and 1.96% over both
  levels against 2% per rail (`make ir-sum` on P21 and T15)
- the top's scan shift simulation (`scan-shift-top` on T15: 27 chains through the partitions, 93,042 flops) and its
  bump feed points (`bumps-check` on T15's final database)
- stage databases kept with their own stamps, so that a stopped run resumes from its global or detailed route
- `make -j2 signoff` at commit 2ec5664: a verdict at both levels (SIGNOFF OPEN on P23b and on T16, the top on
  P23b's views), every own check measured, and SUMMARY PASS, every miss listed in `signoff/pending` with its figure
- the top's M6 strap ends in the channels: T15's 224 rule-report exceptions there are gone in T16
- the partition's timing at every corner (P24e: setup +4.7 ps at SS, hold +0.7 ps at FF), by slew and hold passes on
  the global route (`flow/common/grt_hold.tcl`) and slower-threshold swaps for the hold misses left at the ECO stage
  (`eco_hold_swaps` in `flow/common/eco.tcl`); its own checks pass: flat timing, scan shift, and skew 99.8 ps and
  insertion 385.2 ps over its registers
- the sign-off at commit f86a5e5: a verdict at both levels (SIGNOFF OPEN on P24e, SIGNOFF FAIL on T17, the top on
  P24e's views), every own check measured
- the rule report at both levels: 0 exceptions on T17 with P24e (`partition_vias.tcl` removes the vias beside the
  partitions)
- the shift mode's setup at the top (T17 signoff and flat timing), with `test_mode` timed against `pclk`

Open, each listed in `signoff/pending` with its figure (from the sign-off at commit f86a5e5 unless said):
- partition slew (P24e): two 64-load keep bit nets of the retire buffer read 323.7 ps at SS and 329.6 ps at FF against
  320 ps (21 and 38 pins); their wires set the slew, and the global-route stage's 20% slew margin on its own
  parasitics did not cover them (P23b: 727.7 ps)
- an ECO stage that adds cells on the routed partition: the detailed route of the changed nets stops on DRT-1231 at an
  untouched retire-buffer pin (run E1), so the stage still only swaps threshold voltages
- the top's timing (T17): setup -68.3 ps at SS from `tr_req_ready` into the request arbiter's backup gate (149
  endpoints), the chains' return outputs at -395.5 ps (the chains end in u_port7 and return 800 um to the west edge),
  and hold -25.6 ps at SS, -10.6 ps at FF, mostly from partition outputs into the top's registers
- the shift SDC (T17): sign-off reads its two false paths through `test_mode` as matching no path and leaves the
  crossings behind them unbounded (`exceptions`, `constrained`); the shift mode's setup is met, and the paths are to be
  bounded by `set_max_delay` instead
- the top's clocks (T17): port-register skew 152.9 ps against 46.9 ps, clock-pin slew 252.6 ps at TT (8 pins), and 25
  pins over the slew limit at SS, the worst behind the band's clock gates
- flat timing across both levels (T17 with P24e): setup -458.4 ps (func SS, the chains' return outputs), hold -40.1 ps
  (func SS) and -31.6 ps (func FF); shift setup +303.0 ps
- clock insertion and skew over both levels (T17 with P24e): 972.7 ps and 483.5 ps at SS against 595 and 100 ps; the
  partitions' registers arrive at 580 to 741 ps, the top's own at 489 to 973 ps, the latest behind the band's clock
  gates. The top's tree of commit 922c108 addresses this (T18: at placement parasitics, partition pins at 227 ps and the
  top's registers at 442 to 552 ps); T18 is routed globally, not yet in detail or signed off
- the cell counts: the partition holds about 37,800 placed cells at 4 contexts against the plan's 24,000, both levels
  together 408,853 against 205,000, and the top's chains hold up to 4,617 flops against 2,000
- no `make signoff` from an empty build folder in one go: the partition's flow takes about 2 h 20 min, the top's about
  3 h to GDS, and `make -j2 signoff` about 2 h 10 min after them; the stage stamps let a later session resume

## Building and testing

The project needs these tools, as installed on the build machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its slang frontend, Verilator 5, Icarus
Verilog, KLayout and, for `make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make check` | the CI test: lock, design and bench by `signoff`, mutants, coverage, the partition's flow through placement with its placed-design check, `signoff run --early` on the placed partition, the reset simulation and the fault cases of the sign-off summary |
| `make early-top` | `signoff run --early` on the top's synthesized netlist, which needs the routed partition's views |
| `make -j2 signoff` | both levels to GDS, `signoff run` in full on `stream_checker` and then `tag_checker`, the project's own checks beside them, and a summary held against `signoff/pending`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the partition's GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC and pin order in `build/handoff/` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make stream_checker-place`, `-route`, `-final`, `-views` | the partition through placement, clock tree and routing, ECO and GDS, and its views; the ECO stage only swaps threshold voltages (`ECO_ROUTING=1` adds cells and routes the changed nets again, which does not yet complete on the partition) |
| `make tag_checker-place`, `make tag_checker-route` | the top through placement, and through routing and GDS, on the partition's views |
| `make tag_checker-congestion-map` | the usage map of the top's last global route, from its guides, in `build/tag_checker/reports/` |
| `make bumps`, `make bumps-check` | the bump feed points written from a top database into `signoff/tag_checker.bumps.toml`, and their check |
| `make first-edge-partition` | the partition driven alone with a transfer at the first edge after its reset |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit 307e4fe, with an empty HOME, it passed in about 12 minutes (717 s); the later commits change
documents and records only.
`build/` is a scratch folder that every run fills from the committed files. `runs/signoff.csv` is written by
`signoff run signoff/stream_checker.toml --record` and holds the figures that the `record` check compares later runs
with.

The clock layers M5 and M6 that `flow/stream_checker/route.mk` names for the global router do not reach it: the flow
reads the router's layer file only at the floorplan, where the platform's own file holds clock nets to M4 to M6 and a
quarter of each layer back, so P10 to P21 were all routed so; set at the floorplan (P15), M5 and M6 alone did not hold
the slot clock roots.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `macros/` | simulation models of the kit's SRAM macros with their read behaviour |
| `tb/`, `model/` | testbench and reference model |
| `models/` | Murphi models |
| `constraints/` | SDC of both levels by mode |
| `flow/` | flow settings and scripts by level, and the shared scripts in `flow/common/` |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
| `checks/` | the project's own checks after layout and their make fragments |
| `tests/cases/` | bad inputs for the project's own checks |
