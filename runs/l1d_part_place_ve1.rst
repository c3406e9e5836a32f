Partition placement with one victim line buffer
===============================================

This run repeated ``l1d_part_place_1`` on the same RTL (commit ``1be9f58``) with ``VICTIM_ENTRIES`` at 1 instead of 2, to choose the parameter on the placed cell count. Stages, settings and threads were the same.

.. list-table::
   :header-rows: 1

   * - quantity
     - two entries (``l1d_part_place_1``)
     - one entry
   * - placed standard cells, taps excluded
     - 23,816
     - 23,027
   * - cell area (um2)
     - 3,489.6
     - 3,248.2
   * - utilization
     - 52.2 %
     - 50.9 %
   * - worst setup slack
     - -39.8 ps
     - -17.8 ps
   * - total negative slack
     - -186.4 ps
     - -85.4 ps

One victim line buffer costs 789 placed cells. The count with one entry lies 27 cells above the planned 23,000 and the count with two lies 816 above, so the RTL now sets ``VICTIM_ENTRIES`` to 1. The worst path is the same link input in both runs (``repart_way`` to ``u_repart.wait_count``), which the RTL then registered at the pin.
