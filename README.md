# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `l1d_part_route_9`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of run `top_route_7` is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images` from those runs' final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. **The partition is signed off: `signoff run signoff/l1d_part.toml` gives SIGNOFF PASS on run `l1d_part_route_9`** (28 checks pass, its figures recorded in `runs/signoff.csv`). The top and the respins are not signed off, and every miss of the top stands in `signoff/pending` with its figure. This pass (commits `2f3ea64` to the commit that carries this README):

- The partition's ECO now routes the whole block again. Holding the untouched nets had left corner-spacing errors that sign-off finds (42 and 3 end-of-line errors in `l1d_part_route_8`), since the router does not test corner spacing against held special wiring; routing the nets of each error again, with the rest held, made as many new ones. The held copy also lacked the router's patches (48,233 in 17,597 nets), now copied. The top keeps held routing, whose full alternative takes as long as its first routing.
- The ECO repairs slew on routed wires itself: `repair_design` has no estimated parasitics on a routed database and had counted the partition's four misses as repaired. It also puts a clock buffer half-way along a tree branch whose end sees an edge over 150 ps more than 40 um from its driver: the partition's port skew went from 69.9 to 38.7 ps.
- The L2 master chooses its inbound data without the partitions' ready outputs (row K13 of `doc/design_review.rst`): that path put -27.4 ps at a clock gate's enable at the top's tree stage, and -0.97 ps was left after the change.
- The top's grid above M6 is denser (M7 strap pairs at 5.4 um, M8 at 5.2 um, M9 at 20 um), which measured 1.26 / 0.82 % on `top_route_5`'s routed database against 6.76 / 6.32 %.

The runs of this pass:

- `l1d_part_route_8`: `l1d_part_route_7`'s routed database through the new ECO with held routing: port skew and slew pass, 42 corner-spacing and 3 end-of-line errors (SIGNOFF FAIL).
- `l1d_part_route_9`: the same with the whole block routed again: **SIGNOFF PASS** (setup +27.2 ps, hold +5.4 ps, port skew 38.7 ps, routing and drc clean, IR within its share). Its database is `build/l1d_part`.
- `top_route_7`: the top rebuilt from synthesis with K13 and the denser grid; tree -0.97 ps, global route -81.8 ps (0 overflow), routed -101.1 ps setup and -33.2 ps hold (FF); one ECO round with held routing (54 minutes): final stage -23.7 ps setup, +3.8 / -4.15 ps hold (SS / FF), and 33 routing violations left by the held ECO routing. Sign-off on its final database without `drc`, `bench`, `coverage` and `mutants` (`--only`, so no sign-off; `build/signoff/l1d_top_r7`): `ir` now within the top's share (1.26 % on VDD, 0.84 % on VSS), `clocks` misses port skew by 1.3 ps (56.9 ps), `routing` finds 74 corner-spacing errors, 9 end-of-line errors and 15 shorts from the held ECO routing, and `slack`, `electrical` (5 pins) and `lvs` (the shorts, and the wells item that is the command's) are open.
- `l1d_part_respin_2`: respin (a) on `l1d_part_route_9`, with the whole block routed again (24 spare cells, 43 nets, 0 routing violations). Its sign-off (`signoff run signoff/l1d_part_respin.toml --record`): SIGNOFF FAIL with 28 checks passing (`frozen`, `routing`, `drc`, `lvs`, `equiv`, `clocks`, `electrical`, `ir`, `goals`, `mutants` among them) and only `slack` failing at -90.4 ps, on a NAND2xp5 spare that the respin puts in the drain decision's path with seven loads.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +27.2 ps, hold +5.4 ps, sign-off `slack` passes at every corner and mode; top: setup -23.7 ps (1,155 ps of TNS) and hold -4.15 ps (FF) at its final stage after one ECO round | `l1d_part_route_9`, `top_route_7` | partition met; top open |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.6 ps of the mean | partition: port skew 38.7 ps, clock slew 45.6 ps; top: registers 641 / 673 / 722 ps (10 %, mean, 90 %) at its final stage, partitions' registers within 11 ps of the mean at the tree stage; sign-off port skew 56.9 ps against 55.6 ps at 2 of 1,419 port registers, clock slew passes | `l1d_part_route_9`, `top_route_7` | partition met; top open |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | sign-off `coverage` passes (`l1d_part_route_9`) | `signoff --only coverage`, in CI | met |
| partition utilization | 53 % | 53.6 % at the final stage | `l1d_part_route_9`, `make check-targets` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_7`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` (`l1d_part_route_9`, `top_route_7`) | met |
| partition cells | about 23,000 | 22,693 at synthesis, 25,525 at the final stage | `l1d_part_route_9` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 34,660 at the final stage | `top_route_7` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.74 %, farthest cell 10.6 um; top 3.18 %, farthest cell 7.0 um | `make check-targets` (`l1d_part_route_9`, `top_route_7`) | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition within its 0.5 % on both rails (`l1d_part_route_9`); top 1.26 % on VDD and 0.84 % on VSS against its 2.0 % share, with the denser grid above M6 (`top_route_7`) | `l1d_part_route_9`, `top_route_7` | partition met; top met |
| strip routing | no overflow | 0 overflow on every layer at the top's global route | `top_route_7` | met |
| routing and DRC | no violation | partition: sign-off `routing` and `drc` pass (`l1d_part_route_9`); top: 0 violations after its first routing, 33 after the held ECO routing, where sign-off's `routing` finds 74 corner-spacing errors, 9 end-of-line errors and 15 shorts (`top_route_7`) | `l1d_part_route_9`, `top_route_7` | partition met; top open |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS (`l1d_part_route_9`); top: partial run (`--only`, no `drc`, `bench`, `coverage`, `mutants`): 16 checks pass; `ir` and `levels` fail only for their pending rows (both removed: the top's drop is within its share and the partition now passes); `routing` fails on the held ECO routing's errors (now pending); `slack`, `clocks`, `electrical` and `lvs` are open; `goals` could not read the bench's figures, which that run left out | `signoff run` | partition met; top open |
| metal-only respin (a) | signed off | on `l1d_part_route_9`: `frozen`, `routing`, `drc` and the proofs pass; `slack` fails at -90.4 ps (35 endpoints), on the respin's own NAND2xp5 in the drain decision's path | `l1d_part_respin_2` | open |
| metal-only respin (b) | signed off | bench runs pass (12 of 12); not made on this pass's routed top | | open |

