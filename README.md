# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P19b is shown in `runs/stream_checker_p19b_routed.png` (P16's in
`runs/stream_checker_p16_routed.png`), the routed top of run T13 in
`runs/tag_checker_t13_routed.png`, and the usage map of T13's global route in `runs/tag_checker_t13_congestion.png`.

**Status: not signed off.** The RTL is frozen at commit 5d37781, which clocks the partition's channel-input registers
through twelve gates of at most 38 registers. The top has its first whole sign-off verdict, from T13, a scratch run on
P14's partition views that was carried through the ECO stage and GDS by this state's recipe (not recorded, figures in
`runs/clock_tree_routing.rst`, section 19). It ends SIGNOFF FAIL. DRC, LVS, antenna, grid, routing, placement, macros,
power (507 mW), gate-level simulation, corners, parasitics and the constraint checks pass, and equivalence, structure
and crossings pass once the sign-off configuration of commit be367c9 describes the design's constant outputs, unread
inputs and crossings. IR drop, slack, clocks and slew stay open, each with its figure in `signoff/pending`.
P19b, the partition at the frozen RTL with a buffer for each macro clock pin (commit 26f432d), was made by
`make stream_checker-views` and routes to zero violations after seven passes (3 h 10 min) and went through its ECO stage (hold -24.0 ps at SS and -20.1 ps at FF, setup +5.5 ps at SS after 64 threshold swaps, against -38.8, -36.5 and +5.4 ps in P16), GDS and views. Its recorded `signoff run` passes 25 checks, clock-pin slew among them, and leaves hold (-15.2 ps at SS, 23 endpoints; -13.1 ps at FF, 218) and IR drop (1.22% against 0.3%) open. No make run of the top has used the current grid, partition or flow yet.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. The partition's
placement P9 and the top's placement T6, on P9's views, were made from the sources of commit f105e34, at `NUM_CONTEXTS`
= 4, as were the bench, mutant and early sign-off figures. Run P16 was made by `make stream_checker-route` and `make
stream_checker-views` from the sources of commit 4ed973f, on a build folder whose placement (P14's, commit f04554f, the
same placement sources) was current; the figures marked "signoff" come from `signoff run signoff/stream_checker.toml
--record` on that result (the figures are in `runs/signoff.csv`). The own checks on the final partition (`make
scan-shift-partition reset-sim-gates flat-timing-partition clock-tree-partition` and `rule_report.py` on the partition
alone) ran on the same result. P16 is described in `runs/clock_tree_routing.rst`, section 17, P14 in section 16 and P10,
the partition's first routed run, in sections 9 to 11. The figures marked "P19b signoff" come from `signoff run signoff/stream_checker.toml --record` on P19b, made by
`make stream_checker-views` from the sources of commit 26f432d. The figures marked T13 come from the scratch run of section 19
on P14's views and its unrecorded `signoff run signoff/tag_checker.toml`, with the own checks run in the same tree.
Coverage and mutants were measured on the frozen RTL of 5d37781.
Timing at placement uses ideal clocks and placement parasitics at SS with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s | bench `workload` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles | bench `workload` |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +0.4 ps, TNS 0 (+5.8 ps without the side arrays' blockage) | P13b (P9 = P10 = P13) |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +24.2 ps, TNS 0 | top placement T6 |
| Placed cells, partition | about 24,000 | 37,916 placed, 44,604 routed (with clock and hold buffers) | P14 placement, P16 signoff |
| Placed cells, top | about 13,000 | 32,722 | top placement T6 |
| Placed cells, all | about 205,000 | 403,126 (T13 with P14's partition) | `layout-figures` on T13 |
| SLVT share | at most 25% of cells a level | 3.1% (partition), 0% (top) | P9, T6 |
| Partition starting utilization | 53% | 54.0% (58.5% routed) | P9, P16 signoff |
| Partition aspect | 1:2.4 | 84.024 x 201.690 um (2.40) | partition placement P9 |
| Top aspect | 3.5:1 | 846.774 x 241.920 um (3.50) | top placement T6 |
| Channels between partitions | at most 12 um | 10.152 um | top placement T6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make mutants` at 5d37781 |
| RTL coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | `make coverage` at 5d37781 |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none after its extra iterations (31.1% of all resources used) | P16 |
| Detailed routing, partition | no violation | 0 after 7 passes and 3 h 10 min; 0 DRC violations at sign-off | P19b, P19b signoff |
| Partition setup, extracted | not negative | +5.0 ps (SS), +34.8 ps (TT), +50.7 ps (FF) | P16 signoff |
| Partition hold, extracted | not negative | -15.2 ps (SS, 23 endpoints), -10.9 ps (TT, 25), -13.1 ps (FF, 218); P16: -38.7 ps | P19b signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | insertion 350.5 ps, skew 91.5 ps (SS); 86.2 ps of skew at sign-off | `clock-tree-partition` on P16, P16 signoff |
| Clock-pin slew at TT | at most 60 ps | met (P16: 90.6 ps at 39 pins) | P19b signoff |
| Partition static IR drop | 0.3% of the 2% | 1.22% (VDD), 1.16% (VSS), at a retire-buffer regfile | P19b signoff |
| Partition power | | 62.7 mW | P19b signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 422 to 454 flops | `scan-shift-partition` on P16 |
| Scan chains | about 2,000 flops | 422 to 454 (partition), 73 to 4,618 (top, 27 chains) | P16, T13 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL; on P16's netlist 1 of 24 `scan_out` bits stays unknown (16 on P14): chain 18 holds no flop with reset | `make reset-sim`, `reset-sim-gates` |
| Manufacturability rule report | zero exceptions | 0 in both levels | `rule-report` on P14 and T13 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition: met in setup, hold misses at channel inputs (within the -38.7 ps above) | P16 signoff |
| Top setup, extracted | not negative | -67.0 ps (SS, 23 endpoints); scan_out -1.83 ns before the return wires were buffered | T13 signoff |
| Top hold, extracted | not negative | -47.2 ps (SS, 326 endpoints), -42.7 ps (FF, 947) | T13 signoff |
| Detailed routing, top | no violation | 0 after 28 passes (about 4 h 30 min on 6 threads); 0 DRC violations at sign-off | T13, T13 signoff |
| Top static IR drop | 1.7% of the 2% | 3.57% (VDD), 4.89% (VSS), on a scratch grid with 6 of 43 M9 straps per net | T13 signoff |
| IR drop of both levels | at most 2% per rail | 4.79% (VDD), 6.05% (VSS) | `ir-sum` on the partition (1.22%, 1.16%) and T13 |
| Top clocks | skew at port registers at most 46.9 ps, pin slew at TT at most 60 ps | 179.7 ps (SS), 255.4 ps at `partition_rst_n[3]` | T13 signoff |
| Clock insertion and skew, both levels | 595 ps, 100 ps | 1,003.7 ps, 537.4 ps (clk, SS) | `clock-tree` on P14 and T13 |
| Flat timing, both levels | not negative | setup -1,893.3 ps (func SS, scan_out return wires), hold -64.8 ps (func SS, 705 endpoints) | `flat-timing` on P14 and T13 |
| Top power | | 507 mW | T13 signoff |

## Closed and open

Closed in this state of the repository:
- specification, interface, design review and integration notes (`doc/`)
- Murphi models of the tag-fetch protocol and the check pipeline (`make model`)
- reference model and self-checking top-level testbench, eleven runs, all passing on the RTL; coverage in CI
- RTL of both levels at full size, frozen at commit cb3ee3f; a later RTL change needs a reason from a report, a review or
  a failing test
- constraints by mode (`func`, `shift`) for both levels
- `NUM_CONTEXTS` = 4, the legal value that brings the partition's placed count nearest the plan's 24,000 cells
- synthesis, scan replacement, floorplan, macro and pin placement, power grid, padding and reserved tracks, and placement
  of both levels, with setup met at SS at both, and the placed-design check of the partition
- the partition through `make` to GDS and views (P16): scan chains stitched on the clock tree, macro clocks on the ungated
  register tree, the SDC read again on the tree, hold repaired alone on the global route's parasitics before the detailed
  route (`flow/common/grt_hold.tcl`), routing to zero violations, an ECO stage that times the routed database on its
  extracted parasitics and repairs setup by threshold swaps alone (`flow/common/eco.tcl`, `flow/common/eco_swaps.py`),
  and port nets named after their ports (`flow/common/port_net_names.py`); setup met at every corner, and the sign-off
  checks pass but hold, clock-pin slew and IR drop: DRC, LVS, structure, equivalence, gate-level simulation, crossings,
  electrical, power and coverage among them
- the partition's clock skew and insertion over its own registers (`clock-tree-partition` on P16: 91.5 ps and 350.5 ps
  at SS, limits 100 and 595 ps)
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, flat
  timing, clock skew and insertion, rule report, layout figures, IR sum and the bump feed points; on the final partition
  the scan shift simulation, the clock check and the rule report pass
- the bump feed points, generated from the top placed on P10's views (846.774 x 241.920 um)
- the top's constraints: chain 26, which holds the `pclk` registers, is timed against `pclk` in both modes (commit
  1b4a0e5); timed against `clk`, its scan input made a crossing whose bound counted 732 ps of reference latency, T10's
  -217 ps path
- the top's global route after the tree: setup repaired by sizing alone and hold repaired on global-route parasitics,
  then the whole top routed globally again (`flow/tag_checker/grt_repair.tcl`); in T12 it ended with no overflow, where
  T10's stock repair and T11's incremental route stopped on congestion (GRT-0116)
- a usage map of the top's last global route, drawn from its guides (`flow/tag_checker/congestion_map.py`, T12's in
  `runs/tag_checker_t12_congestion.png`), since OpenROAD's heat map stays empty in a batch session (GUI-0072); it
  counts each net's guide gcells against the layer's tracks, without the router's adjustment and blockages
- the cause of the top's spacing violations on M4 and M6 (the via stacks from M2 to M7) and a grid without them, built
  by the floorplan stage (commit 7e1d66a); on T12's placement the top's detailed route reached 0 violations (T13)
- the top through the ECO stage and GDS: the ECO stage takes the worst slack over both clocks' path groups (commit
  75a6832), and the top's GDS merges the partition's layout (commits 5d37781 and the one after it); T13's whole sign-off
  run passes DRC, LVS, antenna, grid, routing, placement, power, gate-level simulation and the constraint checks, and
  the own checks pass the top's scan shift simulation and the rule report of both levels
- the top's sign-off configuration for its constant outputs, unread inputs and crossings (commit be367c9), with which
  structure, crossings and both equivalence checks pass on T13
- stage databases kept with their own stamps, so that a stopped run resumes from its global or detailed route
  (commit db25f1b)

Open, each listed in `signoff/pending` with its figure:
- partition hold in P19b's recorded sign-off: -15.2 ps at SS (23 endpoints, `trsp_data_q[220]`), -10.9 ps at TT and
  -13.1 ps at FF (218 endpoints, mostly scan inputs of the tag line store); setup is met. P16 missed by 38.7 ps
- partition IR drop: 1.22% against its 0.3% share (P19b), at a retire-buffer regfile
- the partition driven alone takes a descriptor or configuration write presented at the first edge after its
  registered reset with the previous transfer's data (`make first-edge-partition`, 2 of 4 runs fail), because the
  input gates open one edge later. The top presents its first descriptor two edges later at the earliest, so the
  control mutant that holds one of these gates open survives at the top (19 of 20 caught)
- the top's IR drop: 3.57% (VDD) and 4.89% (VSS) in T13 against 1.7%, in a band across the partitions and, for VSS,
  along the south edge. T13's scratch grid kept only 6 M9 straps of each net (43 and 42 from the floorplan stage), so
  210 of 246 bump pads found no strap, and both levels together reach 4.79% and 6.05% against 2%
- the top's timing in T13: setup -67.0 ps (`tr_req_ready` into a clock gate's enable), hold -47.2 ps at SS and
  -42.7 ps at FF at the completion merger's inputs and at scan inputs, and the chains' 848 um return wires from
  `u_port7` to the west scan ports (scan_out -1.83 ns, slew 4.79 ns), which the tree stage now buffers (commit e7533f2,
  148 buffers on T12's tree database). Flat timing over both levels reads setup -1,893.3 ps on those wires and hold
  -64.8 ps (705 endpoints)
- the top's clocks in T13: skew at the port registers 179.7 ps against 46.9 ps, clock-pin slew 255.4 ps at TT at
  `partition_rst_n[3]`, and insertion 1,003.7 ps and skew 537.4 ps over both levels against 595 and 100 ps
- the cell counts: the partition holds about 37,900 placed cells at 4 contexts against the plan's 24,000, the top in
  T13 with P14's partition 403,126 in all against 205,000, and the top's chains hold up to 4,618 flops against 2,000
- `scan_out[18]` is unknown after reset at gate level on P16; the stitching that lends such chains a reset flop
  (commit 2c51c3d) has been used by no routed run
- the top's placed-design check of the clock pin's track (commit a7ebc08) waits for a placed top
- no `make signoff` from a clean checkout in one session: the partition's detailed route takes about 3 hours, the
  top's about 4 h 30 min, and the top's DRC at sign-off 2 h 7 min; the stage stamps let a later session resume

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
| `make tag_checker-congestion-map` | the usage map of the top's last global route, from its guides, in `build/tag_checker/reports/` |
| `make first-edge-partition` | the partition driven alone with a transfer at the first edge after its reset, a listed miss (`first-edge-partition-open` runs it with the input gates held open) |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit ce29279, with an empty HOME, it passed in 24 minutes at the lowest priority beside the partition's
detailed route (11 minutes on an idle machine at commit 6923ae6). The later commits add the partition's first-edge
test, which `make check` does not run, and change documents, the top's sign-off configuration and the flat-timing
check.
`build/` is a scratch folder that every run fills from the
committed files. `runs/signoff.csv` is written by `signoff run signoff/stream_checker.toml --record` and holds the figures
that the `record` check compares later runs with.

The current sources differ from those that made P16 in the RTL (commit 5d37781), the partition's placement blockage over
its north strip (commit c4db967), the macro clock buffers (commit 26f432d) and the scan stitching (commit 2c51c3d), and
at the top in the grid (commit 7e1d66a), the buffered scan wires (commit e7533f2) and the GDS merge. The clock layers M5
and M6 that `flow/stream_checker/route.mk` names for the global router do not reach it: the flow reads the router's
layer file only at the floorplan, where the platform's own file holds clock nets to M4 to M6 and a quarter of each
layer back, so P10 to P19b were all routed so; set at the floorplan (P15), M5 and M6 alone did not hold the slot clock
roots. `make signoff` therefore routes the partition again, and the top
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
