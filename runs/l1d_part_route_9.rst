l1d_part_route_9: whole-block ECO routing, sign-off passes
==========================================================

This run took ``l1d_part_route_7``'s routed and extracted database (the same placement, tree and first
routing as ``l1d_part_route_8``) through the ECO of ``l1d_part_route_8`` with the whole block routed
again round the changed nets (``eco_held_route 0`` in ``flow/part/settings.tcl``, commit ``9d67070``),
in ``build/l1d_part_r9``, which was then copied to ``build/l1d_part``:

.. code-block:: text

   make PART_BUILD=build/l1d_part_r9 -o .../7_route.odb -o .../7_route.spef (and the stages before) \
        build/l1d_part_r9/8_final.gds
   signoff run signoff/l1d_part.toml --record -j 4

ECO
---

Round 1 made the same changes as ``l1d_part_route_8``'s (3 slew buffers on routed wires, clock
buffers ahead of ``clock_split_10_buffer`` and ``clkbuf_leaf_12_clk_regs``, hold and setup repair: 189
cells new, resized or moved, 371 nets); round 2 changed 24 cells and 48 nets.

.. code-block:: text

   stage            setup slow   hold slow   hold fast   detailed routing
   ECO round 1        +27.21       +3.77       +3.79     37 min, 714 171 156 2 1 1 0 violations
   ECO round 2        +27.75       +7.81       +4.80     36 min, 145 70 70 1 1 0 violations
   final              +27.75       +7.81       +4.80     25,525 cells, 3,741.3 um2, 53.63 %
   registers (slow): 10 % 261.6, mean 279.5, 90 % 300.1, latest 329.8

Each round's routing took about as long as the block's first detailed routing spends past its first
pass; held routing had taken 17 and 5 minutes (``l1d_part_route_8``). Round 2 left hold at +4.8 ps at
the fast corner, under the 6 ps that the ECO aims to leave for flat timing.

Sign-off
--------

SIGNOFF PASS, 28 checks pass (frozen, antenna, rebuilt, levels and faults not applicable; the figures
are in ``runs/signoff.csv``):

.. code-block:: text

   routing   0 violations, 0 of 25,919 signal nets open, 0 shorts
   drc       258 rules; gds/wires and gds/cells 0
   slack     setup +27.2 ps (out_ready to u_miss.out_data[17]), hold +5.4 ps at FF
             (core_req_wdata[65] to u_core_port.g_entry[0].wdata_q[65])
   clocks    port skew 38.7 ps at SS against at most 55.6 ps (u_miss.out_data[241]), clock slew
             45.6 ps at TT against 60 ps
   electrical 0 pins over their slew or capacitance limit
   power     73.2 mW; ir within the partition's 0.5 % share on both rails
   bench, coverage, mutants, equiv, rtl, gatesim, structure, crossings, lvs, macros, grid: pass

The pending rows ``l1d_part:clocks``, ``l1d_part:routing``, ``l1d_part:drc`` and ``l1d_part:electrical``
were removed before this run.
