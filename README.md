# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database (run `l1d_part_route_5`): the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's clock-tree database of run `top_route_4` is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images DOC_PART_STAGE=8_final DOC_TOP_STAGE=5_cts`.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. This pass answered the first full pass's misses by class. The partition was rebuilt from synthesis with the RTL of commit `36aaa03` and the flow of commit `417ea63` (run `l1d_part_route_5`); the top was rebuilt twice to global route with the RTL of commits `cfff6b4` and `f8cd4ef` (run `top_route_4`), and has not been routed in this pass. **Nothing is signed off**, and every miss stands in `signoff/pending` with its figure.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup -1.9 ps on 5 inputs and hold met in its sign-off run; top: setup -123.0 ps and hold -15.8 ps (fast) at its first global route | `l1d_part_route_5`, `top_route_4` | open at both levels |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench | met in RTL simulation |
| coverage | 90 % of lines and branches | top 99.28 % / 98.20 % (bench of commit `f5c362f`) | `signoff --only coverage`, in CI | met |
| partition utilization | 53 % | 53.6 % at the final stage | `l1d_part_route_5` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_3`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` | met |
| partition cells | about 23,000 | 23,290 placed (520 port buffers); 25,341 at the final stage | `l1d_part_route_5` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 30,050 placed, 35,017 at global route | `top_route_4` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 3.04 % placed; top 3.55 % placed | `l1d_part_route_5`, `top_route_4` | distances not measured on this pass's final databases |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition 0.61 % on VDD and 0.66 % on VSS against its 0.5 % share, at a clock buffer between the tag pairs (the tag macros 0.41 %, from 1.45 %); the top has no figure | `l1d_part_route_5`, `signoff run` `ir` | open |
| strip routing | no overflow | 0 overflow in the strips at the top's placement and first global route; the second global route stopped on one clock net across the notch (176 gcells) | `top_route_4` | open |
| routing and DRC | no violation | partition: 0 detailed-routing violations in 1 hour 6 minutes, sign-off `drc` and `lvs` pass (the deck on 39 of 195 windows) | `l1d_part_route_5` | partition met; top not routed in this pass |
| sign-off, base and respin | SIGNOFF PASS at every level | partition: SIGNOFF FAIL, 24 checks pass, `slack`, `clocks` and `ir` open, and `electrical` failed only on its pending row, which had nothing left under it and is removed; top: not run in this pass (`top_route_3` ended in SIGNOFF FAIL) | `signoff run` | open |
| metal-only respin | both revisions signed off | scripts, patches, bench runs and configurations exist; neither respin is routed | | open |

What changed in this pass, each for a miss of the first full pass:

- RTL (top): every unit takes a registered copy of `rst_n`, partition status and repartition commands are registered at the top, the configuration read and the victim buffer's grant are registered (review rows K1 to K6 in `doc/design_review.rst`; the new cycles are in `doc/interface.rst`). RTL (partition): a drain that the store buffer does not force gives way to the DMA, which respin (a) needs (K7); the respin (a) rule is settled in the specification and both protocol models pass (`make model`, `make model-faults`).
- Partition flow: every port is buffered at placement and repair keeps the buffers; the tag macros have M5 straps of their own; clock gates whose registers are off the mean move to other tree nets; spare flops join their nearest leaf after the tree; the arbiter's spare group holds respin (a).
- Top flow: one partition LEF from every stage (the outline obstructed on M1 to M6); partition pins balanced against their views' latency with buffers ahead of an early pin; late leaf buffers moved to earlier tree nets; spare flops only in the spine's full groups; the top builds beside the partition in `make signoff`.

Open items, with the run that gave each figure:

