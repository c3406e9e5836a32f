# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition after global route](doc/images/l1d_part.png)

The picture shows the partition after its clock tree and global route (run `l1d_part_route_1`): the data macros in two blocks at the west and east ends, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top after its clock tree is in `doc/images/l1d_top.png` (run `top_route_1`). Both pictures are written by `make doc-images DOC_PART_STAGE=6_grt DOC_TOP_STAGE=5_cts`.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the RTL and bench of commit `cacd495` and from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. This pass took the partition through its clock tree and global route into detailed routing, which did not finish in the session, and the top through its clock tree into a global route whose repair crashed. Neither level has reached GDS, no full `signoff run` was made, and **nothing is signed off**. The final and GDS stages were run once on a copy of the partition's first global-routed database (`l1d_part_cts_1`), without detailed routing, and the sign-off command's placement, grid and macro checks passed on that GDS.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition +0.16 ps setup, +4.9 ps hold (fast) at global route; top -29 ps setup and -45 ps hold after its clock tree | `l1d_part_route_1`, `top_route_1` | open: no extracted timing yet |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench | met in RTL simulation |
| coverage | 90 % of lines and branches | top 99.25 % / 98.17 %, partition 98.67 % / 96.97 % | `signoff --only coverage`, in CI | met |
| uncertainty and port budgets | 33 / 8 ps; 390, 445, 555, 1,110 ps | in the SDC; `sdc`, `constrained`, `exceptions` pass early | `signoff --early`, both levels | see the sign-off rows |
| partition utilization | 53 % | 53.7 % after global route | `l1d_part_route_1` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` | met |
| partition cells | about 23,000 | 22,699 placed, 25,290 with 1,555 hold cells at global route | `l1d_part_route_1` | 10 % above the estimate with `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 28,605 placed, 32,013 with the clock tree | `top_place_4`, `top_route_1` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.71 %, 10.4 um at most; top 3.52 %, 8.5 um at most | `make check-targets` | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | not run; needs the routed levels | `make check-ir-total` written | open |
| strip routing | no overflow | 0 overflow at global route after the clock tree | `top_route_1` | met at global route |
| scan | every chain shifts | all 12 chains of the top shift, the 8 through the partitions included (2,147, 2,146, 1,780, 1,780, 1,779 and 107 flops) | `make scan-sim` | met on the top's clock-tree and the partition's global-routed netlists; not yet on final netlists |
| reset | no control output unknown after reset | 16 of 16 partition control bits known | `make reset-sim` | met on the partition's global-routed netlist |
| sign-off, base and respin | SIGNOFF PASS at every level | lock, design, bench, coverage and mutants pass at both levels; no full run | `make ci` | open |
| metal-only respin | both revisions signed off | not started | | open |

Open items, with the run that gave each figure:

- Detailed routing of the partition is too slow: 11,166 violations after the first pass and 1,539 after the third, each pass 30 to 45 minutes on about four cores, and the run stopped at its two-hour limit in the fourth pass (`l1d_part_route_1`). The violation map of the first pass is the next thing to read.
- The top's global-route stage crashed in detailed placement after hold repair (`top_route_1`). Just before, the scan reorder after the tree had removed the port buffers of the top's four chains; the script is fixed, the top's clock tree was built again with it, and its global route has not been tried again.
- The top's setup misses by 29 ps after its clock tree, on `l2_rvalid` through the DMA slave's issue counters, which are clocked 100 ps before the registers' mean (`top_route_1`). The path needs a register stage or a useful skew on those counters.
- The top's hold repair at global route reads placement parasitics, since routed ones made it too slow; the hold this leaves and the last violations are for an ECO stage on the routed database, which is not written yet.
- The register files at the top are clocked 43 ps after the registers' mean, not ahead of it, because their buffer drives eight clock pins and the feed assumes 40 ps for buffer and wire (`top_route_1`).
- Flat timing across the hierarchy, the IR drop of both levels together and the top's reset simulation need the final databases, and have run only on placed data or on the partition.
- The respin (a) rule as first written loses a store in the pipeline model (`bank_pipeline_respin`, so `make model` fails), and a buffer full of DMA writes can hold the DMA a fourth cycle. The respin's rule is to be settled before it is built.
- Mutants that survive although both levels pass the check (`make ci` at commit `304784b`: partition 27 of 30 and 15 of 20, top 27 of 30 and 17 of 20). Each needs a sharper test:
  - partition: a store-buffer slot's clock gate with its clock inverted, the repartition engine's `hold_req` decode, the fill and victim terms of the arbiter's core conflict, the store-room term of the core grant, bit 3 of the engine's wait count, the miss unit's `done` decode and its drained term, and parity at the start of a miss;
  - top: the victim buffer's probe load, the AXI4-Lite write-ready hold term and the slave's abort while the `clk` side is in reset, the miss unit's drained flag of partition 1, the engine's wait count of partition 2, and `reserve_flush` of partition 1 inverted, which the base cannot show, because it grants flush and demand entries alike.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

Commit `cacd495` is proposed as RTL freeze: its RTL carries the rules of both plan reviews, passes every bench run and the design, coverage and mutant checks, and is the RTL of every run above. The one RTL change that the runs already call for is the register stage on the top's `l2_rvalid` path above; after freeze, such a change needs a reason from a report, a review or a failing test, written in its commit.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the partition through synthesis, floorplan, power grid and global placement with its constraint, macro, supply and floorplan checks, the top through synthesis, `signoff run --early` on both levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the testbench on the RTL, with Verilator, with the link-port checks built in |
| `make model` | the two Murphi protocol models (needs rumur; outside CI) |
| `make part-gds` | the partition from RTL to GDS, into `build/l1d_part/` |
| `make top-gds` | the top from RTL to GDS, into `build/l1d_top/`, after the partition |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks below |
| `make handoff` | GDS, netlist, DEF, SPEF and constraints of both levels, and the partition's LEF and Liberty views, under `build/handoff/` |
| `make scan-sim` | a scan shift through every chain of both levels' final netlists (Icarus) |
| `make reset-sim` | a four-state simulation of both levels' netlists, in which no control output may be unknown after reset (Icarus) |
| `make flat-timing` | both levels' final netlists timed flat in OpenSTA, with each partition copy's parasitics, at both corners in both modes |
| `make check-targets` | utilization, channels, notch, SLVT share, spare share and spare distance on the final databases |
| `make check-ir-total` | the static IR drop of both levels added, against 2.5 % |
| `make doc-images` | the layout pictures in `doc/images/` |

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing of the partition did not finish within its two-hour limit on eight threads (`l1d_part_route_1`).

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
