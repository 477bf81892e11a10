# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P10 is shown in `runs/stream_checker_routed.png`.

**Status: not signed off.** Both levels are synthesized at full size and placed on their designed floorplans. The partition
is routed with its clock tree and scan chains (run P10, 0 router violations, rule report clean), but its ECO stage failed,
so make gives no final database or GDS yet, and no level has had a sign-off run (see below and `signoff/pending`). The RTL
is frozen at commit f105e34.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. The partition's
placement P9 and the top's placement T6, on P9's views, were made from the sources of commit f105e34, at `NUM_CONTEXTS`
= 4, as were the bench, mutant and early sign-off figures. Run P10 is P9 with `port_id` timed from the mean arrival
(commit bf67c9a); its placement equals P9's. Coverage was measured on the RTL of f105e34 by `make coverage`. Timing at
placement uses ideal clocks and placement parasitics at SS with 5% OCV. The clock figures of P10 were measured by
`make clock-tree-partition` on netlists and parasitics written from its clock-tree and global-route databases.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s | bench `workload` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles | bench `workload` |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +5.8 ps, TNS 0 | partition placement P9 (= P10) |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +24.2 ps, TNS 0 | top placement T6 |
| Placed cells, partition | about 24,000 | 37,908, and about 1,500 tree and hold buffers | P9, P10 clock tree |
| Placed cells, top | about 13,000 | 32,722 | top placement T6 |
| Placed cells, all | about 205,000 | 335,986 | P9 and T6 |
| SLVT share | at most 25% of cells a level | 3.1% (partition), 0% (top) | P9, T6 |
| Partition starting utilization | 53% | 54.0% | partition placement P9 |
| Partition aspect | 1:2.4 | 84.024 x 201.690 um (2.40) | partition placement P9 |
| Top aspect | 3.5:1 | 846.774 x 241.920 um (3.50) | top placement T6 |
| Channels between partitions | at most 12 um | 10.152 um | top placement T6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | mutants at f105e34 |
| RTL coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | `make coverage`, RTL of f105e34 |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Partition insertion delay at SS | 320 ps budget, 595 ps with the top | 377.8 ps (placement parasitics), 460.7 ps (global route), 406.1 ps (routed) | P10 |
| Clock skew, partition alone, SS | at most 100 ps over both levels | 67.8 ps (placement parasitics), 166.2 ps (global route), 142.4 ps (routed) | P10 |
| Global-route overflow, partition | none | none; M2 42.8%, M3 47.7% | P10 |
| Detailed routing, partition | no violation | 0 after 4 h 25 min | P10 |
| Routed slack, partition, extracted (SS and FF) | not negative | setup +29.3 ps, hold -58.8 ps (ECO left -44.0 ps) | P10 ECO stage |
| Placed cells, partition, routed | about 24,000 | 43,723 (1,194 clock and 4,023 hold buffers) | P10 routed |
| Partition timing, flat check, extracted | not negative | setup -105.0 ps (SS, slot clock-gate enable), hold -64.6 ps (FF) | P10 finished by hand |
| Partition sign-off timing group | SIGNOFF PASS | setup -105.0 ps, hold -64.6 ps, clock-pin slew 255 ps (TT), 345 slew misses, 27 unbuffered scan ports; corners, parasitics, SDC, constraints and exceptions pass | `signoff run --only timing`, P10 finished by hand |
| Partition clock, extracted | skew at most 100 ps | insertion 406.1 ps, skew 142.4 ps (SS); skew 116.4 ps (FF) | P10 finished by hand |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 421 to 448 flops | P10 finished by hand |
| Scan chains | about 2,000 flops | 421 to 448 (partition), about 3,490 and 4,660 (top) | P10, trial T7 |
| Scan shift simulation | every chain returns its sequence | pass on stitched stand-in netlists of both levels | scratch netlists |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL | `make reset-sim` |
| Static IR drop | at most 2% per rail (0.3% partition, 1.7% top) | not analysed yet | |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | constrained; timed only at placement | |
| Manufacturability rule report | zero exceptions | 0 in the routed partition; top not routed | `rule-report-p10` on P10 |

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
- the flow after placement for both levels: scan chains stitched on the clock tree, macro clocks on the ungated register
  tree, the SDC read again on the tree, clock trunk rules and layers, the top's trunk and balance, an ECO stage, finishing,
  GDS and hand-off views (`make handoff`), and `make signoff` with the project's own checks and their summary
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, flat
  timing, clock skew and insertion, rule report, layout figures, IR sum and the bump feed points

Open, each listed in `signoff/pending`:
- the ECO stage of P10: its hold repair left 44.0 ps missing at a scan input, and its incremental global route stopped on
  congestion (GRT-0116), so GDS and views from make, and every sign-off check after placement, are open at both levels;
  the own checks have run only on stand-in inputs, except the rule report on the routed partition
- the top's clock tree and routing have run only as trial T7, on views of the placed partition
- the partition's skew on global-route parasitics (166.2 ps at SS) and its insertion delay (460.7 ps), both over budget
- the cell counts: the partition holds about 37,900 placed cells at 4 contexts against the plan's 24,000, the top about
  32,700 against 13,000, and all levels together about 336,000 against 205,000; chains are longer than 2,000 flops
- the top's placed-design check: in T6 the clock pin lies 0.117 um from the centre of the north edge, more than the check's
  one M7 track pitch (0.064 um)
- `scan_out` is unknown after reset at gate level, where most chains end on data flops without reset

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
| `make stream_checker-place`, `-route`, `-final`, `-views` | the partition through placement, clock tree and routing, ECO and GDS, and its views |
| `make tag_checker-place`, `make tag_checker-route` | the top through placement, and through routing and GDS, on the partition's views |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit f4567a5, with an empty HOME, it took 24 minutes, most of it in the partition's placement and the mutant
runs, and placed the partition again with P9's 37,908 cells. `build/` is a scratch folder that every run fills from the
committed files.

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
