# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `l1d_part_route_9`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of run `top_route_8` (third ECO round) is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images` from those runs' final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. **Signed off: the partition, `signoff run signoff/l1d_part.toml` gives SIGNOFF PASS on run `l1d_part_route_9` (28 checks), and its metal-only respin (a), `signoff run signoff/l1d_part_respin.toml` gives SIGNOFF PASS on run `l1d_part_respin_3` (29 checks)**, both recorded in `runs/signoff.csv`. The top and respin (b) are not signed off, and every miss of the top stands in `signoff/pending` with its figure. The top's figures come from the third ECO round of run `top_route_8` at commit `a58debb`. This pass (commits `d557edf` to the commit that carries this README):

- Respin (a): the respin's own NAND2 spare, 30 um from the drain's seven loads, had cost 90.4 ps; the loads now take an AO22 spare beside them, wired as an OR of the base's complement and the count's top bit. Setup +18.8 ps, hold +6.0 ps, SIGNOFF PASS (`l1d_part_respin_3`).
- The partition's timing views now carry the kit's 320 ps slew limit on every signal input. Without it the top held no limit at the partitions' pins, which `top_route_7`'s strip nets reached with edges up to 687.6 ps (633 pins over 150 ps), and flat timing had found an input hold buffer inside `u_part1` taking 322.6 ps behind a 443 ps edge.
- The top's ECO buffers nets into the partitions' pins to 150 ps, chains one buffer per 80 um on long nets at free places outside blocks and inside rows, sizes up a clock driver over its limit, and delays a clock gate whose registers capture a failing path within its launch slack and the port skew room (the L2 master's inbound registers, setup -23.7 ps in `top_route_7`).
- The top's held ECO routing now also routes again every net with a wire on M1, V1 or M2 over a cell that the round placed: without it, the second round of `top_route_8` ended with 151 shorts on M2 at such cells. Routing the whole die again stopped after 2 hours 15 minutes on DRT-1231 (a pin without an access point), so every top round holds.
- The bench's repartition run times each partition's walk idle and under a load stream, and its `victim_full` run walks every partition while misses wait behind narrow stores: two surviving mutants (the engine's 15-cycle wait, an early L2 request in partition 3) now fail the bench (top mutants 29 of 30, control 20 of 20).
- `make handoff` writes both revisions (base and respin) with per-corner SPEF names, the respin partition's views and each level's spare map; the respin targets extract their final databases.

Commits `02b8610` to `442151d`, after that pass, changed the flow without a run of the whole flow on them (the build folder with `top_route_8`'s databases was not kept, so every figure above still comes from the runs named):

- A corner-spacing repair stage (`7_fix`, `flow/common/corner_fix.tcl`) after the top's held ECO routing: on `top_route_8`'s third round (`top_route_8b` in `runs/top_route_8.rst`) sign-off's `routing` check passes (6 of 6 items), against 362 corner-spacing errors before; timing unchanged (setup -6.21 ps).
- The top's ECO moves a late port register to an earlier leaf, counts routed length on slew chains, and repairs setup to a 5 ps margin; the partition's views carry each input check as a table over the pin's edge with the derates (the 44 ps between the top's -6.2 ps and flat timing's -50.4 ps, `runs/top_route_8.rst`). A fourth ECO round with them on `top_route_8b` routed clean in the router's own check and was stopped before its final stage; its figures were not kept.
- The top's `drc` on `top_route_8`'s third round (before the repair, 295 of 1,472 windows): 87 M2.S.6 and 244 M3.S.6 corner-spacing markers, and 206 M4.W.3 markers at the partitions' tag-macro supply vias, whose M4 box was 96 nm tall, an even multiple of M4's minimum width. The partition's grid now gives those 800 vias one row of cuts and a 72 nm M4 box (`flow/common/pdn_vias.tcl`, which fails its stage if any even-multiple box is left). The partition has not been run past its grid stage with it, so `l1d_part_route_9`'s sign-off stands for the earlier grid only.

The runs of this pass:

- `l1d_part_respin_3`: respin (a) on `l1d_part_route_9` with the whole block routed again (25 spare cells, 44 nets, 0 routing violations): **SIGNOFF PASS**; `make xor-part` finds no difference from the base on the 14 layers below M1.
- `top_respin_1`: respin (b) on `top_route_8`'s third round, with the respin partition: 13 spare gates, 33 nets routed clean in 552 s; `make xor-top` finds no difference below M1; partial sign-off (`build/signoff/l1d_top_respin`, no drc and bench checks): `frozen` and `equiv` pass among 15, and `slack`, `clocks`, `electrical`, `routing` and `lvs` fail on the base's misses and on the respin's AO22 input (475.4 ps) and its nets' corner spacing.
- `top_route_8`: `top_route_7`'s first ECO round through a second round (held): setup -26.1 ps on 2 endpoints (TNS -49.9 against -1,155 ps), hold -8.4 ps (FF), port skew 56.0 ps, 5 slew pins; its held routing of 1,949 nets left 150 shorts and 158 spacing errors. Partial sign-off (`--only`, no `drc`, `bench`, `coverage`, `mutants`; `build/signoff/l1d_top_r8a`): 18 checks pass; `slack`, `clocks`, `electrical`, `routing` and `lvs` open. A third round (held, and routing again the nets with a wire over a new cell) routed clean in the router's own check: setup -6.2 ps on 3 endpoints, hold met at every corner. Its partial sign-off (`build/signoff/l1d_top_r8`): 18 checks pass; `lvs` has only the command's wells item left (its shorts item passes); `routing` finds 362 corner-spacing errors against held wires and no short; `slack` (-6.2 ps), `clocks` (port skew 56.0 ps) and `electrical` (2 pins) open. `make check-targets` and `make check-ir-total` (1.728 / 1.266 %) pass on it, `make flat-timing` fails (setup -50.4 ps, hold -10.1 ps).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +27.2 ps, hold +5.4 ps, sign-off `slack` passes at every corner and mode; respin (a): +18.8 / +6.0 ps; top: setup -6.2 ps (3 endpoints, TNS -10.7 ps), hold met at every corner | `l1d_part_route_9`, `l1d_part_respin_3`, `top_route_8` (third round) | partition met; top open |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.6 ps of the mean | partition: port skew 38.7 ps, clock slew 45.6 ps; top: registers 646 / 677 / 723 ps (10 %, mean, 90 %) at its final stage; sign-off port skew 56.0 ps against 55.6 ps at 2 of 1,419 port registers, clock slew passes | `l1d_part_route_9`, `top_route_8` | partition met; top open |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | lines 99.29 %, branches 98.22 % (top) | `signoff --only coverage`, in CI | met |
| partition utilization | 53 % | 53.6 % at the final stage | `l1d_part_route_9`, `make check-targets` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_8`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` (`l1d_part_route_9`, `top_route_8`) | met |
| partition cells | about 23,000 | 22,693 at synthesis, 25,525 at the final stage | `l1d_part_route_9` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 36,389 at the final stage | `top_route_8` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.74 %, farthest cell 10.6 um; top 3.08 %, farthest cell 7.0 um | `make check-targets` (`l1d_part_route_9`, `top_route_8`) | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition within its 0.5 % on both rails; top within its 2.0 % share (sign-off `ir` passes) | `l1d_part_route_9`, `top_route_8` | met |
| strip routing | no overflow | 0 overflow on every layer at the top's global route | `top_route_7` | met |
| routing and DRC | no violation | partition and respin (a): sign-off `routing` and `drc` pass; top: no short; sign-off's `routing` finds 362 corner-spacing errors against held wires after the third ECO round (the router's own check: 0) | `l1d_part_route_9`, `l1d_part_respin_3`, `top_route_8` | partition met; top open |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top: partial run (no `drc`, `bench`, `coverage`, `mutants`), 18 checks pass; `slack` (-6.2 ps), `clocks` (port skew 56.0 ps), `electrical` (2 pins), `routing` (corner spacing) and `lvs` (the command's wells item) open | `signoff run` (`l1d_part_route_9`, `top_route_8`) | partition met; top open |
| metal-only respin (a) | signed off | SIGNOFF PASS: `frozen`, `routing`, `drc`, `lvs`, `equiv`, `rtl`, `slack` and the bench checks pass | `l1d_part_respin_3` | met |
| metal-only respin (b) | signed off | made on `top_route_8` (13 spare gates, 33 nets, 0 routing violations); `frozen`, `equiv` and the layer XOR pass; partial sign-off: the base's misses, and the respin's AO22 input at 475.4 ps | `top_respin_1` | open |

Open items, with the run that gave each figure:

- The top misses setup by 6.2 ps on three strip nets into `u_part3` that the ECO buffered with BUFx4 chains (`top_route_8`, third round). New nets are timed on wire-load models until they are routed, which is why each round leaves a few picoseconds. Two pins miss their slew limit: a buffer that two rounds put on `net19894` still sees 691.9 ps at its input 57 um from a BUFx12 (its placement and route not yet read), and a victim buffer register at 322.1 ps.
- The top's held ECO routing leaves corner-spacing errors against held wiring, which the router does not test (362 after the third round of `top_route_8`; see `flow/common/held_route.tcl`), and routing the whole die again stopped on DRT-1231, whose cause is not found. The top's `drc` was not finished on this pass.
- The top's port skew misses by 0.4 ps at `part_repart_way[1]`, a late register; the ECO has no move that makes a register earlier.
- The top's tree is about 175 ps deeper than `top_route_5`'s (register mean about 676 ps against 493 ps): the builder pads the register tree against the partitions' latency of 234 ps, and the 5 % derates on that depth cost every port path.
- The top's `lvs` wells item counts as taps only the masters that the top places, so every n-well of the partitions counts as untied (pending as the command's, retried on this pass: 1,908 n-wells; the partition's own `lvs` on the same GDS stands in).
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds.
- Respin (b)'s goal `demand_entry_wait` has no port-level figure, and its bench, coverage, mutants and drc were not run on `top_respin_1`. Respin (a)'s worst path is now a base path that its way compare loads (+18.8 ps), and the base's drain decision keeps +34.8 ps, below the plan's 100 ps on the grant path for this respin.
- `make flat-timing` on `l1d_part_route_9` with `top_route_8`'s third round (`FLAT_TOP_DIR=build/signoff/l1d_top_r8`) fails: setup -50.4 ps at SS from the DMA slave's `wf_head` through its strobe logic into `u_part3`'s `u_dma_port.s2_strb[15]`, where the partition's two input hold buffers (HB4xp67) take 135.1 and 90.5 ps (-75.0 ps on `top_route_7`, -67.0 ps after the second round), and hold -10.1 ps at FF at the top's `status_parity_set[1]`, fed from a partition output. The edge at the partition's pin is now short; the rest of the gap between the partition's view and its netlist on that path is not explained. `make check-ir-total` (VDD 0.464 + 1.264 = 1.728 %, VSS 0.416 + 0.850 = 1.266 %) and `make check-targets` pass on the same pair.
- The mutant that survives the top's bench (29 of 30): partition 1's drained flag stuck at 1, which changes only when a miss leaves its store-buffer wait, and no port figure of the specification fixes that time. The bench's check that flush lines never go down is not cleared at `rst_n`; the respin (b) bench clears it.
- Pipeline fault 8 of `make model-faults` no longer fails: with a store granted only while an entry will be free, the full-store stream that held the engine can't keep the buffer full. It is listed as a pass.
- `make handoff` and the release run (`make signoff` from a clean checkout) were not run on this pass.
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

This pass took `top_route_7`'s first ECO round (`7_eco1`) through further rounds with `make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb -o build/l1d_part/4_place.odb` and `-o` on the top's placed, tree, global-route, routed and first-round databases and SPEF, `TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=2 top-gds` (the `-o` options keep make from rebuilding what the stage scripts' later commits would rebuild; `runs/top_route_8.rst` has the commands). Respin (a) was made with `make respin-a` and `make respin-a-gds` with the same `-o` options on the partition. A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs two rounds (`TOP_ECO_ROUNDS`, 3 adds a middle round), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. Detailed routing took 1 hour 13 minutes for the partition (`l1d_part_route_7`) and 2 hours 17 minutes for the top (`top_route_7`), on eight threads beside each other; the partition's ECO rounds, routing the whole block again, took 37 and 36 minutes (`l1d_part_route_9`), the top's held ECO rounds 54 minutes (`top_route_7`) and 45 minutes (`top_route_8`, second round, ten threads), respin (a) 72 minutes on four threads, and the partition's sign-off run 33 minutes on four jobs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
