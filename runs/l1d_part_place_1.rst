Partition, first placement
==========================

The first placement of ``l1d_part`` took the LVT netlist through floorplan, power grid and placement: scan flops swapped in, timing-driven global placement, 57 spare groups, two chains stitched by location, ``repair_design`` and detailed placement. Timing is at SS with the functional constraints and ideal clocks, and the macro arcs come from the kit's typical-only views, so every slack here is an estimate.

Supply pins after repair
------------------------

The first run failed the placement checks::

    FAIL: supply pin wire2388/VDD is not on a POWER net
    FAIL: supply pin wire2388/VSS is not on a GROUND net
    FAIL: 8 supply pins unconnected in all
    [INFO PSM-0040] All shapes on net VDD are connected.

``repair_design`` inserted four buffers after the stage's last ``global_connect``. ``check_power_grid`` does not see them, because their supply pins are on no net at all. The place stage now runs ``global_connect`` after ``repair_design``, and the check passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - synthesis
     - placed
   * - standard cells, taps excluded
     - 24,249
     - 23,816
   * - buffers
     - 2,315
     - 1,198
   * - scan flops
     -
     - 4,468, 114 of them spare
   * - spare cells
     -
     - 798 (57 groups), 88.1 um2, 2.5 % of the cell area
   * - cell area (um2)
     - 3,153.4
     - 3,489.6, with 89.4 of taps and end caps
   * - utilization
     -
     - 52.2 %
   * - worst setup slack
     -
     - -39.8 ps
   * - total negative slack
     -
     - -186.4 ps

The count falls from synthesis to placement because the timing-driven placer's ``repair_design`` removed 2,765 of ABC's buffers and inserted 850. Hold buffers come with the clock tree and are not counted yet.

Worst paths
-----------

Every failing endpoint is a link input that reaches a register through logic, although the link's rule is that every link signal starts and ends at a register in the partition. The link's budget leaves 378 ps inside the partition.

.. list-table::
   :header-rows: 1

   * - input
     - endpoint
     - slack (ps)
   * - ``repart_way[1:0]``
     - ``u_repart.wait_count``
     - -40
   * - ``in_dma``
     - ``u_miss.state``
     - 17
   * - ``out_ready``
     - ``u_miss.out_data``
     - 23
   * - ``in_valid``
     - ``u_miss.state``
     - 27
   * - ``rst_n``
     - ``u_store_buf.slot_valid``
     - 30
   * - ``repart_spm``
     - ``u_repart.wait_count``
     - 30
   * - ``repart_valid``
     - ``u_repart.wait_count``
     - 46
   * - ``in_last``, ``miss_ready``
     - ``u_miss.state``
     - 60

``repart_way`` passes eleven gates in ``l1d_repart`` on the way to ``wait_count`` and arrives 40 ps late. Registering the link inputs at the pins, as the link's rule says, removes all of these paths. Every link output already leaves a register (worst 129 ps of slack, on ``way_spm``).

The S2 hit cycle has 131 ps of slack at ``u_core_port.core_rsp_rdata``, short of the 200 ps that the plan expects after placement. The worst path starts at ``u_core_port.rd_ptr``. ``s2_addr`` is selected from the port's entries by that one-hot pointer inside S2, and reaches the compare 31 ps after the tag macro's data; a register for the S2 address, loaded in S1, would take the select out of the cycle. The compare is an OR4 and two OR5 in series, so the hit is ready at 469 ps, and it then drives 57 loads through two buffers (160 ps) before the way select. From a data macro alone the slack is 449 ps, and from a tag macro 178 ps.

Run times on four threads: synthesis 70 s, floorplan 8 s, power grid 38 s, placement 190 s, checks 85 s. The CI target from a clean build took 6 min 36 s.

Not run yet: clock tree, hold repair, timing repair and routing. Tap distances and the constraints were held by ``signoff run --early`` on the placed database, in a configuration that gives the partition's budgets as ``[[timing.port]]`` entries and reads the driver file in each mode. Its lock, placement, exceptions, constrained and sdc groups passed.
