# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition after global route](doc/images/l1d_part.png)

The picture shows the partition after its clock tree and global route (run `l1d_part_route_1`): the data macros in two blocks at the west and east ends, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top after its clock tree is in `doc/images/l1d_top.png` (run `top_route_1`). Both pictures are written by `make doc-images DOC_PART_STAGE=6_grt DOC_TOP_STAGE=5_cts`.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. The partition's runs use the RTL of commit `cacd495` and the top's the RTL of commit `58c03ae`. This pass took the partition through detailed routing (`l1d_part_route_2`, flow of commit `207ec63`) and the top through its clock tree and global route into detailed routing (`top_route_2`). Neither level has reached GDS on a finished route, no full `signoff run` was made, and **nothing is signed off**. Commits after those runs change the floorplans of both levels (stacked macros a grid step apart, the top's spread pins on tracks), and these changes have not been routed yet.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition +4.9 ps setup and -2.0 ps hold (fast) extracted after detailed routing, before its ECO; top -257 ps setup and -95 ps hold (fast) at global route, on routed parasitics | `l1d_part_route_2`, `top_route_2` | open: the top misses, and the partition's ECO failed in its detailed routing |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench | met in RTL simulation |
| coverage | 90 % of lines and branches | top 99.25 % / 98.17 %, partition 98.67 % / 96.97 % | `signoff --only coverage` on the bench of commit `fe28226`, in CI | met |
| uncertainty and port budgets | 33 / 8 ps; 390, 445, 555, 1,110 ps | in the SDC; `sdc`, `constrained`, `exceptions` pass early | `signoff --early`, both levels | see the sign-off rows |
| partition utilization | 53 % | 53.9 % after global route | `l1d_part_route_2` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` | met |
| partition cells | about 23,000 | 22,699 placed, 25,573 with 1,744 hold cells at global route | `l1d_part_route_2` | 10 % above the estimate with `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 28,774 placed, 31,540 with the clock tree, 35,161 at global route | `top_route_2` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.71 %, 10.4 um at most; top 3.52 %, 8.5 um at most | `make check-targets` | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | not run; needs the routed levels | `make check-ir-total` written | open |
| strip routing | no overflow | 0 overflow at the top's global route | `top_route_2` | met at global route |
| scan | every chain shifts | all 12 chains of the top shift, the 8 through the partitions included (2,147, 2,146, 1,780, 1,780, 1,779 and 107 flops) | `make scan-sim` | met on the top's clock-tree and the partition's global-routed netlists of `top_route_1`; not yet on final netlists |
| reset | no control output unknown after reset | 16 of 16 partition control bits known | `make reset-sim` | met on the partition's global-routed netlist of `l1d_part_route_1` |
| sign-off, base and respin | SIGNOFF PASS at every level | lock, design, bench, coverage and mutants pass at both levels; no full run | `make ci` | open |
| metal-only respin | both revisions signed off | not started | | open |

Open items, with the run that gave each figure:

- The partition's detailed routing came down to 30 violations after its fourth pass and to six after its sixth, and kept those six: M4 spacing at `rd_out[0]` of each upper macro of a stacked pair, 0.048 um above the abutting lower macro (`l1d_part_route_2`). The floorplan now stands stacked macros 2.16 um apart; that version has passed the floorplan checks in CI's placement but has not been routed. The passes took 29, 42, 32 and 14 minutes, and each pass on the six took one to fourteen minutes more, 4 hours 11 minutes in all. Every stage ran on four threads, because the shared stage script set four whatever the command line gave; detailed routing and the ECO now run on eight. The slowest regions after the second pass were the tag channel and its north mouth and the rows under the link pins.
- The top's timing on routed parasitics is 240 ps worse than on placement parasitics (`top_route_2`): its clock tree and the repeaters on long nets were built on estimates that cross the partitions, which block M1 to M6, while the router takes those nets round them. Setup misses by 257 ps (a link output of `u_part3` through 300 um of unbuffered wire) and hold by 95 ps (a clock branch with 51 fF of wire). Hold repair inserts almost nothing (10 buffers after the tree and 1 at global route, RSZ-0064), because the endpoints within the hold margin have too little setup slack. The top needs a clock trunk and repeaters that follow the channels, strips and spine, and repair on routed parasitics, which as now written is too slow at the top (setup repair had not finished 329 endpoints in 20 minutes).
- The top's global-route stage crashed twice in detailed placement inside an incremental global route (GRT addDirtyNet, `top_route_1` and `top_route_2`). The top now repairs on placement parasitics and routes once.
- The top's detailed routing stopped with DRT-0255 (no path) on 13 nets at the notch edge (`top_route_2`). 178 of the 181 DMA pins on each of M4 and M6 were off their tracks; the floorplan now puts every spread pin on a track, which has not been routed yet.
- The ECO stage on the routed database (extraction, repair of setup and hold on extracted parasitics, rerouting of the changed nets and of the nets that detailed routing left with a violation) ran on the routed partition as far as its repair: extracted, the partition met setup by 4.9 ps and missed hold by 2.0 ps on three data-macro inputs, and the stage inserted three hold cells (`l1d_part_route_2`). Its detailed routing then went wrong: its first pass counted 461,554 violations at 30 % and 1,011,378 at 80 %, against 12 nets whose wires were cleared, so it treated far more than those nets as unrouted or in conflict. The cause is not found yet (the incremental global route in a fresh session is the first suspect). The final and GDS stages have not run on a routed database.
- Flat timing across the hierarchy, the IR drop of both levels together, the top's reset simulation and every `signoff run` but the function and early checks need the final databases.
- The respin (a) rule as first written loses a store in the pipeline model (`bank_pipeline_respin`, so `make model` fails), and a buffer full of DMA writes can hold the DMA a fourth cycle. The respin's rule is to be settled before it is built.
- Mutants that survive (own runs of `signoff --only mutants` on the bench of commit `fe28226`: partition 44 of 50 caught, top 47 of 50). Each survivor was read against the RTL, and none could be caught from the ports against the specification:
  - partition: bit 3 of the repartition engine's state in the `REQUEST` decode and bit 3 of its wait count, which change no output, since the state codes stop at 8 and only bit 4 of the count is read; the miss unit's `done` decode and its drained term, which only write the fill-error flag with the value it holds; a store-buffer slot's clock gate with its clock inverted, which takes the same data half a cycle early while nothing reads the slot; the fill, victim and hold terms of the arbiter's core conflict for way 2, which no operation reaches, since S1 holds no core access while the miss unit is busy;
  - top: `reserve_flush` of partition 1 inverted, which the base cannot show, because with one open entry (`FLUSH_OPEN` = 1) its term is implied by the grant's own test; partition 1's drained flag stuck at 1, since at most two store-buffer entries are left when a drain starts and both leave before the first victim read; and the repartition engine of partition 2 waiting 15 cycles a set instead of 16, which the specification gives no figure to test.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

Commit `cacd495` was proposed as RTL freeze. The one RTL change since then is the L2 master's inbound choice, which reads only registered state (commit `58c03ae`, for the top's worst setup path in `top_route_1`), so the partition's RTL is unchanged and the top's RTL freeze is commit `58c03ae`.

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

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing of the partition took 4 hours 11 minutes on four threads (`l1d_part_route_2`).

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