Open items, with the run that gave each figure:

- The top misses setup by 23.7 ps and hold by 4.15 ps (FF) after one ECO round (`top_route_7`); a second round on the extracted ECO database is not run. Its worst routed paths ran from `l2_awready` through a hold buffer and two unbuffered nets of 23 and 26 loads into `u_l2_master.write_addr`, whose registers are clocked 109 ps before the registers' mean from which the input budget counts.
- The top's held ECO routing left 33 violations after eight passes: the router does not test corner spacing against held wiring (see `flow/common/held_route.tcl`), and routing the whole top again takes as long as its first routing (2 hours 17 minutes).
- The top's tree is about 175 ps deeper than `top_route_5`'s (mean 669 against 493 ps at the tree stage): the builder pads the register tree against the partitions' latency of 234 ps, and the balance moves then delay the partition pins.
- The top's `lvs` wells item counts as taps only the masters that the top places, so every n-well of the partitions counts as untied (pending as the command's; the partition's own `lvs` on the same GDS stands in). In `top_route_7` the same check also finds 14 shorts that the held ECO routing left.
- Respin (b) is not made on this pass's routed top, and its goal `demand_entry_wait` has no port-level figure.
- `make flat-timing` and `make check-ir-total` read a sign-off run of the top. On `l1d_part_route_9` with `top_route_7`'s partial run (`FLAT_TOP_DIR=build/signoff/l1d_top_r7`), flat timing fails: setup -75.0 ps at SS from the DMA slave's `wf_head` into `u_part1`'s `u_dma_port.s2_strb[1]`, where the partition's input hold buffer (HB4xp67) takes 322.6 ps behind the top's 40.9 fF strip wire, against -22.3 ps with the partition's views; hold -10.0 ps at FF across a partition boundary (3.8 ps at SS). `make check-ir-total` passes (VDD 0.464 + 1.264 = 1.728 %, VSS 0.416 + 0.845 = 1.261 %, at most 2.5 %), and `make check-targets` passes on the same pair; `make handoff` and the release run were not run on this pass.
- Mutants that survive (`signoff --only mutants` on the bench of commit `f5c362f`, top 29 of 30, control 19 of 20): partition 1's drained flag stuck at 1, and the repartition engine of partition 2 waiting 15 cycles a set instead of 16, which a sharper test could count under a steady hit stream. The bench's check that flush lines never go down is not cleared at `rst_n`; the respin (b) bench clears it, the base bench does not need it today.
- Pipeline fault 8 of `make model-faults` no longer fails: with a store granted only while an entry will be free, the full-store stream that held the engine can't keep the buffer full. It is listed as a pass.
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K13 of `doc/design_review.rst`.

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

This pass took `l1d_part_route_7`'s routed database through the ECO in other folders with `make PART_BUILD=build/l1d_part_r9 -o build/l1d_part_r9/7_route.odb -o build/l1d_part_r9/7_route.spef (and -o on the stages before) build/l1d_part_r9/8_final.gds`, then copied `build/l1d_part_r9` to `build/l1d_part`; the top was built with `make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb -o build/l1d_part/4_place.odb TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=1 top-route`, and its ECO and final stage with the same options and `-o` on the top's placed, tree, global-route and routed databases, `top-gds` (the `-o` options keep make from rebuilding what the stage scripts' later commits would rebuild). A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs two rounds (`TOP_ECO_ROUNDS`), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing took 1 hour 13 minutes for the partition (`l1d_part_route_7`) and 2 hours 17 minutes for the top (`top_route_7`), on eight threads beside each other; the partition's ECO rounds, routing the whole block again, took 37 and 36 minutes (`l1d_part_route_9`), the top's held ECO round 54 minutes, and the partition's sign-off run 33 minutes on four jobs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
