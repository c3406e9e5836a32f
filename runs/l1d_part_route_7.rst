l1d_part_route_7: the tag block as a move area, no tree buffer in the tag channel, held ECO routing
=====================================================================================================

This run rebuilt the partition from RTL (commit ``ae32d1f``: the repartition engine's command register
reset, row K12 of the design review) with ``make PART_BUILD=build/l1d_part_r7 part-gds`` and, after the
two tree-stage failures below, ``-o build/l1d_part_r7/4_place.odb`` from the tree stage on. It answers the
two misses of ``l1d_part_route_6``: port skew at the core port's response registers, whose leaf had
been moved across the tag macros, and the VDD drop at an H-tree buffer in the tag channel. It is the
first run whose ECO routes only the changed nets. Its databases became ``build/l1d_part`` (the views of
``top_route_6``); ``l1d_part_route_5``'s went to ``build/l1d_part_r5``.

Tree stage, three attempts
--------------------------

1. The buffers that moves leave without load were removed with ``odb::dbInst_destroy``, which left the
   timer with pins that no longer existed: ``repair_design`` stopped with ORD-2018 ("Pin is not ITerm or
   BTerm or modITerm").
2. Removed through the timer (``delete_instance``), the stage crashed (signal 11) right after the
   branch moves.
3. The buffers stay and are counted (12 here); the stage passed.

Every move now counts the bounding box of the four tag macros as an area that its wire goes round
(``clock_move_macros`` in ``flow/part/settings.tcl``), as do the spare flops' choice of leaf and the
far-register check, and a buffer of the register tree that the builder puts in the channel between the
tag pairs goes to the channel's nearest edge before it is legalized (``clock_keepouts``):

.. code-block:: text

   clock: clkbuf_leaf_1_clk moved 5.1 um out of a keepout
   clock: clkbuf_4_10_0_clk_regs moved 0.7 um out of a keepout
   clock: clkbuf_leaf_20_clk_regs moved 0.5 um out of a keepout
   clock: clkbuf_leaf_19_clk_regs moved 0.6 um out of a keepout
   clock: 134 spare flops of clk on their nearest leaf net, the farthest 64.9 um from its driver
   clock: 198 registers more than 25 um from their leaf buffer moved to 54 buffers of their own
   clock: 49 moves to another tree net, none skipped for want of one (27 skips in l1d_part_route_6)
   clock: clk registers (slow, ps): 10 % 273.5, mean 283.7, 90 % 293.2, latest 307.1
          (l1d_part_route_6: 256.0, 275.9, 293.9, latest 367.1)
   clock: tag macros at 220.6 to 222.4 ps, data macros at 240.0 to 248.5 ps (slow)

The legalization before the timing repair moved four more buffers out of the channel (the core
port's entry-gate H-tree buffers among them).

Stages
------

.. code-block:: text

   stage            setup slow   hold slow   hold fast   TNS setup   cells    time
   tree               +12.6        +8.8        +4.7         0        25,137   17 min
   global route       -14.7       +15.1        +5.0      -499.6      25,312   20 min (0 overflow)
   detailed route     +27.5        -7.3       -10.2         0                 73 min, 8 threads
   ECO round 1        +26.4        +7.5        +4.1         0                 13 min
   ECO round 2        +26.5        +7.5        +6.1         0                  5 min
   final              +26.48       +7.48       +6.05        0        25,505
   clock wire 14,023.7 um against 10,084.3 um of half-perimeter
   registers (slow): 10 % 261.9, mean 279.7, 90 % 300.6, latest 351.0 at spare_60_flop0

Global route read -14.7 ps from ``out_ready`` into the miss unit's output data registers, whose leaf
came 65 ps before the mean from which the link budget counts; detailed routing and extraction took
setup to +27.5 ps without repair.

Detailed route: 8,070, 1,186, 833, 15, 2, 2 and 0 violations in seven passes. The first ECO round
changed 191 cells and routed 376 nets round the 25,506 held ones (237, 40, 30, 1, 1 and 0 violations,
8 minutes of routing); the second changed 2 cells and 4 nets. An ECO round took 43 and 50 minutes in
``l1d_part_route_6``.

Sign-off
--------

``signoff run signoff/l1d_part.toml -j 3 --record --out build/signoff/l1d_part`` (51 minutes, beside the
top's detailed route):

.. code-block:: text

   SIGNOFF FAIL l1d_part: 23 passed; failed: routing, ir, drc, electrical; open: clocks
   PASS  slack (36 of 36), lvs, equiv, rtl, gatesim, power, macros, structure, crossings, corners,
         parasitics, exceptions, constrained, sdc, placement, size, grid, design, lock, bench, coverage,
         mutants, goals
   FAIL  ir          drop/VDD and drop/VSS within the 0.5 % share; only "nothing fails under the pending
                     row l1d_part:ir: remove the row"
   OPEN  clocks      port_skew/func/SS/clk 69.9 ps (at most 55.6) at u_core_port.core_rsp_rdata[75], at
                     349.7 ps against a mean of 279.8; 12 of 1,358 port registers over (123 and 86.9 ps in
                     l1d_part_route_6); TT 66.2 ps, FF 63.0 ps; clock slew passes
   FAIL  routing     corner spacing: 20 on M2, 22 on M3, 1 on M4, between nets that the ECO routed and held
                     wires beside them (net4855, net4720 and the like are the ECO's new nets)
   FAIL  drc         M2.S.6 (2) and M3.S.6 (8), corner-to-corner spacing, the same places
   FAIL  electrical  slew/SS: 4 pins over, worst place2196/A 333.9 ps (at most 320); both ECO rounds reported
                     4 slew misses and left them

The keepout and the move area did what they were for: the drop is within its share on both rails, and
the port registers over the skew limit fell from 123 to 12. The twelve left are the core port's response
registers again, 70 ps after the mean once routed; the tree stage had put every register within 24 ps of
it, so their leaf's routed wire is still longer than its estimate, and it is not yet traced.

The routing and drc misses are the held routing's: the detailed router holds special wiring to fewer rules
than its own wires, and does not see a corner-to-corner error between a net it routes and a held wire.
A first answer, routing again every net with a shape within 0.5 um of a guide or pin of a net to route,
on the same layer, was tried in run ``l1d_part_route_7b`` below, and made it worse.

Reset simulation
----------------

``make reset-sim`` on this run's final netlist (and, for the top, ``top_route_5``'s final netlist with
this partition's inside it):

.. code-block:: text

   PASS: l1d_part every one of 16 control output bits is known from the last cycle of reset to cycle 127
   PASS: l1d_top every one of 28 control output bits is known from the last cycle of reset to cycle 127

It failed on the netlists of ``l1d_part_route_5`` and ``l1d_part_route_6``; the command register's reset
(K12) is the only RTL change between them and this run.

l1d_part_route_7b: the ECO rounds again with the neighbours routed
--------------------------------------------------------------------

``build/l1d_part_r7b`` holds a copy of this run up to its routed database, and ``make PART_BUILD=build/
l1d_part_r7b`` with ``-o`` on the placed, tree, global-route and routed databases ran the ECO rounds again
with the first version of the neighbour rule (0.5 um, guides of held nets not yet given back):

.. code-block:: text

   round 1: 191 cells new, resized or moved, 376 nets to route again
            held_route: 6735 nets beside the nets to route are routed again with them
            detailed route 5,403, 997, 680, 14 ... 3 violations; setup +12.6 ps, hold -0.08 ps (FF)
   round 2: 146 cells (hold repair), 293 nets; 4,690 neighbours routed, 3,422 held without a guide
            (round 1 had taken their guides away); first passes 4,476 and 867 violations

The second round ended with 0 detailed-routing violations (4,476, 867, 604, 24, 5, 5 and 0); the final
stage read +16.3 ps of setup and +4.0 ps of hold (FF), and the registers' clock at 273.5 / 291.9 / 314.4
ps, latest 372.6 (279.7 mean and 351.0 latest with every neighbour held: the clock nets were routed
again as neighbours too). ``signoff run signoff/l1d_part.toml -D build=build/l1d_part_r7b --only
routing,drc`` (its drc had not finished when these results were landed):

.. code-block:: text

   OPEN  routing   opens: 2 of 26043 signal nets open: _08073_ (_24289_/B on M1 does not reach
                   _24288_/Y), _08526_ (hold4894/A on M1 does not reach _24751_/Y)
                   Corner_Spacing: 183 on M2, 445 on M3 (43 in all in l1d_part_route_7)

Routing more nets again gave more corner-spacing errors, not fewer, so they are not errors between the
router's nets and held wires alone: the router leaves them wherever it routes in a block that it has
not routed whole, and the two open nets are new. The neighbour rule is taken out again (every untouched
net is held, and keeps its guides), and the corner-spacing errors of an ECO's routing stay open; the
next step is to find which rule of the sign-off deck the router's technology view lacks or relaxes,
since full routings with whole-block ECO routes (``l1d_part_route_6``) left none.
