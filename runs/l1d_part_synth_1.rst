Partition, first synthesis
==========================

The first synthesis of ``l1d_part`` ran with ``ASAP7_USE_VT = LVT RVT`` and the platform's dont-use list plus DFFHQx4, at the slow corner, with an empty adder map and ``SYNTH_ARGS = -noabc``. RVT was read because the RTL's clock gate wrapper instantiates ``ICGx1_ASAP7_75t_R``.

ABC took the RVT library wherever it could, so 17,011 of the 24,229 standard cells came out RVT::

    LVT 7218  RVT 17011  SLVT 0      (counted from synth_stat.txt)

We want LVT first at 900 MHz, with SLVT kept in reserve. The second run adds ``*_ASAP7_75t_R`` to the dont-use list that goes on make's command line, so RVT is read only for the clock gates, which the RTL names directly. The same list is set with ``set_dont_use`` in every later stage; before that, the placement's repair buffers came out as ``BUFx5_ASAP7_75t_R`` and the like.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - cell area (um2)
     - LVT
     - RVT
     - SLVT
   * - LVT and RVT
     - 24,229
     - 3,152.7
     - 7,218
     - 17,011
     - 0
   * - LVT, RVT for clock gates only
     - 24,249
     - 3,153.4
     - 24,229
     - 20
     - 0

Cell area is the Liberty area less the twelve macros (5,804.8 um2). Synthesis takes about 70 s on four threads. The count at synthesis is 24,249 with ``VICTIM_ENTRIES`` = 2, about 1,250 above the plan's 23,000, but 2,282 of the cells are ABC's ``BUFx2`` buffers, which placement removes (see the first placement's record).
