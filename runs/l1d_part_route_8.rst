l1d_part_route_8: ECO with slew buffers on routed wires and clock buffers on long branches
==========================================================================================

This run took ``l1d_part_route_7``'s routed and extracted database (``7_route.odb``, the same placement,
tree and first routing) through the ECO of commit ``3f4a6f7`` in ``build/l1d_part_r8``, with every
untouched net held in the ECO's detailed routing:

.. code-block:: text

   make PART_BUILD=build/l1d_part_r8 -o .../7_route.odb -o .../7_route.spef (and the stages before) \
        build/l1d_part_r8/8_final.gds
   signoff run signoff/l1d_part.toml -D build=build/l1d_part_r8 --out build/signoff/l1d_part_r8 -j 4

It answers two misses of ``l1d_part_route_7``'s sign-off: four pins over their slew limit, which
``repair_design`` judged on wire-load models (EST-0027: a routed database has no estimated parasitics)
and counted as repaired, and the port skew of the core port's response registers.

ECO round 1
-----------

.. code-block:: text

   eco: 4 slew and capacitance misses
   eco: slew buffer on net2612, 1 loads 89.1 um from the driver
   eco: slew buffer on _11445_, 2 loads 90.7 um from the driver
   eco: slew buffer on net2615, 1 loads 89.5 um from the driver
   eco: clock buffer eco_clock_1 ahead of clock_split_10_buffer, 57.7 um from its driver, edge 181.4 ps
   eco: clock buffer eco_clock_2 ahead of clkbuf_leaf_12_clk_regs, 58.7 um from its driver, edge 189.5 ps
   eco: 189 cells new, resized or moved, 371 nets to route again

The leaf of the 12 late response registers hung 54 um north of its driver, round the tag macros, on a
net of 40.1 fF with five branches; its input edge was 192.8 ps at SS and the wire alone 63.7 ps
(``l1d_part_route_7``'s final database). The three slew misses hung at the end of 89 to 91 um wires
from an OA21x2 and two BUFx2.

Stages
------

.. code-block:: text

   stage            setup slow   hold slow   hold fast
   ECO round 1        +27.48       +6.01       +3.96
   ECO round 2        +27.51       +6.29       +6.05     (3 cells, 6 nets)
   final              +27.51       +6.29       +6.05     25,504 cells
   registers (slow): 10 % 261.9, mean 279.2, 90 % 299.8, latest 330.1

Sign-off
--------

SIGNOFF FAIL, 25 checks pass. ``clocks`` and ``electrical`` now pass every item and fail only because
their pending rows have nothing left to cover: port skew 38.7 ps at SS against at most 55.6 ps (69.9
in ``l1d_part_route_7``), no pin over its slew limit. ``routing`` and ``drc`` stay open on the held
ECO routing:

.. code-block:: text

   routing  rules/Corner_Spacing/M2 16, M3 24, M4 2 (one of them beside eco_slew_1's net)
            rules/Lef58EolKeepOut/M5 3, in_data[37] and in_data[46] at (49.0, 3.07)
   drc      M2.S.6 1, M3.S.6 8 (corner-to-corner, 20 nm)
   slack    +27.9 ps setup, +6.05 ps hold (sign-off's figures)

Most of the corner-spacing errors lie at the same places and between the same nets as
``l1d_part_route_7``'s, since the hold repair of both runs touched the same nets. A trial on
``l1d_part_route_7``'s first ECO round (``flow/common/held_route.tcl``, its notes) found that the router
does not test corner spacing between held special wiring and a new route, and that routing the nets of
each error again with the rest held made as many new errors as it cleared. The partition's ECO
therefore routes the whole block again (``l1d_part_route_9``).
