# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

The routed top of the frozen RTL, T23, is shown in `runs/tag_checker_t23_routed.png` (M5 to M7) and its routed
partition, P28, in `runs/stream_checker_p28_routed.png` (M3 to M6), both drawn from their GDS by
`flow/common/gds_picture.py`. The other pictures under `runs/` are of earlier runs, T22, P26, T18 and P23b among them.

**Status: not signed off.** The RTL is frozen at commit 150970b. Since the sign-off before its repairs (RTL of
91ae5c8), it has these repairs, each with a bench run that failed before it and passes after it
(`runs/rtl_changes.rst`): an APB read cut by a core reset now ends with an error or with the register's value
(`core_reset`); beats enter the retire buffer on arrival, so a descriptor that arrives with its data no longer stalls
the input (`descriptor_lag`); and a resident beat behind packets that end early or fault, one to three in a row, with
or without fills, takes 5 to 7 cycles against the limit of 9 (`fills`; 8 to 18 cycles on the RTL of 3cde18d). For the
last, the tag reader leaves a descriptor at the beat that ends its check, a second cancel waits in a spare register,
the first two tag words of each of the next four descriptors are read ahead into a store, a waiting cancel holds back
reads only in its own context, and a faulting packet's dropped last beat no longer waits for the output to empty. The
flow sets the clock layers where the global router reads them and gives double spacing to every clock net above the
leaf drivers, the rule report has a clock-net row at each level, and the shift SDCs leave `scan_en` free, so that
sign-off times it in the shift mode.

**Layout and sign-off of the frozen RTL (150970b).** Both levels are laid out on it, P28 and T23, and each is
signed off OPEN by a recorded `signoff run`; neither is signed off (SIGNOFF PASS).

