Top placement on the partition with M5 pins
===========================================

This run placed the top (RTL of commit ``ccbde00``) with the abstract of the partition placement ``l1d_part_place_2``, whose pins are on M5 alone. The run before it, ``top_place_2``, had a partition abstract with pins on M3 and M5, and the floorplan check failed there::

    FAIL pins_on_track/u_part1: 469 pins off the top's tracks
    FAIL pins_on_track/u_part3: 469 pins off the top's tracks

M3's 0.036 um tracks cannot land on the top's tracks in both the plain and the mirrored copies of the partition. With M5 alone every pin of all four copies is on track, and ``make top-check`` passes every item (notch 16.3 % of the bounding box at the middle of the east edge, orientations R0, MY, MX and R180, channels of 11.928 um, pins on their sides, signals up to M7, supplies up to M9).

.. list-table::
   :header-rows: 1

   * - quantity
     - ``top_place_2``
     - this run
   * - top's own placed cells, taps excluded
     - 29,435
     - 29,865
   * - cell area (um2)
     - 4,694.5
     - 4,754.6, with 199.0 of taps and end caps
   * - spare cells
     - 1,422, 3.29 %
     - 1,422, 3.25 %
   * - worst setup slack at SS, ideal clocks
     - +3.5 ps
     - +1.1 ps
   * - global-route overflow
     - 0
     - 0
   * - north strip, M4 and M6 tracks used
     - 412 of 833, 228 of 625
     - 437 of 833, 230 of 625

The slack rests on the partition's abstract without a clock tree and on the kit's typical-only macro views, so it is an estimate. The clock tree, hold repair, routing and IR drop have not been run at the top.
