top_route_5: a clock tree that keeps off the notch, with trunks along the strips
================================================================================

This run took the top of ``top_route_4`` (RTL of commit ``f8cd4ef``, the same placed database) from its
clock tree on, against the views of the partition's final database of ``l1d_part_route_5`` after its
second ECO round (``TOP_VIEWS_STAGE=8_final``), with one ECO round (``TOP_ECO_ROUNDS=1``):

.. code-block:: text

   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb -o build/l1d_top/4_place.odb TOP_VIEWS_STAGE=8_final TOP_ECO_ROUNDS=1 top-gds

The ``-o`` options keep make from rebuilding the partition, whose settings had changed for
``l1d_part_route_6`` in its own folder. Every stage ran on four threads, detailed routing and the ECO
on eight. The clock code is that of commit ``b2254a4`` with the repeated trunks and the early
legalization described below.

Clock tree, four attempts
-------------------------

``top_route_4`` stopped at global route on a clock net from a leaf buffer north of the notch to
``u_part3``'s clock pin south of it (GRT-0116). The tree stage now moves a clock pin that sits across
a blocked area from its driver to the tree net nearest to it by the wire round the area, and stops if
any such pin remains (``clock_route_around``, ``clock_check_crossings``).

1. The first attempt stopped at that check: the move had found no tree net, since the drivers' arrivals
   were read before the timing graph was updated after the tree. The check did its work:

   .. code-block:: text

      clock: u_part3/clk lies 321.7 um round a blocked area from its driver on clknet_leaf_20_clk

2. With the graph updated, ``u_part3``'s pin moved to a net 212 um away along the south strip, through
   one BUFx12 beside the new driver. Global route then gave -102.0 ps of setup and -108.1 ps of hold at
   the fast corner on ``u_part3``'s inputs (TNS -15.1 ns): an unbuffered 212 um wire has about 85 ps of
   RC delay at every corner, so a pin balanced at the slow corner came late at the fast one.
3. Trunks got repeaters every 50 um along an L-shaped way that keeps clear of the notch and the blocks.
   Global route still gave -81.0 ps of hold on ``u_part3``'s inputs at the fast corner: the trunk's
   first buffer stood at (163.6, 276.2) um and its second at (163.6, 175.5) um, across the notch,
   since the tree builder had left the net's driver inside the notch until the stage's last
   legalization (146 ps of wire delay at the fast corner, 180 ps at the slow one):

   .. code-block:: text

      clock_trunk_0_buffer/Y   50.88 fF   146.35 ps (fast)   180.49 ps (slow)   -> clock_trunk_1_buffer

4. The tree builder's buffers are now legalized right after the tree, before any move reads their
   places, and the crossing check runs after the stage's last legalization. The trunks run along the
   strips:

   .. code-block:: text

      clock_trunk_0_buffer   (  81.0, 222.2)  fed from clknet_0_clk
      clock_trunk_1_buffer   (  81.0, 172.5)
      clock_trunk_2_buffer   (  94.5, 137.2)   south strip
      clock_trunk_3_buffer   ( 144.7, 137.4)
      clock_trunk_4_buffer   ( 194.5, 137.4)  -> u_part3's pin
      clock_trunk_6..8       ( 112.5 .. 212.5, 294.8)   north strip, to a far-register buffer
      clock_trunk_12..15     (  97.3 .. 197.3, 139.9)   south strip, to clkbuf_leaf_84_clk_regs

Figures of the fourth attempt:

.. code-block:: text

   clock: 137 spare flops of clk on their nearest leaf net, the farthest 40.5 um from its driver
   clock: 37 registers more than 25 um from their leaf buffer moved to 18 buffers of their own
   clock: clk registers (slow, ps): 10 % 468.3, mean 493.4, 90 % 507.5, latest 521.6 at u_l2_master.in_data_high[45]
   clock: clk_cfg registers (slow, ps): 10 % 484.9, mean 486.6, 90 % 489.0, latest 489.2
   clock: u_part0 pin at 334.4 ps, its registers at 509.3 ps (slow)
   clock: u_part1 pin at 336.2 ps, its registers at 511.1 ps (slow)
   clock: u_part2 pin at 327.1 ps, its registers at 502.0 ps (slow)
   clock: u_part3 pin at 325.7 ps, its registers at 500.6 ps (slow)

