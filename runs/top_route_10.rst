top_route_10: the top's ECO rounds with its own rules, on top_route_9's routing
=================================================================================

Three passes took ``top_route_9``'s routed and extracted database (``7_route.odb`` and its SPEF, the
same as a clean ``make signoff`` gives at the commits of this run, whose changes touch only the ECO)
through the ECO rounds, the corner repair and the final stage, in copies of that build folder in
second checkouts, against the final views of the signed-off partition ``l1d_part_route_10b`` in every
round:

.. code-block:: text

   make -o build/l1d_part/4_place.odb -o build/l1d_part/6_grt.odb -o build/l1d_part/8_final.odb \
        -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def build/l1d_top/8_final.gds

The first two passes ran three rounds with the rules of commit ``8f2087b`` in their state at each pass
(below), the third ran four rounds with commit ``6f975b6``.

What top_route_9b left, read on its database
--------------------------------------------

Each miss of ``top_route_9b`` was timed again with OpenSTA from its sign-off's extraction and SDC:

- ``status_repart_busy[3]`` (-19.8 ps): the strip net from ``u_part3/repart_busy`` crosses the notch
  (the placement blockage at x 82 to 312 um, y 176 to 276 um). Round 1 had put three slew buffers on
  the span from ``wire22036`` (BUFx12) to ``wire22035``; every point on the line lay over the notch,
  so the buffers stood at its two edges, and one BUFx4 drove the span, 276 um of wire (96 um on M2),
  275 ps. Later rounds added more buffers at the same edges, and their inputs were the two slew misses
  (519.7 and 403.6 ps).
- The partitions' core request inputs (-6.5 ps at ``u_part1/core_req_addr[21]``): two HB4xp67 and three
  BUFx2 on the way, which hold repair had put there before routing against the placed partition's
  views, and 82.1 ps of hold slack at the fast corner with the final views.
- ``u_cfg.wb_log`` and ``u_l2_master.write_addr`` (-18.9 ps): the victim buffer's head register fans out
  through a chain of 14 BUFx6f that placement's repair built (about 460 ps), and the write log's leaf
  came at 610.8 ps against a mean of 724 ps, 70 ps before the launch.
- ``status_parity_set[5]/SI`` (hold -4.5 ps at FF): round 1 moved this port register from 625.5 to
  661.0 ps, though it was within the port skew limit, and nothing bounded the move by hold.
- Clock slew 69.8 ps at TT (78.3 ps at SS) at ``u_victim_buf.victim_data[35]``: the register hangs on
  the victim buffer's gated tree net that drives its 15 leaf buffers (BUFx8), behind one BUFx12.

The rules
---------

Each is in ``flow/common/eco.tcl``, off unless a level's own rules turn it on; the top's are in
``flow/top/eco_rules.tcl``, which only the ECO rounds read, so that no other stage runs again:

- a slew buffer goes only where a cell can stand within 20 um of its point on the line; with every
  point over a block the net gets one BUFx16f at a free corner of its box (third pass; in the first
  two its driver was sized up to BUFx16f);
- on an endpoint that misses setup, the HB delay cells that hold repair put on the buffers driving it
  become BUFx2 while 20 ps of hold slack stays behind each;
- a register that misses setup moves to a later leaf within 40 um (25 um in the first pass), by no
  more than the hold slack at its data input (its scan input and the rest are then repaired in the
  round) and the setup slack of what it launches allow (first pass: hold at both inputs);
- a port register moves, or takes clock buffers ahead of it, only as far as hold allows;
- a register whose clock edge exceeds 65 ps at SS moves to the leaf below it, or else takes a clock
  buffer of its own fed from its net's parent;
- registers change leaves only in a round that another round follows.

Passes
------

.. list-table::
   :header-rows: 1

   * - round (ps, at the round's own extraction)
     - first pass
     - second pass
     - third pass
   * - 1: setup SS / hold FF
     - -67.0 / +6.2
     - -63.7 / -19.4
     - -55.8 / -19.6
   * - 2
     - -28.4 / -25.6
     - -7.1 / -27.7
     - -1.6 / -29.8
   * - 3
     - -41.3 / -16.1
     - -1.4 / -20.1
     - +5.4 / -7.2
   * - 4
     -
     -
     - +5.4 / +10.0

First pass. Round 1 swapped 345 delay cells on the partitions' inputs (hold slack 57 to 139 ps,
delays 34 to 42 ps at FF) and sized ``wire22036`` and ``wire24050`` up. Removing the cells instead
stopped the incremental global route (GRT-0703), so they are swapped. The write-log registers had 15
to 22 ps of hold slack over both inputs, which hold repair had left, and none could move; in the last
round port registers and setup moves changed leaves that no later round repaired
(``u_cfg.spm_base[34]/SI`` -16.1 ps). The pass was stopped before its corner repair.

