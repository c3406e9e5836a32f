# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Placed top](doc/images/l1d_top_place.png)

The picture shows the top after placement (run `top_place_3`), with the four partitions, the victim-buffer register files west of the notch and the port pins. The placed partition is in `doc/images/l1d_part_place.png` (run `l1d_part_place_2`). Both pictures are written by `make doc-images`.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The review of the plan is in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the RTL of commit `ccbde00`, the bench of commit `59d643c` and the runs named in `runs/`, at the slow corner (SS) with ideal clocks and the kit's typical-only SRAM views, so the timing figures are estimates. Neither level has a clock tree, routing or GDS yet, and **nothing is signed off**. The sign-off command has been run with `--only lock,design,bench,mutants` and `--early` at both levels.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition +55.7 ps, top +1.1 ps, after placement | `l1d_part_place_2`, `top_place_3` | open: no clock tree or routing |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench | met in RTL simulation |
| uncertainty and port budgets | 33 / 8 ps; 390, 445, 555, 1,110 ps | in the SDC; `sdc`, `constrained`, `exceptions` pass | `signoff --early`, both levels | open until routed timing |
| partition utilization | 53 % | 52.1 % | `l1d_part_place_2` | met within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `top_place_3` | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `l1d_part_place_2`, `top_place_3` | met |
| partition cells | about 23,000 | 23,320 with `VICTIM_ENTRIES` = 1 | `l1d_part_place_2` | placed count, before hold buffers |
| top's own cells | about 13,500 | 29,865 | `top_place_3` | plan corrected to about 29,500 (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.55 %, top 3.25 %; distance not yet measured | `l1d_part_place_2`, `top_place_3` | open |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | not run | | open |
| strip routing | no overflow | 0 overflow at global route | `top_place_3` | met at placement |
| sign-off, base and respin | SIGNOFF PASS at every level | lock, design, bench and mutants pass at both levels; full run not made | `make ci` | open |
| metal-only respin | both revisions signed off | not started | | open |

Open items, besides the full flow and sign-off:

- Mutants that survive although both levels pass the check. At the top (draw over the whole design): a victim-buffer probe-load enable, the strict grant of the victim-buffer arbiter, the AXI4-Lite write-ready hold term, the 16-cycle repartition wait off by one, and the AXI4-Lite slave's abort while the `clk` side is in reset. At the partition (26 of 30 and 14 of 20 caught): the repartition request state, the arbiter's core conflict term on way 2, one dirty bit, a store-buffer slot's clock gate, the core grant with a full store buffer, the repartition wait count, the miss unit's done states, parity at miss start and a victim entry's flush flag. Each needs a sharper test.
- The scan shift simulation through every chain, the four-state reset simulation, flat timing across the hierarchy, the spare-distance check and the IR drop of both levels are not written yet.
- The partition's `scan_en` is not buffered inside the partition, so its abstract shows 5.9 pF on that pin.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500. The size check is looser than the specification by that factor; the project's own cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.


## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the partition through synthesis, floorplan, power grid and global placement with its constraint, macro, supply and floorplan checks, the top through synthesis, `signoff run --early` on both levels, and `signoff run --only lock,design,bench,mutants` on both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the testbench on the RTL, with Verilator |
| `make model` | the two Murphi protocol models (needs rumur; outside CI) |
| `make part-place` | the partition through placement, into `build/l1d_part/` |
| `make top-place` | the top through placement, into `build/l1d_top/` |
| `make doc-images` | the layout pictures in `doc/images/`, written from the placed databases |

Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
