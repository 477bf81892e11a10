# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P23b is shown in `runs/stream_checker_p23b_routed.png` (P21's in
`runs/stream_checker_p21_routed.png`), the routed top of run T16 in `runs/tag_checker_t16_routed.png` (T15's in
`runs/tag_checker_t15_routed.png`), and the usage map of T16's last global route in `runs/tag_checker_t16_congestion.png`
(T15's in `runs/tag_checker_t15_congestion.png`).

**Status: not signed off.** The RTL is frozen at commit 91ae5c8.

**`make -j2 signoff SIGNOFF_FLAGS=--record` at commit 2ec5664** reached a verdict at both levels, in one checkout of
that commit whose stage stamps found both levels built: P23b, the partition by make at that flow, and T16, the top by
`make tag_checker-route` on P23b's views, routed in this state's runs (the flow of commit 2ec5664 equals that of
ed3d2a5, where T16 was started). It ran the partition's `signoff run`, then the top's, the project's own checks beside
them, and the summary:

- **stream_checker (P23b): SIGNOFF OPEN**, 26 checks pass, IR among them (0.28% and 0.26% against the 0.3% share) and
  setup at every corner. Open: hold (-10.2 ps at SS, -30.1 ps at FF, between retire-buffer slots) and the slew of the
  64-load keep bit nets (727.7 ps against 320 ps).
- **tag_checker (T16): SIGNOFF OPEN**, 25 checks pass, DRC, LVS, routing, IR (1.47%), power (513.2 mW) and the scan
  structure among them. Open: setup (-72.7 ps at SS into the response router's pin gate, -411.2 ps at the chains'
  return outputs, -2,159.2 ps for `test_mode` in shift mode), hold (-47.8 ps at SS, -51.9 ps at FF), port-register
  skew (179.5 ps), clock-pin slew (161.6 ps at TT), 98 pins over the slew limit, and the partition's OPEN verdict.
- **Own checks**: scan shift at both levels, the reset simulations, the IR sum (1.63% and 1.73% against 2% per rail) and
  the bump feed points pass; flat timing, clock tree, the rule report (112 exceptions) and the layout figures
  (410,321 cells) fail, each listed in `signoff/pending`. **SUMMARY PASS**: every miss is listed with its figure.
- Excerpts are in `runs/signoff_excerpts.txt`, the figures in `runs/signoff.csv`, the record in section 22 of
  `runs/clock_tree_routing.rst`.

The levels were built over two sessions by the same make targets, whose stamps hold the content of every input; no
`make signoff` has yet run from an empty build folder in one go (about 8 hours).

**After commit 2ec5664** the flow changed, so the figures above are not those of this commit's flow:
- `flow/common/grt_hold.tcl` repairs slew, then hold in up to three passes with the clock tree held in place. On the
  partition (P24, from P23b's placement, routed to zero violations) the ECO stage reads hold +16.1 ps at SS and
  -0.9 ps at FF (P23b: -10.2 and -30.1 ps) and setup -20.6 ps at SS. P24 has not been signed off;
- the top's `grt_repair.tcl` ends with the same stage; no top has run it yet;
- the shift SDC times `test_mode` against `pclk` into the register file (flat timing in shift SS on T16: +281.7 ps,
  against -2,140.8 ps); no `signoff run` has read it yet;
- `partition_vias.tcl` removes the 38 vias behind T16's 112 rule-report exceptions; no top has been routed with it.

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
the partition by `make stream_checker-views` at this commit's flow (its stamps are current here); "P23b signoff" is
`signoff run signoff/stream_checker.toml --record` on it, and its own checks ran on the same result. T16 is the top
by make on P23b's views; "T16 signoff" and the own checks marked T16 or "in `make signoff` at 2ec5664" come from
`make -j2 signoff SIGNOFF_FLAGS=--record` at commit 2ec5664. Bench,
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
| Placed cells, all | about 205,000 | 410,321 (T16 with P23b's partition, routed); 405,019 (T15 with P21's) | `layout-figures` on T16, on T15 |
| SLVT share | at most 25% of cells a level | 12.9% (partition, placed), 11.6% (partition, routed), 0.0% (top) | P21, T15 placement, `layout-figures` on P21 and T15 |
| Partition starting utilization | 53% | 53.0% (53.9% placed, 58.4% routed) | P21 floorplan, placement and signoff |
| Partition aspect | 1:2.4 | 84.132 x 201.960 um (2.40) | P21 |
| Top aspect | 3.5:1 | 847.692 x 242.190 um (3.50) | T15 |
| Channels between partitions | at most 12 um | 10.044 um | T15 placement |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make mutants` at 91ae5c8 |
| RTL coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | `make coverage` at 91ae5c8 |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none (32.5% of all resources used) | P21 |
| Detailed routing, partition | no violation | 0 after 7 passes and 1 h 30 min (P21), 1 h 47 min (P23b); 0 DRC violations at sign-off | P21, P23b, their signoffs |
| Partition setup, extracted | not negative | P23b: +6.1 ps (SS), met at every corner; P21: -2.6 ps (SS, `scan_out[23]`) | P23b signoff, P21 signoff |
| Partition hold, extracted | not negative | P23b: -10.2 ps (SS, 3 endpoints), -20.2 ps (TT, 39), -30.1 ps (FF, 317), between retire-buffer slots; P21: -9.3 ps (SS, 10), -11.5 ps (TT, 19), -17.7 ps (FF, 158) | P23b signoff, P21 signoff |
| Partition slew and load | the Liberty and SDC limits | P23b: 152 pins over, 727.7 ps at SS; P21: 66 pins, 631 ps; all at the 64-load keep bit nets, limit 320 ps | P23b signoff, P21 signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | P23b: insertion 394.7 ps, skew 109.9 ps (SS, a slot register against a band input register); P21: 351.3 ps, 69.6 ps (63.9 ps at sign-off) | `clock-tree-partition` on P23b and P21, P21 signoff |
| Clock-pin slew at TT | at most 60 ps | 45.1 ps | P21 signoff |
| Partition static IR drop | 0.3% of the 2% | P23b: 0.28% (VDD), 0.26% (VSS); P21: 0.53% and 0.50% | P23b signoff, P21 signoff |
| Partition power | | 63.0 mW (P23b), 62.7 mW (P21) | P23b signoff, P21 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 414 to 458 flops (P23b), 426 to 450 (P21) | `scan-shift-partition` on P23b and P21 |
| Scan shift simulation, top | every chain returns its sequence | pass, 27 chains through the partitions, 93,042 flops | `scan-shift-top` on T16 and on T15 |
| Scan chains | about 2,000 flops | 426 to 450 (partition), 73 to 4,627 (top, 27 chains, 93,042 flops) | P21, `scan-shift-top` on T15 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL and on the netlists of P21 and P23b (no `scan_out` bit unknown) | `make reset-sim`, `reset-sim-gates` on P21 and P23b |
| Manufacturability rule report | zero exceptions | partition 0 (P21 and P23b); top 112 on T16, all at 38 VIA67s beside u_port5's east edge (T15: 224 at its M6 strap ends, which T16 no longer has) | `rule-report` on T16 and T15 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition P23b: setup met, hold misses between retire-buffer slots only; P21: `scan_out[23]` -2.6 ps, hold misses at channel and scan inputs | P23b signoff, P21 signoff |
| Top setup, extracted | not negative | T16: -72.7 ps (SS, 128 endpoints, at `u_tag_response_router.u_pin_gate` ENA); `scan_out[5]` output -411.2 ps (24 outputs); shift mode -2,159.2 ps (`test_mode`, 40 endpoints, a constraint fault fixed after 2ec5664); T15: -61.3 ps, -427.8 ps, -2,146.4 ps | T16 signoff, T15 signoff |
| Top hold, extracted | not negative | T16: -47.8 ps (SS, 287 endpoints), -51.9 ps (FF, 1,427); T15: -34.8 ps, -31.4 ps | T16 signoff, T15 signoff |
| Detailed routing, top | no violation | T16: 0 after 7 passes (1 h 26 min on 8 threads); T15: 0 after 7 passes (1 h 30 min); 0 DRC violations at sign-off | T16, T15 and their signoffs |
| Top static IR drop | 1.7% of the 2% | T16: 1.47% (worst rail); T15: 1.35% (VDD), 1.46% (VSS), with the bump pads as sources | T16 signoff, T15 signoff |
| IR drop of both levels | at most 2% per rail | 1.63% (VDD), 1.73% (VSS) on P23b and T16; 1.88% and 1.96% on P21 and T15 | `ir-sum` in `make signoff` at 2ec5664, on P21 and T15 |
| Top clocks | skew at port registers at most 46.9 ps, pin slew at TT at most 60 ps | T16: 179.5 ps (SS, 166 of 478), 161.6 ps (39 of 9,302 pins); T15: 179.7 ps, 219.8 ps | T16 signoff, T15 signoff |
| Clock insertion and skew, both levels | 595 ps, 100 ps | 971.6 ps, 518.0 ps (clk, SS, 93,067 sinks) on P23b and T16; 947.8 ps, 505.5 ps on P21 and T15 | `clock-tree` in `make signoff` at 2ec5664, on P21 and T15 |
| Flat timing, both levels | not negative | P23b and T16: setup -433.5 ps (func SS, `scan_out[5]`), -2,140.8 ps (shift SS, `test_mode`; +281.7 ps with the shift SDC after 2ec5664); hold -63.1 ps (func SS, 539 endpoints), -56.1 ps (func FF, 2,030). P21 and T15: -449.1, -2,133.5, -50.3, -38.1 ps | `flat-timing` in `make signoff` at 2ec5664, on P21 and T15 |
| Flat timing, partition alone | not negative | P23b: setup +6.1 ps (func SS), hold -30.1 ps (func FF); P21: setup -2.7 ps, hold -17.6 ps | `flat-timing-partition` on P23b and P21 |
| Top power | | 513.2 mW (T16), 510.3 mW (T15) | T16 signoff, T15 signoff |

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

Open, each listed in `signoff/pending` with its figure (from `make signoff` at commit 2ec5664 unless said):
- partition hold (P23b): -10.2 ps at SS, -20.2 ps at TT and -30.1 ps at FF (317 endpoints), on scan paths between
  retire-buffer slots, whose slot clocks the hold stage's incremental global route moved. The stage after 2ec5664
  repairs hold in passes (P24: -0.9 ps at FF at its ECO stage, not yet signed off)
- partition slew: the 64-load keep bit nets of the retire buffer read 727.7 ps at SS against 320 ps (152 pins, P23b);
  the stage after 2ec5664 repairs slew on the global route (P24: 0 violations on its estimate, not yet signed off)
- partition skew over its own registers: 109.9 ps against 100 ps (`clock-tree` in `make signoff`, each partition)
- an ECO stage that adds cells on the routed partition: the detailed route of the changed nets stops on DRT-1231 at an
  untouched retire-buffer pin (run E1), so the stage still only swaps threshold voltages
- the top's timing (T16): setup -72.7 ps at SS into `u_tag_response_router.u_pin_gate` ENA (128 endpoints), the chains'
  return outputs at -411.2 ps, `test_mode` in shift mode at -2,159.2 ps (a constraint fault; the shift SDC after
  2ec5664 reads +281.7 ps in flat timing, not yet signed off), and hold -47.8 ps at SS and -51.9 ps at FF
- the top's clocks (T16): port-register skew 179.5 ps against 46.9 ps, clock-pin slew 161.6 ps at TT, and 98 pins over
  the slew limit at SS, the worst behind the band's clock gates
- the rule report at the top (T16): 112 exceptions at 38 VIA67s beside u_port5's east edge; `partition_vias.tcl` removes
  them after 2ec5664, not yet routed
- flat timing across both levels (T16 with P23b): setup -433.5 ps (func SS), -2,140.8 ps (shift SS), hold -63.1 ps (func
  SS) and -56.1 ps (func FF)
- clock insertion and skew over both levels (T16 with P23b): 971.6 ps and 518.0 ps at SS against 595 and 100 ps; the
  partitions' registers arrive at 617 to 789 ps, the top's own at 454 to 972 ps, the latest behind the band's clock gates
- the cell counts: the partition holds about 37,800 placed cells at 4 contexts against the plan's 24,000, both levels
  together 410,321 against 205,000, and the top's chains hold up to 4,622 flops against 2,000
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
checkout of commit 609bdb8, with an empty HOME, it passed in about 13 minutes (789 s); the later commits change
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
