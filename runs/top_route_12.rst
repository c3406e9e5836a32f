top_route_12: both levels rebuilt from the mended RTL
====================================================

``make signoff`` ran from an empty build folder, started at commit ``4762d6d`` (the RTL that mends
the port defects D1 to D5 of the design review, and the larger spare group beside the arbiter). Its
checkout later moved to the commits that add the testbench's cases, the respin patches and scripts,
and the ECO changes below; none of those touches the RTL or a stage before the ECO. The partition's
first ECO round stopped twice, so the run was stopped and ``make signoff`` started again on the same
build folder (the stages rerun only when the content of an input changes), at commit ``ee647a6``.

The partition
-------------

.. code-block:: text

   synthesis       23,506 cells (22,693 on the RTL before)
   clock tree      setup -1.4 ps, hold +5.0 ps (FF), utilization 53.7 %
   global route    overflow 0, setup +5.2 ps
   detailed route  38 minutes at eight threads, 0 violations; setup -0.25 ps, hold +0.7 ps (FF)
   ECO round 1     37 cells, 89 nets; setup +6.9 ps, hold -32.1 ps (FF, scan inputs of four port registers)
   ECO round 2     15 port registers to other leaves, 3 hold buffers; setup +6.9 ps, hold +5.0 ps
   final           26,406 cells, 3,822.6 um2 of cells, utilization 54.07 %

The first ECO round stopped after its first detailed-routing pass with the router's own error:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dma_port.rsp_data\[6\]$_SDFF_PP0_/SE does not have access point

The cell was not one that the round changed. Two attempts that did not help are kept out of the flow:
a second ``detailed_route`` in the same session after the stop (it read the log before the error line
had reached it, and then left 702 violations, shorts of clock nets to VDD among them, that eight more
passes did not move), and routing the nets of every cell within a micron of a moved cell in its row
(the same stop on the same pin). What the flow does now (``flow/common/eco_round.sh``): a round that
stops on DRT-1231 runs once more, from its input database, with the pins that its log names, and every
net of those cells is routed again with the round's own nets. The second attempt of round 1 routed to
0 violations.

Sign-off of the partition
-------------------------

The first run in ``make signoff`` failed only ``record``: its synthesized cells (23,506 against 22,693)
and wire length (334,720 um against 319,300 um) differ from the figures recorded for the RTL before.
``signoff run signoff/l1d_part.toml --record`` on the same build then gave:

.. code-block:: text

   SIGNOFF PASS l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup +6.4 ps, hold +5.0 ps; port skew 35.8 ps at SS (u_core_port.core_rsp_rdata[66]), clock slew 54.0 ps at TT
   IR drop VDD 0.459 %, VSS 0.443 %; power 73.2 mW; coverage lines 98.69 %, branches 96.85 %
   mutants 27 of 30, control 18 of 20; bench cluster_gbps 57.61, hit_latency 4

Respin (a) on this partition (run ``l1d_part_respin_7``)
---------------------------------------------------------

``flow/respin/part_a.tcl`` did not find ``dma_blocked`` on the new netlist: ``dma_valid`` now feeds an
AND2 and an AND5 beside the DMA's other conditions, and the DMA port's S2 valid register is loaded by
an AND2 of the reset and the grant. The script now takes the two row matches beside ``dma_valid`` by
their cones and the grant by the input whose cone is not the reset alone. It then connected 35 spare
cells (the counter, ``entry_claimed`` and their logic) and routed 60 nets to 0 violations and 0
antenna violations.

Its sign-off (``signoff run signoff/l1d_part_respin.toml --record``):

.. code-block:: text

   SIGNOFF FAIL l1d_part_respin: 27 passed; failed: slack; open: goals
   fail setup/func/SS: -0.001703 ns, u_store_buf.slot_valid[1]$_SDFFE_PN0P_/QN to u_data0.u_macro/addr_in[6];
        2 of 9208 endpoints miss, by 0.003117 ns in all
   equiv, frozen, routing, drc, electrical and clocks pass; hold +5.8 ps
   goals: dma_read_wait 3, cluster_gbps 57.61, hit_latency 4 pass; dma_write_wait 5, core_stall_run 5
          and core_stall_per_dma 4 against 3, 1 and 1 (the pending row of requirement 6a for writes)

The new terms of ``entry_claimed`` read the entries' valid flags, which lie on the drain's path into
the data macros' address. A second mapping took each term's NOR2 nearest its valid flag in place of the
shortest sum of distances to both flags: setup fell to -7.5 ps on the same path (4 endpoints) and one
pin went 1.4 ps over the slew limit, so the script went back to the first mapping. The path needs the
valid flags read through a copy that is off the drain's path; that was not done in this run.

The top
-------

The top's first extraction failed when the first ``make signoff`` was stopped, so its ECO rounds began
only when the second reached them. Each round's figures, from its own extraction (ps, setup at SS,
hold at FF):

.. code-block:: text

   before    setup -69.5 (TNS -1,090.3), hold -35.3
   round 1   1,152 cells, 2,049 nets; setup -39.5 (TNS -159.3), hold -103.7
   round 2   645 cells, 1,294 nets; setup -119.2 (TNS -2,699.0), hold -8.0
   round 3   81 cells, 200 nets; setup -47.7 (TNS -170.3), hold -2.2
   round 4   17 cells, 42 nets; setup -28.4 (TNS -56.0), hold +10.1

After the last round the worst endpoints are these:

.. code-block:: text

   u_part0/core_req_valid (l1d_part)                    1068.79  1097.13  -28.35
   u_part2/core_req_valid (l1d_part)                    1080.33  1097.39  -17.06
   u_l2_master.u_skid_gate.u_icg/ENA                    1441.60  1449.06   -7.46
   u_l2_master.write_addr[22]$_DFFE_PP_/D               1715.60  1717.31   -1.71
   u_part1/core_req_valid (l1d_part)                    1096.02  1097.48   -1.46

``top_route_11`` ended at +6.4 ps on the RTL before. The RTL of the top changed only in the DMA slave's
read credit and the AXI4-Lite slave's held accesses, neither on these paths, and the partition's
views changed with its new layout; the paths have not been read in this run, so the cause is open.

The top's final stage: 37,952 cells, 5,776.7 um2 of cells, utilization 58.72 %, setup -28.4 ps (TNS
-56.0 ps), hold +10.1 ps at FF, clock wire 18,023 um against a half-perimeter of 14,404 um.

The top's sign-off in ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL l1d_top: 25 passed; failed: routing, slack, clocks, record; open: lvs
   fail setup/func/SS: -0.0305 ns, core0_req_valid to u_part0/core_req_valid; 5 of 13796 endpoints miss, by 0.06464 ns in all
   fail port_skew/func/SS/clk: 0.07034 ns (at most 0.05555), u_l2_master.write_addr[18] at 0.7129, mean 0.6426; 9 of 1420 over
   fail shorts: 1 shorts: net20907 to out_data[676] on M2 at 45.738 166.167 um
   fail record: the figures recorded for the RTL before
   open lvs: wells, 1948 n-wells (the command's row), and the same short

The record was not renewed, since the top is not signed off. Respin (a) was built and judged a second
time from the reverted script on the same partition: the same setup figure, -1.7 ps on the same two
endpoints, so the mapping repeats. The project's checks, respin (b), the layer XOR and the hand-off
did not run on this base in this pass.
