# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `top_route_15`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of the same run is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and `doc/images/l1d_top_spine.png` (the spine's west region at a scale where its standard cells show). The pictures are written by `make doc-images` from a run's final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The RTL was last changed in the bank arbiter (row D9 of `doc/design_review.rst`): every core access to a scratchpad way claims it against every DMA access to it, so a DMA write with every strobe set waits while the core wants its way. Respin (a)'s patch was rewritten for requirement 6a's DMA writes (row D10). Both levels were laid out again from empty build folders on that RTL (run `top_route_15`, see `runs/top_route_15.rst`), and respin (a) was made on the new partition (`l1d_part_respin_10`). The project's checks (`make signoff-checks`), the layer XORs and the hand-off did not run on this RTL. Figures are at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. Where a figure comes from the RTL bench, it is from the commit that this README belongs to.

**Nothing is signed off on this RTL.** The partition's sign-off leaves only `slack` (-6.5 ps, 10 endpoints from the link input `out_ready`) and `record` (its figures changed with the RTL) open. The top had one ECO round of the four that the flow runs by default, and its final stage misses setup by 35.5 ps and hold by 67.2 ps (FF). Respin (a) passes `equiv`, `frozen`, `routing`, `drc` and `bench` and misses setup by 418.5 ps on its own gates. Respin (b) was made on this top, and only part of its sign-off ran. The partition of `top_route_12`, on an earlier RTL, was signed off (SIGNOFF PASS); the top never has been.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: sign-off setup -6.5 ps (10 endpoints), hold +5.8 ps (FF); top: sign-off setup -35.5 ps (87 endpoints, `u_part1/in_ready` to `u_dma_slave.rb_issue_left[5]`), hold -67.2 ps (FF, 63 endpoints) | `top_route_15` | missed |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 54.7 ps (`u_core_port.g_entry[2].wdata_q[17]`), clock slew 43.2 ps; top: port skew 90.4 ps (`part_rst_n[0]`, late; 18 of 1,420 port registers over) | `top_route_15` | met in the partition; missed at the top |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.41 %, branches 96.55 % | sign-off `coverage` (`top_route_15`) | met |
| partition utilization | 53 % | 52.39 % at placement, 55.95 % at the final stage | `top_route_15` | within the floorplan check's 2 points at placement; the final stage adds the tree, repair and ECO cells |
| partition cells | about 23,000 | 24,265 at synthesis, 29,449 at the final stage | `top_route_15` | `VICTIM_ENTRIES` at its minimum of 1 |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition VDD 0.473 %, VSS 0.487 % | sign-off `ir` (`top_route_15`) | met in the partition |
| routing and DRC | no violation | partition: sign-off `routing` and `drc` pass | `top_route_15` | met in the partition |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF OPEN, 27 checks pass, `slack` and `record` open; top: SIGNOFF FAIL, 23 checks pass, `routing`, `electrical` and `record` fail, `slack`, `clocks`, `lvs` (the command's wells row, and 2 shorts) and `levels` open, `drc` passes | `top_route_15` | open |
| metal-only respin (a) | signed off | 56 spare cells, 0 routing and antenna violations; `equiv`, `frozen`, `routing`, `drc`, `lvs` and `bench` pass; `slack` fails (-418.5 ps, 388 endpoints, through eight spare gates in series into the data macros' address), `goals` (core stall 2 for one use and 2 running, goal 1), `record`; `electrical` fails only on its stale pending row, now removed | `l1d_part_respin_10` on `top_route_15`'s partition | open |
| metal-only respin (b) | signed off | made again on `top_route_15`'s top: 13 spare gates, 35 nets routed again, 0 routing and antenna violations (the short of `top_respin_4` is gone), 8 corner patches; a partial sign-off (`--only`) passes `equiv`, `frozen` and `bench` and fails `slack` (-101.2 ps into the victim buffer's open count, 125 endpoints, besides the base's hold misses); the full sign-off did not run | `top_respin_5` on `top_route_15`'s top | open |

Open items, with the run that gave each figure:

- The partition (`top_route_15`): ten endpoints miss setup by up to 6.5 ps, from `out_ready` through a buffer tree and an OA22 and OA222 at each bit of the outbound register; no delay cell is left on the path, and the ECO's last round did not repair it. The merge word's gated clock is routed round the new spare group by the store buffer (see the run record), which cost the first rounds most of their work; the group was not moved.
- Respin (a) (`l1d_part_respin_10`): the script connects 56 spares and the result is equivalent to the patched RTL, but setup misses by 418.5 ps: the rule itself puts the DMA port's valid, its store flag and the store buffer's room ahead of the held core request, and its armed signal ahead of the drain's grant, so eight spare gates in series stand ahead of the data macros' address. Placement alone cannot close it; a shallower rule is needed and was not made. The store buffer's spare group, at the centroid of all its cells, lies 25 to 35 um from the slots and the arbiter's logic and was not used. Its goals miss twice (plan, respin (a) table): beside loads and full stores a DMA write with every strobe set can cost the core two cycles, since the hold may fall on a core full store whose cycle left the way free, and beside narrow stores two stalled cycles can run together. A compare of the core's and the DMA's rows in S1 (about 20 gates) would remove the first; it was not made.
- The top (`top_route_15`): the partitions were aimed 40 ps after the mean, and the ECO now counts port registers as sign-off does and delays the clock gates of early port registers. One ECO round ran after a first attempt was stopped by the machine's memory limit, so the top keeps the hold misses of registers that round moved (-67.2 ps at FF, at scan inputs of `u_cfg`) and setup misses at the configuration slave's read data (-35.5 ps). Its sign-off fails `slack`, `clocks` (port skew 90.4 ps at `part_rst_n[0]`, late) and `electrical` (16 pins over the slew limit, up to 358 ps), and `routing` (2 shorts and 7 spacing misses, which `lvs` also sees besides the command's wells row). The layer XOR of the top, `make signoff-checks` and the hand-off wait for the top and its respin.
- The top's `lvs` wells item (a `tool:` row, tried again on `top_route_15`: 1,996 n-wells of the partitions listed), for which `make check-well-taps` stands in; `make check-well-taps` did not run on this RTL.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds. The ECO's report after each round comes from an extraction in the round's own session and differs more; only the next round's figures, from the separate extraction, are used.
- Mutants that survive the partition's sign-off draw of `top_route_15` (27 of 30 and 18 of 20 control caught, within the limits) have no new test yet: a clock gate's clock inverted at one store-buffer slot, the repartition engine's `state[3]` stuck at 0 in its hold request, bit 2 of the core's data conflict stuck at 0, and two in the miss unit's `done`. The top's bench leaves partition 1's drained flag stuck at 1 (it changes only when a miss leaves its store-buffer wait, and no port figure fixes that time).
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

The scripts of the earlier metal-only changes stay in the tree: respin (a)'s rule of rows D7 and D8 and its script run at commit `74b5816` (on `top_route_14`'s partition), and respin (b)'s script is unchanged.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K13 and D1 to D10 of `doc/design_review.rst`.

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

The last pass (`top_route_15`) built each level from an empty build folder with the flow's targets, in a checkout of its own; its record gives the restarts and the steps run by hand. A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs three rounds (`PART_ECO_ROUNDS`), the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In an earlier `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`, on the RTL before the port defects were mended), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