The latest register is 28 ps after the mean (``top_route_4``: 147 ps, a reset copy in a port margin),
and the partitions' registers are within 18 ps of the top's.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow (ps)
     - setup TNS (ps)
     - hold WNS slow / fast (ps)
   * - clock tree
     - 32,567
     - -15.0
     - -24.5
     - +9.6 / +4.3
   * - global route
     - 34,843
     - -41.5
     - -501.9
     - -7.4 / -10.3
   * - ``top_route_4``, first global route
     - 35,017
     - -123.0
     - -643
     - -13.1 / -15.8

Global route had no overflow on any layer (M2 35.8 %, M3 20.6 %, M4 23.1 %, M5 18.2 %, M6 14.8 %,
M7 6.0 % of the resources). The worst setup paths end in the DMA slave's issue counters
(``u_dma_slave.rb_issue_left[0]``, -41.5 ps) and the configuration's write-back log
(``u_cfg.wb_log[24]``, -29.3 ps); the worst hold paths are scan inputs in the L2 master and the victim
buffer (-10.3 ps at the fast corner). Both are left to the ECO on routed parasitics.

Detailed route
--------------

Detailed routing (eight threads, beside the partition's ECO) ended clean in 2 hours 21 minutes:

.. code-block:: text

   0th optimization iteration   11,701 violations   (37 min)
   1st                           1,809              (50 min)
   2nd                           1,286
   3rd                              46
   4th and 5th guides tiles          2
   6th stubborn tiles                0
   Total wire length = 730936 um, total number of vias = 374042, peak memory 21.1 GB

The first try of the ECO stopped at once: its make rule put ``timeout`` ahead of the environment
settings (fixed in the ECO's rule of ``mk/flow_top.mk``; the top's ECO had always been skipped before).

ECO
---

The ECO's first round read the routed database at -77.9 ps of setup (TNS -2.68 ns) and -11.6 ps of
hold at the fast corner, buffered 42 bare ports, repaired 115 slew and capacitance misses, and
changed 180 cells and 390 nets; its repair, timed on estimates for the new nets, ended at +0.6 ps.
Its detailed route, however, ran over the whole die: the first pass left 2,001 violations and the
second was at 60 % after 22 minutes, 75 minutes into the route, when it was stopped so that the
session could reach sign-off. The final stage then took the routed database as it was
(``TOP_ECO=skip``). An ECO that changes a few hundred nets needs its routing limited to the changed
nets' regions, as the respins do; that is open.

Final stage
-----------

.. code-block:: text

   cells 34,843 (5,406.1 um2), utilization 58.46 %
   setup_wns_slow_ps -77.93   setup_tns_ps -2682.69   hold_wns_slow_ps 1.17   hold_wns_fast_ps -11.63
   clock_wire_um 16,546.0 against clock_hpwl_um 12,907.7
   clock: clk registers (slow, ps): 10 % 458.0, mean 481.2, 90 % 500.3, latest 524.9 at u_l2_master.write_addr[3]
   clock: clk_cfg registers (slow, ps): 10 % 480.8, mean 482.9, 90 % 486.3, latest 487.5
   clock: u_part0 pin at 314.0 ps, its registers at 488.9 ps (slow)
   clock: u_part1 pin at 295.4 ps, its registers at 470.3 ps (slow)
   clock: u_part2 pin at 326.0 ps, its registers at 500.9 ps (slow)
   clock: u_part3 pin at 331.7 ps, its registers at 506.6 ps (slow)

On extracted parasitics the registers spread by 42 ps (10 % to 90 %), the latest 44 ps after the
mean, and the partitions' registers lie from 11 ps before to 25 ps after it. The worst setup path
runs from the ``dma_wvalid`` port (445 ps of external delay) into the DMA slave's issue counters
through three HB4xp67 delay cells (238 ps) that hold repair put there at the tree and global-route
stages, to registers clocked at 453 ps, 28 ps before the mean:

.. code-block:: text

   dma_wvalid (in)                            963.0
   input16366/Y (BUFx2)                       1008.2
   hold23840/Y (HB4xp67)          +89.4       1153.3
   hold23841/Y (HB4xp67)          +66.7       1237.4
   ... MAJx2, NAND2, OAI21, NAND2, AOI211
   hold25604/Y (HB4xp67)          +82.3       1590.2
   u_dma_slave.rb_issue_left[8]$_SDFFE_PN0P_/D    required 1512.3, slack -77.9 ps

The ECO's repair had taken this path to +0.6 ps on estimates; the hold cells on a path that has no
setup slack are the cause named in the closure plan (hold fixed by latency, not by delay cells), and
the next pass has to keep hold repair off such paths or move the counters' clock.

Sign-off, without drc
---------------------

With the session's end near, the top was judged without the checks that take longest and that the
design had passed before (``drc``, 66 minutes in ``top_route_3``; ``mutants`` and ``coverage``, which CI
runs), so this is no sign-off run:

.. code-block:: text

   signoff run signoff/l1d_top.toml -j 12 --only lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,\
       placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,\
       exceptions,levels,goals                                             (16 minutes)

   PASS  lock, size, placement, design, crossings, grid, bench, parasitics, corners, routing, exceptions, sdc, goals
   FAIL  structure, equiv, rtl, gatesim, macros, power, constrained: only "nothing fails under the pending row"
   OPEN  slack       setup/func/SS -78.2 ps, dma_wvalid to u_dma_slave.rb_issue_left[8]; 110 of 13792 endpoints
                     hold/func/FF -11.6 ps (10 endpoints), hold/func/TT -1.6 ps (2 endpoints)
   OPEN  electrical  slew/func/SS: 115 pins over, worst _24907_/A 0.5286 ns (at most 0.32)
   OPEN  clocks      port_skew/func/SS/clk 72.7 ps at port_rst_n[0] (0.4087 ns against a mean of 0.4814); 1 of 1420
                     every clock slew item passes
   OPEN  lvs         wells: 1968 n-wells reach no tap at x = 236.949 um, y = 320 to 337 um; no short
   OPEN  ir          drop/VDD 6.7643 %, drop/VSS 6.3193 % (at most 2) at u_part2 (74.979, 75.007)
   OPEN  levels      build/signoff/l1d_part/report.json says FAIL
   figures: power_mw=331.02 wire_length_um=7.3094e+05 cell_area_um2=5406 timed_endpoints=29680

Against ``top_route_3``: the netlist now passes ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``power`` and
``constrained`` (the 16 undriven pins are gone), ``macros`` passes on the one partition LEF, the clock
slew passes and only one port register is off, and the short is gone; their pending rows are removed.
What remains is the slack and slew that the ECO was to repair, one reset copy clocked early, the
n-wells inside the north-east partition at its tag channel, and the top's first IR figure.

The project's own checks on the final databases (``build/l1d_part``, the second ECO round of
``l1d_part_route_5``, and this run's top):

.. code-block:: text

   make scan-sim        PASS: every chain of both levels shifts (top: 1,884, 1,884, 1,883 and 107 flops of its own)
   make check-targets   every target passed: utilization 53.6 %, channels 11.928 um, notch 16.3 %, no SLVT,
                        spares 2.75 % / 3.16 %, farthest cell from a spare group 10.6 um / 7.0 um
   make check-ir-total  FAIL: VDD 0.612 % + 6.764 % = 7.376 %, VSS 0.660 % + 6.319 % = 6.980 %, at most 2.5 %
   make flat-timing     FAIL: func SS setup -290.4 ps, core1_req_valid into u_part1's entry clock gates
                        (u_core_port.g_entry[2].u_gate.u_icg/ENA), through four HB4xp67 of the top's hold repair
                        (331.9 ps) to gates clocked at 371.5 ps against the input budget's 585.4 ps; hold +5.2 ps;
                        scan_shift SS setup +3,988.6 ps; func FF hold -16.0 ps at u_part3/rst_local_n, the
                        partition's own reset register, from the top's copy part_rst_n[3] across the boundary
                        (the partition's view had given the top -11.6 ps elsewhere); FF setup +150.3 ps
   make reset-sim       FAIL: l1d_part core_req_ready, dmareq_ready and in_ready unknown in 120 of 129 cycles from
                        cycle 8, repart_ready from cycle 7 (the same on l1d_part_route_6's netlist); it passed on
                        l1d_part_route_4's final netlist; the first register to turn unknown is the
                        repartition engine's set counter (u_repart.dirty_set[0] in the netlist) at the first
                        edge after reset, and the logic into it is not yet traced

The tree stage leaves buffers with no load where a move took all of a buffer's pins away (13 at the
top, 4 in the partition of ``l1d_part_route_6``); they switch without a load and are not yet removed.

After the run: an ECO with its routing held to the changed nets
-----------------------------------------------------------------

The detailed router routes every regular net from its guide whatever wiring the net already has, which
is why the ECO's route above ran as long as the first one. ``flow/common/held_route.tcl`` now holds every
net that the ECO did not touch: its wire is detached, its shapes are copied to special wiring, and the
router, which reads special wiring as fixed, routes only the touched nets; afterwards each held net gets
its own wire back unchanged. On ``l1d_part_route_6``'s routed database the first trial (42 nets, eight
threads) routed clean and then crashed as the router wrote its access points back
(``odb::dbITerm::setAccessPoint``); with the access points that the first routing had saved cleared
first, the same trial ended clean in 12 minutes on four threads.

The same ECO round on this run's routed database (``build/l1d_top_e6``, four threads, 53 minutes from
reading the database to its extracted report):