- **stream_checker (P28): SIGNOFF OPEN.** P28 is made by `make stream_checker-views` from an empty build folder with
  the partition flow of commit 150970b, whose fanout repair splits every net to at most 64 loads before placement
  sizes it; its final stage ran again at commit 6b33142, which names the flops of the granule check's word store by
  entry (`flow/common/register_names.py`): synthesis names them by memory row, and the first sign-off of P28 failed
  `rtl` on those names alone (section 28 of `runs/clock_tree_routing.rst`). Recorded by `make signoff-stream_checker
  SIGNOFF_FLAGS=--record` at commit 6b33142: 27 checks pass, rtl, equivalence, slew, clocks (clock-pin slew 51.8 ps
  at TT), IR (0.28%), DRC (0 markers in 38 of 189 windows), LVS, gate-level simulation and the shift mode with
  `scan_en` timed (+1,957 ps at SS) among them. Register-to-register setup is met at every corner (+12.6 ps at SS;
  P26 missed by 29.8 ps at `m_axis_tready`). Open: `scan_out[22]` -1.5 ps at SS, and hold -14.0 ps at SS (4
  endpoints, `scan_in[21]` into a tag-line scan input), -0.3 ps at TT and -5.0 ps at FF (7 endpoints, the tag
  response register into a tag-store bank's write data).
- **tag_checker (T23): SIGNOFF OPEN.** T23 is the top by `make tag_checker-route` on P28's views (commit 0bbec50's
  top flow, this commit's), placed on 872.262 x 249.210 um (32,901 cells) and routed to 0 violations after eight
  passes (1 h 31 min on 14 threads); its final stage ran on P28's GDS of commit 6b33142. Recorded by `make -o
  signoff-stream_checker signoff-tag_checker SIGNOFF_FLAGS=--record` at commit 3e96720: 26 checks pass, DRC (0
  markers in 440 of 2,200 windows), LVS, rtl, equivalence, gate-level simulation, crossings, clocks (clock-pin slew
  52.4 ps at TT, port-register skew 34.9 ps at SS), IR (1.32% and 1.48% against 1.7%), power (527.3 mW) and mutants
  among them. Functional setup is met at every corner (+11.5 ps at SS; T22 missed by 17.9 ps). Open: hold -0.4 ps at
  FF (1 endpoint, `desc_data[94]` into the distributor), 9 pins over the slew limit at SS (362.6 ps), the shift
  mode's `scan_en` paths into the `pclk` registers (-2,323.7 ps at SS, crossings under the one-core-period bound,
  below), and the partition's OPEN verdict.
- **Own checks** (`make signoff-layout-checks`, `make ir-sum` and `make signoff-summary` on P28 and T23): scan shift
  at both levels (24 chains of 445 to 485 flops in the partition; 27 chains, 98,602 flops, up to 4,603 a chain at the
  top), the reset simulations, the bump feed points (258 pads) and the IR sum (1.601% and 1.749% against 2% per rail)
  pass. They fail, each listed in `signoff/pending` with its figure: flat timing (functional setup met; hold -4.7 ps
  at FF inside the partitions; shift -2,320.9 ps at `scan_en` into the `pclk` registers), clock insertion and skew
  (627.3 ps and 131.1 ps at SS, of which 120.4 ps inside each partition), the rule report's clock-net layers (613 of
  646 nets in the partition, 757 of 905 at the top; every other row 0) and the layout figures (434,881 cells against
  205,000). **SUMMARY PASS** (`make signoff-summary` at commit 3e96720): both recorded verdicts are OPEN and every
  miss is listed in `signoff/pending`.
- Excerpts are in `runs/signoff_excerpts.txt`, the record in sections 28 and 29 of `runs/clock_tree_routing.rst`.

**The sign-off before, of the RTL of 3cde18d** (before the word store): P26g and T22g, each SIGNOFF OPEN, recorded
at commits d7f0faa and 3952cba (`make -o stream_checker-route -j2 signoff SIGNOFF_FLAGS=--record`, then the top again
after its DRC row was dropped), with SUMMARY PASS at 3952cba. P26g missed setup by 29.8 ps at SS
(`m_axis_tready` into the output register, behind three hold buffers), `scan_out[21]` by 4.2 ps and hold by 2.4 ps at
FF. T22g, the top on P26's views (commit eea22d6's flow, a trunk buffer above each partition's clock pin), passed 25
checks, DRC (0 markers in 430 of 2,150 windows), crossings, IR (1.60% and 1.50%), power (519.2 mW), LVS,
equivalence, gate-level simulation and port-register skew among them, and missed setup by 17.9 ps at SS
(`m3_axis_tready`, P26's own miss), hold by 0.9 ps at FF, clock-pin slew (79.2 ps at TT, 8 pins), the slew limit at 2
pins (344.0 ps) and, in the shift mode, the crossing bound of `scan_en` into the `pclk` registers (-2,288.4 ps). Its
own checks passed scan shift at both levels (27 chains, 93,330 flops), the reset simulations, the bump feed points and
the IR sum (1.875% and 1.761% against 2% per rail), and missed the rule report's clock-net layers (607 of 649 nets in
the partition, 776 of 913 at the top), flat timing (-56.0 ps), clock insertion and skew (639.1 ps and 145.6 ps) and
the layout figures (420,177 cells). Excerpts are in `runs/signoff_excerpts.txt`, the record in sections 26 and 27 of
`runs/clock_tree_routing.rst`. P27, the partition of 3cde18d laid out again with hold repair that keeps 20 ps of setup
slack (commit 1835f50), met setup (+1.9 ps) and failed slew on the 98-load last stage of `m_axis_tready`'s enable
tree in a sign-off run that was not recorded; the fanout limit of 64 at placement follows from it.

**Sign-off before the repairs (RTL of 91ae5c8)**, at commit 99ea461: P24e and T18 on its views, both SIGNOFF OPEN.
The partition missed only the slew of two keep bit nets (323.7 ps against 320 ps); the top missed setup by 37.3 ps,
the chains' return outputs by 369.5 ps, hold by 8.4 ps at FF and clock-pin slew (69.5 ps), and its shift mode's
`test_mode` paths into the `pclk` registers by 2,094.4 ps; its IR drop was 1.36% and 1.47%. The figures are in
`runs/signoff_excerpts.txt` and section 24 of `runs/clock_tree_routing.rst`.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. P28 is the
partition of the frozen RTL (150970b), made by `make stream_checker-views` with the flow of commit 150970b and its
final stage run again at commit 6b33142; "P28 signoff" is `make signoff-stream_checker SIGNOFF_FLAGS=--record` at
6b33142, and the own checks marked P28 ran on it there. T23 is the top by `make tag_checker-route` on P28's views
with the top flow of this commit; "T23 signoff" is `make -o signoff-stream_checker signoff-tag_checker
SIGNOFF_FLAGS=--record` at commit 3e96720, and the own checks marked T23 come from `make signoff-layout-checks`,
`make ir-sum` and `make signoff-summary` there. P26 is the partition of the RTL of 3cde18d (flow of commit
cd23ebc), and P26g is P26 with the metal ECO of commit d7f0faa, whose sign-off read P26's figures again in every
digit; "P26 signoff" and the own checks marked P26 come from `make -o stream_checker-route -j2 signoff
SIGNOFF_FLAGS=--record` at commit d7f0faa. T22 is the top by `make -o stream_checker-views tag_checker-route` on
P26's views at commit eea22d6's top flow and T22g is T22 finished again on P26g's GDS; "T22 signoff" is `make -o
stream_checker-route -o signoff-stream_checker signoff-tag_checker SIGNOFF_FLAGS=--record` at commit 3952cba, whose
figures are T22's own sign-off's (commit c65fd64) but for DRC, and the own checks marked T22 come from the run at
d7f0faa. T20 is the placement that T22 keeps. P21, T15 and T18 are runs on the RTL of 91ae5c8, before its repairs:
P21 by `make stream_checker-views` from the sources of commit f8df7c9, T15 the top on its views (commits 3a94af9 and
29107bb), and T18 the top on P24e's views at commit 9187374's top flow, signed off at commit 99ea461. Bench, coverage
and mutants were measured on the RTL of 150970b. Timing at placement uses ideal clocks and placement parasitics at SS
with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s; with each descriptor presented with its first beat, no stall | bench `workload`, `descriptor_lag` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles (`workload`); every beat behind two packets in a row that end early or fault 5 cycles, behind three 7 cycles, with and without fills (`fills`); by the descriptor's lead L, max(5, 13 + k - L) cycles on port k, so 9 cycles at a lead of 4 + k (`descriptor_lag` leads, on the RTL of 722255d) | bench on the RTL of 150970b, the lead figure on that of 722255d |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +0.3 ps (P28), +9.9 ps (P26), +22.0 ps (P21) | P28, P26 and P21 placement |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +7.6 ps (T23), +81.2 ps (T15) | T23 and T15 placement |
| Placed cells, partition | about 24,000 | P28: 42,045 placed, 49,590 routed (with clock and hold buffers); P26: 38,536 and 47,695 | P28 placement and signoff, P26 |
| Placed cells, top | about 13,000 | 32,901 (T23), 32,758 (T20, whose placement T22 keeps) | T23 and T20 placement |
| Placed cells, all | about 205,000 | 434,881 routed, 369,261 placed (T23 with P28's partition); 420,177 routed (T22 with P26's) | `layout-figures` on T23 and on T22, T23 and P28 placement |
| SLVT share | at most 25% of cells a level | 5.6% (partition, routed, P28), 4.2% (partition, placed, P28), 0.0% (top, T23) | `layout-figures` on T23 with P28, P28 placement |
| Partition starting utilization | 53% | 54.0% placed, 58.9% routed (P28); 54.0% placed (P26) | P28 placement and signoff, P26 placement |
| Partition aspect | 1:2.4 | 87.102 x 208.980 um (2.40, P28); 84.510 x 202.770 um (2.40, P26) | P28, P26 |
| Top aspect | 3.5:1 | 872.262 x 249.210 um (3.50, T23 on P28's views); 850.554 x 243.000 um (T20 on P26's) | T23, T20 |
| Channels between partitions | at most 12 um | 10.098 um (T23, T20) | `tag_checker-check` on T23, T20 placement |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` at 150970b |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run --only coverage` at 150970b |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Global-route overflow, partition | none | none (P28); 32.5% of all resources used (P21) | P28, P21 |
| Detailed routing, partition | no violation | P28: 0 after 7 passes and 1 h 19 min on 14 threads, 0 DRC markers at sign-off (38 of 189 windows); P26: 0 after 25 passes and 3 h 49 min | P28 and its signoff, P26 |
| Partition setup, extracted | not negative | P28: +12.6 ps between registers (SS), `scan_out[22]` -1.5 ps (SS, 1 of 409 outputs), met at TT and FF; P26: -29.8 ps (SS, 168 endpoints, `m_axis_tready` into the output register), `scan_out[21]` -4.2 ps | P28 signoff, P26 signoff |
| Partition hold, extracted | not negative | P28: -14.0 ps (SS, 4 endpoints, `scan_in[21]` into a tag-line scan input), -0.3 ps (TT, 1), -5.0 ps (FF, 7, the tag response register into a tag-store bank); P26: -2.4 ps (FF, 5 scan inputs of the retire buffer) | P28 signoff, P26 signoff |
| Partition slew and load | the Liberty and SDC limits | met at every corner (P28, P26); P27: 41 pins over at SS (353.8 ps, limit 320 ps) on the 98-load last stage of `m_axis_tready`'s enable tree | P28 signoff, P26 signoff, P27 sign-off run (not recorded) |
| Partition clock, extracted | insertion 320 ps budget (595 ps with the top), skew at most 100 ps | P28: insertion 402.8 ps, skew 120.4 ps (SS), over the limit; P26: 415.1 ps, 133.8 ps | `clock-tree-partition` on P28 and P26 |
| Clock-pin slew at TT | at most 60 ps | 51.8 ps (P28), 42.5 ps (P26) | P28 signoff, P26 signoff |
| Partition static IR drop | 0.3% of the 2% | P28: 0.28% (VDD), 0.26% (VSS); P26: 0.28% | P28 signoff, P26 signoff |
| Partition power | | 64.8 mW (P28), 63.8 mW (P26) | P28 signoff, P26 signoff |
| Scan shift simulation, partition | every chain returns its sequence | pass, 24 chains, 445 to 485 flops (P28), 425 to 447 (P26) | `scan-shift-partition` on P28 and P26 |
| Scan shift simulation, top | every chain returns its sequence | pass, 27 chains through the partitions, 98,602 flops (T23), 93,330 (T22) | `scan-shift-top` on T23 and T22 |
| Scan chains | about 2,000 flops | 445 to 485 (partition, P28), 73 to 4,603 (top, 27 chains, 98,602 flops, T23 with P28) | `scan-shift-partition` on P28, `scan-shift-top` on T23 |
| Four-state reset simulation | no control output unknown after reset | pass on the top's RTL and on the netlists of P28 and P26 (no `scan_out` bit unknown) | `make reset-sim`, `reset-sim-gates` on P28 and P26 |
| Manufacturability rule report | zero exceptions | clock-net layers: 613 of 646 nets in P28, 757 of 905 at the top (T23); clock-net double spacing, reserved tracks, spacing, wide wires and padding 0 at both levels | `rule-report` on T23 with P28 |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | partition P28: setup met, `scan_out[22]` -1.5 ps, hold misses at `scan_in[21]` (SS) and the tag response register (FF) | P28 signoff |
| Top setup, extracted | not negative | T23: +11.5 ps (SS), met at every corner, `scan_out` met; shift mode -2,323.7 ps (`scan_en` into the `pclk` registers, a crossing whose bound counts the pin's budget); T22: -17.9 ps (SS, `m3_axis_tready` into `u_port3`), shift -2,288.4 ps | T23 signoff, T22 signoff |
| Top hold, extracted | not negative | T23: met at SS and TT, -0.4 ps (FF, 1 endpoint, `desc_data[94]` into the distributor); T22: -0.9 ps (FF, 2 endpoints, `tr_req_ready`) | T23 signoff, T22 signoff |
| Detailed routing, top | no violation | T23: 0 after 8 passes (1 h 31 min on 14 threads); T22: 0 after 7 passes (1 h 18 min); sign-off DRC: T23 0 markers in 440 of 2,200 windows, T22g 0 in 430 of 2,150 | T23, T22 and their signoffs |
| Top static IR drop | 1.7% of the 2% | T23: 1.32% (VDD), 1.48% (VSS), with the bump map of its outline; T22: 1.60% and 1.50% | T23 signoff, T22 signoff |
| IR drop of both levels | at most 2% per rail | 1.601% (VDD), 1.749% (VSS) on P28 and T23; 1.875% and 1.761% on P26 and T22 | `ir-sum` on P28 and T23, on P26 and T22 |
| Top clocks | skew at port registers at most 46.9 ps, pin slew at TT at most 60 ps | T23: skew 34.9 ps (SS), pin slew 52.4 ps (TT), met at every corner; T22: skew met, pin slew 79.2 ps (8 pins) | T23 signoff, T22 signoff |
| Clock insertion and skew, both levels | 595 ps, 100 ps | 627.3 ps, 131.1 ps (clk, SS, 98,627 sinks) on T23 with P28: 120.4 ps inside each partition, the partitions' latest registers within 10.7 ps of each other, the top's registers at 528.9 to 589.2 ps; 639.1 ps, 145.6 ps on T22 with P26 | `clock-tree` on T23 with P28, on T22 with P26 |
| Flat timing, both levels | not negative | T23 with P28: functional setup met, hold -4.7 ps (func FF, 59 endpoints inside the partitions), shift setup -2,320.9 ps (`scan_en` into `pclk` registers); T22 with P26: setup -56.0 ps (func SS), hold -2.4 ps | `flat-timing` on T23 with P28, on T22 with P26 |
| Flat timing, partition alone | not negative | P28: setup -1.5 ps (func SS, `scan_out[22]`), hold -13.9 ps (func SS, 4 endpoints); P26: setup -29.3 ps, hold -2.4 ps | `flat-timing-partition` on P28 and P26 |
| Top power | | 527.3 mW (T23), 519.2 mW (T22) | T23 signoff, T22 signoff |

## Closed and open

Closed in this state of the repository:
- specification, interface, design review and integration notes (`doc/`)
- Murphi models of the tag-fetch protocol and the check pipeline (`make model`)
- reference model and self-checking top-level testbench, twelve runs, all passing on the RTL; coverage in CI
- RTL of both levels at full size, frozen at commit 150970b; a later RTL change needs a reason from a report, a review
  or a failing test, and each change since the first freeze is listed in `runs/rtl_changes.rst`
- the repairs of the RTL: an APB read cut by a core reset (`core_reset`, 49 cut reads), the input's stall on a
  descriptor that arrives with its data (`descriptor_lag`, at least 34 GB/s on every port) and a resident beat behind
  one, two or three packets in a row that end early or fault, with and without fills (`fills`, 5 to 7 cycles against
  9), each run failing before its change and passing after it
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
  timing, clock skew and insertion, the rule report (its clock-net rows on P26), layout figures, IR sum and the bump
  feed points
- the bump feed points of the new outline, generated from T20's placed database (850.554 x 243.000 um): 252 pads,
  each on an M9 strap (`bumps-check` passes on that database)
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
- the rule report's rows of that time at both levels: 0 exceptions on T17 with P24e (`partition_vias.tcl` removes the
  vias beside the partitions)
- the sign-off at commit 99ea461: a verdict at both levels (SIGNOFF OPEN on P24e and on T18, the top on P24e's
  views), every own check measured, and SUMMARY PASS, every miss listed in `signoff/pending` with its figure
- the top's regional clock tree (commit 922c108), routed in T18: the top's registers arrive within the partitions'
  range, port-register skew met at every corner, 3 pins over the slew limit (T17: 25)
- the shift SDC's exceptions: `constrained` and `exceptions` pass on T18 (commit 10df827)

Closed by this state for the repaired design:
- the partition of the frozen RTL laid out (P28) and signed off by a recorded `signoff run`: SIGNOFF OPEN, with its
  own checks measured; register-to-register setup met at every corner and slew met, by the fanout limit of 64 loads
  at placement (commits a425471 and 150970b)
- the top of the frozen RTL laid out on P28's views (T23) and signed off by a recorded `signoff run`: SIGNOFF OPEN,
  with functional setup met at every corner, clocks passing (clock-pin slew 52.4 ps at TT, where T22 read 79.2 ps),
  IR 1.32% and 1.48%, DRC 0 markers in its 440 of 2,200 windows; the own checks measured and SUMMARY PASS (commit
  3e96720)
- the rtl check on the partition: the final stage names the word store's flops by entry, as the RTL does
  (`flow/common/register_names.py`), so the check pairs them rightly and passes on P28
- the sign-off before, of both levels of the RTL of 3cde18d (P26g, T22g), each by a recorded `signoff run` under
  `make -o stream_checker-route -j2 signoff`, with every own check measured
- DRC at both levels: the partition's grid draws no VIA56 whose M5 box leaves its strap (commit 634076b); P28's deck
  found 0 markers in its 38 of 189 windows, T23's in its 440 of 2,200 and T22g's in its 430 of 2,150
- `scan_en` timed at sign-off in the shift mode at both levels (P28: +1,957 ps at SS; T23: met everywhere but into the
  `pclk` registers, below)
- the top's clock trunk: each partition's clock pin has its own buffer (commit eea22d6), so the trunk's nets route on
  M6 and M7 and the partitions' clock pins arrive within 12 ps of each other (T22, SS)
- the chains' return through the top's registers: `scan_out` meets its budget at every corner (T22 signoff)
- the top's drop with the bump map of its outline (872.262 x 249.210 um, 258 pads, generated from T23's placement):
  1.32% and 1.48% against 1.7%, and 1.601% and 1.749% over both levels against 2% (T23 signoff, `ir-sum`)

Open, each listed in `signoff/pending` with its figure unless said:
- the partition's timing (P28): `scan_out[22]` -1.5 ps at SS; hold -14.0 ps at SS (4 endpoints, `scan_in[21]` into a
  tag-line scan input), -0.3 ps at TT and -5.0 ps at FF (7 endpoints, the tag response register into a tag-store
  bank's write data). The ECO stage only swaps threshold voltages, and found no slower swap for the 19 endpoints under
  its 3 ps hold target
- the top's misses (T23): hold -0.4 ps at FF (`desc_data[94]` into `u_descriptor_distributor.pin_port[2]`, 1
  endpoint); 9 pins over the slew limit at SS (362.6 ps at `place12344/A`)
- the shift mode's `scan_en` paths into the `pclk` registers (T23: -2,323.7 ps at SS, 113 endpoints), as `test_mode`'s
  were on T18: they are crossings, whose bound may be at most one core period (`max_delay_ns`), and the pin's shift
  budget of 2,000 ps counts inside it. The two limits cannot both hold for a `clk`-timed pin that reaches `pclk`
  registers, so the miss is listed rather than removed by an exception
- the clock-net rule (clock nets above the leaf drivers on M5 and M6 in the partition and M6 and M7 at the top, at
  double spacing): 613 of P28's 646 such nets have wire off their two layers beyond 0.2 um of their pins (8,915
  shapes on M2 to M4, 1,258 of them over 5 um from a pin), and 757 of T23's 905 (6,424 shapes, 273 over 5 um); double
  spacing holds at both levels (0 exceptions). The detailed router takes the lower layers inside and beyond the pins'
  gcells, which the global route's layer range does not stop. The rule report's clock-net rows are seen to fail on
  their fault case (`make rule-report-fault` on P26)
- clock insertion and skew over both levels (T23 with P28): 627.3 ps and 131.1 ps at SS against 595 and 100 ps, of
  which 120.4 ps inside each partition (P28 alone: 402.8 ps and 120.4 ps)
- flat timing across both levels (T23 with P28): functional setup met; hold -4.7 ps (func FF, 59 endpoints inside the
  partitions); -2,320.9 ps (shift SS, `scan_en`); P28 alone: setup -1.5 ps, hold -13.9 ps (SS)
- the cell counts: 42,045 placed cells a partition in P28 at 4 contexts against the plan's 24,000 (38,536 in P26; the
  word store added about 9%), both levels together 434,881 routed on T23 with P28 against 205,000, and the top's
  chains hold up to 4,603 flops against 2,000
- an ECO stage that adds cells on the routed partition: the detailed route of the changed nets stops on DRT-1231 at an
  untouched retire-buffer pin (run E1), so the stage still only swaps threshold voltages
- `make` at this commit keeps P28 and T23 (their stamps are current: P28's final and view stages were run again at
  6b33142, and T23's final stage ran on that GDS). From an empty build folder the partition takes about 2 h with its
  views (P28: synthesis to global route 24 min, detailed route 1 h 19 min, ECO stage and views about 10 min), the top
  about 2 h 10 min from synthesis to GDS (T23: synthesis and placement 15 min, tree and global route 15 min, detailed
  route 1 h 31 min, final stage 9 min) and the sign-off steps about 1 h 30 min after them. No `make signoff` has run
  from an empty build folder in one go; the stage stamps let a later run resume
- weaknesses found and not mended: `flow/tag_checker/clock_balance.tcl` names the second and later cells of a delay
  chain by a label that `insert_buffer` does not keep, so those calls insert nothing (STA-0363, RSZ-3015) and each
  group gets one cell a round (section 26 of `runs/clock_tree_routing.rst`; a trial that built the whole chains left
  the latest registers 90 ps later and was not kept); `flow/common/routed_picture.tcl`'s `save_image` fails with
  GUI-0078 on this machine, so the pictures from T22 on are drawn from the GDS; the DRC windows that sign-off draws
  at each level missed P26's strap ends in the partition's own run; the Murphi models describe neither the word store
  nor the per-context cancel hold, and `models/tag_fetch.m` keeps one cancel register, without the RTL's spare, and
  makes the check wait until a cancel's releases are done, where the RTL waits only until the cancel is taken; the
  flop `reader_first_line` stuck at 0 is caught by no run of the sign-off bench; the bench does not run four or more
  early ends in a row, nor a resident descriptor in the context of a packet that ended early, where a waiting cancel
  holds back its reads beyond the first line; the latency by the descriptor's lead was measured on the RTL of
  722255d, before the word store; `flow/stream_checker/register_names.txt` lists the arrays that synthesis names by
  row by hand, so a new such array shows first as an rtl failure at sign-off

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
| `make stream_checker-strap-ends` | outside make's chain: the metal ECO that removes each VIA56 whose M5 box leaves its strap from `build/stream_checker/routed.odb`, for a partition routed before commit 634076b (P26); then `make -o stream_checker-route stream_checker-views` finishes it again |
| `make tag_checker-place`, `make tag_checker-route` | the top through placement, and through routing and GDS, on the partition's views |
| `make tag_checker-congestion-map` | the usage map of the top's last global route, from its guides, in `build/tag_checker/reports/` |
| `make bumps`, `make bumps-check` | the bump feed points written from a top database into `signoff/tag_checker.bumps.toml`, and their check |
| `make first-edge-partition` | the partition driven alone with a transfer at the first edge after its reset |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit 4f37712, with an empty HOME and nothing else running, it passed in 15 minutes (880 s); the later
commits change the README only. The figures of the layout runs above come from the commits named with them, not from CI.
`build/` is a scratch folder that every run fills from the committed files. `runs/signoff.csv` is written by
`signoff run signoff/stream_checker.toml --record` and holds the figures that the `record` check compares later runs
with. `flow/tag_checker/leaf_split_trial.tcl` is a trial outside the build, read on the tree database of commit
93eae7b's top flow; `flow/common/routed_picture.tcl` drew the layout pictures under `runs/` up to P26 by hand, and
`flow/common/gds_picture.py` (`$PYTHON_EXE flow/common/gds_picture.py GDS PICTURE WIDTH HEIGHT 50,60,70`) drew T22's.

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
