top_route_8: ECO rounds on top_route_7's routed database, partition inputs buffered
=====================================================================================

This run took ``top_route_7``'s first ECO round (``7_eco1``, its routed and extracted database) through
further ECO rounds with the ECO of commits ``d557edf`` and ``a58debb``, against the views of
``l1d_part_route_9`` (written again by the ``flow/top/abstract.tcl`` of commit ``d557edf``, whose
input pins carry the kit's 320 ps slew limit). ``top_route_7``'s final databases were kept in
``build/l1d_top_r7``, and the second round's in ``build/l1d_top_r8a``.

.. code-block:: text

   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb -o build/l1d_top/4_place.odb -o build/l1d_top/5_cts.odb \
        -o build/l1d_top/6_grt.odb -o build/l1d_top/7_route.odb -o build/l1d_top/7_route.spef \
        -o build/l1d_top/7_eco1.odb -o build/l1d_top/7_eco1.spef \
        TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=2 top-gds
   (the same with ECO_HELD_ROUTE=1 after the first try stopped)
   (the third round: the second round's 7_eco.* renamed 7_eco2.*, then the same options with
    -o build/l1d_top/7_eco2.odb -o build/l1d_top/7_eco2.spef and TOP_ECO_ROUNDS=3)

What top_route_7 showed
-----------------------

A timing session on ``top_route_7``'s final database with its extraction (slow corner) read:

.. code-block:: text

   partition input pins over 150 ps: 633 of 2,028 (over 320 ps: 363); worst 687.6 ps at
       u_part1/in_data[179], 199 um from a BUFx4; most such nets run 150 to 250 um from their driver
   register clock mean (late, slow) 718.7 ps over 5,758 registers
   u_l2_master.u_in_low_gate: 131 registers, late mean 693.7 ps, capture edge of in_data_low[77]
       609.8 ps; the paths these registers launch keep 402.6 ps
   clock_macro_victim_buffer (BUFx8): 364.6 ps at its output, eight macro clock pins at 294 to 309 ps

The partition's timing view gave no limit at its input pins, and its arcs are scalar (written at an
ideal edge), so the top saw none of these edges: flat timing had found an input hold buffer inside
``u_part1`` taking 322.6 ps behind a 443.0 ps edge (setup -75.0 ps).

Second round, whole die (stopped)
---------------------------------

