# CASEMENT-L1D

CASEMENT-L1D is the L1 data memory subsystem of one DSP cluster, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Four partitions, one for each core, each hold 16 KB in four ways that software sets as cache or scratchpad, in eight 256x64 data macros and four 64x28 tag macros. The top holds the 256-bit AXI4 master to L2, the 128-bit AXI4 slave through which the cluster DMA reaches the scratchpads, the AXI4-Lite configuration slave and a 64-line victim buffer in four two-port register files. The partition is hardened once and placed four times in mirrored pairs around a west-east spine, and the top's outline has a notch at the middle of its east edge for the DMA engine.

![Partition at GDS](doc/images/l1d_part.png)

The picture shows the partition's final database of run `top_route_14`: the data macros in two blocks at the west and east ends, each stacked pair one grid step apart, the tag macros in the middle, and the logic between them and towards the link pins at the west end of the south edge. The top's final database of the same run is in `doc/images/l1d_top.png` (outline with the notch, partitions, the victim buffer's register files and pin groups) and `doc/images/l1d_top_spine.png` (the spine's west region at a scale where its standard cells show). The pictures are written by `make doc-images` from a run's final databases.

The specification is in `doc/plan.rst` (structure, floorplan, clocking, budgets) and `doc/interface.rst` (ports, registers and outcomes). The reviews of the plan are in `doc/design_review.rst`, the protocol models in `doc/protocol_models.rst`, and the runs in `runs/`.

## Status

The RTL was last changed in the DMA's store path (rows D7 and D8 of `doc/design_review.rst`): a DMA store counts the drains of its cycle that no DMA request can hold back as free entries, a DMA write with every strobe set reads nothing, and DMA entries drain ahead of the core's entries of their way. Respin (a)'s patch was made again to use that (row D8). Both levels were laid out again from an empty build folder on that RTL (run `top_route_14`, started at commit `4f77bd5`, see `runs/top_route_14.rst`). Every level reached sign-off but respin (b), whose routing left one short. The project's checks (`make signoff-checks`), the layer XORs and the hand-off did not run on this RTL. Figures are at the slow corner (SS) with the kit's typical-only SRAM views, so the timing figures are estimates. Where a figure comes from the RTL bench, it is from the commit that this README belongs to.

