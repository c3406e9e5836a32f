# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `l1d_part_route_10b`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of run `top_route_9b` (third ECO round) is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images` from those runs' final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. They come from one `make signoff` from an empty build folder (run `top_route_11`, started at commit `de3e43e`; its checkout moved to `52e7dde` before the top's sign-off, and the commits between change no stage's input), with the top's sign-off run again at commit `65c446f` once its stale pending row was gone, and both respins made on that run's databases.

**Signed off: the partition (SIGNOFF PASS, 29 checks, in `make signoff`; its databases equal `l1d_part_route_10b`'s byte for byte) and respin (a) (SIGNOFF PASS, 30 checks, on that partition; layer XOR 0 differences).** The top and respin (b) are not signed off: every check of the top passes but the command's `lvs` wells item, which counts as taps only the masters that the top's own database places and so lists the n-wells of the partitions (a `tool:` row in `signoff/pending`; `make check-well-taps` stands in and finds every n-well tapped). Respin (b) on that base (run `top_respin_2`) passes 28 checks, `slack`, `electrical`, `clocks`, `routing` and `drc` among them (setup +6.3 ps, hold +9.9 ps), and fails `goals`: the bench run of its configuration gave no figure `bench_demand_entry_wait`, which its goal reads (not yet traced); its `lvs` is the same `tool:` row.

This pass:

- The top's ECO now delays an early port register in a round that another round follows as far as the setup slack of the paths that it launches allows, and that round's hold repair mends its inputs (`top_route_10`'s last round left `port_rst_n[0]` at 56.3 ps from the mean, over the 55.55 ps limit, for want of hold slack at its data input, which had 264.5 ps of setup slack). Port skew at the top is now 54.6 ps.
- `make check-well-taps` (with `check-well-taps-bad`) is the stand-in for the `lvs` wells item: on the top's GDS 2,524 of its 3,616 merged n-wells reach no tap that the top places itself, and none reaches no tap of either master.
- `make signoff` goes on to both respins (`make signoff-respin`: respin (a) beside respin (b)'s routing, their sign-offs, the layer XOR of both levels and `make handoff`); the run of this pass ran those steps one by one on its base (below), since it started before they were added.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +9.8 ps, hold +3.6 ps (FF); top: setup +6.4 ps, hold +9.9 ps (FF); sign-off `slack` passes at every corner and mode at both levels | `make signoff` (`top_route_11`) | met at both levels |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 53.9 ps, clock slew 35.2 ps; top: port skew 54.6 ps at SS (`u_dma_slave.rb_addr[6]`), clock slew 52.7 ps | `make signoff` (`top_route_11`) | met at both levels |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.68 %, branches 96.98 %; top: lines 99.29 %, branches 98.22 % | sign-off `coverage` | met |
| partition utilization | 53 % | 53.8 % at the final stage | `l1d_part_route_10b` (= `make signoff`) | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_11`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` (`top_route_11`) | met |
| partition cells | about 23,000 | 22,693 at synthesis, 25,792 at the final stage | `l1d_part_route_10b` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 37,879 at the final stage | `top_route_11` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.71 %, farthest cell 10.6 um; top 2.97 %, farthest cell 7.0 um | `make check-targets` (`top_route_11`) | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition VDD 0.455 %, VSS 0.409 %; top VDD 1.265 %, VSS 0.992 %; sum 1.720 / 1.401 % | sign-off `ir`, `make check-ir-total` (`top_route_11`) | met |
| routing and DRC | no violation | sign-off `routing` and `drc` pass at both levels (0 violations) | `make signoff` (`top_route_11`) | met |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top: SIGNOFF OPEN, 28 checks pass, `lvs` open on its `tool:` row (the second sign-off run; the first failed only on a stale pending row of `clocks` and on `power_mw` missing from the record); scan-sim, reset-sim, flat-timing (worst setup +3.0 ps, hold +3.6 ps flat), check-targets, check-ir-total and check-well-taps pass | `make signoff` (`top_route_11`) | partition met; top open on the command's `lvs` wells item |
| full sign-off run in one session | under six hours | 3 hours 4 minutes for both levels to GDS with the partition's sign-off, 35 minutes for the top's sign-off | `make signoff` (`top_route_11`) | met |
| metal-only respin (a) | signed off | SIGNOFF PASS (setup +2.8 ps, hold +3.6 ps, `frozen` 0 changes, layer XOR 0 differences) | respin (a) on `top_route_11`'s partition (equal to `l1d_part_respin_6`) | met |
| metal-only respin (b) | signed off | 28 checks pass (setup +6.3 ps, hold +9.9 ps, `routing` and `drc` pass); `goals` fails with no `bench_demand_entry_wait` figure from the bench; `lvs` open (`tool:`); layer XOR and hand-off: `make handoff` wrote both revisions | `top_respin_2` | open |

Open items, with the run that gave each figure:

- Respin (b)'s `goals` check: its configuration's bench gave no `bench_demand_entry_wait` figure (`top_respin_2`); the cause was not traced in this pass.
- The top's and respin (b)'s `lvs` wells item (a `tool:` row): it merges the n-wells of the whole GDS, the partitions' cells included, but takes as taps only the masters that the top's own database places (the partitions place `TAPCELL_ASAP7_75t_R`, the top `TAPCELL_ASAP7_75t_L`); tried again with signoff 1.6d on `top_route_10` (1,916 n-wells). `make check-well-taps` stands in. Release 1.0 waits for it, so `signoff run --release` was not run.
- Port skew at the top passes by 0.9 ps, and the partition's by 1.6 ps (`u_core_port.core_rsp_valid`, no leaf with room within 20 um); the partition's hold at the fast corner passes by 3.6 ps, under the 6 ps that the ECO aims to leave for flat timing.
- The run of this pass ran its respin and check steps one by one and its top sign-off twice (the first read a pending row that no longer applied, and `power_mw` was missing from the record); `make signoff` with the respins in it has not run in one piece.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds.
- The mutant that survives the top's bench (29 of 30): partition 1's drained flag stuck at 1, which changes only when a miss leaves its store-buffer wait, and no port figure of the specification fixes that time. The partition's bench leaves 3 of 30 mutants and 2 of 20 control mutants alive (above their limits).
- Pipeline fault 8 of `make model-faults` no longer fails: with a store granted only while an entry will be free, the full-store stream that held the engine can't keep the buffer full. It is listed as a pass.
- `duplicates` flags the leaf-arrival loops of `eco_setup_skew` and `eco_port_late_registers` in `flow/common/eco.tcl` as alike; they were left as run.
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
| `make handoff` | both revisions (base and respin): GDS, netlist, DEF, SPEF under each corner's name and constraints of both levels, the partition's LEF and Liberty views and each level's spare map, under `build/handoff/` |
| `make scan-sim` | a scan shift through every chain of both levels' final netlists (Icarus) |
| `make reset-sim` | a four-state simulation of both levels' netlists, in which no control output may be unknown after reset (Icarus) |
| `make flat-timing` | both levels' final netlists timed flat in OpenSTA, with each partition copy's parasitics, at both corners in both modes |
| `make check-targets` | utilization, channels, notch, SLVT share, spare share and spare distance on the final databases |
| `make check-ir-total` | the static IR drop of both levels added, against 2.5 % |
| `make doc-images` | the layout pictures in `doc/images/` |

This pass ran `make signoff` from an empty build folder (`l1d_part_route_10`, `top_route_9`, `build/signoff_all.log`), then the partition's ECO rounds again on its routed database with `make -o build/l1d_part/7_route.odb -o build/l1d_part/7_route.spef` and `-o` on the stages before (`l1d_part_route_10b`), and the top's ECO rounds on its routed database the same way with `-o` on the partition's files (`top_route_9b`, `top_route_10`; their records have the commands). A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In that `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
