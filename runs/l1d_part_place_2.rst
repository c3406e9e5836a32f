Partition placement after the timing fixes
==========================================

This run took the RTL of commit ``ccbde00`` (link inputs registered at the pins, S2 started from flops, the store buffer drained by way, ``VICTIM_ENTRIES`` = 1) through synthesis, floorplan, power grid and placement with pins on M5 alone. It is the CI target ``ci-part-place`` run from a clean build folder. Timing is at SS with the functional constraints and ideal clocks, on the kit's typical-only macro views, so the slack is an estimate.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``l1d_part_place_1``
     - this run
   * - placed standard cells, taps excluded
     - 23,816
     - 23,320
   * - cell area (um2)
     - 3,489.6
     - 3,459.6, with 89.4 of taps
   * - utilization
     - 52.2 %
     - 52.1 %
   * - scan flops, two chains on ``clk``
     - 4,468
     - 4,266
   * - spares
     - 57 groups, 2.5 %
     - 57 groups, 2.55 %
   * - worst setup slack
     - -39.8 ps
     - +55.7 ps
   * - total negative slack
     - -186.4 ps
     - 0

The worst path now starts at the link input ``out_ready``, which enables the outbound registers of the miss unit::

    700.0  700.0 ^ input external delay
     33.1  735.7 ^ _38393_/Y (BUFx2_ASAP7_75t_L)
     51.4  787.1 ^ _38394_/Y (OR2x2_ASAP7_75t_L)
     69.6  924.3 v place2052/Y (BUFx2_ASAP7_75t_L)      fanout 33
     11.3  989.3 ^ _38467_/Y (OAI21x1_ASAP7_75t_L)
                                                 55.7   slack (MET)

The S2 hit cycle, which the plan wants at 200 ps or more, now has at least 233 ps from the macros, and the arbiter's grant path to the data macros keeps 160 ps, above the 100 ps the respin's counter needs. The clock tree and hold repair have not been run, so the hold buffers that R14 expects are not in the count yet.