**Nothing is signed off on this RTL.** The partition's sign-off fails only `slack` (-6.0 ps, two endpoints from the link input `out_ready`) and `record` (its figures changed with the RTL). The top's fails `slack` (-24.5 ps, 7 endpoints) and `clocks` (port skew 62.1 ps), besides the command's wells row. Respin (a) passes `equiv`, `frozen` and `routing` and misses setup by 53.9 ps on its own gates. The partition of `top_route_12`, on the RTL before, was signed off (SIGNOFF PASS); the top never has been.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 1.111 ns | partition: sign-off setup -6.0 ps (2 endpoints), flow hold +5.7 ps (FF); top: sign-off setup -24.5 ps (7 endpoints, `l2_rvalid` to `u_l2_master.in_data_low[42]`), flow hold +6.2 ps (FF) | `top_route_14` | missed |
| clock structure | clock slew at most 60 ps at TT; port registers within 55.55 ps of the mean | partition: port skew 51.9 ps (`u_core_port.g_entry[2].we_q`), clock slew 41.2 ps; top: port skew 62.1 ps (`u_dma_slave.g_slot[1].slot_data[97]`, early, 169 of 1,420 port registers over) | `top_route_14` | met in the partition; missed at the top |
| throughput | 57.6 GB/s per cluster | 57.61 GB/s | bench `+test=workload`, sign-off `goals` | met in RTL simulation |
| load hit or scratchpad read | at most 4 cycles | 4 cycles in every run that measures it | bench, sign-off `goals` | met in RTL simulation |
| coverage | 90 % of lines and branches | partition: lines 98.41 %, branches 96.55 % | sign-off `coverage` (`top_route_14`) | met |
| partition utilization | 53 % | 54.64 % at the final stage | `top_route_14` | within the floorplan check's 2 points |
| partition cells | about 23,000 | 24,067 at synthesis, 27,678 at the final stage | `top_route_14` | `VICTIM_ENTRIES` at its minimum of 1 |
| static IR drop | 2.5 % per rail, 0.5 + 2.0 by level | partition VDD 0.457 %, VSS 0.462 % | sign-off `ir` (`top_route_14`) | met in the partition |
| routing and DRC | no violation | partition: sign-off `routing` and `drc` pass | `top_route_14` | met in the partition |
| sign-off, base | SIGNOFF PASS at every level | partition: SIGNOFF FAIL, 27 checks pass, `slack` and `record` fail; top: `slack` and `clocks` fail, `lvs` open (the command's wells row), the other checks pass as far as they had reported when this was written (`drc`, `levels` and `record` had not, and their results are not known) | `top_route_14` | open |
| metal-only respin (a) | signed off | 36 spare cells, 0 routing and antenna violations; `equiv`, `frozen`, `routing`, `drc` and `bench` pass; `slack` fails (-53.9 ps into the count and the data macros' address through the forced-drain gate), `electrical` (2 pins up to 367.2 ps at `spare_56_nor10`), `goals` (requirement 6a for writes with some strobes clear and beside narrow stores) | `l1d_part_respin_9` on `top_route_14`'s partition | open |
| metal-only respin (b) | signed off | not made: 13 spare gates connected, and the routing of the 35 changed nets left one M2 short, between the new west buffer's net `respin_b_flush_open_west` and `_15662_` beside the free count, so the script kept the database aside | `top_respin_4` on `top_route_14`'s top | open |

Open items, with the run that gave each figure:

- The partition (`top_route_14`): two endpoints miss setup by up to 6.0 ps, from `out_ready` to `u_miss.out_data[52]` and `[64]`, each through a HB4xp67 hold cell between two gates that the ECO's hold-cell rule does not reach; `signoff/pending` has the row, and the `record` row waits for a passing run.
- Respin (a) (`l1d_part_respin_9`): its count reads the DMA's grant, the deepest signal of the arbiter, and the forced-drain gate sits on the drain's path into the data macros, so setup misses by 53.9 ps on 42 endpoints; the four DMA-entry gates beside the slots drive long wires to the arbiter's group (367.2 ps of edge). Neither was traced further. Its goals for DMA writes (requirement 6a): writes with every strobe set meet 6a beside loads and beside the pattern load, load, full store; a write with some strobes clear takes its way twice, to read its word and to drain, since the macros have no byte enables, and beside narrow stores the core's merging stores keep the buffer full (plan, respin (a) table, and `signoff/pending`).
- The pipeline model follows the new rules and finds that a DMA entry can wait behind the DMA's own reads of its way, with no bound found, and that on the core's row the core can be held 4 cycles running (protocol models note).
- The top (`top_route_14`): sign-off misses setup by 24.5 ps (`l2_rvalid` into the L2 master's read data, and at the flow's final stage the core ports' valid inputs into `u_part0` and `u_part2` at -14.7 and -11.2 ps, half of `top_route_12`'s miss there after the partitions' registers were aimed after the mean in the tree stage) and port skew by 6.6 ps, with 169 port registers, the DMA slave's slots among them, more than 55.55 ps before the mean. Neither was traced. Respin (b) left one short in its routing (the new west buffer's net), and the layer XOR of the top, `make signoff-checks` and the hand-off wait for the top and its respin.
- The top's `lvs` wells item (a `tool:` row, tried again on `top_route_14`: 1,904 n-wells of the partitions listed), for which `make check-well-taps` stands in; `make check-well-taps` did not run on this RTL.
- The flow's own extraction sets no via resistance, where sign-off's does, so the flow's timing of a routed database can differ from sign-off's by a few picoseconds. The ECO's report after each round comes from an extraction in the round's own session and differs more; only the next round's figures, from the separate extraction, are used.
- Mutants that survive the partition's sign-off draw of `top_route_14` (27 of 30 and 18 of 20 control caught, within the limits) have no new test yet: a clock gate's clock inverted at one store-buffer slot, the repartition engine's `state[3]` stuck at 0 in its hold request, bit 2 of the core's data conflict stuck at 0, and two in the miss unit's `done`. The top's bench leaves partition 1's drained flag stuck at 1 (it changes only when a miss leaves its store-buffer wait, and no port figure fixes that time).
- The locked planned sizes (`cells` = 46,000 for the partition and 27,000 for the top) are twice the specification's 23,000 and 13,500, so the size check is looser than the specification by that factor. The cell-count table in `doc/plan.rst` holds the placed counts against the specification's figures.

RTL freeze was commit `cacd495` for the partition and `58c03ae` for the top. The changes since, each with the report or run that called for it, are rows K1 to K13 and D1 to D8 of `doc/design_review.rst`.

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

The last pass ran `make signoff-build` from an empty build folder (`top_route_14`); its record gives the restarts and the steps run by hand. A partition in another folder is judged with `signoff run signoff/l1d_part.toml -D build=FOLDER --out build/signoff/NAME`. By default the partition's ECO runs two rounds, the top's ECO runs four (`TOP_ECO_ROUNDS`, 3 leaves out the third round, 2 the middle ones too), and the top's tree and routing use the partition's global-routed views (`TOP_VIEWS_STAGE=6_grt`), so that `make signoff` builds the top beside the partition's routing and sign-off; the top's ECO, final stage and sign-off read the partition's final views. The respin targets are in `mk/respin.mk` and `mk/respin_a.mk` (`respin-a`, `respin-b` and their `-sources`, `-bench`, `-synth` and `-gds` steps, `xor-part`, `xor-top`, `spare-map`); `make respin-a RESPIN_A_BASE=FOLDER/8_final.odb` makes respin (a) on another base.

Each of the project's own checks has a `-bad` target that runs it on a spoilt input from `tests/cases/` and passes only if the check fails there. Every stage saves its database and reruns only when the content of one of its inputs changes. The build folder `build/` is made on the first run. In an earlier `make signoff` on this machine (15 cores; `l1d_part_route_10`, `top_route_9`, on the RTL before the port defects were mended), the partition went from RTL to GDS in 1 hour 21 minutes (detailed routing 27 minutes, ECO rounds 18 and 20 minutes, eight threads), the top's detailed routing took 66 minutes and its two held ECO rounds 22 and 13 minutes beside it, the partition's sign-off about 8 minutes at eight jobs, the top's 31 minutes and the project's checks 8 minutes: 3 hours 4 minutes in all. A third top round (`top_route_9b`) took 16 minutes, and a clean-checkout `.ci/run` (commit `91b90a3`, passed) 32 minutes beside these runs.

## Tools

The flow needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only its `SIGNOFF PASS` is a sign-off),
- Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, KLayout,
- Python 3, and `rumur` for `make model` (the Debian package of that name).
