Top floorplan 1: mirrored partitions off the track grid
========================================================

The first top floorplan with the placed partition's abstract stopped when the east column was placed.
The abstract was written from ``build/l1d_part/4_place.odb`` (``make top-abstract``), whose north and
south pins alternate between M3 and M5.

::

   [INFO MPL-0035] Macro u_part0 placed. Bounding box (0.000um, 316.000um), (150.000um, 442.000um). Orientation R0
   [ERROR MPL-0005] Couldn't align pin u_part1/core_req_addr[10] from the RightWayOnGridOnly layer M5 with the track-grid.

Diagnosis
---------

M3 and M5 are both right-way-on-grid-only layers. A pin at local x on a partition of width W that is
placed MY at X lands at X + W - x. For an R0 copy at X0 and an MY copy at X1 to have their M3 pins on
track, X0 + X1 + W must equal twice the M3 track offset modulo the M3 pitch (18 nm modulo 36 nm), and
for M5 it must equal twice the M5 offset modulo the M5 pitch (24 nm modulo 48 nm). Modulo 12 nm the
first is 6 nm and the second 0, so no placement of the pair puts both layers on track, for any
partition width or channel. The plan's partition pins on M3 and M5 therefore cannot serve mirrored
copies.

Fix
---

- The floorplan script finds the origin of each partition from its pin shapes and the top's track grid
  (``on_track_origin``), for the pin layer that the settings name (``part_pin_layer``, M5), and places
  the partitions in the database instead of with ``place_macro``.
- Partition pins on any other layer are counted where they miss the top's tracks, and
  ``scripts/check_top_floorplan.py`` fails them (``pins_on_track``).
- The partition must put every north and south pin on M5. With one free track between pins, M5 takes
  the 670 link pins in 64.3 um of the 75 um span, and the 311 core pins in 29.9 um of the 60 um span.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - floorplan stage
     - stopped at ``u_part1``
     - completed
   * - east column origin x
     -
     - 161.928 um, so the channel is 11.928 um
   * - partition pins off the top's tracks
     -
     - 469 on M3 in each of ``u_part1`` and ``u_part3`` (0 in the west column)

Open: until the partition's pins move to M5, the east partitions' M3 pins cannot be routed legally, and
the floorplan check fails on ``pins_on_track``.
