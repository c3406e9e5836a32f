# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `top_route_19b`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of the same run is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and `doc/images/l1d_top_spine.png` (the spine's west region at a scale where its standard cells show). The pictures are written by `make doc-images` from a run's final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The base RTL was last changed in the bank arbiter (row D10 of `doc/design_review.rst`), and respin (a)'s patch follows row D11. The figures below come from runs `top_route_19` and `top_route_19b` (see `runs/top_route_19.rst`). `top_route_19` was `make signoff` from an empty build folder at commit `52e77ec`, which extracts vias with the kit's resistance in every extraction of the flow, places the partitions' tap master at the top and makes the partition 150 x 128 um; it was stopped in the top's first ECO round once the partition had missed port skew. `top_route_19b` went on in that build folder with the partition's later ECO rounds at `56335b1` (leaf sizing for late port registers), the top's ECO rounds, routing clean-up, corner repair and final stage, and the top's last round again at `4b6770b`; the record lists each stage that was reused by rewriting its content stamp, and why its result could not change. Two more passes on the top's later ECO rounds (`top_route_19c`, `top_route_19d`) tried other rules for its late port registers and reached no final stage; those rules were taken out again (`951398c`), so the flow of this commit is the one that made `top_route_19b`'s top. Figures are at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. Where a figure comes from the RTL bench, it is from the commit that this README belongs to.

The flow of this commit differs from what ran in one place: the partition's last ECO round ran before `4b6770b` and kept 1,941 delay cells that the last round's guard put through a fault that this flow mends; with this flow that round would put none. `make signoff` from an empty build folder at this commit was not run.