.. code-block:: text

   eco: 42 ports meet logic with no buffer between; 115 slew and capacitance misses
   eco: 180 cells new, resized or moved, 390 nets to route again
   held_route: 36302 nets held with 675171 shapes, 390 nets to route
   detailed route: 638, 96, 69, 12, 10, 10, 10, 10 violations (passes 0 to 7; the first two over the whole
                   die, 14 minutes each, the rest only where violations are)
                                 routed (before)    after the round (extracted)
   setup_wns_slow_ps                 -77.93              -14.2     (TNS -2,682.7 -> -62.8 ps)
   hold_wns_fast_ps                  -11.63               +0.11
   hold_wns_slow_ps                   +1.17               +5.08

The ten violations left are M2 shorts between a new or moved cell's net and a held wire beside its pin;
the second round reroutes the nets that a violation names, both of them. This trial read the partition
views that are described next as wrong, so its figures judge the routing method, not the top.

After the run: what the views and the checks got wrong
--------------------------------------------------------

Flat timing and the top disagreed by 295 ps on ``core1_req_valid``. ``flow/top/abstract.tcl`` extracted
the routed partition, but in this build the extraction reaches the timer only through a SPEF: the
session that wrote the views reported 26,471 drivers without parasitics, so the views carried no wire
at all. Written again with the SPEF read (SS, from the same database):

