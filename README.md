# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed partition of run P16 is shown in `runs/stream_checker_p16_routed.png`, and the usage map of the top's last
global route (run T12) in `runs/tag_checker_t12_congestion.png`.

**Status: not signed off.** The partition (run P16, `make stream_checker-route` and `make stream_checker-views` from the
sources of commit 4ed973f) routes to zero violations in 2 h 49 min and goes through `make` to its final database, GDS
and hand-off views. Its recorded `signoff run` ends SIGNOFF OPEN: 25 checks pass, DRC, LVS, structure, equivalence,
gate-level simulation, crossings and electrical among them, and three stay open on `signoff/pending`: hold (-38.7 ps at
SS, -35.1 ps at FF, all at the registers behind the channel inputs), clock-pin slew (90.6 ps at TT at 39 pins, limit 60)
and IR drop (1.22% against the partition's 0.3%). Those hold misses cannot be closed by data-path delay, so the RTL now
clocks the channel-input registers through clock gates that open once reset ends (commit cb3ee3f, the new RTL freeze).
At the tree stage of run P17 this took their worst hold at FF from -30.8 to -1.7 ps, but the registers were drawn to
the north edge and the global route overflowed there; a partial placement blockage over that strip (commit c4db967) is
the next partition run, P17b, which had not reached routing when this state was written. The top level has no routed
database and no sign-off verdict. The cause of its detailed-route violations is found: the grid stacked vias from M2
to M7 at every crossing, and each stack's square M4 and M6 landings are wide metal that needs 0.072 um of space. With
M5 and M6 straps in its place (commit 7e1d66a), T12's placement routed globally without overflow and its detailed
route (run T13, scratch, 6 threads) reached 0 violations after 28 passes and about 4 h 30 min (16,540 after the first,
against 77,924 after T12's first). T13 has no ECO, GDS or sign-off run yet. Open items are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. The partition's
placement P9 and the top's placement T6, on P9's views, were made from the sources of commit f105e34, at `NUM_CONTEXTS`
= 4, as were the bench, mutant and early sign-off figures. Run P16 was made by `make stream_checker-route` and `make
stream_checker-views` from the sources of commit 4ed973f, on a build folder whose placement (P14's, commit f04554f, the
same placement sources) was current; the figures marked "signoff" come from `signoff run signoff/stream_checker.toml
--record` on that result (the figures are in `runs/signoff.csv`). The own checks on the final partition (`make
scan-shift-partition reset-sim-gates flat-timing-partition clock-tree-partition` and `rule_report.py` on the partition
alone) ran on the same result. P16 is described in `runs/clock_tree_routing.rst`, section 17, P14 in section 16 and P10,
the partition's first routed run, in sections 9 to 11. Coverage and mutants were measured on the RTL of cb3ee3f.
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
| Placed cells, all | about 205,000 | 335,986 | P9 and T6 |
| SLVT share | at most 25% of cells a level | 3.1% (partition), 0% (top) | P9, T6 |
| Partition starting utilization | 53% | 54.0% (58.5% routed) | P9, P16 signoff |
| Partition aspect | 1:2.4 | 84.024 x 201.690 um (2.40) | partition placement P9 |
| Top aspect | 3.5:1 | 846.774 x 241.920 um (3.50) | top placement T6 |
| Channels between partitions | at most 12 um | 10.152 um | top placement T6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make mutants` at cb3ee3f |
| RTL coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | `make coverage` at cb3ee3f |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none after its extra iterations (31.1% of all resources used) | P16 |
| Detailed routing, partition | no violation | 0 after 8 passes and 2 h 49 min; 0 DRC violations at sign-off | P16, P16 signoff |
| Partition setup, extracted | not negative | +5.0 ps (SS), +34.8 ps (TT), +50.7 ps (FF) | P16 signoff |
| Partition hold, extracted | not negative | -38.7 ps (SS, 163 endpoints), -35.1 ps (TT, 414), -35.1 ps (FF, 502), all at channel-input registers | P16 signoff |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | insertion 350.5 ps, skew 91.5 ps (SS); 86.2 ps of skew at sign-off | `clock-tree-partition` on P16, P16 signoff |
| Clock-pin slew at TT | at most 60 ps | 90.6 ps, 39 of 10,468 register clock pins over | P16 signoff |
| Partition static IR drop | 0.3% of the 2% | 1.22% (VDD), 1.16% (VSS), at a retire-buffer regfile | P16 signoff |
| Partition power | | 62.3 mW (49.6 mW in the macros) | P16 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 422 to 454 flops | `scan-shift-partition` on P16 |
| Scan chains | about 2,000 flops | 422 to 454 (partition), about 3,490 and 4,610 (top) | P16, T12 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL; on P16's netlist 1 of 24 `scan_out` bits stays unknown (16 on P14): chain 18 holds no flop with reset | `make reset-sim`, `reset-sim-gates` |
| Manufacturability rule report | zero exceptions | 0 in the final partition; top not routed | `rule-report-partition` on P16 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition: met in setup, hold misses at channel inputs (within the -38.7 ps above) | P16 signoff |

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

Open, each listed in `signoff/pending` with its figure:
- partition hold: -38.7 ps at SS (163 endpoints), -35.1 ps at TT (414) and at FF (502) in P16, all at the registers
  behind the channel inputs (`trsp_data_q`, `desc_*_q`, `cfg_data_q`). Their clock scaled by 1.38 from FF to SS, while
  the mean register arrival that the input budgets count from is set by gated registers and scales by 1.98, and a
  buffer's delay scales by 1.56 to 2.0, so data-path delay cannot close them. Gated by their channels' valid inputs,
  the registers failed setup at the gates' enables (-142.8 ps at `u_trsp_input_gate`); gated by a register set once
  reset ends (commit cb3ee3f), P17's tree stage read their worst hold at -1.7 ps (FF) and +3.8 ps (SS) against -30.8
  and -10.0 ps in P16, for 979 more hold buffers. P17's global route then stopped with 145 gcell edges over along the
  north edge (GRT-0116), where the gated registers had been drawn; P17b, with a partial blockage at 45% over that strip,
  had not reached routing at the time of writing (`runs/clock_tree_routing.rst`, section 18)
- partition clock-pin slew at TT: 90.6 ps at 39 pins (limit 60); the insertion (350.5 ps at SS) is over the partition's
  own 320 ps budget, within the 595 ps of both levels
- partition IR drop: 1.22% against its 0.3% share
- the top level: no routed database and no sign-off run. T8 (P10's views) and T12 (P14's views) reached the detailed
  route; T9 and T9c stopped in the tree stage at the hold repair's buffer limit, T10 and T11 in the incremental global
  route after the repairs (GRT-0116). In T12 the tree stage's hold repair added 9,759 cells and the repair after global
  routing another 4,018 (34,077 to 47,854 cells), mostly ahead of the partitions' `s_axis_tdata` and `s_axis_tkeep`
  pins (the partition's channel-input window above, carried by its views) and the response router's registers; setup
  stood at -93.3 ps and hold at -39.1 ps on the last global route. T12's detailed route left 77,924 violations after
  its first pass, 49,769 of them metal spacing on M4 and M6, from the square wide-metal landings of 116,000 via stacks
  between the M2 rails and the M7 straps. The grid now reaches M7 through M5 and M6 straps outside the partitions
  (commit 7e1d66a). T13, a scratch run that put this grid on T12's global-route database and routed it globally again,
  had no overflow (setup -107.9 ps, hold -75.2 ps, without T12's repairs) and its detailed route reached 0 violations
  after 28 passes (16,540, 2,288 and 1,257 after the first three; about 4 h 30 min on 6 threads, 706,912 um of wire,
  `runs/tag_checker_t13_routed.png`). Its ECO stage, GDS, sign-off run and the own checks were not run, and no make
  run of the top has used the new grid yet
- the cell counts: the partition holds 37,916 placed cells at 4 contexts against the plan's 24,000 (44,604 routed), the
  top about 32,700 placed against 13,000 (47,854 after the tree and hold repairs in T12), and all levels together about
  336,000 placed against 205,000; the top's chains are longer than 2,000 flops
- the top's placed-design check: in T6 and T10 the clock pin lies 0.117 um from the centre of the north edge, more than
  the check's one M7 track pitch (0.064 um); the floorplan now takes the nearest free track (0.011 um off in a
  floorplan-only run, commit a7ebc08), which no placed top has used yet
- `scan_out[18]` is unknown after reset at gate level on P16 (16 of 24 bits on P14, 7 on P15b): chain 18 holds only
  flops without reset; chains without a reset flop now take one from another chain of their clock (commit 2c51c3d);
  on the tree-stage netlist of a tree-only run from P16's placement the reset simulation finds no unknown bit, and no
  routed run has used it yet
- no `make signoff` from a clean checkout in one session: the partition's detailed route alone takes about 3 hours, the
  top's longer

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

The current sources differ from those that made P16 in the RTL (the gated channel-input registers, commit cb3ee3f), the
partition's placement blockage over its north strip (commit c4db967) and the scan stitching, which lends a chain
without a reset flop one from another chain (commit 2c51c3d), and at the top in the grid (commit 7e1d66a), the
constraints of chain 26, the repair after global routing and the clock pin's track. The clock layers M5 and M6 that `flow/stream_checker/route.mk` names for the global router
do not reach it: the flow reads the router's layer file only at the floorplan, where the platform's own file holds
clock nets to M4 to M6 and a quarter of each layer back, so P10 to P16 were all routed so; set at the floorplan (P15),
M5 and M6 alone did not hold the slot clock roots. `make signoff` therefore routes the partition again, and the top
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
