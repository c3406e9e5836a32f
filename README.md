# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database (run `l1d_part_route_4`): the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database is in `doc/images/l1d_top.png` (run `top_route_3`): its outline with the notch, the four partitions, the victim buffer's register files and the pin groups; its standard cells are too small for that picture's scale. Both pictures are written by `make doc-images DOC_PART_STAGE=8_final DOC_TOP_STAGE=8_final`.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. The partition's runs use the RTL of commit `cacd495` and the top's the RTL of commit `58c03ae`. This pass took both levels to GDS and ran the whole `signoff` command on each, in both modes: the partition in `l1d_part_route_4` (flow of commit `8141553` to detailed routing, ECO and final of commit `51ed5cd`) and the top in `top_route_3` (flow of commit `8141553`, its tree and routing against the partition's global-routed views, its ECO skipped with `TOP_ECO=skip`). **Nothing is signed off**: both levels end in `SIGNOFF FAIL`, and every miss stands in `signoff/pending` with its figure.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup -18.7 ps and hold -1.1 ps (fast), one endpoint each, in its sign-off run; top: setup -243 ps, hold -130 ps (slow) and -90 ps (fast), extracted at its final stage | `l1d_part_route_4`, `top_route_3`, `signoff run` of each | open |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, also in each level's `signoff run` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench | met in RTL simulation |
| coverage | 90 % of lines and branches | top 99.25 % / 98.17 %, partition 98.67 % / 96.97 % | `signoff --only coverage` on the bench of commit `fe28226`, in CI | met |
| uncertainty and port budgets | 33 / 8 ps; 390, 445, 555, 1,110 ps | in the SDC; `sdc`, `constrained`, `exceptions` | `signoff run` of each level | `sdc` and `exceptions` pass at both levels; `constrained` passes at the partition and fails at the top on 2 endpoints behind its undriven pins |
| partition utilization | 53 % | 53.7 % at the final stage | `l1d_part_route_4` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` | met |
| partition cells | about 23,000 | 22,701 placed; 25,309 at the final stage, with 908 hold cells from the tree, 58 from global route, and the ECO's 8 hold cells and 71 port buffers | `l1d_part_route_4` | placed count 1 % under the estimate; the final count is 10 % above it with `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 28,751 placed, 31,586 with the clock tree, 35,512 at global route and final | `top_route_3` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.67 %, every cell within 10.5 um of a group; top 2.99 %, within 8.6 um (final databases) | `make check-targets` | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition 1.45 % on VDD and 1.27 % on VSS against its 0.5 % share; the top has no figure, since its workload fails on its final netlist, so the total is not computed | `signoff run` `ir`, `make check-ir-total` | open |
| strip routing | no overflow | 0 overflow at the top's global route; detailed routing clean | `top_route_3` | met |
| routing and DRC | no violation | partition and top: 0 detailed-routing violations; sign-off `drc` passes at both levels on the windows it samples (partition 39 of 195, top 295 of 1,472) | `l1d_part_route_4`, `top_route_3`, `signoff run` `drc` | met on the sampled windows |
| scan | every chain shifts | all 12 chains of the top shift, the 8 through the partitions included (2,146, 2,145, 1,780, 1,780, 1,779 and 107 flops); both chains of the partition alone | `make scan-sim` | met on the final netlists of `l1d_part_route_4` and `top_route_3` |
| reset | no control output unknown after reset | partition: 16 of 16 control bits known; top: `cfg_irq`, `l2_awvalid` and `l2_rready` unknown (X) after reset | `make reset-sim` | met at the partition; missed at the top, behind its 16 undriven pins |
| sign-off, base and respin | SIGNOFF PASS at every level | partition: SIGNOFF FAIL, 23 checks pass, `slack`, `clocks` and `electrical` fail, `ir` open; top: SIGNOFF FAIL, 16 checks pass (`drc`, `routing`, `bench`, `coverage`, `mutants` and `goals` among them); `structure`, `equiv`, `rtl`, `gatesim`, `power`, `ir`, `lvs`, `slack`, `clocks`, `electrical`, `constrained`, `macros` and `levels` fail | `signoff run` of each level | open |
| metal-only respin | both revisions signed off | not started | | open |

Open items, with the run that gave each figure:

- The top's final netlist has 16 undriven pins (`top_route_3`, sign-off `structure`): the scan reorder at the clock tree removed every buffer between two flops of the old chain order, and 18 of them also drove logic. This one fault is behind the top's failures of `equiv`, `rtl` and `gatesim` (`cfg_irq` high with `IRQ_STATUS` at 0 from the first cycles), of `power` and `ir` (the workload fails on the final netlist) and of `constrained` (two endpoints behind the undriven nets). The reorder is corrected and the tree stage now stops on any undriven net (commit `4a40066`; on the top's placed database the old reorder left 16 such nets and the new one none); the top has to be rebuilt from its clock tree. The partition's reorder removed no buffer, and its `equiv`, `rtl` and `gatesim` pass.
- The top misses timing by far (`top_route_3`, extracted at its final stage): setup -243 ps (total -121 ns) and hold -130 ps at the slow corner and -90 ps at the fast one. The register tree's clock nets take 44 % more wire after global route than their half-perimeter, and a subtree of about 30 leaf buffers in the spine comes about 100 ps after the registers' mean, which costs setup on paths launched there and hold on paths that end there; hold repair then puts delay cells on paths that have no setup slack to give. The spare flops hang on the tree across the whole die and come up to 230 ps after the mean, which fails `clocks` (port skew 94 ps against at most 55.6 ps, clock slew 180 ps against 60 ps at `spare_111_flop0`) and stretches the tree. The status outputs of the east partitions (`repart_busy` of `u_part3`) cross the die to `u_cfg` in one cycle. The top needs a tree that follows the channels and the spine with its spares hung on the nearest leaf after the tree, repair on routed parasitics, and its ECO, which this pass skipped (`TOP_ECO=skip`) because its misses are beyond an ECO.
- The top's wires are not repaired after routing, since its ECO was skipped: `electrical` finds 161 pins over their slew limit at the slow corner, up to 1.3 ns.
- The top was routed against the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), whose LEF obstructions differ from the final views' on the implant layers and M1 to M6, so `macros` fails on `lef/l1d_part`. The next pass lays the top out against the final views, as `make` does by default.
- The top's `lvs` finds 1,808 n-wells with no tap along x = 237 um inside the north-east partition and one short between VDD, VSS, a clock net (`clknet_4_0_0_clk_regs`) and a signal net (`top_route_3`); the partition's own `lvs` passes. The short may come from routing against the global-routed LEF (previous item); the wells are still to be traced.
- `levels` fails at the top as long as the partition's own run is not a pass.
- The partition misses by little (`l1d_part_route_4`, sign-off run on its final GDS): setup -18.7 ps at one data-macro input (`u_data7.u_macro/wd_in[3]`), hold -1.1 ps at one core-port input at the fast corner, and 2 pins over their slew limit by 9 ps. Its ECO's first round times the new port buffers on wire-load estimates, and the second round, which would repair them on extracted wires, stopped in rebuffering on stale guides (RSZ-0074); setup repair now goes on without buffering when that happens, which has not run yet. The pass took the first round to the final stage (`PART_ECO_ROUNDS=1`). Without port buffers the ECO had met setup (+10.6 ps) and hold (+0.9 ps), but `electrical` found 53 bare ports and 41 slew misses.
- The partition's placement buffers no port, and setup repair at the tree and global route takes port buffers out, so the ports are buffered only by the ECO (71 ports). The placement should buffer them and repair should keep them.
- The partition's clocks: port skew 60.2 ps against at most 55.6 ps at the core port's address registers (76 of 1,359 port registers over), and clock slew 67.7 ps against 60 ps at the typical corner on 9 pins behind the store buffer's slot clock gates.
- The partition's static IR drop is 1.45 % on VDD and 1.27 % on VSS at the tag macros, against its 0.5 % share: the grid over the tag pair needs more straps. `make check-ir-total` fails, as it must, since the top's report has no drop item (`FAIL: ir_total: ... the ir check has no drop/NET item`).
- Flat timing across the hierarchy (`make flat-timing`: both levels' netlists from their sign-off runs, each partition copy's parasitics read under its instance, SS and FF, both modes) fails: setup -222.9 ps at SS in `func` (-176.6 ps on the worst path across a partition boundary), hold -63.7 ps at SS and -74.4 ps at FF (-25.1 and -48.5 ps across a boundary), and 2 endpoints unconstrained behind the top's undriven pins; `scan_shift` meets setup by 4.2 ns and misses hold as `func` does (`top_route_3` with `l1d_part_route_4`).
- `make handoff` was not run on this pass's databases: it names the final GDS of both levels as prerequisites, and with the corrected scan reorder those rebuild from the clock tree.
- The respin (a) rule as first written loses a store in the pipeline model (`bank_pipeline_respin`, so `make model` fails), and a buffer full of DMA writes can hold the DMA a fourth cycle. The respin's rule is to be settled before it is built; the respin is not started.
- Mutants that survive (own runs of `signoff --only mutants` on the bench of commit `fe28226`: partition 44 of 50 caught, top 47 of 50). Each survivor was read against the RTL, and none could be caught from the ports against the specification:
  - partition: bit 3 of the repartition engine's state in the `REQUEST` decode and bit 3 of its wait count, which change no output, since the state codes stop at 8 and only bit 4 of the count is read; the miss unit's `done` decode and its drained term, which only write the fill-error flag with the value it holds; a store-buffer slot's clock gate with its clock inverted, which takes the same data half a cycle early while nothing reads the slot; the fill, victim and hold terms of the arbiter's core conflict for way 2, which no operation reaches, since S1 holds no core access while the miss unit is busy;
  - top: `reserve_flush` of partition 1 inverted, which the base cannot show, because with one open entry (`FLUSH_OPEN` = 1) its term is implied by the grant's own test; partition 1's drained flag stuck at 1, since at most two store-buffer entries are left when a drain starts and both leave before the first victim read; and the repartition engine of partition 2 waiting 15 cycles a set instead of 16, which the specification gives no figure to test.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

Commit `cacd495` was proposed as RTL freeze. The one RTL change since then is the L2 master's inbound choice, which reads only registered state (commit `58c03ae`, for the top's worst setup path in `top_route_1`), so the partition's RTL is unchanged and the top's RTL freeze is commit `58c03ae`. No run of this pass called for an RTL change: the top's misses come from its clock tree, its repair and a flow fault, not from its logic.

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

This pass was built with `make part-gds PART_ECO_ROUNDS=1` and `make top-gds TOP_VIEWS_STAGE=6_grt TOP_ECO=skip PART_ECO_ROUNDS=1`, and each level was judged with `signoff run signoff/NAME.toml --record`. By default the partition's ECO runs two rounds, the top's ECO runs, and the top's tree and routing use the partition's final views (`TOP_VIEWS_STAGE=8_final`); `make signoff` takes the same variables. The flow of commit `4a40066` and later, whose tree stage keeps the scan buffers that drive logic, has not been run through: it rebuilds both levels from their tree.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing took 1 hour 4 minutes for the partition and 1 hour 50 minutes for the top, on eight threads (`l1d_part_route_4`, `top_route_3`); each of the partition's two ECO rounds about half an hour more.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
