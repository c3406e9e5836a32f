# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `top_route_16`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of the same run is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and `doc/images/l1d_top_spine.png` (the spine's west region at a scale where its standard cells show). The pictures are written by `make doc-images` from a run's final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The RTL was last changed in the bank arbiter (row D9 of `doc/design_review.rst`), and respin (a)'s patch follows row D10. Both levels were laid out by `make signoff` from an empty build folder at commit `617ec78` (run `top_route_16`, see `runs/top_route_16.rst`), and both respins were made on that base at the same commit with the targets that `make signoff` calls (`l1d_part_respin_11`, `top_respin_6`). `make signoff-checks`, the layer XORs and the hand-off ran on this base. Figures are at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. Where a figure comes from the RTL bench, it is from the commit that this README belongs to.

**Nothing is signed off on this RTL.** `make signoff` fails, since two of the project's own checks miss (below). Every check that the command fails at the four levels in `top_route_16` and its respins has a row in `signoff/pending` with its figure, so each level's verdict is SIGNOFF OPEN, not PASS. The partition's sign-off leaves `slack` (-10.1 ps, 10 endpoints from the link input `out_ready`) and `record` open. The top meets setup (+6.5 ps) after the flow's four ECO rounds and misses hold by 3.2 ps at one endpoint (FF), port skew (69.4 ps, 16 early port registers of the victim buffer) and routing (2 M2 shorts from the last ECO round's routing). Respin (a) misses setup by 420.7 ps on its own gates and two of its goals; respin (b) misses setup by 97.5 ps on its own gates and keeps the base's hold miss, port skew and shorts. Two of the project's own checks miss: `flat-timing` and `check-targets`. The partition of `top_route_12`, on an earlier RTL, was signed off (SIGNOFF PASS); the top never has been.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: sign-off setup -10.1 ps (10 endpoints), hold +5.2 ps (FF); top: sign-off setup +6.5 ps, hold -3.2 ps (FF, 1 endpoint, `core3_req_addr[28]` to `u_part3/core_req_addr[28]`); flat netlist (`make flat-timing`): setup -31.6 ps, hold -11.0 ps (FF) | `top_route_16` | missed |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 53.6 ps, clock slew 41.7 ps; top: port skew 69.4 ps at SS (`u_victim_buf.need_row[4]`, early; 16 of 1,420 port registers over; 52.6 ps at TT), clock slew 53.8 ps | `top_route_16` | met in the partition; missed at the top |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.41 %, branches 96.55 %; top: lines 99.14 %, branches 98.04 % | sign-off `coverage` (`top_route_16`) | met |
| partition utilization | 53 % | 52.39 % at placement, 55.92 % at the final stage | `top_route_16` | within the floorplan check's 2 points at placement; missed at the final stage (`make check-targets`: 55.9 % against 53.0 % +/- 2.0), which adds the tree, repair and ECO cells |
| partition cells | about 23,000 | 24,265 at synthesis, 29,393 at the final stage | `top_route_16` | `VICTIM_ENTRIES` at its minimum of 1 |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition VDD 0.470 %, VSS 0.486 %; top 1.494 %; both levels added 1.964 % (VDD) and 1.317 % (VSS) | sign-off `ir`, `make check-ir-total` (`top_route_16`) | met |
| routing and DRC | no violation | partition: `routing` and `drc` pass; top: `drc` passes, `routing` 2 M2 shorts | `top_route_16` | met in the partition; missed at the top |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF OPEN, 27 checks pass, `slack` and `record` open; top: 23 checks pass, `slack`, `clocks`, `routing`, `lvs` (the command's wells row, and the 2 shorts) and `levels` open | `top_route_16` | open |
| metal-only respin (a) | signed off | 56 spare cells, 0 routing and antenna violations; SIGNOFF OPEN: 27 checks pass, `slack` (-420.7 ps, 387 endpoints, from the DMA header's way through the spare gates into the data macros' address), `goals` (core stall 2 for one use and 2 running, goal 1) and `record` open; layer XOR below M1: 0 differences | `l1d_part_respin_11` on `top_route_16`'s partition | open |
| metal-only respin (b) | signed off | 13 spare gates, 35 nets routed again with 0 violations; `slack` (setup -97.5 ps into the victim buffer's open count, 5 endpoints; the base's hold miss, -4.2 ps), `clocks`, `routing` and `lvs` (the base's port skew and shorts, the command's wells row) and `record` open; `equiv`, `frozen`, `bench` and `mutants` pass; layer XOR below M1: 0 differences | `top_respin_6` on `top_route_16`'s top | open |

Open items, with the run that gave each figure:

- The partition (`top_route_16`): ten endpoints miss setup by up to 10.1 ps, from `out_ready` through a buffer tree and an OA22 and OA222 at each bit of the outbound register; the ECO's three rounds did not repair them.
- The top (`top_route_16`): one hold endpoint at FF (-3.2 ps, the core request input `core3_req_addr[28]` straight to partition 3's pin), which the last ECO round's hold repair left at -5.8 ps; 16 port registers of the victim buffer up to 69.4 ps early at SS; 2 M2 shorts (`_00662_` to `net21196` at (75.6, 174.0) um, `_19391_` to `_19396_` at (33.2, 267.1) um) that the last ECO round's routing left. None of the three was traced further.
- `make signoff-checks` (`top_route_16`): `flat-timing` misses setup by 31.6 ps at SS (23.9 ps across a partition boundary, from `core1_req_wdata[12]` through delay cells of both levels) and hold by 11.0 ps at FF (`u_part0/u_lookup.parity_set[5]` to `status_parity_set[5]`); `check-targets` misses the partition's utilization at the final stage. `scan-sim`, `reset-sim`, `check-ir-total` and `check-well-taps` pass.
- Respin (a) (`l1d_part_respin_11`): the script connects 56 spares and the result is equivalent to the patched RTL, but setup misses by 420.7 ps: the rule puts the DMA port's valid, its store flag and the store buffer's room ahead of the held core request, and its armed signal ahead of the drain's grant, so spare gates in series stand ahead of the data macros' address. Placement alone cannot close it; a shallower rule is needed and was not made. The store buffer's spare group, at the centroid of all its cells, lies 25 to 35 um from the slots and the arbiter's logic and was not used. Its goals miss twice (plan, respin (a) table): beside loads and full stores a DMA write with every strobe set can cost the core two cycles, since the hold may fall on a core full store whose cycle left the way free, and beside narrow stores two stalled cycles can run together. A compare of the core's and the DMA's rows in S1 (about 20 gates) would remove the first; it was not made.
- Respin (b) (`top_respin_6`): setup misses by 97.5 ps from the victim buffer's open count through the respin's compare with `FLUSH_OPEN` of 5 (three spare gates in series and a spare BUFx2 on a long net to the west partitions) and a spare AO22 into the grant logic; the spare gates keep their base places and sizes and the script repairs no timing. Its hold miss, port skew and shorts are the base's.
- The top's `lvs` wells item (a `tool:` row, tried again on `top_route_16`: 1,996 n-wells of the partitions listed), for which `make check-well-taps` stands in: on `top_route_16`'s top GDS 2,524 of its 3,616 merged n-wells reach no tap that the top places itself, and none reaches no tap of either master; every n-well of the partition's GDS reaches one of its own taps.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds. The ECO's report after each round comes from an extraction in the round's own session and differs more; only the next round's figures, from the separate extraction, are used.
- Mutants that survive the partition's sign-off draw (27 of 30 and 18 of 20 control caught, within the limits) have no new test yet: a clock gate's clock inverted at one store-buffer slot, the repartition engine's `state[3]` stuck at 0 in its hold request, bit 2 of the core's data conflict stuck at 0, and two in the miss unit's `done`. The top's bench and respin (b)'s leave partition 1's drained flag stuck at 1 (it changes only when a miss leaves its store-buffer wait, and no port figure fixes that time). A DMA slave whose write-response count keeps its value through `rst_n` is caught by `+test=resets`, which resets in the middle of a DMA write burst to each partition and then reads every partition with no write after the reset.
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

The last pass (`top_route_16`) was `make signoff` in a checkout of its own with an empty build folder; its record gives the times of its steps and how the respins on its base were made. A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs three rounds (`PART_ECO_ROUNDS`), the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In `make signoff` of `top_route_16` on this machine (15 cores, the flow's defaults), the partition went from RTL to GDS in 2 hours 8 minutes and the top's final stage was written 3 hours 29 minutes after the start; the top's sign-off took 32 minutes and the project's checks 9 minutes, 4 hours 11 minutes in all to that point; respin (a) from its sources to its routed database took about 28 minutes and respin (b) with its GDS 19, their sign-offs 12 and 43 minutes beside other runs, the layer XORs 4 minutes and the hand-off 24. In an earlier `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`, on the RTL before the port defects were mended), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
