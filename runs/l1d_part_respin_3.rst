l1d_part_respin_3: respin (a) on l1d_part_route_9, the drain's complement gated beside its loads
=================================================================================================

This run made respin (a) again on the signed-off partition (``l1d_part_route_9``, ``build/l1d_part``)
after one change to ``flow/respin/part_a.tcl``, with the whole block routed again as in
``l1d_part_respin_2``, streamed it and judged it with its own configuration. The netlist of
``make respin-a-synth`` from that run was kept, and the result of that run was kept in
``build/l1d_part_respin_r2``:

.. code-block:: text

   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb respin-a RESPIN_A_THREADS=4
   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb respin-a-gds
   signoff run signoff/l1d_part_respin.toml -j 4 --out build/signoff/l1d_part_respin_3
   signoff run signoff/l1d_part_respin.toml --record -j 4 --out build/signoff/l1d_part_respin

Cause and change
----------------

In ``l1d_part_respin_2`` the seven loads that read the drain's complement (``_10662_``, made by the
base's AOI221 ``_27101_``) were moved to a NAND2xp5 of the drain (``_10259_``) and the inverted count.
That NAND2 was taken nearest the arbiter, about 30 um from the drain's driver and from the loads, so it
drove 14.1 fF at 165.7 ps and put 11.6 fF of wire on the drain's own net. The loads now take an AO22
from the group beside them (``spare_21``), wired as an OR of the base's complement and the count's top
bit, which one spare inverter beside the count's flop makes. The NAND2 returns to the free spares and
is taken for ``respin_a_other_way``.

.. code-block:: text

   respin_a: spare_20_andor1 drives 5 loads of the forced drain, 11.6 um from the drain's driver and 2.3 um from the loads' centre
   respin_a: spare_20_andor0 drives 5 loads of the forced drain, 12.0 um from the drain's driver and 6.1 um from the loads' centre
   respin_a: spare_21_andor0 drives 4 loads of the forced drain, 9.6 um from the drain's driver and 8.4 um from the loads' centre
   respin_a: spare_21_andor1 drives 7 loads of the forced drain's complement, 10.2 um from the complement's driver
   respin_a: spare spare_56_inverter1 INVx1_ASAP7_75t_L 6.9 um in sum to the given points respin_a_count2
   respin_a: spare spare_21_andor1 AO22x1_ASAP7_75t_L 21.3 um in sum to the given points respin_a_drain_forced_n
   respin_a: 25 spare cells connected, 44 nets to route again
   respin_a: 0 detailed-routing violations
   respin_a: 0 antenna violations
   respin_a: written to build/l1d_part_respin in 4295 s

The detailed router ended its four passes with 289, 65, 60 and 0 violations.

Before the run, the choices were timed on the routed database of ``l1d_part_respin_2`` with its
extraction, the changed nets given 0.2 fF per um of their bounding box and no resistance. With that
estimate the old NAND2 gave -75.5 ps against -90.4 ps routed. A NAND2 beside the loads gave +16.4 ps,
the two free NAND2 of ``spare_21`` sharing the loads +25.5 ps, the NAND2 and a BUFx2 of ``spare_21``
+26.2 ps (+2.5 ps with the BUFx2 of ``spare_20``), and the AO22 on the base's complement +44.4 ps
through the complement and +31.0 ps for the partition.

Sign-off
--------

The first sign-off run (without ``--record``) passed every timing item of ``slack`` and failed that
check only on its row in ``signoff/pending``, which no longer covered a miss, and ``record`` only on the
figures of ``l1d_part_respin_2`` in ``runs/signoff.csv``. With the row removed, the recorded run gives
**SIGNOFF PASS l1d_part_respin: 29 passed** (antenna, rebuilt, levels, faults and record not applicable;
19 figures written to ``runs/signoff.csv``). ``frozen``, ``equiv``, ``rtl``, ``routing``, ``drc``,
``lvs``, ``electrical``, ``clocks``, ``ir``, ``goals``, ``bench``, ``coverage`` and ``mutants`` pass. The
``rtl`` check notes that 5 of 13,738 compare points rest on 20,000 random cycles and not on a full
proof (``u_lookup.parity_err`` and the parity sets), and that it compares with ``scan_en`` = 0 only.
The bench that this sign-off ran is the patched copy in ``build/respin_a`` made before commit
``f567415``, whose new checks the respin's patch also applies to.

.. code-block:: text

   setup/func/SS:  +18.8 ps, u_core_port.issue_ptr[1] to u_data0.u_macro/ce_in
   hold/func/FF:    +6.0 ps, core_req_wdata[65] to u_core_port.g_entry[0].wdata_q[65]
   _27101_/Y (AOI221x1)           the base's complement, 39.3 ps
   spare_21_andor1/Y (AO22x1)     89.9 ps, 7 loads (9.9 fF)
   u_data0.u_macro/addr_in[3]     +37.9 ps

The slack through named pins was timed again with OpenSTA from the sign-off's extraction and SDC at
the slow corner:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``l1d_part_route_9``
     - ``l1d_part_respin_2``
     - ``l1d_part_respin_3``
   * - setup WNS, func, SS
     - +27.2
     - -90.4
     - +18.8
   * - endpoints that miss
     - 0
     - 35
     - 0
   * - through the drain (``_26681_/Y``)
     - +34.8
     - -90.4
     - +27.2
   * - through the drain's complement (``_27101_/Y``)
     - +90.4
     - unloaded
     - +37.9
   * - through the core's way, bit 12 (``_26164_/Y``)
     - +60.9
     - +22.9
     - +18.8
   * - hold WNS, func, FF
     - +5.4
     - +6.0
     - +6.0

Open points
-----------

The worst path is now a base path that the respin slows: the ways' compare (``spare_56_andor0``, in
the arbiter's group) reads the core's way bit 12 in both polarities, which adds wire to ``_09876_``
(7.2 to 12.8 fF) and ``core_s1_addr[12]`` (1.1 to 6.2 fF) and takes 42 ps from that path. The drain
decision of the base had only +34.8 ps at sign-off, below the 100 ps that the plan keeps on the grant
path for this respin. The figures rest on the kit's typical-only macro views, so they are estimates.

Layer XOR
---------

``make xor-part`` compares ``build/l1d_part/8_final.gds`` (``l1d_part_route_9``) with this run's GDS,
layer by layer, for every layer below M1:

.. code-block:: text

   layer xor l1d_part: 14 layers below M1 compared, 0 differ, 0 failures
