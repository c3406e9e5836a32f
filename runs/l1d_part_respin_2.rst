l1d_part_respin_2: respin (a) on l1d_part_route_9, the whole block routed again
================================================================================

This run made respin (a) with ``flow/respin/part_a.tcl`` on the signed-off partition
(``l1d_part_route_9``, ``build/l1d_part``), with the whole block routed again round the changed nets
(``eco_held_route 0``), streamed it and judged it with its own configuration, which compares it with
that base (``frozen``) and records its figures:

.. code-block:: text

   make respin-a-synth
   make respin-a RESPIN_A_THREADS=4
   make respin-a-gds
   signoff run signoff/l1d_part_respin.toml --record -j 4

The change
----------

.. code-block:: text

   respin_a: arbiter's registers centred at 76.1 22.4 um
   respin_a: spare_20_andor1 drives 5 loads of the forced drain, 11.6 um from the drain's driver
   respin_a: spare_20_andor0 drives 5 loads of the forced drain, 12.0 um from the drain's driver
   respin_a: spare_21_andor0 drives 4 loads of the forced drain, 9.6 um from the drain's driver
   respin_a: 3 loads of core_valid moved to the gated nets
   respin_a: 21 loads of drain_urgent moved to the gated nets
   respin_a: spare spare_56_nand4 NAND2xp5_ASAP7_75t_L 0.7 um respin_a_drain_forced_n
   respin_a: 24 spare cells connected, 43 nets to route again
   respin_a: 0 detailed-routing violations (291, 65, 59, 0 in four passes)
   respin_a: 0 antenna violations
   respin_a: written to build/l1d_part_respin in 3597 s

Sign-off
--------

SIGNOFF FAIL, 28 checks pass and only ``slack`` fails (antenna, rebuilt, levels, faults and record
not applicable; the figures are in ``runs/signoff.csv``). ``frozen`` passes (base layers, placement,
clock tree, ports, pins, pin order, outline unchanged), and so do ``routing``, ``drc``, ``lvs``,
``equiv``, ``rtl``, ``clocks``, ``electrical``, ``ir``, ``goals``, ``bench``, ``coverage`` and
``mutants``:

.. code-block:: text

   setup/func/SS: -90.4 ps, u_store_buf.slot_valid[3] to u_data0.u_macro/addr_in[3];
                  35 of 9,207 endpoints miss, by 1.139 ns in all
   u_store_buf.slot_valid[3]/QN    147.8 ps (11 loads)
   _26671_ ... _26681_ (AO221x1)   drain decision of the base, 279.7 ps
   spare_56_nand4/Y                165.7 ps: a NAND2xp5 spare driving 7 loads (14.1 fF)
   _27287_ ... _30037_             bank select and address of the base, 259.9 ps
   place1655, place1654            to the macro's address pin, 169.3 ps

The respin's own NAND2xp5, which turns the counter's forced drain into the drain's complement, stands
in the drain decision's path and drives its seven loads at 166 ps; on ``l1d_part_route_6`` the gating
beside the loads left +35.9 ps through the AO22s. A stronger driver for that net (a spare buffer after
the NAND2, or a second NAND2 sharing the loads) is the next step.