Second pass. With hold read at the data input alone and 40 um of reach, round 2 moved 15 registers
(the write log from about 628 and 663 ps to leaves at 645 to 687 ps) and setup came to -7.1 ps; the
last round left -1.4 ps on ``u_cfg.wb_log[28]`` and ``[1]`` and -20.1 ps of hold at the fast corner on
``u_cfg.spm_base[34]/SI``, a port register that the last round had given one clock buffer with no
bound by hold. A sign-off run of its final database (``--only slack,clocks,electrical``) read setup
-1.4 ps on 2 endpoints, hold -20.1 ps, and one pin over its slew limit, ``wire22035/A`` at 481.2 ps:
the net across the notch, its driver sized up in place, was routed again on 171 um of M2. Port skew
passed at 54.4 ps (``u_dma_slave.wb_addr[1]``, 627.4 ps against a mean of 681.8 ps), and clock slew
failed at 70.3 ps at TT at ``u_victim_buf.victim_data[35]``, which could not take the leaf below it
(47.7 ps later, with 25.5 ps of hold slack at its data input).

Third pass
----------

Four rounds, with the corner buffers on the two nets across the notch and the clock rules above:

.. code-block:: text

   round 1   346 delay cells made BUFx2; BUFx16f at the corners of net22031 (139.9, 175.6 um) and
             net24045 (66.2, 138.0 um); u_victim_buf.victim_data[35] given a clock buffer of its own,
             two spare flops moved below; 14 registers moved to later leaves; 1,476 cells, 2,577 nets
             setup -55.8 ps (TNS -570.7 ps), hold -19.6 ps (FF)
   round 2   4 swaps, 13 registers moved, 1 spare flop moved below; 191 cells, 415 nets
             setup -1.6 ps, hold -29.8 ps (FF)
   round 3   7 swaps, 2 registers moved; 41 cells, 83 nets
             setup +5.4 ps (TNS 0), hold -7.2 ps (FF)
   round 4   hold repair only; no slew, capacitance or routing miss left; 1 cell, 2 nets
             setup +5.4 ps, hold +10.8 (SS) / +10.0 ps (FF)
   final     setup +5.4 ps, hold +10.0 ps (FF); 37,816 cells
             clk registers (slow, ps): 10 % 644.8, mean 678.9, 90 % 708.3, latest 733.7
             clock wire 17,975.8 um against a half-perimeter of 14,347.7 um

In the last round nine early port registers were 47 to 56.6 ps before the mean, with no leaf within
20 um and too little hold slack for a clock buffer, and stayed: ``u_victim_buf.reserve_ready[3]`` at
622.3 ps and ``port_rst_n[0]`` at 622.8 ps against a mean of 678.9 ps are over the 55.6 ps that sign-off
allows, as the round's own timing reads them.

Sign-off
--------

``signoff run signoff/l1d_top.toml -j 14 --out build/signoff/l1d_top_10c`` on the third pass's final
database, with ``signoff/pending`` as it stood at commit ``faace3c``:
**SIGNOFF FAIL l1d_top: 22 passed; failed: power, ir, slack, electrical, levels, record; open: lvs,
clocks.**

.. code-block:: text

   pass       lock, size, placement, structure, crossings, design, equiv, grid, bench, rtl,
              parasitics, corners, coverage, macros, gatesim, mutants, exceptions, constrained, sdc,
              goals, routing (0 violations), drc (0 violations)
   slack      every timing item passes: setup +6.0 ps at SS, hold +9.7 ps; the check failed only on
              its pending row, since removed
   electrical every item passes; failed only on its pending row, since removed
   clocks     port skew 56.3 ps at SS (at most 55.55 ps), port_rst_n[0] at 622.8 ps, mean 679.1 ps;
              clock slew 50.3 ps at TT (at most 60 ps)
   lvs        the command's wells item, 1,916 n-wells (its tool: row, tried again)
   power, ir, levels   not judged: the second checkout had no partition sign-off report in
              build/signoff/l1d_part
   record     the figures of runs/signoff.csv are top_route_7's; this run was not recorded

With the partition's sign-off report of ``l1d_part_route_10b`` linked there,
``signoff run signoff/l1d_top.toml --only power,ir,levels,goals -j 4 --out
build/signoff/l1d_top_10c_rest`` passed ``power`` (332.3 mW), ``ir`` (1.265 % on the top's own grid)
and ``levels``; its ``goals`` could not run without the bench, which passed in the full run. Two
separate runs are no sign-off: the top's SIGNOFF PASS waits for port skew and for the lvs row.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_9b``
     - ``top_route_10``
   * - setup WNS, SS (ps, sign-off)
     - -19.8
     - +6.0
   * - endpoints that miss setup
     - 24
     - 0
   * - hold WNS (ps, sign-off)
     - -4.5
     - +9.7
   * - pins over their slew limit
     - 2
     - 0
   * - clock slew at TT (ps)
     - 69.8
     - 50.3
   * - port skew at SS (ps)
     - below 55.55
     - 56.3
   * - cells at the final stage
     - 37,822
     - 37,816

Next
----

The early port registers that the last round could not delay for want of hold slack (nine, two of
them over the limit as the round read them) want their clock buffers in an earlier round, with hold
repaired after, as the moved registers now get. Then one ``make signoff`` from an empty build folder
at the final commit.