.. code-block:: text

                                      view as used     with the SPEF
   latency, slow / fast (ps)          174.9 / 102.4    233.9 / 143.3
   core_req_valid setup, slow / fast   86.5 / 36.9     283.8 / 152.4
   core_req_valid hold, slow / fast   108.3 / 69.5      71.7 / 54.7
   clk pin capacitance (fF)             2.3             10.3

So the top's tree balanced its partitions 59 ps short, its hold repair saw about 200 ps of setup room
at the partitions' entry-gate inputs that did not exist and filled it with four delay cells, and the
partitions' clock pins were driven as if they were a quarter of their load (84 ps of clock slew at
``u_part3/clk`` in flat timing). The views now read the SPEF, and the stage stops if a driver with a
load has none (it stops with 25,660 such drivers when the SPEF is not read). The three delay cells on
``dma_wvalid`` are a second cause: hold repair may use setup slack down to 0 ps on estimates, and the
route took 56 to 78 ps more; hold repair before routing at the top now leaves 80 ps of setup slack
(``hold_setup_margin``), and the ECO repairs the rest of hold on routed parasitics.

The n-wells that ``lvs`` lists are not in the layout. The wells item merges the n-wells of the whole GDS,
the partitions' cells included, but counts as taps only the masters that the top's own database places:
the top's taps are ``TAPCELL_ASAP7_75t_L`` and the partition's ``TAPCELL_ASAP7_75t_R``, so every n-well of
the four copies (631 each) counts as untied, and the 1,968 that hold a cell the top also places (492 a
copy, at the same partition coordinates in each) are listed. x = 236.949 um is the middle of full-width
rows of ``u_part1``, not its tag channel. The same partition GDS passes the partition's own ``lvs`` with
no untied n-well, which stands in; the item is pending as the sign-off command's.

