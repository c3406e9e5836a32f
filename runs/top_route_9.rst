top_route_9: the whole top from a clean build folder, in one make signoff
=========================================================================

This run is the top's half of ``make signoff``, started at commit ``398df21`` from an empty build folder
(the commits made while it ran changed none of its stages' inputs), beside
``l1d_part_route_10`` (the partition with the tag macros' new supply vias), and the project's own
checks after it:

.. code-block:: text

   make signoff > build/signoff_all.log
   START: signoff-build  2026-12-22T17:51:01Z   (partition and top to GDS, partition sign-off)
   START: signoff-top    2026-12-22T20:15:20Z   (signoff run signoff/l1d_top.toml -j 8)
   START: signoff-checks 2026-12-22T20:46:50Z   (scan-sim, reset-sim, flat-timing, check-targets,
                                                  check-ir-total)
   END:   signoff-checks 2026-12-22T20:55:13Z

The whole ``make signoff`` took 3 hours 4 minutes on this machine (15 cores), within one working
session. It ended with ``MISS: signoff-build`` (the partition's ``clocks`` and ``record``),
``MISS: signoff-top`` and ``MISS: flat-timing``.

Stages
------

.. code-block:: text

   stage              ended      notes
   placement          18:02:17   against the placed partition's views
   clock tree         18:15:01
   global route       18:20:24   no overflow
   detailed route     19:26:44   12,844 2,018 1,466 51 8 8 0 violations (66 minutes, 8 threads)
   ECO round 1        19:48:52   1,442 cells new, resized or moved; 4,097 nets routed round 35,223 held
                                 (33 violations left); setup -59.5 ps, TNS -583.9 ps
   ECO round 2        20:01:39   169 cells, 764 nets routed round 38,706 held (3 left);
                                 setup -27.0 ps, TNS -56.8 ps, hold +9.9 (SS) / +10.1 ps (FF)
   corner repair      20:14:07   507 patches
   final              20:14:19   37,738 cells, 58.69 %
   clock: clk registers (slow, ps): 10 % 644.6, mean 679.1, 90 % 709.1, latest 734.7
   clock: u_part0 pin at 437.6 ps, its registers at 681.5 ps (u_part1 664.3, u_part2 664.6,
          u_part3 699.1)

The first ECO round found 277 slew and capacitance misses, 479 partition inputs over 150 ps and 42
ports meeting logic with no buffer; it buffered 361 nets on their routed wires, put 14 clock
repeaters on long branches, sized the victim buffer's macro clock driver to BUFx12 and delayed the L2
master's inbound clock gate by one buffer (capture slack -9.2 ps).

Sign-off
--------

**SIGNOFF FAIL l1d_top: 22 passed; failed: drc, levels, record; open: routing, lvs, slack, clocks,
electrical.**

.. code-block:: text

   drc        258 rules, 0 violations; fails only on its row in signoff/pending, which has nothing
              left to cover: the 206 M4.W.3 markers at the tag macros' supply vias (top_route_8) and the
              corner-spacing markers are gone
   routing    Lef58EolKeepOut M2 3, net21890 and out_data[705] at (45.25, 152.62) um; 0 shorts, 0 opens
   slack      setup -27.0 ps at SS, u_victim_buf.head[0] to u_cfg.wb_log[28], 7 of 13,792 endpoints,
              TNS -56.8 ps; hold +9.9 ps
   clocks     port skew 105.7 ps at SS: port_rst_n[0] at 573.7 ps against a mean of 679.3 ps, a reset
              register on the trunk net clock_split_1 (1 of 1,420); clock slew 69.8 ps at TT at
              u_victim_buf.victim_data[35], on the victim buffer's gated leaf (17 pins, one BUFx12)
   electrical 2 pins over 320 ps: eco_slew_1_230563/A 513.4 ps, eco_slew_82_230651/A 442.5 ps at SS
   lvs        wells: 1,916 n-wells reach no tap (tried again on this run: the command takes as taps only
              the masters that the top's own database places); shorts and opens pass
   ir         VDD 1.265 %, VSS 0.994 % (at most 2.0): pass
   levels     the partition's report says FAIL (l1d_part_route_10)
   record     the figures moved from those in runs/signoff.csv (setup -241.4 to -27.0 ps, hold -129.7
              to +9.9 ps); no run of the top has been recorded since

The project's checks: ``scan-sim`` (12 chains of the top, the partition's) and ``reset-sim`` pass;
``check-targets`` and ``check-ir-total`` pass (VDD 0.455 + 1.265 = 1.720 %, VSS 0.409 + 0.994 =
1.403 %); ``flat-timing`` fails at SS in func on the top's own path (-27.0 ps), while across the
partition boundary it keeps +4.3 ps of setup and +56.8 ps of hold at SS (+22.7 ps of hold at FF). On
``top_route_8`` the boundary had missed by 50.4 ps.

What this run decides
---------------------

- The partition's grid fix clears the top's M4.W.3 markers, and the corner-spacing repair stage leaves
  the deck clean: ``drc`` passes at the top for the first time.
- Two ECO rounds leave -27.0 ps; ``top_route_8`` took -26.1 ps to -6.2 ps with a third round. The top
  now runs three rounds by default.
- The top's reset register ``port_rst_n[0]`` is a port register on a trunk net, 105.7 ps early. The
  ECO moved only late registers; it now moves an early one to another leaf as well, and puts clock
  buffers ahead of one that has no leaf near (``top_route_9b``).
