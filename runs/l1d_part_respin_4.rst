l1d_part_respin_4 to 6: respin (a) on the signed-off l1d_part_route_10b
=========================================================================

These runs made respin (a) on the partition that is signed off now (``l1d_part_route_10b``, in a
second checkout whose ``build/l1d_part`` holds it), streamed each result and judged it with the
respin's own configuration. ``l1d_part_respin_4`` used ``flow/respin/part_a.tcl`` as it stood at commit
``faace3c``; ``l1d_part_respin_5`` and ``l1d_part_respin_6`` each followed one change to it, the second
of which is commit ``5f63aed``:

.. code-block:: text

   make respin-a-sources respin-a-synth
   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb respin-a RESPIN_A_THREADS=4
   make -o build/l1d_part/8_final.gds -o build/l1d_part/8_final.def -o build/l1d_part/8_final.odb \
        -o build/l1d_part/4_place.odb respin-a-gds
   signoff run signoff/l1d_part_respin.toml -j 4 --out build/signoff/l1d_part_respin_N
   signoff run signoff/l1d_part_respin.toml --record -j 4 --out build/signoff/l1d_part_respin   (run 6)
   make -o build/l1d_part/8_final.gds -o build/l1d_part_respin/8_final.gds xor-part               (run 6)

Runs
----

``l1d_part_respin_4``, the script of ``l1d_part_respin_3`` on the new base: 25 spare cells connected,
44 nets routed again, 0 routing and 0 antenna violations (2,229 s).
**SIGNOFF FAIL l1d_part_respin: 27 passed; failed: slack, electrical, record.**

.. code-block:: text

   setup/func/SS   -30.2 ps, u_core_port.issue_ptr[1]/QN to u_data0.u_macro/ce_in (2 of 9,207 endpoints)
   slew/func/SS    spare_56_inverter0/A 330.1 ps (at most 320 ps)

The core's issue path into the data macros' enables was timed again with OpenSTA from each sign-off's
extraction and SDC at the slow corner. In the base it has +46.8 ps; in the respin the compare of the
ways reads bit 12 of the core's way in both polarities, from the OA222 that selects the entry
(``_26164_``, 7.1 to 12.4 fF, 82.0 to 94.8 ps) and from the base's INVx1 after it (``_26166_``, 1.1 to
6.6 fF, 20.1 to 61.9 ps), whose slower edge took another 19 ps from the OA211 behind it. On
``l1d_part_route_9`` the same reading cost 42 ps of +60.9 ps; here it costs 77 ps of +46.8 ps.

``l1d_part_respin_5``: the core's way is read in its true polarity alone, and a spare inverter beside
the compare makes the complement (27 spare cells, 2,029 s). **SIGNOFF FAIL: 27 passed; failed: slack,
electrical, record.** Setup -4.1 ps on the same path (the OA222 alone still drives the compare's wire);
slew 323.5 ps at ``spare_56_inverter2/A``, the arbiter group's inverter of the NOR2xp33
``spare_21_nor0`` (``respin_a_not_blocked``), which stands by the bank's address match, 9.9 um from the
given points.

``l1d_part_respin_6``: each way bit is read from the found net that a buffer drives (``net2520`` and
``net4203``, both in the complement's polarity), with spare inverters beside the compare for the true
polarity, and the blocked inverter is taken beside its NOR2xp33 (``spare_21_inverter1``, 0.7 um), so
that the inverter drives the wire to the arbiter (27 spare cells, 44 nets, 0 routing and 0 antenna
violations, 1,808 s).

.. code-block:: text

   respin_a: the core's way bit 12 read from the buffer's output net2520 (polarity 0)
   respin_a: the core's way bit 13 read from the buffer's output net4203 (polarity 0)
   respin_a: spare spare_56_inverter0 INVx1_ASAP7_75t_L 1.6 um respin_a_core_way12_p
   respin_a: spare spare_56_inverter3 INVx1_ASAP7_75t_L 2.0 um respin_a_core_way13_p
   respin_a: spare spare_21_inverter1 INVx1_ASAP7_75t_L 0.7 um in sum to the given points respin_a_blocked

Sign-off
--------

**SIGNOFF PASS l1d_part_respin: 30 passed** (antenna, rebuilt, levels and faults not applicable), and
the recorded run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   setup/func/SS   +2.8 ps, u_store_buf.slot_valid[3]/QN to u_data0.u_macro/ce_in (the drain decision)
   hold/func/FF    +3.6 ps
   slew/func/SS    0 pins over; worst _34754_/A1 319.0 ps (at most 320 ps)
   port skew       53.95 ps at SS (at most 55.55 ps), u_core_port.core_rsp_valid
   clock slew      35.2 ps at TT (at most 60 ps)
   frozen          base_layers, placement, clock_tree, ports, pins, pin_order: 0 changes
   equiv           4,222 registers' next states and 477 outputs proved equal to the patched netlist
   goals           57.61 GB/s, hit latency 4 cycles, DMA's worst wait 4 cycles (read) and 3 (write)
   ir              0.455 %
   layer xor       14 layers below M1 compared, 0 differ, 0 failures

.. list-table::
   :header-rows: 1

   * - figure
     - ``l1d_part_route_10b``
     - ``_respin_4``
     - ``_respin_5``
     - ``_respin_6``
   * - setup WNS, func, SS (ps)
     - +9.8
     - -30.2
     - -4.1
     - +2.8
   * - through the core's way, bit 12 (ps)
     - +46.8
     - -30.2
     - -4.1
     - above +2.8
   * - worst slew, SS (ps)
     - below 320
     - 330.1
     - 323.5
     - 319.0
   * - spare cells connected
     - 0
     - 25
     - 27
     - 27

Open points
-----------

The respin's slack is +2.8 ps on the drain decision, from +44.0 ps on that path in the base: the plan
keeps 100 ps on the grant path for this respin, and the base does not leave it. The worst slew,
319.0 ps, is 1 ps under the limit. The figures rest on the kit's typical-only macro views, so they are
estimates. The top's respin (b) has not been made on a new base yet.
