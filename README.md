# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `l1d_part_route_10b`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of run `top_route_9b` (third ECO round) is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and, at a scale where its standard cells show, the spine's west region in `doc/images/l1d_top_spine.png`. The pictures are written by `make doc-images` from those runs' final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The figures below come from the runs named in `runs/`, at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. **Signed off: the partition, `signoff run signoff/l1d_part.toml` gives SIGNOFF PASS on run `l1d_part_route_10b` (29 checks, recorded in `runs/signoff.csv`), at commit `c3d0ce9`; and respin (a), `signoff run signoff/l1d_part_respin.toml` gives SIGNOFF PASS on `l1d_part_respin_6`, made on that base at commit `5f63aed` (recorded).** The top is not signed off: on `top_route_10` (commit `6f975b6`) its sign-off misses only port skew, by 0.8 ps at one early reset register, and the command's `lvs` wells item (a `tool:` row); every miss of the top stands in `signoff/pending` with its figure. Respin (b) is not signed off.

This pass worked on the top's ECO rounds and on respin (a), on the routed databases of the last `make signoff` (`l1d_part_route_10`'s ECO again as `l1d_part_route_10b`, `top_route_9`):

- The top's ECO has rules of its own (`flow/top/eco_rules.tcl`, read by the ECO rounds alone), each from a miss read on `top_route_9b`: a net whose slew buffers would all stand over the notch gets one BUFx16f at a free corner of its box; the HB delay cells that hold repair put on partition inputs against the placed partition's views (up to 139 ps of hold slack) become BUFx2 where a path misses setup; a register that misses setup moves to a later leaf as the hold slack at its data input allows; port register moves and delays are bounded by hold; a register with a clock edge over 65 ps at SS moves below or gets a clock buffer of its own. Registers change leaves only in rounds that another round follows, and the top now runs four rounds.
- `top_route_10` (third pass, four rounds on `top_route_9`'s routing against `l1d_part_route_10b`'s views): sign-off reads setup **+6.0 ps** and hold **+9.7 ps**; its `slack`, `electrical`, `routing`, `drc` and clock slew pass, and `clocks` fails on port skew, 56.3 ps against 55.55 ps at `port_rst_n[0]`.
- Respin (a) on `l1d_part_route_10b`: the script of the earlier base missed setup by 30.2 ps there (the compare loaded the base's INVx1 complement of the core's way); it now reads the way bits from their buffered copies with spare inverters beside the compare, and the respin is signed off (`l1d_part_respin_4` to `_6`; setup +2.8 ps, hold +3.6 ps, layer XOR 0 differences).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: setup +9.8 ps, hold +3.6 ps (FF), sign-off `slack` passes at every corner and mode; top: setup +6.0 ps, hold +9.7 ps, every timing item of sign-off `slack` passes, after four ECO rounds (-19.8 ps after three on `top_route_9b`) | `l1d_part_route_10b`, `top_route_10` | met at both levels |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.6 ps of the mean | partition: port skew 53.9 ps, clock slew 35.2 ps; top: clock slew 50.3 ps; port skew 56.3 ps at SS at `port_rst_n[0]`, an early reset register that had no leaf near and too little hold slack for a clock buffer | `l1d_part_route_10b`, `top_route_10` | partition met; top open by 0.8 ps |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` (`l1d_part_route_10b`) | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.68 %, branches 96.98 %; top: lines 99.29 %, branches 98.22 % | `signoff --only coverage`, in CI | met |
| partition utilization | 53 % | 53.8 % at the final stage | `l1d_part_route_10b` | within the floorplan check's 2 points |
| channels between partitions | at most 12 um | 11.93 um | `make check-targets` (`top_route_9`) | met |
| SLVT share per level | at most 35 % | 0 % at both levels | `make check-targets` (`l1d_part_route_10`, `top_route_9`) | met |
| partition cells | about 23,000 | 22,693 at synthesis, 25,792 at the final stage | `l1d_part_route_10b` | `VICTIM_ENTRIES` at its minimum of 1 |
| top's own cells | about 13,500 | 37,738 at the final stage | `top_route_9` | plan corrected to about 29,500 placed (see `doc/plan.rst`) |
| spares | 2 % of cell area, a group within 15 um of any cell | partition 2.71 %, farthest cell 10.6 um; top 2.98 %, farthest cell 7.0 um | `make check-targets` (`l1d_part_route_10`, `top_route_9`) | met |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition VDD 0.455 %, VSS 0.409 %; top VDD 1.265 %, VSS 0.994 %; sum 1.720 / 1.403 % | `l1d_part_route_10b`, `top_route_9`, `make check-ir-total`; the top's 1.265 % again on `top_route_10` | met |
| strip routing | no overflow | 0 overflow on every layer at the top's global route | `top_route_9` | met |
| routing and DRC | no violation | partition: sign-off `routing` and `drc` pass; top: sign-off `routing` (0 violations) and `drc` (0 violations) pass | `l1d_part_route_10b`, `top_route_10` | met |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top (`top_route_10`): 22 checks pass, `drc` among them; `slack` and `electrical` pass every item (they failed only on their pending rows, since removed); `clocks` fails on port skew by 0.8 ps and `lvs` on the command's wells item; `power`, `ir` and `levels` pass in a second run with the partition's report linked | `signoff run` (`l1d_part_route_10b`, `top_route_10`) | partition met; top open |
| full sign-off run in one session | under six hours | 3 hours 4 minutes for `make signoff` from an empty build folder | `make signoff` from `398df21` (`l1d_part_route_10`, `top_route_9`) | met; the run did not give SIGNOFF PASS |
| metal-only respin (a) | signed off | SIGNOFF PASS on `l1d_part_route_10b` (setup +2.8 ps, hold +3.6 ps, `frozen` 0 changes, layer XOR 0 differences) | `l1d_part_respin_6` | met on the signed-off partition |
| metal-only respin (b) | signed off | made on `top_route_8` (`top_respin_1`); its script changed on this pass and has not been run on a routed base since | `top_respin_1` | open |

Open items, with the run that gave each figure:

- The top's port skew is 56.3 ps at SS at `port_rst_n[0]` (622.8 ps against a mean of 679.1 ps, `top_route_10`), 0.8 ps over the limit: the ECO's last round found no leaf within 20 um and no hold slack at the register for a clock buffer ahead of it, and eight more early port registers (47 to 56.6 ps before the mean as the round read them) stayed for the same reason. Delaying them in an earlier round, with hold repaired after, is the next change.
- The top's `lvs` wells item counts as taps only the masters that the top places, so every n-well of the partitions counts as untied (pending as the command's, tried again on `top_route_9`: 1,916 n-wells; the partition's own `lvs` on the same GDS stands in).
- The partition passes port skew by 1.6 ps (`u_core_port.core_rsp_valid`, no leaf with room within 20 um) and hold at the fast corner by 3.6 ps, under the 6 ps that the ECO aims to leave for flat timing.
- No single `make signoff` has run at the final commit. `top_route_10` ran the top's ECO rounds of commit `6f975b6` on `top_route_9`'s routed database (which `make signoff` at these commits builds the same way, since only the ECO and respin scripts changed) against `l1d_part_route_10b`'s views; `make signoff` would also run the partition's ECO again, whose rules are unchanged by these commits (the new ones are off unless a level's rules turn them on).
- Respin (b) is to be made again and signed off on the top's base; `make handoff` and the release run were not run.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds.
- The mutant that survives the top's bench (29 of 30): partition 1's drained flag stuck at 1, which changes only when a miss leaves its store-buffer wait, and no port figure of the specification fixes that time. The partition's bench leaves 3 of 30 mutants and 2 of 20 control mutants alive (`l1d_part_route_10b`'s `mutants`, above their limits).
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
