# Tag-granule checker

`tag_checker` checks the DMA data streams of a memory-tagging server SoC. Memory is tagged in 16-byte granules with 4-bit
tags, and each DMA descriptor carries a pointer whose bits 59:56 hold the logical tag. Eight hardened `stream_checker`
partitions, one per I/O stream port, pass 256-bit AXI4-Stream beats at one beat per cycle and compare every granule with
its allocation tag, fetched as 64-byte tag lines over one shared fabric tag-read channel. The top level shares that channel,
distributes descriptors, merges completions and holds the APB3 registers and the fault log. The design is built on ASAP7
at 937.5 ps (1.066 GHz) with OpenROAD-flow-scripts and the project's own Tcl scripts.

![Placed top level: eight partitions in one row, the band along the north edge](runs/tag_checker_placed.png)

**Status: not signed off.** Both levels are synthesized at full size and placed on their designed floorplans. Clock trees,
routing, GDS and every sign-off check after placement are still open (see below and `signoff/pending`).

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. The partition's
placement P9 and the top's placement T6, on P9's views, were made from the sources of commit f105e34, at `NUM_CONTEXTS`
= 4, as were the bench, mutant and early sign-off figures. Coverage was measured at commit f72c1c7, at 8 contexts. Timing
at placement uses ideal clocks and placement parasitics at SS with 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| Aggregate stream throughput | at least 273 GB/s | 273.07 GB/s | bench `workload` |
| Throughput of the slowest port | at least 34 GB/s | 34.13 GB/s | bench `workload` |
| Resident-beat latency, ports included | at most 9 cycles | 5 cycles | bench `workload` |
| Setup at SS, partition, placed, ideal clocks | WNS within 5% of 937.5 ps | +5.8 ps, TNS 0 | partition placement P9 |
| Setup at SS, top, placed, ideal clocks | WNS within 5% of 937.5 ps | +24.2 ps, TNS 0 | top placement T6 |
| Placed cells, partition | about 24,000 | 37,908 | partition placement P9 |
| Placed cells, top | about 13,000 | 32,722 | top placement T6 |
| Placed cells, all | about 205,000 | 335,986 | P9 and T6 |
| SLVT share | at most 25% of cells a level | 3.1% (partition), 0% (top) | P9, T6 |
| Partition starting utilization | 53% | 54.0% | partition placement P9 |
| Partition aspect | 1:2.4 | 84.024 x 201.690 um (2.40) | partition placement P9 |
| Top aspect | 3.5:1 | 846.774 x 241.920 um (3.50) | top placement T6 |
| Channels between partitions | at most 12 um | 10.152 um | top placement T6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | mutants at f105e34 |
| RTL coverage | 90% of lines and branches | 99.0% of lines, 98.9% of branches | coverage at f72c1c7 |
| Protocol models | no error, under 5 minutes each | pass, 90 s and 111 s | `make model` |
| Clock skew, insertion delay | at most 100 ps, 595 ps | not measured, no clock tree yet | |
| Static IR drop | at most 2% per rail (0.3% partition, 1.7% top) | not analysed yet | |
| Port budgets (610, 420, 375 ps, APB 5 ns) | met at SS and FF with parasitics | constrained; timed only at placement | |
| Manufacturability rule report | zero exceptions | not run, no routing yet | |

## Closed and open

Closed in this state of the repository:
- specification, interface, design review and integration notes (`doc/`)
- Murphi models of the tag-fetch protocol and the check pipeline (`make model`)
- reference model and self-checking top-level testbench, eleven runs, all passing on the RTL
- RTL of both levels at full size, with SRAMs, clock gates and synchronizers behind wrappers
- constraints by mode (`func`, `shift`) for both levels
- `NUM_CONTEXTS` = 4, the legal value that brings the partition's placed count nearest the plan's 24,000 cells
- synthesis, scan replacement, floorplan, macro and pin placement, power grid, padding and reserved tracks, and placement
  of both levels, with setup met at SS at both, and the placed-design check of the partition

Open, each listed in `signoff/pending`:
- scan chain stitching and the scan shift simulation, the four-state reset simulation
- clock trees, routing, ECO stage, GDS and hand-off views beyond the partition's placed abstract and Liberty
- every sign-off check after placement, flat timing, skew and insertion, IR drop and the rule report
- the cell counts: the partition holds about 37,900 placed cells at 4 contexts against the plan's 24,000, the top about
  32,700 against 13,000, and all levels together about 336,000 against 205,000
- the top's placed-design check: in T6 the clock pin lies 0.117 um from the centre of the north edge, more than the check's
  one M7 track pitch (0.064 um); every other target of the top passes
- hold at the fast corner before the clock tree: -15.8 ps in the partition at the fakeram data inputs, to be repaired
  after the tree

## Building and testing

The project needs these tools, as installed on the build machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its slang frontend, Verilator 5, KLayout and, for
`make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make check` | the CI test: lock, design and bench by `signoff`, mutants, the partition's flow through placement with its placed-design check, and `signoff run --early` on both levels |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make stream_checker-place`, `make stream_checker-views` | the partition through placement, and its abstract LEF and Liberty views |
| `make tag_checker-place` | the top through placement, on the partition's views |

CI runs `.ci/run`, which installs missing Debian packages and calls `make check`, two targets at a time. On a clean
checkout of commit 55f824f, with an empty HOME, it took 26 minutes, most of it in the partition's placement and the mutant
runs. `build/` is a scratch folder that every run fills from the committed files.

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
| `tests/cases/` | bad inputs for the project's own checks |
