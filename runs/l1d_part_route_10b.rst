l1d_part_route_10b: ECO rounds again on l1d_part_route_10's routing, gated port registers' leaves sized up
=======================================================================================================

This run took ``l1d_part_route_10``'s routed and extracted database (``7_route.odb`` and its SPEF, the
same placement, tree and first routing) through both ECO rounds again with the ECO of commit
``c3d0ce9``, in a second checkout whose build folder held a copy of ``l1d_part_route_10``'s:

.. code-block:: text

   make -o build/l1d_part/7_route.odb -o build/l1d_part/7_route.spef (and the stages before) \
        build/l1d_part/8_final.gds
   signoff run signoff/l1d_part.toml -j 6 --out build/signoff/l1d_part
   signoff run signoff/l1d_part.toml --record -j 4 --out build/signoff/l1d_part_rec

Cause and change
----------------

``l1d_part_route_10`` failed ``clocks`` on 14 port registers behind the core port's entry clock gates,
60.5 ps after the mean at SS. Their gates' subtrees end in BUFx4 leaves of seven registers, and the
ECO's late port register move skipped every register whose clock net is not a leaf of the ungated
tree. The ECO now sizes such a register's leaf buffer up to BUFx12f (14.3 ps earlier on
``l1d_part_route_10``'s final database). Its move of ungated registers had also put 23 registers on
one BUFx4 leaf (``clock_split_2``, read at 299.7 ps before the move; its registers then came at
352.5 ps): a leaf now takes at most three moved registers a round. An early port register of the
ungated tree is moved as well (commit ``c3d0ce9``; the partition had none).

.. code-block:: text

   eco: 78 port registers of clk more than 47.0 ps from the mean        (round 1)
   eco: 11 gated leaf buffers of late port registers sized up            (BUFx4 or BUFx12 to BUFx12f)
   eco: 21 late or early port registers moved to other leaf nets
   eco: 298 cells new, resized or moved, 593 nets to route again
   eco: 22 late or early port registers moved to other leaf nets         (round 2, core_rsp_rdata)
   eco: 26 cells new, resized or moved, 64 nets to route again

The first round's ECO was run once with commit ``2219c62`` and stopped, since its moves were those of
``l1d_part_route_10``; a second try stopped with a Tcl error after a change to ``flow/common/eco.tcl``
was saved while the stage was reading it. The figures below are from the third, complete try.

.. code-block:: text

   stage            setup slow   hold slow   hold fast
   ECO round 1        +6.45       -11.11      -22.38
   final              +9.48       +14.76      +3.63     25,792 cells, 53.83 %
   registers (slow): 10 % 263.2, mean 285.4, 90 % 321.2, latest 339.4 at u_core_port.core_rsp_valid

Sign-off
--------

**SIGNOFF PASS l1d_part: 29 passed** (frozen, antenna, rebuilt, levels and faults not applicable).

.. code-block:: text

   clocks     port skew 53.9 ps at SS (at most 55.6), u_core_port.core_rsp_valid at 339.4 ps, mean
              285.5 ps; clock slew 35.2 ps at TT (at most 60)
   slack      setup +9.8 ps (u_miss.miss_addr[24] to its port), +21.7 ps inside; hold +3.6 ps at FF
   electrical 0 pins over; worst slew 316 ps against 320 ps at _34754_/A1
   ir         VDD 0.455 %, VSS 0.409 % (at most 0.5)
   drc        258 rules, 0 violations; routing 0 violations, 0 opens, 0 shorts; lvs passes
   bench, coverage, mutants, equiv, rtl, gatesim, power (73.3 mW), record: pass

The port skew passes by 1.6 ps and hold at the fast corner by 3.6 ps, under the 6 ps that the ECO
aims to leave for flat timing; both are thin. ``core_rsp_valid`` (339.4 ps) had no leaf with room
within 20 um in either round.
