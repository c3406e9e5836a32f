# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `top_route_12`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of the same run is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups). The spine's west region at a scale where its standard cells show, `doc/images/l1d_top_spine.png`, is still that of run `top_route_9b` (third ECO round), on the RTL before the port defects were mended. The pictures are written by `make doc-images` from a run's final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The RTL was last changed to mend five defects seen at the ports (rows D1 to D5 of `doc/design_review.rst`), each with a case in the testbench that fails on the RTL before, and respin (a) got a drain rule for the DMA's store-buffer entries (row D6). Both levels were laid out again from an empty build folder on that RTL (run `top_route_12`, `make signoff` started at commit `4762d6d` and started again at `ee647a6`, see `runs/top_route_12.rst`). The base's figures below come from that run. Run `top_route_13` (`runs/top_route_13.rst`) then tried two new rules in the top's ECO rounds on the same routed top; its top came out worse, the rules are off, and `top_route_12`'s top stands. Respin (a) was made again on the same partition with the drain's complement split over three gates (run `l1d_part_respin_8`), and respin (b) on `top_route_12`'s top (run `top_respin_3`). Figures are at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. Where a figure comes from the RTL bench, it is from the commit that this README belongs to.

**Signed off: the partition (SIGNOFF PASS, 28 checks, `top_route_12`).** Not signed off: the top, whose sign-off fails slack (-30.5 ps into the partition pin `u_part0/core_req_valid`), port skew and one short; respin (a), whose only open check is `goals` (requirement 6a for DMA writes); and respin (b), which rests on the top.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +6.4 ps, hold +5.0 ps (FF); top: sign-off setup -30.5 ps (5 endpoints), flow hold +10.1 ps after its fourth ECO round | `top_route_12` | met in the partition; missed at the top |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 35.8 ps (`u_core_port.core_rsp_rdata[66]`), clock slew 54.0 ps; top: port skew 70.3 ps (`u_l2_master.write_addr[18]`, 9 of 1,420 port registers over) | `top_route_12` | met in the partition; missed at the top |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.69 %, branches 96.85 % | sign-off `coverage` (`top_route_12`) | met |
| partition utilization | 53 % | 54.07 % at the final stage | `top_route_12` | within the floorplan check's 2 points |
| partition cells | about 23,000 | 23,506 at synthesis, 26,406 at the final stage | `top_route_12` | `VICTIM_ENTRIES` at its minimum of 1 |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition VDD 0.459 %, VSS 0.443 % | sign-off `ir` (`top_route_12`) | met in the partition |
| routing and DRC | no violation | partition: sign-off `routing` and `drc` pass; top: one M2 short | `top_route_12` | met in the partition |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS (`--record` run); top: SIGNOFF FAIL, 25 checks pass, `slack` (-30.5 ps, `core0_req_valid` to `u_part0/core_req_valid`), `clocks` (port skew 70.3 ps at `u_l2_master.write_addr[18]`), `routing` (one M2 short) and `record` fail, `lvs` open | `top_route_12` | partition met; top open |
| metal-only respin (a) | signed off | 37 spare cells, 0 routing and antenna violations; SIGNOFF OPEN with 29 checks passing, setup +6.4 ps, hold +5.8 ps, `equiv`, `frozen`, `routing` and `drc` pass; `goals`: requirement 6a met for DMA reads (3 refused cycles, one stalled cycle), missed for writes (refused up to 5 cycles, up to 4 stalled core cycles for one write, 5 running) | `l1d_part_respin_8` on `top_route_12`'s partition | open (goals) |
| metal-only respin (b) | signed off | SIGNOFF FAIL, 24 checks pass: `goals` pass (`demand_miss_wait` 0, at most 3) and `drc` passes; `slack` fails (setup -114.5 ps from `u_part2/reserve_flush` to `u_victim_buf.open_count[5]`, 12 endpoints, the respin's own change, not traced), `electrical` (3 pins up to 347.8 ps of edge at the spare `spare_121_inverter0`), and the base's port skew (70.4 ps) and M2 short; `record` lacks the new figure; `lvs` and `levels` open | `top_respin_3` on `top_route_12`'s top | open |

Open items, with the run that gave each figure:

- The top (`top_route_12`): sign-off fails `slack` (-30.5 ps into `u_part0/core_req_valid`, then -19.2 ps into `u_part2`, -9.6 ps at the L2 skid gate's enable, -3.6 ps into `u_part1`, -1.7 ps at `u_l2_master.write_addr[22]`), `clocks` (port skew 70.3 ps at eight of the L2 master's write address registers, which sit on leaf nets of the configuration registers behind a clock repeater of the first ECO round) and `routing` (one M2 short that the last ECO round's routing left), each in `signoff/pending`. The paths are read in `runs/top_route_13.rst`. Delaying the partitions' clock pins in the ECO (`top_route_13`) cleared the core-port paths but left the top worse in hold, port skew, clock slew and shorts, so the partitions' clock arrival is to be set in the tree stage and judged at global route. A rule that gave late port registers leaf buffers of their own was tried and taken out (long feeds, 400 to 500 ps edges). The project's checks (`make signoff-checks`) and the hand-off did not run on this base in this pass.
- Respin (a)'s goals for DMA writes (requirement 6a): a write uses its way twice, to read its word and to drain its entry, and its entry drains after the core's stores to that way that are ahead of it. The figures are in the plan's respin (a) table and in `signoff/pending`. The pipeline model also finds that `entry_claimed` forces the drains one cycle after the last DMA entry has left, and that gating it with a DMA entry would shorten the core's longest stall; that change was not made.
- A DMA write beside a stream of narrow core stores to a cache line: the pipeline model finds a stream that holds it off without limit through the rule that a DMA store needs two free entries (row K9 and D2 of the design review). The bench's cases with full core stores pass.
- The top's `lvs` wells item (a `tool:` row, tried again with signoff 1.6d on `top_route_13`: the same 1,948 n-wells of the partitions), for which `make check-well-taps` stands in, and the release wait for the top.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds. The ECO's report after each round comes from an extraction in the round's own session and differs more (on `top_route_13`'s first round it read -69.5 ps where the separate extraction read +60.7 ps at the same pin); only the next round's figures, from the separate extraction, are used.
- Mutants that survive: the top's bench leaves partition 1's drained flag stuck at 1 (it changes only when a miss leaves its store-buffer wait, and no port figure fixes that time); the partition's bench leaves 3 of 30 and 2 of 20 control mutants, within the limits.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K13 and D1 to D6 of `doc/design_review.rst`.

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

This pass ran `make signoff` from an empty build folder (`top_route_12`); its record gives the restarts and the steps run by hand. A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In an earlier `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`, on the RTL before the port defects were mended), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