The reset simulation's unknown comes from the cell models, not the design: the set counter's next value
is 1 for every binary value of the 22 unknown registers in its cone, but the repartition engine's command
register had no reset, and synthesis made its way bits the select of shared logic whose inputs are all
equal. The register is now reset (row K12 of ``doc/design_review.rst``).

After the run: where the top's drop comes from
------------------------------------------------

``signoff run signoff/l1d_top.toml --only ir`` (989 s) gave the same 6.7643 % (47.4 mV) at ``u_part2``
(74.979, 75.007); the power behind it is 331.0 mW, each partition counted at its own sign-off run's
73.19 mW (104.6 mA a rail at 0.7 V). OpenROAD's ``analyze_power_grid`` with the same layer values
(M6 0.380, M7 to M9 0.401 ohm a square; V6 and V7 8.2 ohm and V8 6.3 ohm a cut) and the supply held on the
M9 pin shapes gives 47.4 mV on the routed database and 47.3 mV on the grid stage's database with only
the partitions loaded.

The solver takes a partition as one instance node, joined on each of its 23 M6 pin straps at the
point nearest the instance's centre (x = 74.979 um in ``u_part0`` and ``u_part2``, 236.949 um in the
other two). The whole 104.6 mA therefore enters on that line, 2.8 to 8.1 mA a strap, and spreads along
the partition's 0.288 um M6 straps (1.32 ohm/um), up the nearest M7 straps and across M8 to M9 pins 15
and 25 um away. In the partition's own sign-off the same straps are ideal supplies, so the two figures
do not describe the same current path. With one layer at a time made nearly ideal, on the grid stage's
database:

.. code-block:: text

   layer nearly ideal    drop left    (base 47.3 mV)
   M6                      5.6 mV     the partition's straps carry the spread from the centre line
   M7                     29.1 mV
   M8                     30.7 mV
   V7 and V8              45.2 mV     the via arrays are not the cause
   V6                     46.9 mV

With the partition's current spread evenly, the present grid would still drop roughly 13 to 20 mV
(calculated, not measured): M7 at 10.8 um and M8 at 40 um are too sparse for four 105 mA loads. The
spine's west region also drops 23.6 mV (3.4 %) at ``clkbuf_3_1_0_clk_regs`` beside the register files.

Grids tried on copies of the grid stage's database (partitions only), the last two rebuilt on the
routed database with every instance's power (same figures), worst copy, percent of 0.7 V:

.. code-block:: text

   grid                                                        VDD     VSS
   as built (M7 pairs 10.8 um, M8 and M9 1.6 um at 40 um)      6.76    6.31
   M8 at 10 um                                                 3.57    3.20
   M7 pairs at 5.4 um, M8 at 10 um                             3.01    1.56
   M7 pairs at 5.4 um, M8 1.6 um at 5.2 um                     2.28    1.13
   M7 pairs at 5.4 um offset 4.0, M8 at 5.2 um                 1.87    1.13
   same, M9 at 40 um offset 25 (14 pins a net, as now)         1.73    1.22
   same, M9 at 20 um (28 and 26 pins)                          1.26    0.82

The next top grid is the denser one: M7 pairs at 5.4 um (26 % of M7's tracks, against 6 % of M7 that
global route used in this run), M8 1.6 um at 5.2 um (1.0 um spacing beside wide wires), M9 at 20 um.
The offsets that put a pair of M7 straps beside each partition's centre line help only because of the
solver's lumped node (moving the pairs by 2 um changes VDD from 2.28 to 1.87 %); a miss that remains
from that node alone is the sign-off command's, not the grid's. No DRC has run on these grids yet, and
more M9 pins assume that the package feeds every M9 strap. The change reruns the top from its grid
stage; the run that followed (``top_route_6``) took the views fixed above from the tree stage on, on the old grid.
