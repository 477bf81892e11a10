# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P10 is shown in `runs/stream_checker_routed.png`.

**Status: not signed off.** The partition (run P10) goes through `make` to its final database, GDS and hand-off views,
and its recorded `signoff run` ends with 24 checks passed, DRC, LVS, equivalence, gate-level simulation and crossings
among them, and four open: hold (-64.6 ps at FF), clock-pin slew (255 ps at TT behind the retire buffer's slot clock
gates), electrical (345 slew misses and 27 unbuffered scan ports) and IR drop (1.22% against the partition's 0.3%). The
top level (run T8, on P10's views) was placed, given its clock tree and globally routed; its detailed route was stopped
halfway through the first pass when the session's time ran out, so it has no routed database and no sign-off verdict.
On a new build machine, run P13 (`make stream_checker-route` at commit 02d4e9b) placed the partition again as P9 and
stopped after global routing: the repair after the global route left setup at -30.5 ps and its incremental route stopped
on congestion (GRT-0232). That repair is off again, and the partition's global placement now keeps a partial blockage
over the retire buffer's side arrays; with it, run P13b's detailed route ended its first pass with 16,589 violations in
24 minutes on 6 threads, against P10's 18,459 in 53 minutes on 8, and its second with 1,755 in 32 minutes,
against P10's 2,221 in 73; it was stopped in its fourth pass at 910 violations. P10's figures below are still the partition's last
routed ones. The RTL is frozen at commit f105e34. Open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. The partition's
placement P9 and the top's placement T6, on P9's views, were made from the sources of commit f105e34, at `NUM_CONTEXTS`
= 4, as were the bench, mutant and early sign-off figures. Run P10 is P9 with `port_id` timed from the mean arrival
(commit bf67c9a); its placement equals P9's and it was routed from those sources. Its ECO stage, finishing, GDS and views
were made by `make stream_checker-views` from the sources of commit 4196c84, and the figures marked "signoff" come from
`signoff run signoff/stream_checker.toml --record` on that result (the figures are in `runs/signoff.csv`). The own
checks on the final partition (`make scan-shift-partition reset-sim-gates flat-timing-partition clock-tree-partition`
and `rule_report.py` on the partition alone) ran on the same result. Coverage was measured on the RTL of f105e34 by `make
coverage`. P13 was made by `make stream_checker-route` from the sources of commit 02d4e9b, and P13b with the
flow settings of commit 6923ae6 in a separate working tree; both are described in `runs/clock_tree_routing.rst`,
section 15. Timing at placement uses ideal clocks and placement parasitics at SS with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s | bench `workload` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles | bench `workload` |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +0.4 ps, TNS 0 (+5.8 ps without the side arrays' blockage) | P13b (P9 = P10 = P13) |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +24.2 ps, TNS 0 | top placement T6 |
| Placed cells, partition | about 24,000 | 37,916 placed (37,908 in P9), 43,723 routed (with 1,194 clock and 4,023 hold buffers) | P13b, P9, P10 |
| Placed cells, top | about 13,000 | 32,722 | top placement T6 |
| Placed cells, all | about 205,000 | 335,986 | P9 and T6 |
| SLVT share | at most 25% of cells a level | 3.1% (partition), 0% (top) | P9, T6 |
| Partition starting utilization | 53% | 54.0% (58.1% routed) | P9, P10 signoff |
| Partition aspect | 1:2.4 | 84.024 x 201.690 um (2.40) | partition placement P9 |
| Top aspect | 3.5:1 | 846.774 x 241.920 um (3.50) | top placement T6 |
| Channels between partitions | at most 12 um | 10.152 um | top placement T6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | mutants at f105e34 |
| RTL coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | P10 signoff (`coverage`) |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none; M2 42.8%, M3 47.7% (P10); none after 14 extra iterations, M2 46.1%, M3 48.3% (P13b) | P10, P13b |
| Detailed routing, partition | no violation | 0 after 4 h 25 min; 0 DRC violations at sign-off (P10); 16,589 after the first pass, 1,755 after the second and 1,194 after the third, stopped (P13b) | P10, P10 signoff, P13b |
| Partition setup, extracted | not negative | +5.4 ps (SS), +63.3 ps (TT), +85.9 ps (FF) | P10 signoff |
| Partition hold, extracted | not negative | -55.0 ps (SS), -57.0 ps (TT), -64.6 ps (FF) | P10 signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | insertion 406.1 ps, skew 142.4 ps (SS); mean arrival 284 ps | `clock-tree-partition`, P10 signoff |
| Clock-pin slew at TT | at most 60 ps | 255.4 ps at 82 slot registers of the retire buffer | P10 signoff |
| Partition static IR drop | 0.3% of the 2% | 1.22% (VDD), 1.16% (VSS), at a retire-buffer regfile | P10 signoff |
| Partition power | | 62.1 mW (49.6 mW in the macros) | P10 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 421 to 448 flops | `scan-shift-partition` on P10 |
| Scan chains | about 2,000 flops | 421 to 448 (partition), about 3,490 and 4,660 (top) | P10, trial T7 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL; on P10's netlist 15 of 24 `scan_out` bits stay unknown | `make reset-sim`, `reset-sim-gates` |
| Manufacturability rule report | zero exceptions | 0 in the final partition; top not routed | `rule-report-partition` on P10 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition: met in setup, hold misses at scan and channel inputs (within the -64.6 ps above) | P10 signoff |

## Closed and open

Closed in this state of the repository:
- specification, interface, design review and integration notes (`doc/`)
- Murphi models of the tag-fetch protocol and the check pipeline (`make model`)
- reference model and self-checking top-level testbench, eleven runs, all passing on the RTL; coverage in CI
- RTL of both levels at full size, frozen at commit f105e34; a later RTL change needs a reason from a report, a review or
  a failing test
- constraints by mode (`func`, `shift`) for both levels
- `NUM_CONTEXTS` = 4, the legal value that brings the partition's placed count nearest the plan's 24,000 cells
- synthesis, scan replacement, floorplan, macro and pin placement, power grid, padding and reserved tracks, and placement
  of both levels, with setup met at SS at both, and the placed-design check of the partition
- the partition through `make` to GDS and views: scan chains stitched on the clock tree, macro clocks on the ungated
  register tree, the SDC read again on the tree, routing, and an ECO stage that times the routed database on its extracted
  parasitics and repairs setup by threshold swaps alone (`flow/common/eco.tcl`, `flow/common/eco_swaps.py`); setup met at
  every corner, and 24 sign-off checks pass, DRC, LVS, equivalence, gate-level simulation, crossings, power and coverage
  among them
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, flat
  timing, clock skew and insertion, rule report, layout figures, IR sum and the bump feed points; on the final partition
  the scan shift simulation and the rule report pass
- the bump feed points, generated from the top placed on P10's views (846.774 x 241.920 um)

Open, each listed in `signoff/pending` with its figure:
- partition hold: -64.6 ps at FF (493 endpoints), mostly scan paths between the retire buffer's slot registers, and scan
  and channel inputs. Hold buffers need a new route, and a detailed route on the routed partition reroutes every net
  (`runs/clock_tree_routing.rst`, section 11), so the ECO stage swaps thresholds only. The repair after global routing,
  which was to settle hold and slew before the detailed route, stopped on congestion in its incremental route in P13
  (`runs/clock_tree_routing.rst`, section 15) and is off, so hold rests on the tree stage's repair (-11.1 ps left there
  with estimated wires in P13, -14.0 ps in P13b)
- partition clock: skew 142.4 ps and insertion 406.1 ps at SS, and clock-pin slew 255 ps at TT, behind the retire
  buffer's slot clock gates
- partition electrical: 345 slew misses and 27 scan ports without a buffer (the chains are stitched after the flow
  buffers its ports; the scripts now buffer them after stitching, for the next run)
- partition IR drop: 1.22% against its 0.3% share
- partition routability: the retire buffer's side arrays (64 slots of 38 registers behind their own clock gates) make a
  spot that took the detailed router 4 h 25 min; lower placement density and less capacity on M2 and M3 did not relieve
  it at global routing (trials P11 to P11c). A partial placement blockage at 60% over them spreads them by a third
  (densest 10 x 20 um bin 181 registers against 275) and halved the first two detailed-route passes (P13b); whether it routes
  to zero violations, and in what time, is not known, since P13b was stopped in its fourth pass
- the top level: run T8 on P10's views stopped in its detailed route; no routed database and no sign-off run. Its flow
  SDC timed the chains' return to `scan_out` and the test controls into the APB registers at the functional period
  (-1.65 ns and -0.37 ns after the tree); flow-only exceptions for both were added after T8
- the cell counts: the partition holds about 37,900 placed cells at 4 contexts against the plan's 24,000, the top about
  32,700 against 13,000, and all levels together about 336,000 against 205,000; chains are longer than 2,000 flops
- the top's placed-design check: in T6 the clock pin lies 0.117 um from the centre of the north edge, more than the check's
  one M7 track pitch (0.064 um)
- `scan_out` is unknown after reset at gate level, where most chains end on data flops without reset
- the global-route congestion map of the top as a picture: OpenROAD's routing heat map stays empty in a batch session
  (GUI-0072), so only the router's layer table is recorded

## Building and testing

The project needs these tools, as installed on the build machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its slang frontend, Verilator 5, KLayout and, for
`make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make check` | the CI test: lock, design and bench by `signoff`, mutants, coverage, the partition's flow through placement with its placed-design check, `signoff run --early` on the placed partition, the reset simulation and the fault cases of the sign-off summary |
| `make early-top` | `signoff run --early` on the top's synthesized netlist, which needs the routed partition's views |
| `make signoff` | both levels to GDS, `signoff run` in full on `stream_checker` and then `tag_checker`, the project's own checks, and a summary held against `signoff/pending` |
| `make handoff` | the partition's GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC and pin order in `build/handoff/` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make stream_checker-place`, `-route`, `-final`, `-views` | the partition through placement, clock tree and routing, ECO and GDS, and its views; the ECO stage only swaps threshold voltages (`ECO_ROUTING=1` adds cells and routes again) |
| `make tag_checker-place`, `make tag_checker-route` | the top through placement, and through routing and GDS, on the partition's views |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit 6923ae6, with an empty HOME, it passed in 11 minutes and placed the partition with the side arrays'
blockage as P13b: 37,916 cells and +0.4 ps. The later commits change documents only.
`build/` is a scratch folder that every run fills from the
committed files. `runs/signoff.csv` is written by `signoff run signoff/stream_checker.toml --record` and holds the figures
that the `record` check compares later runs with.

The flow of commit 6923ae6 differs from the one that made P10: the new scan ports are buffered right after stitching, and
a partial blockage over the retire buffer's side arrays binds the global placer. The clock layers M5 and M6 that
`flow/stream_checker/route.mk` names for the global router do not reach it: the flow reads the router's layer file only
at the floorplan, where the platform's own file holds clock nets to M4 to M6 and a quarter of each layer back, so P10,
P13 and P13b were all routed so. `make stream_checker-route` therefore places and routes the partition again, and the top
follows from its views.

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