- The partition misses setup by 1.9 ps on five inputs with 700 ps of external delay (`out_ready` into `u_miss.out_data`, `l1d_part_route_5`): the ECO timed the port budgets before it read the extracted parasitics, so its first round saw +3.7 ps. The ECO now reads the constraints again after the parasitics (commit `30fe445`); its second round on that database started from -3.09 ps, changed 2 cells and 4 nets, and had not finished its detailed routing (a whole-die pass) when this pass ended, so it has no result.
- The partition's clocks fail (`l1d_part_route_5`): port skew 73.4 ps against at most 55.6 ps at the core port's response registers, and clock slew 226.8 ps at the typical corner on 48 pins, the worst behind a core-port entry's clock gate whose leaf buffer stands 58 um from one of its registers. Both are worse than in `l1d_part_route_4` (60.2 ps and 67.7 ps); the response registers' late branch is not yet traced, and the spare flops hang on leaves up to 60 um from their drivers.
- The partition's static IR drop is 0.61 % (VDD) and 0.66 % (VSS) against its 0.5 % share, at the tag macros' clock buffer in the 10 um channel between the tag pairs; the tag macros themselves are at 0.41 % with their own M5 straps (from 1.45 %). The channel needs straps too.
- The top has not been routed in this pass. Its first global route (`top_route_4`) ended at -123.0 ps of setup (total -0.64 ns, from -78.5 ns in `top_route_3`) and -15.8 ps of hold, on the repartition command path across the die, which the RTL now registers. The second build balanced the partitions' registers within 15 ps of the top's, but its global route stopped on a clock net that the tree builder ran across the notch (from a leaf north of it to `u_part3`'s clock pin south of it): the east partitions' clock needs a trunk that the flow lays along the strips. Detailed routing takes about two hours, and the ECO, the final stage and the sign-off run follow, against the partition's final views.
- The top's `lvs` of `top_route_3` found 1,808 n-wells with no tap along x = 237 um inside the north-east partition and one short; both are still to be traced on a new route. Its sign-off also failed `structure`, `equiv`, `rtl`, `gatesim`, `power`, `ir`, `constrained` and the reset simulation behind 16 undriven pins, a flow fault that is fixed but not yet rerun through a route, and `macros` on the changing partition LEF, which every stage now writes the same.
- `make flat-timing`, `make check-targets`, `make check-ir-total`, `make scan-sim`, `make reset-sim` and `make handoff` need both levels' final databases of one pass; they were not run on this pass.
- Respin (a) and (b): the scripts (`flow/respin/part_a.tcl`, `flow/respin/top_b.tcl`) make their changes from spare cells on the placed and on an older routed database, and each change is proved equal to its patched RTL at the changed logic by yosys; their bench runs pass on the patched RTL and fail on the base. Neither has a detailed route: a whole-die detailed route for a few changed nets took 25 minutes for 10 % of its first pass at the top, so the changed nets are to be routed in a scratch session and spliced back. The respin (b) patch makes `victim_full` and `flush_dma` fail, since they expect flush lines alone to fill the buffer; those runs need a respin variant. The layer XOR (`make xor-part`, `make xor-top`) and the spare map (`make spare-map`) are ready, each with its `-bad` target.
- Mutants that survive (`signoff --only mutants` on the bench of commit `f5c362f`, top 29 of 30, control 19 of 20): partition 1's drained flag stuck at 1, since at most two store-buffer entries are left when a drain starts and both leave before the first victim read; and the repartition engine of partition 2 waiting 15 cycles a set instead of 16, which the interface note gives as 16 and a sharper test could count under a steady hit stream.
- Pipeline fault 8 of `make model-faults` no longer fails: with a store granted only while an entry will be free, the full-store stream that held the engine can't keep the buffer full. It is listed as a pass.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K10 of `doc/design_review.rst`.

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

This pass built the partition with `make part-gds` (one ECO round, `PART_ECO_ROUNDS=1`) and the top to global route with `make top-grt TOP_VIEWS_STAGE=5_cts`, and the partition was judged with `signoff run signoff/l1d_part.toml --record`. By default the partition's ECO runs two rounds, the top's ECO runs two rounds (`TOP_ECO_ROUNDS`), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`).

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing took 1 hour 6 minutes for the partition (`l1d_part_route_5`) and 1 hour 50 minutes for the top (`top_route_3`), on eight threads; an ECO round of the partition about half an hour more.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
