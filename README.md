# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `top_route_18`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of the same run is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and `doc/images/l1d_top_spine.png` (the spine's west region at a scale where its standard cells show). The pictures are written by `make doc-images` from a run's final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The base RTL was last changed in the bank arbiter (row D10 of `doc/design_review.rst`), and respin (a)'s patch follows row D11. The figures below come from run `top_route_18` (see `runs/top_route_18.rst`): the partition's later ECO rounds and the top's ECO rounds, routing clean-up, corner repair and final stage were run again with the flow of commit `ef16a0c` (the flow of this commit is the same) on the build folders of `top_route_17b` and `top_route_17`, whose earlier stages had the same inputs, and each level was signed off with `signoff run`; `make signoff-checks` ran on the result. Respin (a) was made again on this partition (`l1d_part_respin_14`) and respin (b) on this top (`top_respin_9`). Figures are at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. Where a figure comes from the RTL bench, it is from the commit that this README belongs to.

**The partition is signed off: SIGNOFF PASS** (`signoff run signoff/l1d_part.toml -j 8 --record`, run `top_route_18`). **The top is SIGNOFF OPEN**: every check passes but `lvs`, whose wells item stays open on a row of the command's (`tool:`, below). Neither respin is signed off: respin (a) misses setup on its spare gates by 467.1 ps and the stall-run goal beside narrow stores (SIGNOFF OPEN on those and `record`), and respin (b) is open on the respin partition's verdict, `lvs` and `record` (SIGNOFF OPEN, 28 checks pass; `levels` reads the respin partition's OPEN). Two of the project's own checks miss: `flat-timing` and `check-targets` (below). `make signoff` was not run in one piece on this base.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: sign-off setup +4.4 ps, hold +5.4 ps (FF); top: sign-off setup +6.0 ps, hold +2.9 ps (FF); flat netlist (`make flat-timing`): setup -33.1 ps, -28.1 ps across a partition boundary, hold -1.6 ps (FF) | `top_route_18` | met at each level; missed on the flat netlist |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 46.3 ps at SS, clock slew 38.3 ps; top: port skew 52.2 ps at SS, clock slew 41.5 ps | `top_route_18` | met |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.41 %, branches 96.55 %; top: lines 99.14 %, branches 98.04 % | sign-off `coverage` (`top_route_18`) | met |
| partition utilization | 53 % | 52.39 % at placement, 55.94 % at the final stage | `top_route_18` | within the floorplan check's 2 points at placement; missed at the final stage (`make check-targets`: 55.9 % against 53.0 % +/- 2.0), which adds the tree, repair and ECO cells |
| partition cells | about 23,000 | 24,265 at synthesis, 29,434 at the final stage | `top_route_18` | `VICTIM_ENTRIES` at its minimum of 1 |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition 0.493 %; top 1.501 %; both levels added 1.974 % (VDD) and 1.324 % (VSS) | sign-off `ir`, `make check-ir-total` (`top_route_18`) | met |
| routing and DRC | no violation | partition and top: sign-off `routing` and `drc` pass (the top's corner repair left one M3 corner-spacing marker of the router's checker, between `_00029_` and `_15145_`, which neither check reports) | `top_route_18` | met |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (29 checks pass, `lvs` open on the command's wells row) | `top_route_18` | partition met; top open on a row of the command's |
| metal-only respin (a) | signed off | 74 spare cells, 151 nets routed again with 0 routing and antenna violations; `equiv`, `frozen`, `bench`, `mutants`, `clocks` and 22 more pass; `slack` (-467.1 ps, 403 endpoints, from the core's issue pointer through the spare gates of the entry rule and the held core request into the data macros' address), `goals` (stall run 2 beside narrow stores, goal 1) and `record` open | `l1d_part_respin_14` on `top_route_18`'s partition | open |
| metal-only respin (b) | signed off | 13 spare gates, 35 nets routed again with 0 violations, and the corner repair left no corner-spacing marker; setup +3.3 ps, hold +3.1 ps (FF), port skew 52.3 ps; `equiv`, `frozen`, `bench`, `goals` (demand-miss wait 0, goal 3), `drc`, `routing`, `mutants` and 21 more pass; `lvs` (the command's wells row), `levels` (the respin partition's OPEN) and `record` (one bench figure not yet recorded) open | `top_respin_9` on `top_route_18`'s top | open |

Open items, with the run that gave each figure:

- Respin (a) (`l1d_part_respin_14`): setup misses by 467.1 ps. The worst paths run from the core's issue pointer through the S1 mux of the request's write and full flags, four spare gates of the entry rule, the held core request, the arbiter's drain and room logic and the gated store term of `dma_allowed` (one more spare gate) into the data macros' address. On `top_route_17`'s partition `core_valid` had 96.7 ps of slack and a path through both the held request and the store term about 74 ps, so a rule that reads only flops there would still need two spare gates on it: the respin needs a base with more slack on the arbiter's grant path, which was not made. The stall-run goal misses beside narrow stores (2 cycles running, goal 1), while each use of the way costs exactly one stalled cycle.
- Respin (b) (`top_respin_9`): its own paths into the open count meet setup (+3.3 ps at sign-off) with each west partition's NAND2 and AO22 by the request's loads in the grant logic; it stays open on the respin partition's verdict, the command's wells row and one bench figure that `record` has not yet seen (`bench_demand_miss_wait`, which `--record` writes once the respin passes otherwise).
- `make signoff-checks` (`top_route_18`): `flat-timing` misses setup by 33.1 ps at SS (28.1 ps across a partition boundary, from `core1_req_wdata[3]` to `u_part1/u_core_port.g_entry[2].wdata_q[3]`) and hold by 1.6 ps at FF (`part_repart_way[0]` to `u_part0/u_repart.flush_way[0]`); the levels' own sign-offs time each other through the partition's views, which these paths show to be a few picoseconds optimistic. `check-targets` misses the partition's utilization at the final stage (55.9 %). `scan-sim`, `reset-sim`, `check-ir-total` and `check-well-taps` pass.
- The top's `lvs` wells item (a `tool:` row, tried again with the command's version 1.6d on `top_route_17` and `top_route_18`: 1,996 n-wells of the partitions listed), for which `make check-well-taps` stands in: on each top GDS 2,524 of its 3,616 merged n-wells reach no tap that the top places itself, and none reaches no tap of either master; every n-well of the partition's GDS reaches one of its own taps.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds. The ECO's report after each round comes from an extraction in the round's own session and differs more; only the next round's figures, from the separate extraction, are used.
- Mutants that survive the partition's sign-off draw (27 of 30 and 18 of 20 control caught, within the limits) have no new test yet: a clock gate's clock inverted at one store-buffer slot, the repartition engine's `state[3]` stuck at 0 in its hold request, bit 2 of the core's data conflict stuck at 0, and two in the miss unit's `done`. The top's bench and respin (b)'s leave partition 1's drained flag stuck at 1 (it changes only when a miss leaves its store-buffer wait, and no port figure fixes that time). A DMA slave whose write-response count keeps its value through `rst_n` is caught by `+test=resets`, which resets in the middle of a DMA write burst to each partition and then reads every partition with no write after the reset.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.
- The layer XORs of both levels and the hand-off were not run again on this base (they ran on `top_route_17`'s, run `top_route_17`).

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

The last pass from an empty build folder (`top_route_16`) was `make signoff` in a checkout of its own; its record gives the times of its steps and how the respins on its base were made. The passes `top_route_17` and `top_route_18` ran the ECO rounds again on that build folder (`top_route_18` the partition's later rounds only), and their records give how their respins were made. A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs three rounds (`PART_ECO_ROUNDS`), the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In `make signoff` of `top_route_16` on this machine (15 cores, the flow's defaults), the partition went from RTL to GDS in 2 hours 8 minutes and the top's final stage was written 3 hours 29 minutes after the start; the top's sign-off took 32 minutes and the project's checks 9 minutes, 4 hours 11 minutes in all to that point; respin (a) from its sources to its routed database took about 28 minutes and respin (b) with its GDS 19, their sign-offs 12 and 43 minutes beside other runs, the layer XORs 4 minutes and the hand-off 24. In an earlier `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`, on the RTL before the port defects were mended), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
