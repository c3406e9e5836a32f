# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `l1d_part_route_6`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of run `top_route_5` is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images DOC_PART_STAGE=8_final DOC_TOP_STAGE=8_final` (the partition's from `build/l1d_part_r6`).

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. **Nothing is signed off**, and every miss stands in `signoff/pending` with its figure. This pass (commits `74215a0` to the commit that carries this README) took the partition through a second ECO round and through a rebuild with the clock and grid fixes, and took the top through a new clock tree to detailed routing, its ECO and sign-off:

- `l1d_part_route_5`, second ECO round: the partition whose views the top uses (`build/l1d_part`). Sign-off: 26 checks pass; `clocks` and `ir` open.
- `l1d_part_route_6`: the partition rebuilt from its floorplan with far registers on their own clock buffers, late leaves moved and the tag grid in the tag channel (`build/l1d_part_r6`). Sign-off: SIGNOFF OPEN, 26 checks pass, with clock slew, slack and VSS drop met; open: port skew at the core port's response registers and 0.52 % of VDD drop at a clock buffer in the tag channel.
- `top_route_5`: the top from its clock tree, against the final views of `l1d_part_route_5`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +4.7 ps, hold +5.8 ps, sign-off `slack` passes at every corner and mode (`l1d_part_route_6`; +2.5 / +6.1 ps in `l1d_part_route_5`); top: setup -78.2 ps on 110 endpoints and hold -11.6 ps (fast) on 10, on the routed database without its ECO; flat timing of both levels -290.4 ps (setup, SS) and -16.0 ps (hold, FF) | `l1d_part_route_6`, `top_route_5` | partition met; top open |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.6 ps of the mean | partition: slew met, port skew 86.9 ps at the core port's response registers; top: slew met, one port register (a reset copy in a port margin) 72.7 ps early | `l1d_part_route_6`, `top_route_5` | open |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | 99.28 % / 98.20 % | `signoff --only coverage`, in CI | met |
| partition utilization | 53 % | 53.5 % at the final stage | `l1d_part_route_6` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_5`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` (`l1d_part_route_5`, `top_route_5`) | met |
| partition cells | about 23,000 | 23,290 placed; 25,392 at the final stage | `l1d_part_route_6` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 30,050 placed, 34,843 at global route | `top_route_5` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.75 %, farthest cell 10.6 um; top 3.16 %, farthest cell 7.0 um | `make check-targets` (`l1d_part_route_5`, `top_route_5`) | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition 0.52 % on VDD (VSS within its share) at a clock buffer in the tag channel; top 6.76 % on VDD and 6.32 % on VSS against its 2.0 % share, at the partitions (`make check-ir-total` fails: 7.38 % in all) | `l1d_part_route_6`, `top_route_5` | open |
| strip routing | no overflow | 0 overflow on every layer at the top's global route | `top_route_5` | met |
| routing and DRC | no violation | partition: 0 detailed-routing violations, sign-off `drc` and `lvs` pass; top: 0 detailed-routing violations in 2 hours 21 minutes, `drc` not run in this pass (it passed in `top_route_3`), `lvs` finds 1,968 n-wells without a tap inside the north-east partition | `l1d_part_route_6`, `top_route_5` | partition met |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF OPEN, 26 checks pass, `clocks` (port skew) and `ir` (VDD 0.52 %) open; top: judged without `drc`, `mutants` and `coverage` (so no sign-off run): `structure`, `equiv`, `rtl`, `gatesim`, `power`, `macros` and `constrained` now pass; open: `slack`, `electrical`, `clocks`, `lvs`, `ir`, `levels` | `signoff run` | open |
| metal-only respin (a) | signed off | 23 spare cells and 39 nets on the routed partition; `frozen`, `equiv`, `rtl`, `goals` (DMA waits 4 / 3 cycles) and the layer XOR pass; setup -30.3 ps through the new spare stages | `l1d_part_respin_1` | open |
| metal-only respin (b) | signed off | bench runs pass (12 of 12); not made on a routed top | | open |

What changed in this pass, each for a miss of the last one:

- Clock tree (both levels): the tree builder's buffers are legalized before any move; a clock pin across the top's notch from its driver moves to a tree net on its side, and the stage stops if one remains; registers more than 25 um from their leaf buffer get a buffer of their own (161 such registers behind the partition's clock gates, up to 70 um away, gave 226.8 ps of clock slew); moves of more than 60 um go through trunks of BUFx12 repeated every 50 um, which carry the east partitions' clock along the strips; buffers left without load are removed. The top's registers came to 468 / 493 / 508 ps (10 %, mean, 90 %), latest 522 ps, with the partitions within 18 ps (`top_route_5`, against a latest of 784 ps in `top_route_4`).
- Partition grid: the tag grid reaches into the channel between the tag pairs and drops vias to its rails (drop 0.61 / 0.66 % to 0.52 / under 0.5 %).
- Partition ECO: its second round, reading the constraints after the parasitics, closed setup (-3.1 ps to +2.5 ps).
- Respin (b) bench: `victim_full` and `flush_dma` have respin variants for the withheld reservation; all 12 respin runs pass.
- `doc/integration.rst`, the integration note, is new.

Open items, with the run that gave each figure:

- The top's ECO did not finish: its repair reached +0.6 ps on estimates (180 cells, 390 nets), but its detailed route ran over the whole die and was stopped in its second pass after 75 minutes, so the final stage took the routed database (`top_route_5`). Setup misses by 78.2 ps from `dma_wvalid` into the DMA slave's issue counters, through three delay cells that hold repair put on a path with no setup slack, and 115 pins miss their slew limit. The ECO's routing has to be limited to the changed nets' regions.
- The top's first IR figure is 6.76 % (VDD) and 6.32 % (VSS) at `u_part2` against its 2.0 % share; how the top's M7 to M9 grid feeds the partitions' M6 pins is not yet traced.
- `lvs` at the top finds 1,968 n-wells without a tap inside the north-east partition (placed MY), at the middle of its tag channel; the partition's own `lvs` passes.
- One reset copy in a top port margin is clocked 72.7 ps before the mean (port skew).
- The partition's port skew is 86.9 ps at the core port's response registers (`l1d_part_route_6`): their leaf buffer was moved at the tree stage to a net across the tag macros, whose routed wire takes 121.7 ps. Its VDD drop is 0.52 % at an H-tree buffer that the tree builder placed in the tag channel. Both need the tree stage to count the tag macros as areas that a clock wire goes round and to keep its buffers out of the tag channel.
- `make reset-sim` fails on the partition's final netlists of this pass: `core_req_ready`, `dmareq_ready`, `in_ready` and `repart_ready` are unknown from the 7th or 8th cycle after reset (they were known on `l1d_part_route_4`'s netlist); the first register to turn unknown is the repartition engine's set counter, at the first edge after reset, and the logic into it is not yet traced. `make flat-timing` fails: setup -290.4 ps at the slow corner from `core1_req_valid` into `u_part1`'s entry clock gates, through four delay cells that the top's hold repair put on the input, and hold -16.0 ps at the fast corner into `u_part3`'s own reset register (`top_route_5`).
- Respin (a) misses setup by 30.3 ps through the three spare stages that gate `drain_urgent` (`l1d_part_respin_1`); it carries the base's clock and drop misses by rule. Respin (b) is not yet made on a routed top; its bench runs pass, and its goal `demand_entry_wait` is measured only inside the top (no port-level figure), so sign-off's bench has no figure for it.
- The top's `make handoff` and the release run were not run on this pass.
- Mutants that survive (`signoff --only mutants` on the bench of commit `f5c362f`, top 29 of 30, control 19 of 20): partition 1's drained flag stuck at 1, and the repartition engine of partition 2 waiting 15 cycles a set instead of 16, which a sharper test could count under a steady hit stream. The bench's check that flush lines never go down is not cleared at `rst_n`; the respin (b) bench clears it, the base bench does not need it today.
- Pipeline fault 8 of `make model-faults` no longer fails: with a store granted only while an entry will be free, the full-store stream that held the engine can't keep the buffer full. It is listed as a pass.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K11 of `doc/design_review.rst`.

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

This pass ran the partition's second ECO round with `make PART_BUILD=build/l1d_part_e2 -o build/l1d_part_e2/7_eco1.odb -o build/l1d_part_e2/7_eco1.spef part-gds`, rebuilt the partition with `make PART_BUILD=build/l1d_part_r6 part-gds`, and took the top from its tree with `make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb -o build/l1d_part/4_place.odb -o build/l1d_top/4_place.odb TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=1 top-gds`, and, once the ECO's route had been stopped, with `TOP_ECO=skip` and `-o` on the top's tree, global-route and routed databases (the `-o` options keep make from rebuilding what the stage scripts' later commits would rebuild). A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs two rounds (`TOP_ECO_ROUNDS`), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing took 1 hour 9 minutes for the partition (`l1d_part_route_6`) and about 2 hours 30 minutes for the top (`top_route_5`), on eight threads; an ECO round of the partition took about 45 minutes, and the partition's sign-off run 35 minutes on three jobs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
