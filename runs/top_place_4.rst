top_place_4: the top on the RTL of the second review
====================================================

This run placed the top of commit ``cacd495``, whose victim buffer grants entries to the partitions' victim lines, against views written from the placed partition of the same RTL. The spare grid now also puts small groups in the 10 um channel between the two columns of register files, whose rows the grid's nearest-row search had skipped.

.. code-block:: text

   spares: grid pitch 14.7 um
   spares: 79 full and 176 small groups, 164.6 um2, 4.67 % of the cell area
   cells: 28605 own cells, 4675.1 um2, and 6825 taps and end caps, 199.0 um2
   cells: 1512 spare cells, 164.6 um2, 3.52 % of the cell area
   timing: worst setup slack 3.1 ps, total negative slack 0.0 ps
   global route: north_strip at x = 197.0, nets by layer against tracks: M2 39 of 1036, M4 423 of 833, M6 227 of 625

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_place_3``
     - ``top_place_4``
   * - own cells
     - 29,865
     - 28,605
   * - spare share of cell area
     - 3.25 %
     - 3.52 %
   * - worst setup slack (ps, ideal clocks)
     - +1.1
     - +3.1
   * - global-route overflow
     - 0
     - 0

The top is smaller because the victim buffer no longer tracks a half-sent line for each partition. The views of the placed partition were written before the last change to the partition's miss unit, which changed no port, so the placement was not repeated for it. Its clock tree and routing use views of the partition's routed database.
