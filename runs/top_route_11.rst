top_route_11: make signoff from an empty build folder, early port registers delayed before the last round
===========================================================================================================

One ``make signoff`` ran from an empty build folder on this machine (15 cores), started at commit
``de3e43e``. Before the top's sign-off began, its checkout moved to commit ``52e7dde``: the commits
between add the n-well taps check, the respin targets and the top's renewed sign-off record, and change
no input of any stage, so every database is the one that ``52e7dde`` builds (the stages rerun only when
the content of an input changes). The partition's databases of this run equal those of
``l1d_part_route_10b`` byte for byte (``7_route.odb``, ``8_final.odb``, ``8_final.def``), and the top's
``7_route.odb`` equals ``top_route_9``'s, so the run differs from ``top_route_10`` only in the top's ECO
rounds.

The change
----------

``top_route_10``'s last round left ``port_rst_n[0]`` at 622.8 ps against a mean of 678.9 ps (56.3 ps at
sign-off, at most 55.55 ps): it had no leaf within 20 um, and the hold slack at its data input from the
reset port (17.1 ps at FF, read on ``7_eco3`` of that run with its extraction) left no room for a clock
buffer, though that input had 264.5 ps of setup slack. Eight more early port registers stayed for the
same reason. In a round that another round follows, an early port register is now delayed as far as the
setup slack of the paths that it launches allows, and the same round's hold repair mends its inputs
(``flow/common/eco.tcl``, ``eco_port_late_registers``); the last round keeps the bound by hold.

ECO rounds
----------

Each round's figures are from its own extraction (ps, setup at SS, hold at FF):

.. code-block:: text

   round 1   361 nets buffered on routed wires, 14 clock buffers on long branches, 28 port registers
             moved or delayed (port_rst_n[0] by four clock buffers, from 572.6 ps against a mean of
             675.5 ps), 3 registers moved or leaves split for their clock edge, 14 registers moved to
             later leaves, 345 delay cells made buffers; 1,507 cells, 2,640 nets
             setup -55.4 ps (TNS -563.8 ps), hold -21.3 ps
   round 2   93 nets buffered, 11 port registers moved or delayed, 12 registers moved to later leaves;
             212 cells, 456 nets
             setup -0.6 ps, hold -33.6 ps
   round 3   2 port registers moved (the last two more than 47 ps from the mean), 3 registers moved
             to later leaves, 6 delay cells made buffers, hold repair; 53 cells, 109 nets
             setup +8.2 ps (TNS 0), hold +10.1 ps
   round 4   no miss and no violation, nothing to repair
   final     37,879 cells, 5,753.3 um2 of cells
             clk registers (slow, ps): 10 % 644.9, mean 679.1, 90 % 708.8, latest 734.8
             clock wire 18,073.0 um against a half-perimeter of 14,431.8 um
             partition pins (slow): u_part0 438.2 ps, u_part1 419.1, u_part2 420.8, u_part3 457.2;
             their registers at 681.9, 662.8, 664.5 and 700.9 ps

Round 1 of this run was also run alone beforehand in a second checkout on the same routed database
(``make -o ... build/l1d_top/7_eco1.odb``, eight threads); its report equals this run's.

Sign-off
--------

``make signoff`` (``signoff run`` at eight jobs), partition first:

.. code-block:: text

   l1d_part  SIGNOFF PASS: 29 passed (setup +9.8 ps, hold +3.6 ps, as l1d_part_route_10b)
   l1d_top   SIGNOFF FAIL: 27 passed; failed: clocks, record; open: lvs
             clocks   every item passes: port skew 54.6 ps at SS (at most 55.55 ps, at
                      u_dma_slave.rb_addr[6], 624.7 ps against a mean of 679.4 ps), 40.4 ps at TT,
                      32.8 ps at FF; clock slew 52.7 ps at TT (at most 60 ps, spare_95_flop0/CLK);
                      the check failed only on its pending row, which nothing failed under
             record   power_mw was not yet in runs/signoff.csv
             lvs      the command's wells item, 1,916 n-wells (its tool: row)
             slack    setup +6.4 ps at SS, hold +9.9 ps (FF)
             routing and drc pass (0 violations); power 332.4 mW; ir, levels and goals pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_10``
     - ``top_route_11``
   * - setup WNS, SS (ps, sign-off)
     - +6.0
     - +6.4
   * - hold WNS (ps, sign-off)
     - +9.7
     - +9.9
   * - port skew at SS (ps, at most 55.55)
     - 56.3
     - 54.6
   * - clock slew at TT (ps, at most 60)
     - 50.3
     - 52.7
   * - cells at the final stage
     - 37,816
     - 37,879
   * - wire length (um)
     - 737,425
     - 737,553

Times
-----

``make signoff`` from 05:40 to 08:44 UTC for both levels to GDS with the partition's sign-off beside the
top's routing (3 hours 4 minutes), the top's sign-off 35 minutes, then the project's checks. The
machine also ran, beside it, the first round alone, two sign-off record runs on ``top_route_10`` and
respin (a) on this run's partition.
