# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P14 is shown in `runs/stream_checker_p14_routed.png`.

**Status: not signed off.** The partition (run P14, `make stream_checker-route` and `make stream_checker-views` on a new
build machine) routes to zero violations and goes through `make` to its final database, GDS and hand-off views. Its
recorded `signoff run` ends SIGNOFF OPEN: 24 checks pass, DRC, LVS, structure, equivalence, gate-level simulation,
crossings and electrical among them, and three stay open on `signoff/pending`: hold (-52.4 ps at FF, -44.3 ps at SS), clock-pin slew (90.6 ps at TT at 34 pins, limit 60)
and IR drop (1.22% against the partition's 0.3%). The first sign-off run on P14 found the written netlist wrong at the
50 ports that the flow buffers after scan stitching (their nets were named wrong, the database was right); the final
stage now names each port's net after its port (commit 2a0c007). The hold repair on the global route's parasitics and
chains that end on reset flops (commit 4ab5699) came after P14. Run P15b, the flow of commit 2a0c007 in a separate
working tree, routed to zero violations, and its sign-off run (not recorded) leaves the same three open plus one pin
over the slew limit by 1.6 ps: hold misses at 18 endpoints at SS against P14's 130 and at 377 at FF against 531, with
the worst path at -53.1 ps FF, one slot scan path whose clock root the global route rerouted after the hold repair. The top level has no routed database and no sign-off verdict: trial T9, on
views written from P14's tree before its route ended, stopped in the tree stage's hold repair at the tool's buffer limit;
run T10 on P14's final views passed its tree stage and stopped in the incremental global route after the repair that
follows it (GRT-0116). The RTL is frozen at commit f105e34. Open items are
listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. The partition's
placement P9 and the top's placement T6, on P9's views, were made from the sources of commit f105e34, at `NUM_CONTEXTS`
= 4, as were the bench, mutant and early sign-off figures. Run P14 was made by `make stream_checker-route` from the
sources of commit f04554f on a build machine with an empty `build/`; its ECO stage, finishing, GDS and views were made
by `make stream_checker-views` from the same sources with the final stage of commit 2a0c007 (the port nets' names), and
the figures marked "signoff" come from `signoff run signoff/stream_checker.toml --record` on that result (the figures
are in `runs/signoff.csv`). The own checks on the final partition (`make scan-shift-partition reset-sim-gates
flat-timing-partition clock-tree-partition` and `rule_report.py` on the partition alone) ran on the same result. P14 is
described in `runs/clock_tree_routing.rst`, section 16; P10, the partition's earlier routed run, in sections 9 to 11.
Coverage was measured on the RTL of f105e34 by `make coverage`. Timing at placement uses ideal clocks and placement
parasitics at SS with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s | bench `workload` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles | bench `workload` |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +0.4 ps, TNS 0 (+5.8 ps without the side arrays' blockage) | P13b (P9 = P10 = P13) |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +24.2 ps, TNS 0 | top placement T6 |
| Placed cells, partition | about 24,000 | 37,916 placed, 44,409 routed (with clock and hold buffers) | P14 |
| Placed cells, top | about 13,000 | 32,722 | top placement T6 |
| Placed cells, all | about 205,000 | 335,986 | P9 and T6 |
| SLVT share | at most 25% of cells a level | 3.1% (partition), 0% (top) | P9, T6 |
| Partition starting utilization | 53% | 54.0% (58.4% routed) | P9, P14 signoff |
| Partition aspect | 1:2.4 | 84.024 x 201.690 um (2.40) | partition placement P9 |
| Top aspect | 3.5:1 | 846.774 x 241.920 um (3.50) | top placement T6 |
| Channels between partitions | at most 12 um | 10.152 um | top placement T6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | mutants at f105e34 |
| RTL coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | P10 signoff (`coverage`) |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none after 14 extra iterations; M2 46.1%, M3 48.3% | P14 |
| Detailed routing, partition | no violation | 0 after 8 passes and 3 h 17 min; 0 DRC violations at sign-off | P14, P14 signoff |
| Partition setup, extracted | not negative | +3.8 ps (SS), +51.3 ps (TT), +74.4 ps (FF) | P14 signoff |
| Partition hold, extracted | not negative | -44.3 ps (SS, 130 endpoints), -47.3 ps (TT), -52.4 ps (FF, 531 endpoints) | P14 signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | insertion 389.9 ps, skew 135.1 ps (SS), between a retire-buffer slot register and a descriptor-queue register; 124.1 ps at sign-off | `clock-tree-partition` on P14, P14 signoff |
| Clock-pin slew at TT | at most 60 ps | 90.6 ps, 34 of 10,468 register clock pins over | P14 signoff |
| Partition static IR drop | 0.3% of the 2% | 1.22% (VDD), 1.16% (VSS), at a retire-buffer regfile | P14 signoff |
| Partition power | | 62.3 mW (49.6 mW in the macros) | P14 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 422 to 454 flops | `scan-shift-partition` on P14 |
| Scan chains | about 2,000 flops | 422 to 454 (partition), about 3,490 and 4,660 (top) | P14, trial T7 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL; on P14's netlist 16 of 24 `scan_out` bits stay unknown (chains end on flops without reset; commit 4ab5699 ends them on reset flops) | `make reset-sim`, `reset-sim-gates` |
| Manufacturability rule report | zero exceptions | 0 in the final partition; top not routed | `rule-report-partition` on P14 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition: met in setup, hold misses at channel inputs (within the -52.4 ps above) | P14 signoff |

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
- the partition through `make` to GDS and views (P14): scan chains stitched on the clock tree, macro clocks on the ungated
  register tree, the SDC read again on the tree, routing to zero violations, an ECO stage that times the routed database on
  its extracted parasitics and repairs setup by threshold swaps alone (`flow/common/eco.tcl`, `flow/common/eco_swaps.py`),
  and port nets named after their ports (`flow/common/port_net_names.py`); setup met at every corner, and the sign-off
  checks pass but hold, clock-pin slew and IR drop: DRC, LVS, structure, equivalence, gate-level simulation, crossings,
  electrical, power and coverage among them
- hold repaired alone on the global route's parasitics before the detailed route (`flow/common/grt_hold.tcl`, commit
  4ab5699), and chains that end on a flop with reset (commit 4ab5699); both are in the flow after P14, and run P15b took
  them through sign-off (hold misses at SS from 130 to 18 endpoints; `scan_out` unknown bits from 16 to 7)
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, flat
  timing, clock skew and insertion, rule report, layout figures, IR sum and the bump feed points; on the final partition
  the scan shift simulation and the rule report pass
- the bump feed points, generated from the top placed on P10's views (846.774 x 241.920 um)

Open, each listed in `signoff/pending` with its figure:
- partition hold: -52.4 ps at FF (531 endpoints) and -44.3 ps at SS (130) in P14: scan paths between the retire buffer's
  slot registers, whose slot clock roots the global route sent round the congested middle (one branch +110 ps at FF),
  and registers behind channel inputs, whose setup leaves no room for more hold delay. The ECO stage swaps thresholds
  only. The hold repair on the global route's parasitics (commit 4ab5699) took P14's global-route hold from -79.8 to
  -15.2 ps as a separate step; in P15b, after its incremental route, one slot scan path stood at -81.6 ps and the rest at
  -18.8 ps or better, and at sign-off it missed hold at 377 endpoints at FF (531 in P14) with the same worst path at
  -53.1 ps (`runs/clock_tree_routing.rst`, section 16). Holding the clock nets to M5 and M6 from the floorplan,
  which would keep them off the congested layers, did not converge at global routing (P15)
- partition clock: clock-pin slew at TT 90.6 ps at 34 pins (limit 60); skew 135.1 ps and insertion 389.9 ps at SS
  (`clock-tree-partition`; the sign-off run reads 124.1 ps of skew), against 100 ps and the partition's 320 ps
- partition IR drop: 1.22% against its 0.3% share
- partition detailed route: P14 took 3 h 17 min (P10: 4 h 25 min), with another detailed route sharing the machine for
  most of it
- the top level: no routed database and no sign-off run. T8 on P10's views stopped in its detailed route. T9, on views
  written from P14's tree with placement parasitics, stopped in the tree stage: its hold repair reached the tool's
  buffer limit (RSZ-0060) after 10,393 buffers with -212.6 ps left; before it, 6,146 endpoints missed hold, most of them
  the partitions' input pins (-109 to -133 ps at FF) and scan paths from registers on the ungated tree to the response
  router's gated stages (up to 387 ps of skew at FF). The top's tree builder does not balance gated subtrees
  (`-no_insertion_delay`), and letting it do so (T9c) stopped the same way. T10, on P14's final views (flow of commit
  f04554f), finished its tree stage with hold at -0.3 ps after repair (4,915 endpoints before it) and setup at -74.5 ps
  at `u_register_file.apb_prdata[6]`; its global route had no overflow, but after the 59-minute repair that follows it
  (setup still -217.1 ps at that register) the incremental global route ended with congestion (GRT-0116), so it wrote no
  database. The top's flow still repairs setup after global routing, which the partition's flow no longer does
- the cell counts: the partition holds 37,916 placed cells at 4 contexts against the plan's 24,000 (44,409 routed), the
  top about 32,700 against 13,000, and all levels together about 336,000 against 205,000; the top's chains are longer
  than 2,000 flops
- the top's placed-design check: in T6 the clock pin lies 0.117 um from the centre of the north edge, more than the check's
  one M7 track pitch (0.064 um)
- `scan_out` is unknown after reset at gate level: 16 of 24 bits on P14, where those chains end on flops without reset,
  and 7 on P15b, whose chains end on reset flops, six of them on flops whose reset waits for their enable
  (`$_SDFFCE_`); the stitching now passes over those, which no run has checked yet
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
checkout of commit 715e5cc, with an empty HOME, it passed in 17 minutes on a machine shared with the top's global route
(27.5 minutes at commit 2a0c007 beside two detailed routes; 11 minutes on an idle machine at commit 6923ae6). The later
commits change documents only.
`build/` is a scratch folder that every run fills from the
committed files. `runs/signoff.csv` is written by `signoff run signoff/stream_checker.toml --record` and holds the figures
that the `record` check compares later runs with.

The current flow differs from the one that made P14 in three places: hold is repaired on the global route's
parasitics before the detailed route, each chain ends on a flop whose reset acts whatever its enable, and the final
stage names each port's net after its port. The clock layers M5 and M6 that `flow/stream_checker/route.mk` names for the global router do not reach
it: the flow reads the router's layer file only at the floorplan, where the platform's own file holds clock nets to M4 to
M6 and a quarter of each layer back, so P10 to P14 were all routed so; set at the floorplan (P15), M5 and M6 alone did not
hold the slot clock roots. `make signoff` therefore routes the partition again, and the top follows from its views.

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
