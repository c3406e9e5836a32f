# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `l1d_part_route_7`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of run `top_route_5` is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images DOC_PART_STAGE=8_final DOC_TOP_STAGE=8_final` (the partition's from `l1d_part_route_7`, the top's from `top_route_5`, whose final database is the top's last).

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. **Nothing is signed off**, and every miss stands in `signoff/pending` with its figure. This pass (commits `ba325ab` to the commit that carries this README) found and fixed three causes that the earlier passes had worked round, and rebuilt both levels with the fixes:

- The partition's timing views carried no wires: the extraction reached the timer only through a SPEF, so the views gave the top a partition latency of 174.9 ps for 233.9 and a setup check at `core_req_valid` of 86.5 ps for 283.8. The top's tree, its hold repair and its flat-timing gap of 295 ps all came from that. The views now read the SPEF, and the stage stops if a driver with a load has no parasitics.
- An ECO's detailed route rerouted the whole block. Nets that the ECO does not touch are now held as fixed wiring, which took the top's ECO round from more than 75 minutes unfinished to 53 minutes (setup -77.9 to -14.2 ps on `top_route_5`) and the partition's from 45 to 13 minutes. Its routing leaves corner-spacing errors that sign-off finds (43 in `l1d_part_route_7`); routing the changed nets' neighbours again as well made them 628 (`l1d_part_route_7b`), so that rule was taken out again and the errors are open.
- The reset simulation's unknown came from the cell models: an unreset command register became the select of logic with equal inputs. The register is now reset (row K12 of `doc/design_review.rst`).

The runs of this pass:

- `l1d_part_route_7`: the partition rebuilt from RTL with the tag block as an area that clock moves go round and no tree buffer in the tag channel (`build/l1d_part_r7`, copied to `build/l1d_part`). Sign-off (recorded in `runs/signoff.csv`): SIGNOFF FAIL, 23 checks pass, `slack` at +26.5 / +6.0 ps and the IR drop within its share on both rails; port skew down from 86.9 to 69.9 ps (12 port registers over, 123 before); `routing` and `drc` fail on 43 corner-spacing errors that the held ECO routing left, and 4 pins miss their slew limit by up to 14 ps.
- `l1d_part_route_7b`: `l1d_part_route_7`'s ECO rounds again from its routed database, with the nets within 0.5 um of a changed net's guide routed again too (6,735 and 4,690 of them): 0 detailed-routing violations and +16.3 / +4.0 ps at the final stage, but sign-off's routing check found 628 corner-spacing errors and 2 open nets, against 43 errors with every untouched net held, and the clock nets routed again made the registers' clock 12 ps later on its mean. The rule is taken out again.
- `top_route_6`: the top from its tree with the views fixed and hold repair that keeps 80 ps of setup slack; its ECO against the views of `l1d_part_route_7`. Tree and detailed route done (0 violations, 2 hours 31 minutes); routed, extracted: setup -73.9 ps, hold -35.9 ps (FF); its ECO was stopped in its route (see the open items), so the top has no final stage, sign-off or picture on this pass.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +26.5 ps, hold +6.0 ps, sign-off `slack` passes at every corner and mode (`l1d_part_route_7`); top: -73.9 ps setup and -35.9 ps hold (FF) on the routed database without an ECO (`top_route_6`); an ECO round with held routing took `top_route_5` from -77.9 to -14.2 ps and hold to +0.1 ps | `l1d_part_route_7`, `top_route_6` | partition met; top open |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.6 ps of the mean | partition: slew met, port skew 69.9 ps at 12 of the core port's response registers; top: registers 663 / 683 / 698 ps (10 %, mean, 90 %), partitions' registers within 31 ps of the mean, at the tree stage; no routed clock check on this pass (`top_route_5`: one reset copy 72.7 ps early) | `l1d_part_route_7`, `top_route_6` | open |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | sign-off `coverage` passes (`l1d_part_route_7`) | `signoff --only coverage`, in CI | met |
| partition utilization | 53 % | 53.6 % at the final stage | `l1d_part_route_7` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_5`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` (`l1d_part_route_5`, `top_route_5`) | met |
| partition cells | about 23,000 | 22,693 at synthesis, 25,505 at the final stage | `l1d_part_route_7` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 30,050 placed, 34,573 at global route | `top_route_6` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.75 %, farthest cell 10.6 um; top 3.16 %, farthest cell 7.0 um | `make check-targets` (`l1d_part_route_5`, `top_route_5`) | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition within its 0.5 % on both rails (`l1d_part_route_7`); top 6.76 % on VDD and 6.32 % on VSS against its 2.0 % share (`top_route_5`): the grid above M6 is too sparse for four 105 mA loads, and the solver lumps each partition's current on its centre line; a denser grid measured 1.26 / 0.82 % but is not yet built | `l1d_part_route_7`, `top_route_5` | partition met; top open |
| strip routing | no overflow | 0 overflow on every layer at the top's global route | `top_route_6` | met |
| routing and DRC | no violation | partition: 43 corner-spacing errors after the held ECO routing (`l1d_part_route_7`), 628 and 2 open nets with its neighbours routed again too (`l1d_part_route_7b`); top: 0 detailed-routing violations in 2 hours 31 minutes, `drc` not run in this pass | `l1d_part_route_7`, `top_route_6` | open |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF FAIL, 23 checks pass, failed `routing`, `drc`, `electrical` (and `ir` only for its pending row, now removed), open `clocks`; top: not run on this pass's databases | `signoff run` | open |
| metal-only respin (a) | signed off | the gating of the forced drain moved beside its loads (routed trial on `l1d_part_route_6`: +35.9 ps through it, partition +5.77 ps); on `l1d_part_route_7` it connected 24 spares and left 3 end-of-line errors against held wires | `l1d_part_respin_1`, trial | open |
| metal-only respin (b) | signed off | bench runs pass (12 of 12); not made on a routed top | | open |