.. code-block:: text

   eco: 368 slew and capacitance misses        (the new limit at the partitions' inputs)
   eco: 633 partition inputs over 150.0 ps
   repair_design: 377 buffers in 366 nets      (wire-load models: no estimated parasitics)
   eco: 5 pins over their slew limit, 270 partition inputs over 150.0 ps
   eco: clock driver clock_macro_victim_buffer from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: 273 nets buffered on routed wires       (one to three BUFx4 each, by reach)
   eco: gate u_l2_master.u_in_low_gate.u_icg, 131 registers: capture slack -23.7 ps,
        launch slack 458.3 ps, latest 700.1 ps; 2 buffers
   setup repair: -0.97 -> +7.8 ps on estimates; hold repair: 94 buffers (-17.2 -> +4.0 ps)
   eco: 1091 cells new, resized or moved, 1949 nets to route again

Routing the whole die again (``eco_held_route`` 0 in the last round, ten threads) gave 15,096
violations after its 0th pass (42 minutes) and 1,118 after the first (40 minutes), and stopped in the
second pass on ``[ERROR DRT-1231] Pin u_victim_buf.g_entry\[0\].address\[4\]$_DFF_P_/D does not have
access point``, 2 hours 15 minutes into the round; its pin access had reported no pin without an
access point (``#stdCellPinNoAp = 0``). The log is kept as
``build/l1d_top_r7/7_eco_whole_die_drt1231.log``. The cause is not found.

Second round, held
------------------

The same repairs (the same figures, as the stage is deterministic), with every other net held:

.. code-block:: text

   held_route: 35532 nets held with 729950 shapes, 1949 nets to route
   detailed route: 1939, 361, 281, 176, 165, 163, 162, 157, 156 violations (38 minutes, ten threads)
                   151 shorts, 2 metal spacing and 3 end-of-line, all on M2
   ECO result      setup -26.12 ps (SS), hold +7.09 ps (SS), -8.37 ps (FF);
                   setup TNS -49.9 ps, hold TNS -329.4 ps; 35,749 cells, 58.52 %
   worst setup     u_part3/dmareq_strb[1] -26.1 ps and [15] -23.7 ps: the strip nets into the
                   partition now carry two BUFx4 each, timed on wire-load models when repaired
   worst hold      u_l2_master.in_data_low[15] -8.37 ps (FF): the data from l2_rdata reaches the
                   registers whose clock gate the round delayed

The shorts are between routed nets and held wires at cells that the round placed under the held
wires. Setup TNS fell from -1,155.5 ps to -49.9 ps, and the L2 master's inbound registers no longer
miss.

Final stage of the second round:

.. code-block:: text

   final      setup -26.12 ps (SS), hold +7.09 ps (SS), -8.37 ps (FF)
   clock: clk registers (slow, ps): 10 % 643.5, mean 675.6, 90 % 721.8, latest 738.6
   clock: u_part0 pin at 442.8 ps, its registers at 681.6 ps (u_part1 666.7, u_part2 665.8,
          u_part3 693.2)

Sign-off of the second round, without drc and the bench checks
--------------------------------------------------------------

``signoff run signoff/l1d_top.toml --only lock,design,size,structure,equiv,gatesim,crossings,placement,
macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals -j 6 --out build/signoff/l1d_top_r8a``. It is no sign-off (``--only``); the bench, coverage
and mutants run in CI on the same RTL.

.. code-block:: text

   PASS  lock, size, placement, structure, crossings, design, grid, equiv, parasitics, corners,
         power, macros, ir, gatesim, exceptions, constrained, sdc, levels (18)
   OPEN  slack       setup -26.1 ps (SS), 2 of 13,792 endpoints, u_dma_slave.wf_head to
                     u_part3/dmareq_strb[1]; hold -8.4 ps (FF), 84 endpoints, u_l2_master.skid_data[15]
                     to in_data_low[15]
   OPEN  clocks      port skew 56.0 ps against 55.6 ps at part_repart_way[1] (731.8 against a mean of
                     675.9 ps), 2 of 1,419 port registers
   OPEN  electrical  5 pins over at SS: eco_slew_2_126003/A 745 ps (the first buffer of a chain),
                     wire21869/A 355.8 ps
   OPEN  routing     Corner_Spacing M2 48, M3 106, M4 1; Lef58EolKeepOut M2 3; Short M2 150
   OPEN  lvs         103 shorts; wells: 1,908 n-wells (the command's count of the partitions' taps)
   ERROR goals       the run left out the bench, so bench_cluster_gbps was not measured
   SIGNOFF FAIL l1d_top (not signed off): 18 passed; failed: goals;
                     open: routing, lvs, slack, clocks, electrical

Against ``top_route_7``'s partial run, setup TNS went from -1,155 to -50 ps and the L2 master's inbound
registers pass; the held routing of about four times as many nets left ten times as many shorts, and
hold at the fast corner moved to the delayed registers.

Third round, held, nets over new cells routed again
---------------------------------------------------

The second round's databases were renamed ``7_eco2`` and the third round repaired them with the
held routing of commit ``a58debb``, which also routes again every held net with a wire on M1, V1 or M2
over a cell that the round placed, and a hold margin of 10 ps:

.. code-block:: text

   eco: 256 nets with a violation left by detailed routing
   eco: 5 slew and capacitance misses; 203 partition inputs over 150.0 ps
   repair_design: 2 buffers in 5 nets
   eco: 206 nets buffered on routed wires
   eco: register clock mean 721.0 ps (slow, late) over 5758 registers; no clock gate delayed
   setup repair: -26.1 ps -> +1.3 ps on estimates (1 resized, 2 cloned)
   hold repair: 424 hold buffers (-8.37 -> +6.0 ps on estimates)
   eco: 641 cells new, resized or moved, 1523 nets to route again
   held_route: 35680 nets held with 722453 shapes, 2442 nets to route, 919 of them for a wire
               over a new or moved cell
   detailed route: 3233, 407, 269, 21, 8, 6, 5, 5, 0 violations

Routing ended clean. Final stage:

.. code-block:: text

   final      setup -6.21 ps (SS), hold +10.55 ps (SS), +5.78 ps (FF); setup TNS -13.2 ps,
              hold TNS 0
   clock: clk registers (slow, ps): 10 % 645.7, mean 677.4, 90 % 723.4, latest 740.5
   clock: u_part0 pin at 444.5 ps, its registers at 683.3 ps (u_part1 668.2, u_part2 667.6,
          u_part3 692.5)

Flat timing of the second round
-------------------------------

``make flat-timing FLAT_TOP_DIR=build/signoff/l1d_top_r8a`` (both final netlists, each partition copy
with its parasitics): FAIL, setup -67.0 ps at SS in func, hold -9.9 ps at FF (-75.0 and -10.0 ps on
``top_route_7``). The worst path is the same kind: ``u_dma_slave.wf_head`` through the DMA slave's
strobe logic and the strip into ``u_part3``'s ``u_dma_port.s2_strb[15]``, where the partition's two
input hold buffers (HB4xp67) take 133.4 and 90.4 ps behind a 48.6 ps edge. The edge is now short; the
gap between the partition's view and its netlist on that path is not explained.

Sign-off of the third round, without drc and the bench checks
-------------------------------------------------------------

The same ``--only`` list, ``-j 8 --out build/signoff/l1d_top_r8``:

.. code-block:: text

   PASS  lock, size, placement, structure, design, crossings, equiv, grid, parasitics, corners,
         macros, power, gatesim, ir, exceptions, constrained, sdc, levels (18)
   OPEN  slack       setup -6.2 ps (SS), 3 of 13,792 endpoints (10.7 ps in all), u_dma_slave.wf_head
                     to u_part3/dmareq_strb[15]; hold passes at every corner and mode
   OPEN  clocks      port skew 56.0 ps against 55.6 ps at part_repart_way[1] (733.7 against a mean of
                     677.7 ps), 2 of 1,419 port registers
   OPEN  electrical  2 pins over at SS: eco_slew_1_126717/A 691.9 ps (a BUFx4 on net19894, 57 um from
                     its BUFx12 driver), u_victim_buf.victim_data[79]$_DFF_P_/D 322.1 ps
   OPEN  routing     Corner_Spacing M2 91, M3 269, M4 2; no short, no end-of-line error
   OPEN  lvs         shorts pass; wells: 1,908 n-wells (the command's count of the partitions' taps)
   ERROR goals       the run left out the bench, so bench_cluster_gbps was not measured
   SIGNOFF FAIL l1d_top (not signed off): 18 passed; failed: goals;
                     open: routing, lvs, slack, clocks, electrical

Routing again the nets with a wire over a new cell removed every short (150 after the second round), and
the router's own check ended at 0; the corner-spacing errors against held wires, which the router does
not test, grew with the number of nets routed round held wiring (74 in ``top_route_7``, 155 after the
second round, 362 after the third). A separate ``signoff run signoff/l1d_top.toml --only drc -j 4 --out
build/signoff/l1d_top_r8_drc`` was started beside it and had not finished when this record was written.

``make check-targets`` passes (top spares 3.08 % of cell area, farthest cell 7.0 um from a group), and
``make check-ir-total IR_TOP_REPORT=build/signoff/l1d_top_r8/report.json`` passes (VDD 0.464 + 1.264 =
1.728 %, VSS 0.416 + 0.850 = 1.266 %). ``make flat-timing FLAT_TOP_DIR=build/signoff/l1d_top_r8``
fails: setup -50.4 ps at SS on the same strobe path into ``u_part3`` (hold buffers 135.1 and 90.5 ps),
hold -10.1 ps at FF at the top's ``status_parity_set[1]``, fed from a partition output.

DRC of the third round
----------------------

``signoff run signoff/l1d_top.toml --only drc -j 6 --out build/signoff/l1d_top_r8_drc`` (run again in
full after the first try was stopped; 3,727 s). The deck ran on 295 of the die's 1,472 windows, which
the command draws at random:

.. code-block:: text

   FAIL  drc    M2.S.6  87 'Min. corner-to-corner spacing between two M2 : 20nm'
                M3.S.6 244 'Min. corner-to-corner spacing between two M3 : 20nm'
                M4.W.3 206 'M4 vertical width may not be an even integer multiple of its minimum width'
         gds/wires and gds/cells pass

The M2.S.6 and M3.S.6 markers are the routing check's corner-spacing errors. The M4.W.3 markers lie in
``u_part0`` (80 to 100 um, 400 to 410 um) and ``u_part3`` (210 to 260 um, 40 to 60 um), both at the
partition's local (62 to 88 um, 86 to 87 um): they are the partition's power-grid vias
``via4_5_216_96_2_1_250_58`` from the tag macros' M5 straps to their M4 supply bars, whose M4 box is
96 nm tall, four times the minimum width. The partition has 800 of them. The partition's own sign-off
(``l1d_part_route_9``) ran its deck on 39 of its 195 windows and drew none of them, so it passed.

Corner-spacing repair of the third round (top_route_8b)
-------------------------------------------------------

The corner-spacing stage of commit ``02b8610`` (``flow/common/corner_stage.tcl``, here run round by
round on ``7_eco`` with the rounds' first version of the choices, the second net's line end first and
then the first's, 4 nm past the other), then the final stage and the GDS in ``build/l1d_top_r8b``:

.. code-block:: text

   round 1   815 markers of the router's checker: Corner Spacing 404, Lef58EolKeepOut 299,
             Metal Spacing 69, Lef58SpacingEndOfLine 31, Min Width 12
   round 2   403 patches: 380 kept, 23 changed (the marker stayed, or a new marker came within 40 nm)
   round 3   403 patches: 399 kept, 4 dropped (no choice repaired them)
   round 4   399 patches, 416 markers: Corner Spacing 5, the others as in round 1; done
   final     setup -6.21 ps (SS), hold +10.55 ps (SS), +5.78 ps (FF), as before the repair

The markers other than corner spacing are each on one net and are the router's checker's own; the
sign-off routing check does not list them. ``signoff run build/signoff_cfg/l1d_top_r8b.toml --only routing
-j 2 --out build/signoff/l1d_top_r8b_routing`` (the sign-off configuration with the files of
``build/l1d_top_r8b``): ``PASS routing 6 of 6 items passed``, against 362 corner-spacing errors before
the repair.

The flat timing gap
-------------------

Timed alone on ``l1d_part_route_9``'s final database at the slow corner, with the partition's own
constraints, ``dmareq_strb[15]``'s falling input to ``u_dma_port.s2_strb[15]`` has a slack of 348.9 ps
without derates from an ideal edge, 324.3 ps with the constraints' derates (0.95 early, 1.05 late) and
302.3 ps with derates and an 80 ps edge at the pin. The view's setup value, 29.1 ps, is the nominal
path: 251.2 ps of data less 240.3 ps of clock plus 18.2 ps of setup. The top derates the view's output
arcs as cell delays but not its checks, so the view was 24.6 ps short from the derates and 22 ps from the
edge, the 44 ps between the top's -6.2 ps and flat timing's -50.4 ps. The views of commit ``9bfe24d``
carry each check as a table over the pin's edge, with the derates.