**The partition is signed off: SIGNOFF PASS** (`signoff run signoff/l1d_part.toml -j 8`, 29 checks, run `top_route_19b`). **The top is not signed off: SIGNOFF FAIL** on `slack` (setup -15.4 ps at SS, 5 endpoints, into `u_cfg_slave.cfg_rvalid`) and `clocks` (port skew 81.0 ps at SS, 2 of 1,420 port registers, `u_cfg.miss_count[88]`), every other check passing (run `top_route_19b`); `lvs` passes now that the top places the partitions' tap master. Respin (a) is SIGNOFF FAIL on its own gates (`electrical`; `slack`, `goals` and `record` open), and respin (b) SIGNOFF FAIL on the base top's own misses and the respin partition's verdict. The layer XORs of both levels (base against respin) show no difference below M1; the hand-off was not made on this base. `make signoff-checks`: `flat-timing` misses, `check-targets`, `scan-sim`, `reset-sim` and `check-ir-total` pass.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: sign-off setup +24.1 ps, hold +5.4 ps (FF); top: sign-off setup -15.4 ps (5 endpoints, from `cfg_rst_n` into `u_cfg_slave.cfg_rvalid`), hold +8.8 ps (FF); flat netlist (`make flat-timing`): setup -26.9 ps, hold -14.8 ps (FF) | `top_route_19b` | met at the partition; missed at the top and on the flat netlist |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 38.6 ps at SS, clock slew 37.0 ps; top: port skew 81.0 ps at SS (2 of 1,420 port registers), clock slew 43.7 ps | `top_route_19b` | met at the partition; port skew missed at the top |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.41 %, branches 96.55 %; top: lines 99.14 %, branches 98.04 % | sign-off `coverage` (`top_route_19b`) | met |
| partition utilization | 53 % | 51.52 % at placement, 54.36 % at the final stage (150 x 128 um, 29,523 cells with 1,941 delay cells of the last ECO round's guard fault) | `top_route_19b` | met (53 % +/- 2) |
| partition cells | about 23,000 | 24,265 at synthesis, 29,523 at the final stage | `top_route_19b` | `VICTIM_ENTRIES` at its minimum of 1 |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition 0.431 %; top 1.198 %; both levels added 1.629 % (VDD) and 1.200 % (VSS) | sign-off `ir`, `make check-ir-total` (`top_route_19b`) | met |
| routing and DRC | no violation | partition and top: sign-off `routing` and `drc` pass, `lvs` passes at both levels | `top_route_19b` | met |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS (29 checks); top: SIGNOFF FAIL (28 checks pass; `slack` and `clocks` fail) | `top_route_19b` | partition met; top missed |
| metal-only respin (a) | signed off | 74 spare cells, 151 nets routed again with 0 routing and antenna violations; `equiv`, `frozen`, `bench`, `mutants`, `clocks`, `drc`, `lvs` and 19 more pass; `electrical` fails (7 pins over the slew limit, 357.4 ps at `spare_20_nor0/B`; the pending list carries it since that run); `slack` (-544.0 ps, 407 endpoints, from the core's issue pointer through the S1 mux and six spare gates of the entry rule into the data macros' address), `goals` (stall run 2 beside narrow stores, goal 1) and `record` open | `l1d_part_respin_16` on `top_route_19b`'s partition | failed |
| metal-only respin (b) | signed off | 13 spare gates, 35 nets routed again with 0 routing and antenna violations; `equiv`, `frozen`, `electrical`, `lvs`, `drc`, `goals` (demand-miss wait within its goal) and 21 more pass; `slack` (-15.6 ps) and `clocks` (port skew 80.5 ps) fail as the base's do, `levels` on the respin partition's FAIL, `record` open | `top_respin_10` on `top_route_19b`'s top | failed |

Open items, with the run that gave each figure:

- Respin (a) (`l1d_part_respin_16`): setup misses by 544.0 ps at SS, and 7 pins miss the slew limit. The entry rule reads the request's write and full flags, which come through the S1 mux of the core's issue pointer (0.60 ns at the rule on `l1d_part_respin_15`'s worst path), its six spare gates take 0.41 ns, and the base's arbiter, drain and address logic after the held core request 0.83 ns into the data macros' address. The new base's slack elsewhere (+24.1 ps) does not reach this path: a base with more slack on the arbiter's grant path, or a rule that keeps the S1 mux off the core's request, is needed and was not made. The stall-run goal misses beside narrow stores (2 cycles running, goal 1), while each use of the way costs exactly one stalled cycle.
- The top (`top_route_19b`): setup misses by 15.4 ps at SS on 5 endpoints (from `cfg_rst_n` into `u_cfg_slave.cfg_rvalid`), and port skew by 25.5 ps on 2 port registers (`u_cfg.miss_count[88]` at 721.3 ps against a mean of 640.3 ps). The late status and configuration registers hang on leaves below `clknet_leaf_17_clk`, a net that drives leaf buffers alone; the ECO's own clock buffers on that net made them later in each round. Sizing their leaf buffers from the second round on (`top_route_19c`) left the own buffers in place, and the registers came later again; moving them onto the net ahead of their leaf (`top_route_19d`) met that net's 112 ps clock edge, whose rule moved them back, and the last round stopped in global routing with congestion (GRT-0116). Not mended.
- `make flat-timing` (`top_route_19b`) misses setup by 26.9 ps at SS (25.2 ps across a boundary, from `core2_req_wdata[88]` into `u_part2`) and hold by 14.8 ps at FF (from `u_part0`'s `u_miss.miss_sent` into the top's `status_miss_sent[0]`). On the flat netlist the partitions' registers come 34 to 71 ps after the top's own at SS (means of 674 to 711 ps against 640 ps), so the mean from which the port budgets count lies later there than at the top alone, where the partitions are views: the top's tree does not bring the partitions' clock pins early enough for their latency. Not mended.
- Respin (b) (`top_respin_10`) passes its own checks and fails on the base top's setup and port skew and on the respin partition's verdict. The hand-off was not made on this base; it was last made on `top_route_17`'s.
- Mutants that survive the partition's sign-off draw (27 of 30 and 18 of 20 control caught, within the limits) have no new test yet: a clock gate's clock inverted at one store-buffer slot, the repartition engine's `state[3]` stuck at 0 in its hold request, bit 2 of the core's data conflict stuck at 0, and two in the miss unit's `done`. The top's bench and respin (b)'s leave partition 1's drained flag stuck at 1 (it changes only when a miss leaves its store-buffer wait, and no port figure fixes that time). A DMA slave whose write-response count keeps its value through `rst_n` is caught by `+test=resets`, which resets in the middle of a DMA write burst to each partition and then reads every partition with no write after the reset.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.
- The ECO's report after each round comes from an extraction in the round's own session and differs from sign-off's; only the next round's figures, from the separate extraction, are used.

The scripts of the earlier metal-only changes stay in the tree: respin (a)'s rule of rows D7 and D8 and its script run at commit `74b5816` (on `top_route_14`'s partition), the rule of row D10 and its script at `617ec78` (on `top_route_16`'s partition), and respin (b)'s earlier placement of the west partitions' gates at `617ec78`.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K13 and D1 to D11 of `doc/design_review.rst`.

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
| `make handoff` | both revisions (base and respin): GDS, netlist, DEF, SPEF under each corner's name and constraints of both levels, the partition's LEF and Liberty views and each level's spare map, under `build/handoff/` |
| `make scan-sim` | a scan shift through every chain of both levels' final netlists (Icarus) |
| `make reset-sim` | a four-state simulation of both levels' netlists, in which no control output may be unknown after reset (Icarus) |
| `make flat-timing` | both levels' final netlists timed flat in OpenSTA, with each partition copy's parasitics, at both corners in both modes |
| `make check-targets` | utilization, channels, notch, SLVT share, spare share and spare distance on the final databases |
| `make check-ir-total` | the static IR drop of both levels added, against 2.5 % |
| `make doc-images` | the layout pictures in `doc/images/` |

The last pass from an empty build folder was `make signoff` at `52e77ec` (`top_route_19`), stopped in the top's first ECO round; `top_route_19b` and `top_route_19d` went on in copies of its build folder, and their record gives which stages were reused and why. The last `make signoff` from an empty build folder that reached every level's sign-off was `top_route_16` (at `617ec78`). A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs three rounds (`PART_ECO_ROUNDS`), the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In `make signoff` of `top_route_19` on this machine (15 cores, the flow's defaults), the partition went from RTL to GDS in 1 hour 43 minutes (detailed routing 26 minutes at eight threads, ECO rounds 17, 21 and 18 minutes) and the top's detailed routing, beside it, ended 1 hour 38 minutes after the start (61 minutes at eight threads); in `top_route_19b` the top's four ECO rounds took 14 to 33 minutes each, its sign-off 37 minutes and the project's checks 12 minutes; respin (a) from its sources to its GDS took 33 minutes (`l1d_part_respin_15`). In `make signoff` of `top_route_16` on this machine (15 cores, the flow's defaults), the partition went from RTL to GDS in 2 hours 8 minutes and the top's final stage was written 3 hours 29 minutes after the start; the top's sign-off took 32 minutes and the project's checks 9 minutes, 4 hours 11 minutes in all to that point; respin (a) from its sources to its routed database took about 28 minutes and respin (b) with its GDS 19, their sign-offs 12 and 43 minutes beside other runs, the layer XORs 4 minutes and the hand-off 24. In an earlier `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`, on the RTL before the port defects were mended), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