Open items, with the run that gave each figure:

- The top has no ECO, final stage or sign-off on this pass: `top_route_6` routed clean at -73.9 ps of setup and -35.9 ps of hold (FF) on extracted parasitics, and its ECO's repair reached -20.1 / +0.2 ps on estimates, but with the neighbour rule (since taken out) its route went to 14,008 nets and was stopped. Its tree is about 190 ps deeper than `top_route_5`'s (the builder padded the register tree against the partitions' new latency, and the balance moves then put up to 11 buffers ahead of each partition pin).
- The top's IR drop (6.76 / 6.32 %, `top_route_5`) needs the denser grid above M6 and a rerun from the grid stage. The sign-off solver takes each partition's current in on its centre line, which the partition's own run does not; a miss that remains from that alone would be the command's.
- The top's `lvs` wells item counts as taps only the masters that the top places, so every n-well of the partitions counts as untied (pending as the command's; the partition's own `lvs` on the same GDS stands in).
- Partition: port skew 69.9 ps at 12 of the core port's response registers, 4 pins over their slew limit by up to 14 ps, and the held ECO routing's corner-spacing errors (`l1d_part_route_7`): the router leaves them where it routes part of a block, and which rule of the sign-off deck its technology view lacks or relaxes is not yet found.
- Respin (a): the forced drain is now gated beside its loads (routed trial on `l1d_part_route_6`: +35.9 ps through it); on `l1d_part_route_7` it left 3 end-of-line errors against held wires, and its sign-off is not run on this pass. Respin (b) is not yet made on a routed top, and its goal `demand_entry_wait` has no port-level figure.
- `make reset-sim` and `make scan-sim` pass on `l1d_part_route_7`'s netlist with `top_route_5`'s top around it (the reset cause is fixed in the RTL, K12); `make flat-timing`, `make check-targets` and `make check-ir-total` were not run on this pass, since the top has no final database of its own; flat timing's 295 ps gap came from the views without wires.
- The top's `make handoff` and the release run were not run on this pass.
- Mutants that survive (`signoff --only mutants` on the bench of commit `f5c362f`, top 29 of 30, control 19 of 20): partition 1's drained flag stuck at 1, and the repartition engine of partition 2 waiting 15 cycles a set instead of 16, which a sharper test could count under a steady hit stream. The bench's check that flush lines never go down is not cleared at `rst_n`; the respin (b) bench clears it, the base bench does not need it today.
- Pipeline fault 8 of `make model-faults` no longer fails: with a store granted only while an entry will be free, the full-store stream that held the engine can't keep the buffer full. It is listed as a pass.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K12 of `doc/design_review.rst`.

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

This pass rebuilt the partition with `make PART_BUILD=build/l1d_part_r7 part-gds` (from the tree stage with `-o build/l1d_part_r7/4_place.odb` after the tree stage's two failures), moved `build/l1d_part` to `build/l1d_part_r5` and copied `build/l1d_part_r7` to `build/l1d_part`, and took the top from its tree with `make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb -o build/l1d_part/4_place.odb -o build/l1d_top/4_place.odb TOP_VIEWS_STAGE=8_final top-gds`, then, once the partition had changed, again with `-o` on the top's tree, global-route and routed databases and their SPEF (the `-o` options keep make from rebuilding what the stage scripts' later commits would rebuild). A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs two rounds (`TOP_ECO_ROUNDS`), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing took 1 hour 13 minutes for the partition (`l1d_part_route_7`) and 2 hours 31 minutes for the top (`top_route_6`), on eight threads beside each other; an ECO round of the partition took 13 and 5 minutes with held routing (`l1d_part_route_7`, 43 and 50 before), and the partition's sign-off run 51 minutes on three jobs beside the top's route.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
